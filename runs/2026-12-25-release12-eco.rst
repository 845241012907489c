Release 1.2: the APP timeout register as a functional ECO
=========================================================

Release 1.2 adds ``APP_TIMEOUT`` (index 0x0E, bits 4:0, reset 31), which sets
the APP watchdog to 128 x (T + 1) cycles. The frozen design stays as released:
``eco/rtl.patch``, ``eco/model.patch``, ``eco/tb.patch`` and
``eco/design.patch`` are applied to copies under ``build/eco/src``, and the
ECO works on the release 1.1 final database, which ``make final`` rebuilds from
the frozen RTL and flow.

The run was made in a fresh checkout of 79bb567 beside the locked limits, with
an empty build folder, started at 03:06. ``make final`` rebuilt the release
1.1 database in 85 minutes on eight threads, and its DEF is byte-equal to that
of the signed-off release 1.1 database. The checkout then took each commit of
the ECO's scripts as it landed, and ``make eco-final`` ran the ECO's stages on
that database. RELEASE_RUN_PARAGRAPH

Netlist patch
-------------

The patched RTL goes through the frozen synthesis script (88 s). Its netlist
and the release 1.1 synthesis are compared register by register, with
registers matched by name without Yosys's type suffix. Every net is hashed by
structure, and nets that differ in structure are matched by random simulation
with biased patterns. A register changed when its D, RESET_B or CLK function
differs. The cone of each changed register is taken into the database, and a
net that the release 1.1 synthesis also has maps to the database net of the
same driver, so only the new logic is created. The plan was proved against the
patched synthesis over the whole design (22,437 outputs, ``scan_en`` low) with
Yosys and ABC's ``&cec`` in about a minute, before any layout step.

Three plans failed that proof before the fourth passed. Random simulation had
missed rare differences, first in ``watchdog[11]``, then in
``watchdog[33..35]``. Each counterexample that the proof gave is kept in
``eco/counterexamples.json`` and given to the planner as extra patterns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate (plan, before layout)
     - Measured (``signoff`` frozen figures)
   * - registers changed
     - 51 (``watchdog`` 36 bits, ``access_rdata[4:0]``, ``abandon_due``,
       ``abandoned`` and ``app_open`` of three slots, ``ev_abandoned``)
     -
   * - new flops
     - 5 (``u_regs.app_timeout[4:0]``, as ``sg13g2_sdfrbpq_1``)
     -
   * - cells added
     - 323 of the patch, with up to 20 fanout and repair buffers
     - CELLS_ADDED
   * - cells removed
     - 248
     - CELLS_REMOVED
   * - cells resized
     - 0
     - CELLS_RESIZED
   * - cells moved
     - 0
     - CELLS_MOVED
   * - nets rerouted
     - 1,150 (575 changed, doubled for the router's neighbours)
     - NETS_REROUTED

The 323 cells of the patch are 53 ``inv_1``, 54 ``nor2_1``, 51 ``nand2_1``,
35 ``nor3_1``, 26 ``o21ai_1``, 19 ``a21oi_1``, 18 ``a22oi_1``, 16
``nand3_1``, 11 ``nor2b_1``, 8 ``nand2b_1``, 8 ``nor4_1``, 4 ``a21o_1``, 4
``and3_2``, 3 ``and2_1``, 2 each of ``a221oi_1``, ``and4_1``, ``nand3b_1``
and ``nand4_1``, and the 5 flops. The patch is larger than the plan's 40 to
100 cells because the new synthesis maps the watchdog's increment and compare
logic differently: about 3,400 registers' inputs differ in structure but not
in function, and the watchdog's 36 bits take new cones. The layout added four
fanout buffers, five delay cells and one diode, 333 cells in all. The 488 fill
cells taken out under new cells are not counted by ``signoff``.

Placement, scan and clock
-------------------------

Every start cell is LOCKED and dont_touch from the first step of
``eco/place.tcl`` to the end. A new cell goes to the nearest run of fill cells
wide enough for it, on its own row or up to 40 rows away, and the fill cells
under it are taken out, so that the legalizer moves nothing (0.0 um of
displacement for 323 cells). Four start nets would have gone past the fanout
limit of 8 with the patch's loads (the inverter output that the plan gave the
new flops' RESET_B had 13 sinks). A new input on a full net moves to the
nearest net of the same buffer tree with room (RESET_B and SCE of the new
flops), and a net without a tree gets a buffer of its own (four nets, 10 to 12
loads each).

.. list-table:: Scan chains on ``clk``
   :header-rows: 1

   * - Chain
     - Before
     - After
     - New flops
   * - 2
     - 842
     - 843
     - ``app_timeout[4]``
   * - 8
     - 838
     - 842
     - ``app_timeout[0]`` to ``app_timeout[3]``
   * - 1, 3 to 7
     - 843 or 844
     - unchanged
     -

The frozen range of the ``clk`` chains was 838 to 844 flops, and is 842 to
844 after the ECO. Chain 0 (52 flops) is on ``csr_clk``. Each new flop goes
just ahead of its chain's scan-out buffer, 787 to 821 um from it.

NEW_FLOP_TABLE

Repair and routing
------------------

``eco/route.tcl`` reads the start database's extracted parasitics per corner,
with the changed nets left out of them, under placement estimates that are the
resizer's parasitics source. Setup before repair was +0.380 ns, so no setup
repair ran. Hold was +0.004 ns at the new flops' SCE pins, whose leaves arrive
later than the scan enable tree's other sinks, and a delay cell went before
each of the five. Only the changed nets could be repaired: every other net and
every start cell was dont_touch. The router then routed 564 changed nets
incrementally. One rerouted net broke the antenna rule (``eco_net_12`` into
``app_timeout[0]/D``, Metal3 cumulative ratio 213.96 against 200), and a diode
beside that pin cleared it in one round.

The router spoiled ``clk`` here too. After routing, the port check read::

    check_port_route: FAIL, no Metal3 wire of rule clock_trunk starts in port clk

and after routing ``clk`` again::

    check_port_route: PASS, clk leaves its port on Metal3 with rule clock_trunk for 24.48 um

ANTENNA_PROBE_PARAGRAPH

Attempts that failed
--------------------

- The resizer replaced the extracted parasitics with its own estimates once
  ``repair_design`` ran, and ``repair_timing -setup`` then read -0.047 ns at a
  watchdog register, which the extracted parasitics put at +2.06 ns. The setup
  repair stalled on those estimates and was stopped. The script now reads the
  extracted parasitics again after ``repair_design``, repairs setup only below
  0.35 ns, and mends hold with delay cells.
- ``estimate_parasitics -global_routing`` stops with EST-0005 after an
  incremental route that ended, so placement estimates are the source.
- The first route left 327 nets unrouted: the router routes only the nets that
  it read at its incremental start, and the patch's nets were made in an
  earlier session. They are now made again inside the incremental window.
- ``repair_design`` stopped with RSZ-3006 on a reset net that the new flops had
  taken past the fanout limit, because its other loads are dont_touch. The
  placement step now keeps every net within the limit.
- ODB-0370 and ODB-0373 stopped pin moves on dont_touch cells and nets; the
  scripts lift the flag around each such move.
- The antenna check stopped the first full route on ``eco_net_12``.

Equivalence and comparison with the RTL
---------------------------------------

LOGIC_PARAGRAPH
