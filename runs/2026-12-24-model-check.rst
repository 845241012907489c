Timing models against flat timing
=================================

The committed models were compared with flat timing of the release database
by ``make check-model`` at 6b2cfb4. The database was the rebuild of release
1.0 by ``make final`` (its ``6_final.def`` equals the routed DEF of the release
1.0 run byte for byte, SHA-256
``27a64b40a45a677eb10d39236d7b7eb21ddc0cd6a091c09b7f4d5ce5e2028096``; that
62 MB DEF was kept in the repository until release 1.3, which removed it because
routed databases stay out of the repository), read through links from ``build/flow`` with the flow's
``6_final_slow.spef`` and ``6_final_fast.spef``. Models rebuilt from it by
``make build/views/bpe_slow_1p08V_125C.lib build/views/bpe_fast_1p32V_m40C.lib``
equal the committed ones byte for byte. Every session ran on two threads::

   make check-model
   make check-model-failure

Result
------

The check failed at both corners, in 1.4 min::

   check_model: clk mean arrival 1.8442 ns, reference u_sequencer.report_burst_tag[2]$_DFFE_PN0P_/CLK early 1.7520 late 1.9364
   check_model: flat session at slow took 41 s
     slow setup: 232 ports timed on both, 57 beyond 20 ps
     slow hold: 230 ports timed on both, 181 beyond 20 ps
     fast setup: 232 ports timed on both, 20 beyond 20 ps
     fast hold: 230 ports timed on both, 147 beyond 20 ps
   check_model: FAIL, 405 port checks differ or could not be compared at slow, fast (1.4 min)

Every port was timed on both sides or on neither (``test_mode`` and
``scan_en`` are held by case analysis). The worst ports and the figures by
clock are in Own checks, section Timing models against flat timing.

Cause
-----

Each cause was measured by writing models from the release database with
``scripts/views_model.tcl`` and timing them as the check does, with one kind of
constraint taken out of the flat session, the wrapper and the model session
at a time, each run keeping the earlier removals. Without the derates the
median input setup difference at the slow corner moved from +13 to -105 ps,
then without the data inputs' driving cells to -32 ps, and then without the
clock ports' driving cells to 0 ps. The outputs moved to -36 ps setup without
the clock drivers and to 0 ps without the 15 fF loads. With all four out, every port agreed within 0.3 ps except the resets,
which stayed 1,652 ps (``rst_n``) and 335 ps (``csr_rst_n``) optimistic. That
run also shows that the wrapper's clocks, port delays and reference arrivals
match the flat session.

Models written without the ``report_checks`` calls that precede
``write_timing_model`` had a ``clk`` pin capacitance of 19 fF instead of
34 fF and no load effect on the outputs, so the load belongs to the way the
models are written. The derates do not: ``write_timing_model`` times the block
with them set aside, and they are worth +117 ps on input setup and +116 ps on
input hold at the slow corner, +51 ps at the fast one. The check therefore
cannot pass at 20 ps with models that this tool writes, and the tolerance was
left as it is.

Moving the port delays by the mean register arrival instead of the reference
pin's would put every ``clk`` port a further 92 ps off at the slow corner
(41 ps at the fast one), since OpenSTA times a reference pin at its late arrival for ``-max``
and at its early arrival for ``-min``.

Expected failure
----------------

With ``m_axis_llr_tvalid``'s clock-to-output tables scaled by 1.25 in a copy of
the slow model, the check failed on that port (0.7 min), where the committed
model is 7.4 ps (setup) and 3.1 ps (hold) from flat::

   check_model: FAIL, 240 port checks differ or could not be compared at slow (0.7 min)
   slow: m_axis_llr_tvalid setup differs by -685.0 ps
   slow: m_axis_llr_tvalid hold differs by +604.4 ps
   check_model_failure: PASS, the check failed on m_axis_llr_tvalid as it should

Not checked
-----------

``make signoff`` and ``make check-failures`` were not run as a whole, so the
summary line of ``make signoff`` with the model check failing was not seen.
The models were not rewritten, so no model that passes the check exists yet.
The scan and BIST modes are not in the models and were not compared.

Release 1.1
-----------

On the release 1.1 database and its committed models (``make check-model`` in
the release 1.1 checkout, 1.5 min) the check failed with 540 port checks beyond
20 ps: 124 of 232 for setup and 181 of 230 for hold at the slow corner, 88 and
147 at the fast corner. The causes are those above; the worst fast-corner hold
difference was ``s_axis_sym_tvalid`` at +118 ps.


Models corrected
----------------

The models are now written in three steps (``make views``, commit fae95a5),
each answering one cause above. The model session reads the functional
constraints without driving cells and loads and takes, in place of each
driving cell, the transition that it gives at its port
(``scripts/views_slews.tcl``). The ``report_checks`` calls now follow
``write_timing_model``. Each setup and hold value then gets the amount that the
5% derates add on the worst flat path from the same input edge to the same
clock, and the two reset arcs get back the capture latency that
``write_timing_model`` took off a bound that ignores it
(``scripts/views_model.tcl``, ``scripts/model_derates.py``). Both corners
have 591 check values, each corrected once. The corrections at the slow corner
run from +0.04 to +0.17 ns on the other inputs and are +1.81 ns on ``rst_n``.

Models written so from the release 1.1 database (``/var/cache`` build of the
release 1.1 run, flow commit 5417f71) passed ``make check-model`` in 1.6 min::

   check_model: PASS, every port within 20 ps at slow, fast, worst 14.3 ps (1.6 min)

.. list-table::
   :header-rows: 1

   * - Corner and check
     - Models of 833af7a, beyond 20 ps
     - Corrected models, beyond 20 ps
     - Corrected models, worst (ps)
   * - slow, setup
     - 124 of 232
     - 0 of 232
     - -14.3 (``csr_rdata[8]``)
   * - slow, hold
     - 181 of 230
     - 0 of 230
     - -14.3 (``csr_addr[5]``)
   * - fast, setup
     - 88 of 232
     - 0 of 232
     - -12.0 (``csr_rdata[8]``)
   * - fast, hold
     - 147 of 230
     - 0 of 230
     - -12.1 (``csr_addr[4]``)

The remaining differences are all on the ``csr_clk`` ports and all
pessimistic. ``make check-model-failure`` still failed on the wrong arc and
nowhere else (-690.6 ps setup, +614.5 ps hold on ``m_axis_llr_tvalid``), and it
now requires that. A first try without the driving cells' transitions left the
``csr_clk`` outputs 141 ps optimistic and the ``csr_clk`` inputs up to 90 ps
pessimistic at the slow corner (570 port checks beyond 20 ps), because the
tree's first buffer then saw an ideal edge.

Not checked: the scan and BIST modes are still not in the models, and a
chip-level clock edge faster than the driving cell's was not timed.
