Sign-off of two configurations, tried on the release 1.1 build
==============================================================

Release 1.2 is signed off in two configurations. ``bpe`` is the release 1.1
database, and ``bpe_eco`` is the APP timeout ECO, with its database in
``build/eco/flow``, its patched sources and design description in
``build/eco/src``, and its views committed as ``views/bpe_eco*``. ``make
signoff`` now builds both, runs ``signoff run`` on each side by side and then
every own check on each, ``bist-final`` and ``activity`` among them. The ECO's
database did not exist yet, so only the ``bpe`` side was run in full. This
record gives what was run on a copy of the third release 1.1 run's build.

The bpe side
------------

``make signoff SIGNOFF_CONFIGS=bpe SIGNOFF_CORES=2 SIGNOFF_ARGS="--only
lock,rebuilt,parasitics"`` ran in a build that holds a copy of the third
release 1.1 run's flow, so every flow stage was up to date by content. The
activity bench of that run was copied too, and ``check-power`` found it up to
date, so its 23-minute build was left out. ``make views`` wrote views equal to
the committed ones (``rebuilt`` 3 of 3). Every own check passed with the
figures of the third release 1.1 run::

    check_skew: clk PASS skew 0.407 ns, limit 0.600 ns
    check_power: PASS, the power virus takes 1.046 times the workload's standard-cell power (more than 1)
    ir_maps: VSS worst drop 6.16 mV, 0.51% of 1.2 V
    check_model: PASS, every port within 20 ps at slow, fast, worst 14.4 ps (1.2 min)
    bist_final: PASS: 13 memories passed, 2560 March operations each, BIST_DONE after 2602 cycles

``activity`` took over the bench of ``check-power`` by its key and gave the
same power on the typical parasitics of the views (73.991 mW for the workload,
77.779 mW for the power virus).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make views`` (flow's corner parasitics copied)
     - 4 min
   * - ``signoff run --only lock,rebuilt,parasitics -j 2``
     - 4.7 min
   * - skew, utilization, power, IR maps
     - 6 min
   * - scan shift, reset X, SRAM trace
     - 2 min
   * - stricter antenna deck
     - 11.3 min
   * - model check
     - 1.2 min
   * - ``bist-final``
     - 23 s
   * - ``activity`` (typical extraction and both tests)
     - 3.8 min
   * - whole, after the flow
     - 33 min

A whole ``make signoff`` adds the flows of both databases (about 1.5 hours),
the ECO's views (about 4 minutes), the whole ``signoff`` run (about 40 minutes
with six cores each) and the bench builds of ``check-power`` (about 23 minutes each,
in parallel), for about 3.2 hours in all.

Failure cases
-------------

``make check-failures`` ran whole in a fresh clone whose build is a copy of the
third release 1.1 run's build. A case now passes only when its check fails for
the reason that the case gives. Every ``bpe`` case did. The ``bpe_eco`` cases
could not run without the ECO's database and failed, as they must::

    check-failures: bpe
    check_skew: csr_clk FAIL skew 0.025 ns, limit 0.010 ns
    skew: failed as it should
    check_utilization: FAIL, 54.05% of the core, limit 20.0%
    utilization: failed as it should
    check_power: FAIL, the power virus takes 1.046 times the workload's standard-cell power, not more than 100
    power: failed as it should
    ir_maps: FAIL, tests/cases/foreign_activity.saif annotates only 0.0% of the pins
    ir_maps: failed as it should
    clock_power: FAIL, no pin took its activity from tests/cases/foreign_activity.saif (report_activity_annotation gives no saif count)
    clock_power: failed as it should
    ir_maps: FAIL, pins that feed no grid: VDD south x = 1.000 um
    ir_maps_tap: failed as it should
    check_antenna_strict: FAIL, 14 violations in 7 of 31 rules
    antenna_strict: failed as it should
    antenna_sinks: FAIL, gates 0 reach none of their candidate pins
    antenna_sinks: failed as it should
    check_port_route: FAIL, the Metal3 wire from port clk runs only 0.00 um
    port_route_stub_port: failed as it should
    check_port_route: FAIL, no Metal3 wire of rule clock_trunk starts in port clk
    port_route_stub_via: failed as it should
    check_port_route: FAIL, no Metal3 wire of rule clock_trunk starts in port clk
    port_route_taper: failed as it should
    slow: m_axis_llr_tvalid hold differs by +614.2 ps
    check_model_failure: PASS, the check failed on m_axis_llr_tvalid as it should
    check-failures: every own check failed on its bad input on bpe
    check-failures: bpe_eco
    check_skew: FAIL, no database build/eco/flow/6_final.odb
    skew: failed, but not with check_skew: [a-z_]+ FAIL skew [0-9.]+ ns, limit 0.010 ns
    check_utilization: FAIL, no database build/eco/flow/6_final.odb
    utilization: failed, but not with check_utilization: FAIL, [0-9.]+% of the core, limit 20.0%
    check_power: FAIL, build/eco/flow/6_final.v is missing
    power: failed, but not with check_power: FAIL, the power virus takes [0-9.]+ times .* not more than 100$
    ir_maps: FAIL, build/eco/flow/6_final.odb is missing
    ir_maps: failed, but not with ir_maps: FAIL, tests/cases/foreign_activity.saif annotates only
    clock_power: FAIL, build/eco/flow/6_final.odb is missing
    clock_power: failed, but not with took (its|their) activity from tests/cases/foreign_activity.saif
    ir_maps: FAIL, build/eco/checks/stray_pin.odb is missing
    ir_maps_tap: failed, but not with ir_maps: FAIL, pins that feed no grid
    check_model_failure: FAIL, no wrong model written
    check-failures: FAIL on bpe_eco ( skew utilization power ir_maps clock_power ir_maps_tap model )
    check-failures: FAIL in bpe_eco

It took 7.5 minutes. To try the ``bpe_eco`` paths, the release 1.1 database,
sign-off parasitics, activity and models were then put in the ECO's places in
that clone (not committed), and ``make check-failures-config CONFIG=bpe_eco``
failed every one of its seven cases as it should, with the patched bench of
``build/eco/src``. The cases that draw their own GDS or DEF, and the wrong pin
of ``antenna_sinks``, which lies on the release 1.1 GDS, run in ``bpe`` only.

Not run
-------

The whole ``signoff`` run of either configuration, the ECO's flow and views,
and every check on the ECO's own database. ``SIGNOFF_ARGS="--record"`` makes
both runs write ``runs/signoff.csv``, and whether two runs can share it was
not tried.
