Release 2.2: the core-reset flag at the bridge's request edge, the reset window and the route gate
===================================================================================================

Release 2.2 is release 2.1 with three faults mended in one layout: one in the AHB bridge's RTL, and two in the
constraints and the flow. It is laid out anew from its RTL in release 2.0's floorplan, with the same frozen table.

The core-reset flag at the request edge
---------------------------------------

``core_live``, the QN of ``u_bridge.u_core_reset_seen.u_second``, falls as ``rst_n`` falls, at any time against
``hclk``. In release 2.1 it entered ``start`` through ``core_flag``, and ``start`` was the load enable of the 42
registers that hold the offset, direction and write data for the core as well as the set condition of the request
register. A fall just before a request edge could be resolved differently by the request register and by some of the
held registers, and after an ``rst_n`` pulse of a few nanoseconds the core could perform a write at an offset and
with data that no master issued. Release 1.2 had removed the same structure for ``hresetn``.

The same reading of the bridge found a second place of the kind. At the data phase's last edge ``ready_q``,
``error_q`` and the 32 ``hrdata`` registers all took ``core_flag``, so a flag setting at that edge could end a read
OKAY with some bits of ``hrdata`` still zero, or give the second ERROR cycle without the first.

Release 2.2 (commit c6643c3) loads the held registers on ``load``, which has the registered ``ready_seen`` and not
``core_live``, so that the request register alone takes the flag at the request edge. The data phase's last edge
loads ``ready_q``, ``error_q`` and the read data from the registered response alone, and the flag enters one new
register, ``cut``, which turns that edge's OKAY into the first ERROR cycle at the ports and moves to the second at
the next edge. ``error_q`` and ``started`` still take the flag while an access waits for its start; whichever way
they resolve, the access ends ERROR, and the request register decides whether it is performed.

A first form of the mend kept ``ready_q`` alone on the flag at the last edge and let the access wait for the
acknowledgement to clear before its ERROR. It passed sign-off's bench, but the port comparison with release 2.0 failed
in one run, because it showed the read data during one more wait state::

    FAIL test=reset_short,hclk_ns=5.002,hclk_start_ns=0.7: at 56514.591 ns (hclk edge 11299) hrdata is 00000000 in v2.0, 00000003 in current
    FAIL ports: 1 of 12 runs differ between v2.0 and current

Its layout was stopped at routing. With ``cut``, every port behaves as in release 2.0 and 2.1 without delays::

    PASS ports: 12 runs, 670323 edges, 9 output ports equal in v2.0 and current

The reset window check
----------------------

``make reset-window`` (``scripts/reset_window.tcl``) times the routed layout at SS, TT and FF with the timer's
asynchronous set and clear arcs enabled, which the timer leaves out by default and sign-off does not enable. It lists
the registers that each reset reaches through its synchronizer's set, fails where a held register or, for ``rst_n``,
``ready_q`` or the read data is among them, and times the fall of ``hresetn`` from the pin through
``u_fabric_reset.u_second`` to the request register against the ``hclk`` edge there. The constraints' bound on
``hresetn`` and the clock uncertainty are left out for that timing, and the derates kept. It is an own check of
``make signoff``.

On release 2.1's layout, rebuilt by its name (final DEF ``bd0a25f6...``, run 12's), the check fails at every corner
on 75 registers that ``rst_n`` reaches through ``u_core_reset_seen``::

    endpoints of rst_n through u_bridge.u_core_reset_seen: 82
    FAIL reset window SS: held register u_bridge.request_address[0]$_DFFE_PP_ is an endpoint of rst_n through u_bridge.u_core_reset_seen
    FAIL reset window SS: held register u_bridge.request_write$_DFFE_PP_ is an endpoint of rst_n through u_bridge.u_core_reset_seen
    FAIL reset window SS: last-edge register u_bridge.hrdata[0]$_SDFFE_PP0P_ is an endpoint of rst_n through u_bridge.u_core_reset_seen

``make reset-window-bad`` runs it there at SS and expects the held registers and ``hrdata``. On release 2.2's layout
``rst_n`` reaches eight registers, and the check passes at every corner::

    endpoints of rst_n through u_bridge.u_core_reset_seen: 8
      u_bridge.cut$_SDFFE_PP0P_
      u_bridge.error_q$_SDFFE_PP0P_
      u_bridge.request$_DFFE_PP_
      u_bridge.started$_SDFFE_PP0P_
      u_bridge.u_acknowledge_sync.sync_first$_SDFF_PP0_
      u_bridge.u_acknowledge_sync.sync_second$_SDFF_PP0_
      u_bridge.u_ready_sync.sync_first$_SDFF_PP0_
      u_bridge.u_ready_sync.sync_second$_SDFF_PP0_
    reset window SS: data and setup 276.2 ps, clock 198.8 ps, limit 500 ps
    PASS reset window SS

.. list-table:: The ``hresetn`` window at the request register (ps)
   :header-rows: 1

   * - corner
     - release 2.1: data and setup, clock
     - release 2.1: before, after the edge
     - release 2.2: data and setup, clock
     - release 2.2: before, after the edge
   * - SS
     - 273.7, 179.5
     - 121.0, 14.0
     - 276.2, 198.8
     - 105.7, 22.9
   * - TT
     - 179.6, 131.5
     - 67.1, 22.1
     - 184.2, 143.5
     - 60.5, 27.6
   * - FF
     - 129.6, 104.2
     - 39.7, 24.1
     - 132.1, 112.5
     - 34.6, 27.4

"Before" is the data delay with setup less the clock's delay, and "after" the clock's delay with hold less the
data's least delay. Release 1.2's report, the only earlier timing of the window, gave 263.3 ps of data with 36.6 ps
of setup and 127.7 ps of clock at SS on release 1.2's layout. Every figure is well within the interface's 0.5 ns.

The route gate
--------------

``flow/route.tcl`` compared the worst setup slack, which the timer gives in seconds, with a gate of -0.05 of the
``clk`` period in the library's unit, picoseconds, so the gate never held. It now converts the slack first and logs
both (commit 393997b)::

    route gate: setup WNS 17.3 ps at SS, gate -56.8 ps

Sign-off run 13
---------------

Sign-off run 13 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit cc50eda in ``/work/run13``.
It built the RTL to GDS and the views (final DEF ``e6e51cf2...``, the working copy's), ran ``signoff run
signoff/charoite.toml -j 8 --record`` and the own checks::

    PASS  frozen       5 of 5 items passed, 352 s
    PASS  mutants      2 of 2 items passed, 2627 s
            note: survivor 96 (control): rtl/ahb_bridge.sv:205: 'request_seen & !performing & !acknowledge' stuck at 1 as the condition of 'if (request_seen & !performing & !acknowledge) begin', in the logic of u_bridge.access_address
    PASS  goals        5 of 5 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    figures: bench_cluster_cycles=722 synth_cells=53556 die_area_um2=21376 core_area_um2=20736 cell_area_um2=10219
      wire_length_um=5.8578e+05 power_mw=32.25 period_ns=1.136 setup_slack_ns=0.033178 hold_slack_ns=0.008495 ...
    SIGNOFF PASS charoite: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check then passed, the reset window at SS, TT and FF, the Liberty check (0 of 352 figures off at each
corner) and the port comparison with release 2.0 (12 runs, 670,323 edges, equal) among them. ``make signoff`` took
83 min 20 s in all.

An earlier run of the same layout from a clone of 6c3af4b under ``/var/cache`` ended with ``SIGNOFF PASS charoite: 29
passed; not applicable: lock, ...``, because no locked set lies beside that folder, and its own checks then failed
in ``make check-liberty`` (The timing models, below). Its figures are run 13's to the last digit.

.. list-table:: Sign-off run 13 against run 12
   :header-rows: 1

   * - figure
     - release 2.1, run 12
     - release 2.2, run 13
   * - setup at SS, 1.136 ns
     - +44.3 ps
     - +33.2 ps, ``u_fill.g_lane[2].u_lane.a_q[0]`` to ``eta_square_q[19]``
   * - hold at FF
     - +6.6 ps
     - +8.5 ps, ``u_ingress.write_beat[48]`` to the even store bank's ``wdata_in[15]``
   * - scan shift, setup at SS
     - +4.86 ns
     - +4.87 ns
   * - clk latency at SS, skew
     - 319 ps, 26.3 ps
     - 318.4 ps, 31.7 ps
   * - port registers from the clk mean at SS
     - within 13.2 ps
     - within 11.2 ps (limit 56.8 ps)
   * - static IR drop, VDD and VSS
     - 0.41%, 0.48%
     - 0.33%, 0.41%
   * - power on the workload at TT, events 1,078 cycles apart
     - 32.686 mW
     - 32.250 mW (clock 3.71 mW, memories 18.38 mW)
   * - SLVT share (own check)
     - 9.5%
     - 8.8%
   * - utilization after routing
     - 64.1%
     - 63.4%
   * - cells after routing (from synthesis)
     - 65,908 (55,181)
     - 63,470 (53,556)
   * - cell area
     - 10,381.4 um2
     - 10,218.9 um2
   * - wire length
     - 601,860 um
     - 585,777 um
   * - DRC, LVS
     - 0, clean (44 of 216 windows)
     - 0, clean (44 of 216 windows)
   * - scan chains
     - 1,749 or 1,750 flops
     - 1,750 flops each
   * - cluster_cycles on the bench, by the bound
     - 722, 1,049
     - 722, 1,049
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20, one control mutant proved equivalent and replaced
   * - coverage, lines and branches
     - 100%, 99.1%
     - 100% of 981, 99.1% of 434
   * - gatesim
     - 24 of 24
     - 24 of 24
   * - rtl, compare points on random simulation
     - 309 of 44,262
     - 308 of 44,265
   * - the twelve bench runs' simulation time
     - 31.7 s
     - 25.3 s
   * - Liberty figures off at SS, TT, FF (own check)
     - 0, 0, 0 of 352
     - 0, 0, 0 of 352, worst +0.98 ps
   * - ``hresetn`` window, data and setup and clock at SS (own check)
     - 273.7 ps, 179.5 ps (timed since, on its rebuild)
     - 276.2 ps, 198.8 ps

Every target of release 2.1 holds. Setup is 11.1 ps lower than run 12's, in the same class (a distance lane's square),
and hold 1.9 ps higher. The mutant draw is the same as run 12's but for the bridge, where the control draw now holds
the load condition of ``access_address`` stuck at 1. It changes no port: the held registers change only while no
handshake is in progress, and the core reads ``access_address`` only while it performs an access, so the two
registers hold the same value in every cycle where it is used. The control mutant ``fill_start`` of
``current_number`` was proved equivalent and replaced in this run. In a ``make bench`` run on the working copy the
same draw left ``fill_start`` as a survivor, its proof ending without a verdict, and caught 18 of 20.

The timing models
-----------------

Release 2.2's models, first written as before, failed ``make check-liberty`` at every corner on the setup of rising
candidate data (27 of 352 figures, worst at ``s_cand_tdata[9]``)::

    FAIL liberty build/flow/views/charoite_SS.lib at SS: 352 figures compared, 27 off, worst +10.42 ps at setup s_cand_tdata[9] rise (tolerance 2 ps or 1%)

The path passes two ``AO32x1`` cells whose A2 and A3 share the port buffer's net, and the layout tool that writes
the models adds a delay of its own for inputs that switch together, 5.20 ps at each cell at SS, which the sign-off
timer does not (tools/README.rst). With that delay off for the models alone (commits cc5e844 and fde3050), the models
agree in every figure::

    PASS liberty build/flow/views/charoite_SS.lib at SS: 352 figures compared, 0 off, worst +0.98 ps at output m_jet_tdata[38] late fall (tolerance 2 ps or 1%)

The same excess in earlier releases' models, up to 11.4 ps in the base's, had been read as a falling delay taken for
a rising output; it was not traced again.

Output ports
------------

``make output-loads`` on this layout gives the jet outputs 44.3 fF to zero setup slack and 32.3 fF to the kit's
320 ps transition, against 49.8 fF and 63.6 fF in release 2.1. The place stage buffered 163 ports, 25 of them to keep
internal loads off an output port's net, against 205 and 98 in release 2.1: in release 2.2's synthesized netlist 41
jet outputs are driven by the inverter after their register with no other load, which the place stage leaves as the
port's driver (1.5 to 37 um from the pin), as it does the broadcast outputs'. The port load check passes (749 of 749
output port bits driven by a cell that drives that port alone). At the budget's 10 fF the jet outputs have +154.1 ps
against +132.1 ps.

Hand-off
--------

After the v2.2 row landed in ``revisions.txt`` (dfb99ae), ``make handoff REVISIONS_LIST=/work/main/revisions.txt``
in run 13's clone, still at cc50eda with no local change, wrote ``build/handoff/v2.2`` (12 files, 241 MB,
``revision v2.2, commit cc50edad...``, ``verdict: SIGNOFF PASS charoite``, ``passed: 30 checks``, ``layout: the
report judged this build's DEF and GDS``) in 9 min 21 s. Its LEF abstract is byte for byte release 2.1's. It also
built the base by its name (final DEF ``89fc1976...``, as before) and wrote its set, then exited as designed, since
the base was not signed off in that build::

    handoff v2.2: 12 files in build/handoff/v2.2, verdict: SIGNOFF PASS charoite
    handoff charoite-base: 12 files in build/handoff/charoite-base, verdict: not signed off in this build

.ci/run passed from a clean clone of dfb99ae with an empty HOME in 14 min 18 s.

``make own-checks-bad`` in run 13's clone passed in 21 min 11 s, each check failing on its bad input. It rebuilt
release 2.0 by its name for the port load check (final DEF ``3108bd27...``, run 11's) and release 2.1 for the reset
window check (``bd0a25f6...``, run 12's), where the latter named the 42 held registers and ``hrdata[0]`` at SS.

Earlier ECOs
------------

The scripts, patches and change descriptions of release 1.1's functional ECO and release 1.2's metal-only change had
been removed from the tree when release 1.2 and release 1.3 landed. They are back in ``eco/``, unchanged, outside
the build and CI (commit 902b1de), and run from the commits named in the README.

Not done
--------

- No netlist simulation with the layout's delays was run. The race at the request edge is shown by the timing
  check's list of endpoints, not by simulation.
- That ``error_q`` and ``started`` may take the flag while an access waits for its start rests on reading the
  data-phase state, not on a check.
