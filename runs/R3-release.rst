R3: release 1.2 from a clean clone
==================================

Run: ``git clone`` of commit ``920c435`` into an empty folder outside the
workspace, ``build/`` linked to an empty folder, HOME empty, then ``make
signoff THREADS=8 RUN=R3`` (102 minutes, 02:06 to 03:48). Once the ECO
configuration's main run had started, ``signoff run
signoff/savory_edc_eco1.toml --release --out build/signoff/release_eco1 -j
4`` ran on the same build (46 minutes).

``make signoff`` rebuilt synthesis, the placed design and its checks, and
the released layout to GDS, whose routed DEF is byte-identical to that of
R2 (sha256 ``4752563e7d8a``). It signed that layout off again in both its
configurations while ECO 1 ran on its routed database: the patched
sources, their synthesis, the changed registers by proof, the ECO script
and the flow's final stage. The ECO layout's DEF is byte-identical to that
of K1 and K2 (sha256 ``077d37b5e260``). Then came the floorplan check of the
ECO layout, its hand-off set with the read-back and the view comparison,
the project's own checks on the ECO netlist, the ECO's two configurations
with the self-tests beside them, the IR and current density reports and the
package. Everything passed.

The ECO configuration (``signoff/savory_edc_eco1.toml``)::

    N/A   lock         (no lock beside the clone, so nothing was compared)
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    6 of 6 items passed, 49 s
    PASS  equiv        6 of 6 items passed, 231 s
    PASS  placement    3 of 3 items passed, 234 s
    PASS  antenna      1 of 1 items passed, 285 s
    PASS  bench        16 of 16 items passed, 287 s
    PASS  parasitics   3 of 3 items passed, 299 s
    PASS  electrical   19 of 19 items passed, 300 s
    PASS  slack        39 of 39 items passed, 306 s
    PASS  corners      12 of 12 items passed, 311 s
    PASS  grid         7 of 7 items passed, 329 s
    PASS  exceptions   3 of 3 items passed, 484 s
    PASS  constrained  19 of 19 items passed, 484 s
    PASS  clocks       16 of 16 items passed, 484 s
    PASS  sdc          23 of 23 items passed, 556 s
    PASS  crossings    8 of 8 items passed, 569 s
    PASS  frozen       7 of 7 items passed, 574 s
    PASS  coverage     3 of 3 items passed, 707 s
    PASS  gatesim      24 of 24 items passed, 1169 s
    PASS  macros       19 of 19 items passed, 1213 s
    PASS  routing      6 of 6 items passed, 1215 s
    PASS  power        4 of 4 items passed, 1425 s
    PASS  rtl          7 of 7 items passed, 1619 s
    PASS  mutants      2 of 2 items passed, 2165 s
    PASS  lvs          13 of 13 items passed, 2201 s
    PASS  ir           2 of 2 items passed, 2232 s
    PASS  drc          3 of 3 items passed, 2264 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS savory_edc_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

The released configuration on the rebuilt frozen layout gave ``SIGNOFF PASS
savory_edc: 29 passed``, with every figure equal to R2's. The lock check
found no lock beside the clone, which stood outside the workspace, and
compared nothing. ``signoff lock`` at the same commit in the working tree
gave LOCK PASS. The release run gave the same verdict, ``SIGNOFF PASS
savory_edc_eco1: 30 passed``, with nothing open and no pending row. Both
sustained configurations passed their bench, power, IR drop and goals
(the ECO's with its frozen check: 83.17 mW, worst drop 2.93 mV). The
manifest of the ECO set names revision 0x02 and finds its LEF byte-identical
to the frozen set's.

Before and after
----------------

R2 is release 1.1. R3's figures of the ECO layout equal those of K2, and its
figures of the frozen layout equal R2's.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2 (revision 0x01)
     - R3 (revision 0x02)
   * - Setup slack, func, slow / typical / fast (ns)
     - +0.556 / +2.101 / +2.605
     - +0.556 / +2.095 / +2.604
   * - Hold slack, func, slow / typical / fast (ns)
     - +0.281 / +0.175 / +0.093
     - +0.276 / +0.175 / +0.079
   * - Setup slack, shift, slow / typical / fast (ns)
     - +3.019 / +5.042 / +6.221
     - +2.623 / +4.790 / +6.062
   * - Hold slack, shift, slow / typical / fast (ns)
     - +0.281 / +0.175 / +0.093
     - +0.276 / +0.175 / +0.079
   * - Total negative slack
     - 0
     - 0
   * - Power, virus / sustained (mW)
     - 100.91 / 82.90
     - 101.19 / 83.17
   * - Worst drop, virus, VDD / VSS (mV)
     - 2.97 / 3.47
     - 2.97 / 3.49
   * - Worst drop, sustained, VDD / VSS (mV)
     - 2.46 / 2.92
     - 2.46 / 2.93
   * - Windows at or above F2's hot-spot thresholds (4.54 / 4.97 mV)
     - 0 (F3)
     - 0
   * - Worst current density fraction, 1.25 x virus, 125 C
     - 0.485 (E1)
     - 0.487, worst supply pin 0.186
   * - Clock skew, slow / typical / fast (ns)
     - 0.443 / 0.301 / 0.224
     - 0.443 / 0.302 / 0.225
   * - Cells synthesized / placed
     - 35,262 / 42,168
     - 35,416 / 42,983
   * - Utilization over the L
     - 52.1%
     - 52.5%
   * - Router time
     - full flow
     - global routing 3.9 s in three rounds, detailed routing 9 s, with the
       other runs beside it (2.1 s and 4 s alone, in K2)

The hold slack at the fast corner fell by 14 ps on the scan path from
``u_regs.point_count[14]`` into ``u_regs.point_count[13]``, which the ECO
did not touch. The shift mode's setup slack fell by 0.40 ns on the reset
path from ``rst_n``, which the test mode's bypass opens, through a tree of
17 buffers to ``u_extractor.grad_x[1][2][3]``. Six of the new flops hang on
that tree's root net ``_01584_``, which slows every stage behind it. Both
stay within their limits by a wide margin, so the layout was left as it is.

The self-tests of the floorplan, clock skew, view comparison, read-back,
spare list, current density, IR report, path excerpt and the ECO's own
checks all saw their damaged inputs fail.

