Release 1.2: the fabric-reset write fix as a metal-only ECO on release 1.1
==========================================================================

Release 1.2 changes one behaviour of the AHB bridge. Up to release 1.1, a write cut by ``hresetn`` between its
address phase and the edge that raises its request was still raised at the first ``hclk`` edge in reset, with the
data that ``hwdata`` carried there (review finding SR11-3). Release 1.2 raises the request only outside fabric
reset. Release 1.1's masks are taken as made, so the fix is made in the wiring alone, from one of the spare cells
that release 1.1 placed.

Sign-off run 7 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 6be8a0f. It rebuilt release 1.0 and
release 1.1 from their listed commits, applied the metal patch and ended with ``SIGNOFF PASS charoite: 30 passed``
and every own check passing, in 40 min 29 s for the whole clone run.

Change
------

The RTL change is one term, in the request register's set condition (``start & fabric_rst_n``), and not in
``start`` itself. ``start`` also enables the 42 registers that hold the offset, direction and write data for the
request, and a reset that asserts asynchronously at the request edge could be resolved differently by those
registers and by the request register, so that a raised request carried bits of the access before it. With the
term on the request alone, that one register decides (Charoite-JPS specification, Reset). ``git diff 439ec48 --
rtl`` shows the change, one line, and release 1.1's RTL and scripts stay as they are at that commit.

The interface states the outcome at each place of the fall, measured at the pins: 0.5 ns or more before the request
edge the access is not performed, 0.5 ns or more after it the raised request completes as issued, and in between
the access is performed whole or not at all (Charoite-JPS interface, AHB-Lite slave). A fresh review of the changed
documents gave seven findings, SR12-1 to SR12-7, folded in before the layout work and listed in
doc/design_review.rst. SR11-3 is closed there.

Bench
-----

The ``reset_fabric`` run now asserts the one specified outcome at every offset, and never accepts the data driven
in reset: ``hresetn`` falling 0.6, 1.0, 2.3, 4.3, 4.9, 5.1 and 5.6 ns after the address phase of a write of CTRL
and of one of RESP3 (the request edge is at 5.0 ns), 5.1 and 9.9 ns after one whose request edge waits for the
write ahead of it, with one edge low, and during reads, each followed by an access at the third ``hclk`` edge with
its wait states and data checked. Run against release 1.1's bridge (439ec48's ``rtl/ahb_bridge.sv`` in a scratch
copy), the run fails at the first offset::

    ERROR 25026.375 ns bench: CTRL reads 0x00000001 (issued or driven) after hresetn 0.6 ns after the address phase
    of a write of 0x00000001 to CTRL, with 0xa5a5a5a5 driven in reset; expected 0x00000000
    ERROR 25631.375 ns bench: RESP3 reads 0x00000abc (driven) after hresetn 0.6 ns after the address phase of a
    write of 0x23e9b123 to RESP3, with 0xead05abc driven in reset; expected 0x00000400

Sign-off's fault ``request_reset_dropped`` (tests/faults/request_reset_dropped.patch) takes the new term out of the
RTL in a copy of the project, and run 7's faults check shows the bench failing on it in the same run and at the same
line. In run 7 the bench passed 16 of 16 items on the RTL and the netlists, with 27 of 30 mutants and 20 of 20
control mutants caught, 100% of lines and branches, and ``cluster_cycles`` 722, as in release 1.1. The three
surviving mutants are release 1.1's (doc/verification.rst).

Patch
-----

``scripts/metal_patch.py`` writes ``eco/release_1.2/patch.txt`` from ``eco/release_1.2/change.toml`` and release
1.1's routed netlist and DEF. It finds the request register's next-state gate behind its data pin, takes as
``start`` the one input of that gate that also enables every held register and holds the others in its own cone,
and picks the nearest unused AO22x1 of a bridge group. ``make`` writes the patch again and stops if it differs from
the committed one.

.. list-table:: eco/release_1.2/patch.txt
   :header-rows: 1

   * - item
     - value
   * - gate
     - ``_074451_`` (OA211x2), next state of ``u_bridge.request``, at (95.418, 17.820)
   * - net cut
     - ``_074451_/A2`` from ``_026573_`` (``start``, driven by ``_066134_``, which also enables 42 held registers)
   * - spare used
     - ``spare_08_bridge_ao22_12`` (AO22x1, LVT) at (94.500, 21.330), 3.6 um from the gate, the nearest of 3
       unused in the bridge groups
   * - pins moved
     - A1 to ``_026573_`` and A2 to ``_014639_`` (the output of ``u_bridge.u_fabric_reset.u_second``), both from
       ``spare_08_bridge_tie_low``; Y to the new net ``patch_1_2_request_set``; ``_074451_/A2`` to that net
   * - unchanged
     - B1 and B2 on ``spare_08_bridge_tie_low``, so the AO22 is a two-input AND

``flow/eco.tcl`` reads release 1.1's ``final.odb``, which release 1.1's own make rebuilt in
``build/revisions/v1.1/``, moves the four pins, destroys the wires of the four nets whose pins changed, and routes
them again incrementally. It records every cell's master, place and orientation before the patch and stops if any
differs after routing. Timing is met by the spare's place alone, so no repair runs. The fill is release 1.1's, and
the finishing stage writes the layout without placing any. The patch check and the ECO stage took 16 s, the
finishing stage under 1 s, against 44 s for release 1.1's functional ECO stage and patch check.

Results
-------

Sign-off's frozen table held ports, pins, pin order, outline, placement, base layers and clock tree against release
1.1's routed DEF, with no exception::

    PASS  frozen       7 of 7 items passed, 228 s
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4

The four rerouted nets are ``_026573_``, ``_014639_``, ``patch_1_2_request_set`` and ``spare_08_bridge_tie_low``,
which lost two pins. No other net's wiring differs in the DEF. Extraction gives 382 nets new parasitics, the four
and their neighbours through coupling, among them the root net of the ``clk`` tree.

.. list-table:: Release 1.1 (sign-off run 6) against release 1.2 (sign-off run 7)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack, SS
     - +28.2 ps
     - +28.2 ps
   * - hold slack, FF
     - +4.8 ps
     - +4.8 ps
   * - IR drop, VDD and VSS
     - 1.01%, 0.73%
     - 1.01%, 0.73%
   * - power on the workload at TT
     - 75.5 mW
     - 75.5 mW
   * - utilization after routing
     - 51.2%
     - 51.2%
   * - SLVT share of cells (own check)
     - 5.9%
     - 5.9%
   * - placed cells
     - 65,044
     - 65,044
   * - wire length
     - 648,862 um
     - 648,881 um
   * - scan chains
     - 1,745 to 1,777 flops
     - 1,745 to 1,777 flops
   * - DRC, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean

The worst paths through the changed logic, from the ECO stage's own extraction
(``build/flow/reports/eco_changed_logic.txt``), end at ``u_bridge.request``: setup +4,505.7 ps at SS from
``u_bridge.u_core_reset_seen.u_second`` through the spare's A1, and hold +89.6 ps at FF from
``u_bridge.u_fabric_reset.u_second`` through its A2, in both modes. The interface's window of 0.5 ns rests on
``build/flow/reports/eco_reset_window.rpt``, timed with the preset and clear arcs enabled: from the ``hresetn`` pin
through the synchronizer's set to the request register's data pin 263.3 ps at SS and 128.2 ps at FF, with 36.6 and
17.7 ps of setup, and from the ``hclk`` pin to that register's clock 127.7 ps at SS and 73.0 ps at FF.

Masks
-----

``make check-masks`` XORs release 1.2's GDS with release 1.1's, layer by layer. Only six layers differ, all metal
and via, so the change costs six masks::

    20 0 M2 36 0.0886
    21 0 V1 3 0.0010
    25 0 V2 29 0.0094
    30 0 M3 53 0.5112
    35 0 V3 4 0.0017
    40 0 M4 6 0.0840
    layers that differ: M2, M3, M4, V1, V2, V3
    PASS only metal and via layers differ

.. image:: eco_release_1.2.png
   :width: 420

The picture shows the layout from (86, 0) to (106, 26) um, with M1 to M4 and their vias pale and the shapes that
differ from release 1.1 in red: the new route from the synchronizer at the bottom right up to the spare at the
top, and the short pieces of the ``start`` and tie nets near the gate and the spare (``make mask-picture``,
scripts/mask_picture.py, from the GDS files of release 1.1 and release 1.2 in run 7).

Every other layer, M1 and V0 included, has no difference (polygon counts and XOR areas in um2). The same check
fails, as it must, on release 1.1 against release 1.0, a change that added cells: ``FAIL layers outside the metal
list differ: 7/0 Gate, 10/0 GCut, 11/0 Active, 16/0 LIG, 17/0 LISD, 18/0 V0, 88/0 SDT, 97/0 SLVT, 98/0 LVT``
(``make check-masks-bad``, run in the working copy).

Views
-----

The abstract is byte-identical to release 1.1's (and 1.0's). The Liberty models were compared with release 1.1's
table by table, where both give a table the same breakpoints (all at SS, all but one at TT and two at FF). They
differ by at most 0.4 ps at every port but three. ``hreadyout`` and ``hresp`` are driven through the fabric reset synchronizer's
output, whose net now also reaches the spare, and their clock-to-output values grow by up to 21 ps at SS and 24 ps
at FF, well inside the AHB budget of 2.25 ns. The ``hclk`` pin's figures move by up to 2.6 ps. The coupling change
on the ``clk`` root moves the other ports' figures by fractions of a picosecond.

Rebuilds and hand-off
---------------------

In the clone of run 7, release 1.1 and the release 1.0 under it rebuilt to the bit: release 1.1's parasitics and
netlist have the digests of its manifest (bc23f45217c8b39a, 9cfde1ae6eafdae6), and release 1.0's parasitics those
of its own (922d306d25ed1986). ``make handoff`` in the same clone then built the base from 2378213 (its parasitics
digest 69d0eb275e66d1ed, as in the base's set) and wrote both sets, build/handoff/6be8a0f (verdict SIGNOFF PASS, 257
MB) and build/handoff/charoite-base, which says not signed off in this build because that clone ran no
``base-signoff``, so make handoff ended with its designed failure. The first attempt named the set
``6be8a0f-dirty``, because ``--record`` had rewritten runs/signoff.csv in the clone, and was made again after that
file was restored. Release 1.2's abstract (d6af5d5e1dd7e7ee) and both SDC files equal release 1.1's.
``make handoff-checks`` on the set: ``check-lef-pins`` passes (1,523 pins, 1,616 shapes, 0 differences), and
``check-liberty`` fails as in releases 1.0 and 1.1, 15, 15 and 14 of 352 figures off at SS, TT and FF, worst +5.87,
+3.83 and +2.80 ps at setup of rising ``s_cand_tdata[36]`` (signoff/pending).

CI
--

``.ci/run`` passed from a clean clone of 5ab5a0e with an empty home in 9 min 32 s, and of 8094560 in 9 min 21 s.

Not done
--------

- The metastability of the request register when ``hresetn`` falls within the window is not simulated, and the
  window's figures are the layout tool's own timing with the preset and clear arcs enabled, which sign-off's
  timing leaves out (it times ``hresetn`` by its maximum delay alone).
- A master that changes ``hwdata`` as ``hresetn`` falls can still have a write in the window performed with that
  data (review finding SR12-1). Raising the request one edge later would close it, at a wait state an access and a
  flop on ``hclk``.
- The bridge groups' spare flops are on ``clk``. A later change that needs an ``hclk`` flop must move a clock pin,
  and list that flop against the frozen clock tree (Charoite-JPS specification, Floorplan).
