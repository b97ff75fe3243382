L6: final layout: placement to GDS, checks and views
====================================================

Inputs. Netlist build/synth/savory_edc.v (md5 1a8a3f58, 35,274 cells, 5,820
flops), flow constraints build/synth/savory_edc.sdc, flow/ as in this round.
Commands: make -j3 layout clock-skew timing handoff doc/layout.png, then
make flow-ci clock-skew-selftest. ORFS itself runs serially on 8 threads.

Run time per stage (s), and utilization over the L core (3.502 mm2, macros
1.169 mm2 included, fill excluded):
::

  stage                 time   design area   utilization
  floorplan               4    1.852 mm2       52.9%
  placement              23    1.865 mm2       53.3%
  clock tree + repair    22    1.882 mm2       53.7%
  global route           8     1.885 mm2       53.8%
  detailed route          7    1.885 mm2       53.8%
  fill, report            6
  GDS merge              21
  skew check, timing,
  views, picture        ~300 (three sessions at a time, 2 threads each)

Clock tree (clk): 9 levels, 975 clock buffers in the final netlist, 15 of
them sg13g2_buf_2 ahead of 7 macros. reg_clk: 8 leaf buffers.

Cells after repair: 42,079 without fill (295,622 fill cells). Hold buffers
inserted: 25 at the floorplan's repair, 468 after the tree, 157 at global
route; 625 remain in the netlist by name, 283 of them delay cells
(dlygate4sd1/sd2/sd3). The specification expected about 1,500 delay cells
at the macro inputs, but ten of the twelve macros are clocked early.

Global route: overflow 10,510 tracks at the first routes, 0 after 5 extra
iterations (tightest gcell area 83% of what detailed routing can fill).
Detailed route: 0 violations. Antennas: 7 diodes after global route, 2
diodes and 172 jumpers after detailed route, then 0 net and 0 pin
violations.

Timing from the final DEF in OpenROAD, kit extraction rules, capacitance x1.12
slow, x1.0 typical, x0.88 fast, one session per corner:
::

  corner  mode   setup WNS   TNS    hold WNS   slew/cap violations
  slow    func    +0.397    0.000    +0.342        0 / 0
  typ     func    +2.060    0.000    +0.197        0 / 0
  fast    func    +2.571    0.000    +0.096        0 / 0
  slow    shift   +3.034    0.000    +0.342        0 / 0
  typ     shift   +5.067    0.000    +0.197        0 / 0
  fast    shift   +6.251    0.000    +0.096        0 / 0

Worst setup at slow: the lane input registers g_lane[3].u_lane.segment[*]
(0.397 to 0.58 ns).
Worst hold at fast: SRAM data inputs. The BIST check registers (bist_ones,
bist_zeros) no longer appear among the worst paths, now that the constraints
carry their two-cycle paths.

Clock skew over all 5,761 clk sinks (24 of them macro clock pins):
::

  corner   register mean   earliest (directory A_CLK)   latest    skew
  slow        1.532 ns          1.178 ns               1.601 ns   0.423 ns
  typ         0.986 ns          0.752 ns               1.033 ns   0.281 ns
  fast        0.669 ns          0.516 ns               0.717 ns   0.202 ns

Macro lead at the slow corner (limit 0.4 ns): directory 0.354, edge queues
0.328 and 0.323, bank 2 0.307, line buffer 1 0.285, tolerance 0.283, line
buffer 3 0.251, bank 3 0.227, line buffers 2 and 0 0.113 and 0.111, banks 0
and 1 0.021 and 0.008.

Checks: floorplan check on the placed and the routed DEF pass (utilization
53.3% and 53.8%, no cell, pin or wire in the notch), placed checks pass, and
both self-tests fail where they should. The clock skew self-test fails on a
skew limit of 0.01 ns (0.423 ns), a lead limit of 0.05 ns (20 pins), and a
register clock detoured through six buffers (0.960 ns).

GDS: pin shapes on datatype 2 of their metal, labels on datatype 25 (10/2
176 and 10/25 on Metal2, 30/2 and 30/25 on Metal3, 134/2 and 134/25 on
TopMetal2 for the 10 supply pins), as sign-off reads IHP pins.

Not run: signoff, KLayout DRC and LVS, the stricter antenna deck of the
closing notes. Power and IR drop were not looked at beyond the flow's own
figure (worst drop 8.1 mV on VDD and 7.4 mV on VSS, 0.67%, with every
strap fed, which says little about the five taps).
