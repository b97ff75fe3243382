K3: metal-only ECO 2 on the filled layout of release 1.3
========================================================

Revision 0x03 adds ERROR bit 4, NOSEG (specification, "Revision 0x03 (ECO
2)"). Release 1.3's masks are taken as made, so the change goes into its
filled routed database (filled DEF ``ca3de99a58c8``, GDS ``4855494cbb5e``)
with spare cells of ECO 1 and new metal only: no cell is added, removed,
moved or resized. ``make eco2-layout`` builds it in ``build/eco2``.

The plan below was written from the filled database before the first edit.
Its timing inputs are the clock arrivals of release 1.3 (the flow's SPEF,
``flow/eco2/arrivals.tcl``, one session per corner) and run H2, which timed
the register block's hold paths with the fill grounded.

The logic
---------

The NOSEG flop takes the registered no-segment event ``u_regs.event_seen[4]``
(the source that the specification names), so the new logic is

    noseg_next = (noseg and not (write_error and wdata[4])) or event_seen[4]

and two bits of the read data change: bit 4 at address 0x03 and bit 0 at
address 0x00. The synthesized netlist of revision 0x02 has a decode for both
addresses and a net for the ERROR write strobe, so those are reused. The
spares have no and-or gate, so each function is built from the cluster's
two-input gates.

.. list-table::
   :header-rows: 1

   * - Function
     - Nets tapped or cut
     - Spare cells
     - Distance, um
   * - Clear term ``not (write_error and wdata[4])``
     - taps ``_01587_`` (ERROR write strobe, 4 loads) and
       ``u_bridge.hold_wdata[4]``
     - ``spare_5`` nand2
     - 46 and 38
   * - Hold and set
     - taps ``u_regs.event_seen[4]``; new ``eco2_clear_n`` from cluster 5
     - ``spare_6`` and2, or2
     - 60 (event), 106 (clear)
   * - NOSEG flop
     - see below
     - ``spare_6`` scan flop
     -
   * - Read bit 4 at 0x03
     - cuts ``eco1_01138`` (read data bit 4, nand4 to nand3) and taps
       ``eco1_01032`` (address 0x03 decode): ``mux2(S = address 0x03,
       A0 = old bit 4, A1 = NOSEG)``, since the old bit 4 is 0 at 0x03
     - ``spare_5`` mux2; ``spare_6`` buffer on NOSEG
     - 55, 37; 127 from the buffer
   * - ID bit 0 at 0x00
     - cuts ``eco1_01048`` (one input of the and4 of bit 0) and taps
       ``eco1_01080`` (address 0x00 decode): the input becomes
       ``nor2(not old, address 0x00)``, which forces the bit to 1 at 0x00
     - ``spare_5`` inverter, nor2
     - 33, 27

The flop
--------

Cluster 5 sits among the read logic, but its scan flop's Q pin lies under
the Metal2 wire of ``eco1_01242`` over its whole length, so the router finds
no access point for it. The flop of cluster 6, 100 um east and 60 um from
``event_seen[4]``, is used instead. The logic of the read path stays in
cluster 5 and the clear and hold logic goes with the flop. Each of the two
long nets between the clusters has its reason:

* NOSEG itself is driven by the flop (drive 1), so it drives only its own
  hold gate, the next flop of the chain and cluster 6's buffer, which
  carries it 127 um to the mux. The flop's own timing then does not depend
  on the long wire.
* ``eco2_clear_n`` runs 106 um from the nand2 in cluster 5. Both spare
  buffers on its way would be drive 1 as well and sit at its ends, so a
  buffer would add a stage without splitting the wire. Its path starts at
  the register port's held write data and has the whole period.

Every clock leaf next to cluster 6 has eight sinks, the fanout limit. The
leaves with room are those of H2's list. The flop talks to
``event_seen[4]`` (leaf 12) and, through the mux, to ``read_data[4]`` (leaf
52), and its chain neighbours sit on leaf 13. Clock arrival at the sinks,
rise, in ns:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Sinks
     - Slow
     - Typical
     - Fast
   * - 52 (``read_data[4]``)
     - 8
     - 1.475
     - 0.947
     - 0.642
   * - 12 (``event_seen[4]``)
     - 8
     - 1.516
     - 0.991
     - 0.685
   * - 13 (``point_count[11]``, ``[10]``)
     - 8
     - 1.518
     - 0.992
     - 0.686
   * - 54, chosen
     - 7
     - 1.497
     - 0.960
     - 0.651
   * - 56
     - 7
     - 1.505
     - 0.967
     - 0.655
   * - 23
     - 4
     - 1.464
     - 0.946
     - 0.648

Leaf 54 lies inside the range of its partners at all three corners, and so
does leaf 56, but leaf 54 has a sink 76 um from the flop
(``noseg_count[25]``, placed there by ECO 1) where leaf 56's nearest sink
is 112 um away. Leaf 23 arrives before leaf 52 at the slow and typical
corners. Neither leaf is a macro's clock net or a trunk. The other
connections:

* Reset: ``net10130`` (6 loads, 29 um), a buffer of the core reset tree
  under ``_01584_``.
* Scan enable: ECO 1 tied the spare's scan enable low, so it comes from
  ``eco1_scan_en_tree_0_3`` (7 loads, 31 um).
* Chain: chain 0 (``clk``, through the register block) between
  ``u_regs.point_count[11]`` and ``point_count[10]``, both on leaf 13. The
  hop is 13 and 18 um, and chain 0 grows from 853 to 854 flops. The
  ``reg_clk`` chain and the synchronizers are not touched.

The flop launches into ``point_count[10]`` 35 ps before that flop's capture
clock at the fast corner, which leaves about 0.17 ns of hold as drawn by the
numbers of H1's path (clock to Q 150 ps, hold time at SCD -96 ps,
uncertainty 50 ps). H2 found that the fill grounded slows the capture
branch of leaves 12 to 14 by some 20 ps more than other branches.

Masks and fill
--------------

New nets and nets taken off and routed again are held to Metal2 and Metal3.
A tapped net gains a branch to its new pin. Its branch may reach Metal4,
where six of the nine tapped nets already lie (the clock leaf, the scan
enable, the reset buffer, both decodes and ``hold_wdata[4]``), but never
Metal5. The changed masks are therefore planned as Via1, Metal2, Via2,
Metal3, Via3 and Metal4. Metal1 holds no spare tie wiring here (the ties
are drawn on Metal2 and Metal3), so it is planned unchanged. Cont, the base
layers and their fill, Via4, Metal5 and the grid's layers above stay.

Metal2 and Metal3 fill is taken out over both clusters and the tap points
(x 1380 to 1560 um, y 100 to 230 um), 1,281 shapes, and that window is
filled again with the release's Metal2 and Metal3 rules, with the quiet
nets' keep-out of release 1.3.

The nets that change: 8 new, 7 taken off and routed again (``eco1_01138``,
``eco1_01048`` and the five tie nets of the two clusters' used inputs), 9
tapped or trimmed (``_01587_``, ``hold_wdata[4]``, ``event_seen[4]``, both
decodes, leaf 54, ``net10130``, ``eco1_scan_en_tree_0_3`` and
``point_count[11]``, which loses its sink ``point_count[10]/SCD`` to the
flop and gains the flop's SCD). The fill counts as one net, so the
prediction is 25 rerouted nets, and the goal allows 27.

The stage
---------

The help of the sign-off command says the router moves neighbours and that
wire type FIXED and dont_touch do not stop it, and it describes holding
whole masks in a scratch session. Five trials on scratch copies showed how
the router behaves on this layout, 5 to 30 s each:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Edits, every other net dont_touch, incremental global route
     - 54 nets changed: 26 neighbours moved, and tapped nets lost parts of
       their wires
   * - Every other net's wiring FIXED
     - the router stops: spare 5's flop Q has no access point
   * - FIXED, flop of cluster 6, tapped nets in the incremental session
     - 24 nets, no neighbour moved, but the incremental update took parts
       of the tapped nets off and the router rewired them. Kept as old
       wiring plus branch, they gave 9 markers beyond the release's 12 (a
       Metal3 short between ``eco1_scan_en_tree_0_3`` and ``net10130``,
       Metal2 spacing on ``point_count[11]``) and 14 wiring faults (loops)
   * - Metal4 and Metal5 closed by blockages
     - 2,203 markers, and the router then changed a fixed net
   * - FIXED, no incremental session, tapped nets up to Metal4
     - 24 nets, every tapped net's old wiring whole, 12 markers (the
       release's own at the notch ports) and no wiring fault

The last one is the stage (``flow/eco2_layout.mk``), a database or DEF
after each step:

#. ``1_prepared.def`` (``flow/eco2/prepare_def.py``): every net's wiring
   fixed, the seven nets to be routed again bare, ``point_count[11]``
   trimmed back from ``point_count[10]/SCD`` (6 of 31 elements: one Via1,
   two Via2, 14 um of Metal2 and Metal3), the fill taken out of the window.
#. ``2_routed.def`` (``flow/eco2/route.tcl``): the netlist edits of
   ``flow/eco2/netlist.tcl``, then global and detailed routing of the nets
   that are open.
#. ``3_spliced.def`` (``flow/eco2/splice_def.py``): the start's DEF with
   the new and rerouted nets taken whole and each tapped net's old wiring
   kept element for element plus its branch, grown from the new pin until it
   meets the old wiring. It stops if the route changed a net that it had to
   hold.
#. ``4_refilled.odb`` (``flow/eco2/refill.tcl``): the window filled again,
   the router's own check (at most the release's 12 markers) and the wiring
   check (no open, dead end or loop), and the copy with the fill as a
   grounded net.
#. The flow's final report and GDS merge on variant ``eco2``, then the
   release's top-cell step: metal fill, Activ fill and the L prBoundary in
   the top cell.

Results
-------

``make eco2-layout`` at commit ``9a72d8a``, 4 threads. The four stages took
28 s and the final report and GDS 40 s. A second build gave the same routed
DEF byte for byte.

::

    ECO 2 edits: 29 pins, 24 nets
    Wiring faults: 0
    branch _01587_: 19 held, 7 added, 0 of the route's own rewiring left out
    branch clknet_leaf_54_clk: 37 held, 8 added, 0 of the route's own rewiring left out
    Refill: 1254 shapes added, 19 beside quiet nets removed
    Fill shapes: 855684
    Route check: 12 markers, 0 wiring faults

Release 1.3 has 855,730 fill shapes, so the window lost 46 net. The DEF
comparison (``flow/eco2/def_compare.py``) against the filled DEF finds 24
nets changed, the fill changed and no component changed: 8 new, 8 tapped
nets whose old wiring is a subset of the new, and 8 whose pins changed
(the 7 rerouted and ``point_count[11]``).

The GDS XOR against release 1.3 (``make eco2-xor``, 452 s), per layer and
datatype, 44 pairs:

.. list-table::
   :header-rows: 1

   * - Layer
     - XOR area, um2
     - Shapes
   * - Via1
     - 0.61
     - 37
   * - Metal2, drawn
     - 51.54
     - 332
   * - Metal2, fill
     - 974.73
     - 2,634
   * - Via2
     - 2.62
     - 95
   * - Metal3, drawn
     - 92.93
     - 177
   * - Metal3, fill
     - 977.80
     - 1,827
   * - Via3
     - 0.40
     - 11
   * - Metal4, drawn
     - 35.28
     - 17

Every other pair is 0, Metal1, Activ and its fill, Metal5 and the
prBoundary included. The changed masks are Via1, Metal2, Via2, Metal3, Via3
and Metal4, as planned.

What ``layers`` means
---------------------

The frozen check reads the metal fill as one net, and its help leaves open
whether ``layers`` names the layers that may change or those that stay. Two
damaged copies of the filled DEF (``flow/eco2/move_fill.py``), each with one
fill rectangle moved by 0.1 um, were run against the filled DEF with
``--only frozen``:

.. list-table::
   :header-rows: 1

   * - Copy
     - ``layers``
     - Verdict
   * - Metal3 fill moved
     - absent
     - pass, ``nets_rerouted`` 1
   * - Metal3 fill moved
     - ``["Metal3"]``
     - fail: ``layer/Metal3: 1 changes: fill (fill new at 1000.34 493.44)``
   * - Metal3 fill moved
     - ``["Metal5"]``
     - pass
   * - Metal5 fill moved
     - ``["Metal3"]``
     - pass
   * - Metal5 fill moved
     - ``["Metal5"]``
     - fail: ``layer/Metal5: 1 changes: fill (fill new at 1000.14 498.84)``
   * - Metal3 fill moved
     - ``["met3"]``
     - error: the names are the technology's (Cont, Metal1, Via1 ...)

So ``layers`` lists the layers that must not change, fill included, and
with it absent no metal is compared. The check refuses a start that equals
the final layout byte for byte, so the undamaged case ran on a copy with
one comment line added (pass, 0 rerouted).

The configurations list Cont, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2. A first run with Metal1 in the list failed
``layer/Metal1: 15 changes``, each a new Via1 (``eco1_01080 (Via1_XY new at
1413.07 175.98)`` and 14 more): the check counts a via under its lower
layer. The XOR shows the Metal1 mask unchanged, so Metal1 is left out of the
list and the XOR holds it.

Planned and laid out
--------------------

``make eco2-net-table`` (``flow/eco2/net_timing.tcl`` and
``net_table.py``, commit ``99c59bd``, 6 minutes) times each changed net at
three corners in both modes, as drawn and with the fill grounded. The plan
is release 1.3's DEF with the edits applied, its own parasitics, and each
changed net given a lumped load: its old extracted wire if it had one, plus
0.2 fF/um of new wire times the corner's factor (times 1.023 with the fill
grounded, the mean rise of Metal2 and Metal3 nets in the window). The
measurement is ECO 2's own extraction. Worst over corners, modes and both
parasitics:

.. list-table::
   :header-rows: 1

   * - Net
     - Length, um
     - Load, fF
     - Slew, ps
     - Setup, ns
     - Hold, ns
   * - ``eco2_noseg`` (flop to chain and buffer)
     - 53 / 68
     - 19.5 / 20.5
     - 148 / 155
     - +6.231 / +6.261
     - +0.077 / +0.085
   * - ``eco2_noseg_read`` (buffer to mux)
     - 127 / 127
     - 31.8 / 32.1
     - 213 / 211
     - +6.231 / +6.261
     - +0.446 / +0.452
   * - ``eco2_clear_n``
     - 106 / 112
     - 26.7 / 28.0
     - 318 / 327
     - +5.223 / +5.187
     - +0.686 / +0.693
   * - ``eco1_01138`` (read bit 4, rerouted)
     - 55 / 85
     - 15.3 / 22.0
     - 358 / 466
     - +4.152 / +4.082
     - +0.502 / +0.514
   * - ``clknet_leaf_54_clk`` (tapped)
     - 340 / 340
     - 80.1 / 81.0
     - 146 / 150
     - +2.517 / +2.514
     - +0.077 / +0.085
   * - ``u_regs.event_seen[4]`` (tapped)
     - 95 / 103
     - 30.8 / 32.9
     - 215 / 223
     - +1.888 / +1.867
     - +0.288 / +0.285
   * - ``u_regs.point_count[11]`` (trimmed and tapped)
     - 83 / 67
     - 29.7 / 26.9
     - 208 / 187
     - +3.221 / +3.245
     - +0.209 / +0.200

The first figure is the plan, the second the layout. The other 17 nets are
in ``build/eco2/nets/net_table.rst``. No net has hold below +0.05 ns, setup
below +0.2 ns, or a slew or capacitance over its Liberty limit. The hold
nearest the bar is the flop's hop into ``point_count[10]/SCD`` at the fast
corner with the fill grounded, +0.085 ns against +0.077 ns planned. The
largest miss of the plan is ``eco1_01138``: held to Metal2 and Metal3
beside fixed wires, it runs 12 um west of the mux and back, 85 um against
55 um, and its path loses 72 ps of its 4 ns of setup. Tie nets, scan enable
and the holds of the register port's crossings carry no timed path, and
the table fails if one of them becomes timed.

Sign-off on the layout
----------------------

Three runs on the build of commit ``9a72d8a`` (4 threads each), before the
bench of revision 0x03 was final:

* ``--only`` the logic, layout and timing checks (``eco2_first``): equiv
  (6 of 6) and rtl (7 of 7) pass against the patched RTL and its
  synthesis, and every layout and timing check passes. frozen failed its
  Metal1 item, as above, and the goals lacked the bench figures. Figures:
  ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
  0, ``nets_rerouted`` 25 (the prediction), setup +0.550 / +2.095 / +2.604
  ns and hold +0.276 / +0.175 / +0.079 ns at slow, typical and fast as
  drawn, skew 0.154 ns.
* gatesim, power and ir (``eco2_power``): gatesim 24 of 24, 101.19 mW,
  drop 3.49 mV, as for release 1.3.
* drc and lvs (``eco2_decks``): LVS 13 of 13, and drc flagged the six
  density window rules of release 1.3 and nothing else, on the same windows
  (7, 7, 7, 7, 6 and 5 of AFil.g2 and M1Fil.h to M5Fil.h).

The full run, recorded (``signoff run signoff/savory_edc_eco2.toml
--record``, commit ``99c59bd``, 4 threads, 70 minutes, drc the longest at 70, beside
other work), passed 29 checks, bench, coverage (lines and branches),
mutants, gatesim, power, ir, frozen (14 of 14) and goals (9 of 9) among
them, and failed drc on the same six rules. The ``tool:`` rows for this
configuration went into ``tb/pending`` while it ran, so it read FAIL where a
run with them reads OPEN. Its figures are the rows of ``runs/signoff.csv``
that later runs are held to.

Not checked
-----------

The plan's arrivals come from the flow's SPEF of release 1.3, not from the
sign-off parasitics. No cell could mend a hold miss, so the new hops were
judged by the numbers above before routing and by the sign-off run after.
