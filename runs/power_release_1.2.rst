Power breakdown of release 1.2
==============================

Release 1.2 draws 75.5 mW on the workload at TT, and 60% of it is drawn by the memories' clock pins, which toggle in
every cycle while the memories are used in a few percent of them. This breakdown is the cause that release 1.3's
changes answer (specification, Power).

Release 1.2 was rebuilt from its listed commit by ``make revision-build REVISION_NAME=v1.2`` in a checkout of main
(releases 1.1 and 1.0 rebuilt under it), and sign-off's power check was run on that layout alone with
``signoff run signoff/charoite.toml --only power -j 4`` in its worktree. ``scripts/power_breakdown.py`` then read the
run's figures, its per-instance table (``power/instances.tsv``), the workload's per-pin activity and the routed
netlist, and wrote the whole set of tables into ``runs/power_release_1.2_breakdown.rst``. Every figure equals that
of sign-off run 7 to the last digit printed (the script run on run 7's own output folder gives the same summary), so
the rebuilt layout is run 7's.

Figures
-------

Sign-off adds the specification's fixed allowance for each memory (1.2 mW for a 64x64, 2.0 mW for a 128x64 and
1.0 mW for the table, 14.6 mW in all) to the instance table's 60.9 mW. The memories' part rests on their
typical-only Liberty views, so every figure that includes it is an estimate.

.. list-table:: Sign-off's figures
   :header-rows: 1

   * - figure
     - mW
   * - total
     - 75.541
   * - internal, switching, leakage
     - 53.563, 5.878, 1.500
   * - macro (memories, allowance included)
     - 61.222
   * - sequential
     - 6.285
   * - clock
     - 4.845
   * - combinational
     - 3.190
   * - workload
     - 35,886 ns, 2,710.9 nJ

.. list-table:: Where it goes
   :header-rows: 1

   * - part
     - mW
     - how it is counted
   * - memory clock pins, 21 pins
     - 45.192
     - toggle rate times 1.345 pJ an edge (both edges, every cycle), 2.152 mW a pin
   * - fixed memory allowance
     - 14.600
     - the specification's figures, added by sign-off
   * - memory leakage and other pins
     - 1.430
     - 0.129 mW leakage a memory, 1 to 2 uW of other pins
   * - flops and latches on ungated leaves, 5,264 on ``clk`` and 98 on ``hclk``
     - 6.194
     - register clock pins reaching the port through buffers alone
   * - flops behind clock gates, 8,674
     - 0.092
     - 292 gates with enables high 0.02 to 1.48% of the workload
   * - clock tree buffers and gates
     - 4.845
     - 549 ungated ``clk`` buffers 4.614 mW, 292 gates 0.192 mW, 693 buffers behind gates 0.014 mW, ``hclk`` 0.025 mW
   * - logic, repair and hold buffers, the rest
     - 3.188
     - hold buffers 4,769 cells 0.280 mW, repair buffers 1.469 mW

Each memory's use over the workload is the share of the run in which its enable pin is high:

.. list-table:: Memory enable duty
   :header-rows: 1

   * - memory
     - read
     - write
     - clock pins (mW)
   * - matrix banks 0 to 7
     - 5.87% each
     - 4.65 to 5.23%
     - 4.304 each
   * - store banks, even and odd
     - 3.88% each
     - 0.92%, 0.89%
     - 4.304 each
   * - table
     - 5.26% (``ce_in``), reads and writes
     - writes only while ``ce_in`` and ``we_in`` are both high; ``we_in`` alone is high 30.5% of the time
     - 2.152

The ungated flops are mostly the broadcast pipeline (1,280 flops, 2.334 mW), the matrix pipeline (1,341, 1.251 mW),
the fill (986, 1.003 mW) and the merge core (591, 0.575 mW). The gated flops draw 0.1 mW because their gates are
open in well under 2% of the cycles.

Findings
--------

The memory clock pins are the one large part that depends on the design: gated by their own enables they would draw
about 2.2 mW, which would save about 43 mW. Every other part that a change could reach is 6.2 mW or less.

The clock tree stage of releases 1.0 to 1.2 was meant to take the memory clock pins off the ``clk`` net before the
tree and give each memory a buffer of its own. It looked for the pins on the port's net, but the place stage had
already put a port buffer on ``clk``, so it found none (``memory clock pins taken off the tree: 0`` in every clock
tree log since release 1.0) and the memories hung on register leaves of the tree. Their clock arrivals were still
within 8.9 ps of the registers' mean at SS and FF, and a memory's two pins were up to 10 ps apart (bank 6), so no
timing failed. Release 1.3's clock tree stage finds the memories through their new gates instead.

Not done here: glitches are not counted by sign-off's power, and the memories' energy is the typical view's only.
