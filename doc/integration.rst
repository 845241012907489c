Integration notes
=================

The block is delivered as one flat hard macro, ``bpe``, for the return-link hub
demodulator, between the timing-recovery front end and the turbo decoder. This
page gives what you need to place, power, time and test it in the chip. Port
behaviour is in the interface specification, and the sizes and margins are
derived in the design plan.

Release 1.4 is the block to integrate. It has the function of release 1.3
with two more faults repaired, laid out again. What release 1.3 changed for
the chip is in the section Release 1.3, and what release 1.4 changes in the
section Release 1.4 below.

The figures on this page were measured on earlier databases, except those
that name release run J of release 1.4 (section Release 1.4 below; release
1.4 repairs record) or release run G of release 1.3 (section Release 1.3;
release 1.3 repairs record). Most come from the release run, whose database was built
by flow commit 057ee51 (RTL as at a626778), and from the views, activity and
BIST runs made on that database at commit d09ab1b. Those runs are recorded in
the section "Release database" of "Hand-off views on the freeze and release
databases". The whole sign-off of the release database has its own run record
("Release run and whole sign-off"), which gives the static drop, DRC and LVS.
Figures from the release 1.1 and 1.2 runs say so.

Views
-----

``make views`` writes every view into ``build/views/`` from the final database
(``make final``). The abstract and the two timing models are also committed
under ``views/``, and each whole sign-off run checks that the committed copies
equal the ones just built. ``make views-commit`` copies them there after a new
layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Committed
   * - layout
     - ``bpe.gds`` (a copy of ``6_final.gds``)
     - no
   * - abstract
     - ``bpe.lef``
     - ``views/bpe.lef``
   * - timing model, slow corner
     - ``bpe_slow_1p08V_125C.lib``
     - ``views/bpe_slow_1p08V_125C.lib``
   * - timing model, fast corner
     - ``bpe_fast_1p32V_m40C.lib``
     - ``views/bpe_fast_1p32V_m40C.lib``
   * - netlist
     - ``bpe.v`` (a copy of ``6_final.v``)
     - no
   * - parasitics
     - ``bpe_slow_1p08V_125C.spef``, ``bpe_fast_1p32V_m40C.spef``
     - no
   * - constraints
     - ``bpe_func.sdc``, ``bpe_shift.sdc``, ``bpe_bist.sdc``
     - no

The committed ``views/bpe.lef`` and ``views/bpe_*.lib`` are release 1.4's,
written from a development build of the repaired RTL (commit ef58a07) and
rebuilt equal by release runs I and J (release 1.4 repairs record); run J gives
the figures of the section Release 1.4. The abstract is that of release 1.3, and release 1.3's
timing models are in commit 004c429. Release 1.2
was made as an ECO on the release 1.1 database, and its abstract and models are
in commit f0cabb8 as ``views/bpe_eco.lef``, ``views/bpe_eco_slow_1p08V_125C.lib``
and ``views/bpe_eco_fast_1p32V_m40C.lib`` (for example ``git show
f0cabb8:views/bpe_eco.lef``). To rebuild an older release, check out its commit
cleanly beside the locked limits and run ``make signoff``: 79bb567 for release
1.1, f0cabb8 for release 1.2, which builds both databases, and 39b06c1 for
release 1.3.

The parasitics are the flow's own corner files where it wrote them
(``6_final_slow.spef`` and ``6_final_fast.spef``). Otherwise ``make views``
extracts them with the platform's IHP rules (``rcx_patterns.rules``), cut
resistances of 22 ohm on Cont, 20 ohm on Via1 to Via4, 4 ohm on TopVia1 and
2.2 ohm on TopVia2, and capacitance scaled by 1.12 at the slow corner and 0.88
at the fast one. The constraints are each mode's SDC as sign-off reads it,
written back by ``write_sdc`` at the slow corner, so that they no longer need
the sign-off helper script. Each port budget then refers to a named register
clock pin (``-reference_pin``) near the mean clock arrival.

Abstract and placement
----------------------

The die is 2,075.22 by 1,383.48 um. The abstract blocks Metal1 to Metal5 and
TopMetal1 over the whole die, and leaves TopMetal2 free for the chip. Signal
pins are 0.3 by 1 um shapes at the die edge, on Metal3 at the west and east
edges and alternately on Metal2 and Metal3 at the south edge. The north edge
has supply pins only. Positions are pin centres, measured along the edge from
the south-west corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position (um)
   * - west
     - ``s_axis_sym_tdata[63:32]``, ``s_axis_sym_tuser``
     - y = 144.9 to 617.8
   * - west
     - ``clk``, ``rst_n``, ``s_axis_sym_tlast``, ``_tready``, ``_tvalid``,
       ``s_axis_sym_tdata[31:0]``
     - y = 768.2 to 1,236.9
   * - east
     - ``m_axis_llr_tdata[47:24]``, ``s_axis_app_tdata[47:24]``,
       ``m_axis_llr_tuser``, ``s_axis_app_tuser``
     - y = 143.2 to 619.5
   * - east
     - ``m_axis_llr_tdata[23:0]``, ``s_axis_app_tdata[23:0]``, the handshakes of
       both decoder streams
     - y = 766.1 to 1,239.0
   * - south
     - the register port, ``csr_clk`` first and ``csr_rdata`` last, in three
       groups
     - x = 438.2 to 544.8, 984.5 to 1,090.6 and 1,530.7 to 1,565.8
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - x = 1,569.6 to 1,636.3

.. list-table::
   :header-rows: 1

   * - Edge
     - Signal pins
     - Layer
   * - west
     - 86
     - Metal3
   * - east
     - 128
     - Metal3
   * - south
     - 97
     - 50 on Metal2, 47 on Metal3
   * - north
     - 0
     - none

The west pins face the timing-recovery front end and the east pins the turbo
decoder. The three south groups lie over the gaps of the south row of SRAMs
(x = 426.7 to 556.3, 973.0 to 1,102.1 and 1,518.7 to 1,648.3 um).

Power pins and straps
---------------------

Each rail has six pins on TopMetal1, three on the north edge and three on the
south edge, 7 um either side of a sixth, a half and five sixths of the die
width (VDD to the west, VSS to the east). Each pin is a 10 by 2 um shape at the
end of a TopMetal1 tap strap that runs the full height of the block. The tap
straps are 20 um wide, twice the width of the other straps, because each one is
widened by 10 um on the side away from its partner. The pins keep the width and
position of the original 10 um strap, so each pin covers the half of its strap
next to the partner strap.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pin x range (um)
     - Pin y range (um)
   * - VDD
     - 333.865 to 343.865, 1,025.605 to 1,035.605, 1,717.345 to 1,727.345
     - 0 to 2 and 1,381.48 to 1,383.48
   * - VSS
     - 347.865 to 357.865, 1,039.605 to 1,049.605, 1,731.345 to 1,741.345
     - 0 to 2 and 1,381.48 to 1,383.48

.. list-table:: Tap straps on TopMetal1, full height
   :header-rows: 1

   * - Rail
     - Strap x range (um)
   * - VDD
     - 323.865 to 343.865, 1,015.605 to 1,035.605, 1,707.345 to 1,727.345
   * - VSS
     - 347.865 to 367.865, 1,039.605 to 1,059.605, 1,731.345 to 1,751.345

The chip's TopMetal2 VDD and VSS straps must cross the block over the pin x
ranges, one strap of the pin's net over each pin, and drop TopVia2 onto all
twelve pins. Every pin must be joined, because the block's drop is judged with
each rail fed at all six pins and nowhere else.

The block's own static drop may take 1.6% of the 1.2 V supply (19.2 mV) at the
power virus's power. The release 1.1 run measured 0.52% (6.19 mV on VSS, 6.01 mV on
VDD) at 78.1 mW, and release 1.0 0.61% (7.34 mV) at 92.2 mW. This drop adds to the drop of the chip's grid up to the pins, so
the chip's budget must leave 1.6% for the block.

.. list-table:: Power at the typical corner, 7.5 ns clock
   :header-rows: 1

   * - Test
     - Total (mW)
     - SRAMs (mW)
     - Standard cells (mW)
   * - ``test=workload``
     - 73.99
     - 7.99
     - 66.01
   * - ``test=power_virus``
     - 77.78
     - 8.71
     - 69.07

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``clk``
     - 7.5 ns (133 MHz), 40 ns in scan shift
     - core clock
   * - ``csr_clk``
     - 40 ns (25 MHz) or longer
     - asynchronous to ``clk``

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 4 ``clk`` cycles (30 ns)
   * - ``csr_rst_n``
     - 4 ``csr_clk`` cycles (160 ns)
   * - both together
     - 160 ns

Both resets are asynchronous, active low, and released inside the block through
two-flop synchronizers. What each one clears is in the interface
specification. The chip may release them in any order. The decoder should be
reset together with ``rst_n``.

Timing model
------------

Each model holds the block's arcs at one corner. Every corner is written in an
OpenROAD session of its own, with only that corner's Liberty and parasitics
loaded, because a session with both corners gives the fast model the slow
clock-to-output and so hides hold misses at the chip level.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Capacitance
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - times 1.12
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - times 0.88

The models are written in the functional mode, with ``test_mode``, ``scan_en``
and the BIST mode held at 0. They have setup and hold arcs on the inputs,
clock-to-output arcs on the outputs and the clock tree's insertion delay, all
against ``clk`` or ``csr_clk``. Scan and BIST timing is in the block's own SDC
files. Each port is characterised at the transition that the block's own
driving cell (``sg13g2_buf_2``) gives at it, with no load, so the arcs leave
out the driving cell's delay and the port load, and your constraints add both.
A faster clock edge at the chip level gives a slightly shorter insertion delay
than the models hold. The setup and hold values already contain the block's
5% early and late derates, and the reset arcs hold the block's bound on
``rst_n`` and ``csr_rst_n`` (one ``clk`` period from the pin to the
synchronizers, clock latency left out), which is pessimistic against a plain
recovery check. Derate the model instance at the chip level as any other cell,
which scales its clock-to-output arcs only.

.. list-table:: Figures of the models
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``clk`` insertion delay, min and max, rising edge (ns)
     - 1.65, 2.05
     - 0.73, 0.92
   * - ``csr_clk`` insertion delay, min and max, rising edge (ns)
     - 0.48, 0.51
     - 0.20, 0.21
   * - ``m_axis_llr_tvalid`` clock-to-output at 1 fF (ns)
     - 2.59
     - 1.08
   * - ``clk`` and ``csr_clk`` rising transition the models are written at (ps)
     - 122, 360
     - 54, 131
   * - ``clk`` pin capacitance (fF)
     - 19
     - 21
   * - ``csr_clk`` pin capacitance (fF)
     - 97
     - 82
   * - largest other input pin capacitance (fF)
     - 47 (``rst_n``)
     - 38

Every port has its own buffer inside the block, so no input other than the
clocks loads the chip with more than 47 fF (``rst_n``). The ``csr_clk`` pin is
the largest load, at 97 fF. The block's own skew check, which times the functional SDC with an
``sg13g2_buf_2`` on every input, reads ``clk`` arrivals of 1.729 to 2.136 ns at
the slow corner in release 1.1. Its ``clk`` skew is 0.407 ns at the slow corner
and 0.195 ns at the fast one. The block's internal paths are not in the
models. The release 1.1 run meets setup (+0.380 ns) and hold (+0.051 ns)
inside the block.

Timed port by port with the block's own port constraints, the models agree
with the block's flat timing within 14.3 ps at the slow corner and 12.1 ps at
the fast one, always on the pessimistic side (own checks, section Timing
models against flat timing).

Stream ports
------------

Every stream port is registered inside the block, with an input and output
budget of 3.4 ns on the symbol input and 3.75 ns on both decoder streams, against
an ``sg13g2_buf_2`` driver and a 15 fF load. The budgets count from the mean
clock arrival at the block's port registers, so the chip's clock tree must
deliver ``clk`` to the block's pin with the latency that its own port registers
see. The register port is timed on ``csr_clk`` with 16 ns each way.

The front end must set ``FIRST`` (bit 16 of ``s_axis_sym_tuser``) on the first
beat of every burst and clear it on the others. Beats outside a burst without it
are dropped, so a front end that leaves it low gets no burst accepted, and the
``FRAGMENTS`` register shows the dropped runs.

With two lanes, bits 47:24 of ``m_axis_llr_tdata`` are driven low and bits 47:24
of ``s_axis_app_tdata`` are not read. The ports keep their four-lane width so
that the decoder interface does not change with ``LANES``.

Decoder
-------

A pass over a burst of ``B`` beats sends ``P = 2B`` LLR beats with two lanes
(512 for a 256-beat burst). The decoder must follow these rules for the APP
stream:

* Return each pass's APP in beat order, with the TUSER of the LLR pass that it
  answers.
* Finish one pass's APP before starting the next. The block correlates one APP
  pass at a time and holds ``s_axis_app_tready`` low on a beat of another pass,
  so a decoder that interleaves passes stalls until the watchdog abandons one.
* Never make the LLR stream wait for its own APP stream to be accepted.
* Send a matching APP beat at least every 128 x (``T`` + 1) cycles while a pass
  is open, or the burst is abandoned. ``T`` is set in ``APP_TIMEOUT`` (release
  1.2, 4,096 cycles after reset), and the interface specification (Watchdog)
  gives the smallest safe value for a decoder's latency.

The decoder keeps pace when it returns APP beat ``j`` no more than ``L`` cycles
after it accepted LLR beat ``j``. A decoder that needs the whole codeword has
``L`` of at least ``P``. With a gap of ``g`` cycles between passes,
``L = P - 10 + 2g``, and the throughput goal holds with two lanes for ``g`` up
to 48, that is for ``L`` up to ``P + 86``.

Test
----

Scan has nine chains: ``scan_in[0]`` and ``scan_out[0]`` carry the chain on
``csr_clk`` (52 flops), and indices 1 to 8 the chains on ``clk`` (820 to 826
flops, 6,670 in all, in release 1.3). Shift runs at 25 MHz with ``test_mode``
and ``scan_en`` high, which opens every clock gate. ``test_mode`` bypasses both reset synchronizers and makes every SRAM
transparent to scan, since its capture register loads an XOR fold of the
macro's inputs. Hold ``test_mode`` and ``scan_en`` low in operation.

Memory BIST is run from the register port:

1. Clear ``CONTROL.INPUT_ENABLE`` and wait until ``STATUS`` shows no slot busy
   (bits 7:5).
2. Write 1 to ``BIST_START``.
3. Poll ``STATUS`` until ``BIST_DONE`` (bit 1) is set and ``BIST_BUSY`` (bit 0)
   is clear.
4. Read ``BIST_RESULT``. Bits 12:0 are the fail flags of SRAM 0 to 12, and 0
   means every memory passed.
5. Write 1 to ``STATUS`` bit 1 to clear ``BIST_DONE``, and set
   ``INPUT_ENABLE`` again.

On the release netlist every SRAM saw all 2,560 operations of March C- and
passed (``BIST_RESULT`` read 00000000), and ``BIST_DONE`` was read 2,602
``clk`` cycles after the ``BIST_START`` write. A start while input is enabled
or a burst is in flight sets ``BIST_REFUSED`` instead.

SRAM captures in test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``test_mode`` high and ``scan_en`` low the block runs as in operation,
except that the reset synchronizers are bypassed and every SRAM's capture
register loads a fold of the macro's pins in place of its read data. The
capture register loads on every ``clk`` edge, whether the macro reads or not.
In operation a read on the pins in cycle ``c`` is in the capture register in
cycle ``c + 2``. In test mode the capture register then holds the fold of the
pins in cycle ``c + 1``, so every read returns the fold of the pins one cycle
after the read, whatever the memory holds.

The fold is formed from the vector ``O`` of the macro's pins, bit 0 first. ``W``
is the word width, 32 for the symbol and soft banks (SRAM 0 to 11) and 16 for
the phase memory (SRAM 12), and ``O`` has ``3W + 23`` bits.

.. list-table::
   :header-rows: 1

   * - Bits of ``O``
     - Pin
   * - 0
     - ``A_MEN``
   * - 1
     - ``A_WEN``
   * - 2
     - ``A_REN``
   * - 10:3
     - ``A_ADDR[7:0]``
   * - ``W + 10``:11
     - ``A_DIN[W-1:0]``
   * - ``W + 11``
     - ``A_BIST_EN``
   * - ``W + 12``
     - ``A_BIST_MEN``
   * - ``W + 13``
     - ``A_BIST_WEN``
   * - ``W + 14``
     - ``A_BIST_REN``
   * - ``W + 22``:``W + 15``
     - ``A_BIST_ADDR[7:0]``
   * - ``2W + 22``:``W + 23``
     - ``A_BIST_DIN[W-1:0]``
   * - ``3W + 22``:``2W + 23``
     - ``A_BM[W-1:0]``, inverted

Bit ``j`` of the capture is the XOR of every bit ``i`` of ``O`` with
``i mod W = j``. Outside BIST every BIST pin is 0, after reset and after every
March, so in operation the captures are

.. code-block:: text

   F32 = ((A_DIN << 11) + (A_ADDR << 3) + (A_REN << 2) + (A_WEN << 1) + A_MEN) mod 2^32  XOR  (A_DIN >> 21)
   F16 = ((A_DIN << 11) + (A_ADDR << 3) + (A_REN << 2) + (A_WEN << 1) + A_MEN) mod 2^16  XOR  (A_DIN >> 5)

Bits 31:16 of ``F32`` are ``A_DIN[20:5]`` alone. Bit 5 of ``F16`` is
``A_ADDR[2] XOR A_DIN[10]``. These are the captures of the symbol banks and the
phase memory, whose ``A_BM`` is tied high. A soft bank writes each APP beat's
half of a word under its bit mask, so its capture is ``F32`` XOR ``NOT A_BM``
rotated left by 23 bits.

Results that follow the phase memory in test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Outside BIST the phase memory is read only by the sweeps of passes 1 to ``N``,
so in test mode it sets the LLR beats of those passes and the residual
(``REPORT_POP`` bits 15:0, for ``N`` of 2 or more). Trajectories are built from symbol bank reads and
APP beats and never from the phase memory, so the final phase depends on the
phase memory only through the APP that the decoder returns.

Each phase ``p_m`` of the interface specification (Interpolation and
derotation) is then the ``F16`` of the pins in the cycle after ``p_m`` was read.
A pass reads sub-blocks 0, 1 and 2 (each clamped to ``M - 1``) in three
consecutive cycles when it starts, and sub-block ``m + 3``, if there is one, in
the cycle after the last symbol bank read of sub-block ``m``. The phase memory's
pins are these:

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``A_MEN``, ``A_WEN``, ``A_REN``
     - ``A_ADDR``
     - ``A_DIN``
   * - lane read of sub-block ``m`` of slot ``s``
     - 1, 0, 1
     - ``64s + m``
     - value of the head entry
   * - phase write
     - 1, 1, 0
     - address of the write
     - the phase written
   * - neither
     - 0, 0, 0
     - address of the head entry
     - value of the head entry

Phase writes pass in order through an eight-entry queue, and a read goes ahead
of a waiting write. The head entry is the oldest waiting write or, with the
queue empty, the write made eight writes earlier. Before the eighth write after
``rst_n`` it is undefined.

The symbol banks are read twice for each burst beat ``b``, at ``A_ADDR = b``, for
LLR beats ``2b`` and ``2b + 1`` in that order. While ``m_axis_llr_tready`` stays
high the reads of a pass take consecutive cycles, so the first read returns the
fold of the second. With two lanes, the symbol in position ``j`` (0 or 1) of an
LLR beat comes from bank S0 for ``j = 0`` and S1 for ``j = 1``. It is bits 15:0
of that bank's ``F32`` for LLR beat ``2b`` and bits 31:16 for ``2b + 1``, with
``I`` in the low byte and ``Q`` in the high byte:

.. code-block:: text

   LLR beat 2b:      symbol = ((D_j << 11) + (b << 3) + 5) mod 2^16  XOR  (D_j >> 21)
   LLR beat 2b + 1:  symbol = D_j[20:5]

``D_0`` and ``D_1`` are bits 31:0 and 63:32 of the last ``s_axis_sym_tdata``
that the block sampled with ``s_axis_sym_tready`` high, up to the edge before
the cycle of the pins. Hold the burst's last beat on ``s_axis_sym_tdata`` after
it is accepted to keep them constant.

The simplest case to check is a burst of 4 beats (``M = 1``) with ``N = 1``,
processed alone in slot 0. Pass 1 then reads sub-block 0 three times with the
queue empty, and every symbol of the pass is derotated by

.. code-block:: text

   p = (((E mod 32) << 11) + 5)  XOR  (E >> 5)

where ``E`` is the phase written eight writes earlier. Each such burst writes
two phases, of which the second is its final phase, so when five of them run
one after another, ``E`` for the fifth is the final phase of the first, as its
``REPORT_POP`` read gave it. For example, ``E = 0x0B61`` gives ``p = 0x085E``.
Bit 5 of ``p`` moves the sine table index by one step, which changes an LLR
only where ``YI`` or ``YQ`` crosses a multiple of ``2^LLR_SHIFT``, so choose
``LLR_SHIFT`` and the held beat to make the check sensitive.

How the views were checked
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result on the release database
   * - abstract: signal pins on their edges, six TopMetal1 pins a rail, every
       routing layer blocked
     - ``make views``
     - pass (86 pins west, 128 east, 97 south, 0 north)
   * - the same check on broken copies of the abstract
     - ``make views-failures``
     - each of three broken copies fails
   * - committed abstract and models equal the rebuilt ones
     - ``signoff run signoff/bpe.toml --only rebuilt``
     - pass, 3 of 3 (in the whole sign-off run)
   * - memory BIST on the final netlist
     - ``make bist-final``
     - pass, 13 of 13
   * - memory BIST with a broken 256x16 model
     - ``make bist-final-failure``
     - SRAM 12 fails, as it should
   * - switching activity and power of both tests
     - ``make activity``
     - power virus 1.046 times the workload's standard-cell power (release 1.1,
       own power check)
   * - models against flat timing, port by port, both corners
     - ``make check-model``
     - pass, every port within 20 ps, worst 14.4 ps (third release 1.1 run);
       pass for the release 1.2 models too, worst 14.4 ps (release 1.2 run)
   * - the same check with one arc of the slow model made wrong
     - ``make check-model-failure``
     - fails on that port, as it should

The GDS and the netlist are the flow's own and are checked by
the whole sign-off of the release run, which found no DRC violation and passed
LVS with the SRAMs as black boxes.

Release 1.2
-----------

Release 1.2 adds ``APP_TIMEOUT`` (index 0x0E, bits 4:0, reset 31), which sets
the APP watchdog to 128 x (``T`` + 1) cycles (interface specification,
Watchdog). After reset the block behaves as release 1.1, cycle for cycle, so a
chip that never writes the register sees no change. To use it, set ``T`` from
your decoder's latency ``L`` and its longest hold ``H`` of
``m_axis_llr_tready`` before a pass's first beat:

.. code-block:: text

   T = ceil((L + H + 16) / 128) - 1

Release 1.3 starts its first read earlier, so there the margin is 12 cycles in
place of 16 (section Release 1.3). For a decoder that answers in fewer cycles than a pass has LLR beats, measure
the return time under the expected traffic and use it as ``L``, since the
block's own queueing can hold APP beats back (interface specification,
Watchdog).

The ports, pins, outline and abstract are unchanged (release 1.2's
``views/bpe_eco.lef`` equals release 1.1's ``views/bpe.lef``), as are the clock
tree and every release 1.1 cell's place. In the timing models, 644 of 1,244
tables moved by more than 1 ps at the slow corner and 38 at the fast corner,
because the router took up about a thousand wires again:

* ``scan_out[2]`` clock-to-output grew by 0.59 ns at the slow corner (0.23 ns
  fast), since its chain now ends on a new flop about 800 um from the port,
  behind a buffer. It is timed only in ``shift`` mode at 40 ns.
* Of the functional ports, ``csr_rdata[6]`` clock-to-output moved most, by
  60 ps at the slow corner (18 ps fast). Setup and hold values moved by 3 ps at
  most.
* The input capacitance of ``test_mode`` rose by 21 fF at the slow corner
  (16 fF fast), since its wire was routed again; every other port's moved by
  2 fF or less.

A chip that takes release 1.2 must be timed with its ``_eco`` models from
commit f0cabb8.

Release 1.3
-----------

Release 1.3 carries ``APP_TIMEOUT`` in its RTL, so the block is built by the
flow from the start and no longer patched. It has 52 clock gates, and the
census estimates that the groups it chose save 10.22 mW at the typical corner
in both workloads (design plan, Clocking). It also mends five faults of
release 1.2 that legal input could reach, so it no longer behaves as release
1.2 cycle for cycle. The interface specification gives the present behaviour.

* At most two bursts are in flight. A third burst's pass 1 waits until one of
  them frees its slot, where release 1.2 started it, so a decoder sized for two
  codewords never gets a third.
* A code-aided pass puts its first LLR beat on the port 9 cycles after it
  starts (13 in release 1.2). The first LLR beat of a next pass follows the APP
  TLAST by 11 cycles (15), APP beat 0 is due by edge ``s + L + H + 10``, and the
  smallest safe ``APP_TIMEOUT`` is ``ceil((L + H + 12) / 128) - 1``.
* With two lanes, an APP beat's soft symbols are written as it arrives, so an
  early TLAST on an even beat no longer leaves that beat unstored, and the
  residual follows the specification.
* A build with four lanes no longer loses an APP window when two windows close
  on consecutive cycles.
* The register port takes its fields and strobe off the asynchronous resets. An
  access takes four or five ``csr_clk`` edges from ``csr_req`` to ``csr_ack``
  (four in release 1.2), and neither reset can write a register that the host
  never wrote or acknowledge an access that was never made.

For chip integration:

* The ports, pins, pin order, outline and abstract are the same as in releases
  1.1 and 1.2. The floorplan and pin scripts are unchanged, and the release 1.3
  run checks the rebuilt abstract as before.
* The timing models are written again from the release 1.3 database,
  because the clock tree is built again through the new gates and every path
  is placed and routed afresh. The insertion delay and the clock-to-output
  arcs move, so time the chip again with the committed ``views/bpe_*.lib``.
* Under the power virus the block takes 69.2 mW at the typical corner
  (release run G), against the target of 70 mW, with setup slack of
  +0.430 ns and hold slack of +0.080 ns inside the block. The power
  figures elsewhere on this page are those of earlier releases.

For chip test:

* The 52 gates are ``sg13g2_slgcp_1`` cells, latch-based integrated clock gates
  whose test enable ``SCE`` is on ``scan_en`` ahead of the latch (Liberty type
  ``latch_posedge_precontrol``). With ``scan_en`` high every gate is open, so
  the chains shift as before, nine chains with ``scan_en`` and ``test_mode``
  high at 25 MHz. The chain lengths come from the release 1.3 stitching.
* In capture, with ``scan_en`` low, each gate's enable decides whether its
  flip-flops take the capture edge. Your ATPG must model the gates from their
  Liberty cell, or the patterns will expect captures that the gated flip-flops
  do not make.
* The flip-flops of the queues that are written one entry at a time are packed
  arrays now, which renames them in the netlist: the report queue
  (``u_regs.u_report_queue.entries``), the LLR queue (``u_llr_out.entry``) and
  the phase port queue (``u_datapath.u_port.entry_address`` and
  ``entry_value``). For example bit 10 of report queue entry 1,
  ``entries[1][10]``, becomes ``entries[61]``. Update any script or pattern
  that names them.
* Memory BIST is unchanged, with the same procedure, March and cycle count as
  given in the section Test.

Release 1.4
-----------

Release 1.4 mends two faults of release 1.3 that legal input could reach and
is laid out again from synthesis with the flow of release 1.3, whose ECO stage
now runs until a round finds the routes good. The ports, pins, pin order,
outline and abstract's pins are unchanged. The interface specification gives
the present behaviour.

* A burst sent right after a runt of two beats that takes the last free slot
  is kept and processed. ``s_axis_sym_tready`` falls after the one beat that
  the registered ready lets through, as for any burst that takes the last
  slot, where release 1.3 took a second beat and lost the burst.
* A register access whose strobe comes less than a ``clk`` cycle before
  ``rst_n`` is made again after the reset, so a read returns the value from
  before the reset or from after it. The handshake takes one more ``clk``
  cycle; a whole four-phase access in the register-port unit test takes 8
  ``csr_clk`` cycles at every clock phase tried, where it took 7 or 8.
* The LLR latency of 9 cycles holds when no beat of an earlier pass waits in
  the output FIFO at the pass's start. After back-pressure, beats of the
  previous pass that are still queued leave first, one a cycle.

For chip integration:

* Every path is placed and routed afresh, so time the chip again with the
  committed ``views/bpe_*.lib`` of release 1.4. The models match flat timing within
  12.3 ps at every port (release run J).
* Under the power virus the block takes 68.1 mW at the typical corner
  (``signoff`` in release run J), against the target of 70 mW, with setup
  slack of +0.425 ns and hold slack of +0.053 ns inside the block. Release
  run J signed release 1.4 off with one ``make signoff``: SIGNOFF PASS and
  every own check passing (README, Status).
