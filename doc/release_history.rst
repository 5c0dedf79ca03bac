Charoite-JPS release history
============================

Charoite-JPS has two revisions in one outline: the base revision, named ``charoite-base``, and the final revision with
jet calibration, which was released as 1.0, 1.1, 1.2, 1.3, 1.4, 1.4.1, 2.0, 2.1 and 2.2. Every release is a named revision
in ``revisions.txt``, listed with its full commit, and ``make revision-build REVISION_NAME=NAME`` rebuilds it by that
name from a clone of main.

Every revision is signed off. Release 2.2 is the current release and takes release 2.1's slot in the chip's next
floorplan, while release 1.4.1 stays the release for the chip's current slot.

Base revision
-------------

The base revision is the engine without jet calibration, in the outline of 199.746 by 133.920 um (26,750 um2) that
both revisions share. It is the named revision ``charoite-base`` at commit 2378213, and it stays the fallback if the
final revision is not taken.

Sign-off run 4 ran the whole command with ``--record`` on a clean checkout of commit 65cfc8c, which holds the power
grid fix and the outline's area goal, and ended with ``SIGNOFF PASS charoite: 28 passed``. The commit that records the
run, 2378213, differs from 65cfc8c only in runs/ and the README. The own checks passed on the same layout: the ``clk``
tree (25.8 ps of skew at SS), the SLVT share, the routing layers, the four-state reset simulation (459 checks) and the
shift through all eight chains.

.. list-table:: Base revision, sign-off run 4
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, 1.25 ns
     - +26.6 ps, in the merge loop's select tree
   * - hold at FF
     - +6.4 ps
   * - scan shift, setup at SS
     - +4.86 ns
   * - static IR drop, VDD and VSS
     - 0.91% (6.37 mV), 0.73% (5.13 mV)
   * - power on the workload at TT
     - 75.6 mW (75.559)
   * - cells after routing, from synthesis
     - 58,409, 48,971
   * - utilization after routing
     - 47.3%
   * - SLVT share (own check)
     - 6.8%
   * - scan chains
     - 1,578 or 1,579 flops
   * - ``cluster_cycles`` in the workload, by the bound
     - 720, 1,047
   * - mutants, all and control
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 100% (924 of 924), 100% (417 of 417)

The base was signed off twice more from its listed commit. For release 1.0, ``make signoff`` on a clean clone of the
base gave run 4's figures exactly and ``SIGNOFF PASS charoite: 29 passed``, its record check included. Later,
``make base-signoff`` in a clone of main at 60b4371, which held no tags, checked the base out at 2378213, built it and
ended with ``SIGNOFF PASS charoite: 28 passed``. Every figure of run 4 came back, and the mutant draw left one control
survivor (19 of 20). The records are `runs/base_tag.rst <../runs/base_tag.rst>`__ and `runs/named_revisions.rst
<../runs/named_revisions.rst>`__.

Release 1.0
-----------

Release 1.0 is the first release of the final revision, commit f9a01cf and the named revision ``v1.0``. The final
revision adds jet calibration to the base. Every jet carries its constituent count in bits 47:42 and its leading
constituent's pT in bits 63:48, and sixteen eta-binned response factors (RESP0 to RESP15) scale the subtracted pT. It
keeps the base's outline, pins and macro places and every target, and it was laid out with the base's flow scripts and
settings unchanged. Synthesis gave 8.5% more cells than for the base.

Sign-off run 5 ran the whole command with ``--record`` on a clean checkout of commit 6ff373e and ended with
``SIGNOFF PASS charoite: 29 passed``. Its frozen table held the base's ports, pins, pin order, outline and macro
places with 0 changes. ``make signoff`` on a clean clone of the release commit f9a01cf then gave run 5's figures
exactly and ``SIGNOFF PASS charoite: 30 passed``, its record check included. The own checks passed on that layout: the
clock trees at SS, TT and FF (``clk`` skew 30.9 ps at SS), the SLVT share, the layers, the four-state reset simulation
and the shift through all eight chains.

.. list-table:: Release 1.0, sign-off run 5
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, 1.25 ns
     - +28.2 ps, at the merge step counter
   * - hold at FF
     - +7.7 ps
   * - scan shift, setup at SS
     - +4.88 ns
   * - static IR drop, VDD and VSS
     - 1.01% (7.09 mV), 0.73% (5.13 mV)
   * - power on the workload at TT
     - 75.5 mW (75.497)
   * - cells after routing, from synthesis
     - 64,305, 53,126
   * - utilization after routing
     - 50.9%
   * - SLVT share (own check)
     - 5.9%
   * - scan chains
     - 1,745 or 1,746 flops
   * - ``cluster_cycles`` in the workload, by the bound
     - 722, 1,049
   * - mutants, all and control
     - 27 of 30, 20 of 20

The utilization after routing is 0.9 points above the 50% for which the outline was sized. ``make check-liberty``
failed on release 1.0's timing models, on setup of rising ``s_cand_tdata`` at the ingress registers (15 of 352 figures
at each corner, worst +5.88 ps at SS), and stood in ``signoff/pending`` until release 2.1. The tags ``v1.0`` and
``charoite-base`` were made in the working copy in which the release was prepared and never travelled with the branch,
so from commit 4258cbb on make takes each revision's commit from ``revisions.txt``. The records are
`runs/final_drop_closure.rst <../runs/final_drop_closure.rst>`__, `runs/release_1.0.rst <../runs/release_1.0.rst>`__
and `runs/handoff_views.rst <../runs/handoff_views.rst>`__.

Release 1.1
-----------

Release 1.1 is commit 439ec48, the named revision ``v1.1``. It adds the read-only register SATURATED at AHB offset
0x014, which counts the jets whose calibrated pT was clipped to 0xFFFF. The change was made as a functional ECO on
release 1.0's routed layout, so that every cell, wire and clock branch that it does not touch stays as it was signed
off. The patch adds 425 cells of logic and removes 263, and it places 405 spare cells in 27 groups for later
metal-only changes. A chip that integrated release 1.0 takes release 1.1's views without a change to its floorplan.

Sign-off run 6 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 439ec48. It rebuilt release 1.0
from its listed commit, applied the patch, signed off and ran the own checks, and it ended with
``SIGNOFF PASS charoite: 29 passed``. Its frozen table held release 1.0's ports, pins, pin order, outline, placement
and clock tree, apart from the 263 swept cells and the 61 new clock sinks that it lists (the 32 SATURATED flops, their
clock gate, the clip flop and the 27 spare flops). The own checks passed, and the counters' wrap at 2^32
(``make counter-wrap``) joined them with this release.

.. list-table:: Release 1.1, sign-off run 6
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, 1.25 ns
     - +28.2 ps, on release 1.0's merge loop paths
   * - hold at FF
     - +4.8 ps, on a scan path into the OVERRUN counter, whose clock gate shares its clock leaf with the new gate
   * - scan shift, setup at SS
     - +4.88 ns
   * - static IR drop, VDD and VSS
     - 1.01%, 0.73%
   * - power on the workload at TT
     - 75.5 mW (75.541)
   * - cells after routing, from synthesis
     - 65,044 (405 of them spares), 53,067
   * - utilization after routing
     - 51.2%
   * - scan chains
     - 1,745 to 1,777 flops
   * - ``make check-liberty`` (own check, in run 6's clone)
     - 15, 15 and 14 of 352 figures off at SS, TT and FF, worst +5.88 ps at SS

The record is `runs/eco_release_1.1.rst <../runs/eco_release_1.1.rst>`__.

Release 1.2
-----------

Release 1.2 is commit 6be8a0f, the named revision ``v1.2``. Its AHB bridge raises no request to the core while it is
in fabric reset. Up to release 1.1, a write cut by ``hresetn`` between its address phase and its request edge was
still raised at the first ``hclk`` edge in reset, with the data that ``hwdata`` carried there (Design review, SR11-3).
The RTL change is one term in the request register's set condition (``start & fabric_rst_n``). It was made as a
metal-only ECO on release 1.1's routed layout, from one spare AO22x1 that release 1.1 placed. Every cell keeps its
master and place, fill included, and only four nets are wired again, on M2 to M4 and V1 to V3, so the change costs six
masks. A chip that integrated release 1.1 takes release 1.2's views without a change to its floorplan.

Sign-off run 7 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 6be8a0f. It rebuilt releases 1.0
and 1.1 from their listed commits, applied the metal patch and ended with ``SIGNOFF PASS charoite: 30 passed``. Its
frozen table held release 1.1's ports, pins, pin order, outline, placement, base layers and clock tree with no
exception (cells added, removed, resized and moved 0, nets rerouted 4). Its faults check showed the bench failing on a
copy of the RTL without the new term. The own checks passed, among them the counters' wrap and the new per-layer XOR
of the GDS against release 1.1's (``make check-masks``), which found differences on M2, M3, M4, V1, V2 and V3 alone.

.. list-table:: Release 1.2, sign-off run 7
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, 1.25 ns
     - +28.2 ps
   * - hold at FF
     - +4.8 ps
   * - static IR drop, VDD and VSS
     - 1.01%, 0.73%
   * - power on the workload at TT
     - 75.5 mW (75.541)
   * - cells after routing, from synthesis
     - 65,044 (404 of them unused spares), 53,051
   * - utilization after routing
     - 51.2%
   * - wire length
     - 648,881 um, against 648,862 um in release 1.1
   * - timing models against release 1.1's
     - within 0.4 ps, except ``hclk`` (2.6 ps) and the clock-to-output of ``hreadyout`` and ``hresp`` (up to 21 ps
       more at SS and 24 ps at FF)

The fix leaves a window. When ``hresetn`` falls within 0.5 ns of a write's request edge, the write is performed whole
or not at all, and a master that changes ``hwdata`` as ``hresetn`` falls can have it performed with that data (Design
review, SR12-1). Every later release keeps this behaviour. The power breakdown that led to release 1.3 was measured on
release 1.2 rebuilt by its name. The records are `runs/eco_release_1.2.rst <../runs/eco_release_1.2.rst>`__ and
`runs/power_release_1.2.rst <../runs/power_release_1.2.rst>`__.

Release 1.3
-----------

Release 1.3 is commit c954b6b, the named revision ``v1.3``. It has release 1.2's function, with the same values on
every output port in every cycle of every testbench run, and draws 32.6 mW on the workload at TT in place of 75.5 mW.
In release 1.2 the 21 memory clock pins drew 45.2 mW, while the memories were used in under 6% of the cycles. Each
memory clock pin now has a clock gate of its own, enabled by that port's own enable. Release 1.3 is laid out in full
from its RTL in the base revision's frozen floorplan, so its cells, clock tree and wiring are new, and the spare cell
groups are placed again. The power limit of 64.0 mW applies from this release on.

Sign-off run 8 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit c954b6b and ended with
``SIGNOFF PASS charoite: 30 passed``. Its goals check held the power to 64.0 mW (32.6 mW measured), and its frozen
table held the base's ports, pins, pin order, outline and macro places. The own checks added the comparison of every
output port with release 1.2's at every clock edge of the twelve testbench runs (655,897 edges).

.. list-table:: Release 1.3, sign-off run 8
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, 1.25 ns
     - +33.6 ps, in a distance lane's multiplier
   * - hold at FF
     - +8.3 ps
   * - static IR drop, VDD and VSS
     - 0.61%, 0.46%
   * - power on the workload at TT
     - 32.6 mW (32.604), the memory clock pins 2.192 mW in place of 45.192 mW
   * - cells after routing, from synthesis
     - 64,175 (405 of them spares), 53,342
   * - utilization after routing
     - 51.1%
   * - SLVT share (own check)
     - 7.7%
   * - coverage, lines and branches
     - 100%, 99.1%
   * - ``make check-liberty`` (own check, in run 8's clone)
     - 34, 34 and 33 of 352 figures off at SS, TT and FF, worst +13.26 ps at SS

The two records disagree on run 8's branch coverage. The record of release 1.3 gives 100%, and that of release 1.4
gives 99.1% for run 8 as for run 9, whose RTL and testbench were the same. Run 8's report is not kept, so the figure
above is release 1.4's record's and is not confirmed. The record is
`runs/power_release_1.3.rst <../runs/power_release_1.3.rst>`__.

Release 1.4
-----------

Release 1.4 is commit 2af7770, the named revision ``v1.4``. It is release 1.3's RTL closed at a ``clk`` period of
1.136 ns (880 MHz at SS) in the same frozen floorplan, with every port budget kept in nanoseconds. At 880 MHz a bunch
crossing is 22 cycles, and the chip carries 49 engines in place of 54, which gives each engine 1,078 cycles for a
region-event. Synthesis and every repair of the flow take their goal from the constraints' period. At 1.136 ns they
close the 354 endpoints that release 1.3's layout fails at that period (worst -80.4 ps), with no change to the RTL,
floorplan, macros or clock tree.

Sign-off run 9 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 2af7770 and ended with
``SIGNOFF PASS charoite: 30 passed`` at 1.136 ns. Its goals check held the period to 1.136 ns and the power to 64.0 mW
(32.9 mW measured at 880 MHz), and its frozen table held the base's ports, pins, pin order, outline and macro places.
The own checks compared every output port with release 1.3's. A first attempt on commit 060121a failed the power, IR
drop and goals checks, because the power workload ran at 1.25 ns, and the sign-off configuration now gives the
workload the signed-off period.

.. list-table:: Release 1.4, sign-off run 9
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, 1.136 ns
     - +22.6 ps, the merge loop's recombination from the select registers into the summed pT
   * - hold at FF
     - +8.6 ps
   * - static IR drop, VDD and VSS
     - 0.54%, 0.32%
   * - power on the workload at TT, 880 MHz
     - 32.9 mW (32.905), events 1,080 cycles apart
   * - cells after routing, from synthesis
     - 65,841 (405 of them spares), 55,181
   * - utilization after routing
     - 51.2%
   * - SLVT share (own check)
     - 8.0%
   * - ``make check-liberty`` (own check, in run 9's clone)
     - 1 figure off at SS, setup of falling ``s_cand_tvalid``, +3.37 ps
   * - final DEF digest
     - ``0ee2c774...``

The testbench of release 1.4 stayed at 1.25 ns, because two of its runs failed at 1.136 ns on a race in its candidate
source. Its functional runs and port comparison ran at 1.25 ns, and the short core reset's margin at 880 MHz was
computed and not simulated. Release 1.4.1 closes this. The record is `runs/speed_release_1.4.rst
<../runs/speed_release_1.4.rst>`__.

Release 1.4.1
-------------

Release 1.4.1 is commit 79a9a14, the named revision ``v1.4.1``. It is release 1.4's RTL and layout, with a testbench
that runs every run at 1.136 ns, crosses between the clocks at every phase of the fabric clock against the core clock,
spaces the workload's events 1,078 cycles apart, and simulates the short core reset's margin against the bridge's
acknowledgement. The race is fixed in the candidate source. No RTL, constraint or flow setting changed, so the final
DEF is run 9's to the bit. Release 1.4.1 stays the release for the chip's current slot.

Sign-off run 10 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 79a9a14 and ended with
``SIGNOFF PASS charoite: 30 passed``, with every testbench run, gate-level run, mutant and coverage run at 1.136 ns,
on a final DEF equal to run 9's. The own checks passed, among them the port comparison with release 1.3 at each run's
own phase (670,323 edges) and the short reset's margin (``make reset-margin``).

.. list-table:: Release 1.4.1, sign-off run 10
   :header-rows: 1

   * - figure
     - value
   * - layout figures
     - run 9's: setup +22.6 ps at SS, hold +8.6 ps at FF, IR drop 0.54% and 0.32%, 65,841 cells, 51.2%
   * - power on the workload at TT, 880 MHz
     - 32.9 mW (32.909), events 1,078 cycles apart
   * - mutants, all and control
     - 27 of 30, 19 of 20
   * - coverage, lines and branches
     - 100% (974 of 974), 99.1% (427 of 431)
   * - compare points on random simulation in the RTL check
     - 309 of 44,262
   * - the twelve bench runs
     - 40.8 s, over sign-off's 40 s budget, which it reports as a note (39.0 s on an otherwise idle machine)

The control mutant that survives (``fill_start`` stuck at 0 in ``pair_fill``) changes no port, and the level of 20 of
20 was not kept (Charoite-JPS verification, Mutants). The model figure of release 1.4 stays in release 1.4.1's views,
which are written from the same layout. The record is `runs/bench_release_1.4.1.rst
<../runs/bench_release_1.4.1.rst>`__.

Release 2.0
-----------

Release 2.0 is commit 10ada7b, the named revision ``v2.0``. It is release 1.4.1's RTL, function, ports, clocks and
speed grade laid out in a compact outline of 179.118 by 119.340 um (21,376 um2), 80% of release 1.0's die, for the
chip's next floorplan. Every port keeps its edge, layer and order, and the broadcast pins keep their heights. The
macros are placed again from the data flow, and the band's middle under the broadcast bus takes logic at up to 45%.
The floorplan was planned before any layout (Charoite-JPS specification, Compact outline), and the review findings
R20-1 to R20-6 were folded into the plan. The first trial routed with 56 M8 step and width violations where the west
matrix group's supply grid ended inside an M9 strap. The second, with the west group moved 0.54 um clear of that strap
onto release 1.4.1's columns, routed clean and was signed off at 64.5% utilization.

Sign-off run 11 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 10ada7b and ended with
``SIGNOFF PASS charoite: 30 passed``. Its goals check held the die to 21,400 um2 (21,376 um2 measured), the period to
1.136 ns and the power to 64.0 mW, and its frozen table held release 1.4.1's ports and pin order. The own checks held
the placed design to the compact floorplan and every output port to release 1.4.1's.

.. list-table:: Release 2.0, sign-off run 11
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, 1.136 ns
     - +32.6 ps, in a distance lane's multiplier
   * - hold at FF
     - +9.0 ps
   * - scan shift, setup at SS
     - +4.87 ns
   * - static IR drop, VDD and VSS
     - 0.28%, 0.29%
   * - power on the workload at TT, 880 MHz
     - 33.0 mW (32.961), events 1,078 cycles apart
   * - cells after routing, from synthesis
     - 66,011 (405 of them spares), 55,181
   * - utilization after routing
     - 64.5%
   * - SLVT share (own check)
     - 9.8%
   * - wire length
     - 598,540 um, against 666,414 um in release 1.4.1
   * - DRC
     - 0, the deck on 44 of the die's 216 windows
   * - the twelve bench runs
     - 47 s, over sign-off's 40 s budget, while the named revisions were rebuilt on the same machine
   * - ``make check-liberty`` (own check)
     - 4 figures off, all setup of ``s_cand_tvalid``, worst +5.11 ps at SS
   * - final DEF digest
     - ``3108bd27...``

.. figure:: ../runs/outline_release_2.0_congestion.png
   :width: 600px

   Release 2.0's global route, each gcell's wires over its tracks (blue under 40%, green, yellow, red under 100%,
   white over it), macros shaded. The map is drawn from the guides of the second floorplan's global route, the
   layout of sign-off run 11.

The record is `runs/outline_release_2.0.rst <../runs/outline_release_2.0.rst>`__.

Release 2.1
-----------

Release 2.1 is commit 526f497, the named revision ``v2.1``. It is release 2.0's RTL, function, ports, clocks, speed
grade and floorplan, laid out anew with every output port driven by a cell that drives that port alone. In release
2.0, 98 output port bits were also read inside the block from their port nets, so its internal timing depended on the
parent's load, and its timing models asked up to 5.1 ps more setup of ``s_cand_tvalid`` than its own timing. The place
stage now leaves every internal load on the net ahead of the port's buffer, an own check holds the final netlist to
that, and the models agree with the block's timing in all 352 figures at each corner. The routed repair round now also
repairs slew, capacitance and fanout limits, because two hold buffers on the store's shared write address exceeded the
320 ps slew limit on the first routed layout.

Sign-off run 12 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 526f497 and ended with
``SIGNOFF PASS charoite: 30 passed``. Its frozen table held release 2.0's ports, pins, pin order, outline and macro
places with 0 changes. The own checks added the port load check and the Liberty check of the hand-off views, which
passed at SS, TT and FF, and compared every output port with release 2.0's. ``signoff/pending`` is empty, and
``runs/signoff.csv`` holds release 2.1's figures.

.. list-table:: Release 2.1, sign-off run 12
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, 1.136 ns
     - +44.3 ps, in a distance lane's multiplier
   * - hold at FF
     - +6.6 ps, on the store's write address
   * - scan shift, setup at SS
     - +4.86 ns
   * - static IR drop, VDD and VSS
     - 0.41%, 0.48%
   * - power on the workload at TT, 880 MHz
     - 32.7 mW (32.686), events 1,078 cycles apart
   * - cells after routing, from synthesis
     - 65,908 (405 of them spares), 55,181
   * - utilization after routing
     - 64.1%
   * - SLVT share (own check)
     - 9.5%
   * - output port bits whose net drives the port alone (own check)
     - 749 of 749
   * - ``make check-liberty`` (own check)
     - 0 of 352 figures off at SS, TT and FF, worst +1.35 ps
   * - the twelve bench runs
     - 31.7 s, under sign-off's 40 s budget
   * - final DEF digest
     - ``bd0a25f6...``

These items were open as of sign-off run 12.

- The memories have typical-only timing and power views, so memory timing, power and IR drop are estimates.
- Sign-off's comparison of the routed netlist with the RTL rests on random simulation for 309 of 44,262 compare
  points (the distance lanes' squares), and on proof for the rest.
- The DRC deck ran on 44 of the die's 216 windows.
- One control mutant (``fill_start`` stuck at 0) and three others change no port, so 19 of 20 control mutants and
  27 of 30 in all are caught (Charoite-JPS verification, Mutants).
- The twelve bench runs fit sign-off's 40 s budget only with the machine to itself (31.7 s in run 12, against 47 s in
  run 11 and 40.8 s in run 10 on a machine that was busy with other builds).
- Hold at FF is +6.6 ps, 2.4 ps below run 11's, on the store's write address.
- The leaf clock buffers of the band's two broadcast columns are kept out of the columns by their placement regions
  and stand on the first row above the band, where they set the worst VDD drop. Letting them into the columns is
  left for a later release.
- Within 0.5 ns of a request edge a fabric reset lets a write be performed or not, whole, and a master that changes
  ``hwdata`` as ``hresetn`` falls can have it performed with that data (Design review, SR12-1).
- The counters' wrap at 2^32, which traffic never reaches, is run by ``make counter-wrap`` from a testbench top that
  loads the counters through the RTL's hierarchy, outside sign-off's bench.

The static IR drop rose from run 11's 0.28% and 0.29% to 0.41% on VDD and 0.48% on VSS with the new clock tree,
at clock buffers on the first row above the band and in the channel between matrix banks 4 and 6. The commits after
526f497 change documents, comments, analysis scripts and the default goal of ``make`` only, and the layout that
they build has run 12's final DEF. The record is `runs/ports_release_2.1.rst <../runs/ports_release_2.1.rst>`__.

Release 2.2
-----------

Release 2.2 is commit cc50eda, the named revision ``v2.2``. It is release 2.1 with three faults mended in one layout,
laid out anew from its RTL in release 2.0's floorplan with the same frozen table:

- The AHB bridge's core-reset flag, which falls with ``rst_n`` at any time against ``hclk``, entered the load of the
  42 registers held for the core's request beside the request register, so a short ``rst_n`` at a request edge
  could have the core perform an access that mixed two. At the data phase's last edge it entered ``ready_q``,
  ``error_q`` and ``hrdata`` together. The held registers now load without it, and at the last edge it enters one
  register, ``cut`` (Charoite-JPS specification, Reset). Every port behaves as before in a simulation without
  delays.
- The interface's 0.5 ns ``hresetn`` window had been timed only on release 1.2's layout. ``make reset-window``, an
  own check of ``make signoff``, now times it at SS, TT and FF with the asynchronous arcs enabled, and fails where a
  held register is reached by either reset.
- The route stage compared the setup slack in seconds with a gate in picoseconds, so the gate never stopped the
  flow. Both are now in picoseconds.

The timing models are now written without the layout tool's delay for two inputs of a cell that share a net, which
the sign-off timer does not have, because release 2.2's first models asked up to 10.42 ps more setup of rising
candidate data than its timing. The scripts and patches of release 1.1's ECO and release 1.2's metal-only change
are kept in ``eco/``, outside the build.

Sign-off run 13 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit cc50eda and ended with
``SIGNOFF PASS charoite: 30 passed``, its frozen table holding release 2.0's ports, pins, pin order, outline and macro
places with 0 changes. The own checks added the reset window check, which passed at SS, TT and FF and fails on
release 2.1's layout. ``signoff/pending`` is empty, and ``runs/signoff.csv`` holds release 2.2's figures.

.. list-table:: Release 2.2, sign-off run 13, beside release 2.1's run 12
   :header-rows: 1

   * - figure
     - release 2.1, run 12
     - release 2.2, run 13
   * - setup at SS, 1.136 ns
     - +44.3 ps
     - +33.2 ps, in a distance lane's square
   * - hold at FF
     - +6.6 ps
     - +8.5 ps, on the store's write data
   * - scan shift, setup at SS
     - +4.86 ns
     - +4.87 ns
   * - static IR drop, VDD and VSS
     - 0.41%, 0.48%
     - 0.33%, 0.41%
   * - power on the workload at TT, 880 MHz
     - 32.686 mW
     - 32.250 mW
   * - cells after routing, from synthesis
     - 65,908, 55,181
     - 63,470, 53,556 (405 spares in both)
   * - utilization after routing
     - 64.1%
     - 63.4%
   * - SLVT share (own check)
     - 9.5%
     - 8.8%
   * - ``hresetn`` window at SS: data and setup, clock (own check)
     - 273.7 ps, 179.5 ps (timed since, on its rebuild)
     - 276.2 ps, 198.8 ps
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - coverage, lines and branches
     - 100%, 99.1%
     - 100%, 99.1%
   * - the twelve bench runs
     - 31.7 s
     - 25.3 s
   * - ``make check-liberty`` (own check)
     - 0 of 352 figures off, worst +1.35 ps
     - 0 of 352 figures off, worst +0.98 ps
   * - jet outputs' largest load (``make output-loads``)
     - 49 fF
     - 32 fF
   * - final DEF digest
     - ``bd0a25f6...``
     - ``e6e51cf2...``

Every target of release 2.1 holds. Setup slack is 11.1 ps lower, in another lane path of the same class, and the
IR drop and power are lower. In release 2.2's synthesized netlist 41 of the 66 jet outputs' nets have no load inside
the block, so the place stage leaves the inverter after their register as their driver, and the jet outputs take
32 fF against 49 fF. The record is
`runs/reset_release_2.2.rst <../runs/reset_release_2.2.rst>`__.

After release 2.2 the testbench's top became ``charoite_bench``, which holds the locked bench unchanged and beside it a
check of the time from an event's last beat to its first jet against the specification's table of the phase from
ready to first select (Charoite-JPS verification, First-jet timing). A fill whose off-diagonal tiles took five lane
cycles in place of four had passed every test, since no jet's value and no budget changes with it; sign-off now holds
it as the fault ``fill_off_cycles``. Sign-off run 14, ``make signoff`` on a clean clone of commit 2704ff6, passed with
release 2.2's RTL and layout (final DEF ``e6e51cf2...``) and run 13's figures. The record is
`runs/first_jet_check.rst <../runs/first_jet_check.rst>`__.

Targets and results
-------------------

Each column below is one release's sign-off run. Run 4 on the base was made on a clean checkout of commit 65cfc8c,
whose record was committed as ``charoite-base`` (commit 2378213), and run 5 on release 1.0 on a clean checkout of
commit 6ff373e. Runs 6 to 13 were each ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of the release's own
commit: 439ec48 (run 6, release 1.1), 6be8a0f (run 7, release 1.2), c954b6b (run 8, release 1.3), 2af7770 (run 9,
release 1.4), 79a9a14 (run 10, release 1.4.1), 10ada7b (run 11, release 2.0), 526f497 (run 12, release 2.1) and
cc50eda (run 13, release 2.2). Each
ran ``signoff run signoff/charoite.toml -j 8 --record``, followed by the own checks on the same layout. Memory timing
and power rest on typical-only macro views and are estimates.

.. list-table:: Targets and results by release
   :header-rows: 1
   :stub-columns: 1

   * - target
     - specification
     - base, sign-off run 4
     - release 1.0, sign-off run 5
     - release 1.1, sign-off run 6
     - release 1.2, sign-off run 7
     - release 1.3, sign-off run 8
     - release 1.4, sign-off run 9
     - release 1.4.1, sign-off run 10
     - release 2.0, sign-off run 11
     - release 2.1, sign-off run 12
     - release 2.2, sign-off run 13
   * - core clock, setup at SS (0.63 V, 100 C)
     - 1.25 ns, 1.136 ns from release 1.4, slack at least 0
     - +26.6 ps
     - +28.2 ps
     - +28.2 ps
     - +28.2 ps
     - +33.6 ps
     - +22.6 ps at 1.136 ns (880 MHz)
     - +22.6 ps at 1.136 ns, the testbench at 1.136 ns too
     - +32.6 ps at 1.136 ns
     - +44.3 ps at 1.136 ns
     - +33.2 ps at 1.136 ns
   * - hold at FF
     - slack at least 0
     - +6.4 ps
     - +7.7 ps
     - +4.8 ps
     - +4.8 ps
     - +8.3 ps
     - +8.6 ps
     - +8.6 ps
     - +9.0 ps
     - +6.6 ps
     - +8.5 ps
   * - scan shift mode, 100 MHz
     - met
     - setup +4.86 ns at SS
     - setup +4.88 ns at SS
     - setup +4.88 ns at SS
     - setup +4.88 ns at SS
     - setup +4.86 ns at SS
     - setup +4.88 ns at SS
     - setup +4.88 ns at SS
     - setup +4.87 ns at SS
     - setup +4.86 ns at SS
     - setup +4.87 ns at SS
   * - uncertainty
     - 38 ps setup, 8 ps hold
     - in both modes' SDC (sdc check)
     - in both modes' SDC (sdc check)
     - in both modes' SDC (sdc check)
     - in both modes' SDC (sdc check)
     - in both modes' SDC (sdc check)
     - in both modes' SDC (sdc check)
     - in both modes' SDC (sdc check)
     - in both modes' SDC (sdc check)
     - in both modes' SDC (sdc check)
     - in both modes' SDC (sdc check)
   * - clustering time
     - at most 1,050 cycles
     - 720 in the workload, 1,047 by the bound
     - 722 in the workload, 1,049 by the bound
     - 722 in the workload, 1,049 by the bound
     - 722 in the workload, 1,049 by the bound
     - 722 in the workload, 1,049 by the bound
     - 722 in the workload, 1,049 by the bound
     - 722 in the workload at 1.136 ns, 1,049 by the bound
     - 722 in the workload at 1.136 ns, 1,049 by the bound
     - 722 in the workload at 1.136 ns, 1,049 by the bound
     - 722 in the workload at 1.136 ns, 1,049 by the bound
   * - broadcast latency
     - exactly two cycles
     - held under random data (bench)
     - held under random data (bench)
     - held under random data (bench)
     - held under random data (bench)
     - held under random data (bench)
     - held under random data (bench)
     - held under random data (bench)
     - held under random data (bench)
     - held under random data (bench)
     - held under random data (bench)
   * - SLVT share
     - at most 28% of cells
     - 6.8% (own check)
     - 5.9% (own check)
     - 5.9% (own check)
     - 5.9% (own check)
     - 7.7% (own check)
     - 8.0% (own check)
     - 8.0% (own check)
     - 9.8% (own check)
     - 9.5% (own check)
     - 8.8% (own check)
   * - static IR drop
     - at most 2% per rail
     - 0.91% VDD, 0.73% VSS
     - 1.01% VDD, 0.73% VSS
     - 1.01% VDD, 0.73% VSS
     - 1.01% VDD, 0.73% VSS
     - 0.61% VDD, 0.46% VSS
     - 0.54% VDD, 0.32% VSS
     - 0.54% VDD, 0.32% VSS
     - 0.28% VDD, 0.29% VSS
     - 0.41% VDD, 0.48% VSS
     - 0.33% VDD, 0.41% VSS
   * - outline
     - 1.5:1, at most release 1.0's 26,750 um2; release 2.0 at most 21,400 um2
     - 199.746 by 133.920 um, 47.3% after routing
     - same outline, pins and macros (frozen table), 50.9% after routing
     - release 1.0's cells, pins and clock tree kept (frozen table), 51.2% after routing
     - release 1.1's cells, fill, pins and clock tree kept, base layers unchanged (frozen table), 51.2% after routing
     - base outline, pins and macros (frozen table), 51.1% after routing
     - base outline, pins and macros (frozen table), 51.2% after routing
     - release 1.4's layout, final DEF unchanged
     - 179.118 by 119.340 um, 21,376 um2 (goal at most 21,400), ports and pin order of release 1.4.1 (frozen table),
       64.5% after routing
     - release 2.0's ports, pins, pin order, outline and macros (frozen table), 64.1% after routing; every output
       port's net drives its pin alone (own check)
     - release 2.0's ports, pins, pin order, outline and macros (frozen table), 63.4% after routing
   * - signal layers
     - M1 to M7, power on M8 and M9
     - held (own check)
     - held (own check)
     - held (own check)
     - held (own check)
     - held (own check)
     - held (own check)
     - held (own check)
     - held (own check)
     - held (own check)
     - held (own check)
   * - scan
     - eight chains, balanced within 10%
     - 1,578 or 1,579 flops a chain
     - 1,745 or 1,746 flops a chain
     - 1,745 to 1,777 flops a chain
     - 1,745 to 1,777 flops a chain
     - 1,749 or 1,750 flops a chain
     - 1,749 or 1,750 flops a chain
     - 1,749 or 1,750 flops a chain
     - 1,749 or 1,750 flops a chain
     - 1,749 or 1,750 flops a chain
     - 1,750 flops a chain
   * - DRC, LVS
     - no class beyond a stock block's
     - 0 DRC and router violations, LVS clean
     - 0 DRC and router violations, LVS clean
     - 0 DRC and router violations, LVS clean
     - 0 DRC and router violations, LVS clean
     - 0 DRC and router violations, LVS clean
     - 0 DRC and router violations, LVS clean
     - 0 DRC and router violations, LVS clean
     - 0 DRC and router violations, LVS clean
     - 0 DRC and router violations, LVS clean
     - 0 DRC and router violations, LVS clean
   * - mutants
     - 85% of 30, 70% of 20
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 19 of 20 (one survivor that changes no port)
     - 27 of 30, 19 of 20 (the same survivor)
     - 27 of 30, 19 of 20 (the same survivor)
     - 27 of 30, 19 of 20
   * - coverage
     - 90% of lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100% of lines, 99.1% of branches
     - 100% of lines, 99.1% of branches
     - 100% of lines, 99.1% of branches
     - 100% of lines, 99.1% of branches
     - 100% of lines, 99.1% of branches
     - 100% of lines, 99.1% of branches
   * - placed cells
     - about 50,000
     - 58,409 after routing, 48,971 from synthesis
     - 64,305 after routing, 53,126 from synthesis
     - 65,044 after routing (405 of them spares), 53,067 from synthesis
     - 65,044 after routing (404 of them unused spares), 53,051 from synthesis
     - 64,175 after routing (405 of them spares), 53,342 from synthesis
     - 65,841 after routing (405 of them spares), 55,181 from synthesis
     - 65,841 after routing (405 of them spares), 55,181 from synthesis
     - 66,011 after routing (405 of them spares), 55,181 from synthesis
     - 65,908 after routing (405 of them spares), 55,181 from synthesis
     - 63,470 after routing (405 of them spares), 53,556 from synthesis
   * - power on the workload at TT
     - reported; at most 64.0 mW from release 1.3
     - 75.6 mW
     - 75.5 mW
     - 75.5 mW
     - 75.5 mW
     - 32.6 mW
     - 32.9 mW at 880 MHz
     - 32.9 mW at 880 MHz, events 1,078 cycles apart
     - 33.0 mW at 880 MHz (32.961), events 1,078 cycles apart
     - 32.7 mW at 880 MHz (32.686), events 1,078 cycles apart
     - 32.3 mW at 880 MHz (32.250), events 1,078 cycles apart

Open items of earlier releases
------------------------------

The timing models of earlier releases keep their excess setup figures, and their files are unchanged. Release 2.0's
models ask up to 5.1 ps, and those of releases 1.4 and 1.4.1 3.4 ps, more setup of ``s_cand_tvalid`` than the block's
own timing, from the port-net reads that release 2.1 removed. The models of releases 1.0, 1.1 and 1.2 ask up to 5.9 ps
and the base's up to 11.4 ps more on candidate data, from the model writer's handling of ``AO32x1`` cells, which was
not traced again after release 2.2 found the writer's delay for inputs that switch together. Release 1.3's ask up to 13.3 ps more
on the same figures, and that cause was not traced on its new ingress paths. Every one of these excesses is
pessimistic (Charoite-JPS integration, Known limits).

Releases 1.1 and 1.2 were ECOs on the release before them. Their patches and ECO scripts stand at their own commits,
and their make applies them. ``make revision-build REVISION_NAME=v1.2`` rebuilds release 1.2 with release 1.1 and
release 1.0 under it, each from its listed commit with its own make, and applies the metal patch to release 1.1's
routed database.

The rebuilt named revisions were compared with their signed-off builds by final DEF digest, and were not signed off
again. The latest rebuilds by name were made in the working copy for release 2.1 (runs/ports_release_2.1.rst, Rebuilds
by name). The base and release 1.2 are compared with earlier rebuilds by name, and releases 1.0 and 1.1, which are
rebuilt under release 1.2, with the digests of their hand-off manifests. Before these rebuilds, the base alone was
signed off again from its listed commit, by ``make base-signoff`` in a clone without tags (runs/named_revisions.rst).

.. list-table:: Rebuilds by name against the signed-off builds
   :header-rows: 1

   * - revision
     - signed off in
     - rebuild by name
   * - ``charoite-base``
     - sign-off run 4
     - final DEF ``89fc1976...``, as the earlier rebuilds, and every figure of run 4 in the sign-off of the base
       built in a clone without tags
   * - ``v1.0``
     - sign-off run 5
     - netlist ``f23228a99384d81c``, abstract ``d6af5d5e1dd7e7ee`` and parasitics ``922d306d25ed1986``, the digests
       of release 1.0's manifest, when rebuilt under release 1.1 in run 6's clone, and the parasitics' digest again
       under release 1.2 in run 7's clone
   * - ``v1.1``
     - sign-off run 6
     - parasitics ``bc23f45217c8b39a`` and netlist ``9cfde1ae6eafdae6``, the digests of release 1.1's manifest, when
       rebuilt under release 1.2 in run 7's clone
   * - ``v1.2``
     - sign-off run 7
     - final DEF ``64e6fe2b...``, as the earlier rebuilds, and run 7's power figures to the last digit from
       sign-off's power check on a rebuild (runs/power_release_1.2.rst)
   * - ``v1.3``
     - sign-off run 8
     - final DEF ``c0995022...``, run 8's
   * - ``v1.4``
     - sign-off run 9
     - final DEF ``0ee2c774...``, run 9's
   * - ``v1.4.1``
     - sign-off run 10
     - final DEF ``0ee2c774...``, run 10's
   * - ``v2.0``
     - sign-off run 11
     - final DEF ``3108bd27...``, run 11's
