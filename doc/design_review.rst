Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and reviewed a second time later from the same two documents. The final revision's jet calibration was reviewed in the same way before its RTL was written. Release 1.1's SATURATED register was reviewed in the same way, from the requirements, the specification and the interface. So were release 1.2's bridge change and release 1.3's Power section, the latter read with the requirements and the interface. Each finding below gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Test names are the testbench's runs (``+test=NAME``) and the model's cases (``tests/cases/NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A jet step repaired nobody. With A at 100 GeV, B at 10 GeV 0.8 away in eta and C at 8 GeV 0.35 from B (R = 0.4), A leaves as a jet, B keeps pointing at A's empty slot and is merged into it, instead of B and C forming an 18 GeV jet.
     - serious
     - Every candidate whose neighbour has left, absorbed or declared a jet, is repaired from its row with inactive columns masked.
     - case ``dr1_stale_pointer`` in run ``review``; the model's jets on ``workload``
   * - DR-2
     - A store word cannot hold a candidate and its whole table entry (71 bits against 64), and re-reading the single-port table during the fill would cost 256 reads.
     - serious
     - The store word holds the pair scale (55 bits in all). The 32 beam codes are read at the working-set load while ingress waits behind its skid buffer.
     - run ``review``, an event arriving during another event's working-set load
   * - DR-3
     - The fill's diagonal tiles wrote d(r, r) = 0, so every row's minimum was itself and select merged candidate 0 with itself.
     - serious
     - The diagonal holds 0xFFFF, and the row-minimum tree masks the row's own column.
     - assertion in ``merge_ctrl`` that a merge never pairs a slot with itself; model comparison on every case
   * - DR-4
     - One set of patch sums and one density served overlapping events, so event N's jets were subtracted with N+1's density.
     - serious
     - The median unit copies the sums at the event's end and keeps a density for each store slot, and the density travels with the working set.
     - case ``dr4_pileup`` in run ``review``
   * - DR-5
     - Constructed events with 250 to 330 repairs were costed at up to 1,088 cycles.
     - serious
     - Superseded by the second review's case 2: with repairs overlapped as specified the worst case is 1,047 cycles from the last beat, so merging is never cut short and the deadline only counts overruns.
     - ``FIGURE cluster_cycles`` of run ``workload`` and OVERRUN = 0; case ``worst_repairs``
   * - DR-6
     - A core reset in mid-traffic split events, because a registered ``s_cand_tready`` was still high at the first reset edge.
     - serious
     - ``rst_n`` is the streams' ARESETn, and ``s_cand_tready`` and ``m_jet_tvalid`` are forced low from the reset's asynchronous assertion.
     - run ``reset_core``
   * - DR-7
     - The AHB bridge learnt of a core reset only through a synchronised ready flag, so a 1 ns reset between ``hclk`` edges was missed and an access completed OKAY.
     - serious
     - A core-reset flag on ``hclk``, set asynchronously by ``rst_n``, cleared after the ready indication crosses. Every access while it is set, or in flight when it sets, ends with ERROR.
     - runs ``reset_short`` and ``reset_core``
   * - DR-8
     - The neighbour update took the merged candidate only when strictly nearer, while the row-minimum tree took the lower index on a tie, so the RTL merged a different pair from the model.
     - serious
     - Every comparison orders by distance code and then by the lower index.
     - case ``dr8_equal_codes`` in run ``review``
   * - DR-9
     - 640 broadcast pins two tracks apart on M4 and M6 need 35.1 um of edge, and a 30 um band held 546.
     - serious
     - The band is 36 um high.
     - the floorplan check (pin sides and spacing) on the placed design
   * - DR-10
     - An outline sized from the first synthesis put the placed base at 53.7% and the final drop at 56.8%.
     - serious
     - The outline is sized from a placed trial with scan, the clock tree and hold repair in.
     - utilization after the clock tree, recorded in runs/
   * - DR-11
     - A fill with one tile buffered took 438 cycles after the last beat, not 115.
     - minor
     - Tiles are ordered across banks and double-buffered, and the budget says 130.
     - the fill's cycle count in run ``workload``
   * - DR-12
     - Five full-scale candidates merged to 19 bits and a jet wrapped in its 16-bit field.
     - minor
     - pT and patch sums are 21 bits inside, the jet pT saturates at 0xFFFF, and the logarithmic table index covers every 21-bit pT.
     - case ``dr12_full_scale`` in run ``review``
   * - DR-13
     - The reset synchronisers need an asynchronous flop with no scan twin, and the broadcast flops carry scan data in shift.
     - minor
     - The reset synchronisers' stages are the named exceptions to scan, and the two-cycle rule holds in functional mode.
     - the scan shift simulation through every chain; the floorplan and scan check
   * - DR-14
     - With 4 um channels and 2 um halos the outer matrix banks had no rows for their read registers and hold buffers.
     - minor
     - Channels of at least 8 um.
     - congestion map and cell density beside the matrix pins at placement

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - A lone candidate with pT 0 has beam code 0xFFFF, equal to the all-masked row minimum, so it merged with a masked slot and no jet with ``tlast`` left. Two soft candidates far outside R had a saturated pair distance equal to their beam code and merged.
     - serious
     - 0xFFFF is reserved for no neighbour or an overflowed distance and never merges. Beam codes are limited to 0xFFFE when read from the table.
     - case ``single_zero_pt`` in run ``review``
   * - SR-2
     - The plan cut merging short at a deadline, giving two jets where anti-kt gives one, although the stated repair overlap bounds every legal event at 1,033 cycles.
     - serious
     - Repairs overlap as specified, the worst case is derived in the specification, and the deadline only counts overruns in OVERRUN.
     - case ``worst_repairs``; run ``backpressure`` for OVERRUN
   * - SR-3
     - Repair reads of one step could overtake the previous step's refresh writes when fill writes of the next event were queued ahead of them.
     - serious
     - Refresh writes go before fill writes, and a repair read waits while a refresh write is pending.
     - assertion in ``pair_matrix``; back-to-back events in run ``review``
   * - SR-4
     - A store slot could be reused while its event's jets still needed the slot's density.
     - serious
     - The density is copied into the working set at load, and only then is the slot released.
     - twelve events back to back in run ``framing``, each with its own density

Final revision
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - FR-1
     - The plan claimed that sharing the pT gates with the new count and leading-pT flops added no load to the merge loop. The pair read, addressed by the select's ``i`` and ``nn_idx_i``, gains the count and leading-pT legs of all 32 entries (1,408 mux inputs), and each shared gate drives 22 more flops. A merge whose loser has pT 0 also leaves pT unchanged while the count rises, so "changes exactly when pT does" was false.
     - medium
     - The claim is removed. The added loads are listed, the loop's setup slack at SS, gate enables included, is reported at placement before and after the change, and the enable is stated as written exactly when pT is written.
     - ``make loop-slack`` (runs/final_drop_closure.rst, Merge loop at placement); case ``single_zero_pt`` (a pT-0 candidate merged into a 30 GeV one, count 2) in run ``review``
   * - FR-2
     - With the multiplier's stages gated by the previous stage's valid, a lone jet left stage 1's valid set, so stage 2 took it again every cycle and the FIFO filled with copies. A jet in stage 2 with stage 1 empty got no clock for its reset and appeared after ``rst_n``.
     - medium
     - Valid bits are not gated and reset synchronously. Only the data flops are gated by the incoming valid, and the subtraction and multiplier stages are in the list of what ``rst_n`` empties.
     - runs ``calibration`` (lone events, no beat beyond the expected ones) and ``reset_factors`` (``rst_n`` with jets in flight, nothing presented after it)
   * - FR-3
     - STATUS.IDLE read 1 with an event's last jet in the subtraction stage, or one cycle before the next event arrived, so a factor write made after IDLE scaled an event's jets with two factors.
     - medium
     - IDLE covers the subtraction and multiplier stages. Software clears CTRL.ENABLE, waits for IDLE and then writes the factors.
     - run ``calibration``, which changes whole factor sets only that way; STATUS checks in ``backpressure``. A jet stays in the multiplier for fewer cycles than an access takes, so no run can pin IDLE to that moment.
   * - FR-4
     - The rules for a write meeting jets in flight rested on internal cycles, so at the ports they accepted a jet with the new factor followed by one of the same bin with the old, and two writes seen in reverse order.
     - low
     - Within one bin the factors seen on the jet stream follow the order of the writes.
     - run ``calibration``: writes swept across the jets of their bin, each jet judged by the port-level rules including this order
   * - FR-5
     - The interface gave both OKAY and ERROR for a factor write whose last data-phase cycle had begun when ``rst_n`` fell, and let a write started while the core-reset flag was set take effect.
     - low
     - An access whose last cycle has begun ends OKAY. A write started while the flag is set has no effect.
     - run ``reset_factors``
   * - FR-6
     - With ``hresetn`` rising between two ``hclk`` edges, a master released by the same pin drove a factor write sampled at the second edge, while the bridge was still in reset. The master saw OKAY, but the write was lost.
     - medium
     - The bridge takes its first address phase at the third ``hclk`` edge after ``hresetn`` rises, or the fourth when the pin rises within the recovery time, so the fabric's masters must start no transfer before the fourth (SR11-4). A transfer sampled earlier is lost.
     - runs ``reset_fabric`` and ``reset_factors``: a write at the second edge is not taken, and an access at the third is performed

Release 1.1
-----------

A row marked open is a behaviour of the RTL that the documents state but that a change of the bridge, outside release 1.1, would remove. SR11-3 was such a row until release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR11-1
     - RESP8 is written from 0x400 to 0x401 while a jet of bin 8 with ``s`` = 0xFFFF may be scaled by either value. Under 0x400 its rounded product is 0xFFFF and it is not clipped, under 0x401 it is 65,599 and clipped, and both give the beat 0xFFFF. The interface gave a single count for a read after the jet was presented, the model a single flag, and two citations pointed at sections that do not hold the text.
     - medium
     - The interface counts such a jet when the value that scaled it clips it, and says that where both values give the same beat the ports cannot show which was taken, so a read may return either of two values. The model gives the jet's flag under each factor set and cannot say which applies, and a testbench accepts either count. The citations name the specification's Saturation count under Clustering and the model's section Use.
     - run ``calibration``: event 38 of ``scrambled``, whose jet 11 has ``s`` = 0xFFFF and is alone in bin 2, sent 50 times, each after a core reset, with a write of RESP2 from 0x400 to 0x401 or back whose address phase is swept from 60 cycles before the jet to 12 after, and three reads of SATURATED behind it. Every read lies between the jets clipped under both values and those clipped under either, and none is lower than the read before it. The jet's flag under 0x401 is the interface's figure, because no case of the model has that factor set.
   * - SR11-2
     - A read of STATUS is in flight when ``rst_n`` falls. If the bridge kept its request, the core would perform it after its reset, and the late acknowledgement would complete the first read of 0x014 with 0x3. A read of 0x014 in its last data-phase cycle as ``rst_n`` falls would return 0 if ``hrdata`` came from the core domain.
     - medium
     - Neither can arise. The bridge drops its request at the first ``hclk`` edge after ``rst_n`` falls and keeps its acknowledge synchronizer in reset until its own synchronized ``rst_n`` releases. After a pulse shorter than one ``hclk`` period the core can still perform the access once, but its acknowledgement ends at least two ``clk`` periods before that synchronizer first samples. ``hrdata`` is a register on ``hclk``. The specification's Reset section and the interface now say so, and say that a write performed that late holds in place of the reset value.
     - run ``reset_core``: a read of SATURATED in its last data-phase cycle as ``rst_n`` falls keeps its count, and the first reads after each reset; run ``reset_short``: a 1 ns ``rst_n`` with a read of SATURATED in flight, and a 0.4 ns and a 1 ns ``rst_n`` stepped by 0.25 ns from just before the address phase of a read of STATUS to its last cycle, and across a write of CTRL = 1 in the same way. Each is followed by reads of 0x014 back to back, which get ERROR until the flag clears and then OKAY with 0 after four to six wait states, and CTRL reads 0 or 1 after the write.
   * - SR11-3
     - A write of 0x014 has raised its request when ``hresetn`` falls. If the reset cleared the held offset and data, the core would write 0 to CTRL and stop the engine.
     - medium
     - The reported case cannot arise, because the offset, direction and write data held for the core are not reset and a raised request completes as issued. A related case was left open in release 1.1 and is closed in release 1.2. When ``hresetn`` fell between a write's address phase and the edge that raises its request, the bridge raised it at the first ``hclk`` edge in reset and sampled ``hwdata`` there, so a master that drove other data while in reset had its write of CTRL or RESPk performed with that data. From release 1.2 on, the request is raised only outside fabric reset.
     - run ``reset_fabric``: ``hresetn`` falling 0.6, 1.0, 2.3, 4.3, 4.9, 5.1 and 5.6 ns after the address phase of a write of CTRL = 1 and of one of RESP3, and 5.1 and 9.9 ns after one whose request edge waits for the previous handshake, with other data on ``hwdata`` while it is low. Before the request edge the register keeps its old value, after it the issued value, and the data driven in reset is never taken. The run fails on release 1.1's bridge at 0.6 ns, with CTRL and RESP3 holding the data driven in reset, and passes on release 1.2's RTL and netlists in sign-off run 7. Sign-off's fault ``request_reset_dropped`` removes the new term from the RTL, and the bench fails.
   * - SR11-4
     - A read of 0x014 sampled at the first or second ``hclk`` edge after ``hresetn`` rises ends in one cycle with OKAY and ``hrdata`` 0 while the count is 57. In silicon the bridge's synchronizer can release one edge late, so a master released by a two-stage synchronizer of its own can start at the bridge's last edge in reset.
     - medium
     - The interface gives the response to a transfer that is not taken (one cycle, OKAY, ``hrdata`` zero, no effect) and excludes it from the SATURATED rule. The bridge takes its first address phase at the third edge, or the fourth when the pin rises within the recovery time, and the fabric's masters must start no transfer before the fourth, as a three-stage synchronizer ensures.
     - run ``reset_fabric``: writes at the second edge are not taken, and with a count above 0 reads of 0x014 at the first and the second edge each end OKAY in one cycle with ``hrdata`` zero, while a read sampled at the third edge waits and returns the count within its bounds; run ``reset_factors``: a write of RESP12 at the third edge. The late release needs metastability and is not simulated.
   * - SR11-5
     - The wrap of SATURATED at 2^32 needs about 2^32 clipped jets, more than 2.5e10 core cycles, so bits 31:20 never toggle and a counter that saturates, or a carry broken at bit 24, survives. EVENTS, DROPPED and OVERRUN are the same.
     - minor
     - None in the design. The wrap is to be covered by a directed test that deposits a value near 0xFFFFFFFF into the counter flops through the hierarchy. It can run on the RTL only, because the netlist names the flops differently.
     - run ``calibration`` under the testbench top ``counter_wrap_tb``: SATURATED loaded with 0xFFFFFFF0, EVENTS and OVERRUN with 0xFFFFFFFF and DROPPED with 0xFFFFFFFA through the RTL's hierarchy, then two ``framing`` events, eight ``random`` events with the sorter stopped and ``calibration_clip`` twice, every read judged modulo 2^32 and every counter past 0 at the end. Sign-off's runs, on the RTL and on the netlist, have no such top and print that the step is skipped. ``make counter-wrap`` runs the top in the four-state simulator, among the own checks of `make signoff`.

Release 1.2
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR12-1
     - A master whose ``hwdata`` register is cleared by ``hresetn`` issues a write of CTRL = 1. ``hresetn`` falls at the master 0.6 ns before the request edge, its ``hwdata`` clears, and the fall reaches this block's pin 0.05 ns before the edge and its request register after it. The request is raised and CTRL is written 0, which is the failure of SR11-3. If ``hwdata`` changes within the capture registers' setup window, RESP3 takes a word of old and new bits, against "performed whole".
     - medium
     - The outcomes are stated for a master whose ``hwdata`` changes only after rising edges of ``hclk``, also when ``hresetn`` falls, and the interface says what a master that changes it with the reset can get within the window of SR12-2. Raising the request one edge after the capture would close the case for any master, but it costs a wait state on every access and a flop on ``hclk``, which the spare cells do not hold without moving a clock pin, so the design is unchanged.
     - run ``reset_fabric``: every cut write has other data driven on ``hwdata`` from the moment ``hresetn`` falls, and none reaches a register; the window's delays are timed by ``make reset-window`` on the routed layout at SS, TT and FF
   * - SR12-2
     - ``hresetn`` falls 0.1 ns before the request edge. The first row of the table gives "not performed", the second "performed" when the fall reaches the register after the edge, and the specification, which measures at the pin, only "not performed". No bound on the delay was given.
     - minor
     - The table is measured at the pins. A fall 0.5 ns or more before the request edge is not performed, one 0.5 ns or more after it completes as issued, and one in between can do either, whole. The window holds the delay through the reset synchronizer to the request register with its setup, and the clock's delay to that register. A simulation without delays gives the first outcome before the edge and the third after it.
     - run ``reset_fabric`` at 4.9 and 5.1 ns (the request edge at 5.0 ns); the delays at SS, TT and FF by ``make reset-window``
   * - SR12-3
     - A write raises its request, ``hresetn`` falls 1 ns later and ``rst_n`` 1 ns after that. The bridge drops the request and the write may or may not be performed, but the new table said "performed as issued". With both resets falling together and ``hresetn`` rising first, the new paragraph gave the first access four to six wait states, while the core-reset rules give it ERROR.
     - minor
     - The table and the paragraph after it are for ``hresetn`` alone, and the core-reset rules apply when the core-reset flag sets during the access or is set when it starts.
     - runs ``reset_core`` and ``reset_short`` (the core-reset rules)
   * - SR12-4
     - The row of ``hresetn`` alone under Factors and resets said that the base revision can take the data driven in reset into a factor, but the base revision has no factors, and a write of 0x100 to 0x13C gets ERROR there.
     - minor
     - The row names releases 1.0 and 1.1.
     - text only
   * - SR12-5
     - The specification said that every flop but the reset synchronizers' stages is in a scan chain, and that the 27 spare flops are in none, so a scan check written from the Test section would flag them.
     - minor
     - The Test section lists the spare flops among the exceptions, with the reason.
     - ``make scan-shift-sim`` on release 1.2's layout, which shifts through the chains as laid out
   * - SR12-6
     - Release 1.2 appeared in the interface and the Reset section, but the specification's opening did not say what it contains or on which layout it is built.
     - minor
     - The opening defines release 1.2 as release 1.1 with the bridge change, made metal-only from the spare cells on release 1.1's routed layout.
     - text only
   * - SR12-7
     - SR11-3 stood open, and its check accepted the data driven in reset, so a release 1.2 layout without the change would pass it.
     - minor
     - SR11-3 is closed with release 1.2's check, which takes only the old or the issued value.
     - as SR11-3

Release 1.3
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P13-1
     - The Power section rested its choice of change, and its rejection of every other candidate, on a breakdown of release 1.2 that no record held, so the duties, the clock-pin energy and the flop and buffer counts could not be checked.
     - medium
     - The run record Power breakdown of release 1.2 gives every figure with the report lines it comes from and how each duty was counted, written by ``scripts/power_breakdown.py`` from sign-off's power output on release 1.2's rebuilt layout.
     - ``make power-breakdown`` on that layout; ``make power-breakdown-bad`` on a cut instance table
   * - P13-2
     - The section said each gate replaces release 1.2's buffer at its memory, but each gate took the net above the leaf nearest its own pin, so the write and read gates of a matrix bank could hang on two feeding nets and the memory's two clocks could part by the tree's skew, while nothing measured it.
     - minor
     - Both gates of a memory take the net above the leaf buffer nearest the memory's pins, so its two clocks differ only by the two gates' delays. The text was corrected: in releases 1.0 to 1.2 the memory pins hung on register leaves, sometimes on two leaves for one memory (up to 10 ps apart at SS in release 1.2).
     - ``make check-clock-tree``, which lists every memory clock pin's arrival and offset from the registers' mean, on both layouts (release 1.3's record)
   * - P13-3
     - Some enables of the new gates are the merge loop's controls (the matrix read enable, the table enable). Each must now meet setup at its gate's clock pin, one buffer ahead of the memory pin, and the plan gave no slack for them.
     - medium
     - Each enable's setup and hold slack at its gate and at its memory pin is reported at SS and FF for release 1.3, against release 1.2's slack at the memory pins.
     - ``scripts/memory_enable_slack.tcl`` on both routed layouts, and sign-off's slack check (release 1.3's record)
   * - P13-4
     - Only the saving was marked as an estimate, while 62% of the 75.5 mW baseline, and release 1.3's measured figure, rest on the same typical-only memory views.
     - minor
     - The section marks every memory figure as an estimate, the baseline and the measured figure included.
     - text only
   * - P13-5
     - The rule that an unclocked port holds its read data was stated as the memories' behaviour, with no source and no check of the ports in every cycle.
     - minor
     - The section says the rule rests on the memories' behavioural models, and names the own check that compares every output port at every clock edge of every testbench run between release 1.2's RTL and release 1.3's.
     - ``make check-ports`` on release 1.3 (12 runs, 655,897 clock edges, 9 output ports equal); ``make check-ports-bad``, which fails on a copy whose matrix read gate is enabled one cycle late
   * - P13-6
     - The section set 64.0 mW without saying which check fails above it.
     - minor
     - The sign-off configuration holds it as a goal on ``power_mw``, which the section states.
     - sign-off's goals check
   * - P13-7
     - The Metal-only ECO section named release 1.2's patch, change file and generator by path, and release 1.3's build removed them from the branch.
     - minor
     - The section says they stand at release 1.2's commit, where its make builds them.
     - text only

Release 1.4
-----------

The section Timing at 880 MHz of the specification was reviewed from the requirements and the interface description before release 1.4's layout was signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R14-1
     - The section kept the memory clocks' latency because it gives 19 to 25 ps to the memories' inputs, but the matrix banks' read clock gates fail harder (-23.9 ps at bank 3, six banks failing) and are timed at the gates, where the latency gives them nothing.
     - medium
     - The section names the gates' enables and the read mask, all from ``u_fill.loaded``, says that the latency helps only the memory pins, and that the enables close with the period's synthesis and repair.
     - ``scripts/memory_enable_slack.tcl`` at SS and FF on release 1.3 and release 1.4 at 1.136 ns (release 1.4's run record)
   * - R14-2
     - The design description set ``clk`` to 1.25 ns, so the testbench, gate-level runs and port comparison ran at 800 MHz, and the short-reset margin at the new clock ratio was checked only by arithmetic.
     - medium
     - ``clk``'s target in the design description is 1.136 ns. Run at 1.136 ns, two of the testbench's twelve runs fail on release 1.3's RTL and release 1.4's alike, because the testbench's candidate source then drives a first beat inside its own sampling window and sends it twice. The locked testbench keeps 1.25 ns, and the short-reset margin at 1.136 ns stays computed and not simulated (Verification, Misses). From release 1.4.1 the testbench runs at 1.136 ns and the margin is simulated (sign-off run 10).
     - ``signoff run --only design,bench,gatesim`` with the period at 1.136 ns (release 1.4's run record)
   * - R14-3
     - The ranges of wire and clock cost quoted for every class left out the ingress path (31.1 ps of wire, 51.7 ps of skew), on which the macro and clock-tree decisions rested.
     - minor
     - The table gives the ingress path's figures, and the decisions are restated with them.
     - ``make speed-classes``
   * - R14-4
     - The lane's worst path was called LVT and RVT (11 of its 30 cells are SLVT), and moving the sum of squares was said to shorten it, though the routed worst lane path starts at ``scale_q`` and never passes that adder.
     - minor
     - Both statements corrected.
     - ``make speed-classes`` path reports
   * - R14-5
     - The interface, integration notes, README and the specification's opening still gave 800 MHz, 1.25 ns, the old clock arrivals and a 500 ps scan budget.
     - medium
     - Each updated for release 1.4, with the clock arrivals of its layout.
     - release 1.4's hand-off views and run record
   * - R14-6
     - 48 engines already meet the bound, the section gave no reason for 49, and the Deadline section and the workload still assume events 1,080 cycles apart.
     - minor
     - The section gives 48 as the least count and 49 as the chip's choice with 28 cycles over the bound. The Deadline section names 1,078 cycles. The workload, which is part of the locked testbench, keeps 1,080, and the section says what that does to power.
     - ``cluster_cycles`` of the workload (722) against the bound
   * - R14-7
     - The fixes rested on placement figures with ideal clocks, though a routed trial existed, and the median unit's placement miss was left out.
     - minor
     - The fixes table gives both layouts at placement and after routing, class by class, with the median unit.
     - sign-off run 9
   * - R14-8
     - The memories' slack figures come from typical-only views and were not marked as estimates.
     - minor
     - Marked.
     - text only
   * - R14-9
     - The period was held only by a goal in the project's own configuration, while the locked limits still give 1.25 ns as the longest period.
     - minor
     - The design description's target of 1.136 ns makes sign-off's constraint check hold the SDC to it, beside the goal. The locked limits give the longest period that the specification allows, which 1.136 ns meets.
     - sign-off's sdc and goals checks in run 9
   * - R14-10
     - The hand-off Liberty check fails at SS on the trial layout (setup of falling ``s_cand_tvalid``, off by 3.4 ps), and neither the section nor the pending row said so.
     - minor
     - The pending row gives release 1.4's figures, and the run record traces the figure.
     - ``make check-liberty``

Release 2.0
-----------

The compact outline of the specification's Floorplan section was reviewed from the requirements and the specification before any layout of release 2.0. Every figure was recomputed from the macro and technology LEFs, the track grid, the power grid script and the settings, with the macros snapped as the floorplan snaps them. The outline, area budget, pin slot counts and channel track arithmetic were found right, and the findings below were folded into the section before the first trial.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R20-1
     - Global placement had 3.3% of headroom. The north's 10,877 um2 includes 1,583 um2 of channels held to 30%, so at a density of 0.72 the core holds 10,401 um2 against 10,069 um2 of placed cells and taps, and the north must average 73% outside the channels, above the target.
     - major
     - The section gives the capacity of each region under its limit. The rows of each matrix group stand 2 um apart (halos only) in place of 8 um, and the placement density is 0.82, which leaves 11.4% of the core's capacity to spare with the north at 73%.
     - the trial's global placement overflow and congestion map, and the floorplan check's utilization
   * - R20-2
     - The band's spare tracks were overcounted and 55% of logic under the bus was not supported. The supply's via stacks block about 243 M4 and 255 M6 tracks, so 625 clear tracks remain after the reserves for the bus's 640 nets, and M2 gives 582, not 679. Release 1.4.1's band middle, held to 40%, took 24% of its area, not 28%.
     - major
     - The band's middle is held to 45%, like the columns, and takes no more than its limit in the budget. The section says that the bus spills onto M2 and north of the band, and why units are not fenced.
     - the trial's global route overflow and congestion map below y 36 um
   * - R20-3
     - Snapped, the store-to-table gap was 11.998 um, under the 12 um channel limit, so the ingress, patch and median region would have been held to 30%.
     - medium
     - The table stands at x 23.44 (23.436 snapped), a 12.05 um gap. Channel widths are given from snapped places.
     - the channel blockage count in the global placement log, and the floorplan check
   * - R20-4
     - The claim that the merge loop's wires cost nothing left out the load that longer wires put on the cells. Stretched from the band to the top of the north region, the two wide nets of the worst path (select index into the pair multiplexer, multiplexer into the adder) would cost about 27 ps against 22.6 ps of margin.
     - medium
     - The section gives the estimate and a gate: the select class at placement within 10 ps of release 1.4's trial (+34.4 ps), or the loop is held north of the band.
     - ``make speed-classes`` with ``SPEF=placement`` on each trial's placement, and at global route
   * - R20-5
     - M6 over an inner bank has about 340 tracks after the straps' via stacks and the reserve, not 393, and carries the west's nets to the centre as well as the outer bank's, about 250 a row.
     - minor
     - The crossing budget is restated with both. The channel's width rests on via access from M4 to M6.
     - the trial's congestion map over the inner banks
   * - R20-6
     - The store's 137 live nets were those of one bank, and the candidate pins, at 76.8 um, lie in the gap between the store banks, which 67 nets therefore cross.
     - minor
     - Both corrected, with the gap's track count.
     - the floorplan check's pins

