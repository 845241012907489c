Release 1.3 release runs
========================

Two runs were made from clean checkouts beside the locked limits, each with
its own empty build folder under ``/var/cache`` and the flow on eight
threads. Neither is a complete release of the final flow: the first signs off
with the skew target missed, and the second meets the skew target but fails
``signoff`` on the clock slew at five flip-flops. A development run of the
flow with the fix for that follows.

Run A: flow of 34c4ec5, views of a3c3f61
----------------------------------------

A clean checkout of a3c3f61, whose flow files equal those of 34c4ec5 and whose
views were written from an earlier run of the same flow, ran ``make signoff
SIGNOFF_ARGS="--record"`` from an empty build folder, then ``make
check-failures``. ``make final`` rebuilt every stage from synthesis, and the
database equals that of the earlier run (same ``signoff`` figures to the last
digit), so the views were rebuilt equal and ``rebuilt`` passed.

.. code-block:: text

   SIGNOFF PASS bpe: 30 passed; not applicable: frozen, levels, faults, record
   figures: power_mw=67.875 setup_slack_ns=0.32428 hold_slack_ns=0.045397 cell_area_um2=868290
   signoff: FAIL on bpe ( skew )
   signoff: 66 min after the views
   rc=2 minutes=130
   check-failures: every own check failed on its bad input on bpe     (5 min)

Every own check passed but skew:

.. code-block:: text

   check_skew: clk FAIL skew 0.575 ns, limit 0.450 ns      (slow)
   check_skew: clk PASS skew 0.207 ns, limit 0.250 ns      (fast)
   check_power: PASS, the power virus takes 1.052 times the workload's standard-cell power (more than 1)
   ir_maps: VSS worst drop 5.66 mV, 0.47% of 1.2 V
   check_utilization: PASS, 53.30% of the core, limit 56.0%
   PASS: scan shift, every chain of .../flow/6_final.v
   PASS: reset X, every control output known after reset on .../flow/6_final.v
   PASS: SRAM input trace on build/flow/6_final.v
   check_antenna_strict: PASS, 0 violations in 31 rules
   check_model: PASS, every port within 20 ps at slow, fast, worst 18.5 ps (1.2 min)
   bist_final: PASS, every SRAM passed memory BIST on build/flow/6_final.v

The model check passes here for the first time on release 1.3, with the
per-endpoint correction of the check arcs (checks guide, How the models are
written). ``make check-failures`` ran whole and every case failed for its own
reason, the ``antenna_sinks`` case included, whose wrong pin still lies on
the release 1.3 GDS.

Run B: flow of 22aea66, views of 891470e
----------------------------------------

The fixes of the clock estimate record (clock wire figures, gate drivers
sized for slew, detour buffers in the ECO stage) needed new views, so this run
followed the procedure of release 1.1 rather than one ``make signoff`` from
an empty folder. In a clean checkout with an empty build folder, ``make
final`` at 3152328 built the database from synthesis (54 min). Its setup
slack was +0.100 ns, since the third ECO round laid the same detour again, so
the ECO stage gained the detour buffers (22aea66) and ``make final`` in the
same folder redid the stages from the ECO stage on (36 min); the stages before
it were up to date by the content of their inputs. ``make views`` wrote the
views, which commit 891470e holds, and ``make signoff
SIGNOFF_ARGS="--record"`` at 891470e in the same folder found every stage up
to date and ran ``signoff`` and the own checks.

.. code-block:: text

   SIGNOFF FAIL bpe (not signed off): 29 passed; failed: clocks; not applicable: frozen, levels, faults, record
   fail slew/func/typ_1p20V_25C: 160.44 ps (at most 150), u_app_in.in_beat[52]$_DFF_P_/CLK; 5 of 6796 pins over
   figures: power_mw=66.196 setup_slack_ns=0.36017 hold_slack_ns=0.070564 cell_area_um2=860238 wire_length_um=2.68e+06

The five pins hang on one ``buf_8`` leaf of the APP input's capture gate
whose net the router took a long way round: 0.214 ns of slew at the slow
corner after extraction, where the tree stage had estimated 0.104 ns. Every
other leaf's routed slew lies within a few percent of its estimate (median
ratio 0.97 over all leaves).

``make signoff`` took 66 min (DRC 26 min of it), and ``make
check-failures`` after it 5 min; every case failed for its own reason. Every
own check passed, skew included:

.. code-block:: text

   check_skew: clk PASS skew 0.349 ns, limit 0.450 ns      (slow)
   check_skew: clk PASS skew 0.161 ns, limit 0.250 ns      (fast)
   check_power: PASS, the power virus takes 1.054 times the workload's standard-cell power (more than 1)
   check_power: power_virus  total 65.858 mW, macros 8.709 mW, standard cells 57.149 mW
   ir_maps: VSS worst drop 5.51 mV, 0.46% of 1.2 V
   check_utilization: PASS, 53.01% of the core, limit 56.0%
   PASS: scan shift, every chain of .../flow/6_final.v
   PASS: reset X, every control output known after reset on .../flow/6_final.v
   check_sram_observe: 1099 macro inputs observed, 813 tied, 0 failures
   check_antenna_strict: PASS, 0 violations in 31 rules
   check_model: PASS, every port within 20 ps at slow, fast, worst 15.1 ps (1.1 min)
   bist_final: PASS, every SRAM passed memory BIST on build/flow/6_final.v

``runs/signoff.csv`` holds this run's figures, which ``--record`` wrote.

Development run C: flow of e0d378e
----------------------------------

The ECO stage now steps every clock leaf whose extracted slew at a flip-flop
passes 0.18 ns up one size, in place (e0d378e). The development folder of the
clock estimate record (``build/flow4``, the flow of 3152328 up to detailed
routing, equal to run B's database there by SHA-256 of ``4_1_tree.odb`` and
``5_2_route.odb``) redid the stages from the ECO stage on with ``make
final``. The first ECO round stepped the one slow leaf up and buffered 17
detours, the second buffered one, and the third changed neither:

.. code-block:: text

   ECO: clock leaf clkbuf_3_1__f_u_app_in.capture_clk, slew 0.203 ns at u_app_in.in_beat[49]$_DFF_P_/CLK
   ECO: 1 clock leaves one size up
   ECO: buffers at 17 detours

``make views`` wrote the views that commit 1164e0d holds, and
``signoff`` ran on this database with ``--only`` (its own output folders), as
did the skew and model checks:

.. code-block:: text

   PASS  clocks       24 of 24 items passed
   PASS  slack        60 of 60 items passed
   PASS  electrical, parasitics, routing, antenna, power
   figures: power_mw=66.206 setup_slack_ns=0.36342 hold_slack_ns=0.06798 (max clock slew 132.5 ps)
   check_skew: clk PASS skew 0.349 ns, limit 0.450 ns      (slow, signoff's parasitics)
   check_skew: clk PASS skew 0.161 ns, limit 0.250 ns      (fast)
   check_model: PASS, every port within 20 ps at slow, fast, worst 15.0 ps (1.0 min)

``signoff --only`` with the decks and the logic and constraint groups, in two
more output folders, and the own utilization check:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1336 s
   PASS  lvs          11 of 11 items passed, 347 s
   PASS  placement, grid, macros, rebuilt, size, structure, crossings, equiv,
         corners, constrained, exceptions, sdc, ir
   check_utilization: PASS, 53.01% of the core, limit 56.0%

Of ``signoff``'s groups, lock, design, bench, coverage, mutants, gatesim, rtl,
goals and record were not run on it (the RTL and bench are those of run B).
Of the own checks, power, IR maps, scan shift, reset X, SRAM observe, the
stricter antenna deck, memory BIST and activity were not run, nor ``make
check-failures``. It is not a release run.

Comparison
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
     - Run B
     - Run C
   * - ``signoff``
     - PASS (30)
     - FAIL, clocks (29 pass)
     - 22 groups pass; 9 not run
   * - power, power virus (mW), clock group
     - 67.9, 21.4
     - 66.2, 19.7
     - 66.2, 19.7
   * - setup / hold fast / hold slow (ns)
     - +0.324 / +0.045 / +0.112
     - +0.360 / +0.071 / +0.216
     - +0.363 / +0.068 / +0.216
   * - own skew, slow / fast (ns)
     - 0.575 / 0.207
     - 0.349 / 0.161
     - 0.349 / 0.161
   * - largest clock slew, typical (ps)
     - 79.7
     - 160.4
     - 132.5
   * - utilization, cell area
     - 53.30%, 868,290 um2
     - 53.01%, 860,238 um2
     - 53.01%
   * - virus over workload
     - 1.052
     - 1.054
     - not run

The drop in clock power from run A to run B (21.4 to 19.7 mW) comes from the
tree stage's fitted estimate: fewer early leaves put behind delay buffers
(176 nets against 631) and fewer leaves sized up for slew, which also raised
the largest clock slew.
