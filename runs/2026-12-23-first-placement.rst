First placement at four lanes
=============================

The first full run took the four-lane RTL at commit 96efd77 through synthesis,
floorplan, macro and pin placement, scan replacement, the power grid and global
placement, with buffering by ``repair_design`` but no timing repair. It decided
three things: the flow must remove ABC's buffers, two control paths must be
re-pipelined, and the lane count must follow the cell count.

Synthesis gave 116,134 cells, of which 60,870 were buffers that ABC inserts for
its own delay model. The flow's floorplan stage replaces the ORFS one, so the
stock ``REMOVE_ABC_BUFFERS`` setting never acted. Without them the netlist held
55,264 cells and 6,741 flops, 1.7 times the planned size, which sized the die at
2,188.62 by 1,459.08 um.

::

   Cells: 61968 instances, 849404 um2, 6741 flops (scan adds 97847 um2)
   Macros: 13, 621989 um2; hold cells for 1099 macro inputs, 17946 um2
   Expected placed cell area 1107285 um2, core area 3087989 um2
   Die 2188.62 x 1459.08 um, core 2168.16 x 1436.40 um, expected utilization 55.5%

Timing at the slow corner with 5% derates and 225 ps setup uncertainty, on
estimated parasitics and ideal clocks (``func`` and ``bist`` agree):

.. list-table::
   :header-rows: 1

   * - Group
     - Worst slack (ns)
     - Worst path
   * - all (WNS / TNS)
     - -6.30 / -3,708
     - ``u_app_in.held`` to ``u_banks.men_q[7]``, 23 cells
   * - SRAM read
     - +0.01
     - bank macro to its capture register
   * - bank mux
     - +1.81
     - capture register to ``u_bist.bist_fail[11]``
   * - derotation multiply
     - -1.74
     - ``u_banks.sym_word0[7]`` to ``u_lane.product_ic[14]``
   * - angle unit
     - -1.36
     - ``u_window.window_valid`` to ``u_angle.x_stage[0][8]``
   * - ports in
     - -3.94
     - ``m_axis_llr_tready`` to ``u_llr_out.m_axis_llr_tdata[22]``
   * - ports out
     - +2.20
     - ``s_axis_app_tready``

The two worst paths are in the RTL. ``m_axis_llr_tready`` reached the output
FIFO's read logic without a register, against the rule that a ready input drives
only a register, and the APP matching fed the bank enables through 23 levels.
Both were re-pipelined after this run. The derotation and angle-unit paths
carried no timing repair yet.

``signoff run --early`` on this database gave SIGNOFF PARTIAL with lock,
constrained (26 of 26), exceptions (3 of 3) and sdc (30 of 30) passing.

Not available: a layout picture (OpenROAD's ``save_image`` fails without a
display), global routing, and the scan chains, which were planned but not
stitched.
