Design plan
===========

The burst phase estimator is built flat as one level, ``bpe``, in IHP SG13G2 at
133 MHz (7.5 ns) with 13 single-port SRAMs. There are no hardened partitions,
so the block is timed once, flat, in every mode, and no flat timing across
levels is needed. This plan gives the units, the
pipeline and the interfaces between units. The behaviour at the ports is in the
interface specification, and the floorplan, clocking and power grid are in the
sections below it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``bpe``
     - top: reset synchronizers, unit instances, test ports
   * - ``bpe_datapath``
     - the lanes and the estimator: phase prefetch and interpolation, sine
       table, derotation, LLR scale and saturate, residual sum, APP
       correlation, the fourth-power units, sub-block and window sums for the
       fourth-power and APP streams, the shared angle unit, unwrap and
       preamble quarter-turn, phase-memory port
   * - ``bpe_soft_map``
     - APP LLR to soft symbol table, one APP beat a cycle
   * - ``bpe_writer``
     - symbol input register, ``FIRST`` check, slot choice, symbol bank writes,
       runt and overrun
   * - ``bpe_sequencer``
     - slot states, pass choice, written-phase counts, read issue on output
       credits and written phases, APP watchdog, report assembly, LLR latency
       assertion
   * - ``bpe_banks``
     - the 13 SRAM wrappers, per-bank address, enable and data registers, bank
       mux registers for the lanes and for APP beats
   * - ``bpe_llr_out``
     - LLR output FIFO of 16 beats whose head is the port register
   * - ``bpe_app_in``
     - APP input register, matching, soft bank writes, length errors, the
       correlation order of APP passes and the zeros after an early TLAST
   * - ``bpe_csr_port``
     - four-phase register port and its crossing into ``clk``
   * - ``bpe_regs``
     - register file, report queue, error counters
   * - ``bpe_bist``
     - March C- controller on the 13 SRAMs' BIST ports
   * - ``bpe_sram``, ``bpe_clock_gate``, ``bpe_sync``, ``bpe_reset_sync``
     - wrappers of the macros, clock gates and synchronizers

Read pipeline
-------------

A pass reads one beat a cycle from the four banks of its slot. The edges below
are counted from the edge E0 that loads the read address into the bank address
registers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - E0
     - bank address (``bpe_banks``), ``rd_valid`` and ``rd_beat`` to the
       datapath
   * - E1
     - SRAM read
   * - E2
     - capture register in ``bpe_sram``
   * - E3
     - bank mux register, the four words to the datapath
   * - E4
     - derotation products
   * - E5
     - sums
   * - E6
     - LLR scale
   * - E7
     - LLR saturate, ``llr_valid`` to the output FIFO
   * - E8
     - output FIFO head, which is the port register

So the first LLR beat of a pass is on the port eight edges after E0. The ninth
edge allowed is left as a margin for the route to the east edge. The phases of
a sub-block are fetched ahead of its reads, and the sine table is looked up from
the beat index between E0 and E3, so the products at E4 have their phase ready.

Datapath interface
------------------

``bpe_datapath`` sees a pass as a start command, a stream of reads and the bank
words that follow them. All signals are on ``clk`` and registered at their
source.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``pass_start``
     - in
     - one-cycle start, with the fields below valid in that cycle
   * - ``pass_slot[1:0]``, ``pass_index[2:0]``
     - in
     - slot and pass number (0 is the fourth-power pass)
   * - ``pass_residual``
     - in
     - the pass sums the residual (the burst's last pass, when it is pass 2 or
       later)
   * - ``pass_beats[8:0]``
     - in
     - burst length in beats, 4 to 256
   * - ``pass_half_window[2:0]``, ``llr_shift[3:0]``
     - in
     - the burst's ``h`` and the register's shift
   * - ``pass_ready``
     - out
     - the datapath can take ``pass_start``
   * - ``read_ready``
     - out
     - the pass's first phases are fetched, reads may be issued
   * - ``rd_valid``, ``rd_beat[7:0]``, ``rd_half``
     - in
     - a read in the cycle after E0; ``rd_half`` is used only with two lanes
   * - ``sym_word0``, ``sym_word1``, ``soft_word0``, ``soft_word1``
     - in
     - 32-bit bank words, valid three cycles after their ``rd_valid``, with
       the read's half in bits 15:0 when there are two lanes
   * - ``corr_valid``, ``corr_slot[1:0]``, ``corr_beat[8:0]``, ``corr_last``, ``corr_zero``, ``corr_soft0``, ``corr_soft1``
     - in
     - an APP beat to correlate, its index in the pass, and its soft words
       (zero for the positions after an early TLAST)
   * - ``corr_word0``, ``corr_word1``
     - in
     - the received symbol words of that beat, four cycles after
       ``corr_valid``, with the beat's half in bits 15:0 when there are two
       lanes
   * - ``llr_valid``, ``llr_data[47:0]``
     - out
     - an LLR beat, seven cycles after its ``rd_valid`` (code-aided passes)
   * - ``written_valid``, ``written_slot[1:0]``, ``written_last``, ``written_phase[15:0]``
     - out
     - a trajectory phase written to the phase memory, and whether it is the
       trajectory's last
   * - ``residual_valid``, ``residual_slot[1:0]``, ``residual_value[15:0]``
     - out
     - one-cycle pulse after a residual sweep: ``|wrap16(angle)|`` of its sum
   * - ``phase_men``, ``phase_wen``, ``phase_ren``, ``phase_addr[7:0]``, ``phase_din[15:0]``
     - out
     - phase-memory functional port, each from a flip-flop
   * - ``phase_dout_q[15:0]``
     - in
     - phase-memory read data, two cycles after the read's address

Reads may have gaps when the output FIFO has no credit. The datapath follows
``rd_beat`` and never assumes consecutive cycles. With two lanes (``LANES`` =
2) each beat is read on two consecutive cycles, ``rd_half`` 0 and then 1. Lane 0
takes symbol ``4b + rd_half`` from ``sym_word0`` and ``soft_word0``, lane 1
symbol ``4b + 2 + rd_half`` from word 1, and the LLR beat carries lane 0 in bits
11:0 and lane 1 in bits 23:12. The bank mux registers load the upper half of a
word into bits 15:0 on the second read, from a copy of the half carried beside
the slot from E0 to E2, so the lanes always take bits 15:0 and no half select
lies in front of their multipliers. An APP beat's words are handled the same
way with the beat's half (bit 0 of its index).

APP correlation
---------------

``bpe_app_in`` registers each matched APP beat once more before it leaves
for the banks and the datapath. In that cycle the symbol banks S0 and S1 of
the beat's slot are read at the beat's word. They are free, because the lanes
are sweeping the other burst and the writer fills the third slot. The words
come back through their own bank mux register four cycles later, when the
beat's soft symbols, carried along in the datapath, meet them in the lanes'
correlation multipliers. The sums go into a second pair of sub-block and
window accumulators, so the fourth-power pass of a new burst can run at the
same time.

A window stream closes one window for each sub-block sum, and a sub-block
takes four reads or APP beats at four lanes and eight at two, at most one a
cycle. The burst's last sub-block closes on its last beat, so with four lanes
and ``B mod 4 = 1`` it holds one beat and closes one cycle after the one
before. The ``h`` tail windows then close every other cycle. The zeros after
an early TLAST follow the same grid, one position a cycle. The angle unit
takes, in order, a fourth-power window, the preamble sum, a held APP window, a
new APP window and a residual. The preamble leads window 0 by at least three
cycles, a fourth-power pass starts only when the fourth-power stream is empty,
and APP passes are 16 cycles apart, so in any ``L`` cycles a stream closes at
most ``floor(L/2) + 1`` windows at four lanes and ``ceil(L/2)`` at two. The APP
windows passed over therefore number at most two at four lanes and one at two.
They wait in a holding register and a spare behind it, which moves up when the
held window is taken.

The sequencer keeps two bursts in flight, from the edge that starts a burst's
pass 1 to the edge that frees its slot. A third accepted burst can run its
fourth-power pass, and its pass 1 waits until a slot in flight is freed. The
count is registered (``flight_full``), which cannot let a third burst in, since
a pass 1 starts a sweep and no pass starts while a sweep is active.

The sequencer counts the phases written into each slot since that slot's
trajectory was started (the burst's acceptance, or the first beat of an APP
pass). A read of beat ``b`` is issued only when phase ``(b >> 2) + 5`` or the
slot's last phase is written, one sub-block more than the fetch ahead needs,
because the check is registered.

Control interfaces
------------------

``bpe_regs`` gives the sequencer and writer ``input_enable``, ``half_window``,
``passes`` and ``llr_shift``. The sequencer gives ``bpe_regs`` one-cycle events
(``runt``, ``overrun``, ``unmatched``, ``abandoned``, ``length_error``), a report
push (``report_push`` with burst tag, carrier tag, the three flags, phase and
residual), ``slots_busy[2:0]`` and ``writer_busy``. The writer's ``fragment``
event, one cycle for each run of symbol beats dropped for lack of ``FIRST``,
goes to ``bpe_regs`` directly. ``bpe_bist`` takes the start
request from ``bpe_regs``, grants it from ``input_enable``, ``slots_busy`` and
``writer_busy``, gives ``bist_busy`` to the writer (which then holds
``s_axis_sym_tready`` low), and drives one shared set of BIST pins (``bist_en``,
``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_din``) into
every SRAM. ``bpe_banks`` returns every SRAM's captured read data to it.

The register port gives ``bpe_regs`` a one-cycle access strobe in ``clk`` with
address, write enable and write data, and takes the read data two cycles after
the strobe. The strobe starts only while the synchronized copy of the core
reset shows the core running, and the access is acknowledged only when that copy
still shows it running after the strobe, so ``rst_n`` never reaches the
handshake's state as data.

Resets
------

``rst_n`` and ``csr_rst_n`` each pass through a ``bpe_reset_sync`` in their own
domain. ``csr_rst_n`` also has a second ``bpe_reset_sync`` on ``clk`` and a
``bpe_sync`` behind it, which clear the ``clk`` side of the register-port
handshake synchronously, so that an ``rst_n`` alone leaves an access in flight
intact. The strobe is cleared on a ``clk`` edge, and the access address, write
enable and data registers on both sides have no reset, because a register file
that samples fields cleared asynchronously at different times could take a
write that the host never made.

Lane count
----------

``LANES`` is set from the first synthesis of the full RTL: the value whose cell
count comes nearest 33,000 is kept. Four lanes gave 43,645 cells and two lanes
31,545 (flat Yosys synthesis with Booth recoding on the slow-corner library), so
``LANES`` is 2. A pass over a 256-beat burst then takes 512 read cycles, and
the throughput goal is judged normalized to four lanes.

Floorplan
---------

The die is the tallest 3:2 rectangle, with an even number of rows, within the
die-area goal of the limits (2,880,000 um2). The goal was fixed at RTL freeze
from the frozen design at 56% utilization, as the table below derives it (the
run of commit 852a1ae). The floorplan stage estimates the placed cell area from
the synthesized netlist in every run and fails when the expected utilization is
over 56%.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - synthesized cells without ABC buffers (41,859 instances, 5,684 flops)
     - 601,686
   * - scan flops in place of plain ones
     - 82,504
   * - placement repair (5%) and post-tree repair (3%)
     - about 54,700
   * - clock tree, one ``buf_8`` for every 7 sinks
     - 19,153
   * - hold delay cells, one for each of 1,099 macro inputs
     - 17,946
   * - expected placed cells
     - 776,025
   * - 13 SRAMs
     - 621,989
   * - core at 56%
     - 2,496,453

The block is 2,075.22 by 1,383.48 um (2,871,025 um2), with a core of 2,054.88
by 1,360.80 um, wider than the 1,757 um that a row of four banks with three
30 um gaps needs.

The twelve banks stand in three rows of four, flush with the core's west and east
edges and spaced evenly (129.44 um gaps). The north row is R0 with its pins down.
The middle row has two banks turned MX, facing north, and two R0, facing south.
The south row is MX with its pins up. Lane 0 reads S0 and F0 of every slot,
which face the north band where it sits, and lane 1 reads S1 and F1, which face
the south band, so no bank read crosses the middle row. The window-phase SRAM sits in the south
band below the centre gap, with its pins facing north towards the angle unit.
The middle row's gaps carry soft placement blockages, so that they stay routing
channels for the traffic between the bands, and the macro halos are 10 um.

Pins follow the data flow: the symbol input, ``clk`` and ``rst_n`` on the west
edge next to the burst writer, both decoder streams on the east edge, and the
register port and test pins over the south row's gaps on Metal2 and Metal3.

Clocking
--------

``clk`` drives the datapath, the sequencer, the register file and BIST, and
``csr_clk`` only the register-port side of the handshake. They are asynchronous,
and every path between them is bounded by ``set_max_delay`` with the hold check
removed, each with its reason in the constraints. The SRAM clock pins
(``A_CLK`` and ``A_BIST_CLK``) must be balanced with the flip-flops in the clock
tree, because the SRAMs' input hold is 0.85 to 0.91 ns at the slow corner, and
every macro input is driven straight from a flip-flop.

Clock gates
~~~~~~~~~~~

Every clock gate is an ``sg13g2_slgcp_1`` inside ``bpe_clock_gate``, with its
test enable (``SCE``) on ``scan_en``, so every gate is open in scan shift. In
capture and in BIST the enables decide, as in operation. Release 1.1 has six
gates, which stop the derotation, correlation and fourth-power datapaths, the
two input capture registers and the BIST controller when idle. They hold 1,191
flip-flops.

Release 1.3 adds 51 gates in front of the register groups that save the most
clock power, because the power virus must come down from 78.2 mW in release
1.2 to 70 mW at the typical corner, 8.2 mW less. The groups were chosen by a census of every load
condition of the release 1.2 RTL. Each condition's saving was worked out on the
release 1.2 routed database with the enable's duty in both workloads, and the
conditions were taken in order of their power virus saving until the sum passed
10 mW (run record "Release 1.3 census of the load conditions", section Method).
The 47 chosen conditions hold 2,407 flip-flops and save an estimated 10.22 mW
in the power virus and 10.22 mW in the workload, so the virus keeps its lead
over the workload (design review, Release 1.3 plan review, CG-1 and CG-4).
Each gate's enable is the write condition of its group, taken unchanged from
the release 1.2 RTL, and the group's flip-flops load on every edge of the
gated clock without a hold multiplexer. Asynchronous resets are unchanged.

.. list-table::
   :header-rows: 1

   * - Gate (instance or family)
     - Flops
     - Enable
     - Saving, power virus / workload (mW)
   * - ``u_datapath.u_fourth_window.u_history_gate``
     - 487
     - ``step``
     - 2.12 / 2.11
   * - ``u_datapath.u_app_window.u_history_gate``
     - 487
     - ``step``
     - 1.94 / 1.96
   * - ``u_llr_out.g_entry[0:13].u_entry_gate``
     - 14 x 26
     - ``store`` to entry ``i``
     - 1.60 / 1.60
   * - ``u_regs.u_report_queue.g_entry[0:3].u_entry_gate``
     - 4 x 51
     - ``pushed`` to entry ``i``
     - 0.90 / 0.90
   * - ``u_datapath.u_port.g_entry[0:7].u_entry_gate``
     - 8 x 25
     - ``push_valid`` to entry ``k``
     - 0.85 / 0.85
   * - ``u_sequencer.g_slot[0:2].u_slot_gate``
     - 3 x 32
     - ``accept`` into slot ``s``
     - 0.41 / 0.41
   * - ``u_app_in.g_two_lanes.g_slot[0:2].g_lane[0:1].u_first_half_gate``
     - 6 x 16
     - removed, since the soft banks now take each beat's half under their bit
       mask
     - 0.36 / 0.37
   * - ``u_sequencer.u_report_gate``
     - 51
     - ``result_take`` or any ``abandon_due``
     - 0.23 / 0.23
   * - ``u_datapath.u_app_held_gate``
     - 44
     - ``take_held`` with a spare window, or a window not taken while the held
       register is free or being taken
     - 0.20 / 0.20
   * - ``u_datapath.u_fourth_window.u_window_gate``
     - 40
     - ``delta_valid``
     - 0.18 / 0.18
   * - ``u_datapath.u_app_window.u_window_gate``
     - 40
     - ``delta_valid``
     - 0.17 / 0.17
   * - ``u_sequencer.u_start_gate``
     - 38
     - ``start``
     - 0.16 / 0.16
   * - ``u_datapath.u_residual_sum_gate``
     - 40
     - ``residual_stage[RESIDUAL_STAGES]``
     - 0.16 / 0.15
   * - ``u_regs.u_rdata_gate``
     - 32
     - ``access``
     - 0.15 / 0.15
   * - ``u_datapath.u_holder.u_phase_gate``
     - 32
     - ``advance`` or a ``LOAD_FIRST`` load
     - 0.14 / 0.14
   * - ``u_writer.u_burst_gate``
     - 32
     - ``ending``
     - 0.14 / 0.14
   * - ``u_datapath.u_fourth_subblock.u_sum_gate``
     - 36
     - ``read_valid``
     - 0.13 / 0.13
   * - ``u_csr_port.u_read_data_gate``
     - 32
     - ``step == CAPTURE``
     - 0.13 / 0.13
   * - ``u_datapath.u_fourth_subblock.u_preamble_gate``
     - 28
     - ``term_read_valid``
     - 0.12 / 0.12
   * - ``u_datapath.u_pending_gate``
     - 28
     - ``preamble_valid``
     - 0.12 / 0.12
   * - chosen by the census, 47 gates
     - 2,407
     -
     - 10.22 / 10.22
   * - ``u_datapath.u_app_subblock.u_sum_gate``
     - 36
     - ``read_valid``
     - 0.03 / 0.04
   * - ``u_datapath.u_app_spare_gate``
     - 44
     - a window that arrives behind a held one that is not taken
     - not in the census

The census did not choose the APP sub-block sum, which is busy on 70% to 78%
of the cycles, nor the spare APP window register, which the angle unit needs
at four lanes only. Its gate comes with ``bpe_subblock_sum``, which both streams
share. The module's preamble gate is removed in synthesis on the APP side,
whose preamble input is tied off. The
synthesized release 1.3 RTL has 52 gates holding 3,582 of its 6,722
flip-flops.

The queue entries (report queue, LLR queue and phase port queue) are packed
arrays, since synthesis cannot map an array written on several clocks to
flip-flops. Their flip-flops are named by the packed bit in the netlist, so
``entries[1][10]`` of a 51-bit entry becomes ``entries[61]``.

Clock tree through the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder takes each gate as a sink of the root tree and builds a
buffered subtree below its output. No gate drives its flip-flops straight,
because ``sg13g2_slgcp_1`` has one drive strength. Eight flip-flops on it
(8 x 2.75 fF and about 12 fF of wire) would see about 0.23 ns of slew at the
slow corner, against the 0.12 ns that the leaf buffers are sized to (CG-2).
The leaf sizing, the fanout limit of 8 on every clock net, the double-width
rule on the trunk alone and Metal3 to Metal5 for the upper clock nets stay as
in release 1.1. After global placement each gate is moved to the median of
its flip-flops, so that its subtree starts among them. The tree stage then
hangs each gate on the register-tree tap that brings the middle of its
flip-flops' arrivals nearest that of the ungated flip-flops, and trims both
ends of the range with leaf sizes and delay buffers.

The tree stage judges on placement estimates, so those must track the routed
clock. The platform's clock wire figures (2.49 ohm/um, 0.145 fF/um) put the
long gated branches up to 0.26 ns later than their extracted arrivals, and
the trim then hung them too early. The flow estimates clock wires at
0.80 ohm/um and 0.152 fF/um, fitted to the extracted arrival of every flip-flop
of a routed release 1.3 database, since the clock routes on Metal3 to Metal5.
Every buffer that drives a gate is also sized for slew, like the leaves. A
``buf_2`` that drove 600 um of wire to the residual sum's gate gave 0.52 ns of
slew at the gate after routing, and that group came 0.2 ns late.

Area
~~~~

Each gated flip-flop loses its hold multiplexer, at most one ``sg13g2_mux2_1``
of 18.1 um2. For the 2,407 chosen flip-flops that is at most 43,600 um2, and
the 51 gates add 1,570 um2 (30.8 um2 each). The release 1.2 database held
1,512,466 um2 of cells and macros in a core of 2,796,281 um2 (54.09%). The
outline is kept, so release 1.3 is expected at about 52.6% before the gates'
subtrees add leaf buffers. The synthesis of the release 1.3 RTL, without ABC
buffers, is 37,600 um2 smaller than that of release 1.2, which gives 52.7%.
A smaller outline is a job of its own (CG-3).

Power grid
----------

The grid uses Metal5 horizontally and TopMetal1 vertically. TopMetal1 carries
VDD and VSS strap pairs of 10 um at a pitch of W/36, so that three pairs line up
with the block pins at W/6, W/2 and 5W/6 on the north and south edges, where the
chip's TopMetal2 straps cross. The six straps that carry the pins are widened
outwards to 20 um, since most of each rail's current runs in them (run record IR
maps against sign-off, supply taps and the hot-spot grid). Each rail has exactly those six pins. Metal5
straps of 2 um at a 30 um pitch cross every SRAM and reach its VDD!, VDDARRAY!
and VSS! pins on Metal4, with VDDARRAY! on VDD. In the logic bands Metal5 is kept
sparse (a pair every 40 rows), because the bank buses need those tracks, and
Metal1 follows the cell rails. The drop budget is 1.6% at the power virus's own
power (2% at 1.25 times that load). The release run measured 0.61%.
