V1: Liberty views that follow the routed netlist port by port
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
- The views are exact only for the constraints' drivers and load. Other
  drivers get the slope of the ideal-ramp tables, which was not checked
  against the netlist.
- The load axis of the output tables is wrong away from 0.020 pF. After
  ``set_load`` on an output port whose net carries SPEF, the timer in the
  writer's session kept the net at 0.0437 pF for any load up to 0.020 pF
  and dropped the wire above it (0.0500 pF for a load of 0.05 pF at
  ``pix_ready``), so the first three columns of every output table are
  equal. A chip with other loads than 0.020 pF must not trust these
  columns until the writer loads the outputs in another way.
- The scan-shift mode is not modelled, and no sign-off run was made on these
  views.
