Integration notes
=================

Savory-EDC is handed to the chip as a hard macro: GDS, LEF, Liberty for the
slow, typical and fast corners, the gate netlist, SPEF and the SDC, all built
by ``make handoff`` from this repository. The interface specification gives
the ports and registers, and the specification gives the function.

Outline and pins
----------------

The block is a 3,152 x 1,576 um rectangle with its northeast quarter
notched out for the camera deserializer. The LEF's SIZE is the bounding box,
and its obstructions cover the L only, so the deserializer can be placed in
the notch. Nothing of the block lies in the notch on any layer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - Notch, horizontal face
     - pixel stream (``pix_*``)
   * - South
     - CAD stream, register port, clocks, resets and test ports
   * - West
     - results (``res_*``)

Signal pins are on Metal2 and Metal3, and the block routes its signals on
Metal1 to Metal5. Its power straps use TopMetal1 and TopMetal2, so the LEF
obstructs every layer over the L and the level above routes around it.

Supply
------

The grid has Metal1 rails along the rows, and 10 um TopMetal1 straps
(vertical) and TopMetal2 straps (horizontal) over the whole L, in VDD and VSS
pairs 24 um apart at a 78.8 um pitch. The rails reach TopMetal1 through via
stacks of eight cut columns. Each SRAM has its own grid of 1.6 um Metal5
stripes at a 20 um pitch across its Metal4 supply pins, joined to TopMetal1.
The flow's grid script (``flow/pdn.tcl``) and its notes (``flow/README.rst``)
give the details.

Each rail has five TopMetal2 pins of 20 um, fed by the chip's ring: two on
the west edge at H/4 and 3H/4, two on the south edge at W/4 and 3W/4, and one
on the east edge at H/4, below the notch. VDD and VSS sit side by side at
each tap. These are the block's only supply pins, and all five of each rail
must be connected. The block's static drop is held to 1.6% of 1.2 V at the
power-virus load and 2% at the sustained load, measured from these pins. In
a hierarchy the drops add, so the chip's own drop up to the taps must be
budgeted on top.

Clocks and resets
-----------------

``clk`` (120 MHz) and ``reg_clk`` (50 MHz) are asynchronous to each other,
and each must be driven by a buffer as strong as sg13g2_buf_8. ``rst_n`` and
``reg_rst_n`` are asserted asynchronously and released inside the block, and
each must be held low for at least four cycles of the slower clock (80 ns)
while both clocks run. The specification's section on resets says what each
reset does alone.

Timing at the ports
-------------------

The port budgets are the external delays that the chip must meet, counted
from the mean clock arrival at the block's registers: 3.3 ns on the pixel
stream, 4.6 ns on the CAD stream, 4.2 ns on the results and 9 ns each way on
the register port. Outputs are specified into 20 fF. The Liberty views are
written one corner per run, from an SDC without the driving-cell lines.

Test
----

``test_mode`` high opens every clock gate and bypasses both reset
synchronizers. With ``scan_en`` high the eight chains shift at up to 25 MHz:
chains 0 to 6 on ``clk`` and chain 7 on ``reg_clk``. In functional mode
``test_mode`` and ``scan_en`` must be tied low.
