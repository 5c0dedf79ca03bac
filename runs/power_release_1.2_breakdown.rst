Power breakdown
===============

Written by scripts/power_breakdown.py; do not edit by hand.

This is the power of release 1.2 (sign-off run 7's layout, rebuilt by make) on its workload at TT, taken from sign-off's instance table, activity and netlist. Figures are in mW unless a column says otherwise.

Sign-off figures
----------------

Sign-off adds each memory's fixed power from the limits ([power] macro_mw) to the macro power and to the total, on top of the instance table's figures.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - total (mW)
     - 75.541
   * - internal (mW)
     - 53.563
   * - switching (mW)
     - 5.878
   * - leakage (mW)
     - 1.500
   * - clock (mW)
     - 4.845
   * - sequential (mW)
     - 6.285
   * - combinational (mW)
     - 3.190
   * - macro (mW)
     - 61.222
   * - pad (mW)
     - 0.000
   * - workload (ns)
     - 35,886.375
   * - workload energy (nJ)
     - 2,710.889


Units
-----

Cells with a hierarchical name are counted in their top-level unit, clock gates and memories included. Cells named at the top are grouped by connectivity (clock tree buffers) or by name. The memory adders are sign-off's fixed memory power, and the sum is sign-off's total.

.. list-table:: Power by unit
   :header-rows: 1

   * - unit
     - cells
     - power
   * - u_matrix
     - 1,349
     - 36.722
   * - u_store
     - 312
     - 9.023
   * - clock tree buffers
     - 1,260
     - 4.653
   * - u_bcast
     - 1,280
     - 2.334
   * - u_table
     - 33
     - 2.312
   * - repair buffers (rebuffer, load_slew)
     - 5,223
     - 1.469
   * - unnamed synthesized logic
     - 37,555
     - 1.421
   * - u_fill
     - 2,663
     - 1.093
   * - u_merge
     - 5,495
     - 0.719
   * - hold buffers
     - 4,769
     - 0.280
   * - u_jets
     - 958
     - 0.273
   * - u_median
     - 941
     - 0.255
   * - u_ingress
     - 211
     - 0.198
   * - u_bridge
     - 181
     - 0.099
   * - spare cells
     - 405
     - 0.027
   * - u_patch
     - 704
     - 0.023
   * - u_regs
     - 343
     - 0.015
   * - remapped cells (remap)
     - 777
     - 0.014
   * - port buffers
     - 195
     - 0.005
   * - u_core_reset
     - 4
     - 0.002
   * - u_port_reset
     - 4
     - 0.002
   * - functional ECO cells (patch)
     - 391
     - 0.001
   * - scan lockup latches
     - 2
     - 0.000
   * - fill, taps and end caps
     - 419,158
     - 0.000
   * - memory adders
     - 11
     - 14.600
   * - sum
     - 484,213
     - 75.541


Memories
--------

The clock pins' share is the pin's toggle rate times the mean of its rise and fall energy per edge in the memory's Liberty. The rest of the internal and switching power is that of the other pins. The adder is what sign-off puts on top of the instance table for each memory, so the macro power of the sign-off figures is the memories' total here plus their adders. The table memory writes only while ce_in and we_in are both high, so the duty of we_in alone overstates its writes. The clock pins come to 45.192 mW.

.. list-table:: Memory power
   :header-rows: 1

   * - instance
     - cell
     - total
     - clock pins
     - other pins
     - leakage
     - adder
   * - u_matrix.g_bank[0].u_bank.u_ram
     - fakeregfile_64x64
     - 4.434
     - 4.304
     - 0.001
     - 0.129
     - 1.200
   * - u_matrix.g_bank[1].u_bank.u_ram
     - fakeregfile_64x64
     - 4.434
     - 4.304
     - 0.001
     - 0.129
     - 1.200
   * - u_matrix.g_bank[2].u_bank.u_ram
     - fakeregfile_64x64
     - 4.434
     - 4.304
     - 0.001
     - 0.129
     - 1.200
   * - u_matrix.g_bank[3].u_bank.u_ram
     - fakeregfile_64x64
     - 4.434
     - 4.304
     - 0.001
     - 0.129
     - 1.200
   * - u_matrix.g_bank[4].u_bank.u_ram
     - fakeregfile_64x64
     - 4.434
     - 4.304
     - 0.001
     - 0.129
     - 1.200
   * - u_matrix.g_bank[5].u_bank.u_ram
     - fakeregfile_64x64
     - 4.434
     - 4.304
     - 0.001
     - 0.129
     - 1.200
   * - u_matrix.g_bank[6].u_bank.u_ram
     - fakeregfile_64x64
     - 4.434
     - 4.304
     - 0.001
     - 0.129
     - 1.200
   * - u_matrix.g_bank[7].u_bank.u_ram
     - fakeregfile_64x64
     - 4.434
     - 4.304
     - 0.001
     - 0.129
     - 1.200
   * - u_store.u_even_bank.u_ram
     - fakeregfile_128x64
     - 4.434
     - 4.304
     - 0.001
     - 0.129
     - 2.000
   * - u_store.u_odd_bank.u_ram
     - fakeregfile_128x64
     - 4.435
     - 4.304
     - 0.002
     - 0.129
     - 2.000
   * - u_table.u_ram.u_ram
     - fakeram7_256x32
     - 2.282
     - 2.152
     - 0.001
     - 0.129
     - 1.000


.. list-table:: Memory clock pins
   :header-rows: 1

   * - pin
     - cell
     - toggles (MHz)
     - rise energy (pJ)
     - fall energy (pJ)
     - power
   * - u_matrix.g_bank[0].u_bank.u_ram.rclk
     - fakeregfile_64x64
     - 1,600.0
     - 1.345
     - 1.345
     - 2.152
   * - u_matrix.g_bank[0].u_bank.u_ram.wclk
     - fakeregfile_64x64
     - 1,600.0
     - 1.345
     - 1.345
     - 2.152
   * - u_matrix.g_bank[1].u_bank.u_ram.rclk
     - fakeregfile_64x64
     - 1,600.0
     - 1.345
     - 1.345
     - 2.152
   * - u_matrix.g_bank[1].u_bank.u_ram.wclk
     - fakeregfile_64x64
     - 1,600.0
     - 1.345
     - 1.345
     - 2.152
   * - u_matrix.g_bank[2].u_bank.u_ram.rclk
     - fakeregfile_64x64
     - 1,600.0
     - 1.345
     - 1.345
     - 2.152
   * - u_matrix.g_bank[2].u_bank.u_ram.wclk
     - fakeregfile_64x64
     - 1,600.0
     - 1.345
     - 1.345
     - 2.152
   * - u_matrix.g_bank[3].u_bank.u_ram.rclk
     - fakeregfile_64x64
     - 1,600.0
     - 1.345
     - 1.345
     - 2.152
   * - u_matrix.g_bank[3].u_bank.u_ram.wclk
     - fakeregfile_64x64
     - 1,600.0
     - 1.345
     - 1.345
     - 2.152
   * - u_matrix.g_bank[4].u_bank.u_ram.rclk
     - fakeregfile_64x64
     - 1,600.0
     - 1.345
     - 1.345
     - 2.152
   * - u_matrix.g_bank[4].u_bank.u_ram.wclk
     - fakeregfile_64x64
     - 1,600.0
     - 1.345
     - 1.345
     - 2.152
   * - u_matrix.g_bank[5].u_bank.u_ram.rclk
     - fakeregfile_64x64
     - 1,600.0
     - 1.345
     - 1.345
     - 2.152
   * - u_matrix.g_bank[5].u_bank.u_ram.wclk
     - fakeregfile_64x64
     - 1,600.0
     - 1.345
     - 1.345
     - 2.152
   * - u_matrix.g_bank[6].u_bank.u_ram.rclk
     - fakeregfile_64x64
     - 1,600.0
     - 1.345
     - 1.345
     - 2.152
   * - u_matrix.g_bank[6].u_bank.u_ram.wclk
     - fakeregfile_64x64
     - 1,600.0
     - 1.345
     - 1.345
     - 2.152
   * - u_matrix.g_bank[7].u_bank.u_ram.rclk
     - fakeregfile_64x64
     - 1,600.0
     - 1.345
     - 1.345
     - 2.152
   * - u_matrix.g_bank[7].u_bank.u_ram.wclk
     - fakeregfile_64x64
     - 1,600.0
     - 1.345
     - 1.345
     - 2.152
   * - u_store.u_even_bank.u_ram.rclk
     - fakeregfile_128x64
     - 1,600.0
     - 1.345
     - 1.345
     - 2.152
   * - u_store.u_even_bank.u_ram.wclk
     - fakeregfile_128x64
     - 1,600.0
     - 1.345
     - 1.345
     - 2.152
   * - u_store.u_odd_bank.u_ram.rclk
     - fakeregfile_128x64
     - 1,600.0
     - 1.345
     - 1.345
     - 2.152
   * - u_store.u_odd_bank.u_ram.wclk
     - fakeregfile_128x64
     - 1,600.0
     - 1.345
     - 1.345
     - 2.152
   * - u_table.u_ram.u_ram.clk
     - fakeram7_256x32
     - 1,600.0
     - 1.345
     - 1.345
     - 2.152


.. list-table:: Memory enables over the workload
   :header-rows: 1

   * - pin
     - duty (%)
     - toggles (MHz)
   * - u_matrix.g_bank[0].u_bank.u_ram.ren_in
     - 5.87
     - 17.28
   * - u_matrix.g_bank[0].u_bank.u_ram.wen_in
     - 4.65
     - 18.61
   * - u_matrix.g_bank[1].u_bank.u_ram.ren_in
     - 5.87
     - 17.28
   * - u_matrix.g_bank[1].u_bank.u_ram.wen_in
     - 5.23
     - 14.60
   * - u_matrix.g_bank[2].u_bank.u_ram.ren_in
     - 5.87
     - 17.28
   * - u_matrix.g_bank[2].u_bank.u_ram.wen_in
     - 5.09
     - 14.32
   * - u_matrix.g_bank[3].u_bank.u_ram.ren_in
     - 5.87
     - 17.28
   * - u_matrix.g_bank[3].u_bank.u_ram.wen_in
     - 5.09
     - 13.93
   * - u_matrix.g_bank[4].u_bank.u_ram.ren_in
     - 5.87
     - 17.28
   * - u_matrix.g_bank[4].u_bank.u_ram.wen_in
     - 5.01
     - 14.16
   * - u_matrix.g_bank[5].u_bank.u_ram.ren_in
     - 5.87
     - 17.28
   * - u_matrix.g_bank[5].u_bank.u_ram.wen_in
     - 5.01
     - 14.16
   * - u_matrix.g_bank[6].u_bank.u_ram.ren_in
     - 5.87
     - 17.28
   * - u_matrix.g_bank[6].u_bank.u_ram.wen_in
     - 5.01
     - 14.16
   * - u_matrix.g_bank[7].u_bank.u_ram.ren_in
     - 5.87
     - 17.28
   * - u_matrix.g_bank[7].u_bank.u_ram.wen_in
     - 5.01
     - 13.88
   * - u_store.u_even_bank.u_ram.ren_in
     - 3.88
     - 36.17
   * - u_store.u_even_bank.u_ram.wen_in
     - 0.92
     - 14.66
   * - u_store.u_odd_bank.u_ram.ren_in
     - 3.88
     - 36.17
   * - u_store.u_odd_bank.u_ram.wen_in
     - 0.89
     - 14.27
   * - u_table.u_ram.u_ram.ce_in
     - 5.26
     - 28.53
   * - u_table.u_ram.u_ram.we_in
     - 30.49
     - 1.95


Clock trees and registers
-------------------------

The trees are traced in the netlist from the clk and hclk ports through buffers and clock gates down to register and memory clock pins. A register is ungated when its clock pin reaches the port through buffers alone. Sign-off's own clock power is given for comparison. Every register is on one of the two trees.

.. list-table:: Clock tree
   :header-rows: 1

   * - clock
     - part
     - cells
     - power
   * - clk
     - ungated buffers
     - 549
     - 4.614
   * - clk
     - clock gates
     - 292
     - 0.192
   * - clk
     - buffers behind gates
     - 693
     - 0.014
   * - hclk
     - ungated buffers
     - 18
     - 0.025
   * - hclk
     - clock gates
     - 0
     - 0.000
   * - hclk
     - buffers behind gates
     - 0
     - 0.000
   * - both
     - sum
     - 1,552
     - 4.845
   * - both
     - sign-off's clock power
     - 
     - 4.845


.. list-table:: Registers
   :header-rows: 1

   * - clock
     - clock gate
     - registers
     - power
   * - clk
     - ungated
     - 5,264
     - 6.170
   * - clk
     - gated
     - 8,674
     - 0.092
   * - hclk
     - ungated
     - 98
     - 0.024
   * - hclk
     - gated
     - 0
     - 0.000


.. list-table:: Ungated registers by unit
   :header-rows: 1

   * - clock
     - unit
     - registers
     - power
   * - clk
     - u_bcast
     - 1,280
     - 2.334
   * - clk
     - u_matrix
     - 1,341
     - 1.251
   * - clk
     - u_fill
     - 986
     - 1.003
   * - clk
     - u_merge
     - 591
     - 0.575
   * - clk
     - u_jets
     - 274
     - 0.260
   * - clk
     - u_median
     - 268
     - 0.254
   * - clk
     - u_ingress
     - 211
     - 0.198
   * - clk
     - u_store
     - 166
     - 0.154
   * - clk
     - u_bridge
     - 81
     - 0.076
   * - clk
     - u_table
     - 32
     - 0.030
   * - clk
     - spare cells
     - 27
     - 0.027
   * - hclk
     - u_bridge
     - 96
     - 0.023
   * - clk
     - u_regs
     - 3
     - 0.003
   * - clk
     - u_core_reset
     - 2
     - 0.002
   * - clk
     - u_port_reset
     - 2
     - 0.002
   * - hclk
     - scan lockup latches
     - 2
     - 0.000


Clock gates
-----------

The enable duty is the share of the workload in which the gate's ENA pin is high. The clock rate is the gated clock's toggle rate over that of its clock port.

.. list-table:: Clock gates by unit
   :header-rows: 1

   * - unit
     - gates
     - registers
     - mean enable duty (%)
     - power
   * - u_merge
     - 160
     - 4,736
     - 0.18
     - 0.101
   * - u_fill
     - 69
     - 1,600
     - 0.51
     - 0.049
   * - u_patch
     - 32
     - 672
     - 0.25
     - 0.021
   * - u_regs
     - 20
     - 320
     - 0.13
     - 0.011
   * - u_jets
     - 10
     - 674
     - 0.34
     - 0.009
   * - u_median
     - 1
     - 672
     - 0.07
     - 0.001


.. list-table:: Clock gates
   :header-rows: 1

   * - instance
     - clock
     - registers
     - memory clock pins
     - enable duty (%)
     - clock rate (%)
     - power
   * - u_fill.g_tile[0].g_row[0].g_entry[0].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.49
     - 0.49
     - 0.0005
   * - u_fill.g_tile[0].g_row[0].g_entry[1].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.49
     - 0.49
     - 0.0006
   * - u_fill.g_tile[0].g_row[0].g_entry[2].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.49
     - 0.49
     - 0.0005
   * - u_fill.g_tile[0].g_row[0].g_entry[3].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.49
     - 0.49
     - 0.0004
   * - u_fill.g_tile[0].g_row[1].g_entry[0].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.49
     - 0.49
     - 0.0006
   * - u_fill.g_tile[0].g_row[1].g_entry[1].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.49
     - 0.49
     - 0.0006
   * - u_fill.g_tile[0].g_row[1].g_entry[2].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.49
     - 0.49
     - 0.0004
   * - u_fill.g_tile[0].g_row[1].g_entry[3].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.49
     - 0.49
     - 0.0009
   * - u_fill.g_tile[0].g_row[2].g_entry[0].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.49
     - 0.49
     - 0.0009
   * - u_fill.g_tile[0].g_row[2].g_entry[1].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.49
     - 0.49
     - 0.0005
   * - u_fill.g_tile[0].g_row[2].g_entry[2].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.49
     - 0.49
     - 0.0004
   * - u_fill.g_tile[0].g_row[2].g_entry[3].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.49
     - 0.49
     - 0.0006
   * - u_fill.g_tile[0].g_row[3].g_entry[0].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.49
     - 0.49
     - 0.0004
   * - u_fill.g_tile[0].g_row[3].g_entry[1].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.49
     - 0.49
     - 0.0006
   * - u_fill.g_tile[0].g_row[3].g_entry[2].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.49
     - 0.49
     - 0.0009
   * - u_fill.g_tile[0].g_row[3].g_entry[3].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.49
     - 0.49
     - 0.0004
   * - u_fill.g_tile[1].g_row[0].g_entry[0].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[1].g_row[0].g_entry[1].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[1].g_row[0].g_entry[2].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[1].g_row[0].g_entry[3].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[1].g_row[1].g_entry[0].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[1].g_row[1].g_entry[1].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0005
   * - u_fill.g_tile[1].g_row[1].g_entry[2].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[1].g_row[1].g_entry[3].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[1].g_row[2].g_entry[0].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[1].g_row[2].g_entry[1].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[1].g_row[2].g_entry[2].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[1].g_row[2].g_entry[3].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[1].g_row[3].g_entry[0].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[1].g_row[3].g_entry[1].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[1].g_row[3].g_entry[2].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[1].g_row[3].g_entry[3].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0005
   * - u_fill.g_tile[2].g_row[0].g_entry[0].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[2].g_row[0].g_entry[1].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[2].g_row[0].g_entry[2].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[2].g_row[0].g_entry[3].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[2].g_row[1].g_entry[0].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0005
   * - u_fill.g_tile[2].g_row[1].g_entry[1].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0005
   * - u_fill.g_tile[2].g_row[1].g_entry[2].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0005
   * - u_fill.g_tile[2].g_row[1].g_entry[3].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0005
   * - u_fill.g_tile[2].g_row[2].g_entry[0].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0005
   * - u_fill.g_tile[2].g_row[2].g_entry[1].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0005
   * - u_fill.g_tile[2].g_row[2].g_entry[2].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[2].g_row[2].g_entry[3].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[2].g_row[3].g_entry[0].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[2].g_row[3].g_entry[1].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[2].g_row[3].g_entry[2].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[2].g_row[3].g_entry[3].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.47
     - 0.47
     - 0.0009
   * - u_fill.g_tile[3].g_row[0].g_entry[0].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.46
     - 0.46
     - 0.0005
   * - u_fill.g_tile[3].g_row[0].g_entry[1].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.46
     - 0.46
     - 0.0005
   * - u_fill.g_tile[3].g_row[0].g_entry[2].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.46
     - 0.46
     - 0.0005
   * - u_fill.g_tile[3].g_row[0].g_entry[3].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.46
     - 0.46
     - 0.0005
   * - u_fill.g_tile[3].g_row[1].g_entry[0].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.46
     - 0.46
     - 0.0005
   * - u_fill.g_tile[3].g_row[1].g_entry[1].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.46
     - 0.46
     - 0.0005
   * - u_fill.g_tile[3].g_row[1].g_entry[2].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.46
     - 0.46
     - 0.0005
   * - u_fill.g_tile[3].g_row[1].g_entry[3].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.46
     - 0.46
     - 0.0009
   * - u_fill.g_tile[3].g_row[2].g_entry[0].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.46
     - 0.46
     - 0.0009
   * - u_fill.g_tile[3].g_row[2].g_entry[1].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.46
     - 0.46
     - 0.0009
   * - u_fill.g_tile[3].g_row[2].g_entry[2].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.46
     - 0.46
     - 0.0005
   * - u_fill.g_tile[3].g_row[2].g_entry[3].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.46
     - 0.46
     - 0.0009
   * - u_fill.g_tile[3].g_row[3].g_entry[0].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.46
     - 0.46
     - 0.0005
   * - u_fill.g_tile[3].g_row[3].g_entry[1].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.46
     - 0.46
     - 0.0009
   * - u_fill.g_tile[3].g_row[3].g_entry[2].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.46
     - 0.46
     - 0.0009
   * - u_fill.g_tile[3].g_row[3].g_entry[3].u_entry_gate.u_icg
     - clk
     - 16
     - 0
     - 0.46
     - 0.46
     - 0.0005
   * - u_fill.u_column_gate.u_icg
     - clk
     - 144
     - 0
     - 1.41
     - 1.41
     - 0.0008
   * - u_fill.u_next_high_gate.u_icg
     - clk
     - 72
     - 0
     - 1.48
     - 1.48
     - 0.0007
   * - u_fill.u_next_low_gate.u_icg
     - clk
     - 72
     - 0
     - 1.48
     - 1.48
     - 0.0007
   * - u_fill.u_row_gate.u_icg
     - clk
     - 144
     - 0
     - 0.47
     - 0.47
     - 0.0007
   * - u_fill.u_row_next_gate.u_icg
     - clk
     - 144
     - 0
     - 0.40
     - 0.40
     - 0.0003
   * - u_jets.g_entry[0].u_gate.u_icg
     - clk
     - 65
     - 0
     - 0.14
     - 0.14
     - 0.0011
   * - u_jets.g_entry[1].u_gate.u_icg
     - clk
     - 65
     - 0
     - 0.14
     - 0.14
     - 0.0010
   * - u_jets.g_entry[2].u_gate.u_icg
     - clk
     - 65
     - 0
     - 0.14
     - 0.14
     - 0.0005
   * - u_jets.g_entry[3].u_gate.u_icg
     - clk
     - 65
     - 0
     - 0.14
     - 0.14
     - 0.0005
   * - u_jets.g_entry[4].u_gate.u_icg
     - clk
     - 65
     - 0
     - 0.14
     - 0.14
     - 0.0010
   * - u_jets.g_entry[5].u_gate.u_icg
     - clk
     - 65
     - 0
     - 0.14
     - 0.14
     - 0.0011
   * - u_jets.g_entry[6].u_gate.u_icg
     - clk
     - 65
     - 0
     - 0.14
     - 0.14
     - 0.0011
   * - u_jets.g_entry[7].u_gate.u_icg
     - clk
     - 65
     - 0
     - 0.14
     - 0.14
     - 0.0011
   * - u_jets.u_operand_gate.u_icg
     - clk
     - 82
     - 0
     - 1.12
     - 1.12
     - 0.0004
   * - u_jets.u_scaled_gate.u_icg
     - clk
     - 72
     - 0
     - 1.12
     - 1.12
     - 0.0012
   * - u_median.u_copy_gate.u_icg
     - clk
     - 672
     - 0
     - 0.07
     - 0.07
     - 0.0008
   * - u_merge.g_entry[0].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.14
     - 0.14
     - 0.0004
   * - u_merge.g_entry[0].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.68
     - 0.68
     - 0.0009
   * - u_merge.g_entry[0].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.07
     - 0.07
     - 0.0008
   * - u_merge.g_entry[0].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.14
     - 0.14
     - 0.0008
   * - u_merge.g_entry[0].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.14
     - 0.14
     - 0.0005
   * - u_merge.g_entry[10].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.09
     - 0.09
     - 0.0004
   * - u_merge.g_entry[10].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.61
     - 0.61
     - 0.0006
   * - u_merge.g_entry[10].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.07
     - 0.07
     - 0.0008
   * - u_merge.g_entry[10].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.09
     - 0.09
     - 0.0005
   * - u_merge.g_entry[10].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.09
     - 0.09
     - 0.0005
   * - u_merge.g_entry[11].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.11
     - 0.11
     - 0.0004
   * - u_merge.g_entry[11].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.73
     - 0.73
     - 0.0006
   * - u_merge.g_entry[11].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.07
     - 0.07
     - 0.0010
   * - u_merge.g_entry[11].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.11
     - 0.11
     - 0.0010
   * - u_merge.g_entry[11].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.11
     - 0.11
     - 0.0006
   * - u_merge.g_entry[12].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.11
     - 0.11
     - 0.0004
   * - u_merge.g_entry[12].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.57
     - 0.57
     - 0.0006
   * - u_merge.g_entry[12].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.07
     - 0.07
     - 0.0010
   * - u_merge.g_entry[12].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.11
     - 0.11
     - 0.0008
   * - u_merge.g_entry[12].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.11
     - 0.11
     - 0.0005
   * - u_merge.g_entry[13].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.09
     - 0.09
     - 0.0004
   * - u_merge.g_entry[13].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.76
     - 0.76
     - 0.0006
   * - u_merge.g_entry[13].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.07
     - 0.07
     - 0.0010
   * - u_merge.g_entry[13].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.09
     - 0.09
     - 0.0004
   * - u_merge.g_entry[13].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.09
     - 0.09
     - 0.0005
   * - u_merge.g_entry[14].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.11
     - 0.11
     - 0.0005
   * - u_merge.g_entry[14].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.59
     - 0.59
     - 0.0009
   * - u_merge.g_entry[14].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.07
     - 0.07
     - 0.0008
   * - u_merge.g_entry[14].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.11
     - 0.11
     - 0.0004
   * - u_merge.g_entry[14].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.11
     - 0.11
     - 0.0004
   * - u_merge.g_entry[15].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.10
     - 0.10
     - 0.0004
   * - u_merge.g_entry[15].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.67
     - 0.67
     - 0.0006
   * - u_merge.g_entry[15].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.07
     - 0.07
     - 0.0010
   * - u_merge.g_entry[15].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.10
     - 0.10
     - 0.0010
   * - u_merge.g_entry[15].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.10
     - 0.10
     - 0.0005
   * - u_merge.g_entry[16].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.09
     - 0.09
     - 0.0004
   * - u_merge.g_entry[16].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.89
     - 0.89
     - 0.0009
   * - u_merge.g_entry[16].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.07
     - 0.07
     - 0.0008
   * - u_merge.g_entry[16].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.09
     - 0.09
     - 0.0004
   * - u_merge.g_entry[16].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.09
     - 0.09
     - 0.0005
   * - u_merge.g_entry[17].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.11
     - 0.11
     - 0.0003
   * - u_merge.g_entry[17].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.72
     - 0.72
     - 0.0009
   * - u_merge.g_entry[17].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.07
     - 0.07
     - 0.0010
   * - u_merge.g_entry[17].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.11
     - 0.11
     - 0.0008
   * - u_merge.g_entry[17].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.11
     - 0.11
     - 0.0010
   * - u_merge.g_entry[18].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.07
     - 0.07
     - 0.0004
   * - u_merge.g_entry[18].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.77
     - 0.77
     - 0.0009
   * - u_merge.g_entry[18].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.07
     - 0.07
     - 0.0008
   * - u_merge.g_entry[18].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.07
     - 0.07
     - 0.0008
   * - u_merge.g_entry[18].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.07
     - 0.07
     - 0.0004
   * - u_merge.g_entry[19].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.10
     - 0.10
     - 0.0003
   * - u_merge.g_entry[19].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.78
     - 0.78
     - 0.0009
   * - u_merge.g_entry[19].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.07
     - 0.07
     - 0.0010
   * - u_merge.g_entry[19].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.10
     - 0.10
     - 0.0004
   * - u_merge.g_entry[19].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.10
     - 0.10
     - 0.0008
   * - u_merge.g_entry[1].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.09
     - 0.09
     - 0.0004
   * - u_merge.g_entry[1].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.83
     - 0.83
     - 0.0009
   * - u_merge.g_entry[1].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.07
     - 0.07
     - 0.0005
   * - u_merge.g_entry[1].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.09
     - 0.09
     - 0.0005
   * - u_merge.g_entry[1].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.09
     - 0.09
     - 0.0010
   * - u_merge.g_entry[20].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.06
     - 0.06
     - 0.0004
   * - u_merge.g_entry[20].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.70
     - 0.70
     - 0.0009
   * - u_merge.g_entry[20].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.06
     - 0.06
     - 0.0005
   * - u_merge.g_entry[20].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.06
     - 0.06
     - 0.0004
   * - u_merge.g_entry[20].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.06
     - 0.06
     - 0.0005
   * - u_merge.g_entry[21].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.07
     - 0.07
     - 0.0005
   * - u_merge.g_entry[21].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.50
     - 0.50
     - 0.0009
   * - u_merge.g_entry[21].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.06
     - 0.06
     - 0.0010
   * - u_merge.g_entry[21].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.07
     - 0.07
     - 0.0012
   * - u_merge.g_entry[21].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.07
     - 0.07
     - 0.0005
   * - u_merge.g_entry[22].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.07
     - 0.07
     - 0.0005
   * - u_merge.g_entry[22].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.58
     - 0.58
     - 0.0006
   * - u_merge.g_entry[22].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.05
     - 0.05
     - 0.0005
   * - u_merge.g_entry[22].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.07
     - 0.07
     - 0.0008
   * - u_merge.g_entry[22].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.07
     - 0.07
     - 0.0005
   * - u_merge.g_entry[23].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.05
     - 0.05
     - 0.0005
   * - u_merge.g_entry[23].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.51
     - 0.51
     - 0.0009
   * - u_merge.g_entry[23].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.05
     - 0.05
     - 0.0005
   * - u_merge.g_entry[23].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.05
     - 0.05
     - 0.0004
   * - u_merge.g_entry[23].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.05
     - 0.05
     - 0.0003
   * - u_merge.g_entry[24].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.04
     - 0.04
     - 0.0004
   * - u_merge.g_entry[24].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.42
     - 0.42
     - 0.0005
   * - u_merge.g_entry[24].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.04
     - 0.04
     - 0.0005
   * - u_merge.g_entry[24].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.04
     - 0.04
     - 0.0008
   * - u_merge.g_entry[24].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.04
     - 0.04
     - 0.0005
   * - u_merge.g_entry[25].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.08
     - 0.08
     - 0.0005
   * - u_merge.g_entry[25].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.27
     - 0.27
     - 0.0006
   * - u_merge.g_entry[25].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.04
     - 0.04
     - 0.0005
   * - u_merge.g_entry[25].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.09
     - 0.09
     - 0.0004
   * - u_merge.g_entry[25].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.09
     - 0.09
     - 0.0005
   * - u_merge.g_entry[26].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.07
     - 0.07
     - 0.0004
   * - u_merge.g_entry[26].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.38
     - 0.38
     - 0.0009
   * - u_merge.g_entry[26].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.03
     - 0.03
     - 0.0005
   * - u_merge.g_entry[26].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.07
     - 0.07
     - 0.0008
   * - u_merge.g_entry[26].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.07
     - 0.07
     - 0.0005
   * - u_merge.g_entry[27].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.05
     - 0.05
     - 0.0004
   * - u_merge.g_entry[27].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.44
     - 0.44
     - 0.0009
   * - u_merge.g_entry[27].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.03
     - 0.03
     - 0.0005
   * - u_merge.g_entry[27].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.05
     - 0.05
     - 0.0008
   * - u_merge.g_entry[27].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.05
     - 0.05
     - 0.0005
   * - u_merge.g_entry[28].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.04
     - 0.04
     - 0.0005
   * - u_merge.g_entry[28].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.31
     - 0.31
     - 0.0006
   * - u_merge.g_entry[28].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.02
     - 0.02
     - 0.0005
   * - u_merge.g_entry[28].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.04
     - 0.04
     - 0.0005
   * - u_merge.g_entry[28].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.04
     - 0.04
     - 0.0005
   * - u_merge.g_entry[29].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.04
     - 0.04
     - 0.0004
   * - u_merge.g_entry[29].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.31
     - 0.31
     - 0.0009
   * - u_merge.g_entry[29].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.02
     - 0.02
     - 0.0005
   * - u_merge.g_entry[29].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.04
     - 0.04
     - 0.0008
   * - u_merge.g_entry[29].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.04
     - 0.04
     - 0.0010
   * - u_merge.g_entry[2].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.08
     - 0.08
     - 0.0006
   * - u_merge.g_entry[2].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.80
     - 0.80
     - 0.0006
   * - u_merge.g_entry[2].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.07
     - 0.07
     - 0.0005
   * - u_merge.g_entry[2].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.08
     - 0.08
     - 0.0012
   * - u_merge.g_entry[2].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.08
     - 0.08
     - 0.0004
   * - u_merge.g_entry[30].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.02
     - 0.02
     - 0.0005
   * - u_merge.g_entry[30].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.34
     - 0.34
     - 0.0008
   * - u_merge.g_entry[30].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.02
     - 0.02
     - 0.0005
   * - u_merge.g_entry[30].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.02
     - 0.02
     - 0.0005
   * - u_merge.g_entry[30].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.02
     - 0.02
     - 0.0004
   * - u_merge.g_entry[31].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.03
     - 0.03
     - 0.0004
   * - u_merge.g_entry[31].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.20
     - 0.20
     - 0.0008
   * - u_merge.g_entry[31].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.02
     - 0.02
     - 0.0005
   * - u_merge.g_entry[31].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.03
     - 0.03
     - 0.0008
   * - u_merge.g_entry[31].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.03
     - 0.03
     - 0.0008
   * - u_merge.g_entry[3].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.09
     - 0.09
     - 0.0006
   * - u_merge.g_entry[3].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.85
     - 0.85
     - 0.0009
   * - u_merge.g_entry[3].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.07
     - 0.07
     - 0.0005
   * - u_merge.g_entry[3].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.09
     - 0.09
     - 0.0004
   * - u_merge.g_entry[3].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.09
     - 0.09
     - 0.0008
   * - u_merge.g_entry[4].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.08
     - 0.08
     - 0.0003
   * - u_merge.g_entry[4].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.70
     - 0.70
     - 0.0009
   * - u_merge.g_entry[4].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.07
     - 0.07
     - 0.0010
   * - u_merge.g_entry[4].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.08
     - 0.08
     - 0.0008
   * - u_merge.g_entry[4].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.08
     - 0.08
     - 0.0005
   * - u_merge.g_entry[5].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.08
     - 0.08
     - 0.0004
   * - u_merge.g_entry[5].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.83
     - 0.83
     - 0.0009
   * - u_merge.g_entry[5].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.07
     - 0.07
     - 0.0005
   * - u_merge.g_entry[5].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.08
     - 0.08
     - 0.0004
   * - u_merge.g_entry[5].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.08
     - 0.08
     - 0.0010
   * - u_merge.g_entry[6].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.10
     - 0.10
     - 0.0005
   * - u_merge.g_entry[6].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.74
     - 0.74
     - 0.0006
   * - u_merge.g_entry[6].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.07
     - 0.07
     - 0.0005
   * - u_merge.g_entry[6].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.10
     - 0.10
     - 0.0004
   * - u_merge.g_entry[6].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.10
     - 0.10
     - 0.0005
   * - u_merge.g_entry[7].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.08
     - 0.08
     - 0.0004
   * - u_merge.g_entry[7].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.68
     - 0.68
     - 0.0006
   * - u_merge.g_entry[7].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.07
     - 0.07
     - 0.0010
   * - u_merge.g_entry[7].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.08
     - 0.08
     - 0.0008
   * - u_merge.g_entry[7].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.08
     - 0.08
     - 0.0008
   * - u_merge.g_entry[8].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.07
     - 0.07
     - 0.0004
   * - u_merge.g_entry[8].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.67
     - 0.67
     - 0.0006
   * - u_merge.g_entry[8].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.07
     - 0.07
     - 0.0008
   * - u_merge.g_entry[8].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.07
     - 0.07
     - 0.0004
   * - u_merge.g_entry[8].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.07
     - 0.07
     - 0.0010
   * - u_merge.g_entry[9].u_beam_gate.u_icg
     - clk
     - 16
     - 0
     - 0.09
     - 0.09
     - 0.0004
   * - u_merge.g_entry[9].u_neighbour_gate.u_icg
     - clk
     - 21
     - 0
     - 0.65
     - 0.65
     - 0.0009
   * - u_merge.g_entry[9].u_position_gate.u_icg
     - clk
     - 20
     - 0
     - 0.07
     - 0.07
     - 0.0010
   * - u_merge.g_entry[9].u_pt_gate.u_icg
     - clk
     - 75
     - 0
     - 0.09
     - 0.09
     - 0.0004
   * - u_merge.g_entry[9].u_scale_gate.u_icg
     - clk
     - 16
     - 0
     - 0.09
     - 0.09
     - 0.0003
   * - u_patch.g_patch[0].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.23
     - 0.23
     - 0.0005
   * - u_patch.g_patch[10].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.25
     - 0.25
     - 0.0005
   * - u_patch.g_patch[11].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.29
     - 0.29
     - 0.0009
   * - u_patch.g_patch[12].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.27
     - 0.27
     - 0.0009
   * - u_patch.g_patch[13].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.26
     - 0.26
     - 0.0009
   * - u_patch.g_patch[14].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.29
     - 0.29
     - 0.0005
   * - u_patch.g_patch[15].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.22
     - 0.23
     - 0.0005
   * - u_patch.g_patch[16].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.23
     - 0.23
     - 0.0009
   * - u_patch.g_patch[17].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.24
     - 0.24
     - 0.0005
   * - u_patch.g_patch[18].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.27
     - 0.27
     - 0.0007
   * - u_patch.g_patch[19].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.25
     - 0.25
     - 0.0007
   * - u_patch.g_patch[1].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.25
     - 0.25
     - 0.0005
   * - u_patch.g_patch[20].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.28
     - 0.28
     - 0.0005
   * - u_patch.g_patch[21].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.26
     - 0.26
     - 0.0005
   * - u_patch.g_patch[22].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.27
     - 0.27
     - 0.0005
   * - u_patch.g_patch[23].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.24
     - 0.24
     - 0.0008
   * - u_patch.g_patch[24].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.24
     - 0.24
     - 0.0009
   * - u_patch.g_patch[25].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.23
     - 0.23
     - 0.0005
   * - u_patch.g_patch[26].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.27
     - 0.28
     - 0.0005
   * - u_patch.g_patch[27].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.26
     - 0.26
     - 0.0005
   * - u_patch.g_patch[28].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.25
     - 0.25
     - 0.0005
   * - u_patch.g_patch[29].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.25
     - 0.25
     - 0.0005
   * - u_patch.g_patch[2].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.26
     - 0.26
     - 0.0005
   * - u_patch.g_patch[30].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.22
     - 0.23
     - 0.0005
   * - u_patch.g_patch[31].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.23
     - 0.23
     - 0.0005
   * - u_patch.g_patch[3].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.24
     - 0.24
     - 0.0008
   * - u_patch.g_patch[4].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.26
     - 0.26
     - 0.0009
   * - u_patch.g_patch[5].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.26
     - 0.26
     - 0.0008
   * - u_patch.g_patch[6].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.26
     - 0.26
     - 0.0008
   * - u_patch.g_patch[7].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.23
     - 0.23
     - 0.0008
   * - u_patch.g_patch[8].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.26
     - 0.26
     - 0.0009
   * - u_patch.g_patch[9].u_gate.u_icg
     - clk
     - 21
     - 0
     - 0.28
     - 0.28
     - 0.0005
   * - u_regs.g_factor[0].u_factor_gate.u_icg
     - clk
     - 12
     - 0
     - 0.13
     - 0.13
     - 0.0005
   * - u_regs.g_factor[10].u_factor_gate.u_icg
     - clk
     - 12
     - 0
     - 0.13
     - 0.13
     - 0.0004
   * - u_regs.g_factor[11].u_factor_gate.u_icg
     - clk
     - 12
     - 0
     - 0.13
     - 0.13
     - 0.0004
   * - u_regs.g_factor[12].u_factor_gate.u_icg
     - clk
     - 12
     - 0
     - 0.13
     - 0.13
     - 0.0005
   * - u_regs.g_factor[13].u_factor_gate.u_icg
     - clk
     - 12
     - 0
     - 0.13
     - 0.13
     - 0.0005
   * - u_regs.g_factor[14].u_factor_gate.u_icg
     - clk
     - 12
     - 0
     - 0.13
     - 0.13
     - 0.0005
   * - u_regs.g_factor[15].u_factor_gate.u_icg
     - clk
     - 12
     - 0
     - 0.13
     - 0.13
     - 0.0003
   * - u_regs.g_factor[1].u_factor_gate.u_icg
     - clk
     - 12
     - 0
     - 0.13
     - 0.13
     - 0.0005
   * - u_regs.g_factor[2].u_factor_gate.u_icg
     - clk
     - 12
     - 0
     - 0.13
     - 0.13
     - 0.0005
   * - u_regs.g_factor[3].u_factor_gate.u_icg
     - clk
     - 12
     - 0
     - 0.13
     - 0.13
     - 0.0005
   * - u_regs.g_factor[4].u_factor_gate.u_icg
     - clk
     - 12
     - 0
     - 0.13
     - 0.13
     - 0.0004
   * - u_regs.g_factor[5].u_factor_gate.u_icg
     - clk
     - 12
     - 0
     - 0.13
     - 0.13
     - 0.0004
   * - u_regs.g_factor[6].u_factor_gate.u_icg
     - clk
     - 12
     - 0
     - 0.13
     - 0.13
     - 0.0005
   * - u_regs.g_factor[7].u_factor_gate.u_icg
     - clk
     - 12
     - 0
     - 0.13
     - 0.13
     - 0.0005
   * - u_regs.g_factor[8].u_factor_gate.u_icg
     - clk
     - 12
     - 0
     - 0.13
     - 0.13
     - 0.0005
   * - u_regs.g_factor[9].u_factor_gate.u_icg
     - clk
     - 12
     - 0
     - 0.13
     - 0.13
     - 0.0004
   * - u_regs.u_dropped_gate.u_icg
     - clk
     - 32
     - 0
     - 0.13
     - 0.13
     - 0.0010
   * - u_regs.u_events_gate.u_icg
     - clk
     - 32
     - 0
     - 0.20
     - 0.20
     - 0.0005
   * - u_regs.u_overrun_gate.u_icg
     - clk
     - 32
     - 0
     - 0.13
     - 0.13
     - 0.0012
   * - u_regs.u_saturated_gate.u_icg
     - clk
     - 32
     - 0
     - 0.13
     - 0.13
     - 0.0012
