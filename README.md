# Charoite-JPS

Charoite-JPS is the anti-kt jet clustering and pileup subtraction engine of a Level-1 trigger correlator ASIC. It
takes a region-event of up to 32 particle candidates on a 64-bit AXI4-Stream, clusters them into anti-kt jets with
winner-take-all recombination, subtracts the event's pileup density times each jet's area, and streams the jets to
the sorter. It also carries the regionizer's 640-bit candidate broadcast across the block in exactly two cycles, and
is configured over a 32-bit AHB-Lite port. The block is one flat level in ASAP7 with four distance lanes and eleven
SRAM macros.

Two revisions are handed over. The base revision (`charoite-base`) is closed at 800 MHz in a 199.746 by 133.920 um
outline. Release 2.2 (`v2.2`, commit cc50eda) is the final revision, which adds jet calibration (a constituent count
and a leading-constituent pT in every jet, and sixteen eta-binned response factors), with the memory clocks gated,
closed at 880 MHz in a compact outline of 179.118 by 119.340 um, with every output port driven by a cell that drives
that port alone, and with the AHB bridge's core-reset flag kept out of the registers that hold the request for the
core. The releases between them are described in [doc/release_history.rst](doc/release_history.rst).

![Routed layout of release 2.2](doc/layout.png)

Release 2.2 routed: the broadcast band along the south edge, the candidate store and table on the west, the matrix
banks either side of the merge core, jets leaving on the north edge.

## Targets and results

The base's figures are from sign-off run 4 on a clean checkout of commit 65cfc8c, recorded as `charoite-base`
(commit 2378213). Release 2.2's are from sign-off run 13, `make signoff SIGNOFF_FLAGS=--record` on a clean clone of
commit cc50eda. Each ran `signoff run signoff/charoite.toml -j 8 --record`, followed by the project's own checks on
the same layout. Memory timing, power and IR drop rest on typical-only macro views and are estimates.

| target | specification | base, run 4 | release 2.2, run 13 |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 1.25 ns (800 MHz); 1.136 ns (880 MHz) from release 1.4; slack at least 0 | +26.6 ps at 1.25 ns | +33.2 ps at 1.136 ns |
| hold at FF | slack at least 0 | +6.4 ps | +8.5 ps |
| scan shift mode, 100 MHz | met | setup +4.86 ns at SS | setup +4.87 ns at SS |
| uncertainty | 38 ps setup, 8 ps hold | in both modes' SDC (sdc check) | in both modes' SDC (sdc check) |
| clustering time | at most 1,050 cycles | 720 in the workload, 1,047 by the bound | 722 in the workload, 1,049 by the bound |
| `hresetn` window at the request edge | 0.5 ns at every corner (interface) | not timed | 276.2 ps data and setup, 198.8 ps clock, at SS (own check) |
| broadcast latency | exactly two cycles | held under random data (bench) | held under random data (bench) |
| SLVT share | at most 28% of cells | 6.8% (own check) | 8.8% (own check) |
| static IR drop | at most 2% per rail | 0.91% VDD, 0.73% VSS | 0.33% VDD, 0.41% VSS |
| outline | 1.5:1; at most 26,750 um2; from release 2.0 at most 21,400 um2 | 199.746 by 133.920 um, 47.3% used after routing | 179.118 by 119.340 um (21,376 um2), 63.4% used after routing; release 2.0's outline, pins and macros (frozen table, 0 changes) |
| signal layers | M1 to M7, power on M8 and M9 | held (own check) | held (own check) |
| scan | eight chains, balanced within 10% | 1,578 or 1,579 flops a chain | 1,750 flops a chain |
| DRC, LVS | no class beyond a stock block's | 0 DRC and router violations, LVS clean | 0 DRC and router violations, LVS clean |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | 27 of 30, 19 of 20 |
| coverage | 90% of lines and branches | 100%, 100% | 100% of lines, 99.1% of branches |
| placed cells | about 50,000 | 58,409 after routing, 48,971 from synthesis | 63,470 after routing (405 of them spares), 53,556 from synthesis |
| power on the workload at TT | reported; at most 64.0 mW from release 1.3 | 75.6 mW at 800 MHz | 32.3 mW at 880 MHz (32.250), events 1,078 cycles apart |

Every release's figures, run by run, are in [doc/release_history.rst](doc/release_history.rst).

## Status

Both revisions are signed off. Run 4 on the base ended with `SIGNOFF PASS charoite: 28 passed`, and run 13 on
release 2.2 with `SIGNOFF PASS charoite: 30 passed`, its frozen table holding release 2.0's ports, pins, pin order,
outline and macro places with 0 changes. Every own check passed on both layouts, and in run 13 these included the
reset window check at SS, TT and FF, the port load check, the Liberty check of the hand-off views, and the comparison
of every output port with release 2.0's at every clock edge of the twelve testbench runs. `signoff/pending` is
empty. The figures in this page come from those two runs. After cc50eda the RTL, constraints and layout are
unchanged, and the testbench's top also holds the first jet of every event that it can time to the specification's
cycle budget (doc/verification.rst, First-jet timing). Sign-off run 14, `make signoff` on a clean clone of commit
2704ff6, ended with `SIGNOFF PASS charoite: 31 passed`, with run 13's final DEF, its figures in the record check and
every own check passed ([runs/first_jet_check.rst](runs/first_jet_check.rst)).
The records are [runs/base_tag.rst](runs/base_tag.rst) and [runs/reset_release_2.2.rst](runs/reset_release_2.2.rst),
`runs/signoff.csv` holds release 2.2's figures, and [runs/index.rst](runs/index.rst) lists every run.

Open, as of sign-off run 14 on commit 2704ff6:

- The memories have typical-only timing and power views, so memory timing, power and IR drop are estimates.
- Sign-off's comparison of the routed netlist with the RTL rests on random simulation for 308 of 44,265 compare
  points (the distance lanes' squares), and on proof for the rest.
- The DRC deck ran on 44 of the die's 216 windows.
- One control mutant (the bridge's load condition of `access_address` stuck at 1) and three others change no port,
  so 19 of 20 control mutants and 27 of 30 in all are caught (doc/verification.rst, Mutants).
- The twelve bench runs took 25.3 s in run 13, under sign-off's 40 s budget, but 47 s in run 11 and 40.8 s in
  run 10 on a machine that was busy with other builds, and 44 s in run 14 on a slower machine, where the bench
  before the first-jet check took 41.5 s alone and with it 41.9 s, so the budget holds only on a machine as fast as
  run 13's, with the machine to itself.
- The first-jet timing check holds six of the cycle budget table's eight rows in sign-off's runs. The row for 24
  candidates is reached only by the `random` run of the project's simulator, whose random numbers differ, and the row
  for 28 by no run, because the locked runs send no other event of 21 to 28 candidates that declares a jet first
  with nothing ahead of it. Events behind a busy merge loop or a stalled sorter are not timed.
- Sign-off's mutant check proves some survivors equivalent within a 20 s CPU limit. Mutant 104 was proved
  equivalent in run 14 in 17.1 s, but counted as a survivor in a CI run on the same commit, which then reported
  18 of 20 control mutants (runs/first_jet_check.rst).
- 41 of the 66 jet outputs are driven by the inverter that follows their register rather than by a buffer at the
  pin, so the jet outputs reach the kit's 320 ps transition at 32.3 fF, against 63.6 fF in release 2.1
  (doc/integration.rst, Output ports).
- The leaf clock buffers of the band's two broadcast columns are kept out of the columns by their placement regions
  and stand on the first row above the band, where they set the worst VDD drop, 0.33% in run 13. Letting them into
  the columns is left for a later release.
- Within 0.5 ns of a request edge a fabric reset lets a write be performed or not, whole, and a master that changes
  `hwdata` as `hresetn` falls can have it performed with that data (SR12-1 in doc/design_review.rst). On release
  2.2's layout the fall can go either way from 105.7 ps before the edge to 27.6 ps after it (`make reset-window`).
- The race of a short `rst_n` at the bridge's request edge is shown by the reset window check's list of the
  registers that the flag reaches, not by a simulation with the layout's delays.
- The base's timing models ask up to 11.4 ps more setup on candidate data than its own timing, from the model
  writer's handling of `AO32x1` cells, which was not traced again after release 2.2 found the writer's delay for
  inputs that switch together (tools/README.rst). Every earlier release keeps its models unchanged, with the excess
  figures listed in the release history.
- The counters' wrap at 2^32, which traffic never reaches, is run by `make counter-wrap` from a testbench top that
  loads the counters through the RTL's hierarchy, outside sign-off's bench.
- The rebuilt named revisions, the base among them, were compared with their signed-off builds by final DEF digest,
  not signed off again.

## Building

The flow needs the installed `signoff` command, which is the project's sign-off, and the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the ASAP7 platform under
`$FLOW_HOME`. Build products go to `build/`. The checkout builds release 2.2 from its RTL through every stage, from
synthesis and the compact floorplan to routing, a repair round on the routed wires where timing or a slew,
capacitance or fanout limit still fails, fill, GDS and the views. CI runs the same flow to placement.

The named revisions stand in [revisions.txt](revisions.txt), one a line with its full commit, what it holds and the
sign-off that passed on it. Make takes a revision's commit from that list and not from a tag, because tags do not
travel with the branch. `make revision-build REVISION_NAME=NAME` checks the revision out as a worktree in
`build/revisions/NAME/` and builds it there with its own make, reusing a worktree that is already at the listed
commit. A hand-off set takes its name from the list, and the checkout's own set is named by its short hash when the
checkout is not a listed commit (with `-dirty` for local changes). A clone that was signed off before its own row
landed takes its name from the landed list, given outside the checkout as `REVISIONS_LIST`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan, four-state and short-reset margin checks, and the named revisions' commits in the branch's history |
| `make` | every stage to GDS and the views in `build/flow/views/` |
| `make signoff` | from a clean checkout: every stage to GDS and the views, the whole sign-off run (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), and the project's own checks |
| `make own-checks own-checks-bad` | the own checks on the layout, and each on an input that must fail |
| `make loop-slack` | the merge loop's setup slack at placement |
| `make revision-signoff REVISION_NAME=NAME` | a named revision built in its worktree under `build/revisions/` (`revision-build`), then signed off there |
| `make base-build base-signoff` | the same for the base revision, `charoite-base` |
| `make handoff` | the hand-off sets of the checkout and of the base (`BASE_REVISION`, default `charoite-base`) in `build/handoff/`, each with its sign-off verdict and a manifest; run after `make signoff` and `make base-signoff` |
| `make tags` | the annotated tags of the named revisions, made where missing, with a failure for one that points elsewhere |
| `make check-ports` | every testbench run on release 2.0's RTL, from its listed commit, and on this RTL, with every output port compared at every edge of `clk` and `hclk` (an own check; `check-ports-bad` runs it on a copy whose matrix read gate is enabled one cycle late) |
| `make speed-classes` | setup at SS and hold at FF of the routed layout at the constraints' period, with a sign-off run's parasitics, sorted by path class with each class's worst path split into cells, wires and clock skew (`SPEED_BELOW` widens it to near paths) |
| `make power-breakdown POWER_SIGNOFF=DIR POWER_BEFORE=DIR` | power by unit, memory, clock tree and clock gate from a sign-off folder, beside an earlier one |
| `make counter-wrap` | the counters' wrap at 2^32, from the testbench top that loads them through the RTL (an own check) |
| `make reset-margin` | the short core reset's margin against the bridge's acknowledgement, simulated at the target periods (an own check; `reset-margin-bad` must fail) |
| `make reset-window` | the `hresetn` window at the bridge's request register and the registers that each reset reaches through its synchronizer's set, timed on the routed layout at SS, TT and FF with the asynchronous arcs enabled (an own check; `reset-window-bad` runs it on release 2.1, rebuilt by its name) |
| `make ir-hotspots IR_SIGNOFF=DIR IR_BEFORE=DIR` | where a sign-off folder's static IR drop peaks and which cells draw the current there, beside an earlier run's |
| `make power-spacing POWER_SPACING=N` | sign-off's power check alone on the finished layout, with the workload's events N cycles apart |
| `make handoff-checks` | the Liberty models and the abstract's pins held to the routed layout (own checks) |
| `make check-port-loads` | every output port's net holds its driver and the port alone in the final netlist (an own check; `check-port-loads-bad` runs it on release 2.0's final netlist, rebuilt by its name) |
| `make output-loads` | each output port group's setup slack and transition at SS as the parent's load on it grows |
| `make release-floorplan` | release 2.0 rebuilt by its name and its die, rows, pins and macros written to `signoff/release_2.0_floorplan.def`, which the frozen table compares ports, pins, pin order, outline and macros with |
| `make release-1.4.1-floorplan` | the same from release 1.4.1 into `signoff/release_1.4.1_floorplan.def`, whose pin layers and edge order the floorplan stage keeps |

CI runs `.ci/run`, which installs what it uses and calls `make ci`.

Every layout since release 1.3 is built in full from its RTL, so the scripts, patches and change descriptions of
release 1.1's functional ECO and release 1.2's metal-only change are kept in `eco/`, outside the build and CI. They run
from a checkout of the commit at which they were used, where they stand in `flow/` and `scripts/`: release 1.1's at
439ec48 (`v1.1`), and release 1.2's at 6be8a0f (`v1.2`), except its mask picture script, added after that release,
which runs at 2a0d2b8.

## Documents

- [doc/specification.rst](doc/specification.rst): function, formats, timing, floorplan and clocking of both revisions
- [doc/interface.rst](doc/interface.rst): ports, transfers and registers
- [doc/integration.rst](doc/integration.rst): the hand-off set and what the chip must provide
- [doc/release_history.rst](doc/release_history.rst): every release from the base to 2.2, with its commit, sign-off
  run, changes and figures
- [doc/microarchitecture.rst](doc/microarchitecture.rst), [doc/model.rst](doc/model.rst),
  [doc/verification.rst](doc/verification.rst)
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them
- [runs/index.rst](runs/index.rst): the runs that decided something
