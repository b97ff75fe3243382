L4: placement: registers behind the macros
==========================================

After the synthesis netlist changed (67a4cf34, 35,169 cells), flow-ci failed
its floorplan check on the placed DEF, which it had passed on the earlier
netlist (farthest 285.8 um):
::

  FAIL macro registers: 5 miss(es)
     g_lane[3].u_lane.segment[58]$_DFF_P_ lies 404.06 um from the pins of g_lane[3].u_bank.u_macro
     g_lane[3].u_lane.segment[59]$_DFF_P_ lies 371 um ...
     ... segment[60], [61], [62] at 321 to 339 um

Try 1 (scratch). An INCLUSIVE region per macro for its capture registers,
220 um deep from the pin edge. The farthest register came to 202 um, but
legalization moved cells by up to 590 um (240 um without the regions), and
HPWL after legalization rose from 2.06 to 2.80 m (+36%). Not taken.

Try 2 (taken). macro_registers.tcl, in POST_GLOBAL_PLACE_TCL, moves any
capture register beyond the 300 um reach to 240 um from its macro's pin edge,
within the macro's span, and the detailed placement after it legalizes.
::

  netlist            moved   farthest after   check
  67a4cf34             6       287.7 um        PASS
  1a8a3f58             1       284.3 um        PASS

The routed DEF passes the same check (farthest 287.7 and 284.3 um).
