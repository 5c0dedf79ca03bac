First-jet timing: the bench held to the cycle budget's table
============================================================

This record covers a change to the testbench only. The RTL, the constraints, the flow and the layout are release
2.2's (commit cc50eda).

The fault that passed
---------------------

``pair_fill`` gives each off-diagonal tile of the pair matrix ``OFF_CYCLES`` lane cycles, ``(16 + LANES - 1) /
LANES``, four with four lanes. Written as ``(16 + LANES - 0) / LANES`` it gives five, and every test passed. Run on a
copy of the tree with the change (``tests/faults/fill_off_cycles.patch``):

- Every jet keeps its value: the jets do not depend on when the fill ends, and the bench's jet checks take each beat
  whenever it comes.
- ``workload`` prints ``FIGURE cluster_cycles 748`` in place of 722, inside the budget of 1,050 cycles.
- The time from an event's last beat to its first jet grows wherever the event has more than one off-diagonal tile:
  98 cycles in place of 93 for 16 candidates, 221 in place of 195 for 32 and 79 in place of 77 for 10. Events of up to
  eight candidates (one off-diagonal tile at most) keep their time.

The specification gives that time for four lanes, the previous event out of the merge loop and the sorter never
stalling, in the third column of its table of the phase from ready to first select (Charoite-JPS specification,
Cycle budget): 60, 69, 79, 93, 111, 133, 161 and 195 cycles for 4 to 32 candidates, one cycle less for each candidate
short of the next multiple of four. Nothing compared a run with it.

The check
---------

The testbench files, the workload's cases and the sign-off limits are locked, so none of them changed. The bench's top
is now ``charoite_bench`` (``tb/charoite_bench.sv``), which holds ``charoite_tb`` unchanged as ``bench`` and beside it
``first_jet_check`` (``tb/first_jet_check.sv``), connected to the bench's clock, sampling strobe, core reset, cycle
count and stream signals and to nothing in the design. The design description lists both files and names the new top.

The reference model lists the events of every case whose first step declares a jet under the case's own table
(``model/first_steps.py``, ``tests/cases/first_jet_events.txt``, 44 events; Charoite-JPS reference model, Use). The
check times each event that the bench sends whose beats are listed, that has at most 32 beats, and that is taken after
every earlier event since the last core reset has had its last jet taken, and fails the run with ``$error`` when the
first jet is not presented exactly the table's cycles after the last beat. It fails as well on an unreadable list and
when ``review`` times fewer than its ten such events (Charoite-JPS verification, First-jet timing).

Bad inputs, each seen to fail:

- the list out of date: ``make model-test`` stopped with status 2 when the list differed from what the generator
  writes;
- the bound of ``review`` raised from 10 to 100 on a copy: the run failed with ``first-jet check: the review run
  timed 10 events, fewer than its 100``;
- the fault above, in the next section.

The bench on this RTL
---------------------

``make ci`` from a clean clone of commit 2704ff6 with an empty home (``.ci/run``) passed in 1,090 s. Its sign-off run
of the lock, design, bench, coverage and mutant checks passed all five: bench 16 of 16 items, ``cluster_cycles``
722, 100% of lines and 99.08% of branches, 27 of 30 mutants and 19 of 20 control mutants, the same survivors as run 13.
Six runs timed 33 events, each equal to the table:

.. list-table::
   :header-rows: 1

   * - run
     - events timed (candidates: cycles)
   * - ``review``
     - 10: 1: 57, 2: 58 (two), 6: 67 (three), 16: 93, 32: 195 (three)
   * - ``random``
     - 18: 3: 59, 5: 66, 6: 67, 7: 68, 8: 69 (two), 11: 78, 18: 109, 32: 195 (ten)
   * - ``reset_short``
     - 2: 10: 77, 11: 78
   * - ``backpressure``, ``framing``, ``calibration``
     - one each: 8: 69, 1: 57, 16: 93

The other six runs send no such event with nothing ahead of it. The rows for 24 and 28 candidates are reached by no
run of sign-off's simulator, so there the table is held at six of its eight rows.

``random`` takes its spacing, idle cycles and ready from the simulator's random numbers, so the events that it sends
alone depend on the simulator. The project's simulator ran ``random`` on this RTL (``+hclk_ns=5.002
+hclk_start_ns=0.9 +period_ns=1.136``, as sign-off gives it) to ``BENCH PASS`` and timed 17 events, each equal to the
table: 2: 58 (two), 7: 68, 8: 69, 18: 109, 21: 130, 23: 132 and 32: 195 (ten). Its events of 21 and 23 candidates
reach the row for 24. The row for 28 is reached by neither simulator.

The twelve runs took 46.9 s in that CI run, over sign-off's 40 s note, on a machine that had just started and ran
nothing else; a ``make bench`` of the same bench before the commit took 27.6 s.

The fault in sign-off
---------------------

Sign-off holds the fault as ``fill_off_cycles`` (``fails = "bench"``). ``signoff run --only faults`` on the tree of
commit 2704ff6, before the commit, passed 2 of 2 in 124 s: ``fill_off_cycles`` is caught by the bench, and
``request_reset_dropped`` by ``reset_fabric`` as before. Sign-off's simulator ends a run at its first ``$error``; with
the fault, four runs end there and two of the six that time events pass:

.. list-table::
   :header-rows: 1

   * - run
     - first failure with the fault
   * - ``review``
     - the event of 16 candidates taken at cycle 8,076: 98 cycles, the table 93
   * - ``calibration``
     - an event of 16 candidates: 98 cycles, the table 93
   * - ``random``
     - an event of 10 candidates, after one of 3 candidates that kept the table: 79 cycles, the table 77
   * - ``reset_short``
     - an event of 10 candidates: 79 cycles, the table 77
   * - ``backpressure``, ``framing``
     - pass (one event of 8 and of 1 candidate)

The project's simulator goes on after an error. Its ``review`` run on the faulty copy printed, of the check's lines::

    first-jet check: 6 candidates, first jet 67 cycles after the last beat, as the table gives
    first-jet check: the event of 16 candidates taken at cycle 8076 presented its first jet 98 cycles after its last beat; the cycle budget's table gives 93
    first-jet check: the event of 32 candidates taken at cycle 9590 presented its first jet 221 cycles after its last beat; the cycle budget's table gives 195
    first-jet check: 1 candidates, first jet 57 cycles after the last beat, as the table gives
    first-jet check: 2 candidates, first jet 58 cycles after the last beat, as the table gives
    first-jet check: the event of 32 candidates taken at cycle 11167 presented its first jet 221 cycles after its last beat; the cycle budget's table gives 195
    first-jet check: the event of 32 candidates taken at cycle 12098 presented its first jet 221 cycles after its last beat; the cycle budget's table gives 195

Its ``random`` run on the faulty copy failed 13 of its 17 timed events: 23 candidates after 146 cycles (the table
132), 21 after 144 (130), 18 after 118 (109) and the ten of 32 after 221 (195). The events of 2, 7 and 8 candidates
kept the table.

The whole sign-off
------------------

Sign-off run 14 was ``make signoff``, without ``--record``, on a clean clone of commit 2704ff6 under ``/work``. It
built the RTL to GDS and the views, with a final DEF equal to run 13's (MD5 ``e6e51cf2...``), ran ``signoff run
signoff/charoite.toml -j 8`` and the own checks, and took 5,344 s::

    PASS  bench        16 of 16 items passed, 391 s
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed, 3062 s
    PASS  mutants      2 of 2 items passed, 3443 s
    PASS  faults       2 of 2 items passed, 136 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS charoite: 31 passed; not applicable: antenna, rebuilt, levels

The record check compared 14 figures with run 13's in ``runs/signoff.csv`` and found each within its tolerance,
among them setup +33.2 ps at SS, hold +8.5 ps at FF, power 32.250 mW, 53,556 cells from synthesis and 585,777 um of
wire, each equal to the value recorded there. The report also gives 63,470 cells after routing, 100% of lines and
99.08% of branches, 27 of 30 mutants and 19 of 20 control mutants, run 13's figures. Run 13 counted 30 checks
because ``--record`` writes that file rather than comparing with it.

With the new top, sign-off's netlist simulation ran the twelve runs on the synthesized and on the routed netlist with
the check beside them, and the check's lines stand in all 24 logs. Its fault
run built ``fill_off_cycles`` and saw the bench fail in ``review``, ``reset_short``, ``random`` and ``calibration``,
as in the table above (``random`` after one event of 3 candidates that kept the table). Every own check passed, among
them ``make counter-wrap``, whose top holds ``charoite_tb`` without the check, and the port comparison with release
2.0, which builds the design description's top on both sides: 12 runs, 670,323 edges, 9 output ports equal, run 13's
count.

Two figures of this run and of the CI run differ from run 13's, and neither comes from the check:

- The twelve bench runs took 44 s here and 46.9 s in CI, against 25.3 s in run 13. Sign-off's bench check alone,
  run back to back on this machine with nothing else running, took 41.5 s on commit 2435bd8, before the check, and
  41.9 s on commit 2704ff6. The machine is slower than run 13's; the check adds about 0.4 s.
- The CI run's mutant check reported 18 of 20 control mutants: mutant 104 (``u_fill.fill_start`` stuck at 0 in
  the logic of ``u_fill.current_number``) survived there, where run 14 proved it equivalent and drew mutant 110 in
  its place, which ``random`` caught. Run 14's proof of mutant 104 took 17.1 s under a 20 s CPU limit; in the CI run
  its proof logs are empty. Both runs passed the check's bound of 70%.

Open
----

- The row for 28 candidates is exercised by no run, and the row for 24 only by the project's simulator's ``random``,
  not by sign-off's runs: the locked runs send no other event of 21 to 28 candidates that declares a jet first with
  nothing ahead of it, and cannot be given one.
- The check times only what the bench sends. Events with a merge first, events behind a busy merge loop and events
  with the sorter stalling are not timed, and a fault that lengthens only those phases is seen by the budget alone.
- The reference model's description says the ``NAME.info.txt`` files are not for the bench, but the bench reads the
  ``saturated N`` line of some of them; the description was not changed here.
