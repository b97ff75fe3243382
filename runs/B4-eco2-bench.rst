B4: the testbench of revision 0x03 (ECO 2)
==========================================

Runs: the testbench with ``eco2/tb.patch``, built by the sign-off command
from the copy that ``make eco2-source`` writes, on the RTL of revision 0x03
(``eco2/rtl.patch`` of ``a0e4350``, model and test data of ``a4bb474``),
then on revision 0x02's RTL and on 27 wrong copies of revision 0x03's RTL.
The benches of revisions 0x01 and 0x02 stay as they were.

What the bench checks now
-------------------------

The bench expects ID 0x5EDC0403 wherever it reads ID. It keeps its own
image of ERROR.NOSEG: set when a no-segment record moves, cleared by a core
reset and when a write of 1 to ERROR bit 4 is acknowledged. Every ERROR read
expects that image in bit 4, so NOSEG is checked after every load, every
refused inspect request, every phase (in idle and again after the
COUNT_CLEAR that follows it) and in every test. In the seven tests whose
data hold no no-segment record, ERROR must read 0 after the phase. ``burst``
is the test with passing records only (2,044).

Writes are made only while no record moves, except in the timed cases below,
which give their expected values case by case.

.. list-table::
   :header-rows: 1

   * - Test
     - Added
   * - ``regs``
     - A write of 1 to NOSEG, and of ones to bits 31:5 and 2:0, leave MODE
       set
   * - ``capacity``
     - After phase 0 (350 no-segment records) NOSEG must survive writes of
       0 and of ones to every other bit of ERROR, writes of bit 4 to CTRL,
       SCRATCH and the unlisted addresses 0x13 and 0x83, the COUNT_CLEAR
       after the phase and the write of ones to bits 3:0 after load 1. A
       write of 1 then clears it. Phase 1 runs the sweep
       below against single no-segment records.
   * - ``geometry``
     - The sweep against single failing records (below). ERROR must read 0
       after each of them.
   * - ``core_reset``
     - ERROR is read under traffic (0x10). The core reset now comes
       3.1 ns after the next edge that moves a no-segment record, with
       results flowing and the search wherever it stands, and ERROR reads
       0 right after the NOSEG_COUNT read in the first cycle after the
       release.
   * - ``reg_reset``
     - ERROR reads 0x10 after the first three register-side resets in
       traffic. It is also read across a register-side reset of its own,
       with results held back, and again in the first cycle after it.

Writes against single records
-----------------------------

The sweep of B3 is now shared by ``capacity`` and ``geometry``. Results are
held back as soon as a record of the wanted kind is in the pipeline, until
18 such records wait. Pixels are then paused, and the held records move one
at a time.
Twelve RESULT_COUNT reads, each with one record moving at edge 1 to 12
after ``reg_req`` rises, count it up to edge 4 in both tests, so the core
performs the access at edge 6 (run ``b4_bench_3``)::

    sweep: reads count the records moved up to edge 4 after reg_req

In ``capacity`` ERROR must read 0x10 after each of the twelve no-segment
records, and a write of 1 clears it before the next. The timed writes then
give, with the record moving at edge M and the write performed at edge 6:

.. list-table::
   :header-rows: 1

   * - Write
     - M
     - NOSEG_COUNT and RESULT_COUNT
     - ERROR
   * - COUNT_CLEAR one cycle after the record
     - 5
     - 0
     - 0x10
   * - COUNT_CLEAR in the record's cycle
     - 6
     - 0
     - 0
   * - COUNT_CLEAR one cycle before the record
     - 7
     - 1
     - 0x10
   * - ERROR 0x10 one cycle after NOSEG's setting event (edge M + 1)
     - 4
     - counted
     - 0
   * - ERROR 0x10 in the cycle of the setting event
     - 5
     - counted
     - 0x10
   * - ERROR 0x10 one cycle before the setting event
     - 6
     - counted
     - 0x10

In ``geometry`` the three COUNT_CLEAR cases run with a failing record, and
FAIL_COUNT and RESULT_COUNT must read 0, 0 and 1, NOSEG_COUNT 0 and ERROR 0.
That is the row "COUNT_CLEAR in the same cycle as a count event" of the
interface specification for a failing record, which B3 left open. The
phase's first failing record is record 531, so results flow freely up to
it, and passing records move one at a time between the failing ones of the
sweep. After each such stretch ERROR must still read 0.

In ``capacity`` phase 1 begins with 22 no-segment records in a row, so no
other record moves between those of its sweep.

The core reset in mid-traffic
-----------------------------

In revision 0x03 the bin lookup's ``first_row_latency`` assertion reads a
history register that the block's reset clears, so ``core_reset`` again
cuts the traffic wherever the search stands, as the first version of B3's
bench did. It passes on revision 0x03 (901 of 935 records arrived, 34
no-segment records in flight). On revision 0x02's RTL the same cut makes the
assertion fire, after ``test_mode`` opens the clock gate for one of the
reads cut by later core resets (run ``b4_rev02``)::

    [72843000] %Error: bin_lookup.sv:128: Assertion failed in savory_edc_tb.dut.u_lookup.first_row_latency: first row of a point later than three cycles after its queue read

Counters past 2^32
------------------

The simulator allows a deposit into the counters by hierarchical name, but
sign-off's design check forbids a bench that reaches inside ``dut``, and
gatesim runs the same bench on netlists that don't have these names. We
tried the deposit in the sign-off bench through a scratch configuration
(``build/b4/inside/inside.toml``, run ``b4_inside``)::

    fail bench/inside: 4 places where the bench reaches inside the design: .../savory_edc_wrap_tb.sv:27 dut.u_regs, ...

A second top, ``tb/savory_edc_wrap_tb.sv``, stands in. It holds the whole
testbench as an instance and, in ``capacity`` once load 0 is in, writes
start values into ``u_regs`` and the same values into the bench's images.
Phase 0 then takes every preset counter past 2^32, and the bench's usual
checks at the end of the phase compare them:

.. code-block:: sh

   BENCH_TOP=savory_edc_wrap_tb BENCH_BUILD=$PWD/build/b4/wrap \
     build/eco2/src/tb/run_bench.sh capacity

::

    wrap: POINT_COUNT 0xfffffc00, RESULT_COUNT 0xffffff9b, FAIL_COUNT 0xffffffff, NOSEG_COUNT 0xffffff9c
    wrap: phase 0 ends at POINT_COUNT 0x000001a9, RESULT_COUNT 0x00000544, FAIL_COUNT 0x00000000, NOSEG_COUNT 0x000000fa
    PASS  capacity         0.6 s

FAIL_COUNT wraps to 0 on the phase's one failing record, and NOSEG_COUNT
wraps after 100 of its 350 and counts on to 250. A NOSEG_COUNT that stops at
all ones fails this run, and so does a FAIL_COUNT that stops there, while
sign-off's bench passes on both::

    FAIL  capacity         0.6 s  BENCH FAIL phase 0: RESULT_COUNT 1348, FAIL_COUNT 0 and NOSEG_COUNT 4294967295 with 1098 passing records seen (3 errors)

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Outcome
   * - Revision 0x03, bench and design
     - ``signoff run signoff/savory_edc_eco2.toml --only lock,design,bench --out build/signoff/b4_bench_3 -j 4``
     - design 14 of 14, bench 16 of 16, figures as released (candidates
       per cycle 3.989 and 3.553, 4,214 burst stall cycles);
       ``rtl_simulation_s`` 5.6 s of 40 s
   * - Revision 0x03, coverage and mutants
     - ``signoff run signoff/savory_edc_eco2.toml --only coverage,mutants --out build/signoff/b4_cov_2 -j 4``
     - lines 98.89% (1,070 of 1,082), branches 97.46% (345 of 354); mutants
       29 of 30, control 20 of 20
   * - Wrong RTL, one configuration each
     - ``signoff run build/b4/NAME.toml --only bench --out build/signoff/b4_NAME -j 4``
     - see below
   * - Bench self-test in the copy
     - ``cd build/eco2/src && python3 tb/selftest.py --build ...``
     - 16 of 16 damaged copies fail for their planted reason

Against B3, which ran on revision 0x02 with that revision's configuration:

.. list-table::
   :header-rows: 1

   * - Figure
     - B3 (``bench_a2``, ``bench_b2``)
     - B4 (``b4_bench_3``, ``b4_cov_2``)
   * - ``rtl_simulation_s``
     - 5.8 s
     - 5.6 s
   * - lines
     - 98.88%
     - 98.89%
   * - branches
     - 97.43%
     - 97.46%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The survivor is again ``sram_256x48.sv:46`` (``bist_check`` stuck at 1 in
the edge queue's flag registers), outside the change. The draw holds no
mutant in the NOSEG flop or in the new history register, so the faults below
were planted there by hand.

Where the bench must fail
-------------------------

Each wrong RTL ran through a scratch configuration in ``build/b4``, a copy
of ``signoff/savory_edc_eco2.toml`` whose design description names other
RTL files (``build/b4/plant.py`` writes them). Revision 0x02's RTL fails
five runs:

.. list-table::
   :header-rows: 1

   * - Run
     - First error
   * - regs, bist
     - ``BENCH FAIL reset: ID: register 0x00 reads 0x5edc0402, expected 0x5edc0403``
   * - capacity
     - ``BENCH FAIL phase 0: ERROR in idle: register 0x03 reads 0x00000000, expected 0x00000010``
   * - core_reset
     - the ``first_row_latency`` assertion above
   * - reg_reset
     - ``BENCH FAIL ERROR after the register-side resets: register 0x03 reads 0x00000000, expected 0x00000010``

Then 27 faults were planted one at a time in the NOSEG flop, its read, ID,
the bin lookup's history and two counters. The 25 that sign-off's bench can
reach were all caught, and the two counter faults by the preset run:

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs failed
   * - NOSEG set by the failing-record event (``event_seen[2]``)
     - 7: virus, workload, capacity, geometry, backpressure, modes, frames
   * - NOSEG set by the record event (``event_seen[1]``)
     - 7: virus, workload, geometry, burst, backpressure, modes, frames
   * - NOSEG set by the point event (``event_seen[0]``)
     - 8: as above, with capacity
   * - NOSEG set from ``ev_noseg``, ahead of the event register
     - 1: capacity (COUNT_CLEAR and ERROR write in the cycle)
   * - Set term stuck at 1, stuck at 0
     - 12, 3 (capacity, core_reset, reg_reset)
   * - Cleared by a write of 1 to bit 3, by any ERROR write, by a write of 0
     - 1, 1, 1 (capacity)
   * - Cleared by a write of bit 4 to any address
     - 2: capacity, reg_reset
   * - Never cleared
     - 1: capacity
   * - The write of 1 wins over the setting event
     - 1: capacity (ERROR write in the cycle of the setting event)
   * - COUNT_CLEAR clears NOSEG
     - 3: capacity, core_reset, reg_reset
   * - COUNT_CLEAR blocks the set
     - 1: capacity (COUNT_CLEAR one cycle after the record)
   * - Event register kept by COUNT_CLEAR
     - 2: capacity, geometry (the clear in the record's cycle)
   * - NOSEG without reset, reset value 1
     - 1 (core_reset), 12
   * - NOSEG also cleared by the register-side reset
     - 1: reg_reset
   * - NOSEG read at bit 5, not read, read inverted
     - 3, 3, 12
   * - NOSEG also read at STATUS bit 7
     - 3: capacity, core_reset, reg_reset
   * - ID revision 0x02, 0x04
     - 4, 4: regs, bist, core_reset, reg_reset
   * - First-row history without reset, two deep
     - 1 (core_reset), 10
   * - NOSEG_COUNT or FAIL_COUNT stops at all ones
     - none in sign-off's bench; the preset run fails on each

Seven of the faults are now cases of ``tb/selftest.py`` in the copy
(failing records setting NOSEG, the set ahead of the event register, the
write of 1 winning, COUNT_CLEAR clearing NOSEG, NOSEG and the history
without reset, and NOSEG_COUNT stopping at all ones, the last through the
preset top). The self-test first missed the history case: the run stops on
the assertion and prints no ``BENCH FAIL``, which it required. It now also
takes a failed assertion as a failing run.

Not checked
-----------

Sign-off never runs the counters past 2^32: the preset run stands outside
its bench and gatesim, and STALL_COUNT is not preset, because ``capacity``
has no stall cycle in phase 0. No test data hold a phase of failing records
only, so failing records were checked one at a time in ``geometry``. Five
faults (the set ahead of the event register, the write of 1 winning,
COUNT_CLEAR blocking the set, NOSEG never cleared and the register-side
reset clearing it) are each caught by one run, the timed ones by a single
check that rests on the sweep's access edge. A register-side reset that cuts
a write of 1 to NOSEG, and a core reset at NOSEG's setting edge rather than
3.1 ns after the record moves, are not simulated. The sweep's phase window
assumes the bench's clocks (8.333 ns and 20 ns). The bench opens
``tests/cases`` from the project root, which is revision 0x02's data, and
``eco2/design.json`` names that folder. The patched copy's data differ only
in word 6 of ``capacity/info.hex`` (ERROR after load 1, 0x10 in place of 0),
which the model check compares with the generator. The bench keeps its own
NOSEG picture and does not read that word, and the self-test in the copy ran
on the copy's data. The test plan in *Test cases* still describes the released
bench, and no gate-level simulation was run.
