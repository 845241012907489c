First synthesis and the lane count
==================================

The lane count was set from the first synthesis of the full RTL, as the plan
requires: the value of ``LANES`` whose cell count comes nearest 33,000 is kept.

Both configurations were synthesized flat with Yosys (``read_slang``,
``synth -flatten -booth``, ``abc -D 7500`` on the slow-corner library, the
13 SRAMs as black boxes), from the RTL at commit 96efd77 with only the package
constant changed.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - ``buf_1`` from ABC
     - Cell area (um2)
     - Distance from 33,000
   * - 4
     - 43,645
     - 2,004
     - 717,000
     - 10,645
   * - 2
     - 31,545
     - 1,384
     - 547,000
     - 1,455

``LANES`` is therefore 2. A pass over a 256-beat burst takes 512 read cycles,
and the throughput goal is judged normalized to four lanes.

The flow's own synthesis (ORFS, ``ABC_AREA`` without Booth recoding) counted
55,264 cells without buffers at four lanes and 39,212 at two, which gives the
same choice. The four-lane datapath alone was 39,036 cells without Booth
recoding and 32,658 with it, so the flow now synthesizes with Booth recoding.

The plan's estimate of 24,000 cells in the lanes and 6,000 to 7,000 in the
estimator was low at four lanes, mainly from the fourth-power units (about
6,400 cells) and the pipelined angle unit (about 5,500). The control units came
to about 10,700 cells against 3,000 to 4,000 planned, because this library has
no enable flip-flop, so the 16-beat output FIFO alone takes about 2,700 cells.

Not checked: the two-lane count after scan insertion, which the placement runs
give.
