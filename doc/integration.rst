Integration notes
=================

The block is delivered as one flat hard macro, ``bpe``, for the return-link hub
demodulator, between the timing-recovery front end and the turbo decoder. This
page gives what the chip needs around it. Port behaviour is in the interface
specification, and the sizes and margins are derived in the design plan.

Views
-----

``make final`` builds the routed database, the GDS, the netlist and the SDC
from the repository and the installed tools. The LEF abstract and a Liberty
timing model for each corner are not built yet, and the block is not signed
off (see the README for what is open).

Placement in the chip
---------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``clk``, ``rst_n`` and the symbol input, next to the timing-recovery front
       end
   * - east
     - the LLR output and the APP input, next to the turbo decoder
   * - south
     - the register port and the test pins, on Metal2 and Metal3 over the gaps
       of the south row of SRAMs
   * - north and south
     - the supply pins, on TopMetal1

Signal pins are on Metal2 and Metal3, and signals are routed on Metal1 to
Metal5. The grid uses Metal5 and TopMetal1, and TopMetal2 belongs to the chip.
Each rail (VDD and VSS) has exactly six pins on TopMetal1, three on the north
edge and three on the south edge at x = W/6, W/2 and 5W/6 of the die width
``W``, where the chip's TopMetal2 straps must cross and drop vias. Every pin of a
rail must be joined, because the static IR-drop budget assumes all six feeds.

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
     - 40 ns (25 MHz)
     - asynchronous to ``clk``

``rst_n`` and ``csr_rst_n`` are asynchronous, active low, and released inside
the block through two-flop synchronizers. Their minimum lengths and what each
one clears are in the interface specification. The chip may release them in any
order. The decoder should be reset together with ``rst_n``.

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

The decoder must return the APP of each pass in beat order and finish one
pass's APP before it starts the next. The block correlates one APP pass at a
time, and holds ``s_axis_app_tready`` low on a beat of another pass until the
pass in progress is done, so a decoder that interleaves passes stalls until
the watchdog abandons one of them.

Test
----

Scan has nine chains: ``scan_in[0]`` and ``scan_out[0]`` carry the chain on
``csr_clk``, and indices 1 to 8 the chains on ``clk``. Shift runs at 25 MHz
with ``test_mode`` and ``scan_en`` high. ``test_mode`` bypasses both reset
synchronizers and makes every SRAM transparent to scan: its capture register
loads an XOR fold of the macro's inputs. Memory BIST is run from the register
port (``BIST_START``, ``STATUS``, ``BIST_RESULT``), with the input stream held
off and every slot free.
