F2: sign-off at RTL freeze
==========================

Run: ``signoff run signoff/savory_edc.toml --record`` on the routed layout
of the frozen RTL (``f3a2c03``) and the fixed outline (L7), 8 cores, 30
minutes; then ``signoff run signoff/savory_edc_sustained.toml --only
bench,power,ir,goals`` on the same layout (F2s).

The verdict is SIGNOFF PASS::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  bench        16 of 16 items passed, 66 s
    PASS  crossings    8 of 8 items passed, 118 s
    PASS  placement    3 of 3 items passed, 184 s
    PASS  equiv        6 of 6 items passed, 215 s
    PASS  parasitics   3 of 3 items passed, 219 s
    PASS  electrical   19 of 19 items passed, 219 s
    PASS  slack        39 of 39 items passed, 225 s
    PASS  corners      12 of 12 items passed, 229 s
    PASS  coverage     3 of 3 items passed, 238 s
    PASS  grid         7 of 7 items passed, 242 s
    PASS  antenna      1 of 1 items passed, 244 s
    PASS  exceptions   3 of 3 items passed, 414 s
    PASS  constrained  19 of 19 items passed, 414 s
    PASS  clocks       16 of 16 items passed, 414 s
    PASS  sdc          23 of 23 items passed, 417 s
    PASS  gatesim      24 of 24 items passed, 507 s
    PASS  routing      6 of 6 items passed, 702 s
    PASS  macros       19 of 19 items passed, 783 s
    PASS  power        4 of 4 items passed, 942 s
    PASS  mutants      2 of 2 items passed, 1269 s
    PASS  ir           2 of 2 items passed, 1275 s
    PASS  rtl          7 of 7 items passed, 1334 s
    PASS  lvs          13 of 13 items passed, 1799 s
    PASS  drc          3 of 3 items passed, 1801 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS savory_edc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    (sustained configuration)
    PASS  bench        16 of 16 items passed, 28 s
    PASS  power        4 of 4 items passed, 284 s
    PASS  ir           2 of 2 items passed, 556 s
    PASS  goals        1 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.562 / +2.146 / +2.607 ns (shift at slow: +2.313 ns)
   * - Hold slack, func, slow / typical / fast
     - +0.326 / +0.175 / +0.088 ns
   * - Power, virus run
     - 100.8 mW (macros 38.4, clock 10.8)
   * - Static drop, virus, VDD / VSS
     - 5.67 / 6.21 mV (0.52% of 1.2 V, limit 1.6%)
   * - Power, sustained run
     - 82.9 mW
   * - Static drop, sustained, VDD / VSS
     - 4.64 / 5.06 mV (0.42%, limit 2%)
   * - Cells: synthesized / placed without fill
     - 35,262 / 42,095
   * - Coverage, lines / branches
     - 98.7% / 96.8%
   * - Mutants, all / control
     - 26 of 30 / 18 of 20
   * - DRC markers, router violations
     - 0, 0 (the kit's extra rules and density not run)

The worst drop on both rails sits in the upper lane strip, west of the
middle of the left half (VSS at 1,087, 1,258 um), as the plan expected for
the lanes. It is a third of the limit, so no strap, via or clock buffer was
added and there is no "after" map. The maps are ``doc/ir_virus_vdd.png``
and ``doc/ir_virus_vss.png``, written by ``flow/ir_map.py`` from the run's
voltage tables, with full red at 19.2 mV.

Not checked by this run: the kit's extra DRC rules and its density rules,
glitch power (the activity comes from a simulation without delays), and
current density. The stricter antenna deck of the sign-off command's
closing notes (the kit's antenna deck with diodes counted only where they
are large enough) was run by hand on this run's GDS in KLayout, in 31
minutes, and reported no marker.
