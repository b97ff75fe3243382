W1: virus and sustained workload, unit by unit
==============================================

Runs: ``signoff run signoff/savory_edc.toml --only bench,power -j 4`` with
the virus data of ``696d511`` (after), on the layout whose DEF has sha256
``079e9b32...``. Before and the sustained workload are the sign-off runs
``savory_edc`` and ``savory_edc_sustained`` on the same layout. The
sustained data and the bench did not change, so the sustained run was not
repeated. Unit power is ``power/instances.tsv`` summed with the unit
grouping of ``make ir-report``, because ``make ir-report`` itself also needs
the ``ir`` folders, and these runs did not make them.

Cause
-----

Before, the sustained workload drew more than the virus in the tolerance
check (3.091 against 3.077 mW) and in the register block (by 0.7 uW). The
tolerance check does not toggle more under the sustained workload. Its
switching power is 40.6 uW there and 56.5 uW under the virus, which issues a
point in every fourth cycle against one in 4.6 for the sustained workload.
The difference is in the internal power of its flip-flops, most of which
hold a value for many cycles (the eight record slots and the output
register).

The library gives the clock-pin energy of ``sg13g2_sdfrbpq_1`` under
conditions on D and Q (both low, or both high). The power analysis weights
each condition with the probabilities of D and Q as if they were
independent. A held register whose value is random is then credited with
about half of its clock energy, and one that keeps a single value with all
of it. Over the 658 flip-flops of that cell in the unit, the internal power
fits to 0.23 uW rms::

    P = 2.57 uW * s + 0.056 uW per MHz of Q toggles + 2.67 uW
    s = P(D) P(Q) + (1 - P(D)) (1 - P(Q))

For example, bit 9 of a slot's y position is always 0 under the virus and
takes 5.15 uW, and under the sustained workload it is set 42% of the time
and takes 3.92 uW. The sustained records are almost constant, and the
virus's were random in class, band and verdict:

.. list-table::
   :header-rows: 1

   * - Fed to the tolerance check
     - Virus before
     - Virus after
     - Sustained
   * - Results per cycle
     - 0.249
     - 0.249
     - 0.217
   * - Classes
     - 128, random
     - 128, random
     - 4, class 1 in 96% of records
   * - Bands
     - random for each class
     - 255/16 pixel both sides for every class
     - four fixed pairs
   * - Failed points
     - 4,524 of 10,220
     - 1,003 of 10,220
     - 31 of 11,595
   * - Points beyond a segment end
     - 2,001
     - 1,992
     - 7
   * - ``res_ready``
     - always high
     - always high
     - always high

Change
------

The requirements ask for random segment data, so the classes stay random.
The tolerance table is not segment data. The virus now gives every class
the widest band, which holds the band register at one value and lets 90% of
the points pass. Note that this raises the analysis's estimate and not the
switching, since the band register and the verdict logic now toggle less
than before. The image noise came from the same seeded generator after the
bands, so it is drawn anew with the same statistics. The bench goals are
unchanged::

    PASS  bench        16 of 16 items passed, 31 s
    PASS  power        4 of 4 items passed, 280 s
    figures: bench_pixel_stall_cycles=0 bench_candidates_per_cycle=3.989 ... power_mw=100.84

Within the tolerance check the band register went from 68.3 to 85.2 uW
(sustained 82.1) and the slots' pass bits from 32.8 to 38.8 uW (sustained
41.8).

.. list-table::
   :header-rows: 1

   * - Unit
     - Virus before (mW)
     - Virus after (mW)
     - Sustained (mW)
   * - u_tolcheck
     - 3.0770
     - 3.1004
     - 3.0912
   * - u_regs
     - 1.0361
     - 1.0359
     - 1.0368
   * - u_tolerance
     - 0.4661
     - 0.4654
     - 0.4095
   * - u_mbist
     - 0.0057
     - 0.0053
     - 0.0040
   * - g_lane[0].u_lane
     - 5.4983
     - 5.4977
     - 4.0512
   * - g_lane[2].u_lane
     - 5.5182
     - 5.5176
     - 3.9870
   * - unnamed cells from synthesis
     - 11.8033
     - 11.7983
     - 5.4505
   * - buffers added by the layout
     - 2.4693
     - 2.4667
     - 1.2846
   * - total
     - 100.8241
     - 100.8376
     - 82.8695

Every other unit moved by less than 0.35 uW. The table's constant output
and the fewer fails cost 5.0 uW in unnamed cells (mostly the verdict
comparator and the fail counter's increment), 2.6 uW in buffers added by
the layout, 0.7 uW in the table macro and 0.4 uW in an idle BIST
flip-flop whose scan input is the fail event register. The new image noise
moved lanes 0 and 2 by 0.6 uW. Apart from the register block and the two
sub-nanowatt cases below, every unit is at least as heavy under the virus as
under the sustained workload.

``signoff run signoff/savory_edc.toml --only bench,coverage,mutants -j 4``
on the new data gave the same figures as M2: 29 of 30 mutants and 20 of 20
in the control logic, 98.88% of lines and 97.12% of branches.

Open
----

The register block stays 0.98 uW (0.09%) under the sustained workload. Its
fail counter moves only in its five low bits under the sustained workload,
where 31 points fail, and in ten bits under the virus, where 1,003 fail.
Fewer fails would need every point within 16 pixels of a random segment,
which random segment data cannot give. Narrow bands would make every point
fail and the counter move in more bits still.

The clock tree and the register-side reset synchronizer read 0.6 nW and
0.03 nW more under the sustained workload. These come from the clock rates
counted over windows of different length, not from the stimulus.

Result-port backpressure was not tried. It adds no values to the record
slots or the output register and only holds them longer, which by the fit
above leaves their estimate about where it is. The drop under the new virus (``ir``), the sustained
configuration, the gate-level runs and the full sign-off were not run.
