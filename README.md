# Charoite-JPS

Charoite-JPS is the anti-kt jet clustering and pileup subtraction engine of a Level-1 trigger correlator ASIC. It
takes a region-event of up to 32 particle candidates on a 64-bit AXI4-Stream, clusters them into anti-kt jets with
winner-take-all recombination, subtracts the event's pileup density times each jet's area, and streams the jets to
the sorter. It also carries the regionizer's 640-bit candidate broadcast across the block in exactly two cycles, and
is configured over a 32-bit AHB-Lite port. The block is built in ASAP7 for 800 MHz at the slow corner, with four
distance lanes, eleven SRAM macros and about 58,600 placed cells.

![Routed layout](doc/layout.png)

The routed base: the broadcast band along the south edge, the candidate store and table on the west, the matrix
banks either side of the merge core, jets leaving on the north edge.

## Targets and results

Figures are from sign-off run 4 of the base revision, on a clean checkout of commit 65cfc8c
(`signoff run signoff/charoite.toml -j 8 --record`), in the frozen outline, unless the row says otherwise. Memory timing and power rest on typical-only macro views and are
estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 1.25 ns, slack at least 0 | +26.6 ps | run 4 |
| hold at FF | slack at least 0 | +6.4 ps | run 4 |
| scan shift mode, 100 MHz | met in both modes | setup +4.86 ns at SS, hold +6.4 ps at FF | run 4 |
| uncertainty | 38 ps setup, 8 ps hold | in both modes' SDC | run 4, sdc check |
| clustering time | at most 1,050 cycles | 720 in the workload, 1,047 worst case by the model's bound | run 4 bench; specification, Cycle budget |
| broadcast latency | exactly two cycles | two cycles under random data | run 4 bench |
| SLVT share | at most 28% of cells | 6.8% | own check, run 4 layout |
| static IR drop | at most 2% per rail | 0.91% VDD, 0.73% VSS | run 4 |
| outline | 1.5:1, 50% with the final drop | 199.746 by 133.920 um (26,750 um2, a goal of the limits), base at 47.3% | run 4 |
| signal layers | M1 to M7, power on M8 and M9 | held | own check, run 4 layout |
| pin edges | per the specification's floorplan | held | own check, run 4 layout |
| scan | eight chains, balanced within 10% | 8 chains of 1,578 or 1,579 flops | own checks, run 4 layout |
| DRC, LVS | no class beyond a stock block's | 0 DRC and 0 router violations, LVS clean | run 4 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | run 4 |
| coverage | 90% of lines and branches | 100%, 100% | run 4 |
| placed cells | about 50,000 | 58,582 (48,971 from synthesis) | run 4 |

## Status

The base revision is signed off: sign-off run 4, on a clean checkout of commit 65cfc8c, ended with
`SIGNOFF PASS charoite: 28 passed`, and the own checks passed on the same layout (clock trees at SS, TT and FF with
`clk` skew 25.8 ps at SS, SLVT share, layers, the four-state reset simulation and the shift through all eight
chains). Nothing is pending, so there is no `signoff/pending`. The run is recorded in
[runs/base_tag.rst](runs/base_tag.rst) and its figures in `runs/signoff.csv`. The commit that records it is tagged
`charoite-base`, and the base is rebuilt from that tag.

## Building

The flow needs the installed `signoff` command, which is the project's sign-off, and the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the ASAP7 platform under
`$FLOW_HOME`. Build products go to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, equivalence of the placed netlist, the early sign-off, and the floorplan and four-state checks |
| `make` | every stage to GDS and the hand-off views in `build/flow/views/` (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC) |
| `make signoff` | every stage from a clean checkout, the whole sign-off run, and the project's own checks |
| `make own-checks own-checks-bad` | the own checks on the layout, and each on an input that must fail |
| `make handoff` | the hand-off sets of the checkout and of the base tag (`BASE_REVISION`, default `charoite-base`) in `build/handoff/`, each with its sign-off verdict and a manifest |
| `make handoff-checks` | the Liberty models and the abstract's pins held to the routed layout |

CI runs `.ci/run`, which installs what it uses and calls `make ci`.

## Documents

- [doc/specification.rst](doc/specification.rst): function, formats, timing, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, transfers and registers
- [doc/microarchitecture.rst](doc/microarchitecture.rst), [doc/model.rst](doc/model.rst),
  [doc/verification.rst](doc/verification.rst), [doc/integration.rst](doc/integration.rst)
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them
- [runs/index.rst](runs/index.rst): the runs that decided something
