Release 1.4: the 880 MHz speed grade
====================================

Release 1.4 closes release 1.3's RTL at a ``clk`` period of 1.136 ns (880 MHz) at SS in the base revision's frozen
floorplan, with every other target held. Sign-off run 9 gave setup +22.6 ps at SS and hold +8.6 ps at FF, against
+33.6 ps and +8.3 ps for release 1.3 at 1.25 ns, and 32.9 mW on the workload. No RTL, floorplan, macro or clock-tree
change was needed: synthesis and every repair of the flow take their goal from the SDC's period, and at 1.136 ns
they map and size the paths that release 1.3 had left at their area-first mapping (specification, Timing at
880 MHz).

Sign-off run 9 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 2af7770. It built the RTL to
GDS and the views, ran ``signoff run signoff/charoite.toml -j 8 --record`` and the own checks, and took 40 min 8 s in
all::

    PASS  slack        42 of 42 items passed, 380 s
    PASS  power        4 of 4 items passed, 1006 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 195 s
    figures: bench_cluster_cycles=722 synth_cells=55181 die_area_um2=26750 core_area_um2=26034 cell_area_um2=10399
      wire_length_um=6.6641e+05 power_mw=32.905 period_ns=1.136 setup_slack_ns=0.022593 hold_slack_ns=0.008592 ...
    SIGNOFF PASS charoite: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check passed on that layout: the clock trees at SS, TT and FF, the SLVT share (8.0%), the layers, the
four-state reset simulation, the shift through the eight chains (1,749 and 1,750 flops), the counters' wrap, and
the port comparison with release 1.3 (``PASS ports: 12 runs, 655897 edges, 9 output ports equal in v1.3 and
current``). Its layout is the trial layout described below to the bit: the final DEF's digest is the same
(``0ee2c774...``), because the flow repeats exactly at its fixed thread count.

The first attempt of run 9, on commit 060121a, failed three checks::

    FAIL  power        3 of 4 items passed, 989 s
            fail period/clk: the workload test=workload runs clk at 1.25 ns, and the mode func signs it off at
            1.136 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 989 s
    ERROR goals        4 of 5 items passed, 0 s
    SIGNOFF FAIL charoite (not signed off): 27 passed; failed: power, ir, goals

The testbench keeps its ``clk`` at 1.25 ns (below), so the sign-off configuration now names the power workload with
``+period_ns=1.136``. Run 9 was then repeated from a new clean clone, and its power is that of 880 MHz.

Release 1.3 at 1.136 ns
-----------------------

``make speed-classes`` timed release 1.3's routed layout (sign-off run 8's, rebuilt by name, DEF digest
``c0995022...``) with run 8's extracted parasitics and the new SDC, and nothing else changed::

    speed setup SS: 354 endpoints under 0 ps, least slack -80.4 ps
    class merge_select: 137 endpoints, worst -69.7 ps, u_merge.g_entry[23].neighbour_q[18]$_DFF_P_/QN -> u_merge.node_a_q[2][15]$_DFF_P_/D, cells 1122.7 ps (33), wires 6.1 ps, ... skew -18.4 ps
    class distance_lanes: 68 endpoints, worst -80.4 ps, u_fill.g_lane[3].u_lane.scale_q[0]$_DFF_P_/QN -> u_fill.g_lane[3].u_lane.product_q[26]$_DFF_P_/D, cells 1141.5 ps (30), wires 4.2 ps, ... skew -10.7 ps
    class ingress: 1 endpoints, worst -30.8 ps, s_cand_tvalid -> u_ingress.ready_q$_SDFF_PP0_/D, cells 514.6 ps (13), wires 31.1 ps, ... skew -51.7 ps
    speed hold FF: 0 endpoints under 0 ps, least slack 8.3 ps

The classes, their counts, worst paths and the parts of each worst path are tabled in the specification (Timing at
880 MHz). Every worst path but the ingress one is 25 to 36 cells of logic taking 1,060 to 1,140 ps, with wires of
at most 17 ps and clocks that cost 11 to 39 ps. The memories' read data had 756 to 791 ps of slack and their inputs
-2.2 ps and more, and the matrix banks' read clock gates failed at -23.9 to -6.9 ps in six banks, all from
``u_fill.loaded``. The memory figures rest on typical-only views and are estimates.

Fix and gain
------------

The flow was run unchanged from the RTL with the SDC at 1.136 ns (trial ``t14a``, the same scripts and settings as
run 9), and judged at placement and global route before detailed routing. Placement met setup with ideal clocks,
and each later stage kept it, so detailed routing started with no overflow and positive slack. The repair round on
the routed wires found nothing failing and was skipped, as its script does when the extracted timing passes. The
flow's own figures, at SS for setup and FF for hold:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells
     - SLVT
     - utilization
   * - synthesis (estimate)
     - -20
     - 
     - 
     - 55,192
     - 
     - 
   * - placement, ideal clocks
     - +27.1
     - 0
     - -5.8
     - 
     - 
     - 
   * - clock tree, after its repair
     - +19.6
     - 0
     - +10.0
     - 64,064
     - 8.4%
     - 50.8%
   * - global route
     - +9.7
     - 0
     - +10.1
     - 65,643
     - 8.1%
     - 51.2%
   * - detailed route, extracted
     - +9.7
     - 0
     - +7.6
     - 65,643
     - 8.1%
     - 51.2%
   * - sign-off run 9
     - +22.6
     - 0
     - +8.6
     - 65,841 with fill's taps
     - 8.0%
     - 51.2%

The gain of each class at placement and after routing is in the specification's table of fixes, from
``make speed-classes`` on both layouts (``SPEED_BELOW=50`` for the new one, and ``SPEF=placement`` on the placed
DEFs). After the fix the worst path of each class, on run 9's layout with sign-off's parasitics::

    speed setup SS: 105 endpoints under 50 ps, least slack 22.6 ps
    class merge_select: 58 endpoints, worst 22.6 ps, u_merge.select_index[2]$_DFFE_PP_/QN -> u_merge.sum_q[20]$_DFFE_PP_/D, cells 1023.9 ps (33), wires 10.9 ps, launch clock 319.1 ps, capture clock 278.5 ps, pessimism removed 19.8 ps, skew -20.8 ps
    class neighbour_update: 8 endpoints, worst 38.4 ps, u_merge.active_bits[28]$_SDFFE_PP0P_/QN -> u_merge.accumulator[9]$_DFFE_PP_/D, cells 998.4 ps (38), wires 6.3 ps, ... skew -24.3 ps
    class distance_lanes: 34 endpoints, worst 27.5 ps, u_fill.g_lane[1].u_lane.a_q[0]$_DFF_P_/QN -> u_fill.g_lane[1].u_lane.eta_square_q[19]$_DFF_P_/D, cells 1001.9 ps (26), wires 3.5 ps, ... skew -31.2 ps
    class jet_egress: 5 endpoints, worst 36.3 ps, u_jets.operand_factor[3]$_DFF_P_/QN -> u_jets.scaled_product[23]$_DFF_P_/D, cells 998.1 ps (22), wires 8.2 ps, ... skew -24.4 ps
    class pair_table_read, memory_enables_read_data, ingress, bus, bridge, scan_reset, other: 0 endpoints
    speed hold FF: 0 endpoints under 0 ps, least slack 8.6 ps

The limiting path is now the merge loop's recombination from the select registers into the summed pT. The lanes'
worst path moved from the product stage to the squares.

Memory enables and clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/memory_enable_slack.tcl`` on both layouts at 1.136 ns (estimates, typical-only memory views):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 at 1.136 ns
     - release 1.4
   * - worst setup at a memory clock gate, SS
     - -23.9 ps (bank 3 read gate)
     - +57.4 ps (bank 6 read gate)
   * - worst setup at a memory pin, SS
     - +38.6 ps (bank 3 ``ren_in``)
     - +112.4 ps (bank 2 ``ren_in``)
   * - least hold at a gate, FF
     - not run at 1.136 ns (+29.1 ps in release 1.3's record, period-independent)
     - +109.1 ps (bank 0 read gate)
   * - least hold at a memory pin, FF
     - as above
     - +19.7 ps (store odd bank ``wen_in``)
   * - memory clocks from the registers' mean, SS
     - +19.1 to +25.4 ps
     - +16.7 to +27.6 ps
   * - memory clocks from the registers' mean, FF
     - +4.9 to +13.9 ps
     - +7.1 to +13.5 ps
   * - write-to-read skew of one memory, SS
     - at most 0.6 ps
     - at most 0.5 ps

The memory clocks' latency was kept, as the specification decided, and the read data still has over 750 ps of
slack.

Figures against release 1.3
---------------------------

.. list-table:: Sign-off runs 8 and 9
   :header-rows: 1

   * - figure
     - release 1.3, run 8, 1.25 ns
     - release 1.4, run 9, 1.136 ns
   * - setup slack, SS
     - +33.6 ps
     - +22.6 ps
   * - setup slack, TT
     - +227.4 ps
     - +168.1 ps
   * - hold slack, FF
     - +8.3 ps
     - +8.6 ps
   * - shift mode setup, SS
     - +4.86 ns
     - +4.88 ns
   * - IR drop, VDD
     - 0.61%
     - 0.54%
   * - SLVT share (own check)
     - 7.7%
     - 8.0%
   * - power on the workload, TT (estimate)
     - 32.604 mW
     - 32.905 mW
   * - workload energy
     - 1,170.0 nJ
     - 1,102.0 nJ
   * - clock power
     - 4.962 mW
     - 4.178 mW
   * - utilization
     - 51.1%
     - 51.2%
   * - cells after routing, from synthesis
     - 64,175, 53,342
     - 65,841, 55,181
   * - clock latency, registers' mean at SS, TT, FF
     - 323, 239, 192 ps
     - 297, 221, 179 ps
   * - clk skew over the registers at SS
     - 30.9 ps
     - 27.3 ps
   * - port registers from the mean, SS
     - 12.7 ps
     - 10.3 ps (own check 10.7 ps)
   * - clock slew at TT, worst
     - 32.7 ps
     - 37.7 ps
   * - mutants, coverage
     - 27 of 30, 20 of 20; 100%, 99.1% of branches
     - 27 of 30, 20 of 20; 100%, 99.1% of branches
   * - ``cluster_cycles``
     - 722
     - 722
   * - DRC, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean

Power rose by 0.3 mW although the clock is 10% faster, because the fixed memory allowance (14.6 mW) does not scale
and the new clock tree draws 0.8 mW less. Its ``clk`` tree has 385 ungated buffers in place of 615 and 398 buffers
behind gates in place of 769, and its ungated buffers draw 3.94 mW in place of 4.69 mW. The breakdown beside release
1.3's is in runs/speed_release_1.4_power.rst, written by ``scripts/power_breakdown.py`` from both runs' sign-off
folders (``--before`` run 8's, with the names of the two runs). The workload runs at the signed-off period with its
events 1,080 cycles apart, as the locked testbench sends them. The memory part of every power figure rests on
typical-only views and is an estimate.

.. image:: ../doc/layout.png
   :width: 600


The picture is ``make route-picture`` on run 9's layout: the broadcast band along the south edge, the matrix banks
either side of the merge core, jets leaving on the north edge.

Function
--------

The RTL is release 1.3's, unchanged, so no RTL change needed a path report, and the port comparison with release
1.3 is cycle-exact at every port. On its bad input, the matrix read gate enabled one cycle late, it fails every run
against release 1.3 (``FAIL ports: 12 of 12 runs differ between v1.3 and bad``, first at 9,445.625 ns on
``m_jet_tdata``). The bound analysis of the
specification's Cycle budget was run again with the unchanged pipeline: 26 + 160 + 857 + 6 = 1,049 cycles with four
lanes, and the model's self-test, which asserts the loop's 857 cycles, passes (``make model-test``). The testbench
runs at 1.25 ns, the period for which its runs were written. Run at 1.136 ns on the RTL
(``signoff run --only lock,design,bench,gatesim`` with the period set to 1.136 ns in a working copy), ten runs
passed and two failed, on release 1.3's RTL exactly as on release 1.4's::

    fail run/test=reset_short: BENCH FAIL 5 errors in test reset_short, after: ERROR 29942.070 ns jets: event 50
      jet 0: got 0030f08183300061e, expected 0030f04183300030f (bin 4, factor 0x400), differing in pT count
    fail run/test=calibration: BENCH FAIL 5 errors in test calibration, after: ERROR 35426.678 ns jets: event 48
      jet 0: got 0ffff0819c2200000, expected 0ffff0c1e72200000 (bin 0, factor 0x000), differing in axis count
    FAIL ports: 2 of 12 runs differ between v1.3 and current   (both sides fail the same two runs)

Both were traced on the ports, with a copy of the testbench top built in a scratch folder with a trace of its top
level. In ``reset_short`` the event that fails (event 50) starts at 29,701.245 ns, from a point timed on
``hclk``, and the source drives its first beat 43 ps before the ``clk`` edge at 29,701.288 ns::

    29701.245 sent_serial=50
    29701.288 beat tdata=000000083300030f last=0
    29702.424 beat tdata=000000083300030f last=0
    29703.560 beat tdata=00000009ff3f01f9 last=0

The source samples ``s_cand_tready`` 50 ps before each edge, before it drove the beat, so it holds the beat for a
second edge, and the design takes candidate 0 twice, which then merges with itself. In ``calibration`` event 48
starts at 35,056.345 ns and its first beat is taken at 35,056.392 ns and again at 35,057.528 ns, which gives the
extra jet. At 1.25 ns the ``hclk`` edges keep 0.8 ns after a ``clk`` edge and such a start lands 0.25 ns before
the next edge. The failures are a race of the locked testbench at the new clock ratio, not a fault of the design,
so the testbench keeps 1.25 ns (Charoite-JPS verification, Misses). The short-reset margin against the bridge's
acknowledgement at the new ratio is therefore computed (2.8 ``clk`` periods to spare) and not simulated.

Liberty check
-------------

``make check-liberty`` on the views written at 1.136 ns::

    FAIL liberty build/flow/views/charoite_SS.lib at SS: 352 figures compared, 1 off, worst +3.37 ps at setup s_cand_tvalid fall (tolerance 2 ps or 1%)
    PASS liberty build/flow/views/charoite_TT.lib at TT: 352 figures compared, 0 off, worst +1.96 ps at setup s_cand_tvalid fall (tolerance 2 ps or 1%)
    PASS liberty build/flow/views/charoite_FF.lib at FF: 352 figures compared, 0 off, worst +1.37 ps at setup s_cand_tvalid fall (tolerance 2 ps or 1%)

Release 1.3 had 34, 34 and 33 figures off. The one figure was traced. The model's ``setup_rising``
``fall_constraint`` of ``s_cand_tvalid`` holds 233.26 ps at transitions of 0, while the open timer gives 229.89 ps
and the layout tool's own path report 230.0 ps for the same path into ``u_ingress.ready_q`` (``SDFHx1_ASAP7_75t_R``),
nine cells through a chain of ``FAx1_ASAP7_75t_L`` and an ``AO32x1_ASAP7_75t_L`` A2 input. Each arc of the path has
the same Liberty table value in both timers, for example 46.64 ps for the ``AO32x1`` A2 falling to Y falling at
107.6 ps and 0.54 fF. The model's excess is the same at every transition index, and falls to 3.21 ps when the
model and the timing are both taken without derates, which is 3.37 ps divided by the late derate, so it lies in
the model writer's data-path cell delays. The writer reports no arc of its own, so the arc that carries the
3.21 ps was not isolated. The other 83 setup figures agree within 0.2 ps on average. The row in signoff/pending
gives the figures, and the tool's side of the trace is in tools/README.rst.

Rebuilds and hand-off
---------------------

``make revision-build REVISION_NAME=v1.3`` rebuilt release 1.3 by its name in 6 min 7 s, and its final DEF's digest
equals run 8's. In run 9's clone, ``make handoff`` wrote ``build/handoff/2af7770`` (``verdict: SIGNOFF PASS
charoite``, 261 MB, 11 files) and, building the base by its name on the way, the base's set, and then exited 1 as
designed, because that clone ran no base sign-off. ``make revision-build REVISION_NAME=v1.2`` then rebuilt release
1.2 with its ECO chain (1.1 and 1.0 under it) in 9 min 55 s, to a final DEF with the same digest as the working
copy's earlier rebuild (``64e6fe2b...``). Release 1.4's LEF abstract is byte for byte release 1.3's, and
``make check-lef-pins`` passes (1,523 pins, 0 differences). ``make check-liberty`` in the clone gave the figures
above. ``make tags`` made the tag ``v1.4`` in the working copy. ``.ci/run`` passed from a clean clone of 524261f with
an empty ``HOME`` in 11 min 17 s; the later commits change only documents and records.

Open
----

- The locked testbench cannot run at 1.136 ns (a race in its candidate source at that clock ratio), so the
  functional runs and the port comparison are at 1.25 ns and the short-reset margin at 880 MHz is not simulated.
- ``make check-liberty`` fails on one figure at SS, by 3.37 ps, pessimistic.
- Memory timing and power are estimates from typical-only views.
- Margins are thinner than release 1.3's: +22.6 ps setup at SS, on the merge loop's recombination.
