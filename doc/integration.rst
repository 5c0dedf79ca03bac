Integration notes
=================

Charoite-JPS is delivered as a hardened block, one of 54 engines of the correlator, with its GDS, LEF, Liberty for the slow, typical and fast corners, the routed netlist, SPEF and the functional SDC. ``make handoff`` builds them into ``build/flow/views/`` and ``build/flow/final.gds``. This page gives what the chip level must provide and what it can rely on.

Placement and abutment
----------------------

The block is a rectangle with the long side east-west. Its pins are grouped by edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
   * - west
     - ``bcast_in[639:0]`` in the south 36 um, the candidate stream beside the store
     - M4 and M6
   * - east
     - ``bcast_out[639:0]`` in the south 36 um
     - M4 and M6
   * - north
     - the jet stream, towards the north-east corner
     - M5 and M7
   * - south
     - AHB-Lite, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, scan
     - M5 and M7

``bcast_in[n]`` and ``bcast_out[n]`` stand at the same height and on the same layer, so engines placed side by side abut and join their broadcast without routing. The broadcast then passes each engine in exactly two core cycles.

Timing at the boundary
----------------------

The port budgets assume that every input is driven by ``BUFx2_ASAP7_75t_L`` and that the outputs see 3 fF on the candidate and broadcast ports, 10 fF on the jet ports and 5 fF elsewhere. Input and output delays count from the mean arrival of the block's clock at its registers, so the chip's clock tree should deliver ``clk`` to the block's pin with the insertion delay that the Liberty views state.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay, max
     - neighbour
   * - ``s_cand_*``
     - ``clk``
     - 500 ps in and out
     - regionizer, adjacent
   * - ``bcast_in``, ``bcast_out``
     - ``clk``
     - 600 ps
     - the neighbouring engines
   * - ``m_jet_*``
     - ``clk``
     - 680 ps in and out
     - sorter, across the die
   * - AHB-Lite
     - ``hclk``
     - 2.25 ns in and out
     - fabric
   * - scan
     - ``clk``, ``hclk``
     - 40% of the shift period
     - tester

Minimum external delays are 0, so hold at the block's inputs is met inside the block.

Clocks and resets
-----------------

``clk`` (800 MHz) and ``hclk`` (200 MHz) are asynchronous. The only crossings are inside the AHB bridge, and the SDC bounds them with a maximum delay of one period of the receiving side.

``rst_n`` is the core reset and the ARESETn of both streams, so the regionizer's candidate port and the sorter's jet port must be reset with it. It may be asserted at any time, for any length, and asynchronously. ``hresetn`` resets only the fabric side of the bridge. The table keeps its contents through either reset.

Start-up
--------

After both resets have released, software writes the 256 table entries (0x400 to 0x7FC) while CTRL.ENABLE is 0, then sets CTRL.ENABLE. The engine then takes events. To change the table later, software clears CTRL.ENABLE and waits for STATUS.IDLE before writing it. After a core reset CTRL.ENABLE is 0 again.

Scan
----

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, at 100 MHz with ``scan_en`` high. Both clocks are pulsed in phase during shift. The two chains that pass from one clock domain to the other do so through a lockup latch. The reset synchronizers' stages are not on a chain. ``scan_en`` must be held at 0 in functional mode.

Power
-----

The block's supplies are VDD and VSS, with straps on M8 and M9 that the chip's grid joins from above. The block holds its own static drop within the 2% of each rail that the specification allows, at the memory powers it states. The chip's grid adds its own drop on top, so the chip-level budget must leave the block the share it measured (the figure is in the sign-off report, check ``ir``).

Final drop
----------

The final revision keeps the outline, the pins and the macro placement. It fills bits 47:42 (constituent count) and 63:48 (leading-constituent pT) of the jet beat and maps sixteen response factors at 0x100 to 0x13C, which return ERROR in the base revision.
