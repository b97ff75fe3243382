Release 1.1
===========

Release 1.1 of Savory-EDC is commit ``c3b2368``. It has the same RTL
(``f3a2c03``), constraints and layout as release 1.0 (``1fd6dad``), and the
routed DEF of its clean rebuild (run R2) is byte-identical to 1.0's. The
release changes what the chip receives and how it is checked: hand-off
constraints and timing views that a chip flow reads as they stand, a
physical netlist for the chip's LVS, the current density of the grid, and
the rule for the chip's metal fill with what fill does to the block.

Changes since 1.0
-----------------

- Hand-off constraints in plain SDC. The project's constraints take the
  port budgets from the sign-off command's helper, which the hand-off files
  used to source from an installed path. The hand-off now holds one file per
  mode and corner with every budget resolved to ``-reference_pin`` on the
  register that the helper picks at that corner, and no ``source``. The
  helper picks another register at each corner, so one file per mode would
  be up to 44 ps off at the other corners. The read-back reads each file in
  a fresh session with only the hand-off folder and the kit's libraries and
  finds the project's slack at every port, corner and mode (within 1 ps;
  the largest difference is 0.0 ps).
- Liberty views characterized from the routed netlist with its SPEF, a max
  and a min view per corner, with ``VDD`` and ``VSS`` as ``pg_pin`` groups
  (run V2). The 1.0 models were up to 259 ps optimistic for setup and
  115 ps for hold, because their arcs were scalars for an ideal input edge
  and one table served both min and max delays. The new tables follow the
  clock's and the data's transition and the output load, are anchored at
  the constraints' drivers and load, and keep the worse of the block as
  drawn and the block with metal fill. No port reads more than 1 ps above
  the netlist at any corner, filled or not. The integration notes no longer
  ask the chip for 0.3 ns of margin at the ports.
- Parasitics with the flow's metal fill over the L, per corner
  (``savory_edc_CORNER_filled.spef``).
- A physical netlist with every instance of the GDS (fill, antenna diodes
  and supply connections included) for the chip's LVS, held to the GDS per
  master (run V1). The 1.0 notes counted 7 antenna diodes; the layout has 8.
- Current density of the grid at 1.25 times the virus load and 125 C (run
  E1, ``make em-report``): nothing over its limit, the worst line at 0.49,
  and the current per tap for the chip's ring in the integration notes.
- Metal fill: the rule for the chip's fill over the L and its cost (run D2,
  ``make fill-study``), in the integration notes.
- Run records show the worst setup and hold path of each sign-off run
  (``make path-excerpt``). The IR maps name their run and the commit of
  their layout, and their colour bar is no longer cut off.
- The testbench's power-on sequence holds ``test_mode`` high for the first
  nanosecond, so every register with an asynchronous reset sees its reset
  from a random start too (run B2).
- ``make signoff`` also runs the Liberty view comparison, the current
  density report and their self-tests.

Sign-off
--------

In R2, ``make signoff`` on a clean clone of ``c3b2368`` with an empty build
folder and an empty HOME rebuilt everything in 79 minutes on 8 cores, and
``signoff run signoff/savory_edc.toml`` gave SIGNOFF PASS with 29 checks
passed, the record check included. The same run with ``--release`` gave
SIGNOFF PASS, with nothing open. The lock check compared nothing there,
because the clone stood outside the workspace, and ``signoff lock`` at the
same commit in the working tree passed. The sustained configuration passed
its bench, power, IR drop and goals, and every own check, the read-back, the
view comparison and their self-tests passed. The routed DEF is byte for
byte that of 1.0, and every figure equals R1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Setup slack, slow corner
     - +0.556 ns
   * - Hold slack, fast / typical / slow corner
     - +0.093 / +0.175 / +0.281 ns
   * - Power under the virus / the sustained workload
     - 100.9 / 82.9 mW
   * - Worst static drop under the virus, VDD / VSS
     - 2.97 / 3.48 mV (limit 19.2 mV)
   * - Worst static drop under the sustained workload, VDD / VSS
     - 2.46 / 2.92 mV (limit 24 mV)
   * - Current density at 1.25 times the virus load, 125 C
     - worst line 0.49 of its limit, worst supply pin 0.19
   * - Liberty views against the netlist, as drawn and filled
     - no port more than 1 ps above the netlist (bar 20 ps)
   * - Hand-off SDCs against the project's constraints
     - 0.0 ps at every port, corner and mode (bar 1 ps)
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
   * - ``savory_edc_{slow,typ,fast}_max.lib``, ``_min.lib``
     - Liberty views of the functional mode, max (setup) and min (hold)
   * - ``savory_edc.v``
     - gate netlist for timing and simulation
   * - ``savory_edc_physical.v``
     - netlist for LVS with every instance of the GDS and its supplies
   * - ``savory_edc_{slow,typ,fast}.spef``
     - extracted parasitics of the block as drawn
   * - ``savory_edc_{slow,typ,fast}_filled.spef``
     - the same with the flow's metal fill over the L
   * - ``savory_edc_{func,shift}_{slow,typ,fast}.sdc``
     - constraints of each mode in plain SDC, one file per corner
   * - ``savory_edc_grid.json``, ``savory_edc_straps.csv``,
       ``savory_edc_supply_pins.csv``
     - the power grid: strap regions, via stacks, macro grids and supply
       pins
   * - ``virus_VDD.png``, ``virus_VSS.png``, ``virus_windows.csv``
     - the static IR drop maps under the virus and the drop of every
       50 x 50 um window
   * - ``readback.txt``
     - the read-back of every view

Not run or not judged
---------------------

- The block carries no metal fill and its own density is not signed off.
  With the flow's fill, one Metal1, one Metal2 and three Activ windows stay
  below the kit's minimum over the L (D2).
- The current density limits at 125 C rest on an activation energy of our
  choice (0.9 eV). Glitch power is not judged.
- No LVS was run against the physical netlist. The filled parasitics are
  not read back for annotation.
- The Liberty views' shape for drivers other than the constraints' was not
  compared with the netlist.
- The kit's extra DRC rules were run on the 1.0 GDS (D1), whose layout is
  the same, and not again.
- One mutant survives (``runs/M2-mutants.rst``), and eight tie cells
  without load stay until the next layout change (V1).
