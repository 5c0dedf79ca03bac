Clock tree: memory clock pins on buffers of their own
=====================================================

The memories' clock pins are taken off ``clk`` before the tree is built, so that the tree builder does not put them
on a macro tree of their own. The first version of the stage then hung both pins of each memory on the nearest leaf
net of the register tree. On the 18,000-cell trial netlist that made hold at the slow corner worse by far, and the
path report showed why::

    33  126.23   96.99   60.90  149.73 ^ clkbuf_leaf_25_clk/Y (BUFx8_ASAP7_75t_L)
                146.27   57.81  207.55 ^ g_store[1].u_bank.u_ram/wclk (fakeregfile_128x64)

Each memory clock pin loads 25 fF, twice the load of a whole leaf of 30 flops. The two store banks put 100 fF on
``clkbuf_leaf_25_clk``, whose delay rose from 43 to 117 ps at the slow corner, and every register on that leaf was
clocked 70 ps late. The candidate input registers sat on it, so their input hold paths from the mean clock arrival
failed by 114 ps, and hold repair spent 3,433 buffers.

Each memory now gets a BUFx12f of its own, placed at its clock pins and fed from the net that feeds the nearest
leaf buffer, so the memory sits at the registers' depth of the tree and no register leaf carries a memory.

.. list-table:: 18,000-cell trial, after the tree and before repair
   :header-rows: 1

   * - memory clock pins
     - hold SS (ps)
     - hold FF (ps)
     - hold cells added
     - utilisation after repair
   * - on the nearest leaf net
     - -113.9
     - -72.2
     - 3,433
     - 30.0%
   * - on a buffer of their own
     - -48.3
     - -33.7
     - 2,434
     - 29.6%

On the 49,000-cell trial netlist the nearest leaf of three matrix banks hung behind a clock gate
(``clkbuf_leaf_3__013537_``), which would have gated the memories' clock with the gate's enable. Only leaves that
reach the ``clk`` port through buffers alone are now taken. After routing, the memory clock pins of that trial
arrived within 14 ps of the registers' mean at the slow corner and within 9 ps at the fast one.
