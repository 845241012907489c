Wide-rule nets and the ECO's parasitics on the routed database
==============================================================

Both findings were studied on a copy of the release 1.2 run's ``5_2_route.odb``
with its two SPEFs, with scratch scripts that are not committed, run as ``make
tcl SCRIPT=...`` on four threads.

Wide-rule nets
--------------

The trunk nets ``clk``, ``clock_trunk_0`` and ``clock_trunk_1`` carry the
``clock_trunk`` rule (0.4 um width). Their wires keep the rule through
``write_db`` and ``read_db``. After reading, each of their Metal3 paths still has
its rule (``Metal3:400`` in the wire's RULE codes), the nets keep the rule, sig
type CLOCK, wire type ROUTED and all of their guides (3, 11 and 12), and both
route checks pass. ``global_route -start_incremental`` and ``-end_incremental``
with one unrelated signal net (``net19119``) taken up change none of this.

The damage comes from the detailed router. One ``detailed_route`` in that
state, with the three nets untouched, wrote ``clk``'s Metal3 run from the port
back as a point. Before and after, in the DEF:

.. code-block:: text

    NEW Metal3 ( 960 768180 0 ) ( 25440 * 200 )
    NEW Metal3 ( 960 768180 0 )

The port check then fails as in the earlier ECO rounds, and the router's log
names neither net nor any violation on them. ``clock_trunk_0`` was taken up
as well (53 wires before, 65 after, Metal3 570.18 um before, 576.06 um after),
and most default-width pieces at the pins of the three nets came back at the
rule's width. The router's own total on Metal3 after that route is 1,162,414
um, about 24 um more than the database holds (1,162,390.35 um), which is the
length of ``clk``'s lost run. In the antenna stage of the release 1.2 run the
router's Metal3 total was 1,171,895 um both before and after ``clk`` was routed
again, so its own copy of the net was whole and only what it wrote back was
not.

The cause lies in the router. In the public OpenROAD source, its reader of
stored wires (``io::Parser::updateNetRouting``) passes over the RULE code of a
wire and gives every segment the default width of its layer, so a routed
wide-rule net is read at 0.2 um on a net whose rule asks for 0.4 um. The
router then takes up pieces of such nets and writes them back wrongly. The
installed build was not compared with that source line by line. The damage
was seen only in the first route of a session that starts from a database.
The second route inside ``flow/detail_route.tcl`` left the nets whole, which
suggests that later routes in one session work on the router's own copy.

The flow now removes the wires of every wide-rule net before each route of a
routed database (``route_again`` in ``flow/load.tcl``, used by
``flow/eco.tcl`` and ``flow/antenna_eco.tcl``), so the router routes them anew
from their stored guides, as it does in the first route. The same route with
the three wires removed first left ``clk`` as stored, the trunk nets within
1 um of their stored lengths, both checks passing and no violation, and the
router's Metal3 total (1,162,407 um) then equals the database's
(1,162,407.63 um). The port check in the antenna stage and the
unrouted-net check in the ECO stay.

.. list-table::
   :header-rows: 1

   * - After one ECO-like route
     - ``clk`` Metal3 from the port
     - ``clock_trunk_0`` Metal3
     - ``clock_trunk_1`` Metal3 / Metal4
     - Route checks
   * - stored wires kept
     - 0.00 um (point)
     - 576.06 um, 65 wires
     - 488.16 / 82.74 um
     - port check fails
   * - wide-rule wires removed first
     - 24.48 um
     - 569.34 um, 45 wires
     - 487.68 / 82.74 um
     - both pass
   * - as stored in ``5_2_route.odb``
     - 24.48 um
     - 570.18 um, 53 wires
     - 488.16 / 82.74 um
     - pass

The ECO's parasitics
--------------------

``flow/eco.tcl`` read each corner's SPEF but gave the resizer no parasitics
source, so ``repair_design`` and ``repair_timing`` warned EST-0027 and judged
the nets that they changed on wire-load models. The stage now sets the
source to global routing (``est::set_parasitics_src``) once the incremental
global route has started and the stored guides are loaded. Nets that the
resizer leaves keep their SPEF, and each net that it changes or adds is
estimated from its incremental global route. ``estimate_parasitics
-global_routing`` is not used, because it replaces the SPEF of every net.
Without the guides loaded first, ``repair_design`` stopped at once with RSZ-0074
("found route to 1 pins, expected 2"). The log reports the worst slack of each
corner before and after repair.

A test copy of the stage with the setup target raised from 0.35 to 0.5 ns ran
on ``5_2_route.odb``. It gave no EST-0027 and no RSZ-0073 to RSZ-0075 message.
``repair_design`` inserted 16 buffers in 10 nets, ``repair_timing`` repaired 42
endpoints (one buffer removed, six cells resized), and 49 delay cells went
before hold endpoints. The resizer's iteration 0 reads 0.050 ns, as the SPEF
does. The stage's database was then extracted and timed on the new SPEF:

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - SPEF before repair
     - Resizer, after repair
     - New extraction
   * - slow, setup
     - +0.050
     - +0.504
     - +0.502
   * - slow, hold
     - -0.124
     - +0.098
     - +0.085
   * - fast, setup
     - +2.587
     - +2.587
     - +2.587
   * - fast, hold
     - -0.064
     - +0.024
     - +0.004

Before the change, the first ECO round of the release 1.2 run ended its setup
repair at +0.381 ns and its next extraction read +0.267 ns (setup) and
-0.014 ns (hold), so its setup figure on wire-load models was 0.114 ns too
good.

The ECO stage as committed
--------------------------

Both rounds of ``flow/eco.tcl`` then ran on ``5_2_route.odb`` with the
release's setup target of 0.35 ns, each followed by its extraction. The
stage's own report lines of the first round:

.. code-block:: text

    Slack the resizer starts from
    slow setup worst slack 0.050
    slow hold worst slack -0.124
    fast setup worst slack 2.587
    fast hold worst slack -0.064
    Route: wide-rule nets routed anew: clk clock_trunk_1 clock_trunk_0

The first round repaired 30 setup endpoints (three cells resized, one buffer
removed), inserted 16 buffers for slew and fanout and 49 delay cells, and routed
258 nets with no violation. All three wide-rule nets passed both route checks
on its database, ``clk`` with 24.48 um from the port. In the second round
``repair_design`` stopped twice, with RSZ-0074 on ``u_bist.step[0]`` ("found
route to 4 pins, expected 5") and with RSZ-3006 on ``net20461``, whose load is
the held scan enable of the derotation clock gate. The stage now passes over
a net on either message, as it did for ``repair_timing`` alone, and the round
completed with both nets passed over and 10 delay cells. The wide-rule nets
passed both checks again, no net was left unrouted, and the extraction
annotates every driver that it annotated before (322 unannotated, none in
part, where the test copy's ``clk`` was in part). No slew or capacitance
violator remains on the new SPEF. The figures equal those of the release
(+0.380 ns setup, +0.051 and +0.140 ns hold) within 2 ps.

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - Resizer, after round 1
     - Extraction after round 1
     - Resizer, after round 2
     - Extraction after round 2
   * - slow, setup
     - +0.374
     - +0.378
     - +0.378
     - +0.378
   * - slow, hold
     - +0.098
     - +0.076
     - +0.140
     - +0.140
   * - fast, setup
     - +2.587
     - +2.588
     - +2.588
     - +2.588
   * - fast, hold
     - +0.024
     - -0.001
     - +0.051
     - +0.051

The antenna stage ran on the release 1.2 run's ECO database with that run's
probe report and GDS, as in that run. Its port check passed at once::

    check_port_route: PASS, clk leaves its port on Metal3 with rule clock_trunk for 24.48 um

so ``clk`` was not routed a second time. The stage added its diodes and ended
with no routing violation and no antenna violation, and all three wide-rule
nets passed the net check. ``clock_trunk_0``, routed anew from that database's
guides, now runs 521.04 um on Metal3 and 47.04 um on Metal5, where the release
1.2 database has 231.06 and 328.20 um.

Not checked
-----------

- The final stage, the GDS and ``signoff`` were not run on these databases,
  and the probe of the stricter antenna deck was not run on the new ECO
  database. The test copy of the ECO stage with the 0.5 ns target predates the
  wide-rule change, and its SPEF has ``clk`` partly unannotated.
- The router's writer was not traced, so which of its steps shortens ``clk``
  is not known. Routing the wide-rule nets anew changes their wires in each
  route (``clock_trunk_0`` by up to a few hundred um between layers), and the
  clock arrival through the trunk was not compared.
- The resizer's hold figures come after ``insert_buffer`` and before
  legalization and routing, which is where most of the remaining gap of 13 to
  25 ps lies.
- A repair larger than these was not tried with the global-routing source. The
  earlier ECO routes record found RSZ-0074 on many nets of a forced repair, and
  each such net is now passed over, up to 20.
