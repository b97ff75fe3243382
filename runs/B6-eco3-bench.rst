B6: the testbench of ECO 3
==========================

Runs: the testbench with ``eco3/tb.patch``, built by the sign-off command
from the copy that ``make eco3-source`` writes, on ECO 3's RTL
(``eco3/rtl.patch`` of ``3b0eccc``), then on revision 0x03's RTL with the
same bench. The benches of revisions 0x01 to 0x03 stay as they were.

The fault
---------

In revision 0x03 the bridge's ``start`` was not qualified by the
register-side reset. The reset clears ``request`` and ``done`` at once, so
while it was low every ``reg_clk`` edge with ``reg_req`` high loaded the
held address and data from the port. The core learns of the reset two
``clk`` edges late, and by then its synchronizer may already hold the
request that the reset cut. It then performed that access with the new held
values, which belong to an access that the port must never take. ECO 3
adds ``reg_rst_n`` to ``start``, so the held registers keep the cut access
through the reset.

The rule that the bench now holds the bridge to is:

    While the register side is in reset the port takes no access, whatever
    ``reg_req`` does, and a request still high when the reset ends is
    performed once after it.

The interface specification's row for a register-side reset during a read
or write states it since ECO 3.

What the bench checks now
-------------------------

Both cases are added at the end of ``reg_reset``, in idle once the phase
has closed, so the plusargs of ``eco3/design.json`` are unchanged. The host
process has a third kind of cut beside the existing ones. The reset falls
a given time after the first ``reg_clk`` edge that samples the request
(r0), and at the same moment the host, reset too, drives its next access
with ``reg_req`` still high. 60 ns later the host lowers ``reg_req`` and
the other three inputs, and 60 ns after that the reset ends. Each cut is
preceded by eight idle ``reg_clk`` cycles, so that the last acknowledge
has left the synchronizer and r0 starts the access.

.. list-table::
   :header-rows: 1

   * - Case
     - Cuts
     - Expected
   * - SCRATCH write of 0xAAAAAAAA cut, THRESHOLD write of 5 offered, 50 MHz
     - 1 to 19 ns after r0 in 2 ns steps, each at five phases of ``reg_clk``
       against ``clk`` (first ``clk`` edge in each fifth of a ``clk``
       period after r0), 50 cuts
     - No acknowledge. THRESHOLD 64, SCRATCH 0 or 0xAAAAAAAA.
   * - The same at 40 MHz
     - 1 to 23 ns in 2 ns steps, 12 cuts at the phase that the rate change
       leaves
     - As above.
   * - The THRESHOLD write held through the release, 50 MHz
     - 11 ns, after the first ``clk`` edge, so the core has performed the
       cut write and its acknowledge is on the way
     - One acknowledge, after the release. THRESHOLD 5, SCRATCH 0 or
       0xAAAAAAAA. THRESHOLD written back to 64 still reads 64 sixteen
       cycles later.

THRESHOLD and SCRATCH are written back to 64 and 0 after every cut. A cut
counts as having reached the core when THRESHOLD or SCRATCH has changed,
and the bench prints the count and the range of phases for each rate. At
40 MHz a ``reg_clk`` period is three ``clk`` periods, so the phase moves
only by the simulator's rounding of the ``clk`` half period (8.334 ns
applied).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Outcome
   * - ECO 3, the whole bench
     - ``signoff run signoff/savory_edc_eco3.toml --only bench --out build/signoff/b6_bench_eco3_v -j 4 -v``
     - bench 16 of 16 in 16 s, every test ``BENCH PASS``, figures as
       released (candidates per cycle 3.989 and 3.553, 4,214 burst stall
       cycles); ``rtl_simulation_s`` 4.6 s of 40 s. The same command without
       ``-v`` (``b6_bench_eco3``) gave 16 of 16 in 20 s.
   * - ECO 3, lock, design and bench
     - ``signoff run signoff/savory_edc_eco3.toml --only lock,design,bench --out build/signoff/b6_design_eco3 -j 4``
     - lock 3 of 3, design 14 of 14, bench 16 of 16 in 13 s
   * - Revision 0x03's RTL, ECO 3's bench
     - ``signoff run build/b6/eco2_rtl.toml --only bench --out build/signoff/b6_bench_eco2_rtl -j 4 -v``
     - bench 15 of 16 in 18 s, ``reg_reset`` fails with 50 errors, the
       other eleven tests pass
   * - Bench self-test in the copy
     - ``cd build/eco3/src && python3 tb/selftest.py --build ...``
     - 17 of 17 damaged copies fail for their planted reason (5.4 minutes)

``build/b6/eco2_rtl.toml`` is a copy of ``signoff/savory_edc_eco3.toml``
whose design description is ``eco3/design.json`` with the RTL files taken
from ``build/eco2/src/rtl``. On ECO 3 (``b6_bench_eco3_v``)::

    reg_reset: 40 of 50 cut SCRATCH writes at 50 MHz reached the core, clk 0.022 to 8.259 ns after their first edge
    reg_reset: 10 of 12 cut SCRATCH writes at 40 MHz reached the core, clk 3.998 to 5.284 ns after their first edge
    pass run/test=reg_reset: BENCH PASS

On revision 0x03's RTL (``b6_bench_eco2_rtl``)::

    fail run/test=reg_reset: BENCH FAIL THRESHOLD write offered 3 ns into a SCRATCH write at 50 MHz, clk 0.394 ns after its first edge: THRESHOLD reads 0x00000005, expected 0x00000040 (50 errors)

The 50 errors are exactly the cuts that reached the core, and every one of
them reads THRESHOLD 5 and SCRATCH 0. A cut reached the core whenever the
first ``clk`` edge after r0 came before it. At 50 MHz that was none of the
five cuts at 1 ns, two of five at 3 ns, three of five at 5 ns and every cut
from 7 ns on. At 40 MHz the first ``clk`` edge came 4.0 to 5.3 ns after r0,
so the cuts at 1 and 3 ns did not reach the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 0x03's RTL
     - ECO 3
   * - Cuts that reached the core, 50 MHz and 40 MHz
     - 40 of 50, 10 of 12
     - 40 of 50, 10 of 12
   * - Of these, THRESHOLD 5 after the cut
     - 40, 10
     - none
   * - Of these, SCRATCH 0xAAAAAAAA (cut write performed in full)
     - none
     - 40, 10
   * - Write held through the release
     - passes
     - passes
   * - ``reg_reset``
     - ``BENCH FAIL``, 50 errors
     - ``BENCH PASS``
   * - ``reg_reset`` simulated time
     - 200 us
     - 200 us (118 us with revision 0x03's bench)

The self-test gained one case, the register-side reset taken out of
``start`` in ECO 3's RTL, which must fail ``reg_reset`` with THRESHOLD
reading 5 after a cut at 50 MHz.

Not checked
-----------

The held write passes on revision 0x03's RTL as well. There the core
performs the THRESHOLD write of 5 during the reset and again after it,
which leaves the same value, and no register of the block shows a second
performance of a write. The case therefore checks one acknowledge after the
release, the written value and that no late repeat overwrites the value
written next, but not that the core performed the access only once. A
bridge that drops a request spanning its reset (tried on a scratch copy,
with a flop that blocks ``start`` while a request seen during the reset
stays high) already fails the existing cuts of ``reg_reset``, whose repeat
raises ``reg_req`` one edge before the bridge leaves its synchronized
reset: ``no reg_ack for the access to register 0x04 (write 0)``.

The runs are zero-delay. A cut close to the first ``clk`` edge after r0
is decided by event order in the simulator, where in silicon the core's
request synchronizer can go metastable. Both outcomes that the rule allows
were reached (12 cuts left SCRATCH at 0 and 50 wrote it), but always as a
clean yes or no at that edge. The host changes its lines in the same time
step as the reset falls, and no skew between ``reg_rst_n`` and the access
lines was tried. The cuts are 2 ns apart, with the core clock at 8.334 ns
only and the host at 50 and 40 MHz. Only writes were cut, so a read offered during the
reset and a cut access redirected to a read-only address (which no
register would show) were not covered. No gate-level simulation was run,
and coverage and mutants were not run on the new bench.
