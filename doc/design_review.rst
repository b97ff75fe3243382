Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, and who worked concrete cases through it. Each row below is a fault that
they showed, with its failing case, the fix that went into the
specification, and the test or run that must show the fix. Rows R-11 to R-16
come from a second reading of the plan. The "Status" column says what has
been run so far (run names as in the run table), and a row stays open until
its test or run has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R-1
     - The bank column did not fit and the lanes were too dense. Four banks
       (765 um), two 300 um strips and a 199 um channel came to 1,564 um
       against a height of 1,548 um, and two lanes (about 0.197 mm2) in a
       784 x 220 um strip were at 114% density.
     - blocker
     - Strips of about 280 um run east past the banks across the left half.
       The tolerance table moves east of the column, and the channel is
       140 um, so the column is 1,465 um. Lane regions are sized for 65%
       density or less.
     - Floorplan check on the placed design (column fit, region density),
       placement run with no overflow.
     - closed: the floorplan check passes on the placed and routed layout (column fit, halos, register reach), no overflow (L6, L7)
   * - R-2
     - Hold into the SRAMs is worst at the slow corner (address 0.89 ns,
       data 1.03 ns). A register beside a data pin (0.35 ns clock to output,
       derated early) with the macro clocked 0.4 ns early still misses by
       0.33 ns.
     - serious
     - Macros are clocked up to 0.4 ns early, within the 0.6 ns skew limit,
       and delay cells at the macro inputs make up the rest (about 1,500
       cells, counted in the size). Hold is budgeted at the slow corner
       first.
     - Hold slack at all three corners in the routed sign-off run, and the
       cell count at synthesis and after hold repair.
     - closed: hold +0.326, +0.175 and +0.088 ns at slow, typical and fast (F2); 650 hold buffers inserted on the 3,100 x 1,550 um layout (L6)
   * - R-3
     - The point-to-lane chain took six cycles under the rule that every
       macro output is registered before use.
     - serious
     - The edge queue's output drives the directory address through the
       macro select, the one exception to the rule, and the directory is
       placed beside the edge queue. The path has about 1.5 ns of slack at
       the slow corner.
     - RTL assertion on the four-edge latency in every bench run, and the
       slow-corner report of the queue-to-directory path.
     - closed: the assertion holds in all twelve runs; the path has +0.94 ns at the slow corner on the routed layout (L7)
   * - R-4
     - Only 128 bins can hold 16 candidates. A bin starting at row 510 with
       16 candidates read rows 510, 511, 0 and 1, and a bin with no
       candidates read an unrelated row.
     - serious
     - The capacity rule (at most 512 rows) is in the specification. The
       loader refuses a bin that would pass row 511, marks it empty and
       sets ERROR.CAPACITY. An empty bin reads no bank and gives a "no
       segment" record.
     - Testbench run ``capacity`` (rows 508 to 511, an overflowing bin, an
       empty bin).
     - closed: ``capacity`` passes (F2)
   * - R-5
     - With a global start, 27 bits were left for direction and length. A
       segment from (0, 0) to (1000, 7) rounded its direction to 1/128 and
       put a perfect edge point 0.81 pixel off the line.
     - serious
     - Each bin keeps its own copy, clipped to the bin grown by the reach,
       with the start relative to the bin centre (11 bits each), direction
       12 bits each, length 10 bits in 1/4 pixel and class 8 bits. The
       normal error is at most 1/16 pixel over 181 pixels.
     - Reference-model check of the budget, and the long-segment case of
       testbench run ``geometry``.
     - closed: model check and ``geometry`` pass (F2)
   * - R-6
     - A full-width horizontal edge gives a point in every pixel. With the
       swap-when-empty rule of the ping-pong pair, pixels stalled for about
       4,600 cycles although the image averaged one point in four pixels.
     - serious
     - The two macros form one interleaved 512-entry queue, and the
       specification states the burst envelope (639 points at 16
       candidates after an empty queue and an idle search).
     - Testbench run ``burst`` (stall figure against the envelope) and the
       sustained workload with no stall.
     - closed: ``burst`` stalls 4,214 cycles against 4,212 predicted, the sustained workload none (F2)
   * - R-7
     - Adding the overrun to the normal distance overstated a corner. Point
       (103, 103) against segments meeting at (100, 100) got a key of 6
       pixels against a true 4.24, failed a 5-pixel band, and let a
       parallel segment at 5 pixels win with the wrong class.
     - serious
     - Beyond an end the distance is the length of (n, o) (see R-13).
     - Reference-model check, and the corner case of testbench run
       ``geometry``.
     - closed: model check and ``geometry`` pass (F2)
   * - R-8
     - A core reset with an acknowledge already in the register-clock
       synchronizer let ``reg_ack`` rise during the reset, so a write was
       acknowledged and lost. A register-side reset in mid-request cleared
       the held address while the core sampled it.
     - serious
     - The core-reset flag reaches the host side in two flops and the
       acknowledge in three, so the acknowledge is never given during the
       reset, and a cut access is performed again after it. The held
       address and data registers have no reset. The specification states
       the outcome of every cut access. A window of two ``reg_clk`` cycles
       at the start of a core reset remains, in which an access that the
       core had finished can still be acknowledged. No synchronized flag
       can close it, and the access was performed before the reset.
     - Testbench runs ``core_reset`` and ``reg_reset``.
     - closed, with the stated window: ``core_reset`` and ``reg_reset`` pass (F2)
   * - R-9
     - The cell ceiling of 64,000 lets up to 96,000 logic cells pass the
       size check against a planned 32,000.
     - serious
     - Not adopted. Synthesis settings alone move the count by half, so the
       ceiling is twice the estimate. The planned size is held by the count
       at the first synthesis, the choice of LANES and the 52% outline.
     - Cell count at the first synthesis, in the run table.
     - not adopted: 35,169 cells at the first synthesis (S1)
   * - R-10
     - The sustained workload could not be judged by the same limits, which
       name the virus and a 1.6% drop.
     - minor
     - A second configuration, ``savory_edc_sustained``, with its own limits
       (the workload run and 2%).
     - Sign-off of that configuration on the routed layout.
     - closed: the sustained configuration passes bench, power, IR drop and goals, 0.42% (F2s)
   * - R-11
     - An overlong trace end gave the wrong sign. Edge A from (20.1875, 0)
       to (0, 0) and edge B from (0, 0) to (0, -20), point (-3, -1/16): with
       A's length rounded up to 20.25, A's key was 2.96 against B's 3, and
       the block reported -2.96 instead of +3. At (-3, 0) with exact lengths
       the keys tied and candidate order decided the sign.
     - serious
     - The host rounds lengths down, so a stored segment never passes its
       true end. The key's low bit is 1 beyond an end, so at equal distance
       a segment that covers the point wins.
     - Trace-end case of testbench run ``geometry``.
     - closed: ``geometry`` passes (F2)
   * - R-12
     - Each reset cleared handshake flops of the other, running domain
       asynchronously, so a control write could load in part or go
       metastable, and ``reg_ack`` could drop in mid-cycle.
     - serious
     - Each domain sees the other's reset only through a two-flop
       synchronizer, as a synchronous clear. Each reset must be held for
       four cycles of the slower clock, so the other side always sees it.
     - Testbench runs ``core_reset`` and ``reg_reset``, and the crossing
       check of sign-off.
     - closed: ``core_reset``, ``reg_reset`` and the crossing check pass (F2)
   * - R-13
     - The approximate end distance picked a farther segment. A point
       beyond A's end with n = 8 and o = 3 (true 8.54) got a key of 9.125,
       and B with the point inside its span at 9 won.
     - serious
     - The lanes compute the length of (n, o) in six pipelined vectoring
       steps, within 1/16 pixel.
     - Reference-model check against floating point, and the end-distance
       case of testbench run ``geometry``.
     - closed: model check (worst 0.066 pixel) and ``geometry`` pass (F2)
   * - R-14
     - With each segment listed by its own tolerance, a narrow segment at
       x = 61 (2-pixel band) was left out of the bin at x = 64 while a wide
       one at x = 74 (12-pixel band) was listed, so a point at x = 64.5
       passed against the wrong segment.
     - serious
     - One reach per load, given in the load header, no smaller than any
       band in the load. The loader refuses a load with a wider band
       (ERROR.BAND).
     - Band and narrow-segment cases of testbench run ``geometry``.
     - closed: ``geometry`` passes (F2)
   * - R-15
     - A core reset during inspection can corrupt the SRAMs, whose inputs
       change inside their hold window, and the host would resume without
       reloading.
     - serious
     - A core reset clears LOADED, and inspection is refused until a new
       load has completed.
     - Testbench run ``core_reset``.
     - closed: ``core_reset`` passes (F2)
   * - R-16
     - A bin missing from a new load kept its old directory entry and was
       compared with another bin's segments.
     - serious
     - Entering load mode writes a zero count into all 512 directory words
       before the first word is taken.
     - Second load of testbench run ``capacity``.
     - closed: ``capacity`` passes (F2)

The reviewers found these parts sound: the line buffers' one read and one
write per word every four pixels, the bin address, the macro area of
1.169 mm2, the derived outline, the fit of the lower-right quadrant, the pin
counts per edge, the macro-to-register setup (about 0.7 ns of slack at the
slow corner), the shared bank address, the 16-bit running minimum, the 1.6%
drop limit at the virus power, the binding of clock and port limits by name
and mode, and the BIST-enable rule and A_DLY tie of the SRAM datasheet.

Revision 0x02
-------------

The plan of revision 0x02 (the specification's section "Revision 0x02
(ECO 1)") and its RTL patch were read in the same way before the RTL work,
with the released layout's DEF and chain list at hand. The rows below are
its faults. The cases worked through and found sound were COUNT_CLEAR one
cycle before, in and after the cycle of a no-segment record, a no-segment
record across a core reset, reads of 0x0C and ID in the first cycle after
each reset, the counters' sum across wrap, clear and reset, the chain
balance with 33 more flops (4.0% against the 5% rule) and the eight tie
cells.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - E-1
     - About 60 to 100 spare scan flops with their pins tied low would
       stand in no chain, so the floorplan check and the scan shift
       simulation reject the netlist, and an unclocked flop could count as
       an unconstrained endpoint.
     - serious
     - Spare flops stay off the clock tree and out of the chains, as the
       plan asks, so that a metal-only fix can use them anywhere. The
       project's chain checks exempt cells of the spare prefix by name,
       with that reason, and still fail on any other unchained flop.
     - Floorplan and scan checks on the ECO layout, and the ECO sign-off
       run (constrained, structure).
     - closed: the floorplan check failed on the spare flops in K2 and
       passes with their pattern; scan, structure and constrained pass (K2,
       R3)
   * - E-2
     - The counters' clock leaves have 18 free fanout slots, their reset
       buffers 17 and their ``scan_en`` leaves none, against 33 new flops.
       A flop hung on a nearby ``clk_front`` leaf would be stopped outside
       inspect mode and miss a COUNT_CLEAR written in idle.
     - serious
     - The new flops go on leaves of the counters' own (ungated) clock,
       reset and ``scan_en`` nets, with new leaf buffers where a net is
       full, and the skew is checked again.
     - Electrical and clock checks of the ECO sign-off run, the clock skew
       check, the scan check, and the equivalence check's clock item, which
       proves each new flop's clock and enable against the RTL.
     - closed: the new flops sit on 22 ungated ``clk`` leaves (K1); skew
       0.443 / 0.302 / 0.225 ns, electrical, clocks and equivalence pass (K2,
       R3)
   * - E-3
     - Every register read passes ``u_bridge.read_data``, in a file that
       the patch does not touch. An ECO limited to the patched files would
       still read 0x5EDC0401 at ID and 0 at 0x0C.
     - serious
     - The changed registers are found by comparing the two synthesized
       netlists, not from the patch. New: ``noseg_count[31:0]`` and
       ``event_seen[4]``. Changed: ``event_seen[2]`` and
       ``read_data[31:0]``.
     - Equivalence of the ECO netlist with the patched RTL's netlist and
       with the RTL, and the bench run ``regs``.
     - closed: the comparison finds exactly these registers (K1); equiv,
       rtl and the bench pass (K2, R3)
   * - E-4
     - The new logic reaches ``res_data[54]`` at about (847, 847) um and the
       result handshake from the counters at about (1,450, 180) um. The
       released layout needed buffers on the same path for ``res_data[53]``.
     - serious
     - The ECO buffers and repairs the new and changed nets only, with the
       frozen flow's margins, and taps ``res_ready`` behind its input
       buffer.
     - Slack and electrical checks of the ECO sign-off run at every
       corner, and the port budgets of ``res_data`` and ``res_ready``.
     - closed: the repair of the ECO's own cells sized 7 and added 14
       buffers (K1); slack, electrical and port budgets pass (K2, R3)
   * - E-5
     - The host reads the three counters in three accesses, about 72
       ``clk`` cycles apart at most, so under traffic the sum read back can
       be off by the records moved meanwhile.
     - minor
     - The interface states the sum for a drained pipeline, and the order
       (FAIL_COUNT and NOSEG_COUNT before RESULT_COUNT) under which
       RESULT_COUNT is at least their sum under traffic.
     - The bench's sum assertion at the end of every run, after the drain.
     - closed: asserted before every clear and at the end of every run (B3)
   * - E-6
     - The plan named no rebuild of the hand-off views, although the ECO
       changes the routed design and so every view drawn from it.
     - minor
     - The hand-off set is built from the ECO layout and read back.
     - ``make handoff`` read-back and view comparison on the ECO layout.
     - closed: read-back (301 checks), view comparison and physical netlist
       check pass on the ECO set (K2, R3)

Release 1.3
-----------

The plan of release 1.3 (the block handed over filled) was read once
against the requirements, run D2, the integration notes and the kit's
density deck. The cases found sound were the timing of D2's fill, the
frozen keep list with its goals at zero, fill in the top cell, the CI
command, the release run's time and the extra rules in tiles. The rows
below are its faults.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - FR-1
     - The window from (1,600, 776) to (2,400, 1,576) um holds only the
       12 um strip of the L (1.5% of its area), so with the bounding box
       as the chip area the metal window rules fail there whatever the
       fill. A ``tool:`` row for it would also hide real windows inside
       the L.
     - serious
     - The GDS's top cell carries the L as its one prBoundary (189/0)
       shape, which the kit's deck takes for the chip area.
     - The density rules on the unfilled and the filled GDS with the L
       boundary; the release run's density rules.
     - open: the deck takes the L for its global rules, and reports each
       window's density over its part in the L, but still flags every
       window that overlaps the notch, since its window function counts
       the notch as empty (D3). The six window rules stand in
       ``tb/pending`` as ``tool:`` rows, and the project's density check
       over the L stands in for them (D3, R4; sign-off's drc flagged the
       same windows again in D4)
   * - FR-2
     - The kit also has global minima (Mn.j and AFil.g 35%, GFil.g 15%).
       With D2's fill the L reaches only 30 to 33% on Metal1 to Metal3
       and 26.1% on Activ.
     - serious
     - The fill plan covers every global and window rule, minimum and
       maximum. Activ comes from the kit's wider filler cells and from
       Activ fill in the halos, margins and the notch-face strip.
     - The fill plan's prediction against the density rules of the
       release run.
     - closed: every global rule passes in sign-off, every window passes
       over the L (D3, R4)
   * - FR-3
     - Fill in the DEF leaves the extraction unchanged, so views made
       from "the filled parasitics" stay optimistic at the ports, and
       grounded fill alone overstates output hold.
     - serious
     - Keep run V2's rule: time on the drawn parasitics and on those
       with the fill grounded, keep the worse, check that the extracted
       wire count rises by the number of fill shapes, and say that
       sign-off's own timing does not see fill.
     - The view comparison at 20 ps on both parasitics; the wire-count
       check, seen to fail once on a database without fill.
     - closed: wire count rises by exactly the fill shapes at every
       corner, and its self-test fails on the drawn extraction; views
       within 20 ps (D3, R4)
   * - FR-4
     - Fill drawn 0.2 um inside the outline lies under the rail of a chip
       row abutted to the outline (the rails overhang by 0.22 um), and a
       chip wire 0.21 um off the obstruction is 0.41 um from it, against
       0.42 um in MFil.c. The block's own sign-off can't see this.
     - serious
     - Metal1 to Metal5 fill at least 0.64 um inside the outline,
       TopMetal fill 3 um, both in the integration notes.
     - The fill check's keep-out, measured on the GDS.
     - closed: metal fill 0.64 um and Activ fill 2.0 um inside the
       outline at the closest, no TopMetal fill (D3, R4)

Release 1.4
-----------

The plan of revision 0x03 (ERROR bit 4, NOSEG, as a metal-only change on
release 1.3's filled layout) was read once against the requirements, the
register map, the register block, revision 0x02's patch, runs K1, D3 and
H1, and the help of the frozen check. The rows below are its faults.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - ER-1
     - The registered event that counts NOSEG_COUNT
       (``u_regs.event_seen[4]``) is zeroed by COUNT_CLEAR at the same
       edge, so a no-segment record moved at the edge of a clear never
       reaches NOSEG, against "COUNT_CLEAR leaves it alone". The event
       before the register is on the ``res_ready`` path (+0.554 ns with
       the fill grounded), which a metal-only change cannot resize.
     - serious
     - The specification states the outcome of a record one cycle before,
       at and after a clear's edge for NOSEG and NOSEG_COUNT, and the RTL
       patch takes the registered event, as the netlist does.
     - Bench cases with COUNT_CLEAR one cycle before, at and after a
       no-segment record; equivalence of the ECO netlist with the patched
       RTL.
     - closed: the specification gives all three cases, the bench checks them
       in ``capacity`` and fails on a NOSEG set ahead of the event
       register (B4), and equiv proves the ECO netlist against the patched
       RTL's synthesis (K3, R5)
   * - ER-2
     - ECO 1 ties every input of a cluster, the flop's scan enable among
       them, so a spare flop rewired on clock, reset, D, SI and Q still
       loads D in shift mode and the chain behind it is lost. The chain
       nearest the counters may be the 83-flop ``reg_clk`` chain.
     - serious
     - Scan enable from a ``scan_en`` net with room
       (``eco1_scan_en_tree_0_3``), the flop spliced into chain 0
       (``clk``) between two counter flops, never between synchronizer
       stages, and out of the scan check's spare exemption.
     - The scan shift simulation of every chain on the ECO netlist, with
       chain 0 at 854 flops.
     - closed: scan enable from ``eco1_scan_en_tree_0_3``, the flop between
       ``point_count[11]`` and ``[10]`` in chain 0, scan shift of all
       eight chains passes with chain 0 at 854 flops, and the chain and
       floorplan checks fail if the flop is left under the spare pattern
       (K3, R5)
   * - ER-3
     - The free leaves near the spare clusters may be SRAM clock nets,
       clocked up to 0.4 ns early, and an early launch into a short scan
       hop removes its hold with no cell to add delay. A distant flop
       leaf's long branch delays its other sinks and moves skew.
     - serious
     - A flop leaf chosen by arrival within that of the chain neighbours
       and the registers that the flop talks to at three corners (leaf
       54, K3); the flop of cluster 6 beside it, with the read logic
       carried to it on a spare buffer.
     - The ECO plan's arrival table; hold of the new hops and skew at
       three corners after the ECO.
     - closed: leaf 54 lies within its partners' arrival at three corners
       (K3); the flop's hop into ``point_count[10]`` keeps +0.085 ns of
       hold at the fast corner with the fill grounded, against +0.077 ns
       planned, and skew is 0.443 / 0.302 / 0.225 ns as in 1.3 (K3, R5)
   * - ER-4
     - ECO 1's script destroys and reroutes every net whose pins change,
       and the router moves neighbours (1,578 nets for 1,086 changed).
       In ECO 2 that would change Metal5 and could push fast-corner hops
       below zero with no cell to mend them.
     - serious
     - A scratch route with every start wire fixed, a tapped net's old
       wiring kept element for element with only a branch added, and
       every changed net predicted and measured at three corners, drawn
       and with the fill grounded.
     - The GDS XOR per layer against release 1.3; the DEF comparison net
       by net; predicted against measured slack per changed net.
     - closed: 24 nets change and no other, each tapped net's old wiring
       kept element for element (DEF comparison); the XOR changes Via1 to
       Metal4 only; every changed net within its plan's bars (K3, R5)
   * - ER-5
     - The frozen check reads the metal fill as one net, so the refill on
       the changed masks fails ``base_layers`` unless ``layers`` allows
       those masks, and the help leaves open what ``layers`` names.
       Activ fill and the prBoundary are in the GDS only.
     - serious
     - ``layers`` settled on two damaged copies: it lists the layers that
       must not change. The configurations list Cont, Via4, Metal5 and
       the grid's layers above, and an XOR of the 1.4 GDS against 1.3's,
       per layer and datatype, holds every other mask, Activ fill and
       prBoundary included.
     - The two damaged copies' frozen runs; the XOR check, seen to fail
       once on a copy with one Activ fill square moved.
     - closed: ``layers`` lists the layers that must not change (two
       damaged copies, K3); frozen passes 14 of 14 with Cont, Via4,
       Metal5 and the grid's layers listed; the XOR is zero on every other
       mask, Metal1, Activ fill and prBoundary included, and fails on a
       copy with one Activ fill square moved (K3, R5)
