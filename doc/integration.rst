Charoite-JPS integration
========================

Charoite-JPS is delivered to the chip as a hardened block of one flat level, top cell ``charoite``, in ASAP7. The chip
carries 54 engines side by side, which take bunch crossings in turn and pass the regionizer's 640-bit candidate
broadcast from one to the next. Release 1.4 is a speed grade at 880 MHz: a bunch crossing is then 22 cycles of
``clk``, and a chip of 49 engines gives each one 1,078 cycles for a region-event, above the block's bound of 1,050,
so the chip carries 49 engines in place of 54. The function behind the ports is in the interface description (Charoite-JPS interface) and the
specification (Charoite-JPS specification).

The block has two revisions in one outline, the base and the final revision with jet calibration, and the final
revision has nine releases: 1.0, 1.1, which adds the SATURATED register by a functional ECO, 1.2, which mends
the bridge's behaviour in a fabric reset by a metal-only ECO, 1.3, which gates the memory clocks to save power
and is laid out anew from its RTL in the same floorplan, 1.4, release 1.3's RTL closed at 880 MHz in the same
floorplan, 1.4.1, release 1.4's layout with its testbench at 880 MHz, 2.0, release 1.4.1's RTL in a compact
outline, 2.1, release 2.0 with every output port driving its pin alone, and 2.2, release 2.1 with the bridge's
core-reset flag kept out of the registers held for the core's request (Revisions, below).
Figures of the final revision come from release 1.0's sign-off run 5 on commit 6ff373e (``SIGNOFF PASS``) and the own
checks on that layout. Releases 1.1 and 1.2 keep release 1.0's ports, pins and clock tree, and their figures are
given under Revisions where they differ. Figures of the base come from its hand-off set and the sign-off report of that set's layout
(``signoff run signoff/charoite.toml -j 4`` on the routed base of commit 65cfc8c, ``SIGNOFF PASS``). The timing
models' figures are the base's, and the broadcast path behind them is the same logic in both revisions.

Hand-off set
------------

``make handoff`` writes one set for the checked-out revision and one for the base revision into
``build/handoff/REVISION/``. The named revisions, ``charoite-base`` and ``v1.0`` among them, are listed in
``revisions.txt`` at the repository's root with their full commits, and make takes a revision's commit from there
rather than from a tag, so a clone of main without tags builds every one of them. The base (the make variable
``BASE_REVISION``) is checked out at its listed commit as a worktree in ``build/revisions/charoite-base/`` and built
there by its own make. A worktree that is already at the listed commit is reused as it stands.

A set is named by the list. The checkout's own set takes its short hash instead when the checkout is not a listed
commit, with ``-dirty`` for local changes. ``signoff.txt`` and ``README.txt`` of each set give the name and the full
commit, and a set under a listed name is refused when its tree is at another commit. The set of a build that has no
sign-off report of its own layout says "not signed off in this build", and make then fails.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``charoite.gds``
     - routed layout, with the memories as empty cells
   * - ``charoite.lef``
     - abstract: signal pins, VDD and VSS pins, obstructions by layer
   * - ``charoite_SS.lib``, ``charoite_TT.lib``, ``charoite_FF.lib``
     - timing models, each written in a session that loads its corner alone, from the functional SDC without its
       driving cells, which would otherwise be counted into every arc
   * - ``charoite.v``
     - routed netlist
   * - ``charoite.spef``
     - parasitics of the routed layout, for SS, TT and FF alike
   * - ``charoite.func.sdc``, ``charoite.shift.sdc``
     - constraints of each mode as the routed layout resolves them
   * - ``signoff.txt``
     - the sign-off verdict and main figures of the build
   * - ``README.txt``, ``MANIFEST``
     - the file list, and the size and SHA-256 of every file

The kit's extraction rules (``rcx_patterns.rules``) hold a single model, so one SPEF serves every corner and the
three corners differ only in their cell libraries. Sign-off times every corner on the same extraction too (its
wire capacitance is 99.25 pF at SS, TT and FF).

The committed SDC counts its port budgets from the block's mean clock arrival through a procedure of the
sign-off installation. The SDC files of the set are written on the routed layout with all three corners loaded, so each
budget names the register clock pin that stands for the mean arrival (``-reference_pin``), and they read without
that procedure.

In the timing models the clock-to-output arcs leave out the block's 5% derates, which the chip applies to them as
to any cell, and the setup arcs carry the derates but no clock uncertainty. The chip's own uncertainty is added at
the chip.

Outline and pins
----------------

The die is 199.746 um by 133.920 um with its origin at (0, 0). Every pin is a rectangle on the die edge, one per
port, on the layer pair of its edge: M4 and M6 on the west and east edges, M5 and M7 on the north and south edges.
Pins stand on every second track of the two layers of their edge, taken in order of position, so neighbouring bits
alternate between the two layers where the tracks allow. Bits run in ascending order from south to north on the
west and east edges and from west to east on the north and south edges.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - span (um)
     - layers
   * - west
     - ``bcast_in[0]`` to ``bcast_in[639]``
     - y 0.204 to 35.244
     - M4, M6
   * - west
     - ``s_cand_tdata[0]`` to ``s_cand_tdata[63]``, ``s_cand_tvalid``, ``s_cand_tlast``, ``s_cand_tready``
     - y 83.196 to 86.800
     - M4, M6
   * - east
     - ``bcast_out[0]`` to ``bcast_out[639]``
     - y 0.204 to 35.244
     - M4, M6
   * - north
     - ``m_jet_tdata[0]`` to ``m_jet_tdata[63]``, ``m_jet_tvalid``, ``m_jet_tlast``, ``m_jet_tready``
     - x 183.228 to 186.876
     - M5, M7
   * - south
     - ``scan_in[0]`` to ``scan_in[7]``, ``hsel``, ``haddr[0]`` to ``haddr[11]``, ``htrans[0]``, ``htrans[1]``,
       ``hwrite``, ``hsize[0]`` to ``hsize[2]``, ``hready``, ``hwdata[0]`` to ``hwdata[31]``, ``rst_n``, ``clk``,
       ``hclk``, ``hresetn``, ``hrdata[0]`` to ``hrdata[31]``, ``hreadyout``, ``hresp``, ``scan_en``,
       ``scan_out[0]`` to ``scan_out[7]``
     - x 97.020 to 102.800
     - M5, M7

Spans are pin centres. A pin is 0.084 by 0.024 um on M4 and M5 and 0.070 by 0.032 um on M6 and M7, its long side
across the edge. ``make check-lef-pins`` holds the abstract's 1,523 pins to the routed DEF by name, layer and shape.

Broadcast and abutment
----------------------

In functional mode ``bcast_out[n]`` equals ``bcast_in[n]`` as sampled exactly two rising edges of ``clk`` earlier.
The two register stages are placed in columns at the west and east ends of the south band, and they have no reset,
so a core reset does not change the latency. In shift mode the broadcast registers are on the scan chains and
``bcast_out`` carries scan data.

``bcast_in[n]`` and ``bcast_out[n]`` stand at the same height and on the same layer (all 640 pairs in the abstract),
so engines placed side by side, each one's west edge on the previous one's east edge, join their broadcast by
abutment without routing. A row of engines then passes the broadcast along in two cycles an engine.

Across an abutted pair the path runs from one engine's second stage to the next engine's first stage with no wire
between them. The timing models give it as follows, before the chip's derates, uncertainty and skew between the
two engines' clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``bcast_out`` clock-to-output, latest (3 fF load)
     - 468 ps
     - 251 ps
   * - ``bcast_out`` clock-to-output, earliest (3 fF load)
     - 380 ps
     - 213 ps
   * - ``bcast_in`` setup, largest
     - -50.5 ps
     - -65.9 ps
   * - ``bcast_in`` hold, largest
     - 214 ps
     - 142 ps

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - functional mode
     - shift mode
     - mean arrival at the registers, SS, TT and FF, release 1.4 (final revision, base)
   * - core
     - ``clk``
     - 1.136 ns (880 MHz) from release 1.4, 1.25 ns (800 MHz) before
     - 10 ns
     - 297, 221, 179 ps (302, 224, 181 ps; 287, 213, 172 ps)
   * - fabric
     - ``hclk``
     - 5.0 ns (200 MHz)
     - 10 ns
     - 143, 104, 83 ps (139, 100, 79 ps; 149, 107, 84 ps)

The two clocks are asynchronous in functional mode. They meet only in the AHB bridge, where request and
acknowledge each cross through a two-flop synchronizer and address and data are held stable around them. The SDC
bounds every path between the clocks, in both directions, by one core period (1.136 ns from release 1.4) with
``set_max_delay -ignore_clock_latency`` and removes hold between them. In shift mode both clocks come from the tester in phase and
are timed together.

The block's clock trees start at the pins, and the figures above are their mean insertion to the registers. The
port budgets below count from that mean arrival, and the timing models include the tree in every arc, so the
chip balances its own tree to the block's ``clk`` pin. The skew of ``clk`` over the block's registers at SS is
30.9 ps in the final revision (25.9 ps in the base, 27.3 ps in release 1.4), and the registers on port paths lie
within 13.4 ps of the mean (13.2 ps, and 10.7 ps in release 1.4).

Resets
------

Both resets are active low, assert asynchronously at the pin and release two edges of their own clock after the pin
rises, or three when the pin rises within the recovery time of the synchronizer's first stage. Their shortest legal
pulse, and how long ``rst_n`` must stay low after power-up, are given in the specification (Charoite-JPS
specification, Reset). No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - effect alone
   * - ``rst_n``
     - The core and both stream ports. Every event in the block is abandoned, the jet FIFO is emptied and a
       half-sent jet packet is cut. CTRL returns to 0, so the engine is disabled, and the counters return to 0.
       ``s_cand_tready`` and ``m_jet_tvalid`` fall as the pin falls and stay low until the core reset releases.
       The table keeps its contents, except that an entry whose write was in flight may or may not hold the new
       value. The broadcast keeps running with its two-cycle latency. The AHB bridge answers ERROR to every access
       from the assertion until the core is ready again.
   * - ``hresetn``
     - The fabric side of the AHB bridge alone. It returns to idle with ``hreadyout`` high and ``hresp`` low, and an
       access in flight is abandoned, though a write in flight may or may not take effect in the core. From
       release 1.2 on, such a write is performed as issued or not at all, and data driven on ``hwdata`` during the
       reset never reaches a register. The base revision and releases 1.0 and 1.1 keep the older behaviour, in
       which a write cut before its request can be performed with the data on ``hwdata`` at the first ``hclk``
       edge in reset. The core keeps running and keeps its registers and table. The first access after the
       release waits with ``hreadyout`` low until the previous handshake has returned to idle.

After ``hresetn`` rises, the fabric's masters must hold off their first transfer as the interface requires
(Charoite-JPS interface, AHB-Lite slave), because a transfer sampled while the bridge is still in reset ends OKAY
and is lost.

``rst_n`` is also the ARESETn of both AXI4-Stream ports, so the regionizer's candidate port and the sorter's jet
port must be reset with it. The SDC bounds the paths from ``rst_n`` by one core period and those from ``hresetn``
by one fabric period, without hold. After both resets have released, software loads the 256 table entries while
CTRL.ENABLE is 0 and then sets CTRL.ENABLE.

Port budgets
------------

External delays count from the block's mean clock arrival. Minimum external delays are 0, so hold at the inputs is
met inside the block. Every input is assumed to be driven by ``BUFx2_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max
     - output delay, max
     - output load
     - neighbour
   * - ``s_cand_tdata``, ``s_cand_tvalid``, ``s_cand_tlast``, ``s_cand_tready``
     - ``clk``
     - 500 ps
     - 500 ps
     - 3 fF
     - regionizer, adjacent
   * - ``bcast_in``, ``bcast_out``
     - ``clk``
     - 600 ps
     - 600 ps
     - 3 fF
     - neighbouring engines
   * - ``m_jet_tdata``, ``m_jet_tvalid``, ``m_jet_tlast``, ``m_jet_tready``
     - ``clk``
     - 680 ps
     - 680 ps
     - 10 fF
     - sorter, across the die
   * - AHB-Lite
     - ``hclk``
     - 2.25 ns
     - 2.25 ns
     - 5 fF
     - fabric
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 454 ps (500 ps before release 1.4)
     - 454 ps (500 ps before release 1.4)
     - 5 fF
     - tester (40% of the core period, functional mode)

In shift mode every port has 4 ns each way (40% of the 10 ns shift period) and every output sees 5 fF.

Scan
----

Eight chains run from ``scan_in[n]`` to ``scan_out[n]`` with ``scan_en`` high. Shift runs at 100 MHz with both
clocks pulsed in phase, and ``scan_en`` must be held at 0 in functional mode. Every flop but the reset synchronizers'
stages is on a chain. The scan flops have an inverting output, so data inverts at every flop along a chain. Each
chain ends on a buffer at its ``scan_out`` pin.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - clocks, in shift order
     - lockup latch
   * - final: 0, 1, 2, 5, 6, 7
     - 1,746 (0, 1, 2, 5, 6), 1,745 (7)
     - ``clk``
     - none
   * - final: 3, 4
     - 1,745 (3), 1,746 (4)
     - ``hclk``, then ``clk``
     - ``scan_lockup_3``, ``scan_lockup_4`` (``DLLx1_ASAP7_75t_R``), open on the low phase of ``hclk``
   * - base: 0, 1, 5, 6, 7
     - 1,579 (0, 6), 1,578 (1, 5, 7)
     - ``clk``
     - none
   * - base: 2, 3, 4
     - 1,579 (2, 4), 1,578 (3)
     - ``hclk``, then ``clk``
     - ``scan_lockup_2``, ``scan_lockup_3``, ``scan_lockup_4`` (``DLLx1_ASAP7_75t_R``), open on the low phase of
       ``hclk``

The table gives release 1.0's chains. Release 1.1 adds 33 flops to chains 3 and 6, which then hold 1,745 to 1,777
flops (sign-off runs 6 and 7). From release 1.3 on every chain holds 1,749 or 1,750 flops (sign-off runs 8 to 12).

Power
-----

The supplies are VDD and VSS. M1 and M2 carry the rails along the rows, M8 carries horizontal straps 0.4 um wide on
the rails (every 2.16 um for each net), and M9 carries vertical straps 0.96 um wide every 4.32 um for
each net across the full height of the core. The memories have grids of their own from their M4 pins through M5 and
M8 straps to M9. The M9 straps are the block's supply pins: VDD has 45 full-height straps from x 5.76 um to
196.80 um and VSS 46 from x 3.60 um to 198.96 um, and each net has two more short M9 shapes by the west edge.

The chip's grid joins the block from above, through V9 onto the M9 straps. Sign-off measured the block's drop with
every one of these shapes as an ideal supply, so the chip must feed every strap, not only some of them, for the
block's figures to hold.

IR-drop budget
--------------

The static drops of the block and of the chip's grid add. The block's own limit is 2% of each rail, at the memory
powers of the specification (1.2 mW for each 64x64 memory, 2.0 mW for each 128x64 memory and 1.0 mW for the table)
and the workload's activity, so the chip's budget must leave the block 2% of each rail at its M9 pins and hold its
own grid's drop to those pins within the rest. Sign-off run 13 measured release 2.2's drop at 0.33% on VDD and
0.41% on VSS, with 32.25 mW in the workload at TT. Sign-off run 5 measured the final revision's drop at 1.01% on
VDD (7.09 mV) and 0.73% on VSS (5.13 mV), with 75.5 mW in the workload at TT, and run 4 the base's at 0.91%
(6.37 mV) and 0.73%, with 75.6 mW. Release 1.3 drew 32.6 mW and dropped 0.61% on VDD (4.27 mV) and 0.46% on VSS
(3.21 mV) in sign-off run 8, releases 1.4 and 1.4.1 dropped 0.54% and 0.32% in runs 9 and 10, and release 2.0
0.28% and 0.29% in run 11.

Routing layers
--------------

The abstract obstructs M1 to M9 over the whole outline, apart from the pins, so the chip routes nothing over the
block. Inside, signals route on M1 to M7, and M8 and M9 carry only power. The broadcast is the only path that
crosses the block, and it does so through the block's own registers.

Revisions
---------

The final revision keeps the base's outline, pins and macro places, and every target. It differs at the ports as
follows.

.. list-table::
   :header-rows: 1

   * - item
     - base revision
     - final revision
   * - jet beat bits 47:42
     - zero
     - constituent count, 1 to 32
   * - jet beat bits 63:48
     - zero
     - pT of the leading constituent
   * - jet beat bits 15:0
     - subtracted pT, saturated
     - subtracted pT times the response factor of the jet's eta bin, rounded and saturated
   * - AHB offsets 0x100 + 4k, k = 0 to 15
     - ERROR
     - RESP0 to RESP15, one 12-bit factor each with ten fraction bits, reset 0x400 (unity)
   * - worst-case clustering time
     - 1,047 cycles
     - 1,049 cycles
   * - AHB offset 0x014
     - ERROR
     - ERROR in release 1.0, SATURATED in release 1.1: the jets whose calibrated pT was clipped, modulo 2^32

With every factor at unity the final revision sends the base revision's bits 41:0. Its layout has the same outline,
pins and macro places (sign-off's frozen table compares them with the base's). Sign-off runs 5 and 4 gave
64,305 cells after routing against 58,409, 50.9% utilization against 47.3%, setup slack +28.2 ps against +26.6 ps
at SS and hold slack +7.7 ps against +6.4 ps at FF. The records are runs/final_drop_closure.rst and runs/base_tag.rst.

Release 1.1 is the final revision with SATURATED, laid out as a functional ECO on release 1.0's routed layout. Every
cell of release 1.0 keeps its place and master, and the ports, pins, outline and clock tree are those of release 1.0
(sign-off's frozen table), so a chip that integrated release 1.0 takes release 1.1's views without change to its
floorplan. Release 1.1 adds 425 cells of logic, removes 263, and adds 405 spare cells in 27 groups for later
metal-only changes (Charoite-JPS specification, Floorplan). Its sign-off run 6 gave setup +28.2 ps at SS and hold
+4.8 ps at FF, against +28.2 ps and +7.7 ps for release 1.0, with the same IR drop (1.01% on VDD) and power
(75.5 mW); the record is runs/eco_release_1.1.rst.

Release 1.2 is release 1.1 with the bridge raising no request while it is in fabric reset (Charoite-JPS interface,
AHB-Lite slave), laid out as a metal-only ECO on release 1.1's routed layout from one spare AO22x1. Every cell,
fill included, keeps its master and place, the ports, pins, outline and clock tree are release 1.1's, and only the
wiring of four nets differs, on M2 to M4 and V1 to V3. A chip that integrated release 1.1 takes release 1.2's views
without change to its floorplan. Its sign-off run 7 gave release 1.1's figures (setup +28.2 ps at SS, hold +4.8 ps
at FF, IR drop 1.01% on VDD, 75.5 mW). Its Liberty models differ from release 1.1's by at most 0.4 ps, except at
``hclk`` (2.6 ps) and at ``hreadyout`` and ``hresp``, whose clock-to-output grows by up to 21 ps at SS and 24 ps at
FF, because the fabric reset synchronizer's output that drives them also reaches the new gate. The record is
runs/eco_release_1.2.rst.

Release 1.3 has release 1.2's function, with the same values on every output port in every cycle of every testbench
run, and draws 32.6 mW on the workload at TT in place of 75.5 mW, because each memory clock pin has a clock gate of
its own, opened by that port's enable and by ``scan_en`` (Charoite-JPS specification, Power). It is laid out anew
from its RTL in the base's frozen floorplan, so its ports, pins, pin order, outline and macro places are those of
every earlier release (sign-off's frozen table), while its cells, clock tree and wiring are new. A chip that
integrated release 1.2 takes release 1.3's views without change to its floorplan, and must take all of them, since
the timing models differ. Its sign-off run 8 gave setup +33.6 ps at SS and hold +8.3 ps at FF. The memories are
clocked 19 to 25 ps after the registers' mean at SS, in place of within 9 ps, which the block's own timing covers
and the views include. The spare cell groups are placed again, with one bridge spare flop on ``hclk``. The record is
runs/power_release_1.3.rst.

Release 1.4 is release 1.3's RTL closed at a ``clk`` period of 1.136 ns, 880 MHz at SS, in the same frozen
floorplan, with every port budget kept in nanoseconds (Charoite-JPS specification, Timing at 880 MHz). At 880 MHz a
bunch crossing is 22 cycles, so a chip of 49 engines gives each one 1,078 cycles for a region-event, above the bound
of 1,050, and the chip carries 49 engines in place of 54 (48 is the least count that meets the bound). Its ports,
pins, pin order, outline and macro places are those of every earlier release, and its LEF abstract is byte for byte
release 1.3's, while its cells, clock tree, wiring and timing models are new, so a chip that takes release 1.4 must
take all of its views and time its side of every port at 1.136 ns. The scan ports' budget is 454 ps, 40% of the
new period. Its sign-off run 9 gave setup +22.6 ps at SS and hold +8.6 ps at FF, and 32.9 mW on the workload at
880 MHz. The block's clock trees are shallower than release 1.3's (mean insertion 297 ps at SS in place of 323 ps),
and the memories are clocked 17 to 28 ps after the registers' mean at SS. The record is
runs/speed_release_1.4.rst.

Release 1.4.1 is release 1.4's RTL and layout, whose final DEF equals release 1.4's, signed off in run 10 with a
testbench that runs at 1.136 ns, crosses between the clocks at every phase, and spaces the workload's
events 1,078 cycles apart (32.9 mW). Its views are written from that same layout. The record is
runs/bench_release_1.4.1.rst.

Release 2.0 is release 1.4.1's RTL, function, ports, clocks and speed grade laid out in a compact outline for the
chip's next floorplan (Compact outline, below). Release 1.4.1 stays the release for the chip's current slot, and
everything above the section Compact outline describes it. The record is runs/outline_release_2.0.rst.

Release 2.1 is release 2.0's RTL, function, ports, clocks, speed grade and floorplan, with every output port driven
by a cell that drives that port alone (Output ports, below). It is laid out anew from its RTL in release 2.0's
floorplan, and sign-off's frozen table holds release 2.0's ports, pin shapes, pin order, outline and macro places.
Its LEF abstract is byte for byte release 2.0's, while its cells, clock tree, wiring and timing models are
new, so a chip that takes release 2.1 in release 2.0's slot takes all of its views. The record is
runs/ports_release_2.1.rst.

Release 2.2 is release 2.1 with one change to the AHB bridge: neither reset enters the load of the registers that
hold the offset, direction and write data for the core, and at the last edge of a data phase the core-reset flag
enters one register (Charoite-JPS specification, Reset). Every port behaves as in release 2.1 in a simulation without
delays. It is laid out anew from its RTL in release 2.0's floorplan, with the same frozen table. Its LEF abstract is
byte for byte release 2.1's, while its cells, clock tree, wiring and timing models are new, so a chip that takes it
in release 2.1's slot takes all of its views. The record is runs/reset_release_2.2.rst.

Each revision is rebuilt from a clone of main by its name in the list, in ``build/revisions/NAME/``, with ``make
revision-build REVISION_NAME=v1.2`` for release 1.2 (which builds releases 1.1 and 1.0 under it) and ``make
base-build`` for the base, and ``revision-signoff`` or ``base-signoff`` signs off that build. A clone of main itself
builds release 2.2, and ``REVISION_NAME`` set to ``v2.1``, ``v2.0``, ``v1.4.1``, ``v1.4`` or ``v1.3`` builds that release. ``make tags`` writes the list's annotated tags into a
clone, and fails where a tag of the same name points at another commit.

Compact outline (release 2.0)
-----------------------------

Release 2.0's die is 179.118 um by 119.340 um (21,375.9 um2) with its origin at (0, 0), in place of 199.746 um by
133.920 um, with the core 1.08 um inside each edge as before. Every port keeps its edge, its layer and its order
along the edge, and the broadcast pins keep their heights, so the pin rules above hold. The other pins stand in new
places, centred on the units that they serve.

.. list-table:: Pins of release 2.0
   :header-rows: 1

   * - edge
     - ports, in order
     - span (um)
     - release 1.4.1's span (um)
   * - west
     - ``bcast_in[0]`` to ``bcast_in[639]``
     - y 0.204 to 35.244
     - the same
   * - west
     - ``s_cand_tdata[0]`` to ``s_cand_tdata[63]``, ``s_cand_tvalid``, ``s_cand_tlast``, ``s_cand_tready``
     - y 75.132 to 78.736
     - y 83.196 to 86.800
   * - east
     - ``bcast_out[0]`` to ``bcast_out[639]``
     - y 0.204 to 35.244
     - the same
   * - north
     - ``m_jet_tdata[0]`` to ``m_jet_tdata[63]``, ``m_jet_tvalid``, ``m_jet_tlast``, ``m_jet_tready``
     - x 162.492 to 166.140
     - x 183.228 to 186.876
   * - south
     - the AHB, clock, reset and scan ports, in release 1.4.1's order
     - x 86.652 to 92.432
     - x 97.020 to 102.800

The hand-off set of release 2.0 carries its own LEF abstract and a pin table, ``charoite.pins.csv``, with every
signal pin's edge, layer and centre. The chip changes as follows for it.

- A row of engines steps 179.118 um in place of 199.746 um, so a row of 49 engines is 8,777 um long in place of
  9,788 um, and 119.340 um tall in place of 133.920 um.
- The broadcast still joins by abutment, and since its pins keep their heights an engine of release 2.0 also abuts
  one of release 1.4.1 whose south edge is level with its own.
- The candidate, jet, AHB, clock, reset and scan wires of the chip are routed to the new pin places.
- The block's M9 supply pins follow its straps, which keep their pitch of 2.16 um from x 4.08 um in the block, so
  the chip's grid over each engine is drawn again for the new step.
- Every view is new: the timing models, netlist and parasitics come from the new layout. In sign-off run 11
  ``clk`` reaches the registers 326 ps after the pin at SS on average (297 ps in release 1.4.1), with 22.0 ps of
  skew, and the port registers stand within 11 ps of that mean. ``hclk`` arrives 171 ps after its pin. The port
  budgets are unchanged.

Sign-off run 11 gave setup +32.6 ps at SS and hold +9.0 ps at FF at 1.136 ns, 32.96 mW on the workload (release
1.4.1: 32.91 mW), and a static IR drop of 0.28% on VDD and 0.29% on VSS. The models' setup of ``s_cand_tvalid`` is
up to 5.1 ps above the block's own timing at SS (Known limits).

Output ports (release 2.1)
--------------------------

From release 2.1 on, every output port's net connects its driving cell and the port alone (Charoite-JPS interface,
Ports). Where a register's or gate's value is also used inside the block, the logic inside reads the net ahead of
the port's buffer, and the buffer stands at the pin. No path inside the block therefore depends on the load on an
output port, and the timing models give every internal constraint independently of it. In release 2.0 and earlier,
98 output port bits (``s_cand_tready``, ``m_jet_tlast``, ``hrdata[31:0]`` and ``m_jet_tdata[63:0]``) were also read
inside the block from their port nets.

The timing models of release 2.2 match its own timing. On the layout of sign-off run 13, ``make check-liberty`` finds
none of the 352 clock-to-output and setup figures of the stream ports off at SS, TT or FF, the worst at +0.98 ps
(runs/reset_release_2.2.rst).

The port budgets' loads are unchanged. A parent may put more on an output port, and then only that port's
clock-to-output changes, as the model gives it. The table gives, at SS under the functional constraints, the load at
which each group's worst port reaches zero setup slack against its budget, and the load at which its transition
reaches the kit's limit of 320 ps (``make output-loads`` on the layout of sign-off run 13). A port may carry up to
the lower of the two. The models' tables reach 92.16 fF, which is not a limit that the block meets.

.. list-table:: Load on the output ports, release 2.2
   :header-rows: 1

   * - ports
     - budget load
     - setup slack at the budget load
     - zero setup slack at
     - 320 ps transition at
     - largest load
   * - ``s_cand_tready``
     - 3 fF
     - +321.7 ps
     - above 92.16 fF
     - 63.6 fF
     - 63 fF
   * - ``bcast_out[639:0]``
     - 3 fF
     - +318.8 ps
     - 50.5 fF
     - 32.0 fF
     - 32 fF
   * - ``m_jet_tdata[63:0]``, ``m_jet_tvalid``, ``m_jet_tlast``
     - 10 fF
     - +154.1 ps
     - 44.3 fF
     - 32.3 fF
     - 32 fF
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - 5 fF
     - +2,400 ps
     - above 92.16 fF
     - 63.6 fF
     - 63 fF

41 of the 66 jet outputs, ``m_jet_tlast`` among them, are driven by the inverter that follows their register, 1.5 to 37 um from the pin, and not by a buffer at the pin. The scan outputs were not swept. In shift mode they have 4 ns each way.

Sign-off run 13 gave setup +33.2 ps at SS and hold +8.5 ps at FF at 1.136 ns, 32.25 mW on the workload, and a
static IR drop of 0.33% on VDD and 0.41% on VSS. ``clk`` reaches the registers 318 ps after the pin at SS on
average, with 31.7 ps of skew, and the port registers stand within 11.2 ps of that mean.

Known limits
------------

- The memories have typical-only timing and power views, which serve every corner under a 10% derate on their own
  arcs, so memory timing and power are estimates. Release 1.3's saving rests on the clock-pin energy of those views
  (1.345 pJ an edge), which is not a characterised figure.
- Sign-off's comparison of the routed netlist with the RTL rests on random simulation (64 runs of 20,000 cycles,
  ``scan_en`` low) for 308 of its 44,265 compare points in sign-off run 13, the squares in the distance lanes, and
  on proof for the rest. It did so for 216 of 44,142 in the final revision's run 5 and 192 of 40,128 in the base.
- The DRC deck ran on a draw of 44 of the die's 216 windows in sign-off run 13, and on 56 of the frozen outline's
  280 in the final revision's run 5. Its markers in rules that stock blocks also break were not judged (66,573 in
  the final revision, 65,657 in the base).
- From release 1.2, ``hresetn`` falling within 0.5 ns of a write's request edge lets the write be performed or not,
  whole, provided the master changes ``hwdata`` only after rising edges of ``hclk``. A master that changes it as
  the reset falls can have that write performed with the changed data. The sign-off timing leaves the reset
  synchronizer's asynchronous set untimed, so ``make reset-window``, an own check of ``make signoff``, times the
  window on the routed layout at SS, TT and FF with the set and clear arcs enabled. Release 2.2's window spans
  105.7 ps before the request edge to 27.6 ps after it.
- The timing models disagree with the sign-off timing on setup of rising candidate data at the ingress registers:
  the final revision's models ask up to 5.9 ps more at SS, 3.8 ps at TT and 2.8 ps at FF (15 of 352 figures at each
  corner), and the base's up to 11.4 ps at SS, 7.3 ps at TT and 5.4 ps at FF, so the models are pessimistic there.
  The cause was read as a falling delay of an ``AO32x1`` input taken for its rising output. Release 2.2's first
  models showed the same excess, up to 10.42 ps, where the layout tool that writes them adds a delay for two inputs
  of one ``AO32x1`` that share a net and switch together, which the sign-off timer does not. Release 2.2's models
  are written without that delay (tools/README.rst), and the earlier releases' were not written again. Release 1.3's models ask up to 13.3 ps more at SS, 8.6 ps at TT and 6.3 ps at FF (34, 34
  and 33 of 352 figures), all on the same setup figures; the cause was not traced again on its new ingress paths.
  Release 1.4's models differ from its timing in one figure: setup of falling ``s_cand_tvalid`` at SS, 3.4 ps more
  (runs/speed_release_1.4.rst). Release 2.0's models differ in four figures, all setup of ``s_cand_tvalid``: at SS
  5.1 ps more falling and 3.2 ps rising, at TT 2.5 ps and at FF 2.0 ps falling. The model writer times the paths
  behind the ``s_cand_tready`` port net at that port's largest load, about 92 fF, in place of the 3 fF of the
  constraints, because the ingress reads the port net, so these models are pessimistic too. Every other
  clock-to-output and setup figure of the stream ports agrees within 2 ps or 1% (``make check-liberty``). Release
  2.1 removes the cause, and its models agree in every figure, as do release 2.2's (Output ports, below).
- Release 1.4.1's one model figure (setup of falling ``s_cand_tvalid`` at SS, 233.26 ps in the model against
  229.89 ps from the open timer, +3.37 ps), which is also release 1.4's, has the same cause. In release 1.4.1's final
  netlist, rebuilt by its name, the ``s_cand_tready`` port net also feeds the ingress's AND of valid and ready
  (``_067756_`` A) and ``remap8765`` B. With the port at 83.07 fF, the models' largest load of 92.16 fF less 9.09 fF
  of wire and pins, the open timer gives 233.08 ps falling and 220.71 ps rising, against the model's 233.26 ps and
  220.85 ps. The same 98 output port bits as in release 2.0 feed logic inside that netlist. Release 1.4.1's files
  are unchanged, so its models stay pessimistic by that figure.
