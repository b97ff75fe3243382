L3: routed timing: which numbers to trust, and the hold margin
==============================================================

The flow's own final report (extraction with rcx_patterns.rules, both corners
in one session) gave hold -0.02 ns at the slow corner on the first routed
layout, on a bank input. Sign-off extracts with IHP_rcx_patterns.rules and
scales capacitance by 1.12 (slow) and 0.88 (fast), one corner per session.
The project's timing report (report_timing.tcl) and skew check do the same
in OpenROAD from the final DEF, and RCX_RULES now names the kit's rules too.

Note for anyone timing a DEF in OpenROAD: extract_parasitics does not
annotate the timer. Until the SPEF was written and read back, the first skew
script saw 0.01 pF on a 2 mm net (0.24 pF in the SPEF) and clock latency of
about 1.06 ns instead of 1.6 ns.

Hold margin. With HOLD_SLACK_MARGIN = 0.1 the repair ended at +0.10 ns on its
estimates, and the extracted routes gave 0.048 ns at the fast corner. With
0.15 the same layout flow gave 0.059 ns, and better figures at every corner.
Netlist 67a4cf34, macros moved up the tree in both runs (later dropped, see
L5).
::

  HOLD_SLACK_MARGIN            0.10      0.15
  hold buffers (tree + GRT)  229+168   477+166
  setup WNS slow, func        +0.385    +0.527
  hold slow                   +0.194    +0.245
  hold typical                +0.102    +0.127
  hold fast                   +0.048    +0.059
  skew slow / typ / fast     0.456/0.292/0.192   0.447/0.287/0.192

Decision. HOLD_SLACK_MARGIN = 0.15.
