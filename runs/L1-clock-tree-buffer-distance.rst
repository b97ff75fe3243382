L1: clock tree: buffer distance on the root
===========================================

Change. The first tree was built with CTS_CLUSTER_SIZE = 8 and
CTS_BUF_DISTANCE = 150, as sign-off's closing notes suggest for IHP's root
fanout.
The tree builder raised the distance to 151.2 um (CTS-0916) and strung the
trunk from the south-edge clock pin across the 3.1 mm die as a chain of
buffers. The second tree left CTS_BUF_DISTANCE out. Both runs were scratch
sessions on the same placement (netlist 67a4cf34, flow SDC before the port
budgets were read again).
::

                          distance 150   no distance
  clock buffers (clk)         1497           957
  tree levels (max)             37            10
  path depth                25-37          5-10
  latency, ps            1896-2535      947-1672
  largest register slew       82.7 ps      101.0 ps
  fanout                  8 at most      8 at most

Report lines::

  [WARNING CTS-0916] -distance_between_buffers is taken as 151.2 um. Less would only make the tree deep.
  [INFO CTS-0901]  Latency 1895.7 - 2534.9 ps, skew 639.2 ps, ...
  [INFO CTS-0901]  Latency 946.8 - 1671.5 ps, skew 724.7 ps, ...

Decision. No CTS_BUF_DISTANCE. The root fanout stays within 8 without it
(reg_clk: 8 leaf buffers on the port net, clk: one root buffer).

Unchecked. The tree's own skew figure includes the macros, which it clocks
early on purpose. The sinks' spread is judged by the project's skew check.
