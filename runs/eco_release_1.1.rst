Release 1.1: the SATURATED counter as a functional ECO on release 1.0
======================================================================

Release 1.1 adds the read-only register SATURATED at 0x014, which counts the jets whose calibrated pT was clipped to
0xFFFF. It was laid out as a functional ECO on release 1.0's routed database and not by a new run of the flow, so
that every cell, wire and clock branch of release 1.0 that the change does not touch stays as it was signed off.
The same patch seeds the core with 27 spare groups for later metal-only changes.

Start
-----

``make signoff`` rebuilds release 1.0 from its listed commit (f9a01cf) in the worktree ``build/revisions/v1.0/`` with
that commit's own make, to GDS and the views. The rebuild repeats release 1.0 to the bit at the pinned thread
counts: its netlist, abstract and parasitics have the SHA-256 digests of release 1.0's manifest (f23228a99384d81c,
d6af5d5e1dd7e7ee, 922d306d25ed1986). Its routed database, ``final.odb``, is the ECO's start, and its DEF is the
start of sign-off's frozen table. Release 1.0's RTL and scripts stay as they are at that commit. The RTL change of
release 1.1 stands in this branch's rtl/ (``git diff f9a01cf -- rtl`` shows it, 32 lines added and 4 removed in four files), and is not
kept as a separate patch applied to a copy, because the branch's bench, coverage, mutants and CI run on it as on any
RTL.

Patch
-----

``scripts/eco_patch.py`` writes the patch as data, ``eco/release_1.1/patch.txt``, from the resynthesised netlist of
the new RTL (``files.synth``), release 1.0's routed netlist and DEF, and ``eco/release_1.1/change.toml``. The change
file lists the registers whose next state the RTL change alters (``u_bridge.error_q`` for the map and the 32 bits of
``u_bridge.response_rdata`` for the read mux) and the new sequential cells with the cell of release 1.0 that each
stands beside. For each of them the generator copies the fan-in cone from the new netlist back to registers, macro
pins and ports, joins it to release 1.0's nets by register, macro and port names (a port behind its input buffer),
and sweeps release 1.0's cells that are left without a load. Port buffers stay. ``flow/eco.tcl`` reads the patch in
one stage, so that the next change is a new patch for the same script. ``make`` regenerates the patch and stops if
it differs from the committed one. These files stand at release 1.1's commit (439ec48), which ``make revision-build
REVISION_NAME=v1.1`` rebuilds. From release 1.2 on the branch holds the metal-only ECO in their place.

.. list-table:: The patch
   :header-rows: 1

   * - item
     - count
   * - registers whose fan-in is replaced
     - 33 (``error_q``, ``response_rdata[31:0]``)
   * - new flops and clock gates
     - 34 (``saturated_count[31:0]``, its ICGx8DC, ``u_jets.saturated``)
   * - new gates of the copied cones
     - 391
   * - cells of release 1.0 swept
     - 263
   * - new nets
     - 425
   * - spare cells
     - 405 in 27 groups
   * - scan flops added to chains
     - 32 to chain 3, one to chain 6

The new clock gate takes the master and the clock leaf of the OVERRUN counter's gate (ICGx8DC), the clip flop the
clock leaf of ``u_jets.scaled_valid``, and every new flop the scan-enable net of its reference. The counter's 32 flops
go into chain 3 after ``u_regs.overrun_count[31]`` and the clip flop into chain 6 after ``u_jets.scaled_valid``. The
chains then hold 1,745 to 1,777 flops, 1.8% apart.

Stage
-----

The ECO stage removes the fill, applies the patch, legalises the new cells with every start cell locked, routes the
changed nets again (incremental global route and detailed route), and then runs repair rounds with every start cell
marked do-not-touch, so that only the patch's cells and new buffers change. A round repeats until setup and hold
meet. The finishing stage fills the rows again, and GDS and the views follow as for any layout.

Trials
------

Each fault below was found on the patched layout and fixed before the sign-off run.

- The synthesised netlist gave the counter's gate an ICGx1. Driving 32 flops it broke the clock slew limit (360 ps
  against 320 ps at SS), and the counter's carry path missed setup by 216 ps. The new gate now takes the master
  that the tree gave its sibling, ICGx8DC.
- The repair round with the flow's hold margin of 10 ps added 1,393 hold buffers on release 1.0's paths, which meet
  hold below that margin. At a margin of 0 the repair still padded 574 narrow endpoints with 361 buffers. At
  -0.1 ps it adds none, and the new paths were repaired to meet hold.
- Sign-off's structure check found the spare flops' clock pins undriven (the tie missed pins of the clock type),
  and then its constrained check found 27 registers clocked in no mode with the clocks tied low. Each spare flop now
  takes the nearest ungated leaf of the core clock's tree, with its data, scan input and scan enable tied low.
- Sign-off's parasitics check found 72 nets partly extracted and its power check could not read the parasitics,
  because the new flops were named without the escaped brackets that the database keeps for the netlist's names.
  The patch now writes them escaped.
- After the first repair round the counter's carry path was again 13.1 ps short, because the round's moved and
  resized cells were routed anew. The stage now rewires every net of a cell that a round moved or resized, and a
  second round met timing.

Results
-------

Sign-off run 6 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 439ec48, with no tags and an
empty build folder. It rebuilt release 1.0 in its worktree, applied the patch, signed off and ran the own checks,
with exit 0::

    figures: bench_cluster_cycles=722 synth_cells=53067 die_area_um2=26750 core_area_um2=26034 cell_area_um2=10400
    wire_length_um=6.4886e+05 power_mw=75.541 period_ns=1.25 setup_slack_ns=0.028175 hold_slack_ns=0.004789
    timed_endpoints=60714 exceptions=14 excepted_endpoints=198 max_delays_ns=16.25
    SIGNOFF PASS charoite: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Lines from the report::

    frozen: ports, pins, pin_order, outline, placement, clock_tree 0 changes; 0 frozen.except names that match no change
    equiv: 6 of 6 items passed (scan_en = 0, the scan outputs not compared)
    drop/VDD 1.0139 % (at most 2), 7.1 mV at _064365_ (2.268, 36.45)
    drop/VSS 0.73329 % (at most 2), 5.13 mV at u_matrix.g_bank[2].u_bank.u_ram (60.556, 68.928)
    mutants all 90 % (at least 85), 27 of 30 caught; control 100 % (at least 70), 20 of 20 caught

The own checks passed on the same layout: clock trees at SS, TT and FF (skew 36.0 ps at SS over 13,938 registers of
``clk``), SLVT 5.9%, layers, the four-state reset simulation, the shift through all eight chains and the counters'
wrap. A trial of the same command on commit 9b01b45, before the review's tests joined the bench, gave the same
figures and verdict, and the two ECO databases are identical.

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1

   * - figure
     - release 1.0, run 5
     - release 1.1, run 6
   * - setup, func SS
     - +28.2 ps
     - +28.2 ps (the same merge-loop paths)
   * - hold, func FF
     - +7.7 ps
     - +4.8 ps
   * - setup, shift SS
     - +4.88 ns
     - +4.88 ns
   * - static IR drop, VDD and VSS
     - 1.01%, 0.73%
     - 1.01%, 0.73%
   * - power on the workload at TT
     - 75.5 mW
     - 75.5 mW
   * - cells after routing, utilization
     - 64,305, 50.9%
     - 65,044, 51.2%
   * - SLVT share (own check)
     - 5.9%
     - 5.9%
   * - clock skew at SS, clk (own check)
     - not recorded here
     - 36.0 ps over 13,938 registers
   * - wire length
     - 643,000 um
     - 648,862 um
   * - scan chains
     - 1,745 or 1,746 flops
     - 1,745 to 1,777 flops
   * - DRC, LVS
     - 0, clean
     - 0, clean

Sign-off's frozen table held ports, pins, pin order, outline, placement and clock tree against release 1.0's routed
DEF, with 263 removed cells and the 61 new clock sinks listed (the 32 SATURATED flops, their clock gate, the clip
flop and the 27 spare flops): cells_added 832 (425 of the patch, 405 spares and 2
repair buffers), cells_removed 263, cells_resized 0, cells_moved 0, nets_rerouted 1,543. The ECO stage itself
rerouted 974 nets for the patch, then 38 and 3 in its two repair rounds. The other 528 of the 1,543 are nets around
the patch whose wiring the detailed router changed.

The worst hold slack is now 4.8 ps, on the scan path from ``u_merge.g_entry[23].scale_q[4]`` into
``u_regs.overrun_count[21]``. That path ends at the OVERRUN counter, whose clock gate shares its clock leaf with the
new gate since the ECO. It was not among the 20 paths of release 1.0's ECO-stage hold report, and stands at 5.0 ps
in release 1.1's. Setup is unchanged, because the worst paths are release 1.0's
merge-loop paths, and the new logic has margin. The ECO stage's report of the new logic on its own extraction, in
ps::

    counter       setup SS   +7.6  u_regs.saturated_count[0] to u_regs.saturated_count[31]
    counter       hold  FF  +52.5  u_regs.saturated_count[26] to itself
    counter_gate  setup SS +718.5  u_core_reset.u_second to u_regs.u_saturated_gate.u_icg/ENA
    counter_gate  hold  FF +118.4  u_jets.saturated to u_regs.u_saturated_gate.u_icg/ENA
    clip_flop     setup SS +656.8  u_jets.scaled_product[31] to u_jets.saturated
    read_data     setup SS  +59.3  u_store.held[2] to u_bridge.response_rdata[28]
    read_data     hold  FF  +66.8  u_bridge.response_rdata[31] to itself
    bridge_decode hold  FF  +43.7  htrans[1] to u_bridge.error_q

The counter's carry path is the closest, a chain of 22 gates through the increment, and sign-off does not list it
among the worst paths of the block.

.. image:: eco_spares.png

The spare groups in blue and the patch's cells in red, from run 6's DEF (``scripts/spare_map.py``). The read mux
sits in the register block at the centre, its decode runs south to the bridge under the AHB pins, and the clip flop
stands at the subtraction unit's output stage in the north-east.

Wall time
---------

From the clean clone of run 6, at eight threads, with times stamped between the make calls:

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - release 1.0 from its commit, synthesis to GDS and the views (``make revision-build REVISION_NAME=v1.0``)
     - 302 s
   * - synthesis of the new RTL
     - 28 s
   * - patch regenerated and compared, ECO stage
     - 44 s
   * - sign-off and the own checks
     - 1,952 s, with the fill, GDS and views

The whole run took 2,326 s. The ECO itself, from the routed database to the repaired routing, took under 44 s
against the 302 s of release 1.0's flow from RTL to GDS and the views, and it leaves every start cell where it was.
In the trial on 9b01b45 the fill took 2 s and the GDS and views of release 1.1 90 s.

Hand-off set
------------

``make handoff`` in the same clone wrote ``build/handoff/439ec48``, release 1.1's set, with the verdict
``SIGNOFF PASS charoite`` and 29 passed checks in its ``signoff.txt``, 11 files and 257 MB. It also checked the base
out at 2378213 in its worktree, built it to GDS and the views (``charoite-base: checked out
2378213ef04e804c406f061966be558690e8d768 in build/revisions/charoite-base``) and wrote its set, which says "not
signed off in this build" because this clone did not run ``make base-signoff``, so make then exited with an error,
as the target does. The base's sign-off from a clone without tags is in runs/named_revisions.rst. A first call, made
while the clone still held the run's renewed ``runs/signoff.csv``, named the set ``439ec48-dirty``, and the set was
written again with the file restored. The abstract is byte for byte release 1.0's, since pins and obstructions did
not change.

.. list-table:: build/handoff/439ec48/MANIFEST
   :header-rows: 1

   * - file
     - bytes
     - SHA-256, first 16 digits
   * - ``README.txt``
     - 1,177
     - 737d79389d1c053a
   * - ``charoite.func.sdc``
     - 678,646
     - 5c8682753f3626ae
   * - ``charoite.gds``
     - 139,894,086
     - d4217cd72095dc96
   * - ``charoite.lef``
     - 240,093
     - d6af5d5e1dd7e7ee
   * - ``charoite.shift.sdc``
     - 679,606
     - 8d76c2317676bd52
   * - ``charoite.spef``
     - 106,172,361
     - bc23f45217c8b39a
   * - ``charoite.v``
     - 8,731,705
     - 9cfde1ae6eafdae6
   * - ``charoite_FF.lib``
     - 4,143,907
     - 6218794385d0a785
   * - ``charoite_SS.lib``
     - 4,013,638
     - 2e0320fa5455be67
   * - ``charoite_TT.lib``
     - 4,190,402
     - 7bfcc212511efa58
   * - ``signoff.txt``
     - 939
     - 221894ce6b438c0c

Not checked
-----------

- The spare cells are not exercised: no metal-only change has been made with them, and their sizing for about 20
  gates and two flops a unit is by count, not by a trial patch.
- The counters' wrap from 0xFFFFFFFF to 0 is not reached by traffic. ``make counter-wrap``, an own check, runs it
  from a testbench top that loads the counters through the RTL's hierarchy, outside sign-off's bench and not on the
  netlist (design review SR11-5).
- The review's finding SR11-3 stays open: a fabric reset in a write's data phase can let the bridge take the data
  that the master drives during the reset. That is the bridge's behaviour since the base revision, and release 1.1
  does not change it.
- ``make check-liberty`` still fails on release 1.1's timing models, as listed in signoff/pending: 15, 15 and 14 of
  352 figures off at SS, TT and FF, worst +5.88 ps at SS on setup of rising ``s_cand_tdata[36]``, as in release
  1.0. ``make check-lef-pins`` passes (1,523 pins, 1,616 shapes, 0 differences). Both ran in the clone of run 6.
- Memory timing and power rest on typical-only views, and the DRC deck ran on a draw of 56 of the die's 280 windows,
  as for release 1.0.
