B5: core resets with results owed, then a new load
==================================================

Until ``a4e0dfb`` the bin lookup's ``first_row_latency`` assertion checked
``$past(issue, 3)`` on the search clock. That clock stops during a core
reset, so a point issued in the last three cycles before the reset was still
in the assertion's history when the clock ran again, and the assertion
failed with no point in the block. ``a4e0dfb`` moved it onto a three-deep
history that the reset clears. This run brings up a bench that fails on the
old form and passes on the new one, on revision 0x01 (``rtl/``) and on
revision 0x02's patched copy, whose bin lookup is the same file.

The bench
---------

Sign-off's testbench and runner are locked, and ``tb/run_bench.sh`` of
revisions 0x01 and 0x02 builds ``savory_edc_tb`` alone. The new top,
``tb/savory_edc_reset_load_tb.sv``, is therefore built by ``make
reset-load-bench`` with the runner's simulator and options, the same SRAM
models and package, and the clocks, power-up and register handshake of
sign-off's bench. It drives the ports only. Its data come from
``tb/reset_load_case.py`` through the reference model, in the format of
``tests/cases``: load 0 of ``virus`` (16 candidates in every bin of the top
row, 512 rows) and a frame of 400 x 30 pixels in bands three lines high,
which gives 3,564 points. The model's queue peak for that frame is 1,065
without stalls, so pixels stall and the search issues a point every fourth
cycle.

After the first load, each of 28 cuts runs phase 0 to 30, 45, 60 or 75% of
the frame, waits 0 to 3 ``clk`` edges and 0.9 to 7.4 ns more, and holds
``rst_n`` low for 85 to 145 ns with both clocks running. The bench then reads
the reset values, enters load mode, sends the whole table, checks STATUS
(LOADED), ERROR and ROWS_USED against the model, and runs the frame in full
with every record, POINT_COUNT, RESULT_COUNT, FAIL_COUNT and STALL_COUNT
compared. Between 301 and 437 records were owed at the cuts::

    cut 0: rst_n low 85.0 ns from 57559.7 ns, 0 edges and 0.9 ns after pixel 3600, at pixel 3601 of 12000, 490 records out, 302 owed
    reset_load: 28 cuts, rst_n low 85 to 145 ns, 301 to 437 records owed; 28 loads after them LOADED, 28 full phases

Where the old form fails
------------------------

The old form does not fail during the new load's words. The search clock
is gated by inspect mode, so it does not run in load mode, and the
assertion fails at its first edges in the inspection after the load, before
any pixel is taken. In cut 1 the load ended at 293,354 ns, the assertion
failed at 295,486 ns, and the bench saw inspect mode at 295,804 ns::

    load after cut 1: 2241 words from 269123.7 to 293353.6 ns
    [295486000] %Error: bin_lookup.sv:141: Assertion failed in savory_edc_reset_load_tb.dut.u_lookup.first_row_latency: first row of a point later than three cycles after its queue read
    phase after cut 1: inspect from 295803.7 ns, 3564 records, 2343 stall cycles

A bench that stopped after the load would therefore pass on the old form.
With the simulator told to go on past each failure, the old form failed
after 21 of the 28 cuts and after three of the four cuts at every reset
length. The cuts that it passed (0, 5, 11, 14, 16, 21 and 27) are, at each
position, those with one edge offset (0 edges at 30%, 2 at 45%, 1 at 60% and
at 75%), whatever the reset's length and the clock level at which it fell.
The failure thus follows the search's four-cycle rhythm: it needs a point
issued in the last three edges before the reset.

Results
-------

.. list-table::
   :header-rows: 1

   * - Sources
     - First row assertion
     - Outcome
   * - ``rtl/`` of ``26b114e``, revision 0x01
     - history register
     - ``PASS  reset_load  revision 0x01 (rtl)  2.2 s``
   * - ``build/eco1/src`` (``make eco-source``), revision 0x02
     - history register
     - ``PASS  reset_load  revision 0x02 (build/eco1/src)  4.0 s``
   * - ``rtl/`` with ``bin_lookup.sv`` of ``565a095``
     - ``$past(issue, 3)``
     - FAIL on ``first_row_latency`` after cut 1, 21 of 28 cuts with the
       run going on
   * - Self-test copy (``rtl/`` with the assertion's line substituted)
     - ``$past(issue, 3)``
     - FAIL, 21 of 28 cuts; ``PASS  reset_load selftest: fails on the old
       first_row_latency, passes on rtl/``

The self-test's copy differs from ``565a095``'s file only in the unused
history register, and both fail after the same 21 cuts. As one-off checks,
the bench also passed on revision 0x03's copy (``make eco2-source``, ID
0x5EDC0403), and the project's four-state simulator gave the same 21
failures on the old form and a pass on the new one.

From an empty build folder, ``make reset-load-bench`` took 28 s and ``make
reset-load-bench-selftest`` 29 s, each mostly in the bench builds (about
10 s each on 4 jobs), and the two in one make call took 39 s. The
simulations take 2 to 4 s. Both targets now run in ``make ci``.

The runner's checks were seen to fail: a run expecting the wrong revision
fails on ID, a run of the old form without going on stops at the
assertion, and the self-test fails on a log with no assertion failure and
on one whose failures after the 145 ns cuts were taken out.

Not covered
-----------

The bench can't see inside the design, so it does not know which cuts
issued a point in their last three cycles. Only the old form's failures
show that the sweep reaches the case. The cuts are fixed, with no random
seed. A reset with results held back (``res_ready`` low), a register-side
reset, ``test_mode`` during or after the reset, other tables and images, and
a gate-level run were not simulated. The bench is not part of sign-off's
bench, and the README's list of targets and its time for ``make ci`` do not
yet name it.
