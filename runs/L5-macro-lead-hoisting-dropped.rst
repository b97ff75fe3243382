L5: clock tree: macros moved up the tree, and why that was dropped
==================================================================

Netlist 1a8a3f58 (35,274 cells, after the SCRATCH register). The hook brought
every macro into a lead band of 0.15 to 0.35 ns at the slow corner: buffers
ahead of macros that led too far, and a move up the tree, a buffer at a time,
for macros that led too little. Bank 1 went up to clknet_5_1_0_clk, a trunk
net of 5 loads and 0.26 pF.
::

  bank 1 lead, estimate after the tree     0.343 ns
  bank 1 lead, extracted, slow corner      0.507 ns
  skew, slow corner                        0.580 ns (limit 0.6)

The skew check, then judging skew alone, passed. A lead limit of 0.4 ns was
added to the check, and on that layout it fails::

  macro g_lane[1].u_bank.u_macro/A_CLK           1.024 ns, lead 0.507 ns
  PASS clock skew at slow: 0.580 ns, within 0.600 ns
  FAIL macro clock lead at slow: 2 macro clock pins lead the registers by more than 0.400 ns

Cause. A macro pin on a long trunk net gets its arrival from that net's
estimate, and the estimate and the routed trunk differ by about 0.16 ns. A
buffer next to the macro's pins does not carry that error (the buffered
macros moved by at most 0.04 ns between estimate and extraction).

Fix. No moves up the tree. A macro that the tree builder leaves with the
registers stays there and hold repair pads its inputs.
::

                                 moves up   no moves
  macro buffers / moves           16 / 8     15 / 0
  hold buffers (tree + GRT)      479+167    468+157
  skew slow / typ / fast     0.580/0.367/0.258   0.423/0.281/0.202
  largest macro lead, slow        0.507      0.354
  setup WNS slow, func           +0.603     +0.397
  hold slow / typ / fast     0.316/0.156/0.071   0.342/0.197/0.096
