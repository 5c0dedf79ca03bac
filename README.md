# Charoite-JPS

Charoite-JPS is the anti-kt jet clustering and pileup subtraction engine of a Level-1 trigger correlator ASIC. It
takes a region-event of up to 32 particle candidates on a 64-bit AXI4-Stream, clusters them into anti-kt jets with
winner-take-all recombination, subtracts the event's pileup density times each jet's area, and streams the jets to
the sorter. It also carries the regionizer's 640-bit candidate broadcast across the block in exactly two cycles, and
is configured over a 32-bit AHB-Lite port. The block is built in ASAP7 for 880 MHz at the slow corner (800 MHz up to
release 1.3), with four distance lanes and eleven SRAM macros.

This branch holds release 2.1: release 2.0's RTL, function, ports, clocks, speed grade and floorplan, laid out anew
with every output port driven by a cell that drives that port alone. In release 2.0, 98 output port bits were also
read inside the block from their port nets, so its internal timing depended on the parent's load, and its timing
models asked up to 5.1 ps more setup of `s_cand_tvalid` than its own timing. The place stage now leaves every
internal load on the net ahead of the port's buffer, an own check holds the final netlist to that, and the models
agree with the block's timing in all 352 figures at each corner
([runs/ports_release_2.1.rst](runs/ports_release_2.1.rst)). Release 2.1 is commit 526f497, the named revision
`v2.1`, and takes release 2.0's slot.

Release 2.0 is release 1.4.1's RTL, function, ports, clocks and speed grade laid out in a compact
outline of 179.118 by 119.340 um (21,376 um2), 80% of release 1.0's die, for the chip's next floorplan. Every port
keeps its edge, layer and order, the broadcast pins keep their heights, and the macros are placed again from the
data flow, with the band's middle under the broadcast bus taking logic at up to 45%. The floorplan was planned and
reviewed before any layout (specification, Floorplan), and its second trial, with the west matrix group moved
0.54 um clear of an M9 strap, was signed off at 64.5% utilization with setup +32.6 ps
([runs/outline_release_2.0.rst](runs/outline_release_2.0.rst)). Release 2.0 is commit 10ada7b, the named revision
`v2.0`. Release 1.4.1 stays the release for the chip's current slot, and both build by their names.

Release 1.4.1 is release 1.4's RTL and layout, with a testbench that runs every run at 880 MHz
(1.136 ns), at every phase of the fabric clock against the core clock, with the workload's events 1,078 cycles
apart, and with the short core reset's margin against the bridge's acknowledgement simulated
([runs/bench_release_1.4.1.rst](runs/bench_release_1.4.1.rst)). Release 1.4.1 is commit 79a9a14, the named
revision `v1.4.1`. Release 1.4 is release 1.3's RTL closed at 880 MHz (1.136 ns) in the same floorplan, so that a
bunch crossing is 22 cycles and the chip carries 49 engines in place of 54. Synthesis and every repair of the flow
take their goal from the constraints' period, and at 1.136 ns they close the 354 endpoints that release 1.3's
layout fails there, with no change to the RTL, floorplan, macros or clock tree
([runs/speed_release_1.4.rst](runs/speed_release_1.4.rst)). Release 1.4 is commit 2af7770, the named revision
`v1.4`. Release 1.3 had release 1.2's function, with the same values on every output port in every cycle,
at 32.6 mW on the workload in place of 75.5 mW. Each of the 21 memory clock pins has a clock gate of its own,
enabled by that port's own enable, because the pins drew 45.2 mW while the memories were used in under 6% of the
cycles ([runs/power_release_1.2.rst](runs/power_release_1.2.rst)). Release 1.3 is laid out in full from its RTL in
the base revision's frozen floorplan, and places the spare cell groups again
([runs/power_release_1.3.rst](runs/power_release_1.3.rst)). Release 1.3 is commit c954b6b, the named revision
`v1.3`. Release 1.2 (commit 6be8a0f, `v1.2`) made the AHB bridge raise no request to the core while it is in fabric
reset, as a metal-only ECO on release 1.1's routed layout ([runs/eco_release_1.2.rst](runs/eco_release_1.2.rst)).
Release 1.1 (commit 439ec48, `v1.1`) added SATURATED at 0x014, which counts the jets
whose calibrated pT was clipped, as a functional ECO on release 1.0's routed layout that also placed 27 groups of
spare cells ([runs/eco_release_1.1.rst](runs/eco_release_1.1.rst)). Release 1.0 is commit f9a01cf, the named
revision `v1.0`, with its record in [runs/release_1.0.rst](runs/release_1.0.rst). There are two revisions in one outline. The base
revision is the named revision `charoite-base` (commit 2378213). The final revision adds jet calibration: a
constituent count and a leading-constituent pT in every jet, and sixteen eta-binned response factors that scale the
subtracted pT. It keeps the base's outline, pins and macro places.

![Routed layout of release 2.1](doc/layout.png)

The routed release 2.1: the broadcast band along the south edge, the candidate store and table on the west, the
matrix banks either side of the merge core, jets leaving on the north edge.

![Congestion of release 2.0 at global route](runs/outline_release_2.0_congestion.png)

Release 2.0's global route, each gcell's wires over its tracks (blue under 40%, green, yellow, red under 100%,
white over it), macros shaded.

## Targets and results

The base's figures are from sign-off run 4 on a clean checkout of commit 65cfc8c, whose record is `charoite-base`
(commit 2378213); the final revision's (release 1.0) are from sign-off run 5 on a clean checkout of commit 6ff373e;
release 1.1's are from sign-off run 6, `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit 439ec48,
release 1.2's from sign-off run 7, the same command on a clean clone of commit 6be8a0f, and release 1.3's from
sign-off run 8, the same command on a clean clone of commit c954b6b, and release 1.4's from sign-off run 9, the
same command on a clean clone of commit 2af7770, and release 1.4.1's from sign-off run 10, the same command on a
clean clone of commit 79a9a14, and release 2.0's from sign-off run 11, the same command on a clean clone of commit
10ada7b, and release 2.1's from sign-off run 12, the same command on a clean clone of commit 526f497.
Each ran `signoff run signoff/charoite.toml -j 8 --record`, followed by the own checks on the same layout. Memory
timing and power rest on typical-only macro views and are estimates.

| target | specification | base, run 4 | release 1.0, run 5 | release 1.1, run 6 | release 1.2, run 7 | release 1.3, run 8 | release 1.4, run 9 | release 1.4.1, run 10 | release 2.0, run 11 | release 2.1, run 12 |
|---|---|---|---|---|---|---|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 1.25 ns, 1.136 ns from release 1.4, slack at least 0 | +26.6 ps | +28.2 ps | +28.2 ps | +28.2 ps | +33.6 ps | +22.6 ps at 1.136 ns (880 MHz) | +22.6 ps at 1.136 ns, the testbench at 1.136 ns too | +32.6 ps at 1.136 ns | +44.3 ps at 1.136 ns |
| hold at FF | slack at least 0 | +6.4 ps | +7.7 ps | +4.8 ps | +4.8 ps | +8.3 ps | +8.6 ps | +8.6 ps | +9.0 ps | +6.6 ps |
| scan shift mode, 100 MHz | met | setup +4.86 ns at SS | setup +4.88 ns at SS | setup +4.88 ns at SS | setup +4.88 ns at SS | setup +4.86 ns at SS | setup +4.88 ns at SS | setup +4.88 ns at SS | setup +4.87 ns at SS | setup +4.86 ns at SS |
| uncertainty | 38 ps setup, 8 ps hold | in both modes' SDC (sdc check) | in both modes' SDC (sdc check) | in both modes' SDC (sdc check) | in both modes' SDC (sdc check) | in both modes' SDC (sdc check) | in both modes' SDC (sdc check) | in both modes' SDC (sdc check) | in both modes' SDC (sdc check) | in both modes' SDC (sdc check) |
| clustering time | at most 1,050 cycles | 720 in the workload, 1,047 by the bound | 722 in the workload, 1,049 by the bound | 722 in the workload, 1,049 by the bound | 722 in the workload, 1,049 by the bound | 722 in the workload, 1,049 by the bound | 722 in the workload, 1,049 by the bound | 722 in the workload at 1.136 ns, 1,049 by the bound | 722 in the workload at 1.136 ns, 1,049 by the bound | 722 in the workload at 1.136 ns, 1,049 by the bound |
| broadcast latency | exactly two cycles | held under random data (bench) | held under random data (bench) | held under random data (bench) | held under random data (bench) | held under random data (bench) | held under random data (bench) | held under random data (bench) | held under random data (bench) | held under random data (bench) |
| SLVT share | at most 28% of cells | 6.8% (own check) | 5.9% (own check) | 5.9% (own check) | 5.9% (own check) | 7.7% (own check) | 8.0% (own check) | 8.0% (own check) | 9.8% (own check) | 9.5% (own check) |
| static IR drop | at most 2% per rail | 0.91% VDD, 0.73% VSS | 1.01% VDD, 0.73% VSS | 1.01% VDD, 0.73% VSS | 1.01% VDD, 0.73% VSS | 0.61% VDD, 0.46% VSS | 0.54% VDD, 0.32% VSS | 0.54% VDD, 0.32% VSS | 0.28% VDD, 0.29% VSS | 0.41% VDD, 0.48% VSS |
| outline | 1.5:1, at most release 1.0's 26,750 um2; release 2.0 at most 21,400 um2 | 199.746 by 133.920 um, 47.3% after routing | same outline, pins and macros (frozen table), 50.9% after routing | release 1.0's cells, pins and clock tree kept (frozen table), 51.2% after routing | release 1.1's cells, fill, pins and clock tree kept, base layers unchanged (frozen table), 51.2% after routing | base outline, pins and macros (frozen table), 51.1% after routing | base outline, pins and macros (frozen table), 51.2% after routing | release 1.4's layout, final DEF unchanged | 179.118 by 119.340 um, 21,376 um2 (goal at most 21,400), ports and pin order of release 1.4.1 (frozen table), 64.5% after routing | release 2.0's ports, pins, pin order, outline and macros (frozen table), 64.1% after routing; every output port's net drives its pin alone (own check) |
| signal layers | M1 to M7, power on M8 and M9 | held (own check) | held (own check) | held (own check) | held (own check) | held (own check) | held (own check) | held (own check) | held (own check) | held (own check) |
| scan | eight chains, balanced within 10% | 1,578 or 1,579 flops a chain | 1,745 or 1,746 flops a chain | 1,745 to 1,777 flops a chain | 1,745 to 1,777 flops a chain | 1,749 or 1,750 flops a chain | 1,749 or 1,750 flops a chain | 1,749 or 1,750 flops a chain | 1,749 or 1,750 flops a chain | 1,749 or 1,750 flops a chain |
| DRC, LVS | no class beyond a stock block's | 0 DRC and router violations, LVS clean | 0 DRC and router violations, LVS clean | 0 DRC and router violations, LVS clean | 0 DRC and router violations, LVS clean | 0 DRC and router violations, LVS clean | 0 DRC and router violations, LVS clean | 0 DRC and router violations, LVS clean | 0 DRC and router violations, LVS clean | 0 DRC and router violations, LVS clean |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | 27 of 30, 19 of 20 (one survivor that changes no port) | 27 of 30, 19 of 20 (the same survivor) | 27 of 30, 19 of 20 (the same survivor) |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100% of lines, 99.1% of branches | 100% of lines, 99.1% of branches | 100% of lines, 99.1% of branches | 100% of lines, 99.1% of branches | 100% of lines, 99.1% of branches |
| placed cells | about 50,000 | 58,409 after routing, 48,971 from synthesis | 64,305 after routing, 53,126 from synthesis | 65,044 after routing (405 of them spares), 53,067 from synthesis | 65,044 after routing (404 of them unused spares), 53,051 from synthesis | 64,175 after routing (405 of them spares), 53,342 from synthesis | 65,841 after routing (405 of them spares), 55,181 from synthesis | 65,841 after routing (405 of them spares), 55,181 from synthesis | 66,011 after routing (405 of them spares), 55,181 from synthesis | 65,908 after routing (405 of them spares), 55,181 from synthesis |
| power on the workload at TT | reported; at most 64.0 mW from release 1.3 | 75.6 mW | 75.5 mW | 75.5 mW | 75.5 mW | 32.6 mW | 32.9 mW at 880 MHz | 32.9 mW at 880 MHz, events 1,078 cycles apart | 33.0 mW at 880 MHz (32.961), events 1,078 cycles apart | 32.7 mW at 880 MHz (32.686), events 1,078 cycles apart |

## Status

Every revision is signed off. Run 4 on the base ended with `SIGNOFF PASS charoite: 28 passed`, run 5 on the final
revision with `SIGNOFF PASS charoite: 29 passed`, its frozen table holding the base's ports, pins, pin order, outline
and macro places, and run 6 on release 1.1 with `SIGNOFF PASS charoite: 29 passed`, its frozen table holding release
1.0's ports, pins, pin order, outline, placement and clock tree, apart from the 263 swept cells and the 61 new clock
sinks it lists (the 32 SATURATED flops, their clock gate, the clip flop and the 27 spare flops). Run 7 on release
1.2 ended with `SIGNOFF PASS charoite: 30 passed`, its frozen table holding release 1.1's ports, pins, pin order,
outline, placement, base layers and clock tree with no exception (cells added, removed, resized and moved 0, nets
rerouted 4), and its faults check showing the bench failing on a copy of the RTL without the new term. The own
checks passed on every layout (clock trees at SS, TT and FF, SLVT share, layers, the four-state reset simulation,
the shift through all eight chains, and in run 7 the counter wrap and the per-layer XOR against release 1.1's
GDS). Run 8 on release 1.3 ended with `SIGNOFF PASS charoite: 30 passed`, its goals check holding the power to
64.0 mW (32.6 mW measured), its frozen table holding the base's ports, pins, pin order, outline and macro places, and
its own checks adding the comparison of every output port with release 1.2's at every clock edge of the twelve
testbench runs. Run 9 on release 1.4 ended with `SIGNOFF PASS charoite: 30 passed` at 1.136 ns, its goals check
holding the period to 1.136 ns and the power to 64.0 mW (32.9 mW measured at 880 MHz), its frozen table holding the
base's ports, pins, pin order, outline and macro places, and its own checks comparing every output port with
release 1.3's. Run 10 on release 1.4.1 ended with `SIGNOFF PASS charoite: 30 passed`, with every testbench run,
gate-level run, mutant and coverage run at 1.136 ns, on a final DEF equal to run 9's. Run 11 on release 2.0 ended with
`SIGNOFF PASS charoite: 30 passed`, its goals check holding the die to 21,400 um2 (21,376 um2 measured), the period
to 1.136 ns and the power to 64.0 mW, its frozen table holding release 1.4.1's ports and pin order, and its own
checks holding the placed design to the compact floorplan and every output port to release 1.4.1's. Run 12 on
release 2.1 ended with `SIGNOFF PASS charoite: 30 passed`, its frozen table holding release 2.0's ports, pins, pin
order, outline and macro places with 0 changes, and its own checks adding the port load check and the Liberty check
of the hand-off views, which passed at SS, TT and FF, and comparing every output port with release 2.0's.
`signoff/pending` is empty. The records are
[runs/base_tag.rst](runs/base_tag.rst), [runs/final_drop_closure.rst](runs/final_drop_closure.rst),
[runs/eco_release_1.1.rst](runs/eco_release_1.1.rst), [runs/eco_release_1.2.rst](runs/eco_release_1.2.rst),
[runs/power_release_1.3.rst](runs/power_release_1.3.rst), [runs/speed_release_1.4.rst](runs/speed_release_1.4.rst),
[runs/bench_release_1.4.1.rst](runs/bench_release_1.4.1.rst), [runs/outline_release_2.0.rst](runs/outline_release_2.0.rst),
[runs/ports_release_2.1.rst](runs/ports_release_2.1.rst) and [runs/named_revisions.rst](runs/named_revisions.rst),
and `runs/signoff.csv` holds release 2.1's figures.

Open, as of sign-off run 12 on commit 526f497 (release 2.1):

- The memories have typical-only timing and power views, so memory timing, power and IR drop are estimates.
- Sign-off's comparison of the routed netlist with the RTL rests on random simulation for 309 of 44,262 compare
  points (the distance lanes' squares), and on proof for the rest.
- The DRC deck ran on 44 of the die's 216 windows.
- One control mutant (`fill_start` stuck at 0) and three others change no port, so 19 of 20 control mutants and 27
  of 30 in all are caught (doc/verification.rst, Mutants).
- The twelve bench runs took 31.7 s in run 12, under sign-off's 40 s budget, but 47 s in run 11 and 40.8 s in
  run 10 on a machine that was busy with other builds, so the budget holds only with the machine to itself.
- Hold at FF is +6.6 ps, 2.4 ps below run 11's, on the store's write address.
- Within 0.5 ns of a request edge a fabric reset lets a write be performed or not, whole, and a master that changes
  `hwdata` as `hresetn` falls can have it performed with that data (SR12-1 in doc/design_review.rst).
- The timing models of earlier releases keep their excess setup figures, and their files are unchanged: release 2.0
  up to 5.1 ps and releases 1.4 and 1.4.1 3.4 ps on `s_cand_tvalid`, from the port-net reads that release 2.1
  removed, release 1.2 5.9 ps and the base 11.4 ps on candidate data, traced to the model writer, and release 1.3
  up to 13.3 ps on the same figures, not traced (doc/integration.rst, Known limits).
- The counters' wrap at 2^32, which traffic never reaches, is run by `make counter-wrap` from a testbench top that
  loads the counters through the RTL's hierarchy, outside sign-off's bench.
- The rebuilt named revisions were compared with their signed-off builds by final DEF digest, not signed off again.

## Building

The flow needs the installed `signoff` command, which is the project's sign-off, and the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the ASAP7 platform under
`$FLOW_HOME`. Build products go to `build/`. The checkout builds release 2.1 from its RTL through every stage, from
synthesis and the compact floorplan to routing, a repair round on the routed wires where timing or a slew,
capacitance or fanout limit still fails, fill, GDS and the views; CI runs the same flow to placement. Releases 1.2 and 1.1 were ECOs on the release before them, and
their patches and ECO scripts stand at their own commits, where their make applies them: `make revision-build
REVISION_NAME=v1.2` rebuilds release 1.2 with release 1.1 and 1.0 under it.

The named revisions stand in [revisions.txt](revisions.txt), one a line with its full commit, what it holds and the
sign-off that passed on it. Make takes a revision's commit from that list and not from a tag, because tags do not
travel with the branch, so a clone of main builds every named revision as it is. `make revision-build
REVISION_NAME=v1.0` checks the revision out as a worktree in `build/revisions/v1.0/` and builds it there with its own
make, and a worktree that is already at the listed commit is reused as it stands. A hand-off set takes its name from
the list, and the checkout's own set is named by its short hash when the checkout is not a listed commit (with
`-dirty` for local changes). A clone that was signed off before its own row landed takes its name from the landed
list, given outside the checkout as `REVISIONS_LIST`. `make tags` writes the list's annotated tags into a clone.

| command | what it does |
|---|---|---|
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
| `make power-spacing POWER_SPACING=N` | sign-off's power check alone on the finished layout, with the workload's events N cycles apart |
| `make handoff-checks` | the Liberty models and the abstract's pins held to the routed layout (own checks) |
| `make check-port-loads` | every output port's net holds its driver and the port alone in the final netlist (an own check; `check-port-loads-bad` runs it on release 2.0's final netlist, rebuilt by its name) |
| `make output-loads` | each output port group's setup slack and transition at SS as the parent's load on it grows |
| `make release-floorplan` | release 2.0 rebuilt by its name and its die, rows, pins and macros written to `signoff/release_2.0_floorplan.def`, which the frozen table compares ports, pins, pin order, outline and macros with |
| `make release-1.4.1-floorplan` | the same from release 1.4.1 into `signoff/release_1.4.1_floorplan.def`, whose pin layers and edge order the floorplan stage keeps |

CI runs `.ci/run`, which installs what it uses and calls `make ci`.

## Documents

- [doc/specification.rst](doc/specification.rst): function, formats, timing, floorplan and clocking of both revisions
- [doc/interface.rst](doc/interface.rst): ports, transfers and registers
- [doc/integration.rst](doc/integration.rst): the hand-off set and what the chip must provide
- [doc/microarchitecture.rst](doc/microarchitecture.rst), [doc/model.rst](doc/model.rst),
  [doc/verification.rst](doc/verification.rst)
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them
- [runs/index.rst](runs/index.rst): the runs that decided something
