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

The flow ran on eight threads in development folders under ``/var/cache``
until it met every check that it was given, and then once from an empty
folder in a clean checkout (release run E).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it showed
     - What changed after it
   * - development run 1
     - RTL before the latency change
     - stopped at scan stitching: ``chain 7 has no flop with a functional
       reset to end on``, since the eastern strip held only datapath
       registers without reset
     - a chain without such a flip-flop ends on the nearest one of another
       chain (``flow/stitch.tcl``); on the final RTL chain 7 takes one from
       chain 5, 539 um away
   * - development run 2
     - 8552208 (every RTL change)
     - stopped in the antenna stage: ``check_port_route: FAIL, the Metal3
       wire from port clk runs only 0.48 um``. The route was whole: 0.48 um
       from the port, a 0.84 um jog to the trunk buffer's track and a 24 um run
     - the port route check follows the wire through its jogs (5dbc8dd), and
       the stage then passed it at 25.32 um
   * - the same database after the antenna stage
     - 5dbc8dd
     - ``signoff`` failed electrical only (and record, which a development
       run does not renew): slew 0.863 ns at two data pins of soft bank F1 of
       slot 2 (limit 0.595 ns at the slow corner). The two pins carry one
       register bit since the soft words repeat each half, and a buf_2
       behind a hold delay cell drove them. Eight SRAM inputs were over
       0.5 ns after routing, and the resizer does not see the macros' limit
     - the ECO stage buffers every net whose extracted slew at an SRAM input
       passes 0.5 ns (e7f63b8)
   * - development run 3, from the ECO stage on the database of run 2
     - e7f63b8
     - 14 nets buffered in the first ECO round, 2 and 1 in the next;
       ``signoff`` electrical 28 of 28 and slack 60 of 60, setup +0.430 ns,
       hold +0.080 ns
     - views committed (a5a5ce4)

Release run D, started at 3a215a8 with the views of run 2, was stopped in
detailed routing once run 2's sign-off had shown the slew failure, which it
would have repeated.

Release run E, one ``make signoff SIGNOFF_ARGS="--record"`` in a clean
checkout of a5a5ce4 with an empty build folder, failed ``rebuilt``: its timing
models differed from the committed ones by up to 0.29 ns. Its stages equalled
those of run 2 up to scan stitching (same SHA-256 of ``3_stitch.odb``) and
parted in the tree stage's first trim round, which stepped up 8 leaves for
slew where run 2 stepped up 7. That loop took the leaves in the order of
their object handles, which follow memory addresses, and each step changes the
slew that the next leaf sees. It now takes them in the order of their names
(b71e213). Two runs of the tree stage with the fix, each in its own folder on
a copy of run 3's stages before it, gave the same ``4_1_tree.odb`` as each
other and as run 2 (SHA-256 6dfac3dd...). Run E was stopped in its ``drc``
group. By then ``signoff`` had passed 20 groups on it, electrical and slack
among them, and failed only ``rebuilt``.

The other groups of ``signoff`` and the own checks, on the database of run 2:

.. code-block:: text

   SIGNOFF FAIL bpe (not signed off): 29 passed; failed: electrical, record
   figures: power_mw=69.168 setup_slack_ns=0.42723 hold_slack_ns=0.080086 cell_area_um2=8.4781e+05
   check_skew: clk PASS skew 0.404 ns, limit 0.450 ns      (slow)
   check_skew: clk PASS skew 0.194 ns, limit 0.250 ns      (fast)
   check_utilization: PASS, 52.56% of the core, limit 56.0%

Release run F: flow of b71e213
------------------------------

A clean checkout of b71e213 beside the locked limits, with an empty build
folder under ``/var/cache`` and the flow on eight threads, ran ``make signoff
SIGNOFF_ARGS="--record"`` once, and ``signoff`` ended about 110 minutes after
the start. Its databases equal those of development runs 2 and 3 stage by
stage (SHA-256 of ``3_stitch.odb``,
``4_1_tree.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``,
``5_3_eco.odb`` and ``6_final.odb``), so the views that it rebuilt equal the
committed ones byte for byte.

.. code-block:: text

   SIGNOFF PASS bpe: 30 passed; not applicable: frozen, levels, faults, record
   figures: power_mw=69.175 setup_slack_ns=0.43018 hold_slack_ns=0.080459 cell_area_um2=8.4797e+05
   check_skew: clk PASS skew 0.407 ns, limit 0.450 ns      (slow)
   check_skew: clk PASS skew 0.195 ns, limit 0.250 ns      (fast)
   check_utilization: PASS, 52.57% of the core, limit 56.0%

The own power check of run F was still compiling its gate-level bench after
more than 40 minutes when this record was written, so its later own checks
(power, IR maps, scan shift, reset X, SRAM observe, stricter antennas, model,
BIST and activity) had not run in it. On the database of development run 3,
which equals run F's byte for byte, they gave:

.. code-block:: text

   check_power: FAIL, the power virus takes 1.062 times the workload's standard-cell power, not more than 100
   check_model: PASS, every port within 20 ps at slow, fast, worst 14.2 ps (1.3 min)
   PASS: scan shift, every chain of /var/cache/r14-dev3/flow/6_final.v
   PASS: reset X, every control output known after reset on /var/cache/r14-dev3/flow/6_final.v
   check_sram_observe: 1291 macro inputs observed, 621 tied, 0 failures
   bist_final: PASS, every SRAM passed memory BIST on build/flow/6_final.v
   check_antenna_strict: PASS, 0 violations in 31 rules

The power line is the ``power`` case of ``make check-failures``, which asks
for a ratio over 100 so that the check must fail. It measured 1.062, above
the real limit of 1. The IR maps and the activity of both workloads were not
run on that database.

``make check-failures`` ran whole on the database of development run 3,
which equals run F's (same SHA-256 of ``6_final.odb``): every case but one failed for its own reason. The
``clock_power`` case needs the parasitics of a sign-off run, which that
folder held only from the electrical group's run (``--out
build/signoff_el``), so it failed on a missing file. Run again by hand with
those parasitics, it failed for its own reason (``clock_power: FAIL, no pin
took its activity from tests/cases/foreign_activity.saif``).

Release run G: run F's commit, whole
------------------------------------

A clean checkout of 39b06c1, whose design, scripts, bench and views equal
those of b71e213 (the commits between change only documents, run records,
pictures and ``runs/signoff.csv``),
beside the locked limits, with an empty build folder under ``/var/cache`` and
the flow on eight threads, ran ``make signoff SIGNOFF_ARGS="--record"`` once,
from 15:37 to 18:48. The flow took 71 minutes, and its databases equal
those of run F and of development run 3 stage by stage (SHA-256 of
``3_stitch.odb`` 69d872dd..., ``4_1_tree.odb`` 6dfac3dd..., ``4_cts.odb``
cba9a230..., ``5_1_grt.odb`` 62599998..., ``5_2_route.odb`` 1bbf4aa6...,
``5_3_eco.odb`` b8a85698... and ``6_final.odb`` 9e6c722d...). ``signoff``
wrote the same 19 figures to ``runs/signoff.csv`` as run F. Every own check
ran in it and passed:

.. code-block:: text

   SIGNOFF PASS bpe: 30 passed; not applicable: frozen, levels, faults, record
   figures: bench_burst_cycles=2624 bench_lanes=2 bench_app_close_to_llr=11 bench_bist_cycles=2496 bench_burst_cycles_slow_decoder=2642 synth_cells=49244 die_area_um2=2.871e+06 core_area_um2=2.7963e+06 cell_area_um2=8.4797e+05 wire_length_um=2.5933e+06 power_mw=69.175 period_ns=7.5 setup_slack_ns=0.43018 hold_slack_ns=0.080459 timed_endpoints=47194 exceptions=16 excepted_endpoints=2390 max_delays_ns=47.5 burst_cycles_four_lanes=1312
   check_skew: clk PASS skew 0.407 ns, limit 0.450 ns      (slow)
   check_skew: clk PASS skew 0.195 ns, limit 0.250 ns      (fast)
   check_utilization: PASS, 52.57% of the core, limit 56.0%
   check_power: workload     total 64.243 mW, macros 11.149 mW, standard cells 53.094 mW
   check_power: power_virus  total 68.851 mW, macros 12.486 mW, standard cells 56.365 mW
   check_power: PASS, the power virus takes 1.062 times the workload's standard-cell power (more than 1)
   ir_maps: VDD worst drop 5.54 mV, 0.46% of 1.2 V
   ir_maps: VSS worst drop 5.78 mV, 0.48% of 1.2 V
   PASS: scan shift, every chain of /var/cache/r16-release-build/flow/6_final.v
   PASS: reset X, every control output known after reset on /var/cache/r16-release-build/flow/6_final.v
   check_sram_observe: 1291 macro inputs observed, 621 tied, 0 failures
   check_antenna_strict: PASS, 0 violations in 31 rules
   check_model: PASS, every port within 20 ps at slow, fast, worst 14.2 ps (1.6 min)
   bist_final: PASS, every SRAM passed memory BIST on build/flow/6_final.v
   signoff: running activity
   check_power: PASS, the power virus takes 1.062 times the workload's standard-cell power (more than 1)
   signoff: every check passed on bpe
   signoff: 114 min after the views

The own power check took 3,397 s, most of it in compiling the gate-level
bench, whose compiler has a time-out of 3,600 s. The IR maps of the power
virus on this database are in ``runs/ir_release13`` (5.54 mV on VDD and
5.78 mV on VSS, against ``signoff``'s 5.55 and 5.84 mV). The activity step
simulated both workloads again on the netlist with the views' typical
parasitics: 64.243 mW for the workload and 68.851 mW for the power virus,
the same as the power check, and the virus over the workload 1.062.

``make check-failures`` then ran in the same folder, on run G's database
and sign-off parasitics (18:49 to 18:58): every case failed for its own
reason, the ``clock_power`` case included, and it ended with
``check-failures: every own check failed on its bad input on bpe``.

The throughput at four lanes and the LLR latency were measured again at
39b06c1 in another clean checkout with its own empty build folder:
``tests/unit/latency_run.sh`` gave 9 cycles from a pass's start (and the run
failed, as it should, at a limit of 8), and ``tests/unit/lanes4_run.sh``
passed its 11 runs, ``test=workload`` giving 1,344 cycles a burst at four
lanes. ``signoff``'s bench gave 2,624 cycles a burst at two lanes (1,312
normalized to four) and the next pass 11 cycles after a whole APP TLAST.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release run F
     - Release run G
   * - ``signoff``
     - SIGNOFF PASS
     - PASS, 30 checks (rebuilt and lock among them)
     - PASS, 30 checks (rebuilt and lock among them)
   * - power, ``test=power_virus``, typical corner (clock group)
     - at most 70 mW
     - 69.18 mW (19.20 mW)
     - 69.18 mW (clock group as in run F, on an equal database)
   * - virus over workload, standard cells
     - above 1
     - 1.062 (on the equal database)
     - 1.062
   * - setup slack, slow corner, every mode
     - at least +0.30 ns
     - +0.430 ns
     - +0.430 ns
   * - hold slack, fast / slow corner
     - at least +0.04 ns
     - +0.080 / +0.197 ns
     - +0.080 ns fast; slow as in run F, on an equal database
   * - skew, slow / fast (own check)
     - at most 0.45 / 0.25 ns
     - 0.407 / 0.195 ns
     - 0.407 / 0.195 ns
   * - utilization, cell area
     - at most 56%
     - 52.57%, 847,974 um2
     - 52.57%, 847,974 um2
   * - IR drop, worst rail
     - at most 1.6%
     - 0.49% (5.84 mV, VSS)
     - 0.49% (5.84 mV, VSS); own maps 5.54 / 5.78 mV
   * - largest clock slew, typical corner
     - at most 150 ps
     - 78.2 ps
     - 78.2 ps
   * - timing models against flat timing
     - 20 ps
     - 14.2 ps (on the equal database)
     - 14.2 ps
   * - throughput at two lanes (normalized to four), at four lanes
     - 1,400 cycles normalized
     - 2,624 (1,312); 1,344 on the repaired RTL (above)
     - 2,624 (1,312); 1,344
   * - LLR latency from a pass's start
     - 9 cycles
     - 9 on the repaired RTL (above)
     - 9

Power rose from 66.2 mW (release 1.3 before the repairs, run B) to 69.18
mW, which leaves 0.82 mW to the target. The soft banks now take one
masked write for every APP beat at two lanes, where one write served two
beats, and the macros draw 12.50 mW of it.
