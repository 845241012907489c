BIST pins after a reset in the March
====================================

A copy of the RTL of release 1.4 in which ``bpe_bist`` no longer resets
``bist_wen`` (line 143 of ``rtl/bpe_bist.sv`` left empty) passed every run of
``make ci``. No RTL was changed for it; one bench test was added, which fails
on that copy and passes on the RTL.

Why no test saw it
------------------

``bist_wen`` drives ``A_BIST_WEN`` of all 13 SRAMs. Without its reset, an
``rst_n`` that cuts the March while it writes leaves the pin high. In
operation the macros ignore their BIST pins while ``A_BIST_EN`` is low, and a
new March sets ``bist_wen`` before its first memory enable, so no LLR, report
or register shows the pin. It reaches the ports only in test mode, where every
SRAM's capture register loads the fold of the macro's pins, ``A_BIST_WEN`` in
bit ``W + 13`` of ``O``, that is bit 13 of every capture (SRAM captures in test
mode, in the Test section of the integration notes). The notes state that
every BIST pin is 0 outside BIST, after reset and after every March, and
Resets in the interface specification has ``rst_n`` clear BIST.

``test=bist`` cuts its March with ``rst_n`` about 1,000 cycles in and follows
it with functional traffic only, and ``test=timeout`` checks the fold bit by
bit, but never after a cut March. The mutation check of ``signoff`` sets
aside a survivor whose only change is to a RAM's pins while idle (``signoff
help function``); whether its draw would reach this fault and set it aside was
not tried.

The test
--------

``test=bist_reset`` (``tb/bpe_tb.sv``) clears ``CONTROL.INPUT_ENABLE``, writes
``BIST_START``, reads ``STATUS`` (``BIST_BUSY`` set) and asserts ``rst_n`` for
four cycles. up(w0), the March's first element, holds ``A_BIST_EN``,
``A_BIST_MEN`` and ``A_BIST_WEN`` high at every SRAM for its 256 cycles, and
the grant comes after the write begins, so the test fails if 256 cycles or
more have passed from the start of the write to the reset. It then expects
``STATUS`` and ``BIST_RESULT`` at 0 and runs the fold check of
``test=timeout``: five bursts of 4 beats with ``N`` = 1 in slot 0 in test mode,
with every beat of pass 1 of the fifth compared with the fold that the notes
give, which takes every BIST pin at 0. It shares the bench run of
``test=bist`` (``+test=bist,bist_reset`` in ``design.json``), since the
sign-off bench takes twelve runs, and it can run alone.

The bench was built with Verilator as ``tests/unit/lanes4_run.sh`` builds it,
at two lanes, once with the RTL and once with the copy without the reset, in a
folder outside the repository. Each run takes about 3 s.

On the RTL, ``+test=bist,bist_reset``:

.. code-block:: text

   135498750 [18066] bist_reset: rst_n asserted 75 cycles after the BIST_START write began
   145106250 [19347] bist_reset: final phase of the first burst 6269, so pass 1 of the fifth is derotated by 4b16
   147543750 [19672] bist_reset: 0 of 8 folded LLR beats differ from the expected
   BENCH PASS

On the copy without the reset, the same run:

.. code-block:: text

   135498750 [18066] bist_reset: rst_n asserted 75 cycles after the BIST_START write began
   145106250 [19347] bist_reset: final phase of the first burst 7bef, so pass 1 of the fifth is derotated by 7bda
   ERROR 147543750 [19672] bist_reset: test mode, burst 5 LLR beat 0 is 000000861201, expected 0000007e17c0 for phase 7bda
   ...
   147543750 [19672] bist_reset: 8 of 8 folded LLR beats differ from the expected
   BENCH FAIL: bist,bist_reset, 8 errors (bench 8, LLR checker 0, register port 0)

``+test=bist_reset`` alone gives the same verdicts: it passes on the RTL and
fails on the copy with 8 of 8 beats wrong. On the RTL it also passed from all
ones and from two of three random starts (Verilator's
``+verilator+rand+reset``). From the third start (seed 1) the run stopped at
4 ns on the RTL assertion ``llr_alignment`` in ``bpe_llr_out``, before the
reset had reached the flip-flops that disable it; ``+test=workload`` stops the
same way from that start, so the stop does not come from the new test.
``signoff`` runs the RTL bench from zeros and its gate simulations without
assertions, so neither meets it; it is listed as a weakness in the README.

Only the lost reset of ``bist_wen`` was tried against the test. It may also
show a lost reset of the other BIST pins that up(w0) drives away from 0
(``A_BIST_EN``, ``A_BIST_MEN`` and the address bits that are 1 at the reset),
which was not tried. ``A_BIST_REN`` and ``A_BIST_DIN`` are 0 throughout up(w0),
so the test cannot show a lost reset of ``bist_ren`` or ``write_value``.

Runs
----

``make ci``: ``.ci/run`` in a clean clone of 2b5415c with an empty ``HOME``
passed in 24 minutes. Its ``signoff run --only
lock,design,bench,coverage,mutants`` gave bench 16 of 16 items, coverage
99.05% of lines and 99.50% of branches, and mutants 30 of 30 and 19 of 20 (the
same survivor, 91), with 15.5 s of RTL simulation for all twelve runs.

Release run K: a clean checkout of 818bc7d with an empty build folder ran
``make final`` on eight threads in 76 minutes. The checkout then moved to
2b5415c, which changes only the bench and ``design.json``'s bench runs, and
``make signoff SIGNOFF_ARGS="--record"`` found every flow stage up to date by
the content of its inputs and ran the views, ``signoff`` and the own checks in
55 minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1280 s
   PASS  coverage     3 of 3 items passed, 1375 s
   PASS  gatesim      24 of 24 items passed, 1427 s
   PASS  mutants      2 of 2 items passed, 1563 s
   SIGNOFF PASS bpe: 30 passed; not applicable: frozen, levels, faults, record
   bist_final: PASS: 13 memories passed, 2560 March operations each, BIST_DONE after 2592 cycles
   signoff: every check passed on bpe

``gatesim`` ran each of the twelve runs, ``+test=bist,bist_reset`` among
them, on the synthesized and the final netlist. Its ``6_final.odb`` has the
SHA-256 of release run J's (ae767337...), so the layout and its pictures
(``runs/release14_*.png``) are those of release 1.4, and ``--record`` rewrote
``runs/signoff.csv`` with the same figures: power 68.10 mW, setup +0.425 ns,
hold +0.053 ns fast and +0.195 ns slow, IR drop 0.46% (5.52 mV), cell area
842,009 um2, DRC 0. Every own check passed: skew 0.404 / 0.181 ns,
utilization 52.36%, power virus 1.063 times the workload, IR maps 5.51 /
5.49 mV, scan shift, reset X, SRAM observe, the stricter antenna deck, model
12.3 ps, memory BIST 13 of 13 and activity.
