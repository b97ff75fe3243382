P1: first placement on the designed floorplan
=============================================

Run: ``make flow-ci`` on the synthesized netlist of 05:45 (before the march
check fix), L-shaped die of 3,100 x 1,550 um, 8 threads.

The floorplan, grid, scan swap, eight stitched chains and global placement
came through in 1 min 46 s. Utilization over the L core was 52.8% (cells
0.681 mm2 after scan and repair, macros 1.169 mm2, core 3.502 mm2), the
placer's final overflow 0.099, and the early sign-off check passed lock,
exceptions, constrained and sdc.

Setup at the slow corner in ``func`` missed by 0.597 ns (TNS -5.377 ns).
All 16 failing endpoints were the march's read-check registers in the SRAM
wrappers::

    startpoint  g_lane[*].u_bank.u_macro (A_DOUT, 5.4 to 6.8 ns clock to output)
    endpoint    g_lane[*].u_bank.bist_zeros / bist_ones
    logic       64-bit AND/NOR reduction in the same cycle

The reduction cannot follow the slow macro output in one cycle. The march
now reads at most every other cycle and tells the wrappers to load their
check registers two edges after each read (``bist_check``), and the
constraints give those paths two cycles. An assertion in the march fails any
simulation in which two reads are back to back. The queue-to-directory path,
the one place where a macro output feeds logic, had +0.56 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS, slow, func
     - -0.597 ns
     - +0.397 ns, routed (L6)
   * - Failing endpoints
     - 16 (march checks)
     - none, TNS 0, routed (L6)
