Area on the 56% outline
=======================

The outline joined the limits at RTL freeze as a goal of at most 2,880,000 um2
of die, a 3:2 die whose core holds the frozen design's cells and macros at 56%
with the present margins. The freeze die (2,097.90 x 1,398.60 um,
2,934,123 um2) was 2% over it.

Outline
-------

``flow/floorplan.tcl`` now takes the tallest 3:2 die within ``DIE_AREA_MAX``
(2,880,000 um2 in ``flow/config.mk``) with an even number of rows, keeps the
core margins of 21 sites and 3 rows, and fails when its estimate of the placed
utilization exceeds 56%. That gives 360 rows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Freeze
     - Now
   * - die (um)
     - 2,097.90 x 1,398.60
     - 2,075.22 x 1,383.48
   * - die area (um2)
     - 2,934,123
     - 2,871,025
   * - core (um)
     - 2,077.44 x 1,375.92
     - 2,054.88 x 1,360.80
   * - core area (um2)
     - 2,858,391
     - 2,796,281

The core is 2,054.88 um wide, above the 1,757 um that a row of four banks with
its gaps needs. The same core at the freeze's cell area would have been 56.1%
full, so the cells had to shrink.

Where the area went
-------------------

Cell count and area (um2) by kind in the final database, freeze run against
the release run (counted by instance master and name, fill left out):

.. list-table::
   :header-rows: 1

   * - Kind
     - Freeze (count / um2)
     - Release (count / um2)
     - Change (um2)
   * - tie cells
     - 6,561 / 47,617
     - 1,698 / 12,323
     - -35,294
   * - antenna diodes
     - 1,692 / 9,210
     - 211 / 1,149
     - -8,061
   * - delay cells (hold)
     - 875 / 13,944
     - 553 / 8,883
     - -5,061
   * - clock buffers
     - 1,690 / 35,845
     - 1,502 / 58,888
     - +23,043
   * - clock gates
     - 6 / 185
     - 6 / 185
     - +0
   * - flip-flops
     - 6,797 / 431,657
     - 6,791 / 431,267
     - -390
   * - logic gates
     - 31,489 / 309,482
     - 32,018 / 312,821
     - +3,339
   * - repair and fanout buffers
     - 10,335 / 93,073
     - 10,118 / 84,346
     - -8,727
   * - port buffers
     - 9 / 82
     - 234 / 2,128
     - +2,046
   * - SRAM output buffers
     - 400 / 5,806
     - 400 / 5,806
     - +0
   * - total
     - 946,901
     - 917,796
     - -29,105

* Tie cells. Every flip-flop without a reset needs RESET_B held high, and
  ``repair_tie_fanout`` at the floorplan gives each load its own ``tiehi``:
  6,535 cells, 1.7% of the core. The stitch stage now lets loads within one
  30 um square share a cell, up to 8 (6,536 to 1,672 cells).
* Antenna diodes. The global-route stage put a diode beside every SRAM input
  that logic drives and every gate that an SRAM output drives, 1,525 in all,
  whatever the antenna check said. The SRAM abstracts carry gate and diffusion
  areas on every pin, so the router's own check sees those nets, and
  ``repair_antennas`` now places only the diodes that it reports (187 after
  global route, a few more in the ECO rounds). ``signoff`` antenna passes. The
  stricter copy of the kit's deck was run on the release GDS (see below).
* Delay cells. The flow timed the hold of ``test_mode`` and ``scan_en`` from
  the ideal clock edge, so repair strung delay cells on both trees; their hold
  now counts from the mean clock arrival (timing correlation record). The
  ECO's rounds add 81.
* Clock buffers grew by 23,000 um2: the new tree uses ``buf_16`` (clock tree
  record), which brought the slow-corner insertion from about 3.2 ns to 2 ns.
* Ports. Every switching port has a buffer at its pin (``buffer_ports``).
* The RTL changes for the RTL comparison removed the LLR FIFO's constant bits
  and copied sign bits, which synthesis had already dropped, so the flip-flop
  count moved by only 6.

Result
------

The release run's placed cells take 917,796 um2 and the macros 621,989 um2,
55.07% of the 2,796,281 um2 core (own utilization check in the release run),
on a die of 2,871,025 um2 against the goal of 2,880,000 um2.
