K1: ECO 1 on the released routed layout
=======================================

Revision 0x02 adds NOSEG_COUNT and a fifth event bit to the control
registers and changes the fail event (specification, "Revision 0x02 (ECO
1)"). This run puts that change into the routed database of release 1.1
(routed DEF ``4752563e7d8a``) with ``make eco-layout``, without placing or
routing the rest of the block again.

Prediction
----------

Written before the first full run of ``make eco-layout``, from the two
synthesized netlists and the spare plan. A trial of the edit and route steps
in a scratch folder came before it; its figures are not used below, except
where said.

The comparison of the patched synthesis with the released one (stage
``registers.tsv``, see "Changed registers") gives 33 new registers and 33
whose data input changed. Their cones in the new netlist hold 489 gates,
and 364 nets lead into them from registers and ports. In the released
netlist, 285 gates feed only the 33 changed data inputs, so the sweep
should remove those and the 8 tie cells without load.

.. list-table::
   :header-rows: 1

   * - Cells added
     - Count
   * - new registers (NOSEG_COUNT, ``event_seen[4]``)
     - 33
   * - cone gates
     - 489
   * - scan enable buffers for the new flops (eight loads each at most)
     - 5
   * - spare cells, 47 clusters of 9 (1% of 42,160 logic cells)
     - 423
   * - tie cells of the spares, 3 a cluster for 20 inputs
     - 141
   * - total
     - 1,091

Cells removed: 285 gates and 8 tie cells, 293 in all. Fill cells do not
count. Nets whose pins change: 489 cone nets and 33 register outputs, about
353 existing nets that gain or lose a load (331 leaf nets, and 22 more
around the removed logic), up to 30 clock leaves and reset nets, 10 scan
enable nets, one scan net and 141 spare tie nets, about 1,060 in all. The
router also moves wires of nets next to the new ones, which the sky130 notes
of the sign-off command report and the trial showed for about 500 nets. The
goals are therefore bounds of 1,150 cells added, 320 removed and 2,000 nets
rerouted.

Run
---

``make eco-layout`` at commit ``49aa5ec`` on the build of R2, 8 threads.
Synthesis of the patched RTL took 12 s and the register comparison 77 s.
The edit, route and final stages took 36 s together. The routed DEF of the
release kept its sha256 (``4752563e7d8a``), and a second run of the edit
and route steps gave the same ECO DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - Step
     - Database
     - Wall time
   * - cones in, sweep, fanout buffers
     - ``1_cones.odb``
     -
   * - new flops on clock, reset, scan enable and chain 0
     - ``2_scan.odb``
     -
   * - spare clusters
     - ``3_spares.odb``
     -
   * - placement of the new cells, released cells locked
     - ``4_place.odb``
     - 0.16 s
   * - global routing of the changed nets, repair of the ECO's cells, global
       routing of what the repair changed, released fillers back
     - ``5_grt.odb``
     - 0.81 s, repair 2.5 s, 0.38 s
   * - detailed routing, antenna check, fill, supplies
     - ``6_route.odb``, ``7_fill.odb``
     - 3.05 s (detailed routing)
   * - the flow's final report and GDS merge (variant ``eco1``)
     - ``build/eco1/final/``
     - about 25 s

The databases are in ``build/eco1/layout/`` with ``edit.log`` and
``route.log``. The antenna check found no violation after the first
detailed route, so no repair round ran.

Changed registers
-----------------

The comparison cuts both netlists at every register, clock gate and macro
and proves each input of each of them equal between the two netlists,
20,022 points in all (``build/eco1/layout/registers.tsv``).

.. list-table::
   :header-rows: 1

   * - Change
     - Registers
     - Pin
   * - new
     - ``u_regs.event_seen[4]``, ``u_regs.noseg_count[31:0]``
     - all
   * - changed
     - ``u_regs.event_seen[2]``
     - D
   * - changed
     - ``u_bridge.read_data[31:0]``
     - D

No register was removed, and no clock, reset, clock gate or macro input
changed. This is the list that the specification leads us to expect. A
first version of the comparison, which proved each point on its own with
Yosys's ``equiv_simple``, had not finished after ten minutes and reported
``g_lane[3].u_lane.vector_second[19]`` as changed where one netlist has two
inverters and the other a wire, so the proof now goes through one miter.

Spare cells
-----------

The released layout holds 42,160 placed logic cells (fill, antenna diodes
and macros left out, tie cells and clock buffers counted). One in a hundred
gives 47 clusters of nine cells: NAND2, NOR2, AND2, OR2, INV, BUF, MUX2,
XOR2 and the scan flop ``sg13g2_sdfrbpq_1``. The simple gates cover most
logic fixes. MUX2 adds an arm to a select, as this ECO does to the read
mux, and XOR2 serves counters and compares. The flop takes a register that a
later fix adds. Each cluster has three tie-low cells for its 20 inputs,
eight loads each at most, so there are 423 spare cells and 141 tie cells.
The flop's clock pin is tied, so it stays off the clock tree, and its reset
is held. The gates and ties are dont_touch, the flops are not. The scan check
leaves the spare flops out by name, since they cannot shift.

The core's bounding box is cut into 8 x 4 regions of 391 x 388 um. Each
region gets clusters in proportion to its logic cells by largest remainder,
placed at the middles of equal shares of its cells from west to east. The
eight regions of the notch get none. Every spare with its master and place
is listed in ``build/eco1/layout/spares.txt``.

.. list-table::
   :header-rows: 1

   * - Row (south to north)
     - Clusters per column, west to east
   * - 0
     - 2, 3, 4, 4, 1, 1, 3, 1
   * - 1
     - 1, 1, 3, 1, 1, 2, 2, 1
   * - 2
     - 1, 1, 2, 3, notch
   * - 3
     - 2, 2, 4, 1, notch

The placer moved 27 new cells more than 12 rows from their start, the
furthest (``spare_22_sg13g2_inv_1``) by 117 um, where the logic around a
cluster's middle left no room.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Prediction
     - Goal (at most)
     - Result (``phys_a``)
   * - cells added
     - 1,091
     - 1,150
     - 1,109
   * - cells removed
     - 293
     - 320
     - 294
   * - nets rerouted
     - about 1,060 changed, 1,560 with the router's neighbours
     - 2,000
     - 1,578 (1,086 with changed pins)

The 18 cells over the prediction are one scan enable buffer above the five
leaf buffers, three fanout buffers on ``u_bridge.hold_addr[0]``, ``[2]`` and
``[3]``, whose loads the new read mux took to nine, and 14 buffers of the
timing repair. The prediction left that repair out. On the global routes
the new logic missed setup by 1.42 ns at the slow corner, from
``res_ready`` through four minimum-size cone gates into
``u_regs.event_seen[2]``, because synthesis sized those gates for its own
placement. The repair ran with every released cell locked and dont_touch
and every released net dont_touch. It sized 7 ECO cells and buffered 14 ECO
nets, and needed no hold buffer. A first version held only the unchanged
nets; its repair then also buffered released reset and register nets that
had taken a new load, and put a hold buffer ahead of a released scan enable
buffer. The sweep removed 286 gates against the 285 of the netlist estimate.
Of the released fillers, 4,083 gave way to new cells and 835 new ones fill
the gaps. Fill cells are not counted by the frozen check.

The 33 new flops are on the ungated ``clk`` tree, each on the nearest leaf
net with fewer than eight loads (22 leaves), and on the nearest net of the
core reset's buffer tree with room (15 nets, six flops on its root
``_01584_``). Their scan enable comes from five leaf buffers of their own
behind one more buffer on ``scan_en_tree_3_1``. They are in chain 0 behind
``u_regs.fail_count[18]`` in nearest-neighbour order, so chain 0 is 853
flops long against 819 and 820 for the other ``clk`` chains (4.0%).

Timing from the sign-off run ``phys_b`` (5% OCV), in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - slow (1.08 V, 125 C)
     - +0.556
     - +0.276
     - +2.623
     - +0.276
   * - typical (1.20 V, 25 C)
     - +2.095
     - +0.176
     - +4.790
     - +0.175
   * - fast (1.32 V, -40 C)
     - +2.604
     - +0.079
     - +6.062
     - +0.079

Setup is the release's, on the same path into ``u_frontend.line_word[79]``.
Hold at the fast corner fell from +0.093 to +0.079 ns, now on the scan path
from ``u_regs.point_count[14]`` to ``u_regs.point_count[13]``. Neither flop
nor its clock leaf changed. Their leaves' neighbours took new flops and the
router moved wires around them, and we did not trace which of these costs
the 14 ps. Port skew on ``clk`` is 59 ps (limit 0.5 ns), with
``u_regs.event_seen[4]`` the furthest from the mean.

Sign-off lines::

  phys_a  PASS structure 6 of 6, placement 3 of 3, antenna 1 of 1, routing 6 of 6, frozen 7 of 7
          note: placement: frozen.except allows 294 changes
          note: clock_tree: frozen.except allows 80 changes
  phys_b  PASS electrical 19 of 19, slack 39 of 39, clocks 16 of 16
          figures: period_ns=8.333 setup_slack_ns=0.55595 hold_slack_ns=0.078785
  phys_c  PASS equiv 6 of 6, rtl 7 of 7
          note: not a full proof: 313 of 20107 compare points rest on 20000 random
          cycles (g_lane[0].u_lane.product_xx[10] ... and 310 more)

The project's checks on the ECO netlist (``make eco-checks``): SCAN PASS,
5,853 flops in 8 chains and the 47 spare flops left out by name; RESET PASS
on the patched RTL and on the netlist, 887 samples and 0 unknown; BIST PASS,
done at 47.9 us with BIST_FAIL 0. ``make eco-checks-selftest`` passed its
four damaged cases on the ECO netlist and saw ``check-bist`` fail on the
released netlist against revision 0x02 (``ID reads 0x5edc0401, expected
0x5edc0402``). ``make eco-registers-selftest`` saw the comparison report 386
changed registers for one NAND2 turned into a NOR2, and none for the
released netlist against itself.

Not run or open
---------------

- Only the checks above ran. DRC, LVS, power, IR drop, crossings, the bench
  and the rest of the sign-off were not run on the ECO layout. A run of
  frozen and goals alone (``phys_goals2``) passed the three ECO goals and
  ends in ``SIGNOFF FAIL``, because the bench and die-area goals have no
  figure without their checks.
- The timing repair ran on global routes only. Sign-off passes after
  detailed routing, but nothing was repaired on extracted wires.
- The GDS differs from run to run in its header date, so the final stage
  copies it again whenever it runs.
