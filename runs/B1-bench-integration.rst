B1: first runs of the top-level testbench
=========================================

Run: the twelve bench runs in Verilator on the integrated RTL, before
commit ``806d0b1``.

``regs`` and ``bist`` passed; the ten data runs failed on result records. In
virus, 284 of 10,220 records differed, and almost every mismatch sat at a
point whose bin differed from the previous point's. A record recomputed from
the specification's formulas alone agreed with the model each time, so the
RTL was at fault.

The bin lookup drives the row signals in the cycle in which the banks
sample the row address, and the lanes registered them one edge too early,
together with the previous row's bank word. Each lane now registers the row
signals at the address edge and again with the bank word at the next edge.
The point still reaches the lane input register four edges after its queue
read.

After the fix all twelve runs passed in about 5 s together:

.. list-table::
   :header-rows: 1

   * - Run
     - Figure
   * - virus
     - pixel stall cycles 0, candidates per cycle 3.989
   * - workload
     - pixel stall cycles 0, candidates per cycle 3.553
   * - burst
     - 4,214 stall cycles, against 4,212 from the burst envelope
