Interface specification
=======================

The burst phase estimator (``bpe``) takes QPSK bursts from the timing-recovery
front end, estimates each burst's carrier phase trajectory without pilots, and
sends derotated LLRs to the turbo decoder. The decoder's a-posteriori LLRs (APP)
come back and refine the trajectory for the next pass. This document gives
everything that can be seen at the ports and registers, with exact arithmetic,
so that a testbench and a reference model can be written from it alone.

All values are two's complement unless they are called unsigned. ``>>>`` is an
arithmetic right shift (rounds towards minus infinity), ``wrap16(x)`` is ``x``
modulo 2^16 read as a signed 16-bit number, and phases are unsigned 16-bit
fractions of a turn (0x4000 is 90 degrees).

Ports
-----

Every stream port is registered at the block's edge. ``clk`` is 133 MHz
(7.5 ns). ``csr_clk`` runs at 25 MHz (40 ns) or slower, asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_axis_sym_tdata``
     - in
     - 64
     - clk
     - four symbols a beat
   * - ``s_axis_sym_tuser``
     - in
     - 17
     - clk
     - burst tag in bits 7:0, carrier tag in bits 15:8, ``FIRST`` in bit 16,
       which is set on a burst's first beat only
   * - ``s_axis_sym_tvalid``, ``_tready``, ``_tlast``
     - in, out, in
     - 1
     - clk
     - AXI4-Stream handshake, TLAST on a burst's last beat
   * - ``m_axis_llr_tdata``
     - out
     - 48
     - clk
     - eight 6-bit LLRs a beat
   * - ``m_axis_llr_tuser``
     - out
     - 13
     - clk
     - burst tag in bits 7:0, pass in bits 10:8, slot in bits 12:11
   * - ``m_axis_llr_tvalid``, ``_tready``, ``_tlast``
     - out, in, out
     - 1
     - clk
     - AXI4-Stream handshake, TLAST on the pass's last beat
   * - ``s_axis_app_tdata``
     - in
     - 48
     - clk
     - eight 6-bit APP LLRs a beat, same layout as the LLR beat
   * - ``s_axis_app_tuser``
     - in
     - 13
     - clk
     - the TUSER of the LLR pass that the beat answers
   * - ``s_axis_app_tvalid``, ``_tready``, ``_tlast``
     - in, out, in
     - 1
     - clk
     - AXI4-Stream handshake, TLAST on the pass's last beat
   * - ``csr_clk``
     - in
     - 1
     -
     - register-port clock
   * - ``csr_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``csr_req``, ``csr_we``
     - in
     - 1
     - csr_clk
     - four-phase request, write enable
   * - ``csr_addr``
     - in
     - 8
     - csr_clk
     - register index
   * - ``csr_wdata``
     - in
     - 32
     - csr_clk
     - write data
   * - ``csr_ack``
     - out
     - 1
     - csr_clk
     - four-phase acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - csr_clk
     - read data, valid while ``csr_ack`` is high
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - scan test controls, held low in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     -
     - scan chains (eight on ``clk``, one on ``csr_clk``)

Scan and clock gates
~~~~~~~~~~~~~~~~~~~~

Register groups are clock-gated inside the block to save power, with 52 gates
from release 1.3. A gate is open in every cycle in which one of its registers
can change, so the gates change nothing at any port or register. Every gate's test enable is ``scan_en``, so with
``scan_en`` high every gate is open and the chains shift on every clock edge.
With ``scan_en`` low, in capture and during memory BIST, each gate follows its
enable as in operation.

Stream formats
--------------

Symbol ``j`` of a symbol beat (``j`` = 0 to 3) is burst symbol ``4b + j`` of
beat ``b``. Its in-phase part ``I`` is ``tdata[16j+7:16j]`` and its quadrature
part ``Q`` is ``tdata[16j+15:16j+8]``, both signed 8-bit numbers. Every burst is
a whole number of beats.

The block is built with ``LANES`` lanes, a constant of the RTL package that
takes the value 4 or 2 and is set to 2 in this release (the design plan gives the
reason). The LLR stream carries ``LANES`` symbols a beat. For the symbol in
position ``j`` of an LLR beat, ``tdata[12j+5:12j]`` is the LLR of the in-phase
bit and ``tdata[12j+11:12j+6]`` the LLR of the quadrature bit, each in -31 to
31. A positive LLR stands for a positive component. Positions beyond ``LANES``
are zero.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - LLR beats a burst beat
     - LLR beat
     - Positions 0, 1, 2, 3
   * - 4
     - 1
     - ``b``
     - symbols ``4b``, ``4b + 1``, ``4b + 2``, ``4b + 3``
   * - 2
     - 2
     - ``2b + h``, ``h`` = 0 or 1
     - symbols ``4b + h``, ``4b + 2 + h``, zero, zero

An APP beat has the same layout as the LLR beat that it answers, and its LLRs
may take the whole 6-bit range (-32 to 31).

Burst acceptance and slots
--------------------------

The block holds three bursts, one a slot. A burst opens on a beat with
``FIRST`` set, which gives its burst and carrier tags, and ends on its TLAST
beat. ``FIRST`` is read only outside a burst, so a beat with ``FIRST`` inside a
burst is taken as one of its beats. The writer fills the lowest-numbered
slot that is free after the edge that accepts the burst's ``FIRST`` beat. A burst is accepted when its TLAST beat is accepted. At that moment
the slot latches the window half-width ``h`` (register ``WINDOW``) and the pass
count ``N`` (register ``PASSES``), so a register write takes effect from the
next burst accepted after it. A write in the same cycle as the TLAST beat is not
seen by that burst.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - 4 to 256 beats
     - accepted and processed
   * - fewer than 4 beats (a runt)
     - dropped, slot freed, ``ERRORS.RUNT`` counts it, no report
   * - more than 256 beats
     - the first 256 are kept, the rest are accepted and dropped until TLAST,
       ``ERRORS.OVERRUN`` counts it, and the report carries ``OVERRUN``
   * - beats without ``FIRST`` outside a burst
     - accepted and dropped, no slot is used and no report is made.
       ``FRAGMENTS`` counts each run of such beats once, a run being ended by
       a TLAST beat or by a beat with ``FIRST``

``s_axis_sym_tready`` is high when ``CONTROL.INPUT_ENABLE`` is set, the writer
has a slot (the one it fills, or a free one), memory BIST is not running and the
``clk`` domain is out of reset. ``s_axis_sym_tready`` is registered, so it stays
high for one cycle after the TLAST beat that takes the last free slot. A beat
accepted then waits in the input register until a slot is freed. Clearing
``INPUT_ENABLE`` in the middle of a burst pauses it. A beat that is dropped for lack of ``FIRST`` waits for
``s_axis_sym_tready`` in the same way. The first 16 symbols of every burst are
the preamble (below), so the shortest burst of 4 beats is the preamble alone.

The front end is not reset with ``rst_n``. When ``rst_n`` cuts a burst short,
the front end holds the beat that it was offering until
``s_axis_sym_tready`` rises and then sends the rest of that burst, which has no
``FIRST``. Those beats are dropped up to their TLAST, and the next burst is
accepted whole. A burst whose first beat is offered across the release of
``rst_n`` is accepted whole.

Passes and schedule
-------------------

Each accepted burst gets one fourth-power pass (pass 0) and then ``N``
code-aided passes (passes 1 to ``N``). A pass is one sweep of the lanes over
the burst, ``LANES`` symbols a cycle, so a pass over ``B`` burst beats takes
``P = 4B / LANES`` read cycles (512 for a 256-beat burst with two lanes). Two
bursts are in flight at a time, and the lanes alternate between them. A burst
is in flight from the edge that starts its pass 1 until the edge that frees
its slot. A third accepted burst may run its pass 0 meanwhile.

Pass 0 builds trajectory 1. Pass ``k`` of 1 or more sends ``P`` LLR beats,
derotated by trajectory ``k``, with TUSER = {slot, k, burst tag}, and builds
nothing. The APP of pass ``k`` builds trajectory ``k + 1`` as its beats arrive
(below), and pass ``k + 1`` uses it. So every pass after the first sees a
trajectory refined by the decoder's answer to the pass before it.

A pass starts only when:

* the lanes have issued every read of the previous pass,
* for pass 1, fewer than two other bursts are in flight,
* the first three phases of its trajectory (all of them if ``M`` is less than
  three) are written in the phase memory,
* for pass ``k`` of 2 or more, the APP of pass ``k - 1`` of this burst has
  closed (TLAST, or the watchdog).

A pass may start before the last phases of its trajectory are written. Its
reads then wait until the phases that they need are written, so a short burst
with a long window simply sweeps more slowly. When more than one burst is
ready, the one accepted first goes first.

The LLR latency is 9 cycles: a code-aided pass that starts on edge ``s``
(Watchdog) puts its first LLR beat on ``m_axis_llr_tdata`` with
``m_axis_llr_tvalid`` high on edge ``s + 9``, when no beat of an earlier pass
waits in the output FIFO on edge ``s``, ``m_axis_llr_tready`` is high from edge
``s`` on and the pass does not wait for phases. Beats of the previous pass still
in the FIFO after back-pressure leave first, one a cycle. The output FIFO holds
16 beats and the lanes read on its credits, so back-pressure never stalls a read
already issued, and a pass without back-pressure takes exactly ``P`` read
cycles.

The first LLR beat of a burst's next pass leaves at most 11 cycles after the
APP TLAST of its previous pass is accepted, when that TLAST came on beat ``P``,
the lanes are idle, ``m_axis_llr_tready`` is high and the burst has at least
``4h + 35`` beats (``4h + 50`` with four lanes). A shorter burst's next pass
waits until the first phases of its new trajectory are written, at most
``43 + 2h`` cycles after the TLAST (57 with ``h`` = 7). After an early TLAST
the next pass may wait for the phases that the missing beats still have to
give. The decoder keeps pace when it
returns APP beat ``j`` of a pass no more than ``L`` cycles after it accepted LLR
beat ``j``. A turbo decoder needs the whole codeword first, so ``L`` is at
least ``P``. With a gap of ``g`` cycles between passes, ``L = P - 10 + 2g``, and
a 256-beat burst with ``N = 4`` takes at most ``5 (P + g)`` cycles. The
throughput goal of 1,400 cycles a burst is normalized to four lanes (burst
cycles times ``LANES / 4``), so it holds for ``g`` up to 24 with four lanes and
up to 48 with two, that is ``L`` up to ``P + 38`` or ``P + 86``. The
fourth-power pass of a newly accepted burst fills part of each wait, so the
measured figure is lower. A slower decoder
only stretches the gap. The decoder must not make the LLR stream wait for its
own APP stream to be accepted.

Arithmetic
----------

Fourth-power pass
~~~~~~~~~~~~~~~~~

For each symbol (``I``, ``Q``):

.. code-block:: text

   a  = I*I - Q*Q               b  = 2*I*Q
   a2 = a >>> 7                 b2 = b >>> 7
   c  = a2*a2 - b2*b2           d  = 2*a2*b2
   x  = -(c >>> 6)              y  = -(d >>> 6)

(``x``, ``y``) is -z^4 scaled, so QPSK's 45 degree offset cancels. Sub-block
``m`` holds symbols ``16m`` to ``16m + 15``, and a burst of ``B`` beats has
``M = ceil(B / 4)`` sub-blocks, the last of which may hold 4, 8 or 12 symbols.
The sub-block sum ``S_m`` adds (``x``, ``y``) of its symbols. Window ``m`` adds
the sub-block sums ``S_j`` for ``j`` from ``max(0, m - h)`` to
``min(M - 1, m + h)``. Its angle is ``phi_m = angle(W_m)`` (below).

The preamble sum uses the 16 preamble symbols ``p_n``. Symbol ``n`` takes bits
``2n+1:2n`` of the constant 0x9C6B2D17 as ``q_n``, and ``q_n`` = 0, 1, 2, 3 gives
(``u_n``, ``v_n``) = (1, 1), (-1, 1), (-1, -1), (1, -1), that is 45, 135, 225
and 315 degrees. The sum is

.. code-block:: text

   C = sum over n = 0..15 of ( u_n*I_n + v_n*Q_n ,  u_n*Q_n - v_n*I_n )
   psi = angle(C)

Trajectory 1 unwraps the quarter-angles from sub-block 0, whose quarter-turn the
preamble fixes:

.. code-block:: text

   base    = phi_0 >> 2                              (unsigned, below 0x4000)
   k       = ((((psi - base) mod 2^16) + 0x2000) >> 14) mod 4
   theta_0 = (base + 0x4000*k) mod 2^16
   theta_m = (theta_(m-1) + (wrap16(phi_m - 4*theta_(m-1)) >>> 2)) mod 2^16

Code-aided trajectories
~~~~~~~~~~~~~~~~~~~~~~~

Each APP beat of pass ``k`` that is accepted and matched (APP matching, below)
gives the soft symbols (``SI``, ``SQ``) of the symbols in its positions. Each is
multiplied with the conjugate of the received symbol (``I``, ``Q``) at the same
position:

.. code-block:: text

   x = (I*SI + Q*SQ) >>> 6      y = (Q*SI - I*SQ) >>> 6

Positions whose APP beat never arrives (TLAST before beat ``P``) count as
``SI = SQ = 0``, so every sub-block of the burst is still formed. Extra beats
after beat ``P`` add nothing. Sub-block sums and windows are formed as in
pass 0 over all ``M`` sub-blocks, and ``theta_m = angle(W_m)`` with no
unwrapping gives trajectory ``k + 1``, which overwrites trajectory ``k`` in
place.

Residual
~~~~~~~~

The sweep of the last pass ``N``, when ``N`` is 2 or more, measures how far its
LLRs still turn from the stored soft symbols. For symbol ``n``, ``LLR_I`` and
``LLR_Q`` are as sent in pass ``N``, and (``SI``, ``SQ``) is the soft symbol
stored for it when pass ``N`` starts (Soft symbols, below), which is that of
APP ``N - 1`` unless that APP closed before reaching it:

.. code-block:: text

   rx_n = (LLR_I*SI + LLR_Q*SQ) >>> 4      ry_n = (LLR_Q*SI - LLR_I*SQ) >>> 4
   R    = sum over every symbol n of the burst of (rx_n, ry_n)
   residual = |wrap16(angle(R))|

Each term lies in -496 to 496, so ``R`` fits the angle unit's 20 signed bits
for 1,024 symbols. The residual is 0 when ``N = 1``.

Angle
~~~~~

``angle(X, Y)`` takes integers that fit in 20 signed bits and runs a vectoring
CORDIC on 22-bit signed values with a 16-bit angle accumulator:

.. code-block:: text

   if X < 0:  x, y, z = -X, -Y, 0x8000   else:  x, y, z = X, Y, 0
   for i in 0..13:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + T[i]
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - T[i]
   angle = z mod 2^16

with ``T`` = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1
(``round(65536 * atan(2^-i) / (2*pi))``).

Interpolation and derotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Phase ``p_m`` belongs to the centre of sub-block ``m`` (symbol ``16m + 7.5``).
Symbol ``n`` with ``m = n >> 4`` and ``r = n mod 16`` takes:

.. code-block:: text

   r < 8:   lo = m - 1,  hi = m,      t = 2r + 17
   r >= 8:  lo = m,      hi = m + 1,  t = 2r - 15
   lo < 0:       phase = p_0
   hi > M - 1:   phase = p_(M-1)
   otherwise:    phase = (p_lo + ((wrap16(p_hi - p_lo) * t) >>> 5)) mod 2^16

so reads never leave the slot's ``M`` phases. The phase indexes a sine table:

.. code-block:: text

   idx = ((phase + 32) mod 2^16) >> 6        quadrant = idx >> 8,  r = idx mod 256
   S[r] = round(127 * sin(2*pi*r/1024)),  r = 0..256
   quadrant 0: (C, N) = ( S[256-r],  S[r])
   quadrant 1: (C, N) = (-S[r],      S[256-r])
   quadrant 2: (C, N) = (-S[256-r], -S[r])
   quadrant 3: (C, N) = ( S[r],     -S[256-r])
   YI = I*C + Q*N       YQ = Q*C - I*N
   LLR_I = clamp(YI >>> LLR_SHIFT, -31, 31)    LLR_Q = clamp(YQ >>> LLR_SHIFT, -31, 31)

Rounding in the tables is to the nearest integer, halves away from zero.

Soft symbols
~~~~~~~~~~~~

Each APP LLR ``A`` (-32 to 31) maps to ``round(127 * tanh(A / 8))``, so an APP
beat gives the soft symbols (``SI``, ``SQ``) of the symbols in its positions. They are
stored with the same word layout as the received symbols. After power-up, BIST
and ``rst_n`` the soft symbols are undefined until an APP writes them.

Report
~~~~~~

The burst's report is pushed once the APP of pass ``N`` has closed and
trajectory ``N + 1`` is complete. Its final phase is ``theta_(M-1)`` of
trajectory ``N + 1``, its residual is that of the last sweep (above), and its
``LENGTH`` flag covers the APP of passes 1 to ``N``.

With the lanes and the angle unit otherwise idle, the report queue takes the
report ``34 + 2h`` cycles after the edge that accepts the APP TLAST of pass
``N`` on beat ``P``, and ``P - j`` cycles later still after an early TLAST on
beat ``j`` (counted from 1), because the missing positions are correlated one
a cycle. A beat's wait in the APP input register adds to this, and so does each
fourth-power window of another burst that the angle unit takes first. When a
watchdog fires, the queue takes the abandonment report two edges after the
edge that abandons the pass, or one edge later for each report taken ahead of
it, so at most four edges after it. The slot is freed on the edge on which the
queue takes the report, or after the last read of a pass still being swept if
that comes later.

APP matching
------------

Each burst in flight has at most one APP pass open: pass ``k`` opens when it
starts and closes on its TLAST beat. An APP beat is accepted and written into the
burst's soft symbols when its TUSER equals {slot, k, burst tag} of an open pass;
APP beat ``j`` of the pass gives the soft symbols of the symbols that LLR beat
``j`` carried. Beats 0 to ``P - 1`` are also correlated on arrival (Code-aided
trajectories).

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - TUSER matches no open pass
     - beat dropped, ``ERRORS.UNMATCHED`` counts it
   * - TLAST before beat ``P``
     - the pass closes, later soft symbols keep their old values, the missing
       beats count as zero in the trajectory, ``ERRORS.LENGTH`` counts it and
       the report carries ``LENGTH``
   * - more than ``P`` beats, before TLAST
     - the extra beats are dropped, ``ERRORS.LENGTH`` counts the pass once and
       the report carries ``LENGTH``
   * - no matching beat for 128 x (``T`` + 1) cycles while a pass is open
       (4,096 after reset, Watchdog below)
     - the burst is abandoned and builds nothing further. ``ERRORS.ABANDONED``
       counts it, and a report with ``ABANDONED``, phase 0, residual 0xFFFF,
       and the burst's ``OVERRUN`` and the ``LENGTH`` of its passes so far is
       pushed. A pass still being swept is sent to its end, and the slot is
       freed after its last read

``s_axis_app_tready`` is low while the ``clk`` domain is in reset and while the
beat in the APP input register must wait. A matched beat waits while the lanes
sweep its burst, whose symbol and soft banks they are reading. A matched beat
that is to be correlated (beats 0 to ``P - 1`` of its pass) also waits while:

* the APP of another pass is being correlated, that is from its first beat
  until its beat ``P - 1``, its TLAST or its abandonment,
* the zeros that stand for the missing beats of an early TLAST are being
  correlated, one position a cycle,
* for 16 cycles after the last position of a correlated pass, while its last
  windows are formed.

After a beat that must wait, the block accepts one more beat and then holds
``s_axis_app_tready`` low until the waiting beat moves on. After beat ``P - 1``
of a correlated pass is accepted on edge ``X``, beats to be correlated that are
accepted on edges ``X + 1`` to ``X + 16`` wait, and the next beat is accepted
on edge ``X + 19`` at the earliest, with either lane count.

Each pass's beats must therefore come back in order, and the decoder must
return one pass's APP before it starts the next pass's APP. A decoder that needs
the whole codeword first (``L`` of ``P`` or more) never meets the first case.
While a beat waits in the input register, the watchdog of its own pass is held
at zero, so only the pass that has stopped sending is abandoned. The APP of
pass ``N`` is matched and counted like the others, and the slot is freed once
that pass has closed and the burst's report is pushed.

Watchdog
~~~~~~~~

Each open APP pass has a watchdog that counts ``clk`` cycles and abandons the
pass when the count reaches the limit of 128 x (``T`` + 1) cycles, where ``T``
is the value of ``APP_TIMEOUT`` (128 to 4,096 cycles). The count restarts on the
edge that starts the pass and on the second edge after each matching beat is
accepted, and it stays at zero while a matched beat waits in the APP input
register. A pass that starts on edge ``s`` is therefore abandoned on edge
``s + 128 (T + 1)`` unless a matching beat is accepted on edge
``s + 128 (T + 1) - 2`` or earlier. After a matching beat accepted on edge
``X``, the next one is due by edge ``X + 128 (T + 1)``, so beats that come at
most 128 x (``T`` + 1) cycles apart keep the pass open. Note that a beat
accepted on the last of those edges must be taken at once: if it has to wait in
the APP input register, the count is not held in time and the pass is
abandoned.

The count is compared in every cycle with the limit that ``APP_TIMEOUT`` holds
in that cycle, and a pass fires when its count reaches or passes the limit. A
write that lowers the limit to or below a running count therefore abandons that
pass on the first edge after the write, and a count never wraps. When more than
one pass fires in the same cycle, the lowest-numbered slot is abandoned first
and the others follow one slot a cycle.

The first read of a code-aided pass loads its address 2 cycles after the pass
starts, unless it waits for phases (below), and its first LLR beat is on
``m_axis_llr_tdata`` 7 cycles later. A decoder that keeps pace with latency
``L`` (Passes and schedule) and holds ``m_axis_llr_tready`` low for at most
``H`` cycles while that beat waits returns APP beat 0 on edge
``s + L + H + 10`` at the latest. The smallest safe value is therefore

.. code-block:: text

   T = ceil((L + H + 12) / 128) - 1

For example, ``L = 598`` (``P + 86`` for ``P = 512``) with ``H = 40`` needs
650 cycles, so ``T`` = 5 (768 cycles) is safe and ``T`` = 4 (640 cycles)
abandons the pass. The first read also waits until five phases of the pass's
trajectory are written (all of them if ``M`` is 5 or less), and that wait adds
to ``H``. It occurs in short bursts only.

The rule assumes that ``L`` is the latency at which APP beat 0 actually comes
back, counted from LLR beat 0. A decoder that answers in fewer than ``P`` cycles
can be held up by the block itself, because APP beats of one burst queue behind
the other burst's sweep. In the testbench, a decoder of ``L = 32`` under heavy
back-pressure returned APP beat 0 about 450 cycles after LLR beat 0, and
``T`` = 0 abandoned the burst. For such a decoder, set ``T`` from the return
time measured under the traffic expected, not from the decoder's own latency.
When a pass is abandoned, a beat accepted on its last allowed edge that has to
wait is dropped and counted in ``ERRORS.UNMATCHED`` with the pass's later beats
when it leaves the input register after the abandonment. One that leaves it on
the edge before, after a wait of one cycle, is lost with the burst and not
counted.

Registers
---------

``csr_addr`` is a register index. Unlisted indexes read as 0 and ignore writes.
Bits outside the listed fields read 0 and ignore writes.
RW fields keep written values, W1C bits clear where a 1 is written, and RC
registers change on a read.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x42504531
     - block identity
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0 ``INPUT_ENABLE``
   * - 0x02
     - ``WINDOW``
     - RW
     - 2
     - bits 2:0 window half-width ``h`` (a window spans ``2h + 1`` sub-blocks)
   * - 0x03
     - ``PASSES``
     - RW
     - 4
     - bits 2:0 code-aided passes ``N``; a write of 0 stores 1 and a write of 7
       stores 6
   * - 0x04
     - ``LLR_SHIFT``
     - RW
     - 8
     - bits 3:0 LLR scale shift, read when a pass starts
   * - 0x05
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``BIST_BUSY``, bit 1 ``BIST_DONE`` (W1C), bit 2 ``BIST_REFUSED``
       (W1C), bit 3 ``REPORT_VALID``, bit 4 ``REPORT_LOST`` (W1C), bits 7:5 slot
       busy, one a slot, from the burst's ``FIRST`` beat until the slot is
       freed
   * - 0x06
     - ``REPORT_HEAD``
     - RO
     - 0
     - head of the report queue, not popped: bits 7:0 burst tag, bits 15:8
       carrier tag, bit 16 ``OVERRUN``, bit 17 ``LENGTH``, bit 18
       ``ABANDONED``, bit 31 valid; 0 when the queue is empty
   * - 0x07
     - ``REPORT_POP``
     - RC
     - 0
     - bits 31:16 final phase, bits 15:0 residual of the head, which the read
       pops; 0 and no pop when the queue is empty
   * - 0x08
     - ``BURSTS``
     - RO
     - 0
     - bits 15:0 reports pushed, wrapping
   * - 0x09
     - ``ERRORS``
     - RO, a write clears
     - 0
     - saturating 8-bit counts: bits 7:0 ``RUNT``, 15:8 ``OVERRUN``, 23:16
       ``UNMATCHED``, 31:24 ``ABANDONED``
   * - 0x0A
     - ``LENGTH_ERRORS``
     - RO, a write clears
     - 0
     - bits 7:0 saturating count of APP length errors
   * - 0x0B
     - ``BIST_START``
     - WO
     -
     - a write with bit 0 set requests memory BIST
   * - 0x0C
     - ``BIST_RESULT``
     - RO
     - 0
     - bits 12:0 fail flag of SRAM 0 to 12, valid once ``BIST_DONE`` is set
   * - 0x0D
     - ``FRAGMENTS``
     - RO, a write clears
     - 0
     - bits 7:0 saturating count of runs of symbol beats dropped for lack of
       ``FIRST``
   * - 0x0E
     - ``APP_TIMEOUT``
     - RW
     - 31
     - bits 4:0 watchdog setting ``T``, a limit of 128 x (``T`` + 1) cycles
       (Watchdog). From release 1.2. Release 1.1 reads 0 at 0x0E and ignores
       writes.

SRAM ``4s`` and ``4s + 1`` are the symbol banks S0 and S1 of slot ``s``, SRAM
``4s + 2`` and ``4s + 3`` its soft banks F0 and F1, and SRAM 12 the window-phase
memory.

The report queue holds four reports. A host reads ``REPORT_HEAD`` and then
``REPORT_POP``, so one entry is read whole however far apart the two reads are.
A report pushed while the queue is full is lost and sets ``REPORT_LOST``, except
when a pop of the same cycle makes room.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests in one ``clk`` cycle
     - Outcome
   * - a W1C write and the event that sets the bit
     - the bit stays set
   * - a write to ``ERRORS``, ``LENGTH_ERRORS`` or ``FRAGMENTS`` and a counted
       event
     - the count restarts at 1
   * - a ``REPORT_POP`` read and a push into an empty queue
     - the read returns 0 and the new report stays
   * - a ``REPORT_POP`` read and a push into a full queue
     - the head is popped and the new report is kept
   * - a ``WINDOW`` or ``PASSES`` write and a burst's TLAST
     - the burst latches the old value
   * - a ``BIST_START`` write while BIST is running
     - ignored
   * - an ``APP_TIMEOUT`` write and a watchdog firing
     - the firing of that cycle is judged on the old value, so the pass is
       abandoned even when the new limit is higher. The new value applies from
       the next cycle
   * - a lane read and an angle-unit write of the phase memory
     - the read goes first and the write waits
   * - a lane read of a phase that is not yet written
     - the read waits until it is written
   * - an APP beat for the burst being swept
     - held in the APP input register until the sweep ends
   * - an APP beat for a pass while another pass's APP is being correlated
     - held in the APP input register until that correlation ends

Memory BIST
-----------

A ``BIST_START`` write is granted when ``CONTROL.INPUT_ENABLE`` is clear, every
slot is free and the writer is not inside a burst. Otherwise ``BIST_REFUSED`` is
set and nothing else changes. A granted BIST sets ``BIST_BUSY``, switches all 13
SRAMs to their BIST ports with every memory enable low for one cycle before and
after the switch, and runs March C- on all of them at once:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0), with solid
all-zero and all-one words. Each SRAM's fail flag is set by any mismatch. At the
end ``BIST_BUSY`` clears and ``BIST_DONE`` is set. A grant clears ``BIST_RESULT``
and leaves ``BIST_DONE`` set, so clear ``BIST_DONE`` before a new start. BIST
takes about 2,600 cycles. It leaves the memories' contents undefined, which is harmless because
every slot is free. An ``rst_n`` during the March stops it with every memory
enable low and clears the results.

Register port
-------------

An access is a four-phase handshake on ``csr_clk``. The host sets ``csr_addr``,
``csr_we`` and ``csr_wdata`` and then raises ``csr_req``, and holds them until
``csr_ack`` rises. The block performs the access in the ``clk`` domain exactly
once, then raises ``csr_ack`` with ``csr_rdata`` valid (for a write,
``csr_rdata`` is 0). The host then drops ``csr_req``, and the block drops
``csr_ack``. ``csr_rdata`` is loaded only when the acknowledge returns from the
``clk`` domain. An access takes about eight ``csr_clk`` cycles.

Resets
------

Both resets assert asynchronously and release through two-flop synchronizers,
which ``test_mode`` bypasses.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What it keeps
   * - ``rst_n`` alone
     - 4 ``clk`` cycles (30 ns)
     - slots, passes, streams, FIFOs, APP matching, report queue, counters,
       registers (to their reset values), BIST
     - the register-port handshake and the read data in flight
   * - ``csr_rst_n`` alone
     - 4 ``csr_clk`` cycles (160 ns)
     - the register-port handshake on both sides and ``csr_rdata``
     - registers, bursts and streams
   * - both
     - 160 ns
     - everything
     -

While ``rst_n`` is asserted and for three ``clk`` cycles after it is released,
``s_axis_sym_tready`` and ``s_axis_app_tready`` are low and
``m_axis_llr_tvalid`` is low, so no transfer is accepted, and LLR beats and
bursts in flight are lost. The rest of a symbol burst cut by ``rst_n`` is
dropped, as given in Burst acceptance and slots. A register access that reaches
the ``clk`` side during that time waits and is performed once afterwards. An
access performed one ``clk`` cycle or more before ``rst_n`` asserts is
acknowledged with the data it read. One whose strobe comes less than a cycle
before the reset is performed again afterwards, because the reset reaches the
register flip-flops at slightly different times and may have split it. A read
therefore returns the register's value from before the reset or from after it.

While ``csr_rst_n`` is asserted and for three ``csr_clk`` cycles after, the
register port ignores ``csr_req`` and holds ``csr_ack`` and ``csr_rdata`` low. An
access in flight when ``csr_rst_n`` asserts is abandoned: it may or may not have
taken effect, and the host must repeat it. A request that is held high across
the release is performed once.

After ``rst_n``, the decoder should be reset too. APP beats that it still sends
for passes that no longer exist are dropped and counted as unmatched, unless the
host reuses a burst tag on the same slot before they have all arrived.
