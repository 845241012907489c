Release 1.1 run and whole sign-off
==================================

The release 1.1 run was made in a clean checkout beside the locked limits.
``make final`` at commit 5417f71 built the database from synthesis on, at
eight threads, and ``make views`` wrote the hand-off views, which commit
833af7a holds. ``make signoff SIGNOFF_ARGS="--record -j 12"`` at 833af7a found
every flow stage up to date by the content of its inputs, ran the whole
``signoff`` and then the own checks. It took 79 min 45 s, 37 min of it in
DRC. ``runs/signoff.csv`` is this run's record. The pictures
``runs/release11_units.png`` and ``runs/release11_clock.png`` were first drawn
from this run's database, and are now drawn from the third run's.

Verdict::

    SIGNOFF PASS bpe: 30 passed; not applicable: frozen, levels, faults, record

``lock`` passed (3 of 3 items). ``make signoff`` then failed on two own
checks::

    antenna-strict FAIL   102 violations in 6 of 31 rules
    model          FAIL   540 port checks differ or could not be compared

Both stand in ``signoff/pending``. The stricter antenna record and the timing
model record give their causes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Target of 1.1
   * - power, ``test=power_virus``, typical (mW)
     - 92.2
     - 78.1
     - at most 82
   * - clock group, same run (mW)
     - 34.6
     - 20.8
     - at most 24
   * - setup slack, slow corner, every mode (ns)
     - +0.330
     - +0.380
     - at least +0.30
   * - hold slack, fast corner at minimum RC / slow corner (ns)
     - +0.049 / +0.109
     - +0.051 / +0.140
     - at least +0.04 at both
   * - ``clk`` skew, SRAM pins counted, slow / fast (ns)
     - 0.390 / 0.184
     - 0.407 / 0.195
     - at most 0.45 / 0.25
   * - SRAM clock pins inside the flops' range
     - both corners
     - both corners
     - both corners
   * - ``clk`` insertion, slow corner (ns)
     - 1.694 to 2.085
     - 1.729 to 2.136
     - at most 2.3
   * - clock pin slew, typical (ps)
     - not recorded
     - 114
     - 150 (``signoff``)
   * - die (um2)
     - 2,871,025
     - 2,871,025
     - unchanged
   * - utilization
     - 55.07%
     - 54.05%
     - unchanged or better
   * - cell area (um2)
     - 917,796
     - 889,441
     -
   * - static IR drop, worst rail
     - 0.61% (7.34 mV)
     - 0.52% (6.19 mV, VSS)
     - unchanged or better
   * - DRC, LVS, ``signoff`` antenna, routing
     - pass
     - pass
     - unchanged
   * - stricter antenna deck
     - 66 violations (rebuild)
     - 102 violations
     - none
   * - bench, lines / branches, mutants
     - pass, 99.86% / 99.67%, 28 of 30 and 19 of 20
     - the same
     - unchanged
   * - rtl, equiv
     - proved, 372 points on random runs
     - the same
     - unchanged

The own checks read skew 0.407 / 0.195 ns, utilization 54.05%, the power
virus 1.046 times the workload's standard-cell power (69.07 against 66.01
mW), IR maps 5.99 mV (VDD) and 6.17 mV (VSS) against ``signoff``'s 6.01 and
6.19 mV, and scan shift, reset X and the SRAM input trace passed.

What was not run
----------------

``make bist-final`` on the release 1.1 netlist passed on all 13 SRAMs (2,560
March operations each, BIST_DONE after 2,602 cycles). ``make activity`` was
not run on this database; the own power check ran both tests on its netlist. The clock-gating change that the clock power record estimates
was not made.
