G1 to G3: clearing the virus hot spots
======================================

Runs: ``make layout`` and ``make timing`` on three changes of the power grid
and the clock tree, each judged by an estimate of the virus drop; then the
full sign-off of the last one (F3). The RTL did not change.

Before
------

F2's virus map has no local peak. The drop rises smoothly from each tap,
and the worst cells lie in the upper lane strip near (1,070, 1,255) um,
1,000 um or more from the nearest taps. The 99th percentile is within
0.3 mV of the worst on both rails, so with the specification's hot-spot
threshold (80% of the worst) one cluster covers most of the left half
(297 windows on VDD), with seven single windows at the notch corner, at
four SRAMs and at clock buffers on the east side.

To place the drop by layer we solved the virus load again on F2's layout
with one group of layers at a ten-thousandth of its resistance
(``make ir-whatif``, run on F2 with the power table of its sign-off run;
with no layer changed it gives the sign-off drop exactly)::

    rail  lossless      worst mV  mean mV
    VDD   none             5.673    4.132
    VDD   top_metal        0.663    0.150
    VDD   top_metal2       1.077    0.440
    VDD   via_stack        4.964    3.764
    VDD   metal1           4.529    3.579
    VSS   none             6.215    4.675
    VSS   top_metal        0.769    0.154
    VSS   top_metal2       1.114    0.451
    VSS   via_stack        5.733    4.426

About 88% of the worst drop lay in TopMetal1, TopVia2 and TopMetal2, and
81% in TopMetal2 alone, on the long way back to the west and south taps.
The via stacks held about 0.7 mV and the Metal1 rails less (a lossless
Metal1 also joins the rows sideways, so its figure overstates them). The
report of ``make ir-report`` agrees: along the path from each worst point to
its nearest tap, TopMetal2 takes 69% (VDD) and 72% (VSS). Cells within
50 um of the worst points draw only 0.5 to 0.7 mW, so local current is not
the cause. The two west taps also showed crowding: a cell at the upper west
tap already had 1.3 mV, since the whole tap current ran 62 um along one
20 um stub and then one strap to the first TopMetal1 pair.

Changes
-------

- G1: TopMetal1 and TopMetal2 straps 18 um wide instead of 10 um. Neither
  layer carries a signal, so no track is lost. 18 um is the most that the
  24 um VDD and VSS pair under each tap allows with 6 um between them.
- G2: a TopMetal1 pair along the west edge of the core, so that the west
  stubs end on it after 20 um; via stacks of twelve columns instead of
  eight; clock buffers and clock gates keep two sites clear on each side.
- G3: via stacks of ten columns, since twelve left global routing one
  Metal2 track short beside bank 3.

The estimates below come from the first version of the what-if, which left
the power of 6,800 instances with brackets in their names to the solver and
so read 0.45 to 0.55 mV above the sign-off drop on F2. They compare the
steps with each other. Timing is the project's own report at each corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Drop estimate VDD / VSS (mV)
     - Setup, slow
     - Hold, fast / typ / slow
     - Global route overflow
     - Router DRC
   * - F2 layout
     - 6.12 / 6.77
     - +0.562
     - +0.088 / +0.175 / +0.326
     - 0
     - 0
   * - G1
     - 4.44 / 4.48
     - +0.559
     - +0.075 / +0.144 / +0.281
     - not recorded
     - 0
   * - G2
     - 3.39 / 3.67
     - +0.564
     - +0.064 / +0.139 / +0.219
     - 1 track (Metal2)
     - 0
   * - G3
     - 3.37 / 3.73
     - +0.556
     - +0.093 / +0.175 / +0.281
     - 0
     - 0

Widening took the worst estimate down by a third. After it the worst spot
sat next to the upper west tap, which the edge pair then relieved. Ten
columns gave the same drop as twelve, within 0.06 mV, without the overflow.
Fast-corner hold moved by up to 24 ps between runs, with the placement, and
G3 has the most of the three.

A first G1 layout failed the floorplan check: its straps seemed to reach
6 um into the notch. The check read a special wire as running half its
width past each end point, as a regular wire does. The layout's writer and
the GDS stream both end it flush, and the streamed GDS of F2 showed the
straps ending where the database does, so the check now reads special
wires that way and the layout was not changed.

After: F3
---------

F3 is the full sign-off of G3 (``runs/F3-signoff-after-grid.rst``). Its
figures against F2, both from ``make ir-report`` and ``make ir-compare``:

.. list-table::
   :header-rows: 1

   * - Figure
     - F2
     - F3
   * - Virus power (mW)
     - 100.82
     - 100.91
   * - Virus worst drop VDD / VSS (mV)
     - 5.673 / 6.215
     - 2.969 / 3.475
   * - Virus mean drop VDD / VSS (mV)
     - 4.258 / 4.790
     - 2.117 / 2.470
   * - Virus 99th percentile VDD / VSS (mV)
     - 5.442 / 6.093
     - 2.841 / 3.189
   * - Windows at or above F2's thresholds (4.538 / 4.972 mV)
     - 310 / 350
     - 0 / 0
   * - Sustained worst drop VDD / VSS (mV)
     - 4.642 / 5.063
     - 2.457 / 2.921
   * - Setup slack, slow (ns)
     - +0.562
     - +0.556
   * - Hold slack, fast / typ / slow (ns)
     - +0.088 / +0.175 / +0.326
     - +0.093 / +0.175 / +0.281
   * - Clock skew over every clk sink, slow / typ / fast (ns)
     - 0.473 / 0.301 / 0.222
     - 0.443 / 0.301 / 0.224
   * - Clock buffers (clk tree, reg_clk tree, macro lead)
     - 985 (953, 14, 18)
     - 969 (937, 13, 19)
   * - Clock power (mW)
     - 10.80
     - 10.82
   * - Signal wire length (mm)
     - 2,309
     - 2,318

The same what-if on F3 places its smaller drop much as before::

    rail  lossless      worst mV  mean mV
    VDD   none             2.969    1.993
    VDD   top_metal        0.550    0.121
    VDD   top_metal2       0.667    0.252
    VDD   via_stack        2.422    1.703
    VSS   none             3.475    2.355
    VSS   top_metal        0.753    0.125
    VSS   top_metal2       0.850    0.256
    VSS   via_stack        2.950    2.170

The top metals still hold about 80% of the worst drop, now 2.4 and 2.7 mV
instead of 5.0 and 5.4 mV, and the via stacks about 0.5 mV.

Every hot spot of F2 is cleared: the worst window of each F2 cluster now
reads 2.0 to 3.0 mV. Taken on its own, F3's map still has windows at 80%
of its own worst (226 on VDD, 227 on VSS), since the drop remains a smooth
rise away from the taps. Its worst VSS point moved to the lane strip just
west of the notch corner (g_lane[2] at (1,557, 821) um), where the notch
takes away the feed from the northeast. Scaled to 1.25 times the virus
power, the worst drop is 4.3 mV (0.36%), against 24 mV.

F3's virus run uses the virus data of W1, which raised the analysis's
estimate of the tolerance check by 23 uW, and the total by 0.01 mW on F2's
layout. The power difference between F2 and F3 is within that and the
new layout.

Not checked here: current density in the grid, glitch power and the drop
at instants within a cycle. The what-if figures are estimates beside the
sign-off check and not a second sign-off.
