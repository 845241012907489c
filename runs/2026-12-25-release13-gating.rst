Release 1.3 clock gates at placement and at the clock tree
==========================================================

The gated RTL (commit ab4c82e: the 47 load conditions of the census behind 51
new gates, 57 in all) was placed and judged before routing, against the
release 1.2 RTL (commit 5014333) placed by the same flow. Both placements were
made with ``make place`` on eight threads. Power was read with ``make
place-power``, which runs the own power check's bench on the placed netlist
with parasitics estimated from placement, and again on the database after the
clock tree (``scripts/check_power.sh`` on ``4_cts.odb``, estimated
parasitics). The release 1.2 figure at the tree stage was read from the
release 1.2 run's ``4_cts.odb``, the release 1.1 tree without the ECO's five
flip-flops.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 RTL
     - Release 1.3 RTL
   * - clock gates, gated flip-flops
     - 6, 1,191
     - 57, 3,634
   * - cell and macro area (``report_design_area``)
     - 1,486,487 um2
     - 1,443,388 um2
   * - utilization (own check)
     - 53.16%
     - 51.62%
   * - setup slack after placement repair, slow corner
     - +0.037 ns
     - +0.133 ns
   * - worst gate enable slack, ideal clock
     - not read
     - +1.11 ns (BIST gate of release 1.1), +1.67 ns for a new gate
   * - power virus over workload, standard cells, ideal clock
     - 1.019
     - 1.025

The cell area fell by 43,100 um2, close to the plan's 43,600 um2 for the removed hold
multiplexers less the gates. The
power at placement is not a figure of the design: with an ideal clock, the
unbuffered ``clk`` net and its estimated wire take most of it (859 mW with the
release 1.2 RTL, 338 mW gated). Only the ratio and the enable slack are read
there.

Each gate is moved to the median of its flip-flops after global placement
(``flow/place.tcl``). The placer had left gates up to 1,073 um from their
flip-flops. On the first gated placement every new gate's flip-flops lay in
one band of the floorplan, or in the channels of the SRAM row beside it,
except the APP input's first halves: each slot's 32 flip-flops split 16 and 16
between the bands of rows 2 and 3, beside the two lanes' soft banks. Those
gates were split by lane (commit ab4c82e), and on the next placement each of
the six lay in its lane's band with its 16 flip-flops.

Clock tree
----------

The tree stage first stopped with CTS-0056: the tree builder splits
``-clk_nets`` at spaces, and the gated nets of gate arrays (``g_entry\[0\]``)
came in braces from a Tcl list. The names now go as one string.

The stock balancing of release 1.1 then left the gates' flip-flops and the
SRAM pins spread (first row below): one SRAM sat behind a delay buffer at
2.61 ns, since the ungated register tree near it had lost its taps to the
gates, and eight gates had crowded onto one tap and came 0.4 ns late. Each
experiment ran the tree stage alone on the same ``3_stitch.odb``; figures are
the stage's own report at the slow and fast corners on estimated parasitics.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - All flip-flops, slow (ns)
     - Ungated, slow (ns)
     - SRAM pins, slow (ns)
     - All flip-flops, fast (ns)
   * - release 1.2 (6 gates)
     - 1.965 to 2.264
     - 1.965 to 2.238
     - 1.998 to 2.155
     - 0.942 to 1.162
   * - gated, balancing of release 1.1
     - 1.934 to 2.421
     - 1.939 to 2.347
     - 2.001 to 2.482
     - 0.928 to 1.241
   * - with ``-balance_levels``
     - 1.934 to 2.421
     - 1.939 to 2.347
     - 2.001 to 2.482
     - 0.928 to 1.241
   * - taps up to 1,500 um away, ten rounds
     - 1.942 to 2.983
     - 1.942 to 2.451
     - 2.028 to 2.171
     - 0.942 to 1.436
   * - taps judged with their wire, moves kept for a 0.03 ns gain
     - 1.953 to 2.623
     - 1.953 to 2.350
     - 2.047 to 2.184
     - 0.944 to 1.247
   * - and at most one move onto a tap a round, two gates a tap (committed)
     - 1.937 to 2.417
     - 1.937 to 2.351
     - 1.986 to 2.172
     - 0.931 to 1.245
   * - and late register-tree subtrees moved to earlier taps
     - 1.134 to 2.604
     - 1.134 to 2.572
     - 2.159 to 2.331
     - 0.584 to 1.322

``-balance_levels`` changed nothing, since every gated net is built on its
own. Taps further away without their wire delay made the moves swing from
round to round. With the wire counted and crowding barred, the gates settle in
eight rounds and the SRAM pins lie within the flip-flops' range. Moving whole
late subtrees to earlier taps made some flip-flops 0.8 ns early and is not
kept. The ungated register tree keeps a late tail up to 2.35 ns: with half of
the flip-flops behind gates its leaves are sparser, and one region carries a
second level of leaf buffers. This is the open point of the tree.

Trimming both ends of the range
-------------------------------

The late tail has two causes. The SRAMs block much of the west half, so the
tree builder put the west branch buffers in the channel between the middle
row's first two SRAMs, and leaf wires of 500 to 900 um run from there to the
SRAM input flip-flops at the west edge (``u_banks.s0_din_q``, the latest
ungated flip-flops at 2.47 ns on one leaf). A bigger leaf buffer there only
loads the long wire more. On the early side, leaves that carry the tree
builder's dummy loads count as non-leaves, stay ``buf_16`` and are the
earliest. Behind the gates, the east LLR queue entries' gates find no tap
between 1.56 and 1.90 ns and end about 0.15 ns late, which fixes the top of
the range.

Changing the tree builder did not help. Without dummy loads the range grew
(1.901 to 2.416 ns), stand-in flip-flops where the gated ones stand made it
0.92 ns wide, and a second ``clock_tree_synthesis`` in one session stops with
CTS-0065. The tree stage now trims the range after the gate moves, at both
corners, until nothing changes: a leaf over 0.12 ns of slew, or one holding a
flip-flop within 0.03 ns (slow) or 0.02 ns (fast) of the latest, steps up one
size, or moves up to its driver's input when it lies over 400 um from it; a
leaf holding only flip-flops more than 0.32 ns (slow) or 0.19 ns (fast) before
the latest goes behind a ``buf_4``. The early-flop threshold drops from 0.12 to
0.08 ns below the group mean. A check at the end of the stage fails if any
gate drives anything but a clock buffer (CG-2); moving one flip-flop onto a
gate's output made it fail.

.. code-block:: text

   Trim round 1: flops 1.984 to 2.431 ns slow, 0.968 to 1.244 ns fast, 4 leaves raised for slew, 8 raised, 2 lifted, 49 delayed
   Trim round 6: flops 2.059 to 2.374 ns slow, 1.035 to 1.224 ns fast, 0 leaves raised for slew, 0 raised, 0 lifted, 0 delayed
   Clock gates: 57, each driving only clock buffers

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Flip-flops and SRAM pins, slow (ns)
     - Flip-flops and SRAM pins, fast (ns)
     - Clock buffers
   * - balancing of the gates only (committed first)
     - 1.934 to 2.417 (0.483)
     - 0.931 to 1.244 (0.313)
     - 1,477 (34,263 um2)
   * - with the trim (commit b5e64c3)
     - 2.059 to 2.374 (0.316)
     - 1.022 to 1.224 (0.202)
     - 2,082 (44,028 um2)

The trim costs 606 ``buf_4`` delay buffers, 114 of them chained behind
another, and about 2.4 mW of clock-group power at the slow corner with default
activity. A tap beside the east gates and repeaters on the west leaves should
need far fewer; neither was tried.

Power after the tree
--------------------

.. list-table::
   :header-rows: 1

   * - ``test=power_virus``, typical corner, estimated parasitics
     - Release 1.2 tree
     - Release 1.3 tree (balancing of release 1.1)
   * - total
     - 78.03 mW
     - 64.91 mW
   * - standard cells, power virus / workload
     - 69.32 / 66.26 mW
     - 56.20 / 53.28 mW
   * - power virus over workload
     - 1.046
     - 1.055

The release 1.2 figure at the tree stage equals its sign-off figure within
0.1 mW (78.12 mW). The gates save 13.1 mW of standard-cell power in the power
virus and 13.0 mW in the workload, more than the census's 10.22 mW, which left
out the removed multiplexers and the smaller tree. The virus keeps its lead
over the workload (2.93 mW, ratio 1.055).

Routed development run
----------------------

The flow of commit 12ad02a (the trim included) ran from synthesis to GDS with
``make final`` on eight threads, and ``make views``, then ``make
signoff-config`` at commit 34c4ec5 with the run's views copied into
``views/`` (not committed), ran ``signoff`` and the own checks on it. It was
not a clean checkout and its build folder had been moved, so it is a
development run, not the release run.

.. code-block:: text

   Setup, slow: worst 0.343 ns
   Hold, fast: worst 0.038 ns
   Hold, slow: worst 0.057 ns
   Antenna ECO: check_antennas finds 0 nets
   Routing DRC violations: 0
   SIGNOFF FAIL bpe (not signed off): 29 passed; failed: goals, record; not applicable: frozen, levels, faults
   goals hold_slack_ns 0.03786 (at least 0.04)
   check_skew: clk FAIL skew 0.591 ns, limit 0.450 ns
   check_skew: clk PASS skew 0.207 ns, limit 0.250 ns

The own checks: power (the virus takes 1.052 times the workload's
standard-cell power, 58.78 against 55.86 mW), IR maps (5.66 mV on VSS), scan
shift (9 chains of 6,796 flip-flops), reset X, SRAM observe (1,099 inputs
observed), the stricter antenna deck (0 violations), utilization (53.19%),
memory BIST (13 of 13) and activity pass. The model check first failed with
835 port checks, because the committed views had been put back to those of
release 1.1 while it ran; rerun with the run's views (``make check-model
MODEL_OUT=build/checks/model_rerun``), it fails on two: ``rst_n`` setup
differs from flat timing by -90.2 ps at the slow corner and -38.3 ps at the
fast corner (the model pessimistic). That cause was not looked into. The skew
check fails at the slow corner (below).

``signoff`` passed every check but two: the hold goal, 2.1 ps short at an SRAM
address input at the fast corner, and the record, whose figures are still
those of release 1.2 (power 78.1 against 67.8 mW, cell area, synthesized cells,
wire length and excepted endpoints). Power under the power virus is 67.8 mW at
the typical corner, setup +0.343 ns, IR drop 0.47%, utilization 53.19%, and
equiv, LVS, DRC, antennas, electrical and the bench on the final netlist pass.

The hold miss: the ECO mended every endpoint under 0.05 ns, and the antenna
stage's routes then took the SRAM input to 0.038 ns. The ECO stage now mends
every endpoint under 0.08 ns (commit 34c4ec5). A second development run with
that change (flow of 34c4ec5, ``make final`` only) ended with hold +0.045 ns
at the fast corner and +0.112 ns at the slow corner and setup +0.324 ns, on
the flow's extraction; 320 and 26 delay cells went in over the two rounds. It
was not signed off.

The skew at the slow corner grew from 0.316 ns at the tree stage to 0.591 ns
on the extracted parasitics, against 0.299 to 0.407 ns in release 1.2. The
fast corner holds (0.207 ns). By gate, at the slow corner:

.. code-block:: text

   u_writer.u_capture_gate        88 flops  1.750 to 1.814 ns
   u_datapath.u_derotation_gate  608 flops  1.760 to 1.959 ns
   first_half g_slot[1] g_lane[0]  16 flops  1.786 to 1.800 ns
   clk (ungated)                3110 flops  1.798 to 2.218 ns
   u_llr_out.g_entry[10]          26 flops  2.219 to 2.226 ns
   u_datapath.u_residual_sum_gate 40 flops  2.332 to 2.341 ns

Two release 1.1 gates whose flip-flops lie far from the gate (the writer's
capture gate drives flip-flops at the west edge, some 800 um away) and one
new gate come early, and the residual sum's gate 0.11 ns later than any other.
The tree stage judges on placement estimates, which put these groups within
the trimmed range, so the trim at the tree stage does not hold after routing.
The fix belongs on the routed database: a clock ECO stage that moves the late
gate to an earlier tap and puts the early groups behind a delay buffer, judged
on the extracted parasitics. It was not written in this session, so the skew
target stays open. A first version of such a stage was tried on a copy of
this run's ECO database and did not land: on its own estimates it took the
slow-corner skew from 0.606 to 0.424 ns (one gate moved to an earlier tap, the
three early gates and 17 leaves behind buffers), but setup fell to +0.178 ns,
hold to -0.048 ns at the fast corner, and its hold repair stopped with
EST-0104. Its slack guard read stale delays after each single-net estimate.

The cause of the routed skew and its fix at the tree stage are in the clock
wire estimate record; the release runs record gives the routed figures.
