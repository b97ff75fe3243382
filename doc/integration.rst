Integration notes
=================

Savory-EDC is handed to the chip as a flat hard macro. This note gives what
the chip needs to place it, feed it, clock it, time its ports, test it and
read its views. The interface specification gives the ports and registers,
and the specification gives the function and the main sizes.

Every view comes from one routed layout. ``make handoff`` writes the views,
the power grid description and their read-back into ``build/flow/handoff/``,
and ``make handoff-package`` adds the IR drop maps and a manifest once the
sign-off run has finished and ``make ir-report`` has drawn the maps. The set
of revision 0x02 is built the same way from the database of ECO 1, with
``HANDOFF_SOURCE=eco1`` on each of these targets, into
``build/eco1/handoff/`` (the layout flow notes list the variables under
Hand-off from another database). Its manifest names the revision and says
whether its LEF is byte-identical to that of revision 0x01, in which case
the chip keeps its floorplan and routing around the block. Figures name
their run from the run table. F3 is the sign-off of the widened grid (setup
slack +0.556 ns, hold slack +0.093 ns, 100.9 mW and a worst drop of 3.48 mV
under the virus). R2, the clean rebuild of release 1.1, has exactly F3's
routed layout. R3, the clean rebuild of release 1.2, built the set of
revision 0x02 that this note describes, and its generated tables come from
R3. The ECO moved the block's figures only a little (setup slack +0.556 ns,
hold slack +0.079 ns, 101.2 mW and a worst drop of 3.49 mV under the virus
in R3), so figures of F3 in the text below hold for revision 0x02 to within
those differences. F2, the sign-off at RTL freeze, had the first, narrower
grid. The tables between the "generated" comments are written by ``make
integration-tables RUN=...`` from the hand-off folder, so a new run
refreshes them in place. The set delivered now is that of ECO 3
(``HANDOFF_SOURCE=eco3``, ``build/eco3/handoff/``, see ECO 3 below).

Revision 0x02
-------------

Revision 0x02 (release 1.2) is ECO 1 on the routed layout of revision 0x01
(release 1.1). For software, FAIL_COUNT (0x09) no longer counts result
records with no segment, a new counter NOSEG_COUNT (0x0C) counts them, and
ID reads 0x5EDC0402 (interface specification, "Registers"). For the chip,
ports, pins, outline, supply pins, clocks and modes stay as they were, and
the block LEF is byte-identical to that of revision 0x01, so the floorplan
and the routing around the block stand. In R3, 1,109 cells were added (the
new logic, its buffers and the spare cells below) and 294 removed, and
1,578 nets were routed again, all inside the block. The views
drawn from the layout (GDS, Liberty, netlists, SPEF, SDC, grid description,
IR maps) are built again from the ECO layout and must replace those of
revision 0x01.

Revision 0x03
-------------

Revision 0x03 (release 1.4) is ECO 2, a metal-only change on the filled
layout of release 1.3. For software, ERROR bit 4 (NOSEG) is set by a result
record with no segment and cleared by writing 1 or by a core reset, and ID
reads 0x5EDC0403 (interface specification, "Registers" and "Revisions").
Nothing else changes for software.

For the chip, ports, pins, outline, supply pins, clocks, modes and the LEF
stay those of release 1.3. No cell is added, removed, moved or resized: the
logic uses spare cells of clusters 5 and 6, and the NOSEG flop joins scan
chain 0, which grows from 853 to 854 flops. The base layers and their fill
stay, and six masks change against release 1.3: Via1, Metal2, Via2,
Metal3, Via3 and Metal4 (Metal2 and Metal3 with their fill in a window of
180 by 130 um over the two clusters). Cont, Metal1, Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2, the Activ fill and the prBoundary are
unchanged, which an XOR of the two GDS files per layer and datatype shows
(run K3). The manifest of the set lists the changed masks. The views drawn
from the layout (GDS, Liberty, netlists, SPEF, SDC, grid description, IR
maps) are built again from the ECO 2 layout into ``build/eco2/handoff/``
with ``HANDOFF_SOURCE=eco2`` and replace those of release 1.3. Eight spare
cells are used (a scan flop, a buffer, an and2 and an or2 of cluster 6, a
nand2, a mux2, an inverter and a nor2 of cluster 5), and 556 of 564 are
left, tie cells included (see Spare cells).

ECO 3
-----

ECO 3 (release 1.6) is a metal-only repair of revision 0x03's register
bridge on ECO 2's layout, and its layout is the one delivered. While the
register side is in reset the port takes no access, whatever ``reg_req``
does, and a request still high when the reset ends is performed once after
it (interface specification, "Register-side reset during a read or
write"). Registers, ID (0x5EDC0403), ports and result records stay as in
revision 0x03, so software can't tell ECO 3 from ECO 2 by reading the block
(specification, "ECO 3 (register bridge repair)").

For the chip, ports, pins, outline, supply pins, clocks, modes, scan chains
and the LEF stay those of release 1.4. No cell is added, removed, moved or
resized: one spare and2 of cluster 5 goes into the bridge's start logic,
and 555 of 564 spare cells are left. Against ECO 2's GDS, Via1, Metal2
(drawn and fill), Via2, Metal3 (drawn and fill), Via3 and Metal4 change,
the fill in a window of 130 by 160 um over cluster 5, and the other 36
layer and datatype pairs are unchanged (``make eco3-xor``, run R7). The
views are built from ECO 3's layout into ``build/eco3/handoff/`` with
``HANDOFF_SOURCE=eco3`` and replace those of release 1.4 and 1.5. The
layouts of ECO 2 and before keep the bridge's fault.

Outline and keep-out
--------------------

The block is a 3,152 x 1,576 um rectangle with its northeast quarter
(x above 1,576 um and y above 788 um) notched out for the camera
deserializer. The LEF gives the bounding box as ``SIZE`` and one obstruction
polygon per layer over the L only, on every layer from Metal1 to TopMetal2.
Each pin is cut out of its own layer's obstruction by that layer's minimum
spacing, so the chip's router reaches the pin from outside the block and
keeps its spacing to the block everywhere else.

Nothing of the block lies in the notch on any layer: no cell, macro, strap,
pin or wire. The chip may place the deserializer there and route through it
on any layer. Over the L the chip must not place cells or route on any layer,
TopMetal1 and TopMetal2 included, because the block's own supply straps run
there. The block holds its own fill, so the chip fills nothing over it (see
Fill). The block's rows start 10 um inside its outline, so the chip may
abut its own rows to the outline.

Pins
----

Signal pins sit on three edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pins
   * - Notch, horizontal face (y = 788 um, x from 1,576 to 3,152 um)
     - pixel stream (``pix_*``)
     - Metal2
     - 12
   * - South
     - CAD stream, register port, clocks, resets, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - Metal2
     - 164
   * - West
     - results (``res_*``)
     - Metal3
     - 66

The block routes its signals on Metal1 to Metal5. The pixel pins end exactly
on the notch face, so the deserializer's wires meet them from inside the
notch.

Supply
------

The block has its own grid. Metal1 rails run along every row, and via stacks
take them up to 18 um TopMetal1 straps (vertical) and TopMetal2 straps
(horizontal) over the whole L, in VDD and VSS pairs 24 um apart at a pitch
of 78.8 um. A further TopMetal1 pair runs along the west edge of the core,
where the west taps' stubs end. Each SRAM gets its own
grid of 1.6 um Metal5 stripes across its Metal4 supply pins, joined to
TopMetal1. The chip's ring feeds each rail at five 20 um TopMetal2 pins, with
VDD and VSS side by side: two on the west edge at H/4 and 3H/4, two on the
south edge at W/4 and 3W/4, and one on the east edge at H/4, below the notch.
These are the block's only supply pins, and all five of each rail must be
connected.

The current that the block draws per rail is its power over 1.2 V. In F3 the
power virus took 100.9 mW (84 mA) and the sustained workload 82.9 mW
(69 mA). The macros took 38.4 mW and the clock 10.8 mW of the virus figure.
These are static averages from a simulation without delays, so they leave
out glitch power and every peak within a cycle.

The grid description in the hand-off folder is read from the routed DEF by
``flow/grid_description.py`` and describes whatever grid the DEF holds.
Straps are grouped into regions of one layer, width and extent, so straps
added over part of the core later show up as a region of their own with its
extent. ``savory_edc_grid.json`` gives every region (direction, width, pitch
within a net, spacing within a pair, first centre, extent and every centre),
the via stacks with their cut arrays, the macro grids and the supply pins
with the stripes that feed them. ``savory_edc_straps.csv`` lists each stripe
with its region, and ``savory_edc_supply_pins.csv`` each supply pin, both in
um from the die's lower left corner. A chip grid script should read these
files rather than the tables below.

.. begin generated grid tables

Generated by ``make integration-tables`` (``flow/grid_description.py``) from the final DEF of R7 (sha256 2536bb0e0a94).

Straps and rails of the core (um). Pitch is centre to centre within one net, spacing is the
edge gap between the two nets within a pair, and the first centre is measured from the die's
origin.

.. list-table::
   :header-rows: 1

   * - Region
     - Layer
     - Kind
     - Width
     - Pitch
     - Spacing
     - First centre
     - VDD / VSS
     - Extent
   * - 1 to 16
     - Metal1
     - rail, horizontal
     - 0.44
     - 7.56
     - 3.34
     - y = 11.34 (VSS)
     - 253 / 255
     - 16 runs within (10.08, 11.12) to (3149, 1565.14)
   * - 32
     - TopMetal1
     - strap, vertical
     - 18
     - 47.72, 78.8
     - 6
     - x = 19.08 (VDD)
     - 21 / 20
     - (10.08, 10.71) to (1573, 1573)
   * - 33
     - TopMetal1
     - strap, vertical
     - 18
     - 78.8
     - 6
     - x = 1588 (VSS)
     - 20 / 20
     - (1579, 10.71) to (3149, 785)
   * - 36
     - TopMetal2
     - strap, horizontal
     - 18
     - 78.8
     - 6
     - y = 66.8 (VDD)
     - 10 / 9
     - (10.08, 57.8) to (3149, 785)
   * - 39
     - TopMetal2
     - strap, horizontal
     - 18
     - 78.8
     - 6
     - y = 800 (VSS)
     - 10 / 10
     - (10.08, 791) to (1573, 1573)

Macro grids: stripes over each SRAM (layer, width and pitch in um, VDD / VSS count) and the vias
inside its outline.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size
     - Stripes
     - Vias
   * - ``g_lane[0].u_bank.u_macro``
     - 512x64
     - Metal5 1.6 at 20, 9 / 10
     - Metal4-Metal5 1292, Metal5-TopMetal1 199
   * - ``g_lane[1].u_bank.u_macro``
     - 512x64
     - Metal5 1.6 at 20, 9 / 10
     - Metal4-Metal5 1292, Metal5-TopMetal1 199
   * - ``g_lane[2].u_bank.u_macro``
     - 512x64
     - Metal5 1.6 at 20, 9 / 10
     - Metal4-Metal5 1292, Metal5-TopMetal1 199
   * - ``g_lane[3].u_bank.u_macro``
     - 512x64
     - Metal5 1.6 at 20, 9 / 10
     - Metal4-Metal5 1292, Metal5-TopMetal1 199
   * - ``u_directory.u_macro``
     - 512x32
     - Metal5 1.6 at 20, 9 / 10
     - Metal4-Metal5 684, Metal5-TopMetal1 95
   * - ``u_edgebuf_0.u_macro``
     - 256x48
     - Metal5 1.6 at 20, 6 / 6
     - Metal4-Metal5 624, Metal5-TopMetal1 84
   * - ``u_edgebuf_1.u_macro``
     - 256x48
     - Metal5 1.6 at 20, 6 / 6
     - Metal4-Metal5 576, Metal5-TopMetal1 84
   * - ``u_linebuf_0.u_macro``
     - 512x32
     - Metal5 1.6 at 20, 9 / 10
     - Metal4-Metal5 684, Metal5-TopMetal1 95
   * - ``u_linebuf_1.u_macro``
     - 512x32
     - Metal5 1.6 at 20, 9 / 10
     - Metal4-Metal5 684, Metal5-TopMetal1 104
   * - ``u_linebuf_2.u_macro``
     - 512x32
     - Metal5 1.6 at 20, 9 / 10
     - Metal4-Metal5 684, Metal5-TopMetal1 95
   * - ``u_linebuf_3.u_macro``
     - 512x32
     - Metal5 1.6 at 20, 9 / 10
     - Metal4-Metal5 684, Metal5-TopMetal1 104
   * - ``u_tolerance.u_macro``
     - 256x16
     - Metal5 1.6 at 20, 6 / 6
     - Metal4-Metal5 240, Metal5-TopMetal1 36

Via stacks: cut rows x columns of each via in the stack.

.. list-table::
   :header-rows: 1

   * - Layers joined
     - Cuts
     - VDD / VSS
     - Where
   * - Metal1 to TopMetal1
     - Via1 1 x 10, Via2 1 x 10, Via3 1 x 10, Via4 1 x 10, TopVia1 1 x 10
     - 3388 / 3186
     - core
   * - Metal4 to Metal5
     - Via4 3 x 6
     - 4764 / 5264
     - macros
   * - Metal5 to TopMetal1
     - TopVia1 1 x 20
     - 762 / 804
     - core, 1493 of them over macros
   * - TopMetal1 to TopMetal2
     - TopVia2 9 x 9
     - 622 / 562
     - core, 349 of them over macros

Supply pins (um).

.. list-table::
   :header-rows: 1

   * - Net
     - Edge
     - Layer
     - Rectangle
     - Centre
   * - VDD
     - west
     - TopMetal2
     - (0, 372) to (20, 392)
     - (10, 382)
   * - VDD
     - west
     - TopMetal2
     - (0, 1160) to (20, 1180)
     - (10, 1170)
   * - VDD
     - south
     - TopMetal2
     - (766, 0) to (786, 20)
     - (776, 10)
   * - VDD
     - south
     - TopMetal2
     - (2342, 0) to (2362, 20)
     - (2352, 10)
   * - VDD
     - east
     - TopMetal2
     - (3132, 372) to (3152, 392)
     - (3142, 382)
   * - VSS
     - west
     - TopMetal2
     - (0, 396) to (20, 416)
     - (10, 406)
   * - VSS
     - west
     - TopMetal2
     - (0, 1184) to (20, 1204)
     - (10, 1194)
   * - VSS
     - south
     - TopMetal2
     - (790, 0) to (810, 20)
     - (800, 10)
   * - VSS
     - south
     - TopMetal2
     - (2366, 0) to (2386, 20)
     - (2376, 10)
   * - VSS
     - east
     - TopMetal2
     - (3132, 396) to (3152, 416)
     - (3142, 406)

.. end generated grid tables

IR drop budget
--------------

The specification allows 2% static drop per rail (24 mV of 1.2 V at the
typical corner) at 1.25 times the power-virus power. Static drop is linear in
the current, so sign-off holds the virus run itself to 1.6% (19.2 mV), and
the sustained run to 2%. The block's drop is measured from its ten supply
pins, which the analysis takes as ideal sources. In F3 the worst drop under
the virus was 2.97 mV on VDD and 3.48 mV on VSS (0.29%), and under the
sustained workload 2.46 and 2.92 mV (0.24%). The drop rises smoothly away
from the taps. The worst VDD spot lies in the upper lane strip at about
(1,126, 1,240) um, and the worst VSS spot just west of the notch corner at
(1,557, 821) um, where the notch takes away a feed from the northeast. The
first grid of F2 dropped 5.67 and 6.21 mV under the virus, most of it in
TopMetal2 on the way back from the taps, and its straps were widened from
10 to 18 um (runs G1 to G3).

In a hierarchy the drops add, so the block's share has to be agreed with the
chip. Scaled to 1.25 times the virus power, F3's worst drop is 4.3 mV
(0.36%). If the chip holds the specification's 2% at the block's cells, it
therefore has 19.7 mV (1.64%) for its own grid up to the taps. The block's own
limit alone would leave the chip nothing, so a chip that uses this block
should give it a tighter limit, for example 1%, which the measured drop
meets with room.

The hand-off folder holds the per-rail maps under the virus
(``virus_VDD.png``, ``virus_VSS.png``) and the drop of every 50 x 50 um
window (``virus_windows.csv``). The table below lists the worst windows of
each rail.

.. begin generated IR table

Generated by ``make integration-tables`` (``flow/grid_description.py``) from ``virus_windows.csv`` of R7.

The 8 windows of 1520 with the largest drop on VDD.

.. list-table::
   :header-rows: 1

   * - Window (um)
     - Instances
     - Worst VDD (mV)
     - Worst VSS (mV)
     - Power (mW)
   * - (1110.08, 1211.34) to (1160.08, 1261.34)
     - 87
     - 2.98
     - 3.23
     - 0.249
   * - (1060.08, 1211.34) to (1110.08, 1261.34)
     - 100
     - 2.97
     - 3.21
     - 0.197
   * - (1410.08, 961.34) to (1460.08, 1011.34)
     - 38
     - 2.95
     - 3.24
     - 0.237
   * - (1460.08, 961.34) to (1510.08, 1011.34)
     - 5
     - 2.95
     - 3.23
     - 0.044
   * - (1110.08, 911.34) to (1160.08, 961.34)
     - 100
     - 2.93
     - 3.06
     - 0.097
   * - (1360.08, 911.34) to (1410.08, 961.34)
     - 143
     - 2.93
     - 3.23
     - 0.130
   * - (1360.08, 961.34) to (1410.08, 1011.34)
     - 77
     - 2.92
     - 3.24
     - 0.179
   * - (1160.08, 1211.34) to (1210.08, 1261.34)
     - 59
     - 2.92
     - 3.22
     - 0.212

The 8 windows of 1520 with the largest drop on VSS.

.. list-table::
   :header-rows: 1

   * - Window (um)
     - Instances
     - Worst VDD (mV)
     - Worst VSS (mV)
     - Power (mW)
   * - (1510.08, 811.34) to (1560.08, 861.34)
     - 42
     - 2.90
     - 3.49
     - 0.253
   * - (1460.08, 811.34) to (1510.08, 861.34)
     - 63
     - 2.91
     - 3.46
     - 0.171
   * - (1410.08, 811.34) to (1460.08, 861.34)
     - 98
     - 2.92
     - 3.44
     - 0.114
   * - (1510.08, 861.34) to (1560.08, 911.34)
     - 19
     - 2.85
     - 3.39
     - 0.155
   * - (1460.08, 861.34) to (1510.08, 911.34)
     - 39
     - 2.86
     - 3.36
     - 0.154
   * - (1410.08, 861.34) to (1460.08, 911.34)
     - 47
     - 2.86
     - 3.34
     - 0.154
   * - (1510.08, 761.34) to (1560.08, 811.34)
     - 32
     - 2.80
     - 3.28
     - 0.040
   * - (1560.08, 761.34) to (1610.08, 811.34)
     - 2
     - 2.79
     - 3.28
     - 0.021

.. end generated IR table

Glitch power
~~~~~~~~~~~~

Sign-off's power comes from a simulation without delays, which counts no
glitches. Simulated with the delays of its own typical extraction over the
same window (run W2, ``make glitch-power``), the virus draws 119.88 mW,
18.6% more than the 101.10 mW of the same window without delays. Glitches
are 44.1% of all toggles, and 56.9% of the toggles in the lanes'
multipliers, whose power doubles from 5.85 to 12.06 mW. The multipliers
and the other unnamed logic of synthesis add 12.1 mW, and the flops that
capture their outputs 6.6 mW of internal power.

Under 1.25 times this power (149.85 mW) the grid solver of the what-if
gives a worst static drop of 4.47 mV on VDD and 5.08 mV on VSS (0.42%),
against 3.72 and 4.36 mV under 1.25 times sign-off's power. The VSS spot
stays west of the notch corner, and the VDD spot moves about 190 um up and
east within the same lane strip, to (1,289, 1,308) um. This is an estimate
(typical corner, nominal delays, drawn extraction without fill, SRAMs timed
only by their Liberty clock-to-output delays, and pulses between one and
two gate delays passed at full swing, so it leans high). It is the figure
the chip should plan the block's share of the drop with: 5.1 mV (0.42%) at
1.25 times the virus, well inside the 1% suggested above.

The maps, each with its source:

.. list-table::
   :header-rows: 1

   * - Map
     - Power
     - Made by
   * - ``virus_VDD.png``, ``virus_VSS.png`` (hand-off folder),
       ``doc/ir_virus_vdd.png``, ``doc/ir_virus_vss.png``
     - sign-off's virus power, without glitches, at 1.0 times
     - sign-off's own drop analysis (run R6 for the committed maps)
   * - ``doc/ir_sustained_vdd.png``, ``doc/ir_sustained_vss.png``
     - sign-off's sustained workload
     - sign-off's own drop analysis (R6)
   * - ``doc/ir_virus_vdd_f2.png``, ``doc/ir_virus_vss_f2.png``
     - sign-off's virus power on the first grid
     - sign-off's own drop analysis (F2)
   * - ``doc/ir_glitch_vdd.png``, ``doc/ir_glitch_vss.png``
     - 1.25 times the virus power with glitches (left) and 1.25 times
       sign-off's virus power (right), on one scale
     - the what-if's grid solver (W2), an estimate

Current density
---------------

Every line, via array and pin of the block's grid is held to the DC current
limits of the SG13G2 Process Specification (Rev. 1.2, section 2.15), at the
same 1.25 times the virus load as the drop. Each load in the analysis draws
a fixed current and the grid is linear, so every branch current scales with
the load. The specification's limits give under 0.01% failures after 11
years at 105 C. The block must meet them at a junction temperature of
125 C, and the kit states no temperature dependence, so we keep the 11 years
and scale the limits with Black's equation, with a current exponent of 2 and
an activation energy of 0.9 eV. That halves them (factor 0.50). A lower
activation energy would derate less (0.58 at 0.7 eV). The technology LEF's
``DCCURRENTDENSITY`` values are the same as the specification's, but the LEF
leaves out the narrow-line currents, so we take the specification.

.. list-table::
   :header-rows: 1

   * - Layer
     - Specification (105 C)
     - At 125 C
     - Example in this grid
   * - Metal1
     - 1 mA/um
     - 0.5 mA/um
     - 0.22 mA along a 0.44 um rail
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.0 mA/um
     - 1.6 mA along a 1.6 um SRAM stripe
   * - TopMetal1
     - 15 mA/um
     - 7.5 mA/um
     - 135 mA along an 18 um strap
   * - TopMetal2
     - 16 mA/um
     - 8.0 mA/um
     - 144 mA along an 18 um strap, 160 mA through a 20 um pin
   * - Via1 to Via4
     - 0.4 mA per cut
     - 0.2 mA per cut
     - 2 mA through a 10-cut level of a rail's via stack
   * - TopVia1
     - 1.4 mA per cut
     - 0.7 mA per cut
     - 14 mA through the 20 cuts from an SRAM stripe to a strap
   * - TopVia2
     - 10 mA per cut
     - 5 mA per cut
     - 405 mA through the 9 x 9 cuts where two straps cross

A line narrower than 0.36 um on Metal1 (0.3 um on Metal2 to Metal5) may
carry as much as a line of that width. Only the fingers of the cells' own
supply pins are that narrow.

The block draws 105 mA per rail at the margin load, less than one 18 um
strap may carry, so the straps and taps have a wide margin. The tight spots
are the narrow lines next to the loads. In E1 the worst is 0.49 of its limit
(0.487 in R3), on the bottom VSS stripe of bank 3 where it meets the TopMetal1 strap at
x = 800 um. That stripe collects the supply current of the bank's east end
towards the strap. Next come the Metal1 rails (0.42), the rails along the
clock buffers (0.36) and the fingers of the cells' pins (0.34). Via currents
are shared evenly over the cuts of each array. Where the analysis splits an
array into several resistors, even the largest resistor taken as a single
cut stays below 0.5 of the limit.

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst conductor
     - Current (mA)
     - Limit (mA)
     - Fraction
   * - Metal1
     - VDD rail at (2824, 363)
     - 0.091
     - 0.22
     - 0.42
   * - Metal4
     - VSS pin of bank 3 at (783, 102)
     - 0.57
     - 2.81
     - 0.20
   * - Metal5
     - VSS stripe of bank 3 at (788, 16)
     - 0.78
     - 1.60
     - 0.49
   * - TopMetal1
     - VDD strap above the south tap at (783, 20)
     - 16.8
     - 135
     - 0.12
   * - TopMetal2
     - VSS strap from the upper west tap at (37, 1194)
     - 27.0
     - 144
     - 0.19
   * - Via1 to Via3
     - VSS stack at (1509, 820), 10 cuts
     - 0.073
     - 2.0
     - 0.04
   * - Via4
     - VDD array on bank 3's pin at (778, 86), 18 cuts
     - 0.31
     - 3.6
     - 0.09
   * - TopVia1
     - VSS array at (2376, 16), 20 cuts
     - 1.29
     - 14
     - 0.09
   * - TopVia2
     - VDD array on the south tap at (776, 10), 81 cuts
     - 16.8
     - 405
     - 0.04

The chip's ring and its connection to each tap must carry the tap currents
below, given at the margin load (divide by 1.25 for the virus itself). The
west taps carry the most, 29.6 mA, which is 0.19 of a 20 um pin's limit.

.. list-table::
   :header-rows: 1

   * - Tap
     - VDD (mA)
     - VSS (mA)
   * - west, H/4
     - 29.6
     - 29.5
   * - west, 3H/4
     - 29.0
     - 29.6
   * - south, W/4
     - 16.8
     - 16.2
   * - south, 3W/4
     - 12.2
     - 13.5
   * - east, H/4
     - 17.6
     - 16.4
   * - all five
     - 105.1
     - 105.1

Fill
----

From release 1.3 the block is handed over filled, and the chip puts no fill
over the L on any layer. The keep-out under Outline and keep-out holds for
fill as for cells and wires. A chip fill step that reads the block's LEF
leaves the L alone by itself, because the LEF obstructs every layer there.
The notch is empty of fill too, and the chip fills it as its own area.

The block's fill lies in the GDS's top cell, on each layer's fill datatype
(22), and the top cell carries the L outline as its one prBoundary (189/0)
shape, which the kit's density deck takes for the block's area. Its rows
hold the kit's filler cells, mostly ``sg13g2_fill_8``, which carry Activ
and GatPoly of their own.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill
     - Kept inside the outline (um)
   * - Metal1 to Metal5
     - rectangles 1 to 5 um wide, 0.6 um from each other and from drawn
       metal, off the macros on Metal1 to Metal4
     - 0.64
   * - TopMetal1, TopMetal2
     - none (their own straps meet the rules)
     - 3.0 would apply
   * - Activ
     - 5 x 5 um squares at 0.6 um, in the macro halos, the core margin and
       the strip along the notch face, 1.1 um clear of every cell and macro
     - 2.0
   * - GatPoly
     - none beyond the filler cells' own
     - 

The metal fill keeps 0.64 um inside the outline because a chip row abutted
to the outline has rails that overhang it by 0.22 um, and MFil.c asks
0.42 um between fill and metal. A chip wire or fill shape outside the outline
therefore keeps the kit's spacing to the block's fill as long as it keeps
0.42 um from the outline, and the chip's own fill step needs no more than
that. Activ fill keeps 2.0 um, enough for the wells of a chip row abutted to
the outline (AFil.d, 1.0 um from NWell). The keep-outs are measured on the
GDS by ``make fill-checks`` (run D3).

Density over the L, from the filled GDS (run D3). The window columns give
the lowest and highest window of the kit's 800 um grid, each taken over its
part in the L.

.. list-table::
   :header-rows: 1

   * - Layer
     - Rules (global, window)
     - Global
     - Lowest window
     - Highest window
   * - Activ
     - 35 to 55%, 25 to 65%
     - 39.4%
     - 32.4%
     - 43.5%
   * - GatPoly
     - at least 15%
     - 20.2%
     - 
     - 
   * - Metal1
     - 35 to 60%, 25 to 75%
     - 47.5%
     - 45.3%
     - 49.5%
   * - Metal2
     - 35 to 60%, 25 to 75%
     - 42.3%
     - 33.6%
     - 47.7%
   * - Metal3
     - 35 to 60%, 25 to 75%
     - 43.6%
     - 39.8%
     - 47.6%
   * - Metal4
     - 35 to 60%, 25 to 75%
     - 49.1%
     - 33.2%
     - 55.8%
   * - Metal5
     - 35 to 60%, 25 to 75%
     - 52.2%
     - 41.3%
     - 54.9%
   * - TopMetal1
     - 25 to 70%
     - 45.3%
     - 
     - 
   * - TopMetal2
     - 25 to 70%
     - 43.3%
     - 
     - 

Note that the kit's deck, run on the block alone, flags every window that
overlaps the notch, since it counts the notch as empty. On the chip the
notch holds the chip's own layout and fill, so those windows are judged
there with their real content.

Fill adds capacitance to the block's nets. With the fill extracted as
grounded metal (the pessimistic case, since real fill floats), the total
net capacitance rises by 16.1% at the slow corner (runs D3 and R4). The
worst internal setup slack at the slow corner then falls from +0.556 to
+0.431 ns, on an ECO path, and the ports lose up to 0.42 ns of setup at
their budgets (results, +0.554 ns left). Hold at the ports keeps its drawn
value, and the worst internal hold falls from +0.079 to +0.057 ns at the
fast corner. The
fill keeps 2 um off seven long ECO nets driven by single-strength gates,
which would otherwise break the slew limit with the fill grounded. The
hand-off set carries the parasitics of the block as drawn and with its fill
grounded (``savory_edc_CORNER_filled.spef``). Every table of the Liberty
views is measured on both and keeps the worse value, so the views never
promise more slack than the block has, and the chip needs no margin for
fill at the block's ports. A chip that times the block flat from its
netlist should time it once with each SPEF file and keep the worse result
at every port.

Clocks
------

``clk`` (120 MHz) and ``reg_clk`` (50 MHz) are asynchronous to each other, and
every path between them is synchronized inside the block. Both pins are on
the south edge. The constraints assume that each is driven by a buffer as
strong as ``sg13g2_buf_8``. The block builds its own trees. Their insertion
delay, from the pin to the registers, is given in the Liberty models as the
clock-tree path of each clock pin. In F3 it was as follows (ns,
earliest to latest register, rising edge).

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin capacitance, slow / typ / fast (pF)
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 0.097 / 0.090 / 0.082
     - 1.172 to 1.594
     - 0.742 to 1.029
     - 0.500 to 0.713
   * - ``reg_clk``
     - 0.079 / 0.077 / 0.074
     - 0.245 to 0.252
     - 0.165 to 0.170
     - 0.120 to 0.124

The earliest ``clk`` sinks are the SRAMs, which the tree clocks up to 0.4 ns
ahead of the registers on purpose. The port budgets count from the mean
arrival at the block's registers, which the read-back measured at 1.602,
1.025 and 0.693 ns for ``clk`` and 0.328, 0.209 and 0.144 ns for ``reg_clk``
at the slow, typical and fast corners. The chip should clock its interface
registers at about the same time, so that the budgets below hold as they
stand.

In the hand-off SDC each budget counts from the clock arrival at one
register clock pin, given with ``-reference_pin``. It is the register whose
arrival lies nearest the mean, which the project's own constraints pick
once the tree is built. The pick is made afresh at each corner and falls on
a different register at each one, for both clocks, so every mode has one
file per corner and the header of each file names its two registers. In
F3's layout the ``clk`` register of the slow corner (a tolerance check
register) is the mean there, but the fast corner's (an extractor register)
arrives 44 ps after the slow corner's mean. A file therefore holds only at
its own corner.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the host side of the register
bridge. Both are low active, asserted asynchronously and released through a
synchronizer inside the block, so the chip may drive them from any source.
Each must be held low for at least four cycles of the slower clock (80 ns),
and both clocks must run while it is low. The constraints give each reset pin
a bound of one core period (8.333 ns) from the pin into the block, and no
removal check. A core reset clears every core register but leaves the SRAM
contents undefined, so the CAD tables must be loaded again after it. The
specification's section on resets says what each reset does alone, and what
happens to a register access that a reset cuts.

Port budgets
------------

A port budget is the part of a clock period that the chip may use outside
the block, counted from the mean clock arrival at the block's registers. For
an input, the chip must deliver the signal no later than the budget after
that clock edge, and must hold it until the edge (a minimum external delay
of zero). For an output, the block's signal is valid a full period less the
budget after that edge, and the chip's path from the pin to its capturing
register may take the budget. An output does not change before that edge (a
minimum external delay of zero), and the chip must meet its own hold time
from there. Every stream input is registered before use and every ready or
valid output comes from a register.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget
   * - Pixel stream
     - ``pix_valid``, ``pix_data``, ``pix_sol``, ``pix_sof`` in; ``pix_ready`` out
     - ``clk``
     - 3.3 ns
   * - CAD stream
     - ``cad_valid``, ``cad_data``, ``cad_last`` in; ``cad_ready`` out
     - ``clk``
     - 4.6 ns
   * - Results
     - ``res_ready`` in; ``res_valid``, ``res_data`` out
     - ``clk``
     - 4.2 ns
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in; ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 9 ns each way
   * - Scan chains 0 to 6, test controls
     - ``scan_in[6:0]``, ``test_mode``, ``scan_en`` in; ``scan_out[6:0]`` out
     - ``clk``
     - half the period
   * - Scan chain 7
     - ``scan_in[7]`` in; ``scan_out[7]`` out
     - ``reg_clk``
     - half the period

Inputs are timed with an ``sg13g2_buf_2`` driver and outputs into 20 fF. The
pixel budget is the tightest because the deserializer sits next door. The CAD
stream comes from the host's DMA across the die, hence its larger budget.

The Liberty views are characterized from the routed netlist with its SPEF,
so they carry the input nets' wire delay, the slew that a driver gives on
them and the clock tree's latency, in tables over the clock's and the
data's transition and over the output load. Each corner has a max view
(setup, late) and a min view (hold, early), to be read with
``read_liberty -max`` and ``read_liberty -min``. Every table is measured on
the parasitics of the block as drawn and on those with its own fill
grounded (see Fill), and keeps the worse of the two.

The read-back times every port through the views with these budgets, and
compares its slack with that of the netlist with its SPEF under the
project's constraints. A view may be pessimistic at a port, but it must
never be more than 20 ps optimistic there, for setup or for hold, at any
corner. ``make model-compare`` holds the views to the same bar over the
range of their tables (see Views). No margin for the views needs to be
kept at the block's ports. At these budgets the views are pessimistic by
up to 27 ps of hold and 23 ps of output delay, since they also bound the
block under ideal ramps. The table below gives the slack per interface
through the views and, in parentheses, through the netlist.

.. begin generated read-back table

Generated by ``make integration-tables`` (``flow/grid_description.py``) from ``readback.txt`` of R7: READBACK PASS: 301 passed, 0 failed.

Port slack in ns through the Liberty model at the budgets, setup / hold, with the netlist's own
figures from its SPEF in parentheses.

.. list-table::
   :header-rows: 1

   * - Interface
     - Direction
     - Budget (ns)
     - slow
     - typ
     - fast
   * - pixel
     - input
     - 3.3 on ``clk``
     - +3.003 / +0.239 (+3.089 / +0.376)
     - +3.702 / +0.120 (+3.753 / +0.205)
     - +4.099 / +0.055 (+4.130 / +0.114)
   * - pixel
     - output
     - 3.3 on ``clk``
     - +2.066 / +1.829 (+2.473 / +1.829)
     - +3.193 / +1.018 (+3.437 / +1.018)
     - +3.836 / +0.603 (+3.983 / +0.603)
   * - cad
     - input
     - 4.6 on ``clk``
     - +1.280 / +0.294 (+1.322 / +0.423)
     - +2.120 / +0.148 (+2.145 / +0.238)
     - +2.591 / +0.072 (+2.604 / +0.131)
   * - cad
     - output
     - 4.6 on ``clk``
     - +1.331 / +1.482 (+1.636 / +1.482)
     - +2.166 / +0.869 (+2.348 / +0.869)
     - +2.647 / +0.541 (+2.759 / +0.541)
   * - result
     - input
     - 4.2 on ``clk``
     - +0.667 / +0.573 (+0.970 / +0.716)
     - +2.002 / +0.302 (+2.096 / +0.397)
     - +2.718 / +0.165 (+2.745 / +0.230)
   * - result
     - output
     - 4.2 on ``clk``
     - +1.801 / +0.818 (+2.031 / +0.818)
     - +2.650 / +0.475 (+2.794 / +0.475)
     - +3.137 / +0.286 (+3.231 / +0.286)
   * - register
     - input
     - 9 on ``reg_clk``
     - +7.739 / +0.438 (+7.884 / +0.468)
     - +8.818 / +0.245 (+8.898 / +0.268)
     - +9.393 / +0.147 (+9.439 / +0.160)
   * - register
     - output
     - 9 on ``reg_clk``
     - +9.335 / +0.521 (+9.438 / +0.521)
     - +9.754 / +0.300 (+9.818 / +0.300)
     - +9.994 / +0.180 (+10.033 / +0.180)
   * - scan
     - input
     - 4.1665 on ``clk``
     - +2.091 / +0.278 (+2.269 / +0.397)
     - +2.836 / +0.132 (+2.955 / +0.213)
     - +3.265 / +0.052 (+3.331 / +0.106)
   * - scan
     - output
     - 4.1665 on ``clk``
     - +1.305 / +0.821 (+1.810 / +0.821)
     - +2.343 / +0.459 (+2.647 / +0.459)
     - +2.936 / +0.269 (+3.124 / +0.269)
   * - register scan
     - input
     - 10 on ``reg_clk``
     - +8.320 / +0.649 (+8.405 / +0.673)
     - +8.769 / +0.356 (+8.815 / +0.374)
     - +9.010 / +0.198 (+9.035 / +0.211)
   * - register scan
     - output
     - 10 on ``reg_clk``
     - +8.247 / +0.804 (+8.400 / +0.804)
     - +8.706 / +0.463 (+8.797 / +0.463)
     - +8.964 / +0.277 (+9.018 / +0.277)

Notes of the read-back:

- netlist: 242 ports, 12 macros, DEF: 98604 physical-only cells not in the netlist
- slow: 415 drivers without parasitics drive nets with no load and no wire: spare_0_sg13g2_and2_1/X (none), spare_0_sg13g2_buf_1/X (none), spare_0_sg13g2_inv_1/Y (none), spare_0_sg13g2_mux2_1/X (none) and more
- slow func: largest hand-off difference per interface in ps: pixel inputs 0.0 (pix_valid), pixel outputs 0.0 (pix_ready), cad inputs 0.0 (cad_valid), cad outputs 0.0 (cad_ready), result inputs 0.0 (res_ready), result outputs 0.0 (res_valid), register inputs 0.0 (reg_we), register outputs 0.0 (reg_rdata[9]), scan inputs 0.0 (scan_in[6]), scan outputs 0.0 (scan_out[6]), register_scan inputs 0.0 (scan_in[7]), register_scan outputs 0.0 (scan_out[7])
- slow shift: largest hand-off difference per interface in ps: pixel inputs 0.0 (pix_valid), pixel outputs 0.0 (pix_ready), cad inputs 0.0 (cad_valid), cad outputs 0.0 (cad_ready), result inputs 0.0 (res_ready), result outputs 0.0 (res_valid), register inputs 0.0 (reg_we), register outputs 0.0 (reg_rdata[9]), scan inputs 0.0 (scan_in[6]), scan outputs 0.0 (scan_out[6]), register_scan inputs 0.0 (scan_in[7]), register_scan outputs 0.0 (scan_out[7])
- slow: register clock arrival (early, mean, late) clk 1.527 / 1.607 / 1.688 ns of 8.333 ns, reg_clk 0.312 / 0.328 / 0.345 ns of 20 ns
- slow shift: register clock arrival (early, mean, late) clk 1.527 / 1.607 / 1.688 ns of 40 ns, reg_clk 0.312 / 0.328 / 0.345 ns of 40 ns
- typ: 415 drivers without parasitics drive nets with no load and no wire: spare_0_sg13g2_and2_1/X (none), spare_0_sg13g2_buf_1/X (none), spare_0_sg13g2_inv_1/Y (none), spare_0_sg13g2_mux2_1/X (none) and more
- typ func: largest hand-off difference per interface in ps: pixel inputs 0.0 (pix_valid), pixel outputs 0.0 (pix_ready), cad inputs 0.0 (cad_valid), cad outputs 0.0 (cad_ready), result inputs 0.0 (res_ready), result outputs 0.0 (res_valid), register inputs 0.0 (reg_we), register outputs 0.0 (reg_rdata[9]), scan inputs 0.0 (scan_in[6]), scan outputs 0.0 (scan_out[6]), register_scan inputs 0.0 (scan_in[7]), register_scan outputs 0.0 (scan_out[7])
- typ shift: largest hand-off difference per interface in ps: pixel inputs 0.0 (pix_valid), pixel outputs 0.0 (pix_ready), cad inputs 0.0 (cad_valid), cad outputs 0.0 (cad_ready), result inputs 0.0 (res_ready), result outputs 0.0 (res_valid), register inputs 0.0 (reg_we), register outputs 0.0 (reg_rdata[9]), scan inputs 0.0 (scan_in[6]), scan outputs 0.0 (scan_out[6]), register_scan inputs 0.0 (scan_in[7]), register_scan outputs 0.0 (scan_out[7])
- typ: register clock arrival (early, mean, late) clk 0.977 / 1.028 / 1.080 ns of 8.333 ns, reg_clk 0.199 / 0.210 / 0.220 ns of 20 ns
- typ shift: register clock arrival (early, mean, late) clk 0.977 / 1.028 / 1.080 ns of 40 ns, reg_clk 0.199 / 0.210 / 0.220 ns of 40 ns
- fast: 415 drivers without parasitics drive nets with no load and no wire: spare_0_sg13g2_and2_1/X (none), spare_0_sg13g2_buf_1/X (none), spare_0_sg13g2_inv_1/Y (none), spare_0_sg13g2_mux2_1/X (none) and more
- fast func: largest hand-off difference per interface in ps: pixel inputs 0.0 (pix_valid), pixel outputs 0.0 (pix_ready), cad inputs 0.0 (cad_valid), cad outputs 0.0 (cad_ready), result inputs 0.0 (res_ready), result outputs 0.0 (res_valid), register inputs 0.0 (reg_we), register outputs 0.0 (reg_rdata[9]), scan inputs 0.0 (scan_in[6]), scan outputs 0.0 (scan_out[6]), register_scan inputs 0.0 (scan_in[7]), register_scan outputs 0.0 (scan_out[7])
- fast shift: largest hand-off difference per interface in ps: pixel inputs 0.0 (pix_valid), pixel outputs 0.0 (pix_ready), cad inputs 0.0 (cad_valid), cad outputs 0.0 (cad_ready), result inputs 0.0 (res_ready), result outputs 0.0 (res_valid), register inputs 0.0 (reg_we), register outputs 0.0 (reg_rdata[9]), scan inputs 0.0 (scan_in[6]), scan outputs 0.0 (scan_out[6]), register_scan inputs 0.0 (scan_in[7]), register_scan outputs 0.0 (scan_out[7])
- fast: register clock arrival (early, mean, late) clk 0.660 / 0.695 / 0.729 ns of 8.333 ns, reg_clk 0.137 / 0.144 / 0.151 ns of 20 ns
- fast shift: register clock arrival (early, mean, late) clk 0.660 / 0.695 / 0.729 ns of 40 ns, reg_clk 0.137 / 0.144 / 0.151 ns of 40 ns

.. end generated read-back table

Test mode and scan
------------------

``test_mode`` high opens every clock gate and bypasses both reset
synchronizers. With ``scan_en`` high the flops shift. In functional mode
``test_mode`` and ``scan_en`` must be tied low, since the functional
constraints hold them there, and ``scan_in`` may take any value.

The 5,853 flops of revision 0x02 (5,820 in revision 0x01) form eight
chains, each on one clock. Both clocks must run
at the shift rate of at most 25 MHz (40 ns), which the shift-mode
constraints in the hand-off folder time. ``scan_en`` is distributed by a
buffer tree of four levels inside the block.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0
     - ``clk``
     - 853 (820 in revision 0x01, which ECO 1 extended by its 33 new flops)
   * - 1 to 6
     - ``clk``
     - 819 or 820 each (2, 4 and 6 have 820)
   * - 7
     - ``reg_clk``
     - 83

These are the lengths that the scan check shifted through, F3 for
revision 0x01 and K1 for revision 0x02 (``make check-scan``, ``make
eco-checks``). In revision 0x02 a pattern takes 853 shift cycles, 34.1 us
at 25 MHz, and the shorter chains need padding in front of their data to
line up with chain 0 (770 cycles for chain 7). The hand-off set holds the
chain file (``savory_edc_scan_chains.txt``), checked against the netlist.
The 47 spare flops are in no chain (see Spare cells). In R3 the shift mode
had 2.6 ns of setup slack at the slow corner (3.0 ns in F3).

Spare cells
-----------

Revision 0x02 carries spare cells for metal-only fixes after first silicon,
about one per hundred placed logic cells. They stand in clusters spread
over the standard-cell area in proportion to the logic around them (8 x 4
regions of 391 x 388 um, none in the notch). Each cluster holds one each of
NAND2, NOR2, AND2, OR2, INV, BUF, MUX2 and XOR2 (``sg13g2_*_1``), one scan
flop (``sg13g2_sdfrbpq_1``) and three tie-low cells that hold all its
inputs. Outputs are open. A cell is named ``spare_<cluster>_<master>``, the
ties ``spare_<cluster>_tie_<n>``. The gates and ties are ``dont_touch``, the
flops are not, so that a fix can take them without the tree builder
stopping. The spare flops' clock pins are tied low, so they are not on the
clock tree and not in any scan chain. A fix that uses one connects its
clock to the nearest leaf of its domain's tree, whose leaf nets hold up to
eight loads.

The hand-off set lists every spare cell with its master and place
(``savory_edc_spares.txt``), and ``make spare-table`` writes the clusters
below from it.

.. begin generated spare table

Generated by ``make spare-table`` (``flow/spare_table.py``) from the spare list of R7.

Spare cells of R7: 555 cells in 47 clusters (46 sg13g2_nand2_1, 46 sg13g2_nor2_1, 45 sg13g2_and2_1, 46 sg13g2_or2_1, 46 sg13g2_inv_1, 46 sg13g2_buf_1, 46 sg13g2_mux2_1, 47 sg13g2_xor2_1, 46 sg13g2_sdfrbpq_1, 141 sg13g2_tielo).

.. list-table::
   :header-rows: 1

   * - Cluster
     - Centre x (um)
     - Centre y (um)
     - Cells
   * - ``spare_0_``
     - 1231
     - 977
     - 12
   * - ``spare_1_``
     - 1325
     - 992
     - 12
   * - ``spare_2_``
     - 1424
     - 895
     - 12
   * - ``spare_3_``
     - 1222
     - 222
     - 12
   * - ``spare_4_``
     - 1315
     - 245
     - 12
   * - ``spare_5_``
     - 1408
     - 172
     - 7
   * - ``spare_6_``
     - 1515
     - 171
     - 8
   * - ``spare_7_``
     - 1329
     - 449
     - 12
   * - ``spare_8_``
     - 1750
     - 363
     - 12
   * - ``spare_9_``
     - 1761
     - 419
     - 12
   * - ``spare_10_``
     - 2234
     - 346
     - 12
   * - ``spare_11_``
     - 2851
     - 481
     - 12
   * - ``spare_12_``
     - 2845
     - 314
     - 12
   * - ``spare_13_``
     - 279
     - 1122
     - 12
   * - ``spare_14_``
     - 629
     - 1131
     - 12
   * - ``spare_15_``
     - 265
     - 324
     - 12
   * - ``spare_16_``
     - 365
     - 329
     - 12
   * - ``spare_17_``
     - 875
     - 576
     - 12
   * - ``spare_18_``
     - 975
     - 585
     - 12
   * - ``spare_19_``
     - 1085
     - 551
     - 12
   * - ``spare_20_``
     - 2076
     - 636
     - 12
   * - ``spare_21_``
     - 2271
     - 493
     - 12
   * - ``spare_22_``
     - 896
     - 1100
     - 12
   * - ``spare_23_``
     - 1124
     - 914
     - 12
   * - ``spare_24_``
     - 2439
     - 466
     - 12
   * - ``spare_25_``
     - 2620
     - 467
     - 12
   * - ``spare_26_``
     - 2416
     - 326
     - 12
   * - ``spare_27_``
     - 2527
     - 333
     - 12
   * - ``spare_28_``
     - 2655
     - 322
     - 12
   * - ``spare_29_``
     - 840
     - 310
     - 12
   * - ``spare_30_``
     - 926
     - 264
     - 12
   * - ``spare_31_``
     - 1026
     - 238
     - 12
   * - ``spare_32_``
     - 1131
     - 251
     - 12
   * - ``spare_33_``
     - 832
     - 1270
     - 12
   * - ``spare_34_``
     - 909
     - 1346
     - 12
   * - ``spare_35_``
     - 1025
     - 1372
     - 12
   * - ``spare_36_``
     - 1138
     - 1331
     - 12
   * - ``spare_37_``
     - 441
     - 328
     - 12
   * - ``spare_38_``
     - 610
     - 315
     - 12
   * - ``spare_39_``
     - 755
     - 326
     - 12
   * - ``spare_40_``
     - 469
     - 1253
     - 12
   * - ``spare_41_``
     - 730
     - 1240
     - 12
   * - ``spare_42_``
     - 1289
     - 1280
     - 12
   * - ``spare_43_``
     - 289
     - 452
     - 12
   * - ``spare_44_``
     - 586
     - 435
     - 12
   * - ``spare_45_``
     - 253
     - 1253
     - 12
   * - ``spare_46_``
     - 361
     - 1250
     - 12

.. end generated spare table

Memory BIST
-----------

The BIST runs a March C- test over every SRAM at once through the macros'
BIST ports. The host starts it through the register port by writing 3
(BIST) to CTRL.MODE (address 0x01). If the block is inspecting, the
pipeline drains first and every accepted point leaves as a result. Entering
BIST clears LOADED, since the march overwrites every macro.

The march takes about 47 us at 120 MHz. In F3's netlist check
(``make check-bist``), STATUS reported BIST_DONE 47.9 us into the run, which
includes about 1 us of reset and register accesses. The host polls STATUS
(address 0x02) until BIST_DONE (bit 4) is set. BIST_PASS (bit 5) is then 1
when no macro failed. BIST_FAIL (address 0x05) has one bit per macro.

.. list-table::
   :header-rows: 1

   * - BIST_FAIL bits
     - Macros
   * - 0 to 3
     - line buffers 0 to 3
   * - 4, 5
     - edge queue macros 0 and 1
   * - 6
     - bin directory
   * - 7 to 10
     - segment banks 0 to 3
   * - 11
     - tolerance table

For example, STATUS reads 0x73 after a clean march (mode 3, BIST_DONE,
BIST_PASS, EMPTY), and BIST_FAIL 0x800 says that the tolerance table failed.
After a march the CAD tables must be loaded again before inspection, and an
inspect request before that is refused with ERROR.MODE.

Views
-----

.. list-table::
   :header-rows: 1

   * - File in the hand-off folder
     - Contents
   * - ``savory_edc.gds``
     - layout with the SRAM macros merged, pin shapes on datatype 2 and
       labels on datatype 25 of their metal
   * - ``savory_edc.lef``
     - abstract with the L-shaped obstructions, signal pins and supply pins
   * - ``savory_edc.v``
     - gate netlist without physical-only cells (fill and antenna diodes)
       and without supply pins, for timing and simulation
   * - ``savory_edc_physical.v``
     - netlist for LVS with every instance of the GDS, fill and antenna
       diodes included, and ``VDD`` and ``VSS`` as ports and on every supply
       pin
   * - ``savory_edc_func_slow.sdc``, ``_func_typ.sdc``, ``_func_fast.sdc``
     - constraints of the functional mode in plain SDC, one file per corner
   * - ``savory_edc_shift_slow.sdc``, ``_shift_typ.sdc``, ``_shift_fast.sdc``
     - constraints of the scan shift mode in plain SDC, one file per corner
   * - ``savory_edc_slow_max.lib``, ``_slow_min.lib`` and so on for
       ``typ`` and ``fast``
     - Liberty views of the functional mode, max (setup) and min (hold),
       with ``VDD`` and ``VSS`` as ``pg_pin`` groups
   * - ``savory_edc_slow_shift_max.lib``, ``_slow_shift_min.lib`` and so
       on for ``typ`` and ``fast``
     - Liberty views of the scan shift mode, in the same form
   * - ``savory_edc_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics extracted with the kit's rules, capacitance scaled by
       1.12, 1.0 and 0.88
   * - ``savory_edc_slow_filled.spef``, ``_typ_filled.spef``,
       ``_fast_filled.spef``
     - the same with the block's own fill extracted as grounded metal
   * - ``savory_edc_grid.json``, ``_straps.csv``, ``_supply_pins.csv``
     - power grid description
   * - ``savory_edc_scan_chains.txt``
     - the eight scan chains as stitched: chain, clock, length and the flops
       of each
   * - ``virus_VDD.png``, ``virus_VSS.png``, ``virus_windows.csv``
     - IR drop maps and window table under the power virus
   * - ``readback.txt``
     - the read-back of the views
   * - ``MANIFEST.txt``
     - commit and state of the tree, the source DEF and the revision, whether
       the LEF is byte-identical to that of revision 0x01, the sign-off run
       and its verdict, and every file with its sha256 and a line on what it
       is

The corners are the kit's slow (1.08 V, 125 C), typical (1.2 V, 25 C) and
fast (1.32 V, -40 C for the cells, -55 C for the SRAMs) corners. Sign-off
reads the same corners with 5% on-chip variation, and the Liberty views
carry that derate inside their tables. There is a pair of views for each
mode, the functional one and the scan shift one, and each pair is written
in a session of its own per corner. The shift views hold ``test_mode`` and
``scan_en`` at 1, as the shift constraints do, and the chip reads them with
its own shift constraints to time the scan ports at 25 MHz. No view has an
arc for the resets (``rst_n``, ``reg_rst_n``), which the constraints bound
inside the block with no hold check, nor for ``test_mode`` and ``scan_en``,
which case analysis holds. Each view's header names its mode and lists these
ports.

The shift views time the same ports as the functional ones. The tables
count from the ideal clock edge, so the 40 ns period and the 20 ns budgets
of the shift mode do not enter them, and the kit's scan flops keep their
data checks when ``scan_en`` is high. On the release layout the tables of
the two modes differ by at most 0.3 ps (run V3). A chip that times the shift
mode must still read the shift views, since only they are checked against
the netlist in that mode.

Some things a chip flow will meet when it reads these views:

- The SDC files are plain SDC and read no other file. Their reference pins
  lie inside the block, so they time the block from its netlist and SPEF.
  A chip that times the block through its Liberty model uses the model's
  own clock paths instead, and keeps only the budgets.
- Each SDC file belongs to one corner (see Port budgets). Read at another
  corner, its budgets count from a register up to 44 ps off that corner's
  mean.
- The Liberty views' tables are measured on the routed netlist with ideal
  ramps at the ports, and then moved toward the constraints' drivers
  (``sg13g2_buf_2`` on the data inputs, ``sg13g2_buf_8`` on the clocks) and
  load (20 fF) only where that makes them more pessimistic. They bound the
  block both with ideal ramps and with those drivers, and at the drivers
  they read up to 27 ps more hold, 18 ps more setup and 23 ps more
  clock-to-output delay than the netlist. The range over which they were
  compared with the netlist is given below. A clock slower than 0.32 ns, an
  input slower than 0.64 ns or a load above 0.12 pF lies outside the tables,
  and the views' ``max_transition`` and ``max_capacitance`` say so.
- The timing netlist leaves out the antenna diodes, so the SPEF names them
  and a reader warns about cells that it can't find. The chip's LVS must
  use ``savory_edc_physical.v``, which holds them.
- Eight tie cells (``sg13g2_tielo``) drive nets that have no load and no
  wire, so the SPEF has nothing for them and a reader counts them as
  unannotated. They once tied the scan outputs low through a buffer each,
  before the chains were stitched. They are placed and powered, and they are
  in both netlists, so LVS matches them.

Read-back
---------

``make handoff`` reads every view back once in an open tool. KLayout reads
the LEF and the GDS, and OpenSTA reads the SPEF onto the netlist and each
Liberty model on its own. The read-back holds the LEF's pins to the
netlist's ports in name and direction, its size to the die and its
obstructions to the L. It holds the GDS to one top cell with the die's
bounding box, an empty notch, every SRAM of the netlist with its full
layout, and a label for every port. It requires every loaded net of the
netlist to be annotated from the SPEF, and the Liberty pins to equal the
ports, with ``VDD`` and ``VSS`` as ``pg_pin`` groups. A corner's model may
be one file or a pair, ``savory_edc_CORNER_max.lib`` for setup and
``savory_edc_CORNER_min.lib`` for hold. The shift views
(``savory_edc_CORNER_shift_max.lib`` and ``_shift_min.lib``) are read the
same way, against the budgets of the shift mode's session.

The constraints are read twice at each corner and in each mode. The first
session reads the project's own constraints, with the sign-off helper, onto
the netlist and its SPEF. The second is a fresh session that reads only the
hand-off folder's netlist, SPEF and SDC and the kit's libraries. It runs
under ``strace``, and fails if it opens any other file, sources a file or
finds the helper loaded. Both sessions write their constraints back with
``write_sdc``, and the two files must be equal. The setup and hold slack at
every port, through the worst path from each input and to each output, must
agree within 1 ps. The read-back also fails a hand-off SDC whose text holds
``source``, a Tcl variable, an expression or any command that is not SDC.
The slack of every port in each session and through the model is written
to ``build/flow/final/readback/ports.csv``.

``make handoff`` copies the report into the hand-off folder only when every
check passed. ``make handoff-selftest`` damages a copy of the views and
shows the read-back failing on a LEF without one pin, a GDS with a square in
the notch, a SPEF without one loaded net, a functional SDC that sources the
helper and gives one input 2 ps more budget, a Liberty model with 8 ns of
setup on one input, and a model that is 50 ps optimistic at the setup of one
output. The damaged model is a max/min
pair with ``pg_pin`` supplies, so the same run shows such a pair read and
its supplies passed. Every line that a damage fails must have passed on the
undamaged views. The self-test also shows the grid description listing
three pairs of straps added over part of the core as a region of their own.

On the release layout the hand-off SDCs give exactly the slack of the
project's constraints at every port, at all three corners and in both
modes, and the two sessions write back the same 2,120 constraint lines. The
LEF, GDS and SPEF checks pass. No port reads more than 1 ps above the
netlist through the views, at any corner, as drawn or filled. The largest
pessimism comes from the fill bound: 198 ps of setup at ``pix_ready`` for
the block as drawn, at the slow corner (run V2). The shift views read no port
more than 1 ps above the netlist in the shift mode either, and through them
the scan inputs keep at least 84 ps of hold slack at the fast corner, where
the netlist has 106 ps (run V3).

``make model-compare`` holds the views to the netlist with its SPEF over
the range of the views' own tables. Each point times the netlist with the
mode's constraints and the view with the same port settings:

.. list-table::
   :header-rows: 1

   * - Ports
     - Points
   * - clocks (``clk``, ``reg_clk``)
     - 0.030 ns ramp, the constraints' driver, 0.320 ns ramp
   * - other inputs
     - 0.020 ns ramp, the constraints' driver, 0.640 ns ramp
   * - outputs
     - 0.002, 0.020 (the constraints' load) and 0.120 pF, and 0.005 and
       0.08 pF with the constraints' drivers

Every clock point is combined with every input point and every load, in
both modes, at the three corners, as drawn and with the fill grounded. The
bar is 20 ps optimistic for setup, for hold and for the clock-to-output
delays. On ECO 3's set (run R7) the largest errors, model minus netlist,
are +5 ps of hold at ``reg_addr[2]`` (functional mode, slow corner, as
drawn, clock 0.320 ns ramp), +0 ps of setup at ``scan_in[2]`` (functional,
fast, inputs 0.640 ns ramp), +0 ps of late clock-to-output delay and +1 ps
of early delay at ``res_data[21]`` (functional, fast, 0.080 pF). Before the
views were reshaped, 52 points of this range missed the bar by up to 22 ps,
all at ideal ramps, because the single shift toward the drivers had lowered
every late delay and the clock's share of every hold check (run V4). Slews
between the table points and other driving cells were not compared. The
self-test lowers one setup entry that only the largest clock and input slew
read, and sees the compare fail there alone.

The physical netlist is held to the GDS by its own check (``make
physical-netlist``): the same masters with the same number of instances in
the GDS's top cell and in the netlist, every component of the routed DEF as
an instance of the same master, spare cells included, and every supply pin
of every instance on ``VDD`` or ``VSS``. ``make physical-netlist-selftest``
shows it failing on a netlist with one antenna diode left out and on one
with a filler renamed.

LVS
---

The chip's LVS reads the block's GDS and ``savory_edc_physical.v``. ``make
lvs-physical`` runs the kit's own KLayout LVS deck, in deep mode with the
switches that the kit's run script gives it, on the hand-off GDS against
that netlist. The netlist is written as SPICE by ``flow/lvs_netlist.py``,
which includes the kit's standard-cell CDL and takes each cell's pin order
from it. Filler, decap, tap, tie, antenna and spare cells are in it as they
are in the GDS, and the outputs of unused spare cells get nets of their own.
The report and the deck's LVS database are in the work folder under
``lvs/``.

The SRAM macros are compared at their pins as black boxes. The kit's own
macro GDS and CDL do not match in this deck (the 256x16 macro alone fails
in 20 seconds, on a resistor of its delay cell and an open pin of one of
its flops), so a full compare fails inside the macro whatever the block
does. The chip's LVS must treat the macros as trusted hard IP in the same
way. Cells without devices (the router's vias and the kit's fill cells) are
flattened into their parents after extraction, since the deck's own purge
takes hours on some 500,000 of them. This uses an internal hook of KLayout
0.30 (``flow/lvs.lvs``), and the run stops with an error on a KLayout that
lacks it.

The metal and Activ fill of the GDS is merged into the drawn layers by the
deck, so each fill shape becomes a net of its own. These nets touch no
device and no wire, and the deck drops them with the other floating nets
before it compares. A one-off geometric probe found no fill shape of
Metal1 to Metal5 touching drawn metal or a via of its layer, and no Activ
fill in NWell, under pSD, or touching GatPoly or Cont, so the fill forms no
tap or device.

On ECO 3's GDS (run R7) the deck reports that the netlists match:

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout
     - Netlist
   * - nets of the top cell
     - 43,639
     - 43,639
   * - devices, flattened, SRAMs excluded
     - 454,664
     - 454,664
   * - instances compared (fill cells flattened)
     - 42,995
     - 42,995
   * - unmatched nets, devices, pins or instances
     - 0
     - 0

The run took 12 minutes in R7 (27 minutes in R6) on about one core and
2.9 GB. ``make
lvs-physical-selftest`` sees it fail, on the deck's own verdict, on a
netlist with the A_N and B nets of one ``sg13g2_nand2b_1`` swapped and on
one with one ``sg13g2_xor2_1`` left out, and sees a run cut short by the
time-out fail as well.

Not read back: the GDS against the LEF shape by shape, the SRAM macros'
transistors against their own netlists, and the IR maps, which are copied
from their own report.
