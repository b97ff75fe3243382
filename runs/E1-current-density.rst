E1: current density in the grid
===============================

Run: ``make em-report`` and ``make em-report-selftest`` with ``EM_RUN`` set
to the sign-off run of the layout at ``5e5a84d`` (DEF sha256 4752563e7d8a,
the layout of F3). The report read that run's ``ir/VDD.current.csv`` and
``ir/VSS.current.csv``, 340,664 and 335,807 resistors. The report was at
``488b149``. It took 66 s, and the self-test 3 minutes on two processes.

Result: no line, via array or pin is over its limit at 1.25 times the
virus load and 125 C. The closest is a Metal5 stripe of bank 3 at half its
limit::

    Layer      Net  Kind   mA      Width um  mA/um  Limit mA  Fraction  Location um
    ---------  ---  -----  ------  --------  -----  --------  --------  -----------------
    Metal1     VDD  rail   0.091   0.44      0.208  0.220     0.416     (2824.18, 362.88)
    Metal5     VSS  strap  0.776   1.6       0.485  1.599     0.485     (787.65, 16.34)
    TopMetal1  VDD  strap  16.788  18        0.933  134.928   0.124     (782.51, 20.13)
    TopMetal2  VSS  strap  27.037  18        1.502  143.923   0.188     (36.62, 1194.00)
    ...
    Layer    Net  Array mA  Cuts  mA/cut  Limit mA/cut  Fraction  Location um        Via
    -------  ---  --------  ----  ------  ------------  --------  -----------------  --------------------------------
    TopVia2  VDD  16.784    81    0.2072  4.997         0.041     (776.00, 10.00)    via6_7_18000_18000_9_9_1960_1960
    ...
    VDD: 105.12 mA over 5 taps, 21.02 mA per tap on average (the analysis's total power gives 105.21 mA at this load).
    PASS: worst fraction 0.485 (VSS Metal5 strap at (787.65, 16.34) um)

That stripe is the lowest VSS stripe of bank 3. It collects the current of
the bank's east end and takes it to the TopMetal1 strap at x = 800 um, which
is also the strap of the south VSS tap. The current rises along it from
0.04 mA at x = 693 um to 0.78 mA where it meets the strap. No fix is needed.
The load could about double before this stripe reached its limit, and the
SRAM grid's Metal5 stripes (1.6 um today) would then be the first to widen.

The same report on the F2 grid (10 um straps, its older sign-off output,
with the run's own export of that layout as the DEF) shows what the wider
straps gained. The SRAM stripes and the rails gain least, since their
current is set by the loads next to them.

.. list-table::
   :header-rows: 1

   * - Worst fraction of the limit
     - F2 grid
     - F3 grid (E1)
   * - Metal1 rail
     - 0.460
     - 0.416
   * - Metal1 rail along a clock driver
     - 0.356
     - 0.355
   * - Metal4, SRAM pin
     - 0.276
     - 0.203
   * - Metal5, SRAM stripe
     - 0.523
     - 0.485
   * - TopMetal1 strap
     - 0.216
     - 0.124
   * - TopMetal2 strap
     - 0.276
     - 0.188
   * - Supply pin
     - 0.199
     - 0.185
   * - TopVia1, shared evenly
     - 0.217
     - 0.092
   * - TopVia2, shared evenly
     - 0.130
     - 0.041
   * - TopVia2, largest resistor as one cut
     - 1.140
     - 0.494

The self-test ran the report on the real run (exit 0, worst 0.485 on
Metal5) and then required a ``FAIL`` line and a non-zero exit on each of
four damaged copies::

    ok: limit_below_worst fails as it should (FAIL: VSS Metal5 strap at (787.65, 16.34) um carries 0.7761 mA, 1.11 of its 0.698 mA)
    ok: limit_missing fails as it should (FAIL: .../limits.toml: no limit for Metal5, which carries current)
    ok: unparsed_line fails as it should (FAIL: .../VDD.current.csv line 170333: cannot parse ...)
    ok: file_missing fails as it should (FAIL: .../VSS.current.csv: missing)
    4 passed, 0 failed

Not checked: the derating to 125 C rests on an activation energy that the
kit does not give (the integration notes, Current density). Current crowding
inside a via array below the solver's 10 um node pitch is not seen, and the
one-cut bound above stands in for it. Currents come from the static virus
average, which leaves out glitches and peaks within a cycle, and the 1.25
margin has to cover them. The report is not yet part of ``make signoff``.
