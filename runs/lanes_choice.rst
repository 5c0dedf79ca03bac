Number of distance lanes
========================

The first synthesis of the whole block, at the slow corner with the clock at 1.25 ns, was run with three, four and five lanes. Only the top's default of ``LANES`` changed between the runs. The placed count for four lanes comes from the placement of the same netlist (run band_congestion), and the others are scaled by its ratio of placed to synthesized cells, 1.106, which includes scan, taps and repair buffers.

.. list-table::
   :header-rows: 1

   * - lanes
     - synthesized cells
     - registers
     - area (um2)
     - placed cells
     - merge step (cycles)
     - worst case, 32 candidates (cycles)
   * - 3
     - 47,467
     - 12,436
     - 10,113
     - about 52,500
     - 25
     - 1,137 bound, 1,095 to the last jet's declaration
   * - 4
     - 48,755
     - 12,636
     - 10,252
     - 53,903
     - 22
     - 1,027 bound, 998 to the last jet's declaration
   * - 5
     - 51,491
     - 12,836
     - 10,650
     - about 56,900
     - 21
     - 985 to the last jet's declaration

One lane costs about 1,300 cells, and the working set (4,064 flops), the matrix logic and the select and row-minimum trees make up most of the block whatever the lane count. Three lanes come nearest the estimate of 50,000 placed cells, but their worst case exceeds the 1,050 cycles in which every region-event must be clustered, and the chip would then need a longer event spacing and more engines. Four lanes keep every legal event within the budget with 23 cycles to spare, and five add 3,000 cells for 13 cycles, so ``LANES`` stays at 4. The workload's largest event then takes 720 cycles from its last beat to its last jet beat (bench run workload).

The cycle figures come from the clustering core's own measurements at each lane count and from the specification's bound. The scratch top copies with another default were synthesized outside the repository and are not kept.
