Own checks
==========

The block is signed off by the installed ``signoff`` command. Eight short scripts
of the project cover what it does not measure, and ``make signoff`` runs them
after it. Each is seen to fail on a bad input by its self-test or by ``make
check-failures``.

Netlist test checks
-------------------

Three checks of the project cover what ``signoff`` leaves out: the scan
chains, unknown outputs after reset, and the observation of the SRAM inputs in
test mode. Each exits with 0 on a pass and 1 on a fail, prints a ``PASS:`` or
``FAIL:`` line at the end, and fails when it cannot run (a missing tool, model
or netlist, an unreadable line, a time-out). Each has a self-test that breaks a
copy of the netlist with a generator in ``tests/cases`` and passes only when
the check fails on that copy for the expected reason. Work files go to
``build/checks``.

The gate-level simulations use Icarus Verilog with the kit's cell models and
the behavioural SRAM models (``FUNCTIONAL``). The kit's flip-flops switch in
zero time, so in Icarus a flip-flop behind a deeper clock-tree branch takes its
neighbour's new value on the same edge. The checks therefore simulate a copy of
the netlist in which every flip-flop is wrapped with a 0.1 ns output delay. The
netlist itself is not changed. Without the delay, chains 1, 3, 5 and 7 of the
netlist after clock-tree synthesis lost between 1 and 50 bits in the shift.
Icarus does not apply SDF to the escaped instance names of the netlist, which
rules out annotating the delay instead. The simulations are zero-delay, so they
check connection and order, not timing, which static timing analysis in the
``shift`` mode covers.

Scan shift
~~~~~~~~~~

``scripts/check_scan_shift.sh NETLIST`` traces every chain from
``scan_in[i]`` through the flip-flops' ``SCD`` pins (and any buffers or
inverters) to ``scan_out[i]``, finds each chain's clock through the clock tree
and clock gates, and fails on a branch, a loop, a chain on two clocks or a
flip-flop on no chain. It then shifts, with ``test_mode`` and ``scan_en`` high
and both resets held off, two chain lengths of a known pattern through each
chain on its own clock alone. Every bit must leave ``scan_out[i]`` after
exactly the traced length, and every chain must hold while only the other clock
runs.

``scripts/check_scan_shift.sh --selftest NETLIST`` ties low, in the middle of
chain 3, either the scan enable of one flip-flop (the shift must fail) or its
scan input (the trace must fail).

The results below are from the final netlist ``6_final.v`` of the flow, with
704 hold delay cells, fillers and antenna diodes. The nine chains were traced
and shifted in about a minute of simulation:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Bits checked
     - Result
   * - 0
     - ``csr_clk``
     - 52
     - 69
     - pass
   * - 1 to 8
     - ``clk``
     - 704 each
     - 721 each
     - pass

The netlists after clock-tree synthesis, global routing and detailed routing
gave the same lengths and passed too. Both self-test cases failed as they
should on each of them.

Reset X
~~~~~~~

``scripts/check_reset_x.sh [NETLIST]`` holds both resets for 200 ns with every
input known, releases them and, from four cycles of each clock later, samples
the control outputs at every falling clock edge: ``s_axis_sym_tready``,
``s_axis_app_tready``, ``m_axis_llr_tvalid``, ``scan_out`` and ``csr_ack``
always, ``m_axis_llr_tlast`` and ``m_axis_llr_tuser`` while
``m_axis_llr_tvalid`` is high, and ``csr_rdata`` while ``csr_ack`` is high. The
bench reads ``ID``, sends a burst of four beats and waits for the LLR pass that
follows, so that the qualified outputs are sampled too. It fails on any unknown
bit, on a wrong ``ID``, and when no LLR beat with TLAST or no acknowledge was
seen.

Without an argument the check reads the RTL. Icarus 13 cannot read it
(unpacked array parameters in ``bpe_angle`` and ``bpe_sine_table``, and a
struct assignment pattern with member names in ``bpe_datapath``), so the check
says so and simulates the synthesized netlist ``build/flow/1_2_yosys.v``
instead, which must therefore be current. With a netlist argument it
simulates that netlist.

``scripts/check_reset_x.sh --selftest [NETLIST]`` removes the reset of the
flip-flop behind ``csr_ack`` (it holds its value until a request comes) and
expects ``csr_ack`` to be reported unknown.

.. list-table::
   :header-rows: 1

   * - Design
     - Samples
     - Unknown
     - Result
   * - synthesized netlist (in place of the RTL)
     - 419
     - none
     - pass
   * - final netlist, and the netlists after clock-tree synthesis and routing
     - 419
     - ``scan_out`` in 353 samples
     - fail

The stitched netlists fail because six of the nine chains (1, 3, 5, 6, 7 and 8)
end in flip-flops without an asynchronous reset, in the datapath and the output
registers. Bits 3, 5, 6 and 8 of ``scan_out`` were unknown after the settling
time. Either every chain must end in a flip-flop with a reset, or ``scan_out``
must be gated with ``test_mode``. The self-test failed on ``csr_ack`` on every
netlist, as it should.

SRAM inputs
~~~~~~~~~~~

``scripts/check_sram_observe.py NETLIST`` propagates constants from the tie
cells and from ``test_mode`` = 1 through the kit's Liberty functions. For each
macro it takes the capture register (the flip-flops that ``A_DOUT`` reaches)
and checks that every input except ``A_CLK`` and ``A_BIST_CLK`` reaches one of
those flip-flops' ``D`` or ``SCD`` pins through combinational cells whose
inputs ``test_mode`` leaves open. Repair and hold buffers sit between the
fold's tap and the pin, so an input driven through buffers or inverters is
traced from every net up that buffer tree, and the buffers themselves are not
covered. It prints each input with the flip-flops it reaches, and fails on an
input that reaches none, reaches one only through a cell that ``test_mode``
blocks, or is held constant by ``test_mode``. Inputs driven by tie cells
(``A_BM``, ``A_BIST_BM``, ``A_DLY``) cannot be observed and are listed apart.

``scripts/check_sram_observe.py --selftest NETLIST`` cuts the fold tap of
``A_DIN[5]`` of the first macro and expects that input to fail.

On the final netlist all 13 macros passed in about 15 s, with 1,099 inputs
observed and 813 tied. The synthesized netlist and the netlists after clock-tree
synthesis and routing gave the same counts. In the self-test the cut
failed ``A_DIN[5]`` of the three F0 soft banks, which share the write data and,
after synthesis, the fold gate.

Own layout checks
-----------------

``signoff`` does not measure the block's clock skew, its utilization, the power
of the power virus against the workload, or where on the die the supply drops.
Four scripts cover these on the flow's final views and on the parasitics that
``signoff`` extracts. Each prints its figures as it runs and exits non-zero on a
failure or on anything it cannot read. ``make signoff`` builds the final
database and views of ``bpe``, runs ``signoff run signoff/bpe.toml`` on them
(``--out build/signoff``), and then runs every own check, including the scan
shift, four-state reset and SRAM observation scripts, the stricter antenna
deck, ``bist-final`` and ``activity``, each even when an earlier one failed. It
ends with a summary of every check and fails if any check failed. Each check
also has a target of its own (``make check-skew``, ``check-utilization``,
``check-power``, ``check-ir-maps``), with its log in ``build/checks``.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Measured on ``6_final.odb``
   * - clock skew, ``clk``, slow / fast
     - 0.6 ns
     - 0.799 (fails) / 0.305 ns
   * - clock skew, ``csr_clk``, slow / fast
     - 0.6 ns
     - 0.083 / 0.033 ns
   * - utilization
     - 56%
     - 54.89%
   * - standard-cell power, workload / power virus
     - virus above workload
     - 69.59 / 72.71 mW, ratio 1.045
   * - worst static drop, VDD / VSS
     - 1.6%, judged by ``signoff``
     - 18.20 / 20.40 mV in the maps (``signoff``: 0.67%)

The figures come from the freeze run's database, with the parasitics of its
whole ``signoff`` run. The run records give the details, and those of the first
database that the flow took to GDS.

Clock skew
~~~~~~~~~~

``scripts/check_skew.tcl`` loads one corner per OpenROAD session, since the
latencies of several corners mix in one session. It reads the mode's SDC
(``MODE``, default ``func``), propagates the clocks and takes
``parasitics/CORNER.spef`` from the ``signoff`` run where it exists, otherwise it
estimates parasitics from placement and says so. The SDC's derates are
removed, since they scale every latency alike. For each clock it takes the late
arrival of the rising edge at every flop's clock pin and at the ``A_CLK`` and
``A_BIST_CLK`` pins of the 13 SRAMs, and prints the earliest and latest pin and
the spread for flops, SRAM pins and both together. The spread of both together
must be at most 0.6 ns. ``report_clock_skew`` is not used, because on this kit it
read 1.1 ns where the registers' arrivals spread by 0.35 ns. A sink without
an arrival, or a register clocked on the falling edge, fails the check.

::

   ODB=build/flow/6_final.odb CORNER=slow openroad -no_init -exit scripts/check_skew.tcl

The script then lists every clock gate apart from the sinks, with the late
arrival at its ``CLK`` pin and the setup slack at its ``GATE`` pin, worst slack
first. A gate whose enable has no setup check in the mode is named on a line
of its own. Neither figure counts in the skew or in the result, since
``signoff`` judges the enables' setup with every other path. Use the list to
find a gate that is hung too early or too late on the tree, or whose enable
comes near failing. On the release 1.2 database, at the slow corner::

   Clock gates: 6
     u_datapath.u_derotation_gate.u_cell                clock 0.757 ns  enable slack 2.645 ns
     u_bist.u_clock_gate.u_cell                         clock 1.579 ns  enable slack 3.815 ns
     ...
     u_datapath.u_correlation_gate.u_cell               clock 1.218 ns  enable slack 5.504 ns

Utilization
~~~~~~~~~~~

``scripts/check_utilization.tcl`` divides the area of the standard cells and
macros by the core area and fails above 56% (``UTILIZATION_LIMIT``). Filler and
decap cells (LEF class ``CORE SPACER``) are counted apart, as they only fill what
is left.

Power virus against workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_power.sh NETLIST`` writes two-state cell models from the typical
Liberty with Yosys (the clock gate takes the project's own model), builds the
bench on the netlist with Verilator, and runs ``+test=workload`` and
``+test=power_virus`` as ``signoff``'s bench check does, with ``+period_ns``
last. ``tb/bpe_activity_tb.sv`` wraps the bench and dumps a SAIF file of each
run. The activity is read into OpenROAD on the database at the typical corner
(``typ_1p20V_25C``, the ``signoff`` power corner) with ``read_saif -scope
bpe_activity_tb/bench/dut``. Each run must pass and annotate at least 90% of the
pins. The standard-cell power (total less macros and pads) of the power virus
must exceed the workload's. Verilator inlines the bench's tasks into a few
coroutines, one of them a single C++ function of some 290,000 lines, so the
C++ files that hold the bench's initial processes are compiled without
optimization and the netlist's evaluation as Verilator sets it; the check fails
if it finds no such file. The build took 887 s with two jobs on the release
1.4 netlist, and the check 820 s in all in release run J (release 1.4 repairs
record, Release run J). The bench is reused while the netlist and bench are
unchanged.

IR maps
~~~~~~~

``scripts/ir_maps.py FOLDER`` solves the static drop of VDD and VSS with
``analyze_power_grid`` at the power virus's activity (``ACTIVITY``, left by the
power check) and writes ``ir_VDD.png`` and ``ir_VSS.png``: the worst drop in
each 10 um bin, with a colour scale and the worst drop in mV in the title. The
limit of 1.6% is judged by ``signoff``'s own IR check, so the script only
reports the figures. It fails on an activity file that annotates under 90% of
the pins, or on cells whose supply pins are on no net, which the solver would
leave out. The maps taken before any work on hot spots are kept in
``runs/ir_before``. On the final database they read 9.06 mV (VDD) and 11.90 mV
(VSS) where ``signoff``'s IR check read 7.32 and 6.89 mV at the same power, so
use them for where the drop is and ``signoff`` for how much.

Clock power split
~~~~~~~~~~~~~~~~~

``make clock-power`` runs ``scripts/clock_power.tcl``, which splits the clock
group of ``signoff``'s power check and reports how much of the block the clock
gates stop. It is an analysis for work on the clock tree, so ``make signoff``
does not run it. It reads the database (``ODB``), the typical parasitics
(``SPEF``, by default those of the ``signoff`` run), the power virus's activity
(``SAIF``) and the workload's (``WORKLOAD_SAIF``), both as left by
``check-power``, and writes its tables and CSV files to ``OUT``
(``build/checks/clock_power``). ``SPEF=placement`` estimates the parasitics
instead, for a database before routing. A run takes about a minute.

The power is found as ``signoff`` finds it, in an OpenROAD session of its own
that takes only the ports' loads and drivers from the SDC. With the SDC's
clocks, OpenSTA runs every clock pin that no annotated pin reaches at the SDC's
rate. It also carries no activity across the clock to output arcs of the SRAMs,
so that session reads copies of their Liberty files with those arcs made
combinational. The clock group holds every instance with an output that
carries a clock in the ``func`` mode. Its power is split into these parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - leaf switching
     - Nets driven by a clock cell that reach a flip-flop, SRAM or clock-gate
       clock pin, from their capacitance (pins and wire) and SAIF toggle rate
   * - upper switching
     - The other nets driven by a clock cell, which reach only buffers
   * - buffer internal
     - Internal power of the clock buffers and inverters, dummy loads included
   * - gate internal
     - Internal power of the ``sg13g2_slgcp_1`` clock gates
   * - leakage
     - Leakage of all of them

Each part is broken down by the master of the driving cell and by tree level,
which counts the clock buffers from the clock port down to the cell. A clock
gate keeps the level of its input. A dummy load is a clock cell whose output
drives nothing. The net switching is computed from the SAIF apart from the
timer, so the parts must add up to the group within 1%. The script also sums
the routed wire of the clock nets by layer, and gives for each clock gate the
flip-flops and SRAM clock pins behind it and the fraction of the time its
``GATE`` pin is high in both tests.

The script fails on a missing input, a SPEF that does not fit the database, a
SAIF that annotates under 90% of the pins, a missing report row or SAIF net, a
flip-flop that the traced tree does not reach, or parts that miss the group by
more than 1%.

On the release database it read 92.219 mW in total and 34.619 mW for the clock
group, where ``signoff`` read 92.217 and 34.619 mW. ``report_power`` with the
SDC's clocks reads 91.877 mW, because it loses the activity behind the SRAMs'
outputs, and gives the same clock group.

.. list-table:: Clock group of the release database, power virus
   :header-rows: 1

   * - Part
     - mW
     - Share
   * - leaf switching
     - 6.690
     - 19.3%
   * - upper switching
     - 5.466
     - 15.8%
   * - buffer internal
     - 22.443
     - 64.8%
   * - clock gates and leakage
     - 0.020
     - 0.1%

Of the 1,525 clock cells, 1,236 are ``sg13g2_buf_16``, and they draw 33.78 mW.
On that database the six clock gates held 1,191 of the 6,791 flip-flops (17.5%)
and none of the 26 SRAM clock pins. In the synthesis of the release 1.3 RTL, 52
gates hold 3,582 of the 6,722 flip-flops (53.3%), and still none of the SRAM
clock pins.

Power on the placed design
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make place-power`` runs the power check on the database after global
placement (``build/flow/3_place.odb``), before the clock tree exists, so that
you can judge a change of clock gates without building the tree and routing.
It writes the placed netlist, estimates the parasitics from placement, and runs
both workloads on that netlist with the power check's bench. With no tree in
the database, the clock reaches every flip-flop as an ideal clock would. The
log and activity files go to ``build/flow/place_power``. It prints the same lines as
``make check-power`` and fails in the same cases. Compare only the ratio of the
two workloads and the difference between two placements, since the absolute
figures leave out the tree and the routed wire. ``make signoff`` does not run
it.

Census of the load conditions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make census`` lists every flip-flop of the synthesized RTL by its load
condition and works out what a clock gate in front of each condition would
save. It is the analysis that chose the release 1.3 gates, and you run it
before gating more groups. It synthesizes the RTL of the working tree and reads
a routed database of the previous release with its typical parasitics, by
default ``build/flow/6_final.odb`` and ``build/views/bpe_typ_1p20V_25C.spef``.
Give another build's files as ``CENSUS_ODB`` and ``CENSUS_SPEF``. The table is
written to ``CENSUS_RECORD`` (``build/census/census.rst`` by default)::

   make census CENSUS_ODB=<build>/flow/6_final.odb \
     CENSUS_SPEF=<build>/views/bpe_typ_1p20V_25C.spef

It runs in four steps, with their logs in ``build/census``:

#. ``scripts/census/groups.py`` takes the synthesis up to the enabled
   flip-flops, before Yosys maps an enable to a multiplexer, groups the
   flip-flops by clock, enable and polarity, and writes a copy of the design
   with every enable brought out as a port.
#. ``scripts/census/duty.sh`` runs that copy under the bench in the workload
   and the power virus (Verilator), and takes each enable's duty from the SAIF.
#. ``scripts/census/power.tcl`` reads the routed database with the typical
   parasitics and gives each flip-flop its share of its leaf driver's power.
#. ``scripts/census/table.py`` adds the clock pin's power with Q held and the
   gate's own power from the typical Liberty, works out each condition's
   saving in both workloads, chooses conditions in order of the power virus
   saving until 10 mW (``--target-mw``), and writes the table.

Each step stops with a ``FAIL`` line on a missing or empty input, a bench run
that does not pass, a group whose flip-flops the database lacks, or a Liberty
cell without the expected power groups. The table step also prints whether
the workload's saving stays at least the power virus's less the virus's
present lead (3.07 mW, ``--lead-mw``), and writes ``BELOW`` when it does not,
but it does not fail on that. The method, its limits and the release 1.3
result are in the run record "Release 1.3 census of the load conditions".

Expected failures
~~~~~~~~~~~~~~~~~

``make check-failures`` shows that each check can fail. It runs the skew check
with a 0.01 ns limit, the utilization check with a 20% limit, the power check
with a ratio of 100, and the IR maps and the clock power split with
``tests/cases/foreign_activity.saif``, the activity of another design, and
prints "failed as it should" for each. It also runs the stricter antenna deck
on a small GDS that ``tests/cases/antenna_long_wire.py`` draws, and there it
must report exactly 14 violations, and it runs ``make check-model-failure``
(see below). Two checks of the flow's antenna stage must fail as well: the
port-route check on three drawn DEF cases (``tests/cases/port_route_stub.py``:
a stub at the port, a stub at the via stack, a tapered wire), and the gate
trace on the final GDS when it is offered only a pin that does not reach the
gate (``tests/cases/antenna_sinks_wrong_pin.txt``). That case gives its gate
by coordinates on an earlier layout; the release 1.4 GDS has no poly there, so
on it the trace fails for that reason and the case is counted as a miss
(release 1.4 repairs record, Release run J). The net route check must
fail on a copy of the final DEF whose trunk net ``clock_trunk_0`` is cut after
its first wire (``tests/cases/trunk_gap.py``).

Timing models against flat timing
---------------------------------

``scripts/check_model.py`` times every port of the block twice at each corner,
once flat and once through the committed model (``views/bpe_CORNER.lib``), and
fails when the two disagree. ``make check-model`` runs it, and ``make
signoff`` runs it with the other own checks. Each corner takes two sessions with
only that corner's Liberty loaded:

#. Flat. OpenROAD loads ``6_final.odb``, the corner's cell and SRAM Liberty and
   the flow's ``6_final_CORNER.spef`` as ``scripts/views_load.tcl`` does for
   the views, reads ``constraints/func.sdc`` and propagates the clocks. It
   records each clock's mean register arrival and the register pin that the
   port delays count from, with that pin's early and late arrival. For every
   port it records the slack of the worst setup and hold path from an input or
   to an output, and it writes the constraints as read.
#. Model. OpenSTA reads the cell Liberty and the model, and a wrapper netlist
   that instantiates ``bpe``, generated in ``build/checks/model``. The wrapper
   takes the constraints that the flat session wrote, without the case setting
   on the inner BIST pin. Every port delay is moved from its reference pin to
   the clock's ideal edge, since the wrapper has no register to count from.

The move uses the reference pin's own arrival, the late one for ``-max`` delays
and the early one for ``-min`` delays, added at inputs and subtracted at
outputs, because that is how OpenSTA times a ``-reference_pin``. The mean
arrival would be off by half the pin's early-to-late spread, 92 ps for ``clk``
at the slow corner. A port fails when its setup or hold slack differs by more
than 20 ps, or when it is timed on one side only. The check prints the six
worst ports of each corner and check, writes every failure to
``build/checks/model/failures.txt`` and ends with a ``PASS`` or ``FAIL`` line.
A session that stops, prints an error or a warning, or leaves a line unparsed
fails it too. Both corners take under two minutes.

The move itself was checked on the release database with the derates,
driving cells and loads taken out of both sides and out of the models' own
constraints. Every port then agreed within 0.3 ps, apart from the resets below.

``make check-model-failure`` (``scripts/check_model_failure.sh``) scales the
clock-to-output delay of ``m_axis_llr_tvalid`` in a copy of the slow model by
1.25 with ``tests/cases/model_wrong_arc.py``, and passes only when the check
fails on that port alone, by 100 ps or more. On the release 1.1 database it
failed there by -691 ps (setup) and +615 ps (hold) and nowhere else.

How the models are written
~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` times the block with the port delays, port loads and
derates of its constraints set aside. Three steps of ``make views`` make the
models agree with flat timing:

#. The model session reads the functional constraints without any
   ``set_driving_cell`` or ``set_load``. In place of each driving cell it takes
   the transition that the cell gives at that port
   (``scripts/views_slews.tcl``), so the clock tree's first stage and each
   input's first gate see the edge they see in the block, while the cell's own
   delay stays out of the arcs. The consumer adds it in front of the pin.
#. For each setup and hold arc, ``scripts/views_model.tcl`` times every
   endpoint that the input edge reaches at that clock, by its worst flat path
   with the 5% derates set. ``write_timing_model`` leaves the derates out, and
   a derate in the consumer's constraints scales only the clock-to-output arcs,
   not the check values. The arc grows by the difference between the worst
   derated requirement and the worst nominal value that the tool took, and the
   two may come from different endpoints.
#. The two resets are bounded to their synchronizers by ``set_max_delay
   -ignore_clock_latency``, and ``write_timing_model`` still takes the capture
   latency off their arcs. Each such arc gets the latency back, so that it
   holds the bound that the block is signed off with. Release 1.3 clocks the
   two flops of the ``rst_n`` synchronizer 0.10 ns apart at the slow corner
   (2.06 and 1.96 ns).
   Taken from the worst path alone, the correction then added the first flop's
   latency to the second flop's arc, and the model was 90.2 ps (slow) and
   38.3 ps (fast) pessimistic on ``rst_n`` setup. Taken over every endpoint,
   the same database passes within 18.5 ps (``make check-model`` on the
   release 1.3 hold-fix run, views of commit a3c3f61).

``scripts/model_derates.py`` adds the corrections and stops the views when a
check value has no correction or a correction meets no value
(``tests/model_derates_test.py``). Each correction is listed with its data
delay, latency and endpoint in ``build/views/bpe_CORNER.corrections``.

Result on the release 1.1 database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the models written so, ``make check-model`` passed at both corners on
the release 1.1 database (commit fae95a5, 1.6 min). Every difference is
negative, so the models are slightly pessimistic.

.. list-table:: Model slack less flat slack
   :header-rows: 1

   * - Corner and check
     - Ports compared
     - Beyond 20 ps
     - Worst ports (ps)
   * - slow, setup
     - 232
     - 0
     - ``csr_rdata[8]`` -14.3, ``scan_out[0]`` -14.2
   * - slow, hold
     - 230
     - 0
     - ``csr_addr[5]`` -14.3, ``csr_wdata[0]`` -14.1
   * - fast, setup
     - 232
     - 0
     - ``csr_rdata[8]`` -12.0, ``scan_out[0]`` -12.0
   * - fast, hold
     - 230
     - 0
     - ``csr_addr[4]`` -12.1, ``csr_we`` -12.1

The models of release 1.1 as first committed (833af7a) failed 540 port checks
at the same tolerance. Taken one at a time from both sides, the causes were
worth, as medians at the slow corner, +117 ps on input setup and hold for the
derates, -73 and +79 ps for the data inputs' driving cells counted twice,
32 ps for the clock ports' ideal edge and 36 ps on the outputs for the 15 fF
loads, which ``report_checks`` ahead of ``write_timing_model`` left in the
models. The resets read 1,514 ps (``rst_n``) and 226 ps (``csr_rst_n``)
optimistic. The run record timing models against flat timing has the tables.

Hand-off checks
---------------

Two further checks belong to the hand-off views. The abstract check runs with
``make views``, and ``make signoff`` runs memory BIST on each final netlist.

``scripts/check_abstract.py`` runs at the end of ``make views`` on
``build/views/bpe.lef``. Every signal pin must touch a die edge on Metal2 or
Metal3, VDD and VSS must each have six TopMetal1 shapes at the north and south
edges, and Metal1 to Metal5 and TopMetal1 must each be blocked over the whole
die. ``make views-failures`` breaks three copies (a pin moved off its edge, the
Metal4 obstruction removed, one VSS pin removed) and passes only when each copy
fails for its own reason.

``make bist-final`` simulates the final netlist in Icarus, with the same
delayed flip-flops as the netlist checks, under ``scripts/bist_final_tb.v``.
The bench starts BIST from the register port, polls ``STATUS`` for
``BIST_DONE`` and reads ``BIST_RESULT``. It also counts, at each SRAM's own
BIST pins, the operations of the March (2,560 for March C- on 256 words) and
the cycles in BIST mode. It fails on any fail flag, on another operation count,
on a missing ``BIST_DONE`` or when fewer than 13 results are printed. ``make
bist-final-failure`` builds the bench with bit 3 of the 256x16 model's BIST
write data stuck at 0 and passes only when SRAM 12 fails.

Antenna rule with the stricter deck
-----------------------------------

``make check-antenna-strict`` runs the kit's KLayout antenna deck on the final
GDS after rewriting it in the build folder, so that a diode counts only where
it joins the net below the gate's top metal. The kit's own deck counts a
driver that only a higher metal joins, and so passes most nets that cross an
SRAM's edge. The flow runs the same script on a probe GDS of the ECO's
database and puts a diode on each net that it flags (stricter antenna record),
so this run on the final GDS shows that those diodes suffice and that the later
routes broke no other net. ``make signoff`` runs it with the other own checks. On
the final GDS it takes about 12 minutes on one thread and 2.5 GB of memory.
You can run it on another layout with ``scripts/check_antenna_strict.sh GDS
OUTDIR [TOPCELL]``, which writes only into ``OUTDIR``.

The script prints the violations of each rule and a last line with the total.
It fails on any violation, and also on a missing GDS or deck, a rewrite that
missed one of its three edits, a KLayout error or time-out (90 minutes), a
missing or unreadable report, a report for another top cell, or a report that
lacks any of the deck's 31 rules.

``tests/cases/antenna_long_wire.py`` draws two gates of 0.2 x 0.5 um, each
with a 100 um Metal1 wire (a ratio of 500 against the limit of 200). The
first has no diode and a further Metal2 wire. The second reaches a 1 um2
diode only through a Metal2 jumper, so the kit's deck passes it. The script
must report 14 violations, Ant.b_Metal1 to Ant.b_TopMetal2 on both gates,
where the kit's deck reports 7::

      Ant.b_Metal1: 2
      ...
      Ant.b_TopMetal2: 2
    check_antenna_strict: FAIL, 14 violations in 7 of 31 rules

``tests/antenna_check_test.py`` runs the same case in ``make ci``, and also
replaces KLayout with a stand-in that crashes, writes no report, or writes a
truncated, empty or foreign one. Each of these must fail.

The release record gives no violation on the release GDS and on the freeze
run's GDS. A later rebuild of release 1.0 from the same flow files by ``make
final``, whose DEF equals the release DEF byte for byte, fails it with 66
violations on six nets, so the release record was wrong for that layout. Its
cause was not found.
Five of them are inputs of the SRAMs ``u_bank_0_s1``, ``u_bank_1_s1`` and
``u_bank_1_f1``, and one is an input of a flip-flop in ``u_app_in``. Their
ratios are 200.3, 205.5, 207.0, 209.0, 230.8 and 253.9.

Netlist ECO tools
-----------------

Release 1.2 was made as a functional ECO on the release 1.1 database. Release
1.3 carries that change in its RTL, and the netlist-patch scripts are kept as
the tools for the next functional ECO:

.. list-table::
   :header-rows: 1

   * - Script
     - Step
   * - ``scripts/eco_dump.py``
     - writes the instances, ports and nets of a database as JSON
   * - ``scripts/eco_netlist.py``
     - plans the new cells, flip-flops and reconnections from the old and new
       synthesis netlists and that dump
   * - ``scripts/eco_apply.py``
     - applies the plan to the database, places the new cells and removes the
       cells left driving nothing
   * - ``scripts/eco_verilog.tcl``
     - writes the patched netlist
   * - ``scripts/eco_proof.py``
     - proves with Yosys and ABC that every register input, clock-gate and
       SRAM input and output port of the patched netlist equals the new
       synthesis, with ``scan_en`` low, matching state elements by name

``make ci`` runs ``tests/eco_netlist_test.py`` on the planner alone and
``tests/eco_tools_test.py``, which runs the whole chain on a placed
twelve-cell database that it builds from the kit's LEF files. The proof must
pass on the patch and fail once ``tests/cases/wrong_cell.py`` has turned a
NOR3 of the patch into an OR3. The test also prints the command line and
environment variables of each step, so you can follow it for a real ECO.

``scripts/check_net_route.py DEF NET LEF...`` checks that the routed wires and
vias of a net join all of its pins, on the DEF and the cells' LEF. It joins
wires whose ends lie on each other and the two layers of each via at its point,
and reaches a pin through a wire end or via inside its shape. It handles the
orientations N, S, FN and FS and only rectangular pin shapes. Run it on every
wide-rule net after an incremental route. In the release 1.2 run it found the
trunk net in two pieces on the first routed ECO database. It passes on the
release 1.1 database, and ``make check-failures`` shows it failing on a cut
trunk.

Lockstep comparison with a reference RTL
----------------------------------------

``make lockstep`` simulates the RTL of ``design.json`` beside the RTL of a
reference commit under the bench, and compares every register of the two
designs on every cycle of every bench run. Use it for a change that must keep
the function cycle for cycle, such as the release 1.3 clock gates. A gate
enable that misses one write condition of its group can change a register long
before any port shows it. The reference is ``LOCKSTEP_REF``, by default
5014333, the release 1.2 RTL. The check is not part of ``make ci``, because it
needs the reference commit in the history of the clone.

The release 1.3 clock gates were compared this way at commit 7f817fb, the gated
RTL before the repairs of release 1.3, against 5014333, and the comparison
passed on every bench run. The repairs change the function at the ports (two
bursts in flight, the LLR latency, the soft writes at two lanes, the register
port's handshake) and add registers, so the present RTL does not match 5014333
and the comparison was not run on it. For a later change that must keep the
function, set ``LOCKSTEP_REF`` to the commit before that change.

The reference's design description and RTL are read from git into
``build/lockstep/src``, and the working tree is not touched.
``scripts/lockstep.py`` then lists the registers of both designs with Yosys
(``read_slang``, ``proc``, ``flatten`` and ``memory_collect``, without
optimization). A flip-flop or latch is named by the RTL signal at its output,
and an array that Yosys keeps as a memory with a clocked write port counts as
one register of all its words. The release 1.3 queues whose entries sit on
their own clock gates are packed arrays of flip-flops, since Yosys cannot map a
memory whose words are written on different clocks. Such an array matches the
reference's memory when it holds the same words, and is compared word by word.
The script fails, and names the register, when one design has a register that
the other lacks or holds it in other bits. It also fails when the ports differ.

The script then prefixes the modules of the design with ``dut_`` and those of
the reference with ``ref_``, together with the reference's package, so both
compile into one simulation. The design keeps ``bpe_pkg``, because the bench
reads it. The generated top is named ``bpe`` (``lockstep_top.sv``), so the
locked bench runs unchanged. It drives both designs with the bench's inputs,
gives the bench the design's outputs, and each run must still end with
``BENCH PASS``.

The top compares on every falling edge of ``clk`` and of ``csr_clk``, when the
rising edge before it has settled in both designs, flops behind clock gates
included. Each sample compares the flip-flop bits of every register, every word
of every memory and the nine outputs. The first sample with a difference ends
the run. The bench's clocks (7.5 ns, and 40 ns from 13.3 ns) never have edges at
the same time. A sample in the time step of the other clock's rising edge cannot
be ordered against it, so it fails the run (``no comparison possible``). With
``+period_ns=13.3`` the workload fails this way at 2,673.3 ns.

The SRAM arrays are not compared, because each design has its own 13 macros on
the kit's behavioural models. A write that differs shows once the word is read
back into a register. The latches inside the clock gate cells are not
registers of the RTL either, and the eight read-only tables of ``bpe_soft_map``
hold no state. ``build/lockstep/src/registers.txt`` lists every register that
is compared.

.. list-table::
   :header-rows: 1

   * - Compared, release 1.3 RTL against release 1.2
     - Registers
     - Bits
   * - flip-flop registers (Yosys ``$dff`` and ``$aldff``)
     - 494
     - 4,487
   * - memories of the reference (arrays with a clocked write), four of them
       packed arrays in release 1.3
     - 18
     - 2,954
   * - all
     - 512
     - 7,441

Yosys with ``memory_map`` after the same steps counts the same 7,441 flop bits.
On the release 1.3 RTL (commit 6db8125) all twelve runs passed against 5014333,
with these counts, in 123 s.

``scripts/lockstep.sh`` builds the simulation with Verilator (``--binary
--timing``, four threads) and keeps it in ``build/lockstep/obj`` until the
content of its sources, its flags or the Verilator version changes. The C++ is
compiled at ``-O0``, because at ``-O1`` the build took 13.4 minutes for runs
that then took 6 s together. It runs the twelve ``plusargs`` entries of
``design.json`` from the project's root with ``+period_ns=7.5`` last, as
``signoff`` does, two at a time. A run passes when the bench passes, no
difference was found, and both clocks were sampled. The target prints a line
for each run and ends with a summary::

    lockstep: PASS test=limits (69919 samples on clk, 13109 on csr_clk)
    lockstep: PASS, 12 runs, 512 registers (7441 bits) compared on every cycle against 5014333

A failing run names the register, the time, the clock cycle and both values,
and up to seven more registers and outputs that differ on the same sample
follow it. A memory is named with the index of its word::

    lockstep: FAIL test=errors: u_app_in.cooldown differs at 127920.000 ns (cycle 17056, clk low): design 5'h0, reference 5'h10
    lockstep: FAIL, 1 of 12 runs differ or fail (test=errors), 512 registers (7441 bits) compared against 5014333

The register that differs first is usually the one whose load is wrong, because
its readers can only differ a cycle later. Each run's log is
``build/lockstep/runs/N.log``, numbered as in ``design.json`` from 0.

.. list-table::
   :header-rows: 1

   * - Step of ``make lockstep``
     - Time
   * - generation (Git, two Yosys reads)
     - 2 s
   * - build
     - 71 s
   * - twelve runs, two at a time
     - 66 s
   * - all, from an empty folder / with the simulation kept
     - 140 s / 74 s

Expected lockstep failures
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lockstep-failure`` runs the lockstep on copies of the RTL in
``build/lockstep_failure``, each with one change made by
``tests/cases/lockstep_enable.py``. A case of kind ``differs`` passes only when
the lockstep fails and every register that differs first in a failing run
belongs to the changed group. The kind ``unmatched`` passes when the lockstep
refuses the design for lacking a register of the group.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Must fail on
   * - ``cooldown_fill``
     - ``cooldown`` of ``bpe_app_in`` loads on the last correlated beat only,
       not at the end of a fill
     - ``u_app_in.cooldown``
   * - ``correlation_gate``
     - the enable of ``u_correlation_gate`` in ``bpe_datapath`` loses
       ``app_stage[APP_WORD_STAGE+1]``
     - the products and correlations of either lane
   * - ``renamed_register``
     - ``cooldown`` is renamed
     - ``u_app_in.cooldown``, before any build

``cooldown_fill`` fails in ``test=errors`` alone, at cycle 17,056.
``correlation_gate`` fails in all twelve runs, first at cycle 360 of
``test=test_mode``. A case fails when the lockstep passes, when a run fails on
the bench alone, or when a register outside the group differs first. Each case
builds its own simulation and keeps it, so the target takes 195 s from an
empty folder and 74 s after that. To add a case, add a line
to ``CASES`` with the file, a pattern that matches exactly once, its
replacement, the group as a regular expression, and the kind. You can also try
one without the table::

    python3 tests/cases/lockstep_enable.py --case NAME rtl/FILE.sv 'PATTERN' 'REPLACEMENT' 'GROUP'
