B3: the testbench of revision 0x02 (ECO 1)
==========================================

Runs: the testbench with ``eco/tb.patch`` of ``8b7656e``, built by the
sign-off command from the copy that ``make eco-source`` writes, first on the
RTL of revision 0x02 (the released RTL with ``eco/rtl.patch``), then once on
the released RTL and on three wrong copies of the patched RTL. The released
bench itself stays as it was and still passes on the released RTL.

What the bench checks now
-------------------------

The bench expects ID 0x5EDC0402 and reads NOSEG_COUNT (0x0C) wherever it
reads the other counters: in the reset values, among the read-only
registers, after every COUNT_CLEAR and at the end of every inspection
phase. It keeps its own count of passing, failing and no-segment records.
Before every clear, and once more at the end of every run, it reads
RESULT_COUNT, FAIL_COUNT and NOSEG_COUNT and requires

    RESULT_COUNT = FAIL_COUNT + NOSEG_COUNT + passing records seen

with NOSEG_COUNT equal to the no-segment records seen. At the end of most
runs the counters have just been cleared, so the last check mostly sees
zeros, and the one before the clear carries the weight.

Only ``capacity`` had no-segment records in its data. Rather than change
the test data, the bench leaves one bin column in four (bin index 1 modulo
4) empty in every load of ``core_reset`` and ``reg_reset``: such a bin is
sent as a bin header with a count of 0, and its points must come back with
no segment, deviation, class, pass and beyond 0, and the position and
direction that the model gave. ROWS_USED is then expected to be smaller by
the rows of the emptied bins (6 in ``core_reset``, 7 in ``reg_reset``).
Records of both kinds then alternate within every image line.

.. list-table::
   :header-rows: 1

   * - Test
     - Added
   * - ``regs``
     - NOSEG_COUNT reset value, write to it ignored, 0x0D in place of 0x0C
       among the unlisted addresses
   * - ``capacity``
     - Phase 1 with COUNT_CLEAR against single no-segment records (below)
   * - ``core_reset``
     - Emptied bins. The core reset in mid-traffic comes 3.1 ns after the
       edge that moves a no-segment record, with 34 more in flight, and
       NOSEG_COUNT (321 before) is read in the first ``reg_clk`` cycle after
       the release. A second core reset is followed by an ID read in the
       first cycle.
   * - ``reg_reset``
     - Emptied bins. ID and NOSEG_COUNT are each read across a register-side
       reset and read again in the first cycle after it, with five
       no-segment records in flight at each reset and results held back, so
       that NOSEG_COUNT must equal the bench's count (122)

COUNT_CLEAR in the cycle of a count event
-----------------------------------------

A record's count event is the ``clk`` cycle at whose end it moves, with
``res_valid`` and ``res_ready`` both high. A COUNT_CLEAR is in that cycle when
the core performs the CTRL write in it, so that the clear and the record are
taken at the same edge. The interface specification (Where requests meet)
gives the outcome: the counter reads 0 afterwards and the event is not
counted, in NOSEG_COUNT and in RESULT_COUNT alike. Since a counter counts
one cycle after the event, a clear one cycle later drops the event too, and
an event one cycle after the clear is counted.

The bench can't see the cycle in which the core performs an access, so it
finds it first. In phase 1 of ``capacity`` results are held back until 15
no-segment records wait, and pixels are then paused. Each access starts at
the same phase of ``clk`` (``reg_req`` rises 2 to 4.5 ns after a ``clk``
edge), and the record at the port is let through at a chosen edge after
``reg_req`` rises. Twelve RESULT_COUNT reads, with the record moving at
edges 1 to 12, count it up to edge 4 and not after. A read performed in
cycle A returns the records moved up to edge A - 2, so the core performs
the access at edge 6. Three COUNT_CLEAR writes follow, with the record
moving at edges 5, 6 and 7, and NOSEG_COUNT and RESULT_COUNT must then read
0, 0 and 1 (FAIL_COUNT 0). POINT_COUNT is checked at the end of the phase
against the points of the pixels taken after the pause.

A first-row assertion after a core reset
----------------------------------------

The first version of the new reset case cut the traffic right after a
no-segment record moved, wherever the search stood. In ``core_reset`` the
RTL assertion ``first_row_latency`` of the bin lookup then failed, 18 ns
after ``test_mode`` rose for one of the reads cut by a core reset, long
after the cut::

    [72602000] %Error: bin_lookup.sv:128: Assertion failed in savory_edc_tb.dut.u_lookup.first_row_latency: first row of a point later than three cycles after its queue read

It fails on the released RTL in the same way. The assertion is clocked by
the gated search clock and checks ``$past(issue, 3)``. A point had been
issued within three cycles of the cut, the reset stopped the clock, and when
``test_mode`` opened the gate again the assertion read that history. The
design's own flags are all reset, so this is a miss of the assertion and
not of the design. The bench now holds results back until the output queue
is full, so that no point is issued, and lets a waiting no-segment record
through 3.1 ns before the reset. The RTL was not changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Outcome
   * - Patched RTL, bench and design
     - ``signoff run signoff/savory_edc_eco1.toml --only lock,design,bench --out build/signoff/bench_a2 -j 3``
     - design 14 of 14, bench 16 of 16, figures as released (candidates
       per cycle 3.989 and 3.553, 4,214 burst stall cycles);
       ``rtl_simulation_s`` 5.8 s of 40 s
   * - Patched RTL, coverage and mutants
     - ``signoff run signoff/savory_edc_eco1.toml --only coverage,mutants --out build/signoff/bench_b2 -j 3``
     - lines 98.88%, branches 97.43%; mutants 29 of 30, control 20 of 20
   * - Released configuration
     - ``signoff run signoff/savory_edc.toml --only lock,design,bench --out build/signoff/bench_rel -j 3``
     - design 14 of 14, bench 16 of 16
   * - Model and data of the copy
     - ``make eco-model-check``
     - 16 model checks pass, test data matches the generator

The one surviving mutant (``sram_256x48.sv:46``, ``bist_check`` stuck at 1
in the edge queue's flag registers) is the survivor of the released bench
after M2 and lies outside the change. The draw held no mutant in the changed
logic, so the faults below were planted there by hand.

Where the bench must fail
-------------------------

Each wrong RTL ran the patched bench through a scratch configuration in
``build/b3``, a copy of the ECO configuration whose design description
names other RTL files:

.. code-block:: sh

   signoff run build/b3/released.toml --only bench --out build/signoff/b3_released -j 3

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs failed
     - First error
   * - Released (revision 0x01)
     - regs, bist, capacity, core_reset, reg_reset
     - ``BENCH FAIL reset: ID: register 0x00 reads 0x5edc0401, expected 0x5edc0402``;
       capacity: ``BENCH FAIL phase 0: NOSEG_COUNT 0, 350 no-segment records seen``
   * - No-segment records still counted in FAIL_COUNT
     - capacity, core_reset, reg_reset
     - ``BENCH FAIL phase 0: RESULT_COUNT 1449, FAIL_COUNT 351 and NOSEG_COUNT 350 with 1098 passing records seen``
   * - COUNT_CLEAR leaves NOSEG_COUNT
     - capacity, core_reset, reg_reset
     - ``BENCH FAIL phase 0: NOSEG_COUNT after COUNT_CLEAR: register 0x0c reads 0x0000015e, expected 0x00000000``
   * - COUNT_CLEAR keeps the no-segment event of its own cycle
     - capacity
     - ``BENCH FAIL COUNT_CLEAR in the cycle of a no-segment record: NOSEG_COUNT: register 0x0c reads 0x00000001, expected 0x00000000``

Twenty-one faults in the changed lines of ``control_regs`` and in the
``ev_fail`` and ``ev_noseg`` assigns of the top level were then run one at
a time, each on a copy of the patched RTL, with all twelve runs. All 21
were caught:

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs failed
   * - ``ev_noseg``: bit 54 inverted, ``ev_result`` stuck at 1, stuck at 0
     - 10, 3, 3
   * - ``ev_fail``: ``!res_data[54]`` stuck at 1, bit 54 or bit 53 not inverted
     - 3, 9, 10
   * - Event bit 4 takes ``ev_stall``, stuck at 1
     - 6, 12
   * - Event bits without reset
     - 1 (``core_reset``, NOSEG_COUNT reads 1 in the first cycle after the reset)
   * - Event bits not cleared by COUNT_CLEAR
     - 1 (``capacity``, the clear in the event's cycle)
   * - NOSEG_COUNT without reset, not cleared
     - 1, 3
   * - NOSEG_COUNT increment on ``!event_seen[4]``, on ``event_seen[2]``, by 2
     - 12, 9, 3
   * - NOSEG_COUNT decoded at 0x0D, at 0x08
     - 3, 3
   * - NOSEG_COUNT read with bit 0 stuck at 0, bit 31 stuck at 1
     - 2, 12
   * - ID revision 0x03, 0x00
     - 4, 4

Event bits without reset passed all twelve runs of the bench of ``63cb16b``,
whose core reset came at an arbitrary edge, and led to the change of the
cut described above.

The new model check (``counters``: points in a listed bin, in a bin with a
narrow band and in an empty bin) fails on a copy of the patched model that
still counts no-segment records as failed::

    FAIL counters: results, fails, no segment (12, 8, 4), 4 passed, expected (12, 4, 4), 4

Not checked
-----------

NOSEG_COUNT was not taken past 2^32, so its wrap is not simulated, as for
the other counters. The same-cycle rule was checked with a no-segment
record only, not with a failing one. The sweep's phase window assumes the
bench's clocks (8.333 ns and 20 ns) and stops the run if no ``reg_clk`` edge
falls in it. The test plan in *Test cases* still describes the released
bench, ``tb/selftest.py`` has no case for the new logic (the wrong copies
above were run once), and no gate-level simulation was run.
