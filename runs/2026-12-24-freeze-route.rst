Freeze run: route, GDS and whole sign-off
=========================================

This run took the frozen RTL (commit 896c8f1) through the flow at commit
a7515f1, from synthesis to ``6_final.odb`` and ``6_final.gds``, in 40 minutes
on eight threads, and then ran ``signoff run signoff/bpe.toml --record`` whole
and the seven own checks. It is the first full pass of the released design.

.. image:: final.png
   :width: 480

Changes since the route of the APP-driven RTL
---------------------------------------------

* RTL: the lanes' half select moved to the bank mux registers, so no select
  flop fans out into the multipliers (placed slack went from -0.03 to 0.00 ns).
* Every SRAM output gets a ``buf_4`` at its pin before global routing (400
  buffers), since the routed data outputs drove up to 95 fF against 64 fF.
* The core is sized at 55% of cells and macros, with the antenna diodes and
  the output buffers counted, which gave a die of 2,097.90 by 1,398.60 um.
* ``insert_buffer`` names a buffer and its net after the same stem, and the
  written netlist then declared 399 names twice, which stopped Yosys, Icarus
  and Verilator. The final stage now renames such nets.

Results
-------

``signoff`` gave SIGNOFF FAIL: 26 checks passed, ``electrical`` failed, and
``rtl`` and ``slack`` were open. The electrical misses were then listed in
``signoff/pending``, and ``signoff run --only electrical,slack,rtl`` gave all
three OPEN. DRC found no violation in 1,820 s, and LVS passed with the SRAMs as
black boxes.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
   * - global placement (flow)
     - -0.016
     - 0.0
     -
     -
     -
   * - clock tree, after repair (flow)
     - +0.001
     - 0.00
     - +0.050
     -
     -
   * - global route, after repair (flow estimate)
     - -0.731
     - -5.77
     - -0.086
     - 0 (23.95% used)
     -
   * - detailed route, extracted (flow)
     - -0.537
     - -1.26
     - -0.267
     -
     - 0
   * - two ECO rounds, extracted (flow)
     - -0.567
     - -1.34
     - -0.266
     -
     - 0
   * - sign-off, every mode and corner
     - -0.818
     - -6.60
     - +0.023
     - 0
     - 0

The flow's hold figure includes the scan-enable and test-mode paths, which
only the flow times. Sign-off holds them by case analysis, and its worst hold
is at an SRAM data input at the fast corner.

::

   setup/func/slow_1p08V_125C: -0.81799 ns, u_datapath.g_lane[0].interpolation_position[2]
     to u_datapath.g_lane[0].u_lane.table_index[6]; 30 of 14683 endpoints miss, by 6.602 ns in all
   electrical port_buffers: 98 ports meet logic with no buffer or pad between
   rtl registers: 894 of 7088 registers' next states differ from the RTL

The setup misses end at the sine-table index. An ``xnor2_1`` drives a long net
into the index register, whose setup time grows to 0.65 ns with the slow edge.
Both ECO rounds' setup repair stopped with RSZ-0074, so this path was never
repaired after routing. The ECO put delay cells before 188 hold endpoints.

.. list-table:: Sign-off and own checks
   :header-rows: 1

   * - Figure
     - Value
   * - cells placed (without fill), cell area
     - 59,854, 946,901 um2
   * - utilization (own check)
     - 54.89% against 56%
   * - clock skew, ``clk`` (own check)
     - 0.799 ns slow (fails), 0.305 ns fast, against 0.6 ns
   * - power, ``test=power_virus`` (sign-off)
     - 81.7 mW
   * - standard-cell power, workload and power virus (own check)
     - 69.59 and 72.71 mW, ratio 1.045
   * - static IR drop (sign-off)
     - 0.67% (8.08 mV)
   * - IR maps, VDD and VSS (own check, ``runs/ir_freeze``)
     - 18.2 and 20.4 mV
   * - scan shift, reset X, SRAM-input trace (own checks)
     - pass: 9 chains (52 on ``csr_clk``, 837 to 844 on ``clk``), no unknown
       control output after reset, 1,099 macro inputs observed
   * - coverage, mutants
     - 99.86% lines, 99.33% branches; 27 of 30 and 17 of 20

The IR maps read more than twice sign-off's drop at the same power. They use
OpenROAD's own grid model and show where the drop is, not how much. They are
the set kept from before any hot-spot work. Each own check failed on its bad
input in ``make check-failures`` and in the scan self-test on this netlist.

Not done in this run: port buffers, the antenna check with the kit's stricter
deck, and a fix for the ECO's setup repair.
