ECO routes: resizer messages and the port net clk
=================================================

The ECO (``flow/eco.tcl``, two rounds) works on the routed database. Earlier
closure runs stopped setup repair with RSZ-0074 on a few nets and warned
RSZ-0075 on others, and after the second round the router left the port net
``clk`` without a wire. Both were studied on the rebuilt release 1.0 database
(``5_1_grt.odb``, ``5_2_route.odb`` and its SPEFs) with scratch scripts that
are not committed, run as ``make tcl SCRIPT=...`` on four threads. The release
1.0 ECO itself never repaired setup, since setup was +0.33 ns after routing,
so setup repair was forced with a margin of 1.5 ns (855 endpoints).

RSZ-0074 and RSZ-0075
---------------------

The stored guides still reach every pin, and no cell moved between
``5_1_grt.odb`` and ``5_2_route.odb``. The messages come from the resizer,
which rebuilds a net's tree from global routes that no longer match its pins:

#. As ``eco.tcl`` stands, the resizer has no parasitics source at all
   (EST-0027, "no estimated parasitics. Using wire load models."). Every
   rebuffering then fails with RSZ-0075 (over 1,000 warnings on 136 drivers),
   and no buffer is inserted. RSZ-0074 cannot occur.
#. With the source set to global routing, ``global_route -start_incremental``
   does not load the stored guides (``grt::have_routes`` reads 0), so each
   tree reaches only the loads in the driver's own g-cell. Over the whole
   design 39,394 nets would give RSZ-0075 and 6,869 RSZ-0074, for example
   ``_013780_``: "found route to 1 pins, expected 2", the shape of the earlier
   records' messages.
#. With the guides loaded first, the incremental start takes each pin's
   g-cell from the detailed router's access points, which ``5_1_grt.odb`` did
   not have (0 of 182,199 pins) and ``5_2_route.odb`` has (179,881). 12,214
   pins straddle a g-cell edge and move one g-cell, 5,571 of them with the
   access point exactly on the edge. That breaks 11,148 nets: 7,983 lose the
   driver point (RSZ-0075) and 3,165 miss loads (RSZ-0074). Net ``net18647``
   has pin ``_093702_/A`` across the edge at x = 403.2 um with its access point
   on it; it was routed in the g-cell to the west and is now placed in the one
   to the east, where only Metal3 and Metal4 segments lie ("7 pins, expected
   8").

Every RSZ-0074, RSZ-0075 and EST-0026 message of the probes fell in the set
that this predicts. Diodes from the detailed route's antenna repair and the
cells of ``repair_design`` were ruled out. With Steiner-tree estimates
(``est::set_parasitics_src placement``) the same forced repair gave no
RSZ-0074 or RSZ-0075 and finished in one pass (332 buffers, 147 s). With the
global-routing source, ``repair_timing`` crashed once (signal 11 in
``Resizer::stitchTrees``), and the dont_touch retry of ``eco.tcl`` stopped on
ODB-0372 when a held net's pin was to be disconnected.

The nets that the probes named, with setup slack through their drivers at
the slow corner (``flow.sdc``):

.. list-table::
   :header-rows: 1

   * - Net
     - Message
     - After routing (ns)
     - After the ECO (ns)
   * - ``_013780_``
     - RSZ-0074
     - 0.662
     - 0.667
   * - ``net18647``
     - RSZ-0074
     - 0.656
     - 0.659
   * - ``u_datapath.g_lane[0].interpolation_position[0]``
     - RSZ-0074
     - 0.656
     - 0.659
   * - ``_035971_``
     - RSZ-0075
     - 0.527
     - 0.476
   * - ``_014150_``
     - RSZ-0075
     - 0.656
     - 0.659
   * - ``_013507_``
     - RSZ-0075
     - 0.662
     - 0.667
   * - ``_013791_``
     - RSZ-0075
     - 0.662
     - 0.667
   * - ``_013879_``
     - RSZ-0075
     - 0.663
     - 0.665
   * - ``_013875_``
     - RSZ-0075
     - 0.675
     - 0.680

The 130 further RSZ-0075 nets of the unset source lie between 0.506 and
1.140 ns. In the release 1.1 run the ECO's setup repair passed over no net
and resized cells only, since with no source it cannot buffer. It reached its
target anyway (+0.380 ns at the final report). Setting the source to
placement estimates in the ECO is the next change; it was not made for
release 1.1.

The port net clk
----------------

The detailed router spoils ``clk``'s wire whenever it routes the routed
database again. The trunk's first net runs on Metal3 at double width from the
port (x = 0.96 um) to a via stack at x = 25.44 um, and is written back as a
one-point stub. This happened with and without dont_touch on the clock nets
(a second ``detailed_route`` on ``5_2_route.odb``, seven minutes each), and no
DRC report names ``clk``.

In the first ECO round the stub keeps a wire object, so the ECO's check for a
net without a wire passes, and the round's SPEF has ``clk`` without its port
(0.14 fF against 2.98 fF after the first route). In the second round the
first route leaves ``clk`` with no wire. Antenna repair then builds one from
the guides without the wide rule, which shorts two nets near the port, and
the last iteration removes it again. The ECO's extra route then routes ``clk``
properly: the final SPEF has ``*P clk`` and 2.48 fF. The release 1.1 run
showed the same line in its second round::

    ECO: 1 nets left unrouted (clk), routing again

The cause inside the router was not found. Since the final ``clk`` has the
same shape, any later detailed route of the final database can spoil it
again, and the ECO's check should look for a wire that no longer reaches the
port rather than for a missing wire.
