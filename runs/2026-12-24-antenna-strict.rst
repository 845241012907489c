Stricter antenna check
======================

``make check-antenna-strict`` runs the kit's antenna deck, made stricter so
that a diode joined to a gate only through a higher metal does not count, on
the final GDS. It now runs in ``make signoff``, and ``make check-failures``
shows it failing on a drawn case (``tests/cases/antenna_long_wire.py``, two
gates on 100 um of Metal1, one without a diode and one whose diode joins only
through Metal2)::

    check_antenna_strict: FAIL, 14 violations in 7 of 31 rules

On one core it took 723 s on the release 1.0 GDS and 1,135 s on the release
1.1 GDS, with the machine busy with other runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - GDS
     - Violations
     - Nets
   * - release 1.0, rebuilt (its DEF equals the release DEF)
     - 66 in 6 rules
     - five SRAM inputs, one flip-flop input
   * - release 1.1 (flow of 5417f71)
     - 102 in 6 rules
     - nine SRAM inputs, one flip-flop input

On release 1.1 the failing gates belong to ten nets, found by tracing each gate
through the GDS to the pin that reaches it (``scripts/antenna_sinks.py``): the
SRAM inputs ``A_BIST_ADDR[6]`` and ``A_DIN[18]`` of ``u_bank_0_s1``,
``A_BIST_ADDR[4]``, ``A_DIN[11]`` and ``A_DIN[26]`` of ``u_bank_1_s1``,
``A_ADDR[4]`` and ``A_DIN[12]`` of ``u_bank_0_f1``, ``A_ADDR[4]`` of
``u_bank_1_f1``, ``A_ADDR[5]`` of ``u_bank_2_s0``, and the ``SCD`` input of
``u_app_in.in_beat[17]``, whose two gates carry the same ratios. No clock net is
among them. An earlier reading of the report took the nearest pin to each gate
and named the wrong address pins and the flip-flop's ``D``. The address and
BIST address pins alternate at 0.51 um, and their gates lie 41 um inside the
macro, so the nearest pin is no guide there. The release record of release
1.0 gave no violation for the same layout; that figure was wrong, and its
cause was not found.

Ratios of the failing gates
---------------------------

Each failing gate is listed once with its worst cumulative ratio, read from the
deck's report of the release 1.1 GDS (the limit is 200). Six of the ten gates
are within 5% of the limit. The sign-off tool's notes on this deck say that
ratios up to 220 may stand, but the check counts every ratio over 200, as the
kit's deck does.

.. list-table::
   :header-rows: 1

   * - Gate (x, y in um)
     - Worst ratio
     - Layer that carries it
   * - SRAM input (1861.7, 89)
     - 253.9
     - Metal2
   * - SRAM input (1315.4, 89)
     - 246.4
     - Metal4
   * - SRAM input (223.4, 708)
     - 238.9
     - Metal3
   * - SRAM input (768.1, 89)
     - 229.9
     - Metal4
   * - SRAM input (682.9, 124)
     - 209.6
     - Metal4
   * - SRAM input (202.0, 89)
     - 209.0
     - Metal2
   * - SRAM input (1239.9, 122)
     - 206.2
     - Metal3
   * - SRAM input (913.7, 124)
     - 206.2
     - Metal3
   * - SRAM input (277.5, 124)
     - 205.5
     - Metal2
   * - flip-flop ``u_app_in.in_beat[17]``, ``D`` and ``SCD`` (1938, 1094)
     - 201.1
     - Metal2

Why the flow misses them
------------------------

``check_antennas`` passes all of them. On the release 1.0 database it read
the worst six at 96% to 99% of the limit, where the stricter deck read ratios
of 200 to 254 against 200. For the SRAM address pins the gap is larger: with
every limit scaled to 70% (and to 50%) in a scratch session, ``check_antennas``
flagged 99 (236) nets, among them five of the failing SRAM nets and the
flip-flop's ``SCD``, but not
``A_ADDR[6]``, the three ``A_BIST_ADDR[5]`` and the flip-flop's ``D``. The
macro's LEF gives each input a ratio that the macro's own wiring already
holds (``ANTENNAMAXAREACAR``, 9.8 on the data inputs, 55 on ``A_ADDR[6]``
and 69 on ``A_BIST_ADDR[5]``), and ``check_antennas`` does not add it to the
ratio of the wire outside.

Attempts
--------

#. ``repair_antennas -ratio_margin 30`` once after the first detailed route
   (commit 0f54d33). It inserted the same 37 diodes that the repair at the
   limit inserts, and the final database had the same 232 diodes and the same
   slack. After detailed routing the margin has no effect. The change was
   taken back.
#. The limits scaled in the session, as above: it finds the flip-flop and
   data inputs near the limit, but not the address inputs.
#. A diode beside each of the 1,099 driven SRAM inputs at global route, and
   one antenna repair with every limit scaled to 70% after the first detailed
   route (branch ``antfix``, commit 3817980, built from the release 1.1
   stages up to the tree). The scaled repair found 100 nets. The diodes cost
   setup: global route after repair read -0.198 ns against -0.017 ns, and the
   first route -0.323 ns against +0.050 ns, on the same fourth-power window
   path. The ECO's first round reached only +0.068 ns, and the final timing
   stage stopped on its SPEF (STA-1670, a syntax error at the port net
   ``clk``, written with an empty connection list after the ECO's extra
   route). On the GDS of that unfinished database the stricter deck found no
   violation (``PASS, 0 violations in 31 rules``, 704 s), so the diodes cure
   the check. The attempt was not carried into a release: the
   setup target was out of reach with the ECO as it stands (see the ECO routes
   record), and ``clk`` needs the router fix first.

#. A diode on each flagged net, put in by a stage of its own on the routed
   database (commit 71433f1, section below). It cleared the deck with setup
   and hold unchanged, and release 1.1 is built with it.

Diodes by ECO on the routed database
------------------------------------

``make final`` now writes a probe GDS of the ECO's database (``5_3_probe``,
from ``flow/final.tcl`` and ``flow/gds.py``) and runs the stricter deck on it.
The probe stage passes on a count of violations and fails on any other end of
the deck. The stage ``flow/antenna_eco.tcl`` then reads the deck's report and
finds, for each flagged gate, the instance that holds it and that instance's
signal inputs within 60 um. ``scripts/antenna_sinks.py`` traces the gate
through the probe GDS, from the poly through contacts and every via and metal
above it but never through diffusion, and the candidate whose pin shape the
trace touches is the sink. A gate that reaches no candidate stops the stage
(``tests/cases/antenna_sinks_wrong_pin.txt`` in ``make check-failures``).

One ``sg13g2_antennanp`` is placed for each sink net. The fill is removed,
every other instance is locked while ``detailed_placement`` legalizes the
diodes, and only the ten nets lose their wires before the incremental global
route and the detailed route. An SRAM pin's diode starts beyond the deepest
output buffer of its macro on the pin's side, with two rows clear, because
among those buffers it would take sites that the SRAM read paths need. The
diodes landed 29 to 42 um from their pins and 15.6 to 38 um from the nearest
SRAM output buffer; the flip-flop's diode is 4.9 um from its pin. A first try,
with the diodes started 2 um outside the pin edge, put them into the buffers'
row and passed too, with the same slack, since no buffer could move.

The reroute of ``net19119`` (``A_DIN[12]`` of ``u_bank_0_f1``) reached
``hold_eco_cell21861/A`` on Metal5 before its new diode, so ``check_antennas``
flagged that input. The stage repairs antennas as the ECO does, which added
one more diode and routed once more. The detailed route then left the port
net ``clk`` as a stub, as the ECO routes record describes.
``scripts/check_port_route.py`` reads the DEF and requires a wire of the net's
wide rule that starts in the port on the port's layer and runs at least 1 um::

    check_port_route: FAIL, no Metal3 wire of rule clock_trunk starts in port clk

The stage then destroys that wire and routes once more::

    check_port_route: PASS, clk leaves its port on Metal3 with rule clock_trunk for 24.48 um

``make check-failures`` runs the port check on three drawn cases
(``tests/cases/port_route_stub.py``: a stub at the port, a stub at the via
stack, and a tapered wire), and each must fail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, first runs
     - With the antenna stage
   * - stricter antenna deck
     - 102 violations in 6 rules
     - ``PASS, 0 violations in 31 rules`` (843 s, third release 1.1 run)
   * - setup slack, slow corner (ns)
     - +0.380
     - +0.380
   * - hold slack, fast / slow corner (ns)
     - +0.051 / +0.140
     - +0.051 / +0.140
   * - diodes
     - 232
     - 243
   * - router DRC violations, ``check_antennas``
     - 0, 0 nets
     - 0, 0 nets

The probe stage took 15 min (the deck on one core) and the antenna stage 14
min on eight threads, three detailed routes included. The stage was not run on a database that the deck passes, where it copies the
database unchanged.
