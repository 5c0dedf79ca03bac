Release 2.1: output ports that drive only their pins
=====================================================

Release 2.1 is release 2.0's RTL, function, ports, clocks, speed grade and floorplan, with every output port driven
by a cell whose net reaches that port alone. In release 2.0 the place stage's port buffer drove the port net, and
logic inside the block still read that net, so the block's internal timing depended on the load that the parent puts
on the port. The timing models are written with each output at the largest load of their tables, about 92 fF, so
they asked up to 5.1 ps more setup of ``s_cand_tvalid`` than the block's own timing at the constraints' 3 fF, and
``make check-liberty`` failed on four figures (tools/README.rst). Release 2.1 moves every internal load to the net
ahead of the port buffer, and its models agree with its timing in all 352 figures at SS, TT and FF.

Sign-off run 12 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 526f497. It built the RTL to
GDS and the views (the same final DEF as the working copy's build, digest ``bd0a25f6...``), ran ``signoff run
signoff/charoite.toml -j 8 --record`` and the own checks, and took 76 min 49 s in all::

    PASS  frozen       5 of 5 items passed, 365 s
            ports | 0 changes
            pins | 0 changes
            pin_order | 0 changes
            outline | 0 changes
            placement | 0 changes
    PASS  goals        5 of 5 items passed, 0 s
            die_area_um2 | 21376 (at most 21400)
            period_ns | 1.136 (at most 1.136)
            power_mw | 32.686 (at most 64)
    figures: bench_cluster_cycles=722 synth_cells=55181 die_area_um2=21376 core_area_um2=20736 cell_area_um2=10381
      wire_length_um=6.0186e+05 power_mw=32.686 period_ns=1.136 setup_slack_ns=0.044349 hold_slack_ns=0.006583 ...
    SIGNOFF PASS charoite: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check passed on that layout, the port load check and ``make check-liberty`` among them, and the port
comparison found every output port equal to release 2.0's (``PASS ports: 12 runs, 670323 edges, 9 output ports
equal in v2.0 and current``), which fails on its bad input against release 2.0 in 12 of 12 runs, the first at
9,399.832 ns on ``m_jet_tdata``. ``make own-checks-bad`` in the same clone passed in 12 min 20 s, each check failing
on its bad input, the port load check on release 2.0's final netlist among them (rebuilt there by its name, digest
``3108bd27...`` again).

Ports with internal loads
-------------------------

``scripts/check_port_loads.py`` on release 2.0's final netlist, rebuilt by its name (final DEF digest
``3108bd27...``, run 11's), finds 98 of the 749 output port bits feeding logic inside the block. Every one is driven by
a port buffer (``BUFx2_ASAP7_75t_R``) that the place stage inserted after the register.

.. list-table:: Output ports whose net had a load other than the port
   :header-rows: 1

   * - ports
     - internal loads on the port net, release 2.0
     - release 2.1
   * - ``s_cand_tready``
     - the ingress's AND of valid and ready (``_067756_`` A, ``AND2x2_ASAP7_75t_SL``)
     - none
   * - ``m_jet_tlast``
     - one ``AO33x2`` input (A3), the egress's hold of the last flag
     - none
   * - ``hrdata[31:0]``
     - two inputs (A2 and A3) of one ``AO32x1`` a bit, the bridge's hold of the read data
     - none
   * - ``m_jet_tdata[63:0]``
     - one ``AO32x1`` input (B1) a bit, the egress's hold of the beat
     - none

``m_jet_tvalid``, ``hreadyout``, ``hresp``, ``scan_out[7:0]`` and ``bcast_out[639:0]`` had no internal load in
release 2.0 either. The same 98 bits fed logic inside release 1.4.1, where ``s_cand_tready`` also reached
``remap8765`` B.

The place stage
---------------

``flow/place.tcl`` inserts an output port's buffer with ``insert_buffer -load_pins`` on the port, so the new buffer
drives the port alone and the driver's net keeps every other load. It buffers an output port that is driven by logic
or a register, as before, and now also any output port whose net reaches a cell input or another port, whatever its
driver. It prints each port whose internal loads it left on the driver's net, and stops if any output port's net
still has a load other than the port::

    port buffer port_out7114 drives s_cand_tready alone; left on port_out7115: _067756_/A
    port buffers: 205, of which 98 keep internal loads off an output port's net

The port buffers stay do-not-touch through every later repair, so no repair can size them away or merge their
loads. Any buffer that a later repair puts on a port net drives that port alone. The buffer now stands at its pin
(``port_out7114`` at x 1.188 um, beside the ``s_cand_tready`` pin at the west edge, against x 35.478 um near its
register in release 2.0), so the register drives the wire to the edge and the buffer drives only the pin.

The routed ECO round (``flow/route_repair.tcl``) used to run only on failing slack. On release 2.1's first routed
database, with all slack met, two hold buffers on the store's shared write address (``hold12443`` and
``hold12444``, ``HB1xp67``, each driving the ``waddr_in`` pin of both store banks) had 355 ps of transition at SS,
over the 320 ps limit, and sign-off's electrical check failed on them (``slew/func/SS: 2 pins over; worst
hold12443/Y 0.3654 ns``). The round now also runs on slew, capacitance and fanout violations, and repairs timing only
when slack fails, because a first attempt that also ran the timing repair inserted 1,372 hold buffers on paths within its 10 ps hold
margin. The round resized the two buffers and routed clean::

    routed: worst slack 0.0 ps, 2 slew, capacitance or fanout violations
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0039] Resized 2 instances.

The port load check
-------------------

``make check-port-loads`` runs ``scripts/check_port_loads.py`` on the final netlist. It takes each cell pin's
direction from the kit's and the memories' LEF files, joins nets that an ``assign`` ties together, and fails when an
output port's net reaches a cell input, another port or a second driver. A statement that it can't parse, a cell
that no LEF names or a pin without a direction fails it. It is one of the own checks that ``make signoff`` runs::

    PASS build/flow/final.v: each of 749 output port bits is driven by a cell that drives that port alone

``make check-port-loads-bad`` rebuilds release 2.0 by its name and runs the check on its final netlist, where it
must fail and name the AND on ``s_cand_tready``::

    miss s_cand_tready: driven by port_out7114/Y (BUFx2_ASAP7_75t_R); other loads: _067756_/A (AND2x2_ASAP7_75t_SL)
    FAIL build/revisions/v2.0/build/flow/final.v: 98 of 749 output port bits drive more than their port

Liberty models against the block's timing
-----------------------------------------

``make check-liberty`` compares the clock-to-output and setup figures of the stream ports in each corner's model
with the open timer's on the routed layout and its SPEF, at transitions of 0 and each output's own load (352 figures
a corner, 2 ps or 1% allowed). Release 2.0's figures are from its rebuild by name.

.. list-table:: Figures off, and setup of ``s_cand_tvalid`` (model against timing, ps)
   :header-rows: 1

   * - corner
     - release 2.0, off
     - release 2.0, ``s_cand_tvalid`` rise / fall
     - release 2.1, off
     - release 2.1, ``s_cand_tvalid`` rise / fall
     - release 2.1, worst figure
   * - SS
     - 2 of 352, worst +5.11
     - 174.34 / 171.14 (+3.20), 192.64 / 187.53 (+5.11)
     - 0 of 352
     - 195.66 / 195.18 (+0.48), 209.63 / 209.09 (+0.54)
     - +1.35, setup of rising ``m_jet_tready``
   * - TT
     - 1 of 352, worst +2.51
     - 106.12 / 104.94 (+1.18), 115.45 / 112.94 (+2.51)
     - 0 of 352
     - 122.43 / 122.32 (+0.11), 130.38 / 130.14 (+0.24)
     - -0.35, ``m_jet_tdata[21]`` early rise
   * - FF
     - 1 of 352, worst +2.02
     - 73.63 / 72.71 (+0.92), 80.13 / 78.11 (+2.02)
     - 0 of 352
     - 84.04 / 83.87 (+0.17), 88.00 / 87.77 (+0.23)
     - +0.56, ``s_cand_tready`` late fall

Setup of ``s_cand_tvalid`` itself is about 20 ps larger in release 2.1, because its cells were placed again. The
block still has 48.6 ps of slack from that port (below).

Load on the output ports
------------------------

``make output-loads`` (``scripts/output_loads.tcl``) sets each output group's load from its budget up to 92.16 fF, the
top of the models' tables, and gives the worst setup slack at the group's ports at SS under the functional
constraints, the ports' worst transition, and the setup slack from ``s_cand_tvalid``, whose path met the
``s_cand_tready`` port net in release 2.0. Both releases ran on their own layouts and SPEF.

.. list-table:: Release 2.0 against release 2.1, ``s_cand_tready`` load swept (ps)
   :header-rows: 1

   * - load on ``s_cand_tready``
     - port slack, 2.0
     - port slack, 2.1
     - ``s_cand_tvalid`` slack, 2.0
     - ``s_cand_tvalid`` slack, 2.1
   * - 3 fF (budget)
     - +339.5
     - +288.9
     - +61.5
     - +48.6
   * - 40 fF
     - +242.7
     - +164.6
     - +60.2
     - +48.6
   * - 80 fF
     - +108.2
     - +30.1
     - +58.5
     - +48.6
   * - 92.16 fF
     - +67.4
     - -10.8
     - +57.9
     - +48.6

In release 2.0 the internal path lost 3.6 ps over that range; in release 2.1 it does not move. The port's own
slack falls faster in release 2.1, because its buffer now stands at the pin and its register drives the wire to the
edge. The same holds for the jet outputs (+132.1 ps at 10 fF against +159.3 ps). The loads at which each group
reaches zero slack or the kit's 320 ps transition limit are in the integration notes (Output ports).

Sign-off against run 11
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, run 11
     - release 2.1, run 12
   * - die
     - 179.118 by 119.340 um, 21,375.9 um2
     - the same (frozen outline)
   * - setup at SS, 1.136 ns
     - +32.6 ps
     - +44.3 ps
   * - hold at FF
     - +9.0 ps
     - +6.6 ps
   * - scan shift, setup at SS
     - +4.87 ns
     - +4.86 ns
   * - clk latency at SS, skew
     - 326 ps, 22.0 ps
     - 319 ps, 26.3 ps
   * - port registers from the clk mean at SS
     - within 11 ps
     - within 13.2 ps (limit 56.8 ps)
   * - static IR drop, VDD and VSS
     - 0.28%, 0.29%
     - 0.41%, 0.48%
   * - power on the workload at TT, events 1,078 cycles apart
     - 32.961 mW
     - 32.686 mW (clock 3.95 mW, memories 18.38 mW)
   * - SLVT share (own check)
     - 9.8%
     - 9.5%
   * - utilization after routing
     - 64.5%
     - 64.1%
   * - cells after routing (from synthesis)
     - 66,011 (55,181)
     - 65,908 (55,181)
   * - cell area
     - 10,459.7 um2
     - 10,381.4 um2
   * - wire length
     - 598,540 um
     - 601,860 um
   * - DRC, LVS
     - 0, clean (44 of 216 windows)
     - 0, clean (44 of 216 windows)
   * - scan chains
     - 1,749 or 1,750 flops
     - 1,749 or 1,750 flops
   * - cluster_cycles on the bench, by the bound
     - 722, 1,049
     - 722, 1,049
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20, the same survivors
   * - coverage, lines and branches
     - 100%, 99.1%
     - 100%, 99.1%
   * - gatesim
     - 24 of 24
     - 24 of 24
   * - rtl, compare points on random simulation
     - 308 of 44,262
     - 309 of 44,262
   * - the twelve bench runs' simulation time
     - 47 s
     - 31.7 s
   * - Liberty figures off at SS, TT, FF (own check)
     - 2, 1, 1 of 352
     - 0, 0, 0 of 352

Every target of release 2.0 holds. The worst hold path at FF (+6.6 ps, 2.4 ps less than run 11's) is the ingress's
write address into the odd store bank, whose two hold buffers the ECO round resized (``u_ingress.write_beat[8]`` to
``u_store.u_odd_bank.u_ram`` ``waddr_in[6]``). Power is 0.28 mW lower with the same workload and activity, most of it
in the clock tree. The IR drop rose by 0.13 and 0.19 points, still under a quarter of the specification's 2%, at clock
buffers on the first row above the band (VDD) and in the channel between matrix banks 4 and 6 (VSS), as IR drop
against release 2.0 below gives. The twelve bench runs took 31.7 s together, under sign-off's 40 s budget, with no
other job on the machine during the bench check; run 11's 47 s was taken while the named revisions were being rebuilt.

Timing by path class
--------------------

``make speed-classes SPEED_BELOW=50`` with run 12's parasitics, setup at SS at 1.136 ns; run 11's column is from
runs/outline_release_2.0.rst.

.. list-table:: Worst setup slack by class at SS, routed, ps
   :header-rows: 1

   * - class
     - release 2.0, run 11
     - release 2.1, run 12
   * - select tree and select registers
     - +38.6
     - +44.6
   * - neighbour update
     - above +50
     - above +50
   * - pair and table reads
     - +46.1
     - above +50
   * - distance lanes
     - +32.6
     - +44.3
   * - jet egress
     - above +50
     - above +50
   * - every other class
     - above +50
     - above +50

Only 14 endpoints are within 50 ps, ten in the select tree and four in one lane's product. The worst path is the
lane's multiplier::

    class distance_lanes: 4 endpoints, worst 44.3 ps, u_fill.g_lane[2].u_lane.scale_q[0]$_DFF_P_/QN ->
      u_fill.g_lane[2].u_lane.product_q[27]$_DFF_P_/D, cells 993.9 ps (27), wires 4.4 ps, launch clock 340.5 ps,
      capture clock 294.7 ps, pessimism removed 22.5 ps, skew -23.3 ps

Hold at FF, from the same run: 18,439 endpoints under 50 ps, the least 6.6 ps in the ingress class, the store's
write address above; every other class's worst lies between 8.4 ps (bridge) and 20.0 ps (memory enables).

Hand-off
--------

After release 2.1's row landed in ``revisions.txt``, ``make handoff REVISIONS_LIST=...`` in run 12's clone, still at
526f497 with no local change and reading the landed list from outside the checkout, wrote ``build/handoff/v2.1``
(12 files, 246 MB, ``revision v2.1, commit 526f4978...``, ``verdict: SIGNOFF PASS charoite``, ``layout: the report
judged this build's DEF and GDS``). Its LEF abstract is byte for byte release 2.0's, and its three Liberty views are
those of the working copy's build of the same layout. It also built the base by its name (final DEF digest
``89fc1976...``) and wrote its set, then exited 1 as designed, since the base was not signed off in that build.

.ci/run passed from a clean clone of acbb00a with an empty HOME in 17 min 7 s.

Rebuilds by name
----------------

Each named revision was rebuilt by its name in the working copy (``make revision-build``), after the stale
worktrees of an earlier checkout were removed, and its final DEF compared with its signed-off build by digest:

.. list-table::
   :header-rows: 1

   * - revision
     - build time
     - final DEF digest
   * - v2.0
     - 11 min 11 s
     - ``3108bd27...``, run 11's
   * - v1.4.1
     - 10 min 56 s
     - ``0ee2c774...``, run 10's
   * - v1.4
     - 13 min 19 s
     - ``0ee2c774...``, run 9's
   * - v1.3
     - 11 min 44 s
     - ``c0995022...``, run 8's
   * - v1.2, with v1.1 and v1.0 under it
     - 20 min 29 s
     - ``64e6fe2b...``, as the earlier rebuild
   * - charoite-base
     - 13 min 1 s
     - ``89fc1976...``, as the earlier rebuild

``make release-floorplan`` wrote ``signoff/release_2.0_floorplan.def`` from release 2.0's rebuild, and wrote it again
byte for byte after the sign-off. ``make release-1.4.1-floorplan`` wrote ``signoff/release_1.4.1_floorplan.def``
byte for byte from release 1.4.1's rebuild.

Layout after the comment changes
--------------------------------

Commit b790842 changed the comments of ``flow/place.tcl``, ``backend.mk`` and ``scripts/check_port_loads.py`` to
cite the rule where it stands (Charoite-JPS interface, Ports). The comment is an input of the place stage, so the
layout was built again with ``make`` in the working copy at that commit, whose stages up to the spare cells were
marked current with ``make -t build/flow/spares.odb`` because their inputs were unchanged. The place stage and every
stage after it ran again (6 min 59 s at 8 threads), and the place stage gave the same ``port buffers: 205, of which
98 keep internal loads off an output port's net``::

    $ md5sum build/flow/final.def
    bd0a25f6212bd8f521b6d18a4cf3ec2c  build/flow/final.def

The final DEF equals run 12's (``bd0a25f6...``), so release 2.1's layout and every figure of run 12 stand for the
later commits, which change documents, comments, analysis scripts and the default goal of ``make`` only. .ci/run
passed from a clean clone of f5f1582 with an empty HOME in 15 min 12 s.

IR drop against release 2.0
---------------------------

``signoff run signoff/charoite.toml --only power,ir -j 4 --out build/ir_2.1`` on that layout, and the same in
release 2.0's rebuild by name (final DEF ``3108bd27...``), each ended with ``PASS power`` and ``PASS ir`` and gave
back run 12's and run 11's figures. ``make ir-hotspots IR_SIGNOFF=build/ir_2.1 IR_BEFORE=build/ir_v2.0``
(``scripts/ir_hotspots.py``) placed the worst terminals and the cells that draw current beside them.

.. list-table:: Static IR drop, sign-off's power check alone
   :header-rows: 1

   * - net
     - release 2.0 (run 11's layout)
     - release 2.1 (run 12's layout)
   * - power on the workload at TT
     - 32.961 mW
     - 32.686 mW
   * - VDD, worst
     - 1.96 mV (0.28%), first row above the band, x 15.9 um
     - 2.88 mV (0.41%), first row above the band, x 172.6 um
   * - VSS, worst
     - 2.03 mV (0.29%), beside matrix bank 6, x 152.3 um, y 74.5 um
     - 3.33 mV (0.48%), channel between matrix banks 4 and 6, x 140.7 um, y 67.0 um

::

    VDD current: worst 2.88 mV (0.41%) at clkbuf_leaf_261_port_in6736 (172.64, 36.45 um)
    VDD current: rail y 36.45 um, x 166.6 to 178.6 um, 89.3 uW on the rail there
    VDD current: 16 clock buffers on the whole rail, 199.9 uW
    VDD before: rail y 36.45 um, x 166.6 to 178.6 um, 38.6 uW on the rail there
    VSS current: worst 3.33 mV (0.48%) at clkbuf_3_2__f_port_in6736 (140.72, 66.96 um)
        140.72 um   3.326 mV   20.65 uW   29.50 uA  BUFx12f_ASAP7_75t_L  clkbuf_3_2__f_port_in6736
    VSS before: rail y 66.96 um, x 134.7 to 146.7 um, 0.1 uW on the rail there

Both peaks sit under clock buffers of the new clock tree, on the same grid (the two layouts' VDD and VSS special
wiring is equal shape for shape). On VDD, six ``BUFx8`` leaf buffers of 11.9 to 13.7 uW (17 to 20 uA each) stand
within 7 um on the first row above the band at its east end, 89.3 uW on the rail there against release 2.0's two
buffers and 38.6 uW: they clock the east column's broadcast registers as far as 30 um below them, because the
columns' placement regions keep every cell outside their groups out, clock buffers included, so 14 leaf buffers of
the two columns stand on that one row (release 2.0's worst VDD point was the same rail at the west column). On VSS,
the tree put its level-3 buffer ``clkbuf_3_2__f_port_in6736`` (``BUFx12f``, 20.65 uW, 29.5 uA) and a leaf buffer
(12.11 uW) on one row of the 5.9 um channel between matrix banks 4 and 6, whose rails each have a single stack to M9,
where release 2.0's buffer of that name stood alone in the same channel between banks 5 and 7, at 12.8 uW and
1.76 mV.

The columns' exclusion of the clock buffers is a placement choice worth undoing in a later release: with the leaf
buffers allowed into the columns' groups after the clock tree is built, they would stand among their registers, which
would spread about 200 uW off one rail and shorten the leaf wires by up to 30 um. It is left as it is here, because
this release changes no flow setting, and the drop is under a quarter of the specification's 2% per rail.

Not done
--------

- The rebuilt named revisions were compared with their signed-off builds by final DEF digest only, not signed off
  again.
- ``make output-loads`` did not sweep the scan outputs, and a load below a port's own budget is not seen by the
  timer as set, so each sweep starts at the budget.
- Release 2.0's and release 1.4.1's model files are unchanged and keep their excess figures (doc/integration.rst,
  Known limits). So do the base's, whose excess the model writer makes on ``AO32x1`` arcs; ``make check-liberty``
  runs on the checkout's own views only.
- The port buffers now stand at their pins, which takes 27 ps from the jet outputs' port slack at 10 fF (+132.1 ps
  against +159.3 ps) and 51 ps from ``s_cand_tready``'s at 3 fF. Both keep more than 130 ps.
- Hold at FF is 2.4 ps below run 11's, at +6.6 ps.
- The leaf clock buffers of the band's two broadcast columns stand on the first row above the band, kept out of the
  columns by their placement regions, and set the worst VDD drop (IR drop against release 2.0, above). They are left
  for a later release.
