Third release 1.1 run, with the antenna stage
=============================================

Commit 71433f1 puts the antenna probe and the antenna stage into ``make
final`` (stricter antenna record), and commit 67c00f3 holds the views of the
database that they give. This run signs off 67c00f3.

It was made in a fresh checkout of 67c00f3 beside the locked limits. Its build
folder was a copy of the second run's flow stages, so ``make final`` found
every stage up to the ECO up to date by the content of its inputs and ran the
probe (15 min), the antenna stage (14 min on eight threads), the final stage,
the GDS and the final timing. ``make views`` wrote views equal to the committed
ones, and ``make signoff SIGNOFF_ARGS="--record -j 12"`` took 81 minutes, 31 of them in DRC. ``runs/signoff.csv`` is this run's record.

Verdict::

    SIGNOFF PASS bpe: 30 passed; not applicable: frozen, levels, faults, record

``lock`` passed, and every own check of ``make signoff`` passed::

    antenna-strict PASS   0 violations in 31 rules (843 s)
    model          PASS   every port within 20 ps at slow, fast, worst 14.4 ps (1.7 min)

.. list-table::
   :header-rows: 1

   * - Figure
     - Second release 1.1 run (fae95a5)
     - This run (67c00f3)
   * - power, ``test=power_virus``, typical (mW)
     - 78.12
     - 78.12
   * - clock group, same run (mW)
     - 20.81
     - 20.81
   * - setup slack, slow corner, every mode (ns)
     - +0.380
     - +0.380
   * - hold slack, fast / slow corner (ns)
     - +0.051 / +0.140
     - +0.051 / +0.140
   * - ``clk`` skew, slow / fast, own check (ns)
     - 0.407 / 0.195
     - 0.407 / 0.195
   * - ``clk`` insertion, slow corner, flops / SRAM pins (ns)
     - 1.729 to 2.136 / 1.771 to 2.032
     - 1.727 to 2.134 / 1.769 to 2.031
   * - clock pin slew, typical (ps)
     - 114
     - 114
   * - cell area (um2), utilization
     - 889,441, 54.05%
     - 889,501, 54.05%
   * - IR drop, worst rail (``signoff``)
     - 0.52% (6.19 mV)
     - 0.52% (6.19 mV)
   * - power virus over workload, standard cells
     - 1.046
     - 1.046 (69.07 against 66.01 mW)
   * - diodes
     - 232
     - 243
   * - stricter antenna deck
     - 102 violations
     - none
   * - timing models, worst port against flat timing
     - 14.3 ps
     - 14.4 ps

DRC, LVS, the ``signoff`` antenna check, the bench, coverage, mutants, rtl and
equiv passed as in the earlier runs. Scan shift, reset X and the SRAM input
trace passed. ``make bist-final`` and ``make activity`` were not run on this
netlist, which differs from the second run's by eleven diodes.

The pictures ``runs/release11_units.png`` and ``runs/release11_clock.png``
are drawn from this run's ``6_final.odb`` with ``make unit-picture
clock-picture``. The placement picture is the same as that of the first run,
because diodes are drawn as fill. In the clock picture only the routes of the
trunk net ``clock_trunk_0`` and the leaf net ``clknet_leaf_412_clock_root_regs``
differ, which the antenna stage routed again.
