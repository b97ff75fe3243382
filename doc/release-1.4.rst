Release 1.4
===========

Release 1.4 of Savory-EDC is revision 0x03: ERROR bit 4 (NOSEG) on the
filled layout of release 1.3, as a metal-only change. No cell is added,
removed, moved or resized. The logic uses eight spare cells of ECO 1 and
new wiring on six masks, and every other mask of release 1.3 stays as it
is. The change is a set of patches in ``eco2/`` on revision 0x02, a route
of the changed nets with every other wire held (``make eco2-layout``,
``flow/eco2/``, run K3) and two configurations of its own. Release 1.4 is
commit 3b6303f, and its clean rebuild is run R5.

What changes for the chip
-------------------------

For software, ERROR bit 4 (NOSEG) is set by a result record with no
segment, one ``clk`` edge after the record moves, as NOSEG_COUNT counts it.
It is cleared by writing 1 to bit 4 and by a core reset. A COUNT_CLEAR
leaves it, and a register-side reset too. A COUNT_CLEAR performed at the
edge that moves a no-segment record keeps that record out of NOSEG_COUNT and
NOSEG alike (the interface specification, "Where requests meet"). ID reads
0x5EDC0403. Nothing else changes for software.

For the chip, ports, pins, outline, supply pins, clocks, modes and the block
LEF stay those of release 1.3 (the LEF is byte-identical to 1.3's, 1.2's and
1.1's). These masks change against release 1.3:

.. list-table::
   :header-rows: 1

   * - Mask
     - Change (XOR area against 1.3, um2)
   * - Via1
     - the new pins' vias and those of the rerouted nets (0.61)
   * - Metal2, drawn and fill
     - new and rerouted wires (51.5); fill taken out and put back in a
       window of 180 by 130 um over spare clusters 5 and 6 (974.7)
   * - Via2
     - 2.62
   * - Metal3, drawn and fill
     - new and rerouted wires (92.9); fill in the same window (977.8)
   * - Via3
     - branches of tapped nets that reach their Metal4 wiring (0.40)
   * - Metal4, drawn
     - the same branches (35.3); no Metal4 fill changes

Every other layer and datatype is unchanged: the base layers with their
fill, Cont, Metal1, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2,
the Activ fill and the prBoundary (44 layer and datatype pairs compared,
``make eco2-xor``, R5). The manifest lists the changed masks, and the chip
takes a new GDS, netlists, SPEF, Liberty views and IR maps from the set in
``build/eco2/handoff/``. The NOSEG flop is in scan chain 0, which grows from
853 to 854 flops, so a scan pattern takes one shift cycle more. The spare
cells left are 556 of 564 (integration notes, "Spare cells").

Sign-off
--------

In R5, ``make signoff`` on a clean clone of ``3b6303f`` with an empty
build folder and an empty HOME rebuilt the released layout, ECO 1 and the
filled layout, byte-identical to R4's, built ECO 2 (DEF ``d00486b0229f``,
GDS ``d48bf93f1a76``, byte-identical to the development build of K3), built
and read back the hand-off sets of the filled layout and of ECO 2, ran the
project's own checks and their self-tests, and ran every configuration.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict in R5
   * - ``savory_edc`` (released layout)
     - SIGNOFF PASS, 30 checks; sustained configuration passed
   * - ``savory_edc_eco1`` (release 1.2)
     - SIGNOFF PASS, 31 checks, the record included; sustained
       configuration passed
   * - ``savory_edc_filled`` (release 1.3)
     - SIGNOFF OPEN, 30 checks passed; drc open on the six density window
       rules of the ``tool:`` rows; sustained configuration passed
   * - ``savory_edc_eco2`` (release 1.4)
     - SIGNOFF OPEN, 30 checks passed, the record against K3 included; drc
       open on the same six rules; sustained configuration passed
   * - ``savory_edc_eco2`` with ``--release``
     - SIGNOFF FAIL: the same 30 checks passed, and drc fails, since a
       release admits no open row

ECO 2's own targets: no cell added, removed, moved or resized, 25 nets
routed again against a plan of 25 and a bar of 27, and frozen base layers,
ports, pins, pin order, outline, clock tree (the NOSEG flop excepted) and
Cont, Via4, Metal5 and the layers above it (14 of 14). Equivalence of the
ECO netlist with the patched RTL's synthesis and the comparison with the
patched RTL passed, and so did the gate-level simulation of the bench on
the final netlist.

Sign-off's own figures, as drawn, move little: setup +0.550 ns (functional,
slow; 1.3 had +0.556) and +2.609 ns (shift), hold +0.079 ns (fast), TNS 0,
101.19 mW under the virus, worst drop 2.97 / 3.49 mV (VDD / VSS). The
project's timing with the fill grounded, the worse of the two kept:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (R4)
     - Release 1.4 (R5)
   * - Setup slack, functional, slow / typical / fast (ns)
     - +0.431 / +1.932 / +2.573
     - +0.414 / +1.932 / +2.573
   * - Setup slack, shift, slow / typical / fast (ns)
     - +2.429 / +4.682 / +5.999
     - +2.419 / +4.673 / +5.993
   * - Hold slack, slow / typical / fast (ns)
     - +0.276 / +0.150 / +0.057
     - +0.276 / +0.150 / +0.058
   * - Total negative slack, slew and capacitance violations
     - 0
     - 0
   * - Clock skew, slow / typical / fast (ns)
     - 0.443 / 0.302 / 0.225
     - 0.443 / 0.302 / 0.225

The worst setup path with the fill is still ``u_regs.noseg_count[31]``, a
register of ECO 1, 17 ps later than in 1.3. Every net that ECO 2 creates or
changes keeps at least +0.085 ns of hold and +1.8 ns of setup with the fill
grounded, and none comes near a slew or load limit (K3). The read-back
passed (301 checks), the views read no port more than 2 ps above the
netlist with either parasitics, the extracted wire count rose by exactly
the 855,684 fill shapes at every corner, the scan shift passed on all eight
chains with the NOSEG flop in chain 0, and BIST read ID 0x5EDC0403.

Not run or not judged
---------------------

- The kit's density window rules over the notch stand open as ``tool:``
  rows for this configuration too, so it gives SIGNOFF OPEN and its
  ``--release`` run fails, as 1.3's did.
- The kit's extra DRC rules did not run on the ECO 2 GDS. They ran on
  release 1.3's in tiles (run D4, no marker), and ECO 2 changes only wiring
  and fill of Via1 to Metal4 in a window over two spare clusters.
- Fill is timed as grounded metal, the pessimistic end, as in 1.3.
- The mutant draw has no mutant in the new logic, so 25 faults were
  planted there by hand (B4). NOSEG_COUNT's wrap is checked in a second
  bench top with the counters preset near the wrap, outside the sign-off
  bench, which may not reach into the design (B4).
- Everything that 1.3 left open stays open: the ECO 1 timing repair on
  global routes, glitch power, the activation energy behind the 125 C
  current limits, LVS against the physical netlist, the views' shape for
  other drivers, the random start through the synchronizer bypass, and the
  one surviving mutant (M2).
