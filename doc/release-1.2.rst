Release 1.2
===========

Release 1.2 of Savory-EDC is revision 0x02 of the block, made as ECO 1 on
the routed layout of release 1.1. The released RTL, testbench and layout
scripts stay as they were, so ``make`` still rebuilds the layout of 1.1 byte
for byte. The change is a set of patches in ``eco/`` and a script on that
routed database (``make eco-layout``), with its own sign-off configurations.
Release 1.2 is commit ``920c435``, and its clean rebuild is run R3.

What changes for the chip
-------------------------

For software, FAIL_COUNT (0x09) counts result records with pass 0 and no
segment 0. Revision 0x01 counted every record with pass 0 there, records
with no segment included. The new read-only counter NOSEG_COUNT (0x0C, 32
bits, reset 0, wrapping, cleared by COUNT_CLEAR like the other counters)
counts records with no segment, and ID reads 0x5EDC0402 instead of
0x5EDC0401. Once the pipeline has drained, RESULT_COUNT equals FAIL_COUNT
plus NOSEG_COUNT plus the passed records. The interface specification gives
the registers and the order in which to read them under traffic.

For the chip's layout, nothing outside the block moves. Ports, pins,
outline, supply pins, clocks, modes and macros are those of revision 0x01,
and the block LEF is byte-identical to that of release 1.1. Every other
view is drawn from the changed layout and must replace its 1.1 copy: GDS,
Liberty, the timing and physical netlists, SPEF as drawn and filled, the
hand-off SDCs, the grid description and the IR maps.

The hand-off set gains a max and a min Liberty view of the scan shift mode
per corner (``savory_edc_CORNER_shift_{max,min}.lib``), for the chip's
timing of its scan shift through the block at 25 MHz, the scan chain file,
and the list of spare cells for metal-only fixes.

The ECO
-------

A synthesis of the patched RTL with the released script was compared with
the released synthesis by proof at every register, clock gate and macro
input (20,022 points). New: ``u_regs.noseg_count[31:0]`` and
``u_regs.event_seen[4]``. Changed: ``u_regs.event_seen[2]`` and
``u_bridge.read_data[31:0]``, whose cone holds the read multiplexer. Their
fan-in cones were copied into the routed database and the logic left
without a load was removed. The 33 new flops are scan flops on the ungated
``clk`` tree beside the other counters and extend scan chain 0 from 820 to
853 flops. The same ECO removed the eight tie cells that drove nothing since
the scan stitch (run V1), and added 47 clusters of spare cells, one cell
per hundred placed logic cells. Released cells were locked, and only the
changed nets and their neighbours were routed again (run K1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Prediction
     - Goal (at most)
     - Result
   * - Cells added
     - 1,091
     - 1,150
     - 1,109
   * - Cells removed
     - 293
     - 320
     - 294
   * - Nets rerouted
     - about 1,560
     - 2,000
     - 1,578

The prediction left out the timing repair of the new cone, which sized 7
cells and added 14 buffers on the path from ``res_ready`` into
``u_regs.event_seen[2]``.

Sign-off
--------

In R3, ``make signoff`` on a clean clone of ``920c435`` with an empty build
folder and an empty HOME (102 minutes, with the release run beside it)
rebuilt the released layout, whose routed DEF is byte-identical
to that of 1.1 (sha256 ``4752563e7d8a``), and signed it off again. It then
applied the ECO, built the hand-off set of the ECO layout with its
read-back and view comparison, ran the project's own checks and their
self-tests, and ran the ECO's two configurations. Both configurations of
each layout passed, and ``signoff run signoff/savory_edc_eco1.toml
--release`` on the same build gave SIGNOFF PASS with nothing open (30
checks each). The lock check compared nothing in the clone, which stood
outside the workspace, and ``signoff lock`` in the working tree passed. The figures below are
those of R3 (before: R2, release 1.1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R2)
     - Release 1.2 (R3)
   * - Setup slack, slow corner, functional / shift mode
     - +0.556 / +3.019 ns
     - +0.556 / +2.623 ns
   * - Hold slack, fast / typical / slow corner
     - +0.093 / +0.175 / +0.281 ns
     - +0.079 / +0.175 / +0.276 ns
   * - Total negative slack
     - 0
     - 0
   * - Power under the virus / the sustained workload
     - 100.91 / 82.90 mW
     - 101.19 / 83.17 mW
   * - Worst drop under the virus, VDD / VSS
     - 2.97 / 3.48 mV
     - 2.97 / 3.49 mV (limit 19.2 mV)
   * - Worst drop under the sustained workload, VDD / VSS
     - 2.46 / 2.92 mV
     - 2.46 / 2.93 mV (limit 24 mV)
   * - Clock skew, slow / typical / fast
     - 0.443 / 0.301 / 0.224 ns
     - 0.443 / 0.302 / 0.225 ns (limit 0.6 ns)
   * - Cells synthesized / placed (without fill)
     - 35,262 / 42,168
     - 35,416 / 42,983
   * - Utilization over the L
     - 52.1%
     - 52.5%
   * - Registers
     - 5,820
     - 5,853, and 47 spare flops
   * - DRC, LVS, router, antennas
     - 0 markers, clean, 0, 0
     - 0 markers, clean, 0, 0

The hold slack at the fast corner fell by 14 ps, on the scan path from
``u_regs.point_count[14]`` into ``u_regs.point_count[13]``, whose flops and
leaf net did not change. Their neighbouring leaves took new flops and the
router moved wires around them. We did not trace which of these costs the
14 ps. The shift mode's setup slack fell by 0.40 ns on the path from
``rst_n`` through the reset tree, which the test mode's bypass puts in use,
because six of the new flops hang on the root net of that tree. Both stay
well within their limits.

Not run or not judged
---------------------

- The kit's extra DRC rules were not run on the 1.2 GDS. They ran in tiles
  on the 1.0 layout (D1), and ``make drc-extra`` would take about an hour.
- The block carries no metal fill and its own density is not signed off.
  With the flow's fill, one Metal1, one Metal2 and three Activ windows stay
  below the kit's minimum over the L (D2), and the ECO did not change that.
- The timing repair of the ECO ran on global routes. Sign-off passes after
  detailed routing, but nothing was repaired on extracted wires.
- Most leaf nets of the clock tree already drive eight loads, the fanout
  limit, so a metal-only fix that clocks a spare flop may need a leaf with
  room or a spare buffer.
- The bench does not let NOSEG_COUNT wrap, and it places COUNT_CLEAR in the
  cycle of a no-segment record but not in that of a failing one (B3).
- The bin lookup's first-row latency assertion keeps its history on the
  gated search clock across a core reset and can fire after one, in both
  revisions. The bench keeps points away from its reset cuts (B3).
- The current density limits at 125 C rest on an activation energy of our
  choice (0.9 eV), glitch power is not judged, and the current density of
  the ECO layout comes from the same report as in 1.1 (see the integration
  notes).
- No LVS was run against the physical netlist. The filled parasitics are
  not read back for annotation, and the Liberty views' shape for drivers
  other than the constraints' was not compared with the netlist.
- One mutant survives, the same as in 1.1 (M2). The mutant draw on the
  patched RTL had none in the changed logic, so 21 faults were planted
  there by hand, and the bench caught all of them (B3).
