Release 1.0
===========

Release 1.0 of Savory-EDC is commit ``1fd6dad``: the frozen RTL
(``f3a2c03``) laid out with the widened power grid of run G3. ``make
signoff`` on a clean clone of that commit (run R1) rebuilt it and signed it
off, with every figure equal to that of F3, the first sign-off of this
grid. It is the first release handed to chip integration.

Contents
--------

- The RTL, one module per file, its testbench with twelve runs, the
  reference model and the generated test data.
- Constraints for the functional and scan-shift modes.
- The synthesis, scan, floorplan, power grid, placement, clock tree, routing
  and hand-off scripts, which ``make signoff`` runs from a clean checkout.
- The sign-off configurations for the power virus and the sustained
  workload, with the specification's limits, and one for the kit's extra
  DRC rules.
- The project's own checks: scan shift through every chain, the four-state
  reset check, BIST on the final netlist, clock skew over every sink, the
  floorplan check, the hand-off read-back and the IR report, each with a
  self-test on damaged input.
- The specification, the interface specification, the design review, the
  integration notes and the run records.

Sign-off
--------

In R1, ``signoff run signoff/savory_edc.toml`` gave SIGNOFF PASS with 30
checks passed, the record check included, and so did the same run with
``--release``, with nothing open. The sustained configuration passed its
bench, power, IR drop and goals. The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Setup slack, slow corner
     - +0.556 ns
   * - Hold slack, fast / typical / slow corner
     - +0.093 / +0.175 / +0.281 ns
   * - Power under the virus
     - 100.9 mW
   * - Worst static drop under the virus, VDD / VSS
     - 2.97 / 3.48 mV (limit 19.2 mV)
   * - Worst static drop under the sustained workload, VDD / VSS
     - 2.46 / 2.92 mV (limit 24 mV)
   * - Clock skew, slow / typical / fast
     - 0.443 / 0.301 / 0.224 ns (limit 0.6 ns)
   * - DRC, LVS, router, antennas
     - 0 markers, clean, 0, 0

Hand-off files
--------------

``make handoff`` and ``make handoff-package`` write these into
``build/flow/handoff/``. ``MANIFEST.txt`` there names the commit, the
sign-off run and its verdict, and gives each file's checksum.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``savory_edc.gds``
     - layout with the SRAM macros merged
   * - ``savory_edc.lef``
     - abstract with the L-shaped outline as obstructions, the signal pins
       and the ten supply pins on TopMetal2
   * - ``savory_edc_{slow,typ,fast}.lib``
     - timing models of the functional mode
   * - ``savory_edc.v``
     - gate netlist without fill and antenna cells
   * - ``savory_edc_{slow,typ,fast}.spef``
     - extracted parasitics
   * - ``savory_edc_func.sdc``, ``savory_edc_shift.sdc``
     - constraints of each mode
   * - ``savory_edc_grid.json``, ``savory_edc_straps.csv``,
       ``savory_edc_supply_pins.csv``
     - the power grid: strap regions, via stacks, macro grids and supply
       pins
   * - ``virus_VDD.png``, ``virus_VSS.png``, ``virus_windows.csv``
     - the static IR drop maps under the virus and the drop of every
       50 x 50 um window
   * - ``readback.txt``
     - the read-back of every view in KLayout and the timing tool

Not run or not judged
---------------------

- The kit's density rules were not run. The block carries no metal fill,
  which the chip adds.
- The kit's extra DRC rules were run on their own, in tiles, and found no
  marker (run D1). The sign-off command's own flat run of them did not end
  within three hours and gave no verdict.
- Current density in the grid and glitch power are not judged. Power comes
  from a simulation without delays, so it leaves out glitches and peaks
  within a cycle.
- The Liberty models' input arcs are scalars for an ideal edge and read up
  to 0.26 ns optimistic at the slow corner; the chip should keep 0.3 ns of
  slack at the ports when it times them with the models.
- The constraints source the sign-off command's helper for the port budgets
  (``at_mean_arrival``); a chip flow without it must replace that call.
- One mutant survives, which no test can see (``runs/M2-mutants.rst``).
