Own layout checks on the first final database
=============================================

The four own layout checks ran on the first database that the flow took to GDS
(``6_final.odb``, ``6_final.v`` and ``6_final.gds``), with the parasitics that
``signoff run signoff/bpe.toml --only parasitics`` extracted for the slow, typical
and fast corners. Power and clock tree pass. Clock skew at the slow corner and
utilization miss their limits by small margins.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Clock-tree database, estimated parasitics
     - Final database, extracted parasitics
   * - clock skew ``clk``, slow corner
     - 0.6 ns
     - 0.584 ns (with derates)
     - 0.611 ns, fails
   * - clock skew ``clk``, fast corner
     - 0.6 ns
     - 0.379 ns (with derates)
     - 0.255 ns
   * - clock skew ``csr_clk``, slow / fast
     - 0.6 ns
     - 0.102 / 0.074 ns
     - 0.063 / 0.028 ns
   * - utilization
     - 56%
     - 55.61%
     - 56.32%, fails
   * - standard-cell power, workload / power virus
     - virus above workload
     - 59.22 / 61.88 mW (1.045)
     - 59.63 / 62.32 mW (1.045)
   * - worst static drop, VDD / VSS
     - 1.6% (judged by ``signoff``)
     - 8.98 / 11.10 mV
     - 9.06 / 11.90 mV (0.76% / 0.99%)

Clock skew
----------

At the slow corner the flops alone spread by 0.605 ns and the SRAM clock pins by
0.418 ns. The earliest sink is in the window-sum history and the latest are the
BIST address registers and an SRAM clock pin:

::

   flops      5632 sinks  earliest 2.456 ns u_datapath.u_window.history_y[11][8]$_DFFE_PP_/CLK
                          latest   3.062 ns u_bist.bist_addr[1]$_DFFE_PN0P_/CLK
   SRAM pins    26 sinks  earliest 2.649 ns u_banks.u_bank_2_s0.g_256x32.u_macro/A_BIST_CLK
                          latest   3.067 ns u_banks.u_bank_0_s1.g_256x32.u_macro/A_CLK
   check_skew: clk FAIL skew 0.611 ns, limit 0.600 ns

The figures on the final database are taken without the SDC's 5% derates, which
scale every latency alike. With them the slow corner read 0.642 ns. The latest
sinks must come at least 11 ps earlier, or the earliest later, to meet the limit.

Utilization
-----------

::

   standard cells   50929      799611.5 um2
   macros              13      621989.1 um2
   fill and decap   96791      982680.9 um2 (not counted)
   check_utilization: FAIL, 56.32% of the core, limit 56.0%

The cell area grew by 17,828 um2 from the clock-tree database to the final one,
which took the block 0.32 points over the limit. The final netlist has 1,605
antenna cells that the clock-tree netlist lacks, 241 more hold delay cells
(``dlygate4sd3_1``) and about 300 more buffers.

Power and IR drop
-----------------

Both bench runs pass on the final netlist, and every pin is annotated from
their SAIF files. Most of the power is in the clock network and the flops, which
both runs clock alike, so the power virus adds only 4.5% of standard-cell power
and 0.86 mW in the SRAMs. The solver's total equals the power report's (68.1
mW), so every cell is on the grid.

.. image:: ir_before/ir_VDD.png
   :width: 600

.. image:: ir_before/ir_VSS.png
   :width: 600

The drop is highest in the two middle columns of each logic band, between the
TopMetal1 pins at W/6, W/2 and 5W/6. These maps are kept as the set before
any work on hot spots.

``signoff``'s own IR check on the same database read 68.3 mW and a worst drop
of 7.32 mV on VDD and 6.89 mV on VSS, against 9.06 and 11.90 mV in the maps.
Its solver takes the kit's resistances, while the maps take the layer
resistances of the database, and the cause of the difference has not been
established. Read the maps for where the drop is, and ``signoff`` for how much.

Not checked
-----------

``make signoff`` ran with a stand-in for the flow's ``final`` target. The
``signoff`` run was stopped after 44 minutes, in DRC and gate-level simulation,
so that the own checks could run; until then every check it had judged failed
only on pending rows or was open. The own checks then gave skew and utilization
FAIL, power and IR maps PASS, and scan shift, four-state reset and SRAM
observation FAIL because their scripts do not exist yet, and the target ended
with its summary and exit status 2. ``make check-failures`` on the final
database gave:

::

   check_skew: FAIL at the slow corner, 2 failures
   skew: failed as it should
   check_utilization: FAIL, 56.32% of the core, limit 20.0%
   utilization: failed as it should
   check_power: FAIL, the power virus takes 1.045 times the workload's standard-cell power, not more than 100
   power: failed as it should
   ir_maps: FAIL, tests/cases/foreign_activity.saif annotates only 0.0% of the pins
   ir_maps: failed as it should
   check-failures: every own check failed on its bad input

On this database the skew and utilization checks also fail at their real
limits, so their forced failures show less than they did on the clock-tree
database, where both passed at the real limits and failed at the forced ones.
