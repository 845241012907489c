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

On release 1.1 the failing nets are the SRAM inputs ``A_ADDR[6]`` and
``A_DIN[18]`` of ``u_bank_0_s1``, ``A_DIN[11]``, ``A_DIN[26]`` and
``A_BIST_ADDR[3]`` of ``u_bank_1_s1``, ``A_BIST_ADDR[5]`` of ``u_bank_2_s0``,
``u_bank_0_f1`` and ``u_bank_1_f1``, ``A_DIN[12]`` of ``u_bank_0_f1``, and
the ``D`` and ``SCD`` inputs of ``u_app_in.in_beat[17]``. No clock net is
among them. The release record of release 1.0 gave no violation for the same
layout; that figure was wrong, and its cause was not found.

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

The check stays open in ``signoff/pending``. The next attempt keeps the
diodes but places them clear of the SRAM output buffers, and gives the ECO's
resizer placement estimates so that setup repair can buffer.
