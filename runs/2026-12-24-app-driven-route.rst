Route of the APP-driven RTL
===========================

This run took the RTL in which each APP beat is correlated on arrival (commit
11d8f33) through the flow at commit 0a824b6 to detailed routing. The ECO stage
stopped, so the routed database was copied to the ECO's output by hand and
taken to GDS, and ``signoff run signoff/bpe.toml`` ran whole on it to see every
class of violation before the RTL freeze. That copy is not a flow result, and
no figure of this record stands for the released database.

Stitching and the clock tree
----------------------------

Stitching stopped on the first attempt with a synchronizer's two stages on
different chains (``u_csr_port.u_request_sync``), since stitching by location
had put them in neighbouring strips. The second stage is now taken off its
chain and put right behind the first, wherever that is. Chains 1 to 8 now also
end on a flop with a functional reset, because the four-state reset check
found ``scan_out`` unknown after reset where six chains ended on flops without
one. The chain end moved by 0 to 333 places.

After the tree the scan ports missed setup by 0.33 ns, because the constraints
timed them from the ideal clock while the registers' clock came 3.1 ns later.
They now count from the mean clock arrival, like the other ports. Doing the
same for ``test_mode`` and ``scan_en`` left their trees to every flop less than
a third of the cycle (-1.26 ns into the reset pins of ``csr_clk`` flops), so the
flow alone times those two from the ideal edge. No sign-off mode times them,
since every mode holds them by case analysis.

.. list-table:: Clock arrivals after repair, placement estimate (ns)
   :header-rows: 1

   * - Pins
     - Slow corner
     - Fast corner
   * - 26 SRAM clock pins
     - 2.97 to 3.23
     - 1.40 to 1.54
   * - 6,839 flops
     - 2.86 to 3.29
     - 1.33 to 1.61

Routing and the ECO
-------------------

Global routing left no overflow (25.2% of the resources used after repair). Detailed routing
ended with no violation and no antenna violation, in 1,028 s. On the extracted
parasitics the flow read -0.624 ns of setup and -0.143 ns of hold. The ECO's
setup repair then stopped with RSZ-0074 (a net whose global route missed a
pin), so the ECO now keeps the changes made up to such an error and says so.

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_106514_/X'
     and net '_026583_' at grid (126000, 586800): found route to 1 pins, expected 2

Sign-off on the routed database
-------------------------------

``signoff`` gave SIGNOFF FAIL. Every check passed its own items except the
ones below. The other failures were rows of ``signoff/pending`` under which
nothing failed any more.

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Answer in the next run
   * - slack
     - setup -0.836 ns (23 endpoints) in ``func`` and ``bist`` at the slow
       corner, on the lanes' half select into the multipliers; hold -0.086 ns
       (39 endpoints) at SRAM data inputs at the fast corner
     - half select moved to the bank mux registers (RTL), ECO
   * - electrical
     - SRAM ``A_DOUT`` loads up to 94.85 fF against the macro's 64 fF, and 4
       pins over the slew limit (3.57 ns against 2.51 ns)
     - a ``buf_4`` at every SRAM output before global routing
   * - structure
     - 24 constant LLR bits and 51 unread inputs not yet listed
     - listed under ``[[allow]]`` with their reasons
   * - rtl
     - 2 outputs, 985 registers and 141 macro inputs differ from the RTL in
       random runs, while equivalence with the synthesized netlist is proved
       for every output, register and macro input
     - open
   * - record
     - no row in ``runs/signoff.csv``
     - the release run records it

DRC found no violation and LVS passed (SRAMs as black boxes). Gate-level
simulation passed all ten bench runs on the synthesized and the final netlist
from three random starts and from all ones. Static IR drop was 0.74% (8.85 mV),
power 83.4 mW on ``test=power_virus``, and utilization 56.38%, so the next run
sizes the core at 55%.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
   * - clock tree, after repair
     - -0.136
     - -0.30
     - +0.050
     -
     -
   * - global route, after repair
     - -0.526
     - -7.86
     - +0.007
     - 0
     -
   * - detailed route, extracted (flow)
     - -0.624
     - -9.55
     - -0.143
     - 0
     - 0
   * - sign-off, slow and fast corners
     - -0.836
     -
     - -0.086
     - 0
     - 0
