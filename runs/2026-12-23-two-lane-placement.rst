Two-lane placement with setup repair
====================================

This run took the two-lane RTL at commit 852a1ae through the flow at commit
d4f3686 to global placement with setup repair. It meets the placement target:
worst setup slack at the slow corner is -0.01 ns in ``func`` and ``bist``,
against -0.375 ns allowed (5% of the period).

.. image:: layout.png
   :width: 480

The picture shows the three rows of four banks, the window-phase SRAM in the
south band below the centre gap, the soft blockages (hatched) that keep the
middle row's gaps free, and the logic in both bands.

Three changes came from reading the previous run. Synthesis now uses Booth
recoding, which removed 3,060 cells from the multipliers. The floorplan stage
strips ABC's buffers by name, since the stock setting acts only in the ORFS
floorplan script (10,619 removed). The outline is sized for two lanes:

::

   Cells: 41859 instances, 601686 um2, 5684 flops (scan adds 82504 um2)
   Macros: 13, 621989 um2; hold cells for 1099 macro inputs, 17946 um2; clock tree 19153 um2
   Expected placed cell area 776025 um2, core area 2496453 um2
   Die 1973.16 x 1315.44 um, core 1952.64 x 1292.76 um, expected utilization 55.4%
   utilization  PASS  53.5% (cells 728688 um2, macros 621989 um2, core 2524295 um2)

The first repair attempt (``repair_design``, one ``repair_timing``, then
legalization) left -0.33 ns. ``repair_design`` had built fanout trees of
``buf_1`` that ``repair_timing`` never resized, 1.6 ns on the angle unit's sign
bit and 0.86 ns on the lane paths, and legalization lost 80 ps. With ``buf_1``
excluded from repair and a second ``repair_timing`` on the legal placement, the
figures became:

.. list-table::
   :header-rows: 1

   * - Group (worst slack, ns)
     - Four lanes, no repair
     - First repair
     - Final
   * - all (WNS / TNS)
     - -6.30 / -3,708
     - -0.33 / -4.44
     - -0.01 / -0.01
   * - SRAM read
     - +0.01
     - +0.29
     - +0.33
   * - bank mux
     - +1.81
     - +2.40
     - +2.20
   * - derotation multiply
     - -1.74
     - -0.27
     - 0.00
   * - angle unit
     - -1.36
     - -0.14
     - +0.04
   * - ports in / out
     - -3.94 / +2.20
     - +0.67 / +2.44
     - +1.14 / +1.97
   * - crossings
     - +6.26
     - +6.23
     - +6.14

The remaining worst paths are limited by logic depth, not by wires. The lane
path from the half-word select (``g_lane[0].upper``) through the symbol fanout
and the 8x8 multiply is 29 to 36 cells (6.86 ns). Flat synthesis merged the two
lanes' select registers into one, so lane 1 in the south band is driven across
the middle row. A select register in each lane would gain 1.5 to 2 ns, and is
the first RTL change for the clock-tree stage. A rerun from synthesis gave
byte-identical timing reports at 8 threads.

The placed design holds 45,513 standard cells: 36,206 logic cells, 5,652 reset
tie cells (one for every flop without a reset) and 3,655 repair buffers.
``signoff run --early`` gave SIGNOFF PARTIAL with lock, exceptions,
constrained (26 of 26) and sdc (30 of 30) passing, and the floorplan-targets
script passed every check.

Not run: hold (no clock tree yet), shift-mode timing, global routing and the
scan chains, which are planned (nine chains of at most 707 flops) but not
stitched.
