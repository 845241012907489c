Release 1.3 repairs
===================

Five faults of the release 1.2 function, each reached with legal input, were
mended in the release 1.3 RTL, and the LLR latency was brought within the
9 cycles that the requirements count from a code-aided pass's start. The block
was then laid out again by the flow from synthesis, once, with all of the
changes together.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Repair
     - Test that fails before and passes after
   * - A third burst started its code-aided passes while two were in flight,
       so a decoder fault on one burst could cost a healthy one
     - the sequencer's pass choice bounded nothing
     - pass 1 of a burst waits while two other bursts are past their pass 1
       and hold their slots (``flight_full``, registered)
     - ``test=in_flight``, run after ``test=timeout``: 8 errors before
   * - Four lanes: an APP window was lost at the angle unit and the block hung
     - a one-beat last sub-block closes two windows on consecutive cycles, and
       the arbiter kept one passed-over APP window
     - a spare holding register behind the held one (``u_app_spare_gate``)
     - ``test=app_window`` and ``test=app_window_random`` in
       ``tests/unit/lanes4_run.sh``: 3 of 11 runs failed before
   * - Two lanes: an early APP TLAST on an even beat left that beat's soft
       symbols unstored
     - the even beat's half waited in a register for the odd beat
     - every beat writes its own half of the soft words under the SRAM's bit
       mask
     - ``test=app_last``, run after ``test=errors``: 4 errors before (one for
       each even TLAST beat)
   * - ``csr_rst_n`` during an access could write a register that the host
       never wrote
     - the strobe and its fields were cleared asynchronously, each flip-flop
       at its own time
     - the strobe is cleared on a ``clk`` edge from a synchronized copy of the
       reset, and the address and data registers have no reset
     - ``tests/unit/csr_reset_run.sh`` (every flip-flop gets its own reset
       arrival)
   * - ``rst_n`` in the launch cycle of an access could acknowledge an access
       that was never made
     - the handshake read the asynchronous core reset as data in a two-bit
       state decision
     - the handshake decides on a synchronized copy of the core reset, and a
       settle step waits for it
     - ``tests/unit/csr_reset_run.sh``
   * - LLR latency 13 cycles from a code-aided pass's start, against 9
     - the pass command was registered, the first phases were fetched before
       the first read, and the LLR took two registers in the lane
     - the pass command goes out in the start cycle, the first read takes
       phase 0 straight from the phase memory's output register, and scaling
       and saturation share one register
     - ``tests/unit/latency_run.sh``, now counted from the pass's start: 13
       before, 9 after

The register-port reset test, on the RTL before the repairs, after its late
reset view was brought within one clock period of the chosen edge:

.. code-block:: text

   csr_reset_tb: csr_rst_n during a write of 0 to ERRORS: 1140 trials, 1 failures
   csr_reset_tb: csr_rst_n during a write of 0C to APP_TIMEOUT: 1794 trials, 13 failures
   csr_reset_tb: rst_n during a write of 0 to CONTROL: 1670 trials, 3 failures
   csr_reset_tb: rst_n during a read of PASSES after a read of ID: 1744 trials, 3 failures
   csr_reset_run: FAIL

and on the repaired RTL:

.. code-block:: text

   csr_reset_tb: csr_rst_n during a write of 0 to ERRORS: 538 trials, 0 failures
   csr_reset_tb: csr_rst_n during a write of 0C to APP_TIMEOUT: 540 trials, 0 failures
   csr_reset_tb: rst_n during a write of 0 to CONTROL: 1752 trials, 0 failures
   csr_reset_tb: rst_n during a read of PASSES after a read of ID: 1826 trials, 0 failures
   csr_reset_run: PASS

A read that ``rst_n`` meets on the very edge on which the register file takes
it can return a mix of the register's bits before and after the reset, since
the reset reaches those flip-flops at slightly different times. A settle step
that judged the access on the reset one edge later removed the mix, but then
performed again an access made before the reset, which the specification
acknowledges with the data it read, and the register-port unit test failed on
it (two accesses performed where one is right). That step was taken back. The
specification now allows the mix, and the test accepts a mix of the two
reference values bit by bit and nothing else.

Figures of the repaired RTL
---------------------------

Measured on the RTL, ``test=workload`` and a timing bench of the ports
(lanes idle, ``m_axis_llr_tready`` high), at both lane counts where given:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - throughput, cycles a burst at two lanes (normalized to four)
     - 2,588 (1,294)
     - 2,624 (1,312)
   * - throughput at four lanes, sed'ed package (``tests/unit/lanes4_run.sh``)
     - 1,334
     - 1,344
   * - LLR latency from a pass's start
     - 13
     - 9
   * - first LLR beat after a whole APP TLAST, long bursts
     - 15
     - 11
   * - burst length from which that holds, two / four lanes
     - ``4h + 34`` / ``4h + 48``
     - ``4h + 35`` / ``4h + 50``
   * - next pass after a TLAST, shortest bursts
     - ``46 + 2h``
     - ``43 + 2h``
   * - report taken after the APP TLAST of pass ``N`` on beat ``P``
     - not given
     - ``34 + 2h``, plus ``P - j`` after an early TLAST on beat ``j``
   * - report taken after a watchdog fires, slot freed
     - not given
     - two edges after, slot freed on that edge
   * - APP beats after beat ``P - 1`` of a correlated pass on edge ``X``
     - given inside the block only
     - the waiting beat and one more accepted, next on ``X + 19``, at both
       lane counts

``signoff`` function groups on the integrated RTL (lock, design, bench,
coverage, mutants): all pass. Coverage is 99.04% of lines and 99.50% of
branches, and the mutants give 30 of 30 and 19 of 20 (survivor 91, as
before).

Layout
------

RESULTS
