Clock wire estimate and gate drivers at the tree stage
======================================================

The routed development runs of release 1.3 missed the slow-corner skew target
(0.45 ns) although the tree stage had trimmed the range to 0.316 ns on its
placement estimates. This record finds why on the routed database of the
second development run (flow of 34c4ec5, hold fix included), fixes it in the
tree stage and shows the result routed. The measurements were made with
scratch scripts, run as ``make tcl SCRIPT=...`` on two threads, that read the
database at the slow corner with the functional constraints, propagated
clocks and no derates, and list the arrival at every flip-flop clock pin
together with the first clock gate above it.

Estimate against extraction
---------------------------

With the flow's extracted SPEF, the arrivals spread by 0.575 ns (the own skew
check reads the same figure on ``signoff``'s parasitics). Estimated from
placement with the platform's wire figures, the same database spreads by
only 0.302 ns, and the error differs from group to group:

.. code-block:: text

   group (slow corner)                   extracted (ns)   estimated (ns)   mean error
   u_writer.u_capture_gate         88    1.752 to 1.817   1.998 to 2.098     +0.260
   u_datapath.u_derotation_gate   608    1.763 to 1.965   2.000 to 2.198     +0.220
   first half g_slot[1] g_lane[0]  16    1.790 to 1.804   2.037 to 2.048     +0.245
   ungated                       3123    1.805 to 2.220   2.002 to 2.256     +0.127
   u_datapath.u_residual_sum_gate  40    2.319 to 2.328   2.231 to 2.239     -0.086

The early groups are those whose subtrees cross long distances (the writer's
capture gate feeds flip-flops some 800 um away at the west edge). The
platform's clock wire figures (2.49 ohm/um, 0.145 fF/um) suit a clock on the
lower metals; this clock routes on Metal3 to Metal5 (Metal2 holds 22% of its
length, in pin stubs). The estimate made the long branches late, and the
trim then hung them on earlier taps, where they came out early once routed.

A fit of the clock wire figures against the extracted arrivals of all 6,757
sinks (standard deviation of the per-sink error, the common offset aside).
The scratch session read each pair as given, without the flow's corner
scaling of capacitance:

.. list-table::
   :header-rows: 1

   * - Clock wire, slow corner (ohm/um, fF/um)
     - Error spread (ns)
     - Estimated range (ns)
   * - platform, 2.49 and 0.145
     - 0.059
     - 0.302
   * - by the routed length per layer, 1.47 and 0.186
     - 0.042
     - 0.387
   * - 1.00 and 0.145
     - 0.039
     - 0.403
   * - 0.80 and 0.170
     - 0.034
     - 0.431
   * - 0.60 and 0.180
     - 0.033
     - 0.450

0.80 ohm/um and 0.170 fF/um at the slow corner (0.152 fF/um nominal, since
``flow/rc.tcl`` scales capacitance by 1.12 there) put the three early groups
within 10 ps of their extracted arrivals. Lower resistance gains little more.

The late gate
-------------

No wire figure brings the residual sum's group into line: it stays 0.2 ns
later than estimated. Its clock path at the slow corner, extracted against
estimated with the fitted figures:

.. code-block:: text

   clkbuf_2_0__f_clock_root/X                 sg13g2_buf_16    1.147  1.123
   clkbuf_leaf_9_clock_root/A                 sg13g2_buf_2     1.165  1.132
   clkbuf_leaf_9_clock_root/X                 sg13g2_buf_2     1.612  1.485
   u_datapath.u_residual_sum_gate.u_cell/CLK  sg13g2_slgcp_1   1.669  1.513
   u_datapath.u_residual_sum_gate.u_cell/GCLK sg13g2_slgcp_1   2.012  1.821
   u_datapath.residual_sum_x[0]$_DFF_P_/CLK   sg13g2_sdfrbpq_1 2.322  2.122

The gate hangs on a ``buf_2`` 600 um away, whose net has 0.15 pF of wire and
gives 0.52 ns of slew at the gate's clock pin. The tree stage had moved the
gate onto that tap. Its trim sizes for slew only the leaves that drive
flip-flops, so the buffer kept the size that its earlier loads had needed.

Fix
---

Two changes, both in the tree stage's estimates and rules:

* ``flow/rc.tcl`` estimates clock wires at 0.80 ohm/um and 0.152 fF/um
  nominal in every stage, in place of the platform's figures. The tree
  builder, the gate moves and the trim all read them.
* ``flow/tree.tcl`` sizes every buffer that drives a clock gate for slew in
  each trim round, as it does the flip-flop leaves (0.12 ns at the slow
  corner).

Result
------

The flow with both changes ran from floorplan to detailed routing in a build
folder of its own (``build/flow4``), on eight threads, beside the release run
of the flow without them.

.. code-block:: text

   Trim round 6: flops 1.819 to 2.138 ns slow, 0.781 to 0.914 ns fast, 0 leaves raised for slew, 0 raised, 0 lifted, 0 delayed
   check_skew: clk PASS skew 0.352 ns, limit 0.450 ns     (slow, 5_2_route with its extraction)
   check_skew: clk PASS skew 0.168 ns, limit 0.250 ns     (fast)

.. code-block:: text

   group (slow corner, extracted)  before (34c4ec5 run)   after (5_2_route)
   u_writer.u_capture_gate         1.752 to 1.817         1.970 to 2.018
   u_datapath.u_derotation_gate    1.763 to 1.965         1.819 to 1.998
   first half g_slot[1] g_lane[0]  1.790 to 1.804         1.832 to 1.844
   ungated                         1.805 to 2.220         1.783 to 2.073
   u_datapath.u_residual_sum_gate  2.319 to 2.328         2.114 to 2.132

The estimate at the tree stage (0.319 ns) now holds after routing (0.352 ns),
and on the final databases of release run B and development run C the own
check reads 0.349 ns slow and 0.161 ns fast on ``signoff``'s parasitics
(release runs record).
The trim needs far fewer delay buffers: 37 clock nets put behind a ``buf_4``
before the gate moves and 139 in the trim, against 136 and 495 before.

A clock ECO on the routed database
----------------------------------

A second version of the clock ECO stage ran beside this work, on a copy of the
same routed database (``5_3_eco.odb``), on four threads, with two rounds each
judged on a fresh extraction. It found the same late gate: sizing
``clkbuf_leaf_9_clock_root`` from ``buf_2`` to ``buf_8`` brought the residual
sum's flip-flops 0.345 ns earlier (2.335 to 1.990 ns), while moving the gate
to another tap gained at most 0.045 ns once extracted. With 21 delay buffers
on early subtrees, one resized clock buffer, two resized data-path buffers and
two hold delay cells (45 nets routed again, no routing DRC, 14.6 min), it
reached 0.405 ns slow and 0.167 ns fast, setup +0.396 ns and hold +0.059 ns on
the flow's extraction. The antenna stage, the final database and ``signoff``
were not run on it. It did not land: the tree-stage fix above reaches a
smaller skew without a stage of its own, and leaves the data path alone.

Setup after the ECO stage
-------------------------

The first full run with the tree-stage fix (``build/flow4``) met the skew
targets after routing, but the ECO stage left setup at +0.088 ns on the final
database against +0.364 ns as judged by its second round. The worst path runs
through a ``nand3_1`` whose net joins two cells 181 um apart on either side of
an SRAM row. The detailed router takes it round the row, 490 um in all, and the
gate drives 143 fF with 1.94 ns of slew:

.. code-block:: text

   1  143.3003  1.9366  1.6011  6.1867 v _50944_/Y (sg13g2_nand3_1)
   ...
                                0.0880   slack (MET)

The resizer judges every net that it touches on its global route, which
crosses the row, so each round sized or swapped pins on that path, judged it
at +0.364 ns, and the router laid the same detour again. A third ECO round, in
a clean checkout of commit 3152328, ended the same way (+0.089 ns before its
repair, +0.100 ns on the final database).

The ECO stage now lists, on the extracted parasitics before any repair, every
net whose slew at a load passes 1.0 ns where setup has under 1.0 ns to spare,
and puts a ``buf_4`` at its driver, held against the resizer until the setup
repair is over. ``insert_buffer`` stopped with a floating-point exception when
run before the resizer (with ``-net`` and with ``-load_pins``), so the buffers
go in after the design repair. A held instance is also passed over by
``global_connect``, so the buffers are released before the cells are placed.
Tried on the third-round input of that checkout (``5_3_eco_2``, 11 detours
buffered, 60 nets routed again, one antenna round), the routed and extracted
result was:

.. code-block:: text

   worst slack max 0.3641
   worst slack min 0.0747
