L7: outline for 52% at RTL freeze
=================================

Run: ``make layout`` at the frozen RTL (``f3a2c03``), then the floorplan
check on the routed DEF.

On the 3,100 x 1,550 um outline the routed layout filled 53.8% of the
L-shaped core. We scaled the outline by the ratio of the two, to
3,152 x 1,576 um, keeping the 2:1 shape. The floorplan generator derives
every position from the die size, so nothing else changed::

    PASS utilization: 52.1% (cells 0.718 mm2, macros 1.169 mm2, L core 3.620 mm2; target 52%)
    PASS notch: no cell, row, pin or wire
    PASS macro registers: all within 300 um of their macro's pins (farthest 289.34 um)
    PASS scan chains: 5820 flops in 8 chains of [83, 819, 819, 819, 820, 820, 820, 820]

.. list-table::
   :header-rows: 1

   * - Figure
     - 3,100 x 1,550 um
     - 3,152 x 1,576 um
   * - Utilization over the L core, routed
     - 53.8%
     - 52.1%
   * - Setup WNS, slow corner (own report)
     - +0.397 ns
     - +0.56 ns (sign-off, F2)
   * - Core clock skew, slow, macros included
     - 0.423 ns
     - 0.473 ns

The queue-to-directory path, the one place where a macro output feeds
logic, has +0.936 ns at the slow corner on this layout::

    Startpoint: u_edgebuf_1.u_macro (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_directory.u_macro (rising edge-triggered flip-flop clocked by clk)
       5.458    6.870 v u_edgebuf_1.u_macro/A_DOUT[25]
       0.001    8.901 v u_directory.u_macro/A_ADDR[5]
                0.936   slack (MET)
