V2: Liberty views that follow the routed netlist port by port
=============================================================

Run: the rule of ``$(HANDOFF)/$(TOP)_%_max.lib`` (``flow/liberty_model.tcl``)
for the three corners side by side at one thread each, then the command of
``make model-compare`` (``flow/model_compare.py`` with ``--jobs 3``), at
commit ``ca602d3`` on the layout, netlist and SPEF of ``5e5a84d``. Both were
run with the commands of their make rules, because make in this checkout
would have redone synthesis for file times alone. The views took 62 s for
all three corners, and the comparison 47 s. ``make model-compare-selftest``
lowered the setup of ``res_ready`` by 50 ps in a copy of the slow views and
saw that port fail with +50 ps.

Cause
-----

The views of ``write_timing_model`` read up to 0.26 ns more setup slack at
``res_ready`` than the netlist with its SPEF at the slow corner. We followed
that port and ``pix_ready`` through the netlist, the old model
and a netlist timed with ideal ramps at its ports. Four things add up:

- The old setup and hold arcs are scalars for an ideal edge. The constraints'
  ``sg13g2_buf_2`` drives the 0.068 pF net of ``res_ready`` with a slew of
  0.226 ns at the first buffer, which then takes 0.340 ns. The old setup
  value (0.866 ns for a rising edge) has none of it.
- One table served the late and the early delays. At ``pix_ready`` the old
  model read 223 ps more hold slack than the netlist.
- The chip's timer drives the model's pin as a lumped capacitance and does
  not derate the driver. ``sg13g2_buf_8`` into the 0.097 pF of ``clk`` adds
  0.059 ns there, against 0.069 ns early and 0.077 ns late in the netlist,
  whose driver sees the routed net and carries the block's derates. For
  ``res_ready`` the figures are 0.158 ns against 0.172 ns late.
- An ideal ramp through the routed wires reaches the first sinks slower than
  the real driver's edge. With a 0.094 ns ramp on ``clk`` the root buffer
  ``clkbuf_0_clk`` took 0.204 ns, and 0.172 ns behind the real driver. At
  ``res_ready`` the first buffer took 0.358 ns behind a 0.227 ns ramp and
  0.340 ns behind the driver.

A first writer with tables from ideal ramps alone and the net's capacitance
on each pin still read 18 to 23 ps optimistic for setup at the core clock's
inputs, and 17 to 21 ps for hold at the outputs once the output budgets
count as the timer counts them. That is the sum of the last two points.

Fix
---

``liberty_model.tcl`` writes a max and a min view per corner from the
routed netlist and SPEF. Its tables come from 20 timing updates of the whole
design with ideal ramps and loads on all ports at once, and each table is
then shifted so that, with the constraints' drivers and load, the views give
the netlist's slack exactly. The shifts stayed within -21 to +25 ps at the slow corner::

    clock clk lumped drive 0.05893 ns, slew 0.09385 ns into 0.09705 pF
    anchor shift setup from 0.00518 to 0.02324 ns
    anchor shift hold from -0.01570 to 0.02476 ns
    anchor shift delay_max from -0.01744 to -0.01362 ns
    anchor shift delay_min from -0.02139 to -0.01691 ns

VDD and VSS are ``pg_pin`` groups under a ``voltage_map``, and every signal
pin names them. ``flow/README.rst`` describes the writer and the comparison.

Results
-------

Worst slack through the views less slack through the netlist, in ps, setup /
hold, over the ports of each interface. Before is the old model read as both
views. Output budgets count from the reference register's late arrival for
setup and its early arrival for hold, as in the netlist session.

.. list-table::
   :header-rows: 1

   * - Interface
     - slow, before
     - slow, after
     - typ, before
     - typ, after
     - fast, before
     - fast, after
   * - Pixel inputs
     - +181 / +92
     - 0 / 0
     - +113 / +55
     - 0 / 0
     - +69 / +37
     - 0 / 0
   * - Pixel outputs
     - +134 / +223
     - 0 / 0
     - +69 / +143
     - 0 / 0
     - +38 / +99
     - 0 / 0
   * - CAD inputs
     - +180 / +115
     - 0 / 0
     - +114 / +67
     - 0 / 0
     - +75 / +42
     - 0 / 0
   * - CAD outputs
     - +105 / +214
     - 0 / 0
     - +56 / +140
     - 0 / 0
     - +33 / +98
     - 0 / 0
   * - Result inputs
     - +259 / +59
     - 0 / 0
     - +160 / +46
     - 0 / 0
     - +99 / +31
     - 0 / 0
   * - Result outputs
     - +99 / +222
     - 0 / 0
     - +51 / +143
     - 0 / 0
     - +29 / +98
     - 0 / 0
   * - Register inputs
     - +113 / +51
     - 0 / +5
     - +73 / +26
     - 0 / +3
     - +49 / +13
     - 0 / +2
   * - Register outputs
     - +1 / +112
     - 0 / 0
     - -8 / +75
     - 0 / 0
     - -10 / +55
     - 0 / 0
   * - Scan, clk inputs
     - +214 / +111
     - 0 / +4
     - +123 / +64
     - 0 / +3
     - +73 / +42
     - 0 / +2
   * - Scan, clk outputs
     - +120 / +221
     - 0 / 0
     - +66 / +144
     - 0 / 0
     - +38 / +100
     - 0 / 0
   * - Scan, reg_clk inputs
     - +49 / +47
     - 0 / 0
     - +32 / +24
     - 0 / 0
     - +22 / +13
     - 0 / 0
   * - Scan, reg_clk outputs
     - +6 / +105
     - 0 / 0
     - -6 / +71
     - 0 / 0
     - -8 / +52
     - 0 / 0


The most pessimistic port after the fix reads 6 ps below the netlist for
setup (``reg_addr[2]`` at the slow corner) and none below it for hold. That
port and ``scan_in[6]`` are the only ones more than 1 ps off, by up to 6 ps
in opposite directions for setup and hold, and the cause was not found.

Load axis of the output tables
------------------------------

The earlier views were right only at the constraints' 0.020 pF. Their
clock-to-output tables had three equal columns (0.002, 0.01 and 0.02 pF)
and two without the routed wire (0.05 and 0.12 pF), so a chip with another
load on an output read the wrong delay.

Cause
~~~~~

We followed ``pix_ready`` at the slow corner in a session of the writer
(DEF, SPEF, the writer's constraints). The SPEF has the port as a node of
the net, with a ``*CAP`` entry of 3.1e-5 pF and a 0.30 ohm resistor from the
last wire node, and the whole net is 0.0237 pF. The port is driven by
``output5460`` (``sg13g2_buf_1``). The constraints' ``set_load 0.020`` was
in place at the first timing update, and the timer reduced the net then, so
its pi model already holds the 0.020 pF (``report_dcalc`` at a load of
0.005 pF still reports ``C2=0.00743 Rpi=0.11352 C1=0.03624``, 0.0437 pF in
all). A later ``set_load`` changes the pin's share of the net but not the
reduction:

.. list-table::
   :header-rows: 1

   * - ``set_load`` at the port (pF)
     - Net in ``report_net`` (pF)
     - Arrival at the port, rise (ns)
     - Slew at the port, rise (ns)
   * - 0.002, 0.005, 0.01, 0.02
     - 0.0437
     - 3.8969
     - 0.2864
   * - 0.05
     - 0.0500, no wire
     - 3.9233
     - 0.3302
   * - 0.08
     - 0.0800, no wire
     - 4.0591
     - 0.5153
   * - 0.12
     - 0.1200, no wire
     - 4.2415
     - 0.7641

Once the load is larger than the reduced net, the timer drops the pi model
and drives the load as a lumped capacitance. ``set_load -pin_load`` gives the
same figures, ``set_load -wire_load`` is ignored on a net with SPEF (0.0437 pF
for every value), and a change of the delay calculator does not rebuild the
reduction either. Reading the SPEF again after ``set_load`` does. With 0.005
pF the net is then 0.0287 pF, and the port sees 3.8282 ns with a 0.1967 ns
slew. With 0.08 pF it is 0.1037 pF, 4.1712 ns and 0.6581 ns. A fresh session
that sets the load before its first timing update gives the same figures to
the fifth digit.

The comparison's netlist session has the same hazard in a stronger form. The
hand-off constraints call ``at_mean_arrival``, so the design is timed, and
every net reduced, while the constraints are read. A first netlist session
that only added ``set_load`` after them gave the slack of 0.020 pF at 0.005
pF and the wireless figure at 0.08 pF, and agreed with the broken views.

Fix
~~~

The writer now steps through the five loads in the outer loop. It sets the
load on every timed output and reads the SPEF again before the four clock
transitions of that load are timed, and it reads the SPEF once more after
the constraints' drivers and load are set for the anchor. The tables are
reordered to rows by clock transition before they are written. The 0.020 pF
column and the anchor shifts did not change, and the shifts stay constant
along the load axis, so each output table keeps the slope of the routed
netlist. For ``pix_ready`` (slow, max view, 0.03 ns clock transition) the
rise delays are now 3.815, 3.852, 3.898, 4.035 and 4.356 ns across the five
loads, against 3.898, 3.898, 3.898, 3.924 and 4.242 ns before. The views'
header says that an output's load is what the user adds beyond the routed
wire.

``model_compare.py`` adds a netlist session per corner for each of 0.005 and
0.08 pF. It sets the load on every output after the constraints and reads
the SPEF again. The views' session times the outputs at the same loads, and
the 20 ps bar applies there too. The self-test also lowers the delays of
``pix_ready`` by 50 ps in the slow max view's columns above 0.020 pF, and must
see that port fail at 0.08 pF and pass at 0.020 and 0.005 pF.

Results
~~~~~~~

Worst slack through the views less slack through the netlist with the same
load on every output, in ps, setup / hold, over all timed outputs (108 per
corner). Before is the earlier views, copied to
``/var/cache/savory-build-h6/loadaxis/old_views`` and compared with the
comparison of ``9415ee2``. After is the run below.

.. list-table::
   :header-rows: 1

   * - Corner
     - Load (pF)
     - Before
     - After
   * - slow
     - 0.005
     - -38 / +68
     - +1 / 0
   * - slow
     - 0.08
     - +201 / -5
     - 0 / +1
   * - typ
     - 0.005
     - -25 / +42
     - +1 / 0
   * - typ
     - 0.08
     - +124 / -3
     - +1 / +1
   * - fast
     - 0.005
     - -17 / +27
     - +1 / 0
   * - fast
     - 0.08
     - +77 / -2
     - +1 / +1

The earlier views failed in 33 interface checks at the three corners, for
example::

    FAIL slow pixel outputs hold at 0.005 pF: model minus netlist at most +53 ps (pix_ready), ...
    FAIL slow scan outputs setup at 0.080 pF: model minus netlist at most +201 ps (scan_out[2]), ...

A small load was read optimistic for hold and a large one optimistic for
setup, as the equal and wireless columns predict. After the fix every
output is within 2 ps of the netlist at both loads, in either direction,
and the 0.020 pF figures of every port are those of the earlier views.

Run: in the worktree at ``9415ee2`` with the build folder
``/var/cache/savory-build-h6``, ``make -j3`` of the six views with ``-o`` on
the final DEF, netlist, GDS, SPEFs and constraints (so that synthesis and the
layout were not redone), then ``make model-compare`` and ``make
model-compare-selftest`` with the same ``-o`` list. The views took 276 s
for the three corners side by side at one thread each, the comparison 161 s
and the self-test 126 s. The self-test reported::

    FAIL slow result inputs setup: model minus netlist at most +50 ps (res_ready), ...
    FAIL slow pixel outputs setup at 0.080 pF: model minus netlist at most +50 ps (pix_ready), ...
    PASS slow pixel outputs setup: model minus netlist at most +0 ps (pix_ready), ...
    PASS slow pixel outputs setup at 0.005 pF: model minus netlist at most +0 ps (pix_ready), ...

Open and unchecked
------------------

- The hand-off read-back still looks for one view per corner, and its
  self-test damages ``savory_edc_slow.lib``, so ``make handoff`` and ``make
  handoff-selftest`` fail until the read-back reads the pair. The manifest's
  file descriptions know no ``_max.lib`` or ``_min.lib`` either. Neither was
  run here.
- The read-back counts an output's setup budget from the reference
  register's early arrival and its hold budget from the late one. The timer
  does the reverse, so the read-back reads every output pessimistic by the
  reference register's spread (160 ps on ``clk`` and 33 ps on ``reg_clk`` at
  the slow corner).
- The views are exact only for the constraints' drivers on the inputs and
  clocks. Other drivers get the slope of the ideal-ramp tables, which was
  not checked against the netlist.
- The load axis is checked at 0.005 and 0.08 pF only, with the same load on
  every output. The 0.12 pF column, loads above it (the views allow up to
  0.12 pF) and the output transition tables are not compared on their own.
- The comparison's netlist sessions at the extra loads use the same
  workaround as the writer (the SPEF read again after ``set_load``). It was
  held against a session that sets the load before its first timing update
  only at ``pix_ready`` at the slow corner.
- The scan-shift mode is not modelled, and no sign-off run was made on these
  views.

Views that bound the block with and without metal fill
------------------------------------------------------

The block is handed over unfilled, and the chip fills over the L with the
fill rules of the flow's platform. Run D2 showed that this fill lowers the
setup slack at the ports and raises the hold slack at the interfaces' worst
ports. The views above were measured on the as-drawn SPEF alone, so once the
chip fills they promise more setup slack than the block has.

Cause
~~~~~

We first held the views of the current hand-off against the netlist with the
filled SPEF (``savory_edc_CORNER_filled.spef``, the fill written as a grounded
net and extracted with the same rules and capacitance factors). They fail in
63 interface checks, all of them against the filled netlist::

    FAIL slow filled result outputs setup: model minus netlist at most +367 ps (res_data[9]), ...
    FAIL slow filled scan outputs setup: model minus netlist at most +276 ps (scan_out[6]), ...
    FAIL slow filled cad inputs hold: model minus netlist at most +61 ps (cad_data[30]), ...

The outputs read up to 367 ps optimistic for setup, more than the 0.19 ns
of D2, which compared the worst port of each interface only.

A second attempt measured the max view on the filled SPEF and the min view on
the as-drawn one. It still failed in 7 checks, at the inputs::

    FAIL slow drawn cad inputs setup: model minus netlist at most +38 ps (cad_data[36]), ...
    FAIL slow filled cad inputs hold: model minus netlist at most +44 ps (cad_data[30]), ...

Fill adds capacitance to the clock tree as well as to the data wires. At
most inputs it delays the capturing clock more than the data, so fill adds
setup slack there and takes hold slack. At the outputs it costs setup slack
and adds hold slack. Neither SPEF is the worse one for a whole view.

Fix
~~~

``liberty_model.tcl`` now measures and anchors every table twice in one
session per corner, once on each SPEF, and keeps the worse value of each
entry: the larger setup value, hold value, late delay and late slew, and the
smaller early delay and early slew. Pin capacitance is the larger of the two
in the max view and the smaller in the min view. Each header names both SPEFs
and says why. At the slow corner the filled SPEF gave the worse value in 745
of 5,120 setup entries and 4,640 of 5,120 hold entries, and in every late and
early output delay::

    drawn anchor shift setup from 0.00518 to 0.02324 ns
    filled anchor shift setup from 0.01064 to 0.02728 ns
    envelope setup drawn 4375 entries
    envelope setup filled 745 entries
    envelope hold filled 4640 entries
    envelope hold drawn 480 entries

The views of each SPEF alone are written to ``build/flow/final/model_passes``
for the self-test. ``make model-compare`` now times every corner twice, once
on each SPEF, each netlist session with its own budgets against a session
of the views with the same budgets, and holds the views to 20 ps above
both.

Results
~~~~~~~

Worst slack through the views less slack through the netlist, in ps, setup /
hold, over the ports of each interface, with 0.020 pF on the outputs. A
negative figure is pessimism.

.. list-table::
   :header-rows: 1

   * - Interface
     - slow, as drawn
     - slow, filled
     - typ, as drawn
     - typ, filled
     - fast, as drawn
     - fast, filled
   * - Pixel inputs
     - -17 / -31
     - -26 / -17
     - -9 / -22
     - -19 / -11
     - -5 / -19
     - -13 / -6
   * - Pixel outputs
     - -198 / 0
     - 0 / -162
     - -116 / 0
     - 0 / -92
     - -69 / 0
     - 0 / -56
   * - CAD inputs
     - -3 / -46
     - -16 / -3
     - -2 / -29
     - -9 / -2
     - -1 / -22
     - -8 / -1
   * - CAD outputs
     - -138 / 0
     - 0 / -115
     - -82 / 0
     - 0 / -68
     - -49 / 0
     - 0 / -43
   * - Result inputs
     - -38 / -46
     - -19 / -31
     - -21 / -33
     - -16 / -16
     - -12 / -22
     - -11 / -10
   * - Result outputs
     - -105 / 0
     - 0 / -92
     - -65 / 0
     - 0 / -57
     - -42 / 0
     - 0 / -36
   * - Register inputs
     - -1 / -1
     - -6 / -1
     - -1 / 0
     - -3 / -1
     - 0 / 0
     - -2 / 0
   * - Register outputs
     - -18 / 0
     - 0 / -15
     - -10 / 0
     - 0 / -8
     - -6 / 0
     - 0 / -5
   * - Scan, clk inputs
     - -15 / -13
     - -16 / -12
     - -8 / -8
     - -12 / -6
     - -4 / -4
     - -7 / -4
   * - Scan, clk outputs
     - -150 / 0
     - 0 / -122
     - -89 / 0
     - 0 / -71
     - -54 / 0
     - 0 / -46
   * - Scan, reg_clk inputs
     - -50 / -6
     - -6 / -39
     - -28 / -3
     - -3 / -20
     - -15 / -2
     - -2 / -11
   * - Scan, reg_clk outputs
     - -59 / 0
     - 0 / -46
     - -34 / 0
     - 0 / -26
     - -19 / 0
     - 0 / -16

With the outputs at 0.005 and 0.08 pF, every output reads at most 1 ps above
the netlist against either SPEF. The max views now read up to 199 ps below
the unfilled block for setup at the outputs (``pix_ready``, slow), and the
min views up to 162 ps below the filled block for hold. That is the price of
one pair of views for both cases. A chip that knows it fills can close on
the filled netlist instead.

The views of the current hand-off against the filled netlist (before) and
the new ones (after), in ps, setup / hold, at 0.020 pF. Against the netlist
as drawn the views of the current hand-off read at most 5 ps above it.

.. list-table::
   :header-rows: 1

   * - Interface
     - slow, before
     - slow, after
     - typ, before
     - typ, after
     - fast, before
     - fast, after
   * - Pixel inputs
     - +29 / +45
     - -26 / -17
     - +13 / +27
     - -19 / -11
     - +7 / +19
     - -13 / -6
   * - Pixel outputs
     - +198 / -162
     - 0 / -162
     - +116 / -92
     - 0 / -92
     - +69 / -56
     - 0 / -56
   * - CAD inputs
     - +9 / +61
     - -16 / -3
     - -1 / +39
     - -9 / -2
     - -5 / +26
     - -8 / -1
   * - CAD outputs
     - +138 / -115
     - 0 / -115
     - +82 / -68
     - 0 / -68
     - +49 / -43
     - 0 / -43
   * - Result inputs
     - +19 / +16
     - -19 / -31
     - +5 / +17
     - -16 / -16
     - +1 / +12
     - -11 / -10
   * - Result outputs
     - +367 / -92
     - 0 / -92
     - +214 / -57
     - 0 / -57
     - +127 / -36
     - 0 / -36
   * - Register inputs
     - +53 / +9
     - -6 / -1
     - +29 / +5
     - -3 / -1
     - +17 / +3
     - -2 / 0
   * - Register outputs
     - +55 / -15
     - 0 / -15
     - +32 / -8
     - 0 / -8
     - +18 / -5
     - 0 / -5
   * - Scan, clk inputs
     - +68 / +28
     - -16 / -12
     - +44 / +20
     - -12 / -6
     - +21 / +15
     - -7 / -4
   * - Scan, clk outputs
     - +276 / -122
     - 0 / -122
     - +164 / -71
     - 0 / -71
     - +98 / -46
     - 0 / -46
   * - Scan, reg_clk inputs
     - +44 / -33
     - -6 / -39
     - +24 / -16
     - -3 / -20
     - +13 / -9
     - -2 / -11
   * - Scan, reg_clk outputs
     - +59 / -46
     - 0 / -46
     - +34 / -26
     - 0 / -26
     - +19 / -16
     - 0 / -16

Self-tests
~~~~~~~~~~

``make model-compare-selftest`` made the slow views 50 ps optimistic at
``res_ready`` and at ``pix_ready`` above 0.020 pF as before, and saw both
fail, against the filled SPEF, where these ports are tight::

    FAIL slow filled result inputs setup: model minus netlist at most +31 ps (res_ready), ...
    FAIL slow filled pixel outputs setup at 0.080 pF: model minus netlist at most +50 ps (pix_ready), ...

It then paired the slow max view of the as-drawn SPEF alone with the
hand-off min view, and saw 22 setup checks fail against the filled netlist
and none fail as drawn::

    FAIL slow filled result outputs setup: model minus netlist at most +367 ps (res_data[9]), ...
    ok   model comparison fails on a slow max view of the as-drawn parasitics against the filled netlist

``make handoff`` read the new views back against the as-drawn SPEF and
passed (181 passed, 0 failed), the setup pessimism being allowed there.
``make handoff-selftest`` had stopped with a ``ValueError`` since the views
gained their load axis, because its damage step read each table as one
quoted row. With each row shifted on its own it passed, with the model
damage at ``reg_rdata[30]`` (from -18 to +50 ps at the slow corner)::

    ok   read-back fails: slow: cad inputs, budget
    ok   read-back fails: slow: register outputs, setup slack of the model less the netlist's -55.3 to +50.0 ps ...

Run and cost
~~~~~~~~~~~~

Run: in the worktree at ``8aa8701`` (``986222f`` for ``make
handoff-selftest``) with the build folder ``/var/cache/savory-build-h7``, a
copy of the main build (layout of ``5e5a84d``), with ``-o`` on the final
DEF, GDS and netlist so that nothing of the layout was redone. The fill copy, the three filled extractions (``make
-j3``, two threads each), the views (``make -j3`` of the three max views, one
thread each), ``make model-compare``, ``make handoff``, ``make
model-compare-selftest`` and ``make handoff-selftest`` were run in that order.
The extractions and the views were started from the same scripts shortly
before they were committed. The comparison of the views of the current
hand-off was run by hand with the comparison's own command and ``--jobs 2``,
on a copy of those views taken before the rebuild.

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - Fill copy
     - not in the hand-off
     - 5 s
   * - Filled extractions, three corners side by side
     - not in the hand-off
     - 102 s
   * - Liberty views, three corners side by side
     - 276 s (run above)
     - 444 s
   * - ``make model-compare``
     - 161 s
     - 111 s, six sessions at a time
   * - ``make model-compare-selftest``
     - 126 s
     - 254 s
   * - Read-back in ``make handoff``
     - not timed
     - 132 s
   * - ``make handoff-selftest``
     - did not run
     - 123 s

Within the sign-off target's ``make -j 3`` the hand-off gains about five
minutes (the copy, the extractions and the longer views), and the two
comparison targets about one and a half. These are sums of the figures
above, not a timed sign-off run.

Open and unchecked
~~~~~~~~~~~~~~~~~~

- The fill is the flow platform's fill on a copy of our layout, written as
  a grounded net, which is the pessimistic end for coupling. The chip's own
  fill, its rules and floating fill were not modelled.
- The read-back judges the views against the as-drawn SPEF only, and does
  not read the filled SPEFs. The model comparison reads them, but nothing
  checks that they annotate every net.
- At the slow corner about 40 inputs read 10 to 59 ps below even the
  netlist that is worse at that port (``scan_in[3]`` by 59 ps for setup,
  ``pix_data[5]`` by 49 ps for hold), where views of one SPEF read within
  6 ps of it. Pin capacitance taken from the other SPEF, and rise and fall
  entries taken from different SPEFs, are likely causes. This was not
  traced.
- Scan shift is still not modelled, and no sign-off run was made on these
  views.
