Design review
=============

The plan was read against the statement of work in three independent passes:
ordinary operation, limits and mode changes, and budgets. Each finding below
gives the failing case, the fix that the plan and the specification now carry,
and the test or run that covers it. The status column says whether that test or
run exists and passes at the RTL freeze (commit 896c8f1), on the database of
the freeze run.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 20 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - blocking
     - A schedule that needs each APP beat back within 34 cycles of its LLR
       beat, while a turbo decoder needs the whole codeword first, gave 1,955
       cycles a burst.
     - One sweep a pass derotates with trajectory ``k`` and correlates with the
       previous iteration's soft symbols. The decoder works on the other
       burst's whole pass, and ``L`` up to 292 keeps 1,400 cycles.
     - ``test=workload`` at ``L`` = 272 against the burst-cycles goal, and
       ``test=limits`` at ``L`` = 292
     - passes: 1,295 normalized cycles at L = P + 16 and at P + 36
   * - DR-2
     - blocking
     - At a carrier phase of 20 degrees, angle(sum z^4)/4 read -25 degrees,
       and soft times conj(received) gave -theta, so the trajectory changed
       sign between passes.
     - -z^4 in the fourth-power pass and received times conj(soft) in the
       code-aided passes, both stored as +theta.
     - model tests at known phases and drifts, bench bursts with known
       rotation
     - passes
   * - DR-3
     - serious
     - Nine listed stages already reach the port on the ninth edge, and the
       FIFO and boundary register add one or two more.
     - The count starts at the edge that loads the first address, and the
       FIFO head is the port register, written through when empty. Eight
       edges are used.
     - LLR latency assertion in the sequencer, latency measurement in the
       bench
     - passes: 8 edges
   * - DR-4
     - serious
     - An output FIFO only as deep as the pipeline lets 9 reads issue in 10
       cycles, so a sweep takes 285 cycles.
     - A 16-beat FIFO, sized from the credit round trip.
     - ``test=workload`` checks 256 back-to-back LLR beats a pass
     - passes
   * - DR-5
     - serious
     - "LANES nearest 33,000" could pick three lanes, which cannot map the
       two-symbol words.
     - ``LANES`` is 4 or 2, and the two-lane mapping is specified.
     - cell counts of both values at the first synthesis, in the run records
     - done
   * - DR-6
     - serious
     - At a burst's end the interpolator read phases 64 and 65, which belong to
       the next slot, and symbol 1,023 was turned 75 degrees off.
     - The interpolator holds the end phase past the first and last sub-block
       centres.
     - model tests, bench bursts in neighbouring slots at very different
       phases
     - passes on the RTL, and at gate level on the synthesized and final netlists
   * - DR-7
     - blocking
     - SRAM input hold is 0.85 to 0.91 ns at the slow corner, and an early SRAM
       clock branch missed hold at both corners.
     - SRAM clock pins are balanced with the flip-flops, and SRAM inputs get
       delay cells where hold needs them.
     - sign-off hold at the slow and fast corners, and the skew script
     - open: hold passes at every corner in the whole sign-off run, and the
       SRAM clock pins arrive 3.18 to 3.47 ns against the flops' 2.69 to
       3.49 ns at the slow corner, but the flops alone spread 0.80 ns against
       0.6 ns
   * - DR-8
     - serious
     - Without adder or enable flip-flop cells, control and estimator need
       about 11,000 cells, so four lanes give at least 35,900.
     - About 36,000 cells are expected at four lanes, and the first synthesis
       decides.
     - first synthesis count, in the run records
     - done: 31,545 cells at two lanes, 43,645 at four
   * - DR-9
     - serious
     - An outline sized from a plain-flop netlist is too narrow for four banks
       and their gaps, and reaches 60% after scan.
     - The outline is sized from the expected placed area, with a core at
       least 1,757 um wide and the gaps kept as routing channels.
     - the floorplan-targets script in CI
     - passes in CI
   * - DR-10
     - serious
     - BIST started during traffic switched A_BIST_EN with A_MEN high and let
       LLRs carry March data.
     - A start is a request, granted only with every slot free and the input
       held off. Every enable is low for one cycle around each A_BIST_EN
       change.
     - ``test=bist`` with a start in mid-burst and an ``rst_n`` in mid-March
     - passes
   * - DR-11
     - serious
     - A window-length write during a sweep corrupted the window sum, and a
       pass-count write below the current pass never ended the burst.
     - Window length and pass count are latched per burst at acceptance.
     - ``test=registers`` writes both registers during every pass
     - passes
   * - DR-12
     - serious
     - A short burst with a long window was derotated with stale phases.
     - A pass starts only when its trajectory is complete.
     - ``test=limits`` with the shortest burst and the longest window
     - passes
   * - DR-13
     - serious
     - A host read one burst's phase with the next burst's residual.
     - A report queue of four entries, read whole by ``REPORT_HEAD`` and
       ``REPORT_POP``.
     - ``test=registers`` reads reports slowly under full traffic
     - passes
   * - DR-14
     - blocking
     - About 55 macro inputs a bank had no observing flop, and the test-mode
       mux hid the APP input pins.
     - Every macro input is folded by an XOR tree into the capture register
       in test mode, and decoder-facing inputs are captured by boundary
       registers.
     - the scan shift simulation and the SRAM-input trace on the final netlist
     - passes: 1,099 macro inputs reach a capture register in test mode on the
       final netlist, and all nine chains shift
   * - DR-15
     - serious
     - Counted, not matched, APP completion let stale beats after an ``rst_n``
       complete the next burst early, and one lost beat stalled a slot.
     - APP beats are matched by slot, pass and burst tag, a pass closes on
       TLAST, mismatches are dropped and counted, and a watchdog abandons the
       burst.
     - ``test=resets`` with ``rst_n`` during an APP stream, ``test=errors``
       with a lost beat and an early TLAST
     - passes
   * - DR-16
     - serious
     - A missing TLAST let beat 257 overwrite the preamble.
     - The writer stops at 256 beats, flags an overrun and drops beats until
       TLAST.
     - ``test=errors``
     - passes
   * - DR-17
     - minor
     - The power virus counted ten SRAM accesses a cycle where the schedule
       allows eight and the phase memory.
     - The virus follows the schedule.
     - ``test=power_virus``, and the script that compares its cell power with
       the workload's
     - open: the power comparison needs the final netlist
   * - DR-18
     - minor
     - An ``rst_n`` during a register read could clear the read data while the
       register-port side samples it.
     - The read data loads only on the synchronized acknowledge and is not
       cleared by ``rst_n``.
     - ``test=resets`` with ``rst_n`` in every cycle of a read handshake
     - passes
   * - DR-19
     - serious
     - Each sweep built the next trajectory from the APP of the pass before
       it, so pass 2 reused trajectory 1. With a decoder that starts afresh
       every pass, every second pass repeated the one before it, and four
       passes gave one refinement.
     - Each APP beat is correlated with the burst's received symbols as it
       arrives, so the APP of pass ``k`` gives trajectory ``k + 1`` for pass
       ``k + 1``. The sweeps only derotate, and the residual is measured on the
       last sweep.
     - model tests of the pass table with ``decoder_double``, the bench
       against the regenerated cases, and ``test=limits``, which fails when
       the LLRs of pass 2 repeat pass 1 or those of pass 4 repeat pass 3
     - passes
   * - DR-20
     - serious
     - An ``rst_n`` while the front end, which is not reset, offered beat 100
       of a 256-beat burst let beats 100 to 255 in as a 156-beat burst. Its
       quarter-turn came from data symbols, so its LLRs could be off by a
       multiple of 90 degrees under a valid tag.
     - ``FIRST`` (bit 16 of the symbol TUSER) marks a burst's first beat.
       Outside a burst the writer drops beats without it and counts each run
       in ``FRAGMENTS``, so a reset between bursts loses nothing.
     - writer unit test with ``rst_n`` at beat 100 and between bursts, and a
       random stream with resets checked against the model's intake; model
       tests; ``test=resets`` with ``rst_n`` at beat 100 of a burst whose
       source then sends the rest, and with ``rst_n`` between bursts
     - passes
   * - DR-21
     - serious
     - The APP of a burst's last pass arrives after its last sweep. Had the
       slot been freed at the end of that sweep, a short burst accepted into
       it could have taken the late APP as its own soft symbols, and leaving
       the last pass out of the match queue would have counted every good
       burst's last APP as unmatched.
     - Already in the specification: the last pass is matched like the
       others, and the slot is freed only once that APP has closed and the
       report is pushed.
     - ``test=errors`` with a 1,024-symbol burst whose last APP returns late
       while a 64-symbol burst waits, checked bit for bit against the model
       with no unmatched or length count
     - passes
   * - DR-22
     - serious
     - Two carriers can have bursts with the same burst tag in flight
       together. Matching APP beats on burst tag and pass alone would let one
       burst's APP into the other's soft symbols when the decoder loses a
       pass, and the watchdog would then abandon the wrong burst.
     - Already in the specification: APP beats match on slot, pass and burst
       tag, and the report carries both the burst and the carrier tag.
     - ``test=errors`` with burst tag 7 on two carriers and the whole APP of
       one pass of the first one lost: only that burst is abandoned, and the
       other matches the model bit for bit
     - passes

Release 1.1 plan review
-----------------------

The plan for release 1.1, which gives back the clock tree's power, was read
against the release 1.0 database, its records and the requirements, for
targets that the tools or physics rule out, steps that would break a released
figure, and mode and corner cases. The status column gives the state in the
release 1.1 run (flow of commit 5417f71).

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 20 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - CP-1
     - serious
     - A comparison of the Liberty models with flat timing under the same port
       constraints cannot pass on a correct model: ``at_mean_arrival`` finds
       no register in a wrapper around the model, so its ports count from the
       ideal edge, while flat timing counts from the mean arrival (1.84 ns at
       the slow corner).
     - Each port delay of the wrapper is moved by the arrival that flat timing
       counts it from, with one tolerance of 20 ps.
     - ``make check-model``, and ``make check-model-failure`` on a model with
       a wrong arc (run record timing models against flat timing)
     - closed: the models are written at the driving cells' transitions,
       with the derates and the reset bounds added to their check arcs, and
       agree with flat timing within 14.3 ps; the wrong arc fails alone
       (timing model record, section Models corrected; second release 1.1
       run)
   * - CP-2
     - serious
     - The trunk's double-width, double-spaced rule on the whole upper tree
       would take 1.2 to 1.9% of the Metal5 tracks over the SRAMs. Downsized
       leaves break the antenna ratio on long drops.
     - The rule stays on the trunk alone. Antennas are checked on the first
       global routes, and a clock buffer whose input breaks the rule is
       raised one size.
     - Metal5 usage and slack at global route with and without the clock
       range, and ``signoff`` antenna (run record clock power and clock
       layers)
     - passes: Metal5 at 10.87% against 10.87% in release 1.0, seven clock
       buffers raised, ``signoff`` antenna passes
   * - CP-3
     - minor
     - Power judged on the flow's slow Liberty reads about 0.81 times the
       typical figure, and placement estimates use less wire capacitance than
       routed clock wire has.
     - The clock power is scored at the typical corner with the power
       virus's activity on the final database, calibrated against the
       release 1.0 figure.
     - ``make clock-power`` (run record clock power and clock layers)
     - passes: 34.619 mW against ``signoff``'s 34.619 mW on release 1.0
   * - CP-4
     - minor
     - Looser targets for setup, hold and skew would give back released
       margin, and the worst hold path (a bank register into an SRAM data
       input) fails if the SRAM pins drift 0.05 ns later than the bank
       registers.
     - Setup at least +0.30 ns, hold at least +0.04 ns at both corners, skew
       at most 0.45 / 0.25 ns, SRAM clock pins inside the flops' range at both
       corners.
     - release 1.1 sign-off and the own skew check
     - passes in the flow's final report and the own skew check (see the
       release 1.1 sign-off record)
   * - CP-5
     - minor
     - A clock layer range applies only to clock nets without register
       loads, and capping signals at Metal4 would take Metal5 from the bank
       buses.
     - The clock range alone is set, and clock wire is reported by layer for
       leaf and upper-tree nets.
     - the layer table of ``make clock-power`` (run record clock power and
       clock layers)
     - passes

Release 1.2 plan review
-----------------------

The plan for release 1.2, which adds the ``APP_TIMEOUT`` register as a
functional ECO on the release 1.1 database, was read against the release 1.1
RTL, constraints, flow scripts, sign-off configuration, views and records, and
against how ``signoff`` judges an ECO. The status column gives the state in the
release 1.2 run (run record release 1.2 ECO). The sign-off configuration
``bpe_eco``, the ``eco/`` scripts and the ``views/bpe_eco*`` files named below
belong to release 1.2 and are kept in commit f0cabb8. Release 1.3 carries the
register in its RTL and has none of them.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 20 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - EC-1
     - serious
     - A 12-bit field in bits 11:0 needs ``csr_wdata[11:5]``, which release
       1.1 never reads. The held and core-side write data keep only bits 4:0,
       so the patch would need seven ``csr_clk`` flops on a ``clk`` chain and
       leaf, new port loads and new views.
     - The field lies in bits 4:0, which the database already carries: ``T``
       in 128-cycle steps, 128 x (T + 1) cycles, reset 31 (4,096).
     - the ``[frozen]`` ports and pins of ``bpe_eco``, its equiv and rtl
       checks, and the scan shift check on the ECO's netlist
     - closed: ports, pins and pin order unchanged in the frozen check, equiv and rtl pass, and the scan shift check passes on the ECO netlist (release 1.2 run)
   * - EC-2
     - serious
     - New flops placed as plain flops with the start cells locked, then the
       start cells freed before the scan swap (``sdfrbpq`` is 4.3 um wider)
       and the repair: both legalizations move start cells, which the frozen
       placement and the no-move goal forbid. The flow's ``scan_replace``
       crashes on IHP once the grid is built.
     - New flops are created directly as scan twins, and every start cell is
       LOCKED and dont_touch through every legalization of the ECO. New cells
       go only where fill stood.
     - ``[frozen]`` placement and the ``cells_moved`` goal of ``bpe_eco``, and
       the start-cell check of ``eco/place.tcl`` and ``eco/route.tcl``
     - closed: no start cell moved (``cells_moved`` 0); new cells went only where fill stood (release 1.2 run)
   * - EC-3
     - serious
     - The count clears at pass start, and the first match comes about L + 13
       cycles later. A limit set from L alone (L = 594, limit 640) abandons a
       decoder that keeps pace but holds ``m_axis_llr_tready`` low for 40
       cycles before the pass's first beat.
     - The interface specification gives the smallest safe value as
       T = ceil((L + H + 12) / 128) - 1, where H is the longest LLR hold
       before a pass's first beat (16 in releases 1.2 and the gated release
       1.3 before its repairs, whose passes started their reads 4 cycles
       later).
     - ``test=timeout``, whose back-pressure part runs the traffic of
       ``test=backpressure`` with the register at that value, on the RTL and,
       in gate simulation, on the ECO's netlist
     - closed: ``test=timeout`` passes on the RTL and in gate simulation of both netlists (release 1.2 run)
   * - EC-4
     - serious
     - One committed set of views cannot pass both configurations: the ECO
       database's models differ from the release 1.1 ones, so either
       ``bpe``'s rebuilt-views check or ``bpe_eco``'s model check fails.
     - The ECO's views are committed as ``views/bpe_eco.lef`` and
       ``views/bpe_eco_*.lib``, and ``bpe_eco``'s rebuilt and model checks
       point at them. The integration notes say what changed.
     - the rebuilt and model checks of both configurations
     - closed: both configurations pass their rebuilt and model checks (release 1.2 run)
   * - EC-5
     - minor
     - With a limit that can reach 0 and a greater-or-equal compare, a pass
       whose matched beat waits in the APP input register (count held at 0)
       fires at once.
     - Removed by EC-1's encoding: the smallest limit is 128 cycles.
     - ``test=timeout`` with T = 0 and a beat held 214 cycles in the APP
       input register
     - closed: not abandoned, and the bench fails when the count is not held (planted fault)
   * - EC-6
     - minor
     - Stitching the new flops into the nearest chain makes it longer than
       the frozen spread of the ``clk`` chains.
     - The new flops go to the shortest ``clk`` chains, nearest first, just
       ahead of their scan-out buffers, so that no chain leaves the frozen
       range.
     - the scan shift check on the ECO's netlist, and the chain lengths in the
       run record
     - closed: ``clk`` chains 838 to 844 flops before, 842 to 844 after

Release 1.3 plan review
-----------------------

The plan for release 1.3, which folds ``APP_TIMEOUT`` into the RTL and puts
register groups behind clock gates to bring the power virus to 70 mW, was read
against the release 1.2 database, its power and clock figures, the kit's
Liberty and the locked bench. The status column gives the state after the
census, the gating runs and the two release runs (release 1.3 census, gating
and release runs records); the release run of the present flow is still to
be made.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 20 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - CG-1
     - serious
     - The plan's saving of 10 to 15 mW was overstated. A flop-cycle that a
       gate closes saves at most about 6 uW: 2.8 uW in the clock pin of an
       ``sg13g2_sdfrbpq_1`` whose Q does not change, and at most 3.3 uW of
       tree. The ten largest groups closed on every cycle then save at most
       11.4 mW, and 70 mW needs 8.2 mW.
     - Before any RTL work, each group's saving is worked out on the release
       1.2 routed database with the activity of each workload, and groups are
       gated in order of the power virus saving until 8.2 mW is passed with
       margin. The 70 mW target stays.
     - the census run record (Release 1.3 census of the load conditions), and
       ``signoff`` power on the release 1.3 database
     - census done (47 conditions, 10.22 mW); 67.9 mW in release run A,
       66.2 mW in release run B and development run C; the release run of
       the present flow is open
   * - CG-2
     - minor
     - A gate left driving eight flops straight sees too slow an edge.
       ``sg13g2_slgcp_1`` has one drive strength, and 8 x 2.75 fF with about
       12 fF of wire gives about 0.23 ns of slew at the slow corner, against
       the leaf target of 0.12 ns.
     - Every gate drives its flops through a buffered subtree, which the tree
       builder sizes to the leaf slew like any other.
     - the own skew check, and ``signoff`` electrical
     - the tree stage fails if a gate drives anything but a clock buffer,
       and sizes every buffer that drives a gate for slew; ``signoff``
       electrical passes in runs A and B; the own skew check passes in run B
       (0.349 / 0.161 ns); ``signoff`` clocks failed in run B on one leaf
       (160.4 ps at 5 pins), which the ECO stage steps up in run C (largest
       clock slew 132.5 ps); the release run of the present flow is open
   * - CG-3
     - minor
     - Removing the hold multiplexers of about 1,868 flops (``sg13g2_mux2_1``,
       18.1 um2 each) takes about 33,900 um2 out, so utilization falls from
       54.09% to about 52.9% on the kept outline, which the plan did not
       derive.
     - The plan derives the area and keeps the outline (design plan,
       Clocking, Area). A smaller outline is a job of its own.
     - the own utilization check
     - 51.62% placed; 53.30% in release run A, 53.01% in release run B
   * - CG-4
     - minor
     - The bench is locked, so the power virus's lead over the workload
       (4.6%) can only be kept by the choice of gates. Gates that save more in
       the virus than in the workload shrink it.
     - The census gives each group's saving in both workloads, and the chosen
       set keeps the workload's saving at least the virus's less that lead.
     - the census run record, and the own power check
     - census: both workloads save 10.22 mW; the own power check gives
       1.052 in release run A and 1.054 in release run B
