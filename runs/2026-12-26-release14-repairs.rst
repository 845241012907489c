Release 1.4 repairs
===================

Two faults of the release 1.3 RTL, each reached with legal input, were mended,
and the LLR-latency assertion was brought in line with the specification, which
allows the delay that back-pressure leaves behind. The block was then laid out
again by the flow from synthesis, once, with all of the changes together.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Repair
     - Test that fails before and passes after
   * - A burst sent right after a two-beat runt that took the last free slot
       was lost whole: no slot, no LLR pass, no report, and ``FRAGMENTS``
       counted one run
     - the writer masked the slot that the runt's ``FIRST`` beat claimed only
       in that beat's cycle, and ``slot_busy`` shows a claim one edge later,
       so in the cycle of the runt's TLAST the slot read free and
       ``s_axis_sym_tready`` stayed high a second cycle. The next beat then
       overwrote the ``FIRST`` beat waiting in the input register
     - the slot of the registered claim counts as taken until ``slot_busy``
       shows it (``rtl/bpe_writer.sv``)
     - ``test=runt_last_slot``, run after ``test=errors``: runts of one to
       three beats, the burst behind back to back or one or two cycles later;
       the two-beat runt with no gap fails before (5 errors), all nine rounds
       pass after
   * - A register read that ``rst_n`` met on the edge on which the register
       file took it was acknowledged with bits of neither value
     - the handshake judged the access on the synchronized core reset of the
       strobe edge alone, while the reset reaches each flip-flop of the
       register file at its own time
     - the handshake judges the access on the strobe edge and on the edge
       after it (a ``CONFIRM`` step), and makes it again after the reset when
       either shows the reset (``rtl/bpe_csr_port.sv``)
     - ``tests/unit/csr_reset_run.sh`` with ``PASSES`` written 3 (every bit
       unlike the reset value 4) and the read held to 3 or 4: 9 failures
       before, none after
   * - The assertion ``llr_latency`` stopped legal runs after back-pressure
     - it took 31 cycles of ``m_axis_llr_tready`` high as enough to drain the
       output FIFO, but the lanes refill it on its credits one beat a cycle
       while the port drains one a cycle, so a backlog stays until the pass
       ends
     - the assertion holds a pass to 9 cycles only when the FIFO and its
       spare hold no beat at the pass's start and the port is ready on every
       edge from it; it moves to ``rtl/bpe.sv``, where the FIFO is seen
     - ``test=llr_backlog``, run after ``test=backpressure``: the assertion
       fired before at both lane counts, and passes after

The burst behind the runt, before the repair (two lanes):

.. code-block:: text

   ERROR 67593750 [9012] runt_last_slot: runt of 2 beats, burst 0 cycles after it: burst C (tag 16) sent 0 of its 1 LLR passes (Burst acceptance and slots)
   ERROR 67593750 [9012] runt_last_slot: runt of 2 beats, burst 0 cycles after it: no report of burst C (tag 16)
   BENCH FAIL: runt_last_slot, 5 errors

and after it:

.. code-block:: text

   runt_last_slot: runt of 2 beats, burst 0 cycles after it: R tag 15 TLAST at cycle 5098, C tag 16 FIRST at cycle 5099 and TLAST at cycle 5107
   runt_last_slot: runt of 2 beats, burst 0 cycles after it: C processed whole
   runt_last_slot: 0 of 9 rounds failed

The register-port reset test before the repair:

.. code-block:: text

   FAIL: rst_n during a read of PASSES after a read of ID, edge 7, early: u_regs.passes[0]: read of PASSES returned 00000002, expected 00000003 from before the reset or 00000004 from after it
   csr_reset_tb: rst_n during a read of PASSES after a read of ID: 2030 trials, 9 failures
   csr_reset_run: FAIL

and after it:

.. code-block:: text

   csr_reset_tb: rst_n during a write of 0 to CONTROL: 1944 trials, 0 failures
   csr_reset_tb: rst_n during a read of PASSES after a read of ID: 2016 trials, 0 failures
   csr_reset_run: PASS

The register-port unit test (``tests/unit/csr_tb.sv``, outside ``make ci``)
now expects an access whose strobe came less than a ``clk`` cycle before
``rst_n`` to be made twice, once before the reset and once after it. It fails
on the RTL before the repair at the delay of 9 cycles (``accesses performed
got 00000001 expected 00000002``) and passes after it at all six clock phases.
A whole handshake there takes 8 ``csr_clk`` cycles at every phase, where it
took 7 or 8 before.

The back-pressure run before the repair:

.. code-block:: text

   [22721000] %Error: bpe_sequencer.sv:709: Assertion failed in bpe_tb.dut.u_sequencer.llr_latency: first LLR beat of a pass later than nine edges after its start

and after it, where the test also shows that the backlog arose:

.. code-block:: text

   llr_backlog: tag 2 pass 2: first LLR beat at least 3 cycles later than without the backlog, after 387 cycles of TREADY high
   llr_backlog: tag 1 pass 4: first LLR beat at least 3 cycles later than without the backlog, after 386 cycles of TREADY high

The repaired assertion still reaches 52 code-aided passes of
``test=workload`` at two lanes (a probe counting its antecedent, not
committed), and a copy that demands the first beat one edge earlier stops
``test=workload`` at 6,311 ns. ``test=llr_backlog`` catches the old assertion
only through the assertion itself, since the port's behaviour is legal, and it
shows the backlog as a gap at least 3 cycles shorter than after a pass without
back-pressure, not as the number of beats queued.

The sign-off bench allows twelve runs, and ``design.json`` had twelve, so a
run may now name several tests (``+test=errors,runt_last_slot`` and
``+test=backpressure,llr_backlog``), which run one after another in one
simulation. Each test can still be run alone, and ``tests/unit/lanes4_run.sh``
runs both new tests at four lanes.

Specification
-------------

The interface specification was corrected in three places. The LLR latency
(Passes and schedule) now needs no beat of an earlier pass waiting in the
output FIFO at the pass's start and ``m_axis_llr_tready`` high from it, in
step with the assertion. The watchdog's last paragraph gives both outcomes of
a beat accepted on the last allowed edge of an abandoned pass: one that waits
two cycles or more is dropped and counted in ``ERRORS.UNMATCHED``, and one
that waits a single cycle is matched and lost with the burst, so the count is
``P - 1``. That figure was not simulated here; the RTL of APP matching is
unchanged. Resets now says that an access whose strobe comes less than a
``clk`` cycle before ``rst_n`` is performed again after it, and no longer
allows a read to return a mix of bits.

Function
--------

``signoff run --only lock,design,bench,coverage,mutants`` on the repaired RTL,
with the bench before the two new tests, passed: coverage 99.05% of lines
and 99.50% of branches, mutants 30 of 30 and 19 of 20 (survivor 91, as
before). With the new tests, lock, design and bench passed (16 of 16 bench
items, 239 s).

Layout
------

The flow ran on eight threads in a development folder under ``/var/cache``,
from synthesis, on the four RTL commits up to 5638122 (development run 1).
Its ECO stage measured each round on the extracted parasitics of the routes
before it:

.. list-table::
   :header-rows: 1

   * - ECO round
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Repairs
   * - 1, on the detailed route
     - +0.425
     - -0.051
     - 14 detour buffers, delay cells at 196 hold endpoints
   * - 2
     - +0.425
     - +0.019
     - 2 detour buffers, delay cells at 17 endpoints
   * - 3
     - +0.425
     - +0.056
     - 2 detour buffers, a delay cell at 1 endpoint, and the design repair's
       fanout buffers
   * - final stage of run 1
     - +0.007
     - +0.071
     -

The third round's design repair split a net on the path from
``u_banks.slot_e2[0]`` with a ``sg13g2_buf_2`` (``fanout19502``), judged on
its global route, and the round's detour buffer went in ahead of it. Routed,
the buf_2 drove 476 fF at 1.511 ns of slew, and setup fell to +0.007 ns at
``u_banks.soft_word1[9]``, against the release's +0.30 ns, with no round left
to measure it:

.. code-block:: text

     8    0.476    1.511    1.258    6.498 ^ fanout19502/X (sg13g2_buf_2)
   ...
                                     0.007   slack (MET)

The ECO stage now goes on past its three set rounds until a round passes the
routes on, up to six rounds, and fails if none does (f4eabb7). A later round
passes them on once setup is at least +0.32 ns and hold +0.05 ns, 20 and 10 ps
over the release's figures for the antenna stage and sign-off's extraction,
with no slow SRAM input or clock leaf. The stage was continued from run 1's
third round in the same folder, by the commands of the new loop, and the
stage's stamp was written for the new command:

.. code-block:: text

   eco_4: slow setup worst slack 0.007
   ECO: detour at fanout19502/X, slew 1.512 ns at _68522_/A, setup slack 0.007 ns
   ECO: buffers at 1 detours
   ECO: setup repair completed, 0 nets passed over:
   eco_5: slow setup worst slack 0.425, fast hold worst slack 0.080
   ECO: nothing to repair
   eco: round 5 passes the routes on

The final stage then gave setup +0.425 ns and hold +0.071 ns at the fast
corner, with no routing or antenna violation in the flow. The stricter
antenna deck on the probe GDS found 30 violations in 6 rules, which the
antenna stage repairs. ``make views`` wrote the timing models from that
database; the abstract did not change. They were committed at ef58a07.

.. image:: release14_units.png
   :width: 640

The release 1.4 layout by unit (``make unit-picture``), from the database of
development run 1. ``release14_clock.png`` and ``release14_gates.png`` show
its clock tree and its gates with their flip-flops.

Sign-off of the development build
---------------------------------

``make signoff-config`` on the development build gave SIGNOFF FAIL, on
``record`` (a development run does not renew ``runs/signoff.csv``) and on
``rtl``:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 1838 s
   fail registers: 1003 of 6677 registers' next states differ from the RTL: u_datapath.u_fourth_subblock.read_slot, u_app_in.app_begin[1], ...
   note: 195 registers of the RTL have no partner: u_sequencer.abandon_due[0], u_sequencer.abandon_due[1], ...

``equiv`` (final against synthesized netlist) and ``gatesim`` passed, and the
unpaired registers were those that follow the slot numbers. Synthesis merges
the writer's ``burst_slot`` into ``fill_slot``, which loads the same value on
the same edge. Release 1.3 read ``burst_slot`` only at the writer's port, and
the check paired the merged flip-flops. Once the repair fed ``burst_slot``
back into the writer's own ready logic, the check no longer paired them, and
every register behind the slot numbers went unpaired with them. The writer now
takes the claimed slot from ``fill_slot`` (c0561d2). Its synthesized netlist
is byte for byte the one of 5638122 (``1_synth.odb`` a2994620...,
``1_2_yosys.v`` f59c7c22...), and ``signoff run --only rtl`` on the same
layout then passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 265 s
   pass registers: 6492 of 6864 registers' next states proved equal to the RTL
   pass random: 0 differences from the RTL in 64 random runs of 20000 cycles

Every other check of the development build's ``signoff`` passed.

Release runs
------------

Release run H, ``make signoff SIGNOFF_ARGS="--record"`` in a clean checkout of
ef58a07 with an empty build folder, was stopped in its views once the ``rtl``
failure above was found, since its RTL was that of the failure. Its stages
equalled the development build's up to the detailed route, and then parted:
its ECO stage passed the routes on in round 3, at setup +0.425 ns and hold
+0.056 ns, where the development build's third round had repaired them.
``make`` exports variables from its command line to every recipe, so the
acceptance margins reached the three set rounds too. The set rounds now unset
them (b29b39a). A start at c0561d2 was stopped in synthesis for the same
reason.

Release run I, ``make signoff SIGNOFF_ARGS="--record"`` in a clean checkout of
b29b39a with an empty build folder, started at 23:45. Every stage database
has the SHA-256 of the development build's (``5_3_eco.odb`` 02ae8bd3...,
``6_final.odb`` ae767337...), so the views that it rebuilt equal the
committed ones, and ``--record`` wrote its figures to ``runs/signoff.csv``.
``signoff`` gave:

.. code-block:: text

   SIGNOFF PASS bpe: 30 passed; not applicable: frozen, levels, faults, record

The own checks of skew (0.404 ns slow, 0.181 ns fast), utilization (52.36%),
scan shift, reset X, SRAM observe (1,291 inputs), the stricter antenna deck,
the timing models and memory BIST passed. The own power check failed:

.. code-block:: text

   make[2]: *** [verilated.mk:283: Vbpe_activity_tb___024root__0.o] Terminated
   check_power: FAIL, the bench did not build on the netlist
   signoff: check-power took 3601 s
   ir_maps: FAIL, build/power/power_virus.saif is missing

The bench on the netlist is one C++ function that the compiler optimizes
alone; in release run G it took 3,128 s of the 3,600 s allowed, and here,
with the machine otherwise idle, it did not finish. The IR maps read that
check's activity and failed with it, and ``make activity``, which builds the
same bench again, had not finished when this record was written.
After the run, the same check ran on release run I's database with the
bench built unoptimized (``BUILD_UNOPTIMIZED=1``, 6 minutes to build, about 9
minutes a test), in a folder of its own:

.. code-block:: text

   check_power: workload     total 63.182 mW, macros 11.138 mW, standard cells 52.044 mW
   check_power: power_virus  total 67.765 mW, macros 12.456 mW, standard cells 55.309 mW
   check_power: PASS, the power virus takes 1.063 times the workload's standard-cell power (more than 1)

and the IR maps read its power-virus activity: 5.51 mV on VDD and 5.49 mV on VSS (0.46% of 1.2 V;
``runs/ir_release14``). These ran outside
the release run, so they do not make it pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (release run G)
     - Release 1.4 (release run I)
   * - power, power virus, typical corner (limit 70 mW)
     - 69.18 mW
     - 68.10 mW
   * - clock group, SRAMs
     - 19.20 mW, 12.5 mW
     - 18.32 mW, 12.5 mW
   * - setup slack, slow corner (limit +0.30 ns)
     - +0.430 ns
     - +0.425 ns
   * - hold slack, fast / slow corner (limit +0.04 ns)
     - +0.080 / +0.197 ns
     - +0.053 / +0.195 ns
   * - skew, slow / fast (own check)
     - 0.407 / 0.195 ns
     - 0.404 / 0.181 ns
   * - utilization, cell area
     - 52.57%, 847,974 um2
     - 52.36%, 842,009 um2
   * - IR drop (``signoff``)
     - 0.49% (5.84 mV)
     - 0.46% (5.52 mV)
   * - largest clock slew
     - 78.2 ps
     - 96.6 ps
   * - timing models against flat timing
     - 14.2 ps
     - 12.3 ps

Release run J
-------------

The own power check's bench on the netlist is translated by Verilator into a
few coroutines that hold the bench's test program, every task inlined; one of
them is a single C++ function of some 290,000 lines
(``Vbpe_activity_tb___024root__0.cpp``, 26.9 MB). The compiler spent the
build's time on that one function at Verilator's ``-Os``. At ``-O1`` the file
alone had not compiled after 1,248 s, so that trial was stopped. The check now
compiles the C++ files that define the bench's initial processes without
optimization, and the rest, the netlist's evaluation, at Verilator's setting
(5c666da). A trial on the development build's netlist, with two make jobs:

.. code-block:: text

   build seconds 887
   workload seconds 234
   power_virus seconds 171

Both SAIF files of that trial are byte for byte those of the run with every
file unoptimized (``BUILD_UNOPTIMIZED=1``), which gave 1.063 on release run I's
database. The check as committed, with four make jobs, took 18.5 minutes on
the development build while release run J and ``make ci`` ran beside it, and
passed at 1.063.

Release run J, ``make signoff SIGNOFF_ARGS="--record"`` in a clean checkout
of 5c666da with an empty build folder, started at 04:46. Every stage
database has the SHA-256 of release run I's and of the development build's
(``5_2_route.odb`` b6b399e6..., ``5_3_eco.odb`` 02ae8bd3...,
``6_final.odb`` ae767337...), and its ``6_final.gds`` equals release run I's
record by record apart from the dates in the library and structure headers.
``--record`` wrote ``runs/signoff.csv`` with the figures of release run I.
``signoff`` gave:

.. code-block:: text

   figures: ... power_mw=68.1 period_ns=7.5 setup_slack_ns=0.42516 hold_slack_ns=0.053204 ...
   SIGNOFF PASS bpe: 30 passed; not applicable: frozen, levels, faults, record

and the own power check passed inside the run:

.. code-block:: text

   check_power: compiling Vbpe_activity_tb___024root__0.cpp Vbpe_activity_tb___024root__1.cpp without optimization
   check_power: workload     total 63.182 mW, macros 11.138 mW, standard cells 52.044 mW
   check_power: power_virus  total 67.765 mW, macros 12.456 mW, standard cells 55.309 mW
   check_power: PASS, the power virus takes 1.063 times the workload's standard-cell power (more than 1)
   signoff: check-power took 820 s

The other own checks passed in the run as well:

.. code-block:: text

   check_skew: clk PASS skew 0.404 ns, limit 0.450 ns         (slow corner)
   check_skew: clk PASS skew 0.181 ns, limit 0.250 ns         (fast corner)
   check_utilization: PASS, 52.36% of the core, limit 56.0%
   ir_maps: VDD worst drop 5.51 mV, 0.46% of 1.2 V
   ir_maps: VSS worst drop 5.49 mV, 0.46% of 1.2 V
   PASS: scan shift, every chain of .../flow/6_final.v
   PASS: reset X, every control output known after reset on .../flow/6_final.v
   PASS: SRAM input trace on build/flow/6_final.v
   check_antenna_strict: PASS, 0 violations in 31 rules
   check_model: PASS, every port within 20 ps at slow, fast, worst 12.3 ps (1.8 min)
   bist_final: PASS, every SRAM passed memory BIST on build/flow/6_final.v
   check_power: PASS, the power virus takes 1.063 times the workload's standard-cell power (more than 1)   (make activity)
   signoff: every check passed on bpe
   signoff: 94 min after the views

The IR maps equal byte for byte those drawn on release run I's database
(``runs/ir_release14``), and ``make activity`` took the power check's bench
over by its key. The run ended at 08:47, 4 h 01 min after it started, with
``make ci`` and the power check's trial running beside it for its first
hour. Coverage (99.05% of lines, 99.50% of branches), mutants (30 of 30, and
19 of 20 control, survivor 91), DRC (0), IR drop (0.46%, 5.52 mV) and the
power of 68.10 mW (clock group 18.32 mW, SRAMs 12.47 mW) equal release run
I's. ``signoff/pending`` lists nothing after this run.

``make check-failures`` then ran in the same folder on release run J's
database (10 minutes). Every case failed for its own reason but one: the
gate trace of the antenna stage (``antenna_sinks``) failed, but not with the
reason that its case expects, since the gate that
``tests/cases/antenna_sinks_wrong_pin.txt`` gives by its coordinates has no
poly on the release 1.4 GDS:

.. code-block:: text

   antenna_sinks: FAIL, no poly under the gate at (1938.025,1094.48;1938.155,1095.48)
   antenna_sinks: failed, but not with antenna_sinks: FAIL, gates .* reach none of their candidate pins
   check-failures: FAIL on bpe ( antenna_sinks )

That case is drawn on one layout; it stands as a listed miss (README,
weaknesses) and was not redrawn for this release.
