V4: Liberty views against the netlist over the range of their tables
=====================================================================

Until release 1.4 the views were compared with the netlist only at the
constraints' drivers and load (and outputs at 0.005 and 0.08 pF), where the
writer anchors its tables. This run extends the compare over the range of
the tables and reshapes the views where they missed.

Compare
-------

``flow/model_compare.py`` now reads the range from each view: for the
clocks the first and last clock slew index (0.030 and 0.320 ns) and the
constraints' driver, for the other inputs the first and last data slew
index (0.020 and 0.640 ns, within ``max_transition``) and the constraints'
driver, for the outputs the first and last load index (0.002 and 0.120 pF,
within ``max_capacitance``), the constraints' 0.020 pF, and 0.005 and 0.08
pF at the drivers. Every clock point is combined with every input point and
load. Both sides get the same ``set_input_transition``,
``set_driving_cell`` and ``set_load`` commands, and the budgets are derived
again at each point from the reference register's arrival. The clock ramps
and the clock driver are timed in separate sessions, because a driving cell
can't be taken off a port once set.

The views of release 1.4 failed it at the slow corner: 52 points on ECO
2's set and 84 on the filled set, up to 22 ps optimistic.

Cause
-----

The writer measures each table with ideal ramps at the ports and then
shifted it by one constant per table, so that it matched the netlist
exactly at the constraints' drivers. A timer can't tell a driver from a
ramp of the same slew, so wherever the shift was negative the view became
optimistic at every ramp point. The late clock-to-output delays had been
lowered by 10 to 22 ps (``scan_out[0]``, functional, slow, filled, clock
0.030 ns, 0.120 pF: +22 ps), and the clock's share of the hold shift (-10
to -26 ps) gave ``scan_in[6]`` +21 ps of hold at a 0.320 ns clock ramp.

Fix
---

``flow/liberty_model.tcl`` now times the netlist once more with the clock
driven and each input ramped at its own lumped slew, which splits the old
shift into a clock part and an input part. Each part is applied only where
it makes the view more pessimistic:

.. list-table::
   :header-rows: 1

   * - Table
     - Clock part
     - Input part
     - Change against release 1.4's views
   * - setup
     - +11 to +32 ps, kept
     - -23 to +2 ps, kept where positive
     - raised 0 to 23 ps
   * - hold
     - -10 to -26 ps, dropped
     - 0 to +55 ps, kept
     - raised 10 to 26 ps
   * - late delay
     - -10 to -22 ps, dropped
     - none
     - raised 10 to 22 ps
   * - early delay, slews
     - kept
     - none
     - unchanged

The clock pins' ``max_transition`` is now the largest clock slew of the
tables (0.32 ns), since a slower clock was extrapolated and not compared.

Result
------

.. list-table::
   :header-rows: 1

   * - Largest error, model minus netlist
     - Release 1.4's views (ECO 2 / filled)
     - New views (both sets)
   * - input setup
     - +17 ps, ``scan_in[5]``, inputs 0.640 ns
     - +0 ps, ``scan_in[2]``, functional, fast, inputs 0.640 ns
   * - input hold
     - +21 ps, ``scan_in[6]``, clock 0.320 ns ramp
     - +5 ps, ``reg_addr[2]``, functional, slow, as drawn, clock 0.320 ns
   * - late clock-to-output
     - +22 ps, ``scan_out[0]`` / ``pix_ready``
     - +0 ps
   * - early clock-to-output
     - +1 ps, ``res_data[21]``, functional, fast, 0.080 pF
     - +1 ps, the same place
   * - verdict
     - FAIL, 52 and 84 points
     - PASS, 0 failed

The price is pessimism at the constraints' drivers: input hold up to 27 ps
(16 ps on average), input setup up to 18 ps and late clock-to-output up to
23 ps more than the netlist. The tightest port there moves from -1 to -11
ps of hold and from 0 to -10 ps of output setup (model minus netlist).

The compare of one set takes about 11 minutes with four sessions of one
thread (about 400 MB each), most of it reading the SPEF again after each
load change, and its self-test 6 minutes. Each view takes 8 to 9 minutes on
one thread. The development build's ECO 2 set passed ``make model-compare
model-compare-selftest`` at commit ``b11fa2c``, and both sets passed in
release run R6.

The self-test now also lowers one entry of ``reg_req``'s setup tables by 50
ps, the one at the largest clock and input slew, which only the new points
read. The compare fails there alone::

    FAIL func slow filled register inputs setup at clock 0.320 ns, inputs 0.640 ns, SDC load: model minus netlist at most +32 ps (reg_req), ...
    ok   model comparison fails on one setup entry of reg_req 50 ps short, at the largest clock and input slew alone

Not compared: slews between the table points, other than the drivers' own,
and driving cells other than ``sg13g2_buf_8`` and ``sg13g2_buf_2``.
