L2: detailed routing: pins on the notch face and the east supply tap
====================================================================

First detailed route (netlist 67a4cf34): 25 violations left after 5 rounds. ::

  Violations left: 24 Short on Metal2, 1 Port Not Drawn on TopMetal2.
  [WARNING DRT-9950] 12 violations lie between ports or fixed metal and a notch
  of the die, which counts as an obstruction (first: pix_data[0]).
  [WARNING DRT-9952] 1 violation(s) show only when the ports are taken away (first: net VDD).

Cause 1. The polygon floorplan puts an obstruction over the notch on every
layer, and the 12 pix_* pins on Metal2 end exactly on the notch face. The
router counts the touch as a short (bbox 774.999 to 775.001 um). A scratch
route with every notch obstruction removed had no shorts on the pins, but a
clock net then ran into the notch (2 Outside Die markers on Metal4 and Metal5),
so the obstruction is needed.

Fix 1. footprint.tcl removes the floorplan's notch obstructions on the routing
layers and puts its own one minimum spacing back from the notch face (0.18 um
on Metal1, 0.21 um on Metal2 to Metal5, 1.64 and 2.0 um on TopMetal1 and
TopMetal2). The gap is too narrow for a wire.

Cause 2. The east VDD tap is a 20 x 20 um pin, but the TopMetal2 strap it
sits on is 10 um wide and ends 7 um from the die edge, so the stub drawn from
the strap's end covered only part of the pin.

Fix 2. supply_taps.tcl draws the east and west stubs over the whole pin,
starting at least a pin's width inside the edge.
::

  run                     violations   kind
  first                        25      24 Metal2 shorts, 1 port not drawn
  east stub fixed              12      12 Metal2 shorts (pix_*)
  notch obstruction set back    0      -

Antennas were clean in all three (ANT-0001/0002: 0).
