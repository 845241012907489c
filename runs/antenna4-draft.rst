Stricter antenna check: diodes by ECO on the routed database
===========================================================

On the release 1.1 GDS the stricter antenna check fails with 102 violations
on 20 gate polygons. This attempt puts one ``sg13g2_antennanp`` beside the sink
pin of each failing net in a stage of its own on the routed database
(``flow/antenna_eco.tcl``, database ``5_4_antenna.odb``), and builds the final
stage from it. It cleared the check with setup, hold and the port net ``clk``
as in release 1.1.

Running the stage
-----------------

The stage takes the stricter deck's report of a previous GDS and that GDS. For
the release 1.1 build, you run::

    make do-antenna_eco NUM_CORES=4 BUILD=/var/cache/antenna4-build/flow \
      ANTENNA_GDS=/var/cache/rel11-build/flow/6_final.gds \
      ANTENNA_REPORT=/var/cache/strict11/out/antenna.lyrdb
    make do-final NUM_CORES=4 BUILD=/var/cache/antenna4-build/flow FINAL_FROM=5_4_antenna
    make do-gds BUILD=/var/cache/antenna4-build/flow
    scripts/check_antenna_strict.sh /var/cache/antenna4-build/flow/6_final.gds \
      /var/cache/antenna4-build/checks/antenna_strict
    make do-final_timing NUM_CORES=3 BUILD=/var/cache/antenna4-build/flow

``5_3_eco.odb`` was copied into the build folder from the release 1.1 build.
The stage is not yet in the ``final`` target's chain, since it needs a
report of a GDS that only the chain itself writes.

Which nets get a diode
----------------------

Every item of the report holds one gate polygon, repeated for each layer
whose ratio it breaks. The stage finds the instance that holds each gate and
takes its signal inputs within 60 um of the gate as candidates. It then traces
the gate through the previous GDS (``scripts/antenna_sinks.py``, KLayout) in a
window that holds the gate and the candidates: from the poly under the gate
through contacts, Metal1 and every via and metal above it, leaving diffusion
out, until the traced shapes stop growing. The candidate whose pin shape
touches the traced shapes on the pin's own layer is the sink, and its net
gets the diode. A gate that reaches no candidate stops the stage.

The trace was chosen over the nearest pin because the SRAM's address and
BIST address pins alternate at 0.51 um, while the address gates sit 41 um
inside the macro. The nearest pin differs by only 7 nm between neighbours
there, and for all five address gates the trace gave another pin than the
nearest one. The 20 gates map to ten nets:

.. list-table::
   :header-rows: 1

   * - Instance
     - Sink pin
     - Net
   * - ``u_app_in.in_beat[17]`` (both gates)
     - ``SCD``
     - ``u_app_in.in_beat[19]``
   * - ``u_bank_0_s1``
     - ``A_BIST_ADDR[6]``, ``A_DIN[18]``
     - ``net17746``, ``net19490``
   * - ``u_bank_1_s1``
     - ``A_BIST_ADDR[4]``, ``A_DIN[11]``, ``A_DIN[26]``
     - ``net17765``, ``net18906``, ``net18849``
   * - ``u_bank_0_f1``
     - ``A_ADDR[4]``, ``A_DIN[12]``
     - ``net19324``, ``net19119``
   * - ``u_bank_1_f1``
     - ``A_ADDR[4]``
     - ``net19290``
   * - ``u_bank_2_s0``
     - ``A_ADDR[5]``
     - ``net19273``

The data inputs agree with the stricter antenna record. Its address pins and
the flip-flop's ``D`` were read by position and are wrong. The two flip-flop
gates carry the same ratios, so they are one net.

Placing and routing
-------------------

The fill cells are removed, the diodes are placed, and
``detailed_placement`` legalizes them with every other instance locked (set
back to placed afterwards). No other instance moved or changed between
``5_3_eco.odb`` and ``5_4_antenna.odb``. The wires of the ten nets are
destroyed, the nets are routed again between ``global_route
-start_incremental`` and ``-end_incremental`` and by ``detailed_route``,
after fill and ``global_connect``.

The SRAM output buffers sit in the first row outside the pin edge, 13.5 um
from it. A macro pin's diode starts beyond the deepest output buffer of its
macro on the pin's side, with two rows clear. The diodes landed 29 to 42 um
from their pins and 15.6 to 38 um from the nearest output buffer. The
flip-flop's diode is 4.9 um from its pin. A first run started each diode
2 um outside the pin edge. Legalization then put the SRAM diodes into the
buffers' row, the data input diodes 1.4 to 4.8 um from a buffer. That run
also passed the stricter check (830 s) with the same slack, since no buffer could
move, but the committed stage keeps the diodes clear of that row.

In both runs the reroute of ``net19119`` reached ``hold_eco_cell21861/A``
on Metal5 before the diode, and ``check_antennas`` flagged it. The stage
repairs antennas as the ECO does, which added one diode there and routed
once more.

Slack through the ten nets stays at 2.8 ns or more for setup and 0.08 ns or
more for hold at both corners:

.. list-table::
   :header-rows: 1

   * - Net
     - Setup, release 1.1 (ns)
     - Setup, after (ns)
     - Hold, release 1.1 (ns)
     - Hold, after (ns)
   * - ``u_app_in.in_beat[19]``
     - 4.260
     - 4.294
     - 0.255
     - 0.248
   * - ``net17746``
     - 3.380
     - 3.396
     - 0.268
     - 0.255
   * - ``net19490``
     - 6.031
     - 6.031
     - 0.279
     - 0.279
   * - ``net19290``
     - 6.039
     - 6.055
     - 0.240
     - 0.234
   * - ``net19273``
     - 4.647
     - 4.602
     - 0.206
     - 0.240
   * - ``net18849``
     - 5.866
     - 5.901
     - 0.349
     - 0.339
   * - ``net19119``
     - 4.810
     - 4.819
     - 0.084
     - 0.080
   * - ``net18906``
     - 4.490
     - 4.493
     - 0.158
     - 0.150
   * - ``net17765``
     - 2.804
     - 2.806
     - 0.103
     - 0.110
   * - ``net19324``
     - 5.463
     - 5.482
     - 0.365
     - 0.356

The port net clk
----------------

As the ECO routes record predicted, the detailed route spoiled ``clk``
again. The stage writes a DEF and runs ``scripts/check_port_route.py`` on
every port net of a non-default rule, which found::

    check_port_route: FAIL, no Metal3 wire of rule clock_trunk starts in port clk

It then destroys that wire and routes once more, after which ``clk`` runs
from the port on Metal3 at the wide rule for 24.48 um, as in release 1.1,
and the SPEF has ``*P clk`` (2.73 fF against 2.82 fF). ``make
check-failures`` now runs the check on three drawn cases
(``tests/cases/port_route_stub.py``): a one-point stub at the port, one at the
via stack, and a tapered wire. Each fails as it should.

The trace itself fails on a gate that reaches none of its candidates.
``tests/cases/antenna_sinks_wrong_pin.txt`` offers the flip-flop's first
gate only its ``D`` pin, and on the release 1.1 GDS gives::

    antenna_sinks: FAIL, gates 0 reach none of their candidate pins

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This attempt
   * - Stricter antenna check
     - 102 violations in 6 rules
     - ``PASS, 0 violations in 31 rules`` (793 s)
   * - Setup, slow (ns)
     - +0.380
     - +0.380
   * - Setup, fast (ns)
     - +2.586
     - +2.586
   * - Hold, fast (ns)
     - +0.051
     - +0.051
   * - Hold, slow (ns)
     - +0.140
     - +0.140
   * - Diodes
     - 232
     - 243
   * - Router DRC violations
     - 0
     - 0
   * - ``check_antennas``
     - 0 nets
     - 0 nets

The stage took 29 minutes on three threads, three detailed routes
included (23 minutes on four threads in the first run). The final stage,
the GDS and the extraction with both timing reports took under two minutes.

Open points
-----------

The whole ``signoff`` run, ``make check-failures`` as a whole and the flow's
CI were not run on this build. The stage has not been run on a database that
the stricter check passes, where it must leave the database as it is.
