Runs
====

Each row is one run of the flow that decided something. Slack is setup at the
slow corner in ``func`` with 5% derates and 225 ps of uncertainty, on estimated
parasitics until routing. Hold, overflow and DRC count are given once the clock
tree and routing exist.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis, both lane counts
     - 96efd77
     - synthesis
     -
     -
     -
     -
     -
     - 547,000 (two lanes)
     - `first synthesis <2026-12-23-first-synthesis.rst>`_
   * - first placement, four lanes
     - 96efd77
     - global placement
     - -6.30
     - -3,708
     - not run
     - not run
     - not run
     - 849,404
     - `first placement <2026-12-23-first-placement.rst>`_
   * - two-lane placement with setup repair
     - 852a1ae
     - global placement
     - -0.01
     - -0.01
     - not run
     - not run
     - not run
     - 728,688
     - `two-lane placement <2026-12-23-two-lane-placement.rst>`_
   * - first route to GDS
     - 852a1ae
     - GDS
     - +0.033
     - 0.0
     - +0.034
     - 0
     - 0
     - 800,546
     - `first route <2026-12-23-first-route.rst>`_
   * - route of the APP-driven RTL, ECO copied by hand
     - 11d8f33, flow 0a824b6
     - detailed route, GDS
     - -0.836
     -
     - -0.086
     - 0
     - 0
     - 954,574
     - `APP-driven route <2026-12-24-app-driven-route.rst>`_
   * - freeze run, whole sign-off
     - 896c8f1, flow a7515f1
     - GDS, whole sign-off
     - -0.818
     - -6.60
     - +0.023
     - 0
     - 0
     - 946,901
     - `freeze run <2026-12-24-freeze-route.rst>`_
   * - tap straps widened against the IR hot spot
     - 378a40c
     - global placement, global route without clock tree
     - -0.016
     - -0.0
     - not run
     - 0
     - not run
     - 864,868
     - `IR hot spot <2026-12-24-ir-hotspot.rst>`_
   * - flow timed at sign-off's corners, on the freeze database
     - c7cfcb7
     - report on the freeze database
     - -0.818
     - -6.60
     - +0.023
     - 0
     - 0
     - 946,901
     - `timing correlation <2026-12-24-timing-correlation.rst>`_
   * - flat placement on the 56% outline
     - c7cfcb7
     - global route
     - -0.907
     - -10.61
     - +0.010
     - 0
     - not run
     - 940,754
     - `setup closure <2026-12-24-setup-closure.rst>`_
   * - timing-driven placement on the 56% outline
     - c7cfcb7
     - detailed route
     - +0.132
     - 0.0
     - -0.062
     - 0
     - not run
     - 927,050
     - `setup closure <2026-12-24-setup-closure.rst>`_
   * - hand-built clock trunk, on the freeze placement
     - a577bf8
     - detailed route
     - -0.345
     - not run
     - -0.001
     - 0
     - 0
     - not run
     - `clock tree <2026-12-24-clock-tree.rst>`_
   * - RTL comparison, stitched placement
     - 490369a
     - scan stitching
     - 0.00
     - 0.00
     - not run
     - not run
     - not run
     - 721,767 (floorplan)
     - `RTL comparison <2026-12-24-rtl-compare.rst>`_
   * - release run, whole sign-off
     - flow 057ee51, views d09ab1b
     - GDS, whole sign-off
     - +0.330
     - 0.0
     - +0.049
     - 0
     - 0
     - 917,796
     - `release sign-off <2026-12-24-release-signoff.rst>`_
   * - leaf buffers sized to their loads, on the release 1.0 placement
     - 4bd1bb8
     - global route
     - -0.017
     - -0.02
     - +0.050 (tree)
     - 0
     - not run
     - not run
     - `clock power <2026-12-24-clock-power.rst>`_
   * - release 1.1 flow, first route (ECO repaired setup only below zero)
     - 4bd1bb8
     - detailed route
     - +0.050
     - 0.0
     - -0.124
     - 0
     - 0
     - not run
     - `clock power <2026-12-24-clock-power.rst>`_
   * - release 1.1 run, whole sign-off
     - flow 5417f71, views 833af7a
     - GDS, whole sign-off
     - +0.380
     - 0.0
     - +0.051
     - 0
     - 0
     - 889,441
     - `release 1.1 sign-off <2026-12-24-release11-signoff.rst>`_
   * - antenna margin by repair_antennas -ratio_margin 30 after routing
     - 0f54d33
     - GDS
     - +0.380
     - 0.0
     - +0.051
     - 0
     - 0
     - 889,441 (equal to the release 1.1 run)
     - `stricter antenna <2026-12-24-antenna-strict.rst>`_
   * - diodes on every driven SRAM input, repair at 70% of the limits
     - 3817980
     - ECO (final timing stopped on the SPEF)
     - +0.068 (first ECO round)
     - not run
     - not run
     - 0
     - 0
     - not run
     - `stricter antenna <2026-12-24-antenna-strict.rst>`_
   * - second release 1.1 run, models written anew
     - flow 5417f71, views fae95a5
     - GDS, whole sign-off
     - +0.380
     - 0.0
     - +0.051
     - 0
     - 0
     - 889,441
     - `second release 1.1 sign-off <2026-12-24-release11-rerun.rst>`_
   * - diodes by ECO on the nets that the stricter deck flags
     - 71433f1
     - GDS
     - +0.380
     - 0.0
     - +0.051
     - 0
     - 0
     - 889,501
     - `stricter antenna <2026-12-24-antenna-strict.rst>`_
   * - third release 1.1 run, with the antenna stage
     - 67c00f3
     - GDS, whole sign-off
     - +0.380
     - 0.0
     - +0.051
     - 0
     - 0
     - 889,501
     - `third release 1.1 sign-off <2026-12-24-release11-antenna.rst>`_
   * - release 1.2 run, ``bpe`` rebuilt from an empty build
     - 79bb567 flow, checks of 61f9e5b
     - GDS, whole sign-off
     - +0.380
     - 0.0
     - +0.051
     - 0
     - 0
     - 889,501
     - `release 1.2 ECO <2026-12-25-release12-eco.rst>`_
   * - release 1.2 run, ``bpe_eco``, the APP timeout ECO
     - fa7dd7f
     - GDS, whole sign-off
     - +0.380
     - 0.0
     - +0.052
     - 0
     - 0
     - 890,477
     - `release 1.2 ECO <2026-12-25-release12-eco.rst>`_
   * - census of the load conditions on the release 1.2 database
     - 5014333
     - synthesis, activity, routed power
     -
     -
     -
     -
     -
     -
     - `release 1.3 census <2026-12-25-release13-census.rst>`_
   * - ECO with the resizer on SPEF and global routes, wide-rule nets routed anew
     - 4214023
     - ECO (5_3_eco), extracted
     - +0.378
     - 0.0
     - +0.051
     -
     - 0
     - not measured
     - `wide-rule nets and the ECO's parasitics <2026-12-25-wide-rule-nets.rst>`_
   * - gated RTL placed, against the release 1.2 RTL
     - ab4c82e
     - placement, clock tree
     - +0.133
     - 0.0
     -
     -
     -
     - 821,399
     - `release 1.3 gating <2026-12-25-release13-gating.rst>`_
   * - gated design, development run to GDS with sign-off
     - 12ad02a flow, checks of 34c4ec5
     - GDS, whole sign-off
     - +0.343
     - 0.0
     - +0.038
     - 0
     - 0
     - 865,447
     - `release 1.3 gating <2026-12-25-release13-gating.rst>`_
   * - clock wire estimate fitted to the routed clock, gate drivers sized for slew
     - 3152328 flow, development folder
     - detailed route, extracted
     -
     -
     -
     - 0
     -
     - not measured
     - `clock wire estimate and gate drivers <2026-12-25-release13-clock-estimate.rst>`_
   * - release run A, clean checkout, one ``make signoff``
     - a3c3f61 (flow of 34c4ec5)
     - GDS, whole sign-off
     - +0.324
     - 0.0
     - +0.045
     - 0
     - 0
     - 868,290
     - `release 1.3 release runs <2026-12-25-release13-release-runs.rst>`_
   * - release run B, clean checkout, views committed between final and sign-off
     - 891470e (flow of 22aea66)
     - GDS, whole sign-off
     - +0.360
     - 0.0
     - +0.071
     - 0
     - 0
     - 860,238
     - `release 1.3 release runs <2026-12-25-release13-release-runs.rst>`_
   * - development run C, clock leaves stepped up in the ECO stage
     - e0d378e flow, development folder
     - GDS, 22 sign-off groups
     - +0.363
     - 0.0
     - +0.068
     - 0
     - 0
     - not measured
     - `release 1.3 release runs <2026-12-25-release13-release-runs.rst>`_
   * - release 1.3 repairs, development run 2, whole flow
     - 5dbc8dd
     - GDS, ``signoff`` (electrical failed)
     - +0.427
     - 0.0
     - +0.080
     - 0
     - 0
     - 847,810
     - `release 1.3 repairs <2026-12-26-release13-repairs.rst>`_
   * - release 1.3 repairs, development run 3, from the ECO stage
     - e7f63b8
     - GDS, ``signoff`` electrical and slack
     - +0.430
     - 0.0
     - +0.080
     - 0
     - not run
     - not measured
     - `release 1.3 repairs <2026-12-26-release13-repairs.rst>`_
   * - release run E, clean checkout, one ``make signoff``
     - a5a5ce4
     - GDS, 20 sign-off groups (rebuilt failed, tree stage not reproducible)
     - +0.408 (ECO stage)
     - 0.0
     - +0.080 (ECO stage)
     - 0
     - not run
     - not measured
     - `release 1.3 repairs <2026-12-26-release13-repairs.rst>`_
   * - release run F, clean checkout, one ``make signoff``
     - b71e213
     - GDS, whole sign-off
     - +0.430
     - 0.0
     - +0.080
     - 0
     - 0
     - 847,974
     - `release 1.3 repairs <2026-12-26-release13-repairs.rst>`_
   * - release run G, clean checkout, one ``make signoff`` with every own check
     - 39b06c1
     - GDS, whole sign-off
     - +0.430
     - 0.0
     - +0.080
     - 0
     - 0
     - 847,974
     - `release 1.3 repairs <2026-12-26-release13-repairs.rst>`_
   * - release 1.4 repairs, development run 1, whole flow
     - 5638122
     - GDS (setup missed after the third ECO round)
     - +0.007
     - 0.0
     - +0.071
     - 0
     - 0
     - not measured
     - `release 1.4 repairs <2026-12-26-release14-repairs.rst>`_
   * - release 1.4 repairs, development run 1 continued from the ECO stage
     - f4eabb7
     - GDS, views
     - +0.425
     - 0.0
     - +0.071
     - 0
     - 0
     - not measured
     - `release 1.4 repairs <2026-12-26-release14-repairs.rst>`_
   * - release run H, clean checkout, one ``make signoff``, stopped
     - ef58a07
     - GDS (ECO stage passed round 3's routes on; rtl check of this RTL fails)
     - +0.425
     - 0.0
     - +0.056
     - 0
     - not run
     - not measured
     - `release 1.4 repairs <2026-12-26-release14-repairs.rst>`_
   * - release run I, clean checkout, one ``make signoff`` with every own check
     - b29b39a
     - GDS, ``signoff`` PASS (own power check timed out)
     - +0.425
     - 0.0
     - +0.053
     - 0
     - 0
     - 842,009
     - `release 1.4 repairs <2026-12-26-release14-repairs.rst>`_
   * - release run J, clean checkout, one ``make signoff`` with every own check
     - 5c666da
     - GDS, ``signoff`` PASS, every own check PASS
     - +0.425
     - 0.0
     - +0.053
     - 0
     - 0
     - 842,009
     - `release 1.4 repairs <2026-12-26-release14-repairs.rst>`_
   * - release run K, clean checkout, ``make final`` at 818bc7d, then ``make signoff`` at 2b5415c (bench with ``test=bist_reset``)
     - 2b5415c
     - GDS, ``signoff`` PASS, every own check PASS
     - +0.425
     - 0.0
     - +0.053
     - 0
     - 0
     - 842,009
     - `BIST pins after a reset <2026-12-27-bist-reset-test.rst>`_
