Runs
====

One row per run that decided something. Each has a record in this folder
under its name. Slacks are at the slow corner for setup and the worst
corner for hold, in the functional mode, in ns. Area is the standard-cell
area without fill, and utilization is over the L-shaped core with the
macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL at
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area, utilization
   * - S1
     - ``d029849``
     - synthesis (LANES 4 and 3)
     - +0.11 (estimate)
     - 0
     - not timed
     - none
     - none
     - 35,169 cells, 0.561 mm2
   * - P1
     - before ``806d0b1``
     - global placement
     - -0.597
     - -5.377
     - -0.49 (no tree)
     - 0.099 (placer)
     - none
     - 0.681 mm2, 52.8%
   * - B1
     - before ``806d0b1``
     - RTL simulation
     - none
     - none
     - none
     - none
     - none
     - 10 of 12 runs failed, then 12 passed
   * - M1
     - before ``f3a2c03``
     - mutation runs
     - none
     - none
     - none
     - none
     - none
     - 24, 25, then 26 of 30
   * - M2
     - ``f3a2c03``
     - mutation runs, SRAM models
     - none
     - none
     - none
     - none
     - none
     - 26 then 29 of 30, control 18 then 20 of 20
   * - L1 to L5
     - netlists of the day
     - clock tree and routing trials
     - see records
     - see records
     - see records
     - not recorded
     - 0
     - see records
   * - L6
     - ``f3a2c03``
     - GDS, 3,100 x 1,550 um
     - +0.397
     - 0
     - +0.096
     - 0
     - 0 (router)
     - 0.716 mm2, 53.8%
   * - F1
     - before ``f3a2c03``
     - full sign-off, 3,100 x 1,550 um
     - +0.420
     - 0
     - +0.076
     - 0
     - 0
     - 0.714 mm2; 4 checks failed
   * - L7
     - ``f3a2c03``
     - GDS, 3,152 x 1,576 um
     - +0.56
     - 0
     - +0.088
     - 0
     - 0 (router)
     - 0.718 mm2, 52.1%
   * - F2
     - ``f3a2c03``
     - full sign-off, SIGNOFF PASS
     - +0.562
     - 0
     - +0.088
     - 0
     - 0
     - 0.718 mm2, 52.1%
   * - W1
     - ``f3a2c03``
     - virus power with the data of ``696d511``
     - none
     - none
     - none
     - none
     - none
     - 100.84 mW, tolerance check 3.100 mW (sustained 3.091)
   * - G1
     - ``f3a2c03``
     - routed, 18 um TopMetal straps
     - +0.559
     - 0
     - +0.075
     - not recorded
     - 0
     - drop estimate 4.44 / 4.48 mV
   * - G2
     - ``f3a2c03``
     - routed, west edge pair, 12-column stacks, clock buffers apart
     - +0.564
     - 0
     - +0.064
     - 1 track
     - 0
     - drop estimate 3.39 / 3.67 mV
   * - G3
     - ``f3a2c03``
     - routed, 10-column stacks
     - +0.556
     - 0
     - +0.093
     - 0
     - 0
     - drop estimate 3.37 / 3.73 mV
   * - F3
     - ``f3a2c03``
     - full sign-off of G3, SIGNOFF PASS
     - +0.556
     - 0
     - +0.093
     - 0
     - 0
     - 0.718 mm2, 52.1%; drop 2.97 / 3.48 mV
   * - R1
     - ``f3a2c03``
     - clean clone of ``1fd6dad``, make signoff and --release, SIGNOFF PASS
     - +0.556
     - 0
     - +0.093
     - 0
     - 0
     - 0.718 mm2, 52.1%; drop 2.97 / 3.48 mV
   * - D1
     - ``f3a2c03``
     - the kit's extra DRC rules on R1's GDS, in tiles
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - none
   * - V1
     - ``f3a2c03``
     - physical netlist for LVS from the layout rebuilt at ``5e5a84d``
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 366,227 instances, equal to the GDS
   * - B2
     - ``f3a2c03``
     - RTL simulation from a random start
     - none
     - none
     - none
     - none
     - none
     - 14 of 50 seeds failed, then 50 passed
   * - V2
     - ``f3a2c03``
     - Liberty max and min views of the F3 layout, bounding it as drawn and
       filled, no port above the netlist by more than 1 ps
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - none
   * - E1
     - ``f3a2c03``
     - current density of the grid from F3's layout
     - not timed
     - not timed
     - not timed
     - none
     - none
     - worst line 0.485 of its limit
   * - D2
     - ``f3a2c03``
     - metal fill over the L on a copy of R1's layout, timed, and the kit's
       density rules with and without it
     - +0.541 (with fill)
     - 0
     - +0.097 (with fill)
     - none
     - density: 119 markers without fill, 57 with; 8 windows stand over
       the L with fill (2 metal, 6 Activ)
     - none
   * - R2
     - ``f3a2c03``
     - clean clone of ``c3b2368``, make signoff and --release, SIGNOFF PASS, release 1.1
     - +0.556
     - 0
     - +0.093
     - 0
     - 0
     - 0.718 mm2, 52.1%; drop 2.97 / 3.48 mV
   * - B3
     - ``7d38502`` with the RTL patch of ECO 1
     - RTL simulation, bench of revision 0x02
     - none
     - none
     - none
     - none
     - none
     - 12 of 12 runs pass; fails on the released RTL and on three wrong
       copies; 21 of 21 faults in the changed logic caught
   * - V3
     - ``f3a2c03``
     - Liberty max and min views of the scan shift mode of the R2 layout,
       as drawn and filled, no port above the netlist by more than 1 ps; the
       whole set built again from a copy of the database under another name
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - none
   * - K1
     - ``7d38502`` (revision 0x02)
     - ECO 1 on the routed layout of R2, partial sign-off (frozen, routing,
       slack, electrical, clocks, equiv, rtl) PASS
     - +0.556
     - 0
     - +0.079
     - 0
     - 0
     - 0.730 mm2, 52.5%; 1,109 cells added, 294 removed, 1,578 nets rerouted
   * - K2
     - ``7d38502`` (revision 0x02)
     - full sign-off of the ECO configuration on K1's layout, recorded;
       sustained configuration; hand-off set of the ECO layout
     - +0.556
     - 0
     - +0.079
     - 0
     - 0
     - 0.730 mm2, 52.5%; 101.19 mW, drop 2.97 / 3.49 mV
   * - R3
     - ``920c435`` (revision 0x02)
     - release 1.2 from a clean clone: frozen layout and ECO layout signed
       off, ECO ``--release`` with nothing open
     - +0.556
     - 0
     - +0.079
     - 0
     - 0
     - 0.730 mm2, 52.5%; 101.19 mW, drop 2.97 / 3.49 mV
   * - H1
     - ``920c435`` (revision 0x02)
     - traces on R3's build: the 14 ps hold step of 1.2 (the point_count
       scan path's own rerouted Q net) and every ECO net's slack on
       extracted wires (nine below 0.1 ns, all hold at the fast corner)
     - +0.556
     - 0
     - +0.079
     - 0
     - 0
     - not changed
   * - D3
     - ``31b0ab2`` (revision 0x02)
     - fill stage on ECO 1's layout, fill and density checks, timing on
       both parasitics, sign-off of the filled configuration recorded
       (OPEN: the kit's density windows over the notch, tool rows)
     - +0.431 (fill grounded)
     - 0
     - +0.057 (fill grounded)
     - 0
     - 0 but the density windows over the notch
     - 0.730 mm2, 52.5%; density over the L 39.4% Activ, 42.3 to 52.2% metal
   * - R4
     - ``4cfd281`` (revision 0x02)
     - release 1.3 from a clean clone: released and ECO 1 layouts signed
       off (PASS), filled layout OPEN on the density window tool rows only,
       its ``--release`` failing on them
     - +0.556 (+0.431 with fill grounded)
     - 0
     - +0.079 (+0.057 with fill grounded)
     - 0
     - 0 but the density windows over the notch
     - 0.730 mm2, 52.5%; 101.19 mW, drop 2.97 / 3.49 mV
   * - D4
     - ``2523f28`` (revision 0x02)
     - the kit's extra DRC rules on the filled GDS of R4 in 4 x 2 tiles
       (no marker), and sign-off's drc on it again (OPEN on the same
       density window tool rows)
     - not timed
     - not timed
     - not timed
     - 0
     - 0, extra rules included, but the density windows over the notch
     - not changed

   * - H2
     - ``a0e4350`` (revision 0x02)
     - hold of the filled layout's register block with the fill grounded,
       path by path: the fast-corner loss of point_count[14] into [13] lies
       in the capture clock branch
     - +0.431 (fill grounded)
     - 0
     - +0.057 (fill grounded)
     - 0
     - not changed
     - not changed
   * - B4
     - ``a0e4350`` (revision 0x03)
     - bench of revision 0x03: NOSEG on every ERROR read, the timed clears,
       counters preset near the wrap; 25 planted faults caught, coverage
       98.89% and 97.46%, mutants 29 of 30 and 20 of 20
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not changed
   * - K3
     - ``9a72d8a`` (revision 0x03)
     - ECO 2, metal-only, on the filled layout: 24 nets changed and no
       cell; masks Via1 to Metal4 changed, every other mask held (GDS XOR);
       partial sign-off
     - +0.550 (as drawn)
     - 0
     - +0.079 (as drawn)
     - 0
     - not run in K3
     - 0.730 mm2, 52.5%; 101.19 mW, drop 3.49 mV

   * - R5
     - ``3b6303f`` (revision 0x03)
     - release 1.4 from a clean clone: released and ECO 1 layouts signed
       off (PASS), filled and ECO 2 layouts OPEN on the density window tool
       rows only, ECO 2's ``--release`` failing on them
     - +0.550 (+0.414 with fill grounded)
     - 0
     - +0.079 (+0.058 with fill grounded)
     - 0
     - 0 but the density windows over the notch
     - 0.730 mm2, 52.5%; 101.19 mW, drop 2.97 / 3.49 mV
   * - D5
     - ``996ad46`` (revision 0x03)
     - the kit's extra DRC rules on ECO 2's GDS of R5 in 6 x 3 tiles, no
       marker
     - not timed
     - not timed
     - not timed
     - 0
     - 0, extra rules included
     - not measured
   * - V4
     - ``b11fa2c`` (revision 0x03)
     - Liberty views against the netlist over the range of their tables:
       release 1.4's views 52 points (ECO 2) and 84 (filled) up to 22 ps
       optimistic; reshaped views pass, largest +5 ps
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - not measured
   * - V5
     - ``d123851`` (revision 0x03)
     - LVS of ECO 2's GDS against the physical netlist with the kit's
       deck, SRAMs as black boxes: every net, device and instance matched;
       fails on a swapped pin pair and a missing cell
     - not timed
     - not timed
     - not timed
     - none
     - LVS clean against the physical netlist
     - not measured
   * - W2
     - ``fb2a39d`` (revision 0x03)
     - virus with delays on ECO 2's final netlist: 119.88 mW against
       101.10 mW without, 44.1% of toggles glitches; drop estimate at 1.25
       times
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 119.88 mW, drop 4.47 / 5.08 mV at 1.25 times (estimate)
   * - R6
     - ``996ad46`` (revision 0x03)
     - release 1.5 from a clean clone: every layout byte for byte as in R5,
       reshaped views and their compare over the tables' range, ECO 2's
       LVS against the physical netlist; released and ECO 1 layouts signed
       off (PASS), filled and ECO 2 layouts OPEN on the density window tool
       rows only
     - +0.550 (+0.414 with fill grounded)
     - 0
     - +0.079 (+0.058 with fill grounded)
     - 0
     - 0 but the density windows over the notch
     - 0.730 mm2, 52.5%; 101.19 mW, drop 2.97 / 3.49 mV
   * - K4
     - ``62f7a63`` (ECO 3)
     - ECO 3, one spare and2 in the bridge's start on ECO 2's layout, 5
       nets routed again, six masks changed
     - +0.550
     - 0
     - +0.079
     - 0
     - 0 but the density windows over the notch
     - not changed
   * - T1
     - ``e5fd62b`` (ECO 3)
     - reset race at ECO 3's and2, three corners, as drawn and with the
       fill grounded: least margin 0.393 ns (fast), self-test 6 of 6
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not changed
   * - R7
     - ``e5fd62b`` (revision 0x03 with ECO 3)
     - release 1.6 from a clean clone: every layout, ECO 3's set, LVS and
       reset race; released and ECO 1 layouts signed off (PASS), filled,
       ECO 2 and ECO 3 layouts OPEN on the density window tool rows only
     - +0.550 (+0.414 with fill grounded)
     - 0
     - +0.079 (+0.058 with fill grounded)
     - 0
     - 0 but the density windows over the notch
     - 0.730 mm2, 52.5%; 101.19 mW, drop 2.98 / 3.49 mV
   * - B5
     - ``26b114e`` (revisions 0x01 and 0x02)
     - RTL simulation, a second bench top: 28 core resets of 85 to 145 ns
       with 301 to 437 results owed, each followed by a new load and a full
       inspection
     - none
     - none
     - none
     - none
     - none
     - passes on both; the old ``first_row_latency`` fails after 21 of 28
       cuts, in the inspection after the load
   * - B6
     - ``3b0eccc`` (ECO 3)
     - bench of ECO 3: SCRATCH writes cut by the register-side reset while
       a THRESHOLD write is offered, 62 cuts at 50 and 40 MHz, and one
       write held through the release; 16 of 16 on ECO 3, ``reg_reset``
       fails on revision 0x03 (THRESHOLD 5 after 50 cuts), self-test 17 of
       17
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not changed

``signoff.csv`` holds the figures of F3 for the released configuration,
those of K2 for the ECO configuration, those of D3 for the filled one and
those of K3 for the ECO 2 configuration, written by the sign-off command's
``--record`` option, against which later full runs are compared.
