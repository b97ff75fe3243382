H2: hold of the filled layout path by path, as drawn and with the fill grounded
================================================================================

H2 times the hold paths of release 1.3, ECO 1's routed layout with its own
fill, one by one on both parasitics that run V2's rule asks for: the layout
as drawn, and the copy whose fill is a grounded net
(``build/filled/layout/savory_edc_fill_net.def``). It reads the build of
release 1.3 rebuilt byte for byte (DEF sha256 ``ca3de99a58c8``, GDS
``4855494cbb5e``) at commit ``a0e4350`` and rebuilds no layout. The
parasitics are those of ``make fill-timing HANDOFF_SOURCE=filled``, and the
timer session (``flow/layout_session.tcl``) is set up as that target's own
``report_timing.tcl``. As drawn it gives H1's figures to 0.1 ps on every
path and net below, although H1 read the sign-off runs' SPEFs. Every figure
here comes from run H2.

The worst hold path
-------------------

The fill takes 21.4 ps from ``u_regs.point_count[14]`` into
``u_regs.point_count[13]/SCD`` at the fast corner (+0.0787 to +0.0573 ns),
and 25.6 ps at the typical corner. The launch flop's Q net has almost no
part in it. The ECO rerouted that net to 43 um on Metal2 and Metal3 (run
H1), and the fill adds 0.16 fF to it and 0.3 ps to the stage. Nearly all of
the loss is in the clock tree.

The fill is grounded metal beside every wire, and the extractor books it as
ground capacitance. Each clock net on the path gains 1.6 to 33% of wire
capacitance, while its coupling changes by 0.04 fF at most. Both clocks
arrive later, but not by the same amount. The launch clock arrives 49.3 ps
later and the capture clock 72.3 ps later. The two branches part at
``clknet_0_clk``, and from there the capture branch carries nearly twice the
wire of the launch branch: 514 fF against 268 fF as drawn, which grows by
102 fF against 60 fF. The launch branch stays west of x = 1,540 um, from
``clkbuf_leaf_0_clk`` at (1072, 680) down to the leaf buffer at (1523, 140).
The capture branch runs east from ``clkbuf_1_1__f_clk`` at (1872, 359) as
far as x = 2,765 um and comes back west on ``clknet_7_3__f_clk``, a net of
1,231 ohm driven from (1870, 427) that feeds the leaves
``clknet_leaf_12_clk`` to ``clknet_leaf_14_clk`` in the register block and
one more leaf at (2628, 270). That one net costs 13.5 ps. Its slew at
``clkbuf_leaf_14_clk/A`` rises from 79.6 to 101.2 ps, and the buf_4 leaf
driver loses another 9.5 ps to that slew, while its own load grows by 0.3
fF.
The fill timing reports show the two stages (fast, func, as drawn, then with
the fill grounded)::

     4    0.157    0.023    0.110    0.635 ^ clkbuf_7_3__f_clk/X (sg13g2_buf_16)
     8    0.032    0.034    0.137    0.772 ^ clkbuf_leaf_14_clk/X (sg13g2_buf_4)

     4    0.201    0.025    0.115    0.687 ^ clkbuf_7_3__f_clk/X (sg13g2_buf_16)
     8    0.032    0.035    0.157    0.844 ^ clkbuf_leaf_14_clk/X (sg13g2_buf_4)

The stages after the split account for -20.7 ps (+29.3 on the launch
branch, +50.0 on the capture branch). The shared nets ``clk`` and
``clknet_0_clk`` add 2.3 ps more to the late capture side than to the early
launch side, and the reconvergence pessimism gives back 1.4 ps of it. The
later data (+0.3 ps) and the hold time (-0.1 ps) make up the rest.

Path totals at the fast corner, func mode, in ps (run H2). Shift mode gives
the same figures to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Row
     - As drawn
     - Fill grounded
     - Change
   * - Launch clock at ``point_count[14]/CLK``
     - 643.9
     - 693.2
     - +49.3
   * - Data arrival at ``point_count[13]/SCD``
     - 794.4
     - 844.0
     - +49.6
   * - Capture clock at ``point_count[13]/CLK``
     - 772.4
     - 844.7
     - +72.3
   * - Clock uncertainty
     - 50.0
     - 50.0
     - 0
   * - Clock reconvergence pessimism
     - -10.2
     - -11.7
     - -1.4
   * - Library hold time at ``SCD`` (data slew 50.1 / 50.4 ps)
     - -96.5
     - -96.4
     - +0.1
   * - Data required
     - 715.7
     - 786.6
     - +71.0
   * - Slack
     - 78.7
     - 57.3
     - -21.3

Each net of the path with its fast-corner SPEF figures (total wire
capacitance, of which coupling, in fF) and its stage, the arc of its driver
plus its wire to the next pin, in ps. Figures are as drawn / with the fill
grounded (run H2, func mode).

.. list-table::
   :header-rows: 1

   * - Net (branch)
     - Wire capacitance
     - Of which coupling
     - Driver arc
     - Wire
     - Stage change
   * - ``clk`` (both)
     - 65.70 / 87.63
     - 0 / 0
     - 10.2 / 12.3
     - 23.4 / 28.8
     - +7.5 launch, +8.3 capture
   * - ``clknet_0_clk`` (both)
     - 165.06 / 211.43
     - 0 / 0
     - 63.2 / 69.6
     - 29.0 / 35.1
     - +12.5 launch, +14.0 capture
   * - ``clknet_leaf_0_clk`` (launch)
     - 52.20 / 69.16
     - 0 / 0
     - 64.6 / 71.3
     - 6.9 / 8.8
     - +8.5
   * - ``clknet_3_3_0_clk`` (launch)
     - 8.11 / 9.45
     - 0 / 0
     - 55.3 / 59.1
     - 1.5 / 1.6
     - +3.9
   * - ``clknet_4_3_0_clk`` (launch)
     - 14.12 / 17.18
     - 0 / 0
     - 70.5 / 73.2
     - 5.2 / 5.6
     - +3.2
   * - ``clknet_5_1_0_clk`` (launch)
     - 124.10 / 156.87
     - 4.43 / 4.39
     - 53.6 / 55.7
     - 23.0 / 28.2
     - +7.3
   * - ``clknet_6_3_0_clk`` (launch)
     - 9.39 / 9.85
     - 0.22 / 0.22
     - 58.0 / 62.4
     - 4.0 / 4.0
     - +4.4
   * - ``clknet_7_2_0_clk`` (launch)
     - 27.57 / 30.22
     - 1.71 / 1.69
     - 45.1 / 45.5
     - 8.5 / 8.8
     - +0.7
   * - ``clknet_8_5__f_clk`` (launch)
     - 21.77 / 24.07
     - 0.81 / 0.81
     - 57.5 / 58.2
     - 8.4 / 8.6
     - +0.9
   * - ``clknet_leaf_46_clk`` (launch leaf)
     - 11.04 / 11.22
     - 2.15 / 2.15
     - 54.8 / 55.2
     - 1.2 / 1.2
     - +0.4
   * - ``u_regs.point_count[14]`` (data)
     - 5.80 / 5.96
     - 1.20 / 1.20
     - 149.4 / 149.7
     - 1.0 / 1.0
     - +0.3
   * - ``clknet_1_1__f_clk`` (capture)
     - 100.74 / 118.66
     - 0 / 0
     - 73.6 / 80.4
     - 14.2 / 16.1
     - +8.7
   * - ``clknet_3_6_0_clk`` (capture)
     - 41.68 / 48.79
     - 0 / 0
     - 85.2 / 90.3
     - 12.0 / 13.4
     - +6.6
   * - ``clknet_4_5_0_clk`` (capture)
     - 20.11 / 23.08
     - 0 / 0
     - 63.1 / 66.0
     - 7.2 / 7.6
     - +3.3
   * - ``clknet_5_2__f_clk`` (capture)
     - 78.99 / 99.69
     - 0.04 / 0.04
     - 54.3 / 55.8
     - 16.0 / 18.4
     - +3.9
   * - ``clknet_6_4_0_clk`` (capture)
     - 123.89 / 132.63
     - 0.23 / 0.23
     - 58.5 / 61.1
     - 37.6 / 39.6
     - +4.5
   * - ``clknet_7_3__f_clk`` (capture)
     - 142.10 / 186.12
     - 0.69 / 0.69
     - 72.7 / 75.3
     - 37.9 / 48.7
     - +13.5
   * - ``clknet_leaf_14_clk`` (capture leaf)
     - 6.58 / 6.87
     - 0.21 / 0.21
     - 98.8 / 108.3
     - 0.8 / 0.8
     - +9.5

The stage report gives the slack to 0.01 ps and the path tables to 0.1 ps,
hence -21.3 ps here and -21.4 ps below.

ECO 1's scan paths one by one
-----------------------------

The six scan paths of H1 and two that the ECO net slack below adds were
timed one by one (``flow/eco1_hold_paths.txt``). Seven of them capture on
``clknet_leaf_12_clk``, ``clknet_leaf_13_clk`` or ``clknet_leaf_14_clk``,
the three leaves that ``clknet_7_3__f_clk`` drives in the register block.
Each loses 14 to 21 ps at the fast corner, and its data required time moves
by 70.4 to 70.9 ps in every case against 49.6 to 56.6 ps of arrival, so
they share the cause above. The eighth, ``u_regs.bist_fail_bits[3]`` into
``u_mbist.fail[0]/SCD``, captures on the gated BIST clock
(``clknet_leaf_2__00536_``), whose required time moves by 47.3 ps against
58.1 ps of arrival, and gains 10.7 ps. The slack of a path differs by 0.2 ps at
most between func and shift mode, so the table gives func.

Hold slack per path, func mode, in ns as drawn / with the fill grounded,
and the change in ps (run H2).

.. list-table::
   :header-rows: 1

   * - Path
     - Slow
     - Typical
     - Fast
   * - ``point_count[14]`` to ``point_count[13]/SCD``
     - +0.3505 / +0.3102, -40.3
     - +0.1757 / +0.1501, -25.6
     - +0.0787 / +0.0573, -21.4
   * - ``fail_count[14]`` to ``stall_count[12]/SCD``
     - +0.4001 / +0.3613, -38.8
     - +0.2029 / +0.1781, -24.8
     - +0.0951 / +0.0742, -20.9
   * - ``fail_count[15]`` to ``fail_count[12]/SCD``
     - +0.4068 / +0.3685, -38.3
     - +0.2055 / +0.1809, -24.6
     - +0.0956 / +0.0748, -20.8
   * - ``scratch[3]`` to ``result_count[10]/SCD``
     - +0.4262 / +0.3992, -27.0
     - +0.2127 / +0.1938, -18.9
     - +0.0975 / +0.0799, -17.6
   * - ``scratch[8]`` to ``result_count[8]/SCD``
     - +0.4339 / +0.4010, -32.9
     - +0.2156 / +0.1936, -22.0
     - +0.0986 / +0.0794, -19.2
   * - ``bist_fail_bits[3]`` to ``u_mbist.fail[0]/SCD``
     - +0.3519 / +0.3857, +33.8
     - +0.1935 / +0.2147, +21.2
     - +0.0992 / +0.1099, +10.7
   * - ``noseg_count[1]`` to ``event_seen[4]/SCD``
     - +0.4647 / +0.4507, -14.0
     - +0.2289 / +0.2172, -11.7
     - +0.1038 / +0.0897, -14.1
   * - ``result_count[14]`` to ``result_count[16]/SCD``
     - +0.4927 / +0.4532, -39.5
     - +0.2505 / +0.2252, -25.3
     - +0.1211 / +0.0999, -21.2

All registers are in ``u_regs`` except ``u_mbist.fail[0]``. At the slow
corner every ECO path but the BIST one also loses slack, but all stay above
+0.31 ns, and the slow corner's worst hold is elsewhere (+0.276 ns as
drawn).

Slack on the ECO's nets
-----------------------

``eco_net_slack.tcl`` ran as in H1 on the 1086 nets of ``rerouted.txt``
and the nets of every ``eco1_*`` cell, on both parasitics at each corner
and mode. As drawn it gives H1's figures, with the same 148 constant nets
and 248 (func) and 263 (shift) nets without a hold check. With the fill
grounded, eleven ECO nets are below +0.1 ns of hold at the fast corner,
against nine as drawn. ``u_regs.noseg_count[1]`` with its launch leaf
``clknet_leaf_28_clk``, and ``u_regs.result_count[14]``, drop below the bar,
and ``u_regs.bist_fail_bits[3]`` rises above it. Func and shift agree to 0.1
ps on every one.

.. list-table::
   :header-rows: 1

   * - Net
     - Hold, fast, drawn (ns)
     - Fill grounded (ns)
     - Change (ps)
   * - ``u_regs.point_count[14]``
     - +0.0787
     - +0.0573
     - -21.4
   * - ``u_regs.fail_count[14]``, ``clknet_leaf_45_clk`` (launch)
     - +0.0951
     - +0.0742
     - -20.9
   * - ``u_regs.fail_count[15]``
     - +0.0956
     - +0.0748
     - -20.8
   * - ``u_regs.scratch[8]``, ``clknet_leaf_12_clk`` (capture)
     - +0.0986
     - +0.0794
     - -19.2
   * - ``u_regs.scratch[3]``, ``clknet_leaf_50_clk`` (launch)
     - +0.0975
     - +0.0799
     - -17.6
   * - ``u_regs.noseg_count[1]``, ``clknet_leaf_28_clk`` (launch)
     - +0.1038
     - +0.0897
     - -14.1
   * - ``u_regs.result_count[14]``
     - +0.1211
     - +0.0999
     - -21.2
   * - ``u_regs.bist_fail_bits[3]``
     - +0.0992
     - +0.1099
     - +10.7

Setup stays above +0.43 ns on every ECO net with the fill grounded
(``clknet_leaf_29_clk``, slow, func). The smallest hold slack over the ECO
nets is that of ``u_regs.point_count[14]`` at every corner and mode.

Nets near the register block
----------------------------

ECO 2 will add a flop and a few gates to the register block by metal only,
so no cell can mend hold there afterwards. ``flow/hold_paths.tcl`` takes the
bounding box of the ``u_regs.*`` registers, (1347, 42) to (1583, 348) um,
and gives every net with a pin on one of its 1,922 cells the worst hold
slack of its pins. A clock net also takes the pins of the registers it
clocks. Of the 1,874 nets with a hold check at the fast corner, 22 are
below +0.1 ns both as drawn and with the fill grounded, 41 below +0.15 ns
with the fill grounded (45 as drawn) and 280 below +0.2 ns (288). With the
fill grounded, the 22 are the first seven data nets below and fifteen clock
nets of the same paths.

Data nets of the area with the least hold slack at the fast corner with the
fill grounded, the worse of the two modes, in ns (run H2).

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Drawn
     - Fill grounded
     - Change (ps)
   * - ``u_regs.point_count[14]``
     - 4
     - +0.0787
     - +0.0573
     - -21.4
   * - ``u_regs.fail_count[14]``
     - 4
     - +0.0951
     - +0.0742
     - -20.9
   * - ``u_regs.fail_count[15]``
     - 5
     - +0.0956
     - +0.0748
     - -20.8
   * - ``u_regs.scratch[8]``
     - 3
     - +0.0986
     - +0.0794
     - -19.2
   * - ``u_regs.scratch[3]``
     - 3
     - +0.0975
     - +0.0799
     - -17.6
   * - ``u_regs.noseg_count[1]``
     - 5
     - +0.1038
     - +0.0897
     - -14.1
   * - ``u_regs.result_count[14]``
     - 6
     - +0.1211
     - +0.0999
     - -21.2
   * - ``u_regs.bist_fail_bits[3]``
     - 3
     - +0.0992
     - +0.1099
     - +10.7
   * - ``u_regs.fail_count[2]`` and its hold buffer net ``net11211``
     - 5
     - +0.1397
     - +0.1241
     - -15.6
   * - ``u_regs.scratch[4]`` and ``net11373``
     - 3
     - +0.1465
     - +0.1276
     - -18.9

On the clock side, the leaves with the least margin are the launch and
capture leaves of those paths, all at the fanout limit of eight:
``clknet_leaf_46_clk`` and ``clknet_leaf_14_clk`` (+0.0573 ns),
``clknet_leaf_45_clk`` (+0.0742), ``clknet_leaf_12_clk`` and
``clknet_leaf_47_clk`` (+0.0794), ``clknet_leaf_13_clk`` and
``clknet_leaf_50_clk`` (+0.0799). Their trunk nets ``clknet_5_1_0_clk``,
``clknet_6_3_0_clk``, ``clknet_7_2_0_clk``, ``clknet_8_5__f_clk`` and
``clknet_8_6__f_clk`` carry the same paths. Leaves of the area with room
for another load, with their hold slack at the fast corner with the fill
grounded: ``clknet_leaf_56_clk`` (7 loads, +0.1469 ns),
``clknet_leaf_23_clk`` (4, +0.1502), ``clknet_leaf_54_clk`` (7, +0.1524)
and ``clknet_leaf_24_clk`` (7, +0.1650) on ``clk``, and several leaves of
the gated BIST and register-port clocks from +0.110 ns.

Worst slack overall
-------------------

``make fill-timing-tables HANDOFF_SOURCE=filled`` on this build gives R4's
and D3's figures to the last digit. The tables' check that the drawn
variant times exactly as ECO 1's own database before the fill passed.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, drawn
     - Setup, grounded
     - Hold, drawn
     - Hold, grounded
     - Worse of the two (setup, hold)
     - R4
   * - func, slow
     - +0.556
     - +0.431
     - +0.276
     - +0.310
     - +0.431, +0.276
     - +0.431, +0.276
   * - func, typical
     - +2.095
     - +1.932
     - +0.175
     - +0.150
     - +1.932, +0.150
     - +1.932, +0.150
   * - func, fast
     - +2.604
     - +2.573
     - +0.079
     - +0.057
     - +2.573, +0.057
     - +2.573, +0.057
   * - shift, slow
     - +2.623
     - +2.429
     - +0.276
     - +0.310
     - +2.429, +0.276
     - +2.429, +0.276
   * - shift, typical
     - +4.790
     - +4.682
     - +0.175
     - +0.150
     - +4.682, +0.150
     - +4.682, +0.150
   * - shift, fast
     - +6.062
     - +5.999
     - +0.079
     - +0.057
     - +5.999, +0.057
     - +5.999, +0.057

The wire count check read 855,730 wires more with the fill at every corner,
the number of fill shapes. No setup, hold, slew or capacitance limit is
broken in either variant.

Commands
--------

Run in the work tree at commit ``a0e4350``, four threads at a time. The
``-o`` options keep make from refilling the layout, whose make file is newer
than the fill stage's outputs in this build::

    KEEP="-o $PWD/build/filled/layout/2_metal.odb -o $PWD/build/filled/layout/savory_edc_fill_net.def"
    make -j 4 HANDOFF_SOURCE=filled FILL_THREADS=1 $KEEP <the timing files of both variants> build/filled/fill/wires.txt
    make -j 2 HANDOFF_SOURCE=eco1 timing
    make -j 4 HANDOFF_SOURCE=filled FILL_THREADS=1 $KEEP fill-timing
    make HANDOFF_SOURCE=filled $KEEP fill-timing-tables
    make -j 4 HANDOFF_SOURCE=filled $KEEP hold-paths
    make HANDOFF_SOURCE=filled $KEEP hold-paths-selftest

``make hold-paths`` (``flow/hold_paths.mk``) runs the router's timer with
one thread per session, 28 sessions in about half a minute, and writes its
tables to ``build/filled/hold_paths/hold_paths.rst``. ``path_stages.tcl``
and ``eco_net_slack.tcl`` now take ``TIMING_SESSION=layout_session.tcl`` in
place of a sign-off run's session, since sign-off's timing does not see the
fill. ``flow/spef_net_loads.py`` reads each net's capacitance from the SPEF.

Self-tests. The path session stopped on a path list that names
``u_regs.point_count[99]``. The net loads stopped on a net that the SPEF
lacks. The tables stopped on a missing table (``paths_shift_typ.tsv``), on a
path timed as drawn but not with the fill grounded, and on a stage report
cut before its slack line.

Not checked
-----------

- The fill was extracted grounded only. Floating fill, which would load the
  clock nets less, was not modelled, and no crosstalk delay was computed.
  Coupling counts as grounded load, as in sign-off.
- No sign-off run was made, since sign-off's timing does not see the fill.
  Only the project's own extraction was read, which gives H1's sign-off
  figures as drawn.
- The stage breakdown was done for the ``point_count`` path alone. For the
  other paths only their slack, arrival, required time and clock leaves were
  compared.
- The area of the register block is the box of its registers. Cells of the
  ECO outside it and the nets of the gates that ECO 2 will use were not
  chosen in advance. Hold of paths that ECO 2 will create was not
  estimated.
