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
that database. The ECO's own scripts changed six times during the run, each
time after a stage failed or its timing missed (attempts below); each change
reran the ECO from the stage that it touched, and the stages before stayed up
to date by content. ``make signoff SIGNOFF_ARGS="--record"`` then ran at
commit 61f9e5b, where every stage of both databases was up to date.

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
     - 333 (``signoff``; the layout log counts 336 with the three diodes) (323 of the patch, 4 fanout buffers, 2 scan buffers, 2
       scan feed buffers, 2 repair buffers, 3 diodes)
   * - cells removed
     - 248
     - 248
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 1,150 (575 changed, doubled for the router's neighbours)
     - 987 (the patch changed 570; the router took up the rest)

The 323 cells of the patch are 53 ``inv_1``, 54 ``nor2_1``, 51 ``nand2_1``,
35 ``nor3_1``, 26 ``o21ai_1``, 19 ``a21oi_1``, 18 ``a22oi_1``, 16
``nand3_1``, 11 ``nor2b_1``, 8 ``nand2b_1``, 8 ``nor4_1``, 4 ``a21o_1``, 4
``and3_2``, 3 ``and2_1``, 2 each of ``a221oi_1``, ``and4_1``, ``nand3b_1``
and ``nand4_1``, and the 5 flops. The patch is larger than the plan's 40 to
100 cells because the new synthesis maps the watchdog's increment and compare
logic differently: about 3,400 registers' inputs differ in structure but not
in function, and the watchdog's 36 bits take new cones. The layout added four
fanout buffers, four scan buffers, two repair buffers and three diodes, 336
cells in all. The 493 fill cells taken out under new cells are not counted by
``signoff``, nor is the fill put back around them.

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

The frozen range of the ``clk`` chains, as the ECO traces them from scan-in to
scan-out buffer, was 838 to 844 flops, and is 842 to 844 after the ECO. Chain
0 (52 flops) is on ``csr_clk``. Each new flop goes just ahead of its chain's
scan-out buffer, 787 to 821 um from it. That wire is driven by a buffer beside
the last new flop of the chain (``eco_scan_buffer_2`` and ``_8``), and the
wire from the chain's previous end to its first new flop by a buffer beside
that end (``eco_scan_feed_buffer_2`` and ``_8``).

Each new flop joins the clock subtree of the nearest ``u_regs`` flop, which is
``clkbuf_regs_0_`` for all five, on the nearest leaf with fewer than eight
sinks whose slew at the slow corner stays within 0.12 ns on placement
estimates. On the final database with its extracted parasitics
(``scripts/eco_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Flop
     - Leaf buffer
     - Sinks on the leaf
     - Leaf's distance (um)
     - Clock arrival, slow late / fast early (ns)
   * - ``app_timeout[0]``
     - ``clkbuf_leaf_733_clock_root_regs``
     - 8
     - 99.7
     - 1.950 / 0.792
   * - ``app_timeout[1]``
     - ``clkbuf_leaf_729_clock_root_regs``
     - 8
     - 91.6
     - 2.030 / 0.816
   * - ``app_timeout[2]``
     - ``clkbuf_leaf_733_clock_root_regs``
     - 8
     - 115.8
     - 1.951 / 0.792
   * - ``app_timeout[3]``
     - ``clkbuf_leaf_563_clock_root_regs``
     - 5
     - 175.7
     - 1.965 / 0.798
   * - ``app_timeout[4]``
     - ``clkbuf_leaf_563_clock_root_regs``
     - 5
     - 207.2
     - 1.966 / 0.799

The arrivals lie inside the flops' range of release 1.1 (1.727 to 2.134 ns at
the slow corner).

Repair and routing
------------------

``eco/route.tcl`` reads the start database's extracted parasitics per corner,
with the changed nets left out of them, and estimates each changed net from
its placement; placement estimates are the resizer's parasitics source. Only
the changed nets could be repaired: every other net and every start cell was
dont_touch. Before repair the worst setup slack in the flow's constraints was
+0.120 ns, at ``scan_en`` into SCE pins, which the sign-off modes hold
constant in ``func`` and time at 40 ns in ``shift``. ``repair_timing`` raised
it to +0.273 ns with two buffers and stopped there (RSZ-0062). No hold path was
under 0.045 ns. The router then routed 568 changed nets incrementally. Three
rerouted nets broke the antenna rule (the two long scan wires and ``eco_net_12``
into ``app_timeout[0]/D``), and a diode beside each pin cleared them in one
round.

On the final database the paths through the patch's cells have, at the slow
corner, +0.419 ns of setup (``watchdog[11]``, then ``watchdog[10]`` at
+0.422 ns and ``watchdog[23]`` at +0.559 ns) and +0.692 ns of hold; at the fast
corner +0.213 ns of hold (``abandon_due[2]``). The worst setup path of the
design is still the release 1.1 path (+0.380 ns, a fourth-power window
register).

The router spoiled ``clk`` here too. After routing, the port check read::

    check_port_route: FAIL, no Metal3 wire of rule clock_trunk starts in port clk

and after routing ``clk`` again::

    check_port_route: PASS, clk leaves its port on Metal3 with rule clock_trunk for 24.48 um

The stricter antenna deck found no violation on the ECO's probe GDS (645 s),
so the antenna stage of the frozen flow added no diode: it read 0 violations
on 0 gates and passed the database on unchanged. This is the first run of that
stage on a database that the deck already passes.

Attempts that failed
--------------------

- The first full ECO judged its changed nets with no parasitics at all: reading
  the SPEF drops every estimate that it does not replace, so the patch's paths
  read +2.06 ns or more and no setup repair ran. The routed database then missed
  setup by 0.297 ns at ``watchdog[23]``: ``app_timeout[3]``, the last flop of
  chain 8, drove 0.199 pF with the 800 um scan-out wire on its functional
  output (1.02 ns of slew). The scan wires now have buffers of their own, and
  the changed nets are estimated one by one after each SPEF is read
  (``est::estimate_parasitic_net``), which put the same path at -0.46 ns on
  the old placement.
- With those estimates, ``repair_design`` stopped with RSZ-3006 on
  ``u_llr_out.spare_valid``, the previous end of chain 8, whose long new wire
  to ``app_timeout[0]/SCD`` it could not buffer past an antenna diode that is a
  start cell. The scan feed buffers took that wire off it, and
  ``repair_design`` now passes over such a net instead of stopping.
- The resizer also replaces the extracted parasitics of every net once it
  runs. The script reads them again, with the changed nets estimated, after
  ``repair_design``, and repairs setup only below 0.35 ns.
- The first whole sign-off of the ECO's database found the trunk net
  ``clock_trunk_0`` open::

      fail opens: 1 of 53692 signal nets open: clock_trunk_0 (clock_trunk_buffer_1/A on Metal1 at 575.330 769.025 um does not reach clock_trunk_buffer_0/X)

  The router had taken it up again with ``clk`` and left a gap of 54 um on
  Metal3, and the port check looks only at port nets. ``scripts/check_net_route.py``
  now checks that every wide-rule net joins all of its pins, on the routed
  DEF, and the ECO routes again any that does not. It fails on that database
  and passes on the release 1.1 one, and ``make check-failures`` has a case
  that cuts the trunk net after its first wire. That sign-off run was stopped
  for ``bpe_eco`` and kept for ``bpe``.
- An antenna round placed fill a second time over the ECO's own fill
  (``filler_placement`` does not see it), which ``signoff`` placement found as
  769 overlaps. The round now removes the ECO's fill and places it again.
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

``signoff`` equiv compares the ECO's final netlist with the patched
synthesis register by register, and proved every point: the release 1.1 cones,
the multipliers among them, against the fresh synthesis, which maps them the
same way, and the patch's cones against their own synthesis. rtl compares the
final netlist with the patched RTL; as in release 1.1, 372 of 22,899 points of
the multipliers rest on 20,000 random cycles with no difference, and every
other point is proved.

Sign-off
--------

``make signoff SIGNOFF_ARGS="--record"`` ran at commit 61f9e5b with both
configurations side by side, 65 minutes after the views for ``bpe``::

    [bpe] SIGNOFF PASS bpe: 30 passed; not applicable: frozen, levels, faults, record
    [bpe] signoff: every check passed on bpe

Its ``bpe_eco`` half failed routing on the open trunk net (above) and was
stopped. After the net route check, ``make eco-final`` ran the ECO's routing
again (878 s) and the frozen flow's last stages, ``make eco-views`` wrote the
models committed at fa7dd7f, and ``make signoff SIGNOFF_CONFIGS=bpe_eco
SIGNOFF_CORES=8 SIGNOFF_ARGS="--record"`` ran at fa7dd7f::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  bench        16 of 16 items passed, 137 s
    PASS  slack        60 of 60 items passed, 165 s
    PASS  frozen       8 of 8 items passed, 166 s
    PASS  routing      6 of 6 items passed, 281 s
    PASS  gatesim      24 of 24 items passed, 409 s
    PASS  power        4 of 4 items passed, 421 s
    PASS  lvs          11 of 11 items passed, 592 s
    PASS  ir           2 of 2 items passed, 594 s
    PASS  rtl          7 of 7 items passed, 603 s
    PASS  mutants      2 of 2 items passed, 641 s
    PASS  drc          3 of 3 items passed, 1672 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS bpe_eco: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (``signoff`` unless named)
     - ``bpe`` (release 1.1)
     - ``bpe_eco`` (release 1.2)
   * - setup slack, slow corner, ``func`` and ``bist``
     - +0.380 ns
     - +0.380 ns (the same fourth-power path)
   * - hold slack, fast / slow corner
     - +0.051 / +0.140 ns
     - +0.052 / +0.133 ns
   * - power, ``test=power_virus``, typical corner
     - 78.12 mW, clock group 20.81 mW
     - 78.19 mW, clock group 20.85 mW
   * - IR drop, worst rail
     - 0.516% (6.19 mV)
     - 0.516% (6.19 mV)
   * - utilization, cell area
     - 54.05%, 889,501 um2
     - 54.09%, 890,477 um2
   * - die
     - 2,871,025 um2
     - 2,871,025 um2
   * - clock pin slew, typical corner
     - 114.1 ps
     - 114.1 ps
   * - coverage, lines and branches
     - 99.86%, 99.67%
     - 99.86%, 99.67%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 4 and 92)
   * - synthesized cells, logic cells
     - 92,585, 43,657
     - 91,923, 43,314
   * - DRC, LVS, antenna
     - pass
     - pass
   * - frozen: cells moved, added, removed, resized; nets rerouted
     - not applicable
     - 0, 333, 248, 0; 987
   * - own checks: skew slow / fast, utilization, power ratio, IR maps
     - 0.407 / 0.195 ns, 54.05%, 1.046, pass
     - 0.407 / 0.195 ns, 54.09%, 1.046, 6.17 mV worst (VSS)
   * - own checks: scan shift, reset X, SRAM observe, stricter antenna deck
     - pass, pass, pass, 0 violations
     - pass (clk chains 842 to 844), pass, 1,099 inputs, 0 violations
   * - timing models against flat timing
     - 14.4 ps at most
     - 14.4 ps at most, against ``views/bpe_eco_*``
   * - memory BIST on the final netlist, activity
     - 13 of 13 SRAMs, pass
     - 13 of 13 SRAMs, pass

The ``bpe_eco`` invocation took 72 minutes after its views, and printed::

    [bpe_eco] signoff: every check passed on bpe_eco

``make check-failures`` ran whole once in the same checkout after both
sign-offs (15 minutes). On ``bpe`` all 13 cases failed as they should. On
``bpe_eco`` 8 of 9 did, and the harness failed the run on the proof case::

    eco_proof: FAIL pin Y of sg13g2_or3_1 is in no Liberty file
    eco_proof: failed, but not with eco_proof: FAIL the miter output is not zero
    check-failures: FAIL on bpe_eco ( eco_proof )

The case generator had turned a NOR3 into an OR3 without renaming its output
pin (Y for X), so the proof refused the netlist for the wrong reason. The
generator now renames it, and the case alone, run again by hand, fails as it
should::

    differs: u_sequencer.ev_abandoned/D
    eco_proof: FAIL the miter output is not zero, 10 outputs differ in simulation

``make check-failures`` was not run whole again after that fix.

What was not run: the ``record`` check compares with ``runs/signoff.csv``, so
a run with ``--record`` marks it not applicable and writes the file instead.
