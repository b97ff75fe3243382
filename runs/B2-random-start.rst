B2: the RTL bench from a random start
=====================================

Run: the short bench tests ``regs``, ``core_reset`` and ``modes`` in
Verilator 5.046, as ``tb/run_bench.sh`` builds the bench, with every register
of the design started at a random value. The RTL is that of ``5e5a84d``, run
first with its bench and then with the bench change below. Sign-off runs the
bench from all zeros and all ones only.

Reproduction
------------

The bench was built once by ``tb/run_bench.sh regs`` and its binary was run
for each seed and test:

.. code-block:: sh

   bench=build/b2/bench_orig    # build/b2/bench_new after the change
   BENCH_BUILD=$bench tb/run_bench.sh regs
   for seed in $(seq 1 50); do
     for test in regs core_reset modes; do
       $bench/obj/savory_edc_tb +test=$test +verilator+rand+reset+2 \
         +verilator+seed+$seed +period_ns=8.333 > build/b2/${test}_$seed.log
     done
   done

Of seeds 1 to 10, seeds 3, 6 and 7 failed, each in all three tests. Over
seeds 1 to 50, 14 seeds failed (3, 6, 7, 11, 14, 16, 17, 21, 23, 35, 38, 44,
45 and 47), 13 of them in all three tests and seed 21 in ``core_reset`` and
``modes``.

.. list-table::
   :header-rows: 1

   * - Seed
     - First error (``regs``)
     - Registers left at their start value
   * - 3
     - 843.7 ns, STATUS reads 0x50 after reset, expected 0x40 (BIST done),
       and BIST_FAIL reads 0xc02
     - 16 registers of ``u_mbist``, such as ``state``, ``busy``, ``done``
       and ``fail``
   * - 6
     - 279.2 ns, the bench's model of ``u_edgebuf_1.u_macro`` sees a read
       and a write in one cycle
     - 12 registers of ``u_mbist``, such as ``bist_en``, ``bist_wen`` and
       ``bist_ren``
   * - 7
     - 20.8 ns, ``pix_ready`` high during core reset
     - 174 registers of ``u_frontend``, ``u_extractor``, ``u_edgeq``,
       ``u_loader``, ``u_lookup``, ``u_merge``, ``u_tolcheck`` and the four
       lanes, such as ``u_frontend.pix_ready``

The registers were found from a trace of the first 240 ns of ``regs``,
while the core reset is still low. The trace was compared with one from all
ones, and only the registers to which synthesis gave an asynchronous reset
were kept.

Cause
-----

Every register in the table has an asynchronous reset on ``core_rst_n``,
the output of the core reset synchronizer (``savory_edc_tb.dut.u_core_reset``,
``stages[1]``), and a clock from one of the clock gates (``clk_bist``,
``clk_front``, ``clk_search`` and ``clk_load``). In each failing seed
``stages[1]`` starts at 0, so ``core_rst_n`` is low from time zero. When
``rst_n`` falls at 0.5 ns the synchronizer is cleared, but its output does not
change, and the flop models, which act on ``negedge rst_n``, see no event.
Registers on the free-running ``clk`` are cleared anyway at the first clock
edge in reset. Behind a gate whose latch starts closed no edge comes, because
the enables are mode bits that reset to idle. Which gates start closed
depends on the seed, which is why seeds 3 and 6 leave the march engine and
seed 7 the inspection path.

In silicon the registers are cleared. The flops are ``sg13g2_sdfrbpq_1``,
whose ``RESET_B`` is level-sensitive, and ``core_rst_n`` is held low for
the whole of the reset. This is a miss of the simulation model, not of the
design. The RTL was not changed.

The bench already starts ``rst_n`` and ``reg_rst_n`` high and drives them
low at 0.5 ns, so a later or sharper edge on the reset ports alone does not
reach ``core_rst_n`` either.

Fix
---

The bench now holds ``test_mode`` high from time zero until 0.5 ns after
both resets fall. With ``test_mode`` high each synchronizer passes its port
reset straight through, so ``core_rst_n`` and ``host_rst_n`` start high and
fall with the ports, and every register with an asynchronous reset sees the
edge. ``test_mode`` falls at 1.0 ns, when the synchronizers are already
cleared, so the internal resets stay low. The first clock edges come at
3.7 ns (``reg_clk``) and 4.17 ns (``clk``). The power-up reset, its length
and all checks are as before.

Results
-------

.. list-table::
   :header-rows: 1

   * - Bench
     - Seeds 1 to 10, three tests
     - Seeds 1 to 50, three tests
     - Seeds 1 to 10, all twelve tests
     - All twelve tests from zeros (``tb/run_bench.sh``)
   * - before
     - 21 of 30 runs pass (seeds 3, 6 and 7 fail)
     - 107 of 150 pass
     - not run
     - 12 pass
   * - ``test_mode`` held through the reset edge
     - 30 of 30 pass
     - 150 of 150 pass
     - 120 of 120 pass
     - 12 pass, figures unchanged (candidates per cycle 3.989 and 3.553,
       4,214 burst stall cycles)

The 150 short runs took 47 s together, the 120 runs of all tests 75 s and
the full bench from zeros 7 s. The bench's own self-test (``tb/selftest.py``)
still finds each of its nine planted faults (4 min 43 s), and the sign-off
command's bench check passed on the changed bench, 16 of 16 items in 25 s:

.. code-block:: sh

   signoff run signoff/savory_edc.toml --only bench --out build/signoff_bench -j 4

Not run: seeds above 50 for the short tests and above 10 for the others, and
random starts in the project's own four-state checks, which start from
unknown values instead.
