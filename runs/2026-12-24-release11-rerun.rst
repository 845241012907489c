Second release 1.1 run, with the timing models written anew
===========================================================

The timing models of release 1.1 failed the own check that compares them with
flat timing. Commit fae95a5 writes them anew (timing model record, section
Models corrected) and changes nothing else that the flow reads. This run
signs off that commit.

It was made in a clean checkout of fae95a5 beside the locked limits. ``make
final`` ran from an empty build at the flow files of 5417f71 and took 52
minutes on eight threads. Its ``6_final.def`` equals the one of the first
release 1.1 run byte for byte. ``make views`` then wrote views equal to the
committed ones, and ``make signoff SIGNOFF_ARGS="--record -j 12"`` took 77
minutes, 34 of them in DRC. ``runs/signoff.csv`` as recorded equals the
committed file.

Verdict::

    SIGNOFF PASS bpe: 30 passed; not applicable: frozen, levels, faults, record

``lock`` passed. Of the own checks, only the stricter antenna deck failed::

    antenna-strict FAIL   102 violations in 6 of 31 rules (832 s)
    model          PASS   every port within 20 ps at slow, fast, worst 14.3 ps (1.9 min)

.. list-table::
   :header-rows: 1

   * - Figure
     - First release 1.1 run (833af7a)
     - This run (fae95a5)
   * - power, ``test=power_virus``, typical (mW)
     - 78.1
     - 78.1
   * - setup slack, slow corner (ns)
     - +0.380
     - +0.380
   * - hold slack, fast corner (ns)
     - +0.051
     - +0.051
   * - ``clk`` skew, slow / fast, own check (ns)
     - 0.407 / 0.195
     - 0.407 / 0.195
   * - utilization
     - 54.05%
     - 54.05%
   * - IR maps, worst rail, own check (mV)
     - 6.17 (VSS)
     - 6.17 (VSS)
   * - power virus over workload, standard cells
     - 1.046
     - 1.046 (69.07 against 66.01 mW)
   * - stricter antenna deck
     - 102 violations
     - 102 violations
   * - timing models against flat timing
     - 540 port checks over 20 ps
     - none over 20 ps, worst 14.3 ps

Scan shift, reset X and the SRAM input trace passed. ``make bist-final`` and
``make activity`` were not run again, since the netlist is the same.
