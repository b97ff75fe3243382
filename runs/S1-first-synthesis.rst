S1: first synthesis and the choice of LANES
===========================================

Run: ``make synth`` at commit ``d029849`` (full RTL, LANES = 4), slow corner,
8.333 ns. A second synthesis of the same RTL with LANES = 3 in a scratch
copy gave the comparison.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells (12 or 11 macros included)
     - Flops
     - Standard-cell area
   * - 4
     - 35,169
     - 5,767
     - 0.561 mm2
   * - 3
     - 29,938
     - 5,065
     - not recorded

The plan was 32,000 cells at LANES = 4: lanes 18,000, extractor 6,500, the
rest 7,500. A build that kept the hierarchy gave lanes 20,337, extractor
5,738 and the rest about 9,850. The largest overrun is the tolerance check
(2,631 cells against 900), whose eight-slot record queue of 64-bit records
is held in flops. Keeping every register as written, which the sign-off RTL
check needs, adds about 5%.

LANES = 3 lands nearer 32,000 in count, but it would take six cycles for a
point with 16 candidates, so the stated throughput (16 candidates per point
at one point every four pixels) and the candidates-per-cycle goal of 3.9
could not be met. We keep LANES = 4 and correct the planned size in the
specification to about 35,200 cells, 10% above the plan. The function was
neither padded nor cut.
