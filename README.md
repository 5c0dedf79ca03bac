# Charoite-JPS

Charoite-JPS is the anti-kt jet clustering and pileup subtraction engine of a Level-1 trigger correlator ASIC. It
takes a region-event of up to 32 particle candidates on a 64-bit AXI4-Stream, clusters them into anti-kt jets with
winner-take-all recombination, subtracts the event's pileup density times each jet's area, and streams the jets to
the sorter. It also carries the regionizer's 640-bit candidate broadcast across the block in exactly two cycles, and
is configured over a 32-bit AHB-Lite port. The block is built in ASAP7 for 800 MHz at the slow corner, with four
distance lanes and eleven SRAM macros.

This branch holds release 1.2: release 1.1 with the AHB bridge raising no request to the core while it is in
fabric reset, so that a write cut by `hresetn` is performed as issued or not at all and never takes the data driven
during the reset. Release 1.2 is a metal-only ECO on release 1.1's routed layout: one spare AO22 of release 1.1's
spare groups takes the new function, no cell is added, removed, moved or resized, four nets are rerouted, and six
metal and via masks change ([runs/eco_release_1.2.rst](runs/eco_release_1.2.rst)). Release 1.2 is commit 6be8a0f,
the named revision `v1.2`. Release 1.1 (commit 439ec48, `v1.1`) added SATURATED at 0x014, which counts the jets
whose calibrated pT was clipped, as a functional ECO on release 1.0's routed layout that also placed 27 groups of
spare cells ([runs/eco_release_1.1.rst](runs/eco_release_1.1.rst)). Release 1.0 is commit f9a01cf, the named
revision `v1.0`, with its record in [runs/release_1.0.rst](runs/release_1.0.rst). There are two revisions in one outline. The base
revision is the named revision `charoite-base` (commit 2378213). The final revision adds jet calibration: a
constituent count and a leading-constituent pT in every jet, and sixteen eta-binned response factors that scale the
subtracted pT. It keeps the base's outline, pins and macro places.

![Routed layout of release 1.2](doc/layout.png)

The routed release 1.2: the broadcast band along the south edge, the candidate store and table on the west, the
matrix banks either side of the merge core, jets leaving on the north edge.

## Targets and results

The base's figures are from sign-off run 4 on a clean checkout of commit 65cfc8c, whose record is `charoite-base`
(commit 2378213); the final revision's (release 1.0) are from sign-off run 5 on a clean checkout of commit 6ff373e;
release 1.1's are from sign-off run 6, `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit 439ec48,
and release 1.2's from sign-off run 7, the same command on a clean clone of commit 6be8a0f.
Each ran `signoff run signoff/charoite.toml -j 8 --record`, followed by the own checks on the same layout. Memory
timing and power rest on typical-only macro views and are estimates.

| target | specification | base, run 4 | release 1.0, run 5 | release 1.1, run 6 | release 1.2, run 7 |
|---|---|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 1.25 ns, slack at least 0 | +26.6 ps | +28.2 ps | +28.2 ps | +28.2 ps |
| hold at FF | slack at least 0 | +6.4 ps | +7.7 ps | +4.8 ps | +4.8 ps |
| scan shift mode, 100 MHz | met | setup +4.86 ns at SS | setup +4.88 ns at SS | setup +4.88 ns at SS | setup +4.88 ns at SS |
| uncertainty | 38 ps setup, 8 ps hold | in both modes' SDC (sdc check) | in both modes' SDC (sdc check) | in both modes' SDC (sdc check) | in both modes' SDC (sdc check) |
| clustering time | at most 1,050 cycles | 720 in the workload, 1,047 by the bound | 722 in the workload, 1,049 by the bound | 722 in the workload, 1,049 by the bound | 722 in the workload, 1,049 by the bound |
| broadcast latency | exactly two cycles | held under random data (bench) | held under random data (bench) | held under random data (bench) | held under random data (bench) |
| SLVT share | at most 28% of cells | 6.8% (own check) | 5.9% (own check) | 5.9% (own check) | 5.9% (own check) |
| static IR drop | at most 2% per rail | 0.91% VDD, 0.73% VSS | 1.01% VDD, 0.73% VSS | 1.01% VDD, 0.73% VSS | 1.01% VDD, 0.73% VSS |
| outline | 1.5:1, fixed for 50% with the final drop | 199.746 by 133.920 um, 47.3% after routing | same outline, pins and macros (frozen table), 50.9% after routing | release 1.0's cells, pins and clock tree kept (frozen table), 51.2% after routing | release 1.1's cells, fill, pins and clock tree kept, base layers unchanged (frozen table), 51.2% after routing |
| signal layers | M1 to M7, power on M8 and M9 | held (own check) | held (own check) | held (own check) | held (own check) |
| scan | eight chains, balanced within 10% | 1,578 or 1,579 flops a chain | 1,745 or 1,746 flops a chain | 1,745 to 1,777 flops a chain | 1,745 to 1,777 flops a chain |
| DRC, LVS | no class beyond a stock block's | 0 DRC and router violations, LVS clean | 0 DRC and router violations, LVS clean | 0 DRC and router violations, LVS clean | 0 DRC and router violations, LVS clean |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| placed cells | about 50,000 | 58,409 after routing, 48,971 from synthesis | 64,305 after routing, 53,126 from synthesis | 65,044 after routing (405 of them spares), 53,067 from synthesis | 65,044 after routing (404 of them unused spares), 53,051 from synthesis |
| power on the workload at TT | reported | 75.6 mW | 75.5 mW | 75.5 mW | 75.5 mW |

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
GDS). `signoff/pending` holds one row of the project's own, for the Liberty check of the hand-off views, which
fails (below). The records are
[runs/base_tag.rst](runs/base_tag.rst), [runs/final_drop_closure.rst](runs/final_drop_closure.rst),
[runs/eco_release_1.1.rst](runs/eco_release_1.1.rst), [runs/eco_release_1.2.rst](runs/eco_release_1.2.rst) and
[runs/named_revisions.rst](runs/named_revisions.rst), and `runs/signoff.csv` holds release 1.2's figures.

Open: `make check-liberty` fails, because the Liberty models ask up to 5.9 ps more setup of rising candidate data
than the block's own timing at SS (the layout tool's model writer; doc/integration.rst, Known limits). Release 1.2
closes the finding that the review of release 1.1 left open (SR11-3 in doc/design_review.rst). Within 0.5 ns of a
request edge a fabric reset still lets the write be performed or not, whole, and a master that changes `hwdata` as
`hresetn` falls can have it performed with that data (SR12-1); the window's delays come from the layout tool's
timing of the reset synchronizer's asynchronous set. The base revision and releases 1.0 and 1.1 keep the older
behaviour. Listed as limits rather than failures: the memories' typical-only views, the compare points of the
routed netlist that rest on random simulation (217 of 44,241 in releases 1.1 and 1.2), the DRC deck's draw of
windows, three mutants that change no port (doc/verification.rst), and the counters' wrap at 2^32, which traffic never reaches, so that `make counter-wrap` runs it from a testbench top that
loads the counters through the RTL's hierarchy, outside sign-off's bench.

## Building

The flow needs the installed `signoff` command, which is the project's sign-off, and the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the ASAP7 platform under
`$FLOW_HOME`. Build products go to `build/`. The checkout builds release 1.2: make first rebuilds release 1.1 from
its listed commit in `build/revisions/v1.1/`, whose own make rebuilds release 1.0 under it, then checks that the
committed patch `eco/release_1.2/patch.txt` is what `scripts/metal_patch.py` writes from release 1.1's layout and
`eco/release_1.2/change.toml`, and applies it in one ECO stage (`flow/eco.tcl`) on release 1.1's routed database,
which moves pins between nets and reroutes only the nets it touched. The current RTL is synthesised for sign-off's
equivalence. `make eco-patch` writes the patch anew after a change of the change file. Release 1.1's functional ECO
scripts stand at its own commit. `make route` still takes the current RTL through
the whole flow to routing, which CI runs to placement.

The named revisions stand in [revisions.txt](revisions.txt), one a line with its full commit, what it holds and the
sign-off that passed on it. Make takes a revision's commit from that list and not from a tag, because tags do not
travel with the branch, so a clone of main builds every named revision as it is. `make revision-build
REVISION_NAME=v1.0` checks the revision out as a worktree in `build/revisions/v1.0/` and builds it there with its own
make, and a worktree that is already at the listed commit is reused as it stands. A hand-off set takes its name from
the list, and the checkout's own set is named by its short hash when the checkout is not a listed commit (with
`-dirty` for local changes). `make tags` writes the list's annotated tags into a clone.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan and four-state checks, and the named revisions' commits in the branch's history |
| `make` | every stage to GDS and the views in `build/flow/views/` |
| `make signoff` | from a clean checkout: releases 1.1 and 1.0 rebuilt in their worktrees, the metal-only ECO to GDS and the views, the whole sign-off run (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), and the project's own checks |
| `make own-checks own-checks-bad` | the own checks on the layout, and each on an input that must fail |
| `make loop-slack` | the merge loop's setup slack at placement |
| `make revision-signoff REVISION_NAME=NAME` | a named revision built in its worktree under `build/revisions/` (`revision-build`), then signed off there |
| `make base-build base-signoff` | the same for the base revision, `charoite-base` |
| `make handoff` | the hand-off sets of the checkout and of the base (`BASE_REVISION`, default `charoite-base`) in `build/handoff/`, each with its sign-off verdict and a manifest; run after `make signoff` and `make base-signoff` |
| `make tags` | the annotated tags of the named revisions, made where missing, with a failure for one that points elsewhere |
| `make eco-patch` | release 1.2's metal patch written anew from release 1.1's layout into `eco/release_1.2/patch.txt` |
| `make check-masks` | the per-layer XOR of release 1.2's GDS against release 1.1's, which fails when a layer below the metal differs (an own check; `check-masks-bad` runs it on release 1.1 against 1.0) |
| `make counter-wrap` | the counters' wrap at 2^32, from the testbench top that loads them through the RTL (an own check) |
| `make handoff-checks` | the Liberty models and the abstract's pins held to the routed layout |

CI runs `.ci/run`, which installs what it uses and calls `make ci`.

## Documents

- [doc/specification.rst](doc/specification.rst): function, formats, timing, floorplan and clocking of both revisions
- [doc/interface.rst](doc/interface.rst): ports, transfers and registers
- [doc/integration.rst](doc/integration.rst): the hand-off set and what the chip must provide
- [doc/microarchitecture.rst](doc/microarchitecture.rst), [doc/model.rst](doc/model.rst),
  [doc/verification.rst](doc/verification.rst)
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them
- [runs/index.rst](runs/index.rst): the runs that decided something
