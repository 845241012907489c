Clock power and clock layers
============================

Release 1.0 drew 92.2 mW at ``test=power_virus`` (typical corner), 34.6 mW of
it in the power report's clock group. This record splits that group on the
release database, gives the reason for each change of release 1.1, and
compares the two databases. The tree and global-route experiments ran on the
stitched placement of release 1.0 (``3_stitch.odb``, equal in both releases),
and the release 1.1 database was built by ``make final`` in a clean checkout
of commit 5417f71.

Where the power goes
--------------------

``make clock-power`` (``scripts/clock_power.tcl``) scores the final database
at the typical corner with the typical SPEF and the power virus's activity
from the final netlist, as ``signoff`` power does. On the release 1.0
database it read 92.219 mW in all and 34.619 mW in the clock group, against
``signoff``'s 92.217 and 34.619 mW. The clock group splits so:

.. list-table:: Release 1.0, power virus, typical corner (mW)
   :header-rows: 1

   * - Part
     - All
     - ``buf_16``
     - ``buf_8``
     - ``buf_4``
     - inverters
   * - leaf nets (flop and SRAM clock pins and their wires)
     - 6.690
     - 6.614
     - 0
     - 0.077
     - 0
   * - upper-tree nets
     - 5.466
     - 5.343
     - 0.112
     - 0
     - 0
   * - buffer internal power
     - 22.443
     - 21.823
     - 0.346
     - 0.134
     - 0.140

Clock gates and leakage add 0.020 mW. The tree had 1,212 ``buf_16`` (and 24
more as the tree builder's dummy loads), 4 ``buf_8``, 32 ``buf_4`` and 210
inverters, all of them dummy loads. By level from the clock port, the 776
buffers of level 11, which drive the flops, drew 14.78 mW of internal power
and 5.51 mW of leaf switching. Leaf nets held 23.0 pF of pin and 15.5 pF of
wire capacitance, upper-tree nets 20.6 pF and 10.7 pF.

Two thirds of the clock group was the internal power of ``buf_16`` cells
that drove eight flops each over about 60 um. At the typical corner the
median clock pin slew was 25 ps against ``signoff``'s limit of 150 ps
(placement estimate on ``4_cts.odb``), so the leaf buffers were far larger than
their loads need.

Clock gates
~~~~~~~~~~~

Six gates hold 1,191 of the 6,791 flops (17.5%) and none of the 26 SRAM clock
pins. Their duty is the share of time that the enable is high:

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops
     - ``test=workload``
     - ``test=power_virus``
   * - ``u_app_in.u_capture_gate``
     - 38
     - 0.987
     - 0.980
   * - ``u_bist.u_clock_gate``
     - 37
     - 0.001
     - 0.001
   * - ``u_datapath.u_correlation_gate``
     - 172
     - 0.702
     - 0.779
   * - ``u_datapath.u_derotation_gate``
     - 608
     - 0.709
     - 0.787
   * - ``u_datapath.u_fourth_gate``
     - 248
     - 0.176
     - 0.130
   * - ``u_writer.u_capture_gate``
     - 88
     - 0.309
     - 0.217

Leaf buffers sized to their loads
---------------------------------

``flow/tree.tcl`` now sets every leaf buffer (one that drives no buffer) to
``buf_2`` after the tree builder and the fanout split, and raises it one size
at a time while one of its loads sees more than the slew target at the slow
corner. Buffers that drive buffers stay as the tree builder sized them. Each
variant was judged at the tree stage on placement estimates (clock power at
the typical corner without activity, where only the clock group is
meaningful):

.. list-table:: Tree stage, slow corner arrivals of the flops on ``clk``
   :header-rows: 1

   * - Variant
     - Leaf buffers
     - Mean (ns)
     - Spread slow / fast (ns)
     - Clock group (mW)
   * - release 1.0, ``buf_16`` throughout
     - 1,212 ``buf_16`` in all
     - 2.094
     - 0.362 / 0.313
     - 37.5
   * - leaves at 0.15 ns
     - 726 ``buf_2``, 158 ``buf_4``, 12 larger
     - 2.113
     - 0.316 / 0.216
     - 21.1
   * - leaves at 0.15 ns, upper tree from ``buf_4`` at 0.10 ns
     - as above
     - 2.991
     - 0.813 / 0.272
     - not scored
   * - leaves at 0.12 ns, upper tree from ``buf_8`` at 0.10 ns
     - 73 ``buf_2``, 803 ``buf_4``, 20 larger; 330 upper ``buf_8``
     - 2.294
     - 0.442 / 0.198
     - not scored
   * - leaves at 0.12 ns (kept)
     - 73 ``buf_2``, 803 ``buf_4``, 20 larger
     - 2.077
     - 0.299 / 0.220
     - 22.7

A first attempt sized every buffer below the trunk from ``buf_2`` at 0.15 ns;
its flops came 3.72 ns after the edge before balancing, and the run was not
carried further. Sizing the upper tree moved the flops 0.2 to 0.9 ns later and
spread them more, since the tree builder balanced its branches for
``buf_16``. The kept variant costs no insertion delay: the smaller leaf inputs
(3.7 fF for ``buf_4`` against 17.0 fF for ``buf_16``) speed up the upper
tree. Its clock pin slew at the typical corner is 55 ps median, 76 ps at the
99th percentile and 132 ps at most (placement estimate), where the leaves at
0.15 ns gave a median of 88 ps. The worst pins hang on ``buf_16`` leaves whose
loads lie far apart, which no size mends.

Downsized leaves have smaller gates. ``flow/global_route.tcl`` now checks
antennas on the first routes and raises any clock buffer whose input breaks
the rule one size. In the release 1.1 run the first routes had 134 nets over
the rule, and seven clock buffers were raised::

    Antenna violations on the first routes: 134 nets, clock buffers raised: 7

A trial on the kept tree had found six clock nets among 208 violations at
global route, four of them at ``buf_4`` inputs and two at flop clock pins,
which the diodes of ``repair_antennas`` then served. The tree stage has no
routes to check.

Clock layers
------------

The trunk keeps its double-width, double-spaced rule on its own three nets;
no other clock net gets it. Nets that drive only buffers and gates now route
on Metal3 to Metal5 (``CLOCK_ROUTING_LAYERS`` in ``flow/config.mk``, set
with ``set_routing_layers -clock`` in the global route, detailed route and
ECO stages). The router gives that range to no net with a register load, so
leaf nets keep Metal2 to Metal5. On the kept tree at global route:

.. list-table:: Global route, kept tree
   :header-rows: 1

   * - Figure
     - No clock range
     - Metal3 to Metal5
   * - Metal2 usage
     - 45.91%
     - 44.81%
   * - Metal4 usage
     - 12.78%
     - 13.23%
   * - Metal5 usage
     - 10.84%
     - 10.86%
   * - setup after repair and a second route (ns)
     - -0.102
     - -0.011
   * - setup after antenna repair (ns)
     - -0.105
     - -0.017

Metal5, which the bank buses need over the SRAMs, takes 117 more units of
demand in 564,776 (0.02 points). Release 1.0 read 10.87% on Metal5 and -0.169
ns at the same point.

The ECO
-------

The first release 1.1 route read +0.050 ns of setup at the slow corner, on a
fourth-power window register behind an ``o21ai_1`` that drove 0.128 pF after a
detour, with 1.9 ns of slew. The ECO repaired only hold, since it repaired
setup only below zero. It now repairs setup wherever it lies under 0.35 ns,
50 ps over the 0.30 ns kept for release 1.1. In the first round
``repair_timing`` found four endpoints, resized two cells and passed over no
net; the second round repaired from +0.267 ns. The final report read +0.380 ns.

Results
-------

The release 1.1 database was built in a clean checkout of commit 5417f71
(``make final``, eight threads). ``make clock-power`` on it, with the power
virus's activity on its own netlist:

.. list-table:: Clock group, power virus, typical corner (mW)
   :header-rows: 1

   * - Part
     - Release 1.0
     - Release 1.1
   * - leaf nets
     - 6.690
     - 6.550
   * - upper-tree nets
     - 5.466
     - 3.521
   * - buffer internal power
     - 22.443
     - 10.721
   * - clock group
     - 34.619
     - 20.810
   * - whole block
     - 92.219
     - 78.121

The clock group now holds 72 ``buf_2``, 841 ``buf_4``, 22 ``buf_8`` and 322
``buf_16`` (with 24 ``buf_16``, 37 ``buf_8`` and 210 inverters as dummy
loads). Upper-tree nets carry 9.4 pF of pin capacitance against 20.6 pF, since
they now drive ``buf_4`` inputs. Clock wire by layer (um):

.. list-table::
   :header-rows: 1

   * - Layer
     - Leaf, 1.0
     - Leaf, 1.1
     - Upper tree, 1.0
     - Upper tree, 1.1
   * - Metal2
     - 45,211
     - 42,820
     - 17,649
     - 1,430
   * - Metal3
     - 52,117
     - 50,776
     - 29,140
     - 31,851
   * - Metal4
     - 2,328
     - 3,414
     - 16,840
     - 34,165
   * - Metal5
     - 2,770
     - 3,472
     - 10,913
     - 10,494

The 1,430 um of upper-tree wire left on Metal2 are pin drops. ``signoff``
read the same figures (power 78.12 mW, clock group 20.81 mW) and a clock pin
slew of 114 ps at the typical corner against 150 ps. The own skew check read
0.407 ns at the slow corner (flops 1.729 to 2.136 ns, SRAM clock pins 1.771
to 2.032 ns) and 0.195 ns at the fast corner (flops 0.763 to 0.958 ns, SRAM
pins 0.771 to 0.946 ns), so the SRAM pins lie inside the flops' range at both
corners. Setup is +0.380 ns and hold +0.051 ns (fast) and +0.140 ns (slow).
The release 1.1 sign-off record gives the rest.

Clock gating
------------

The six gates hold only 1,191 of the 6,791 flops, and 5,600 flops are
clocked on every cycle. A scratch estimate on the release 1.0 netlist and the power
virus's activity (per-instance power in OpenSTA with the data pins held, not
committed) puts the clock-driven power of the ungated flops at 46.0 mW: 27.3
mW inside the flops and 18.7 mW of leaf wire and leaf buffers. Gating the ten
largest groups that already have an enable in the RTL (1,868 flops: the LLR
queue entries, the fourth-power and APP window histories, the report queue,
the phase port entries and the first half of the APP input) would save
about 10 to 15 mW. Two of them, the LLR queue and the report queue, are never
written in either bench, so their share holds only where traffic leaves them
idle. The estimate is large, but the release 1.1 targets were met by the tree
alone, and an RTL change needs every bench run, the rtl and equiv proofs and
full scan again, so it was left out of release 1.1. It is the next power
step. The estimate also found that OpenSTA adds the flop's unconditional
clock pin table on top of its conditional ones, about 15 mW of the 92.2 mW;
``signoff`` scores the same way, so the targets are judged on that basis.
