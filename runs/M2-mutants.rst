M2: mutation runs with the SRAM models
======================================

Runs: ``signoff run signoff/savory_edc.toml --only bench,coverage,mutants -j 4``,
once with the bench of ``761b5ea`` (before) and once with the bench of
``2956239`` (after), both on the frozen RTL of ``f3a2c03``. The mutant draw
is the same in both, because it follows the RTL alone.

Before, four mutants of all modules and two of the control logic survived::

    survivor 9 (all): rtl/mbist.sv:153: 'issue && !gap' inverted, in the logic of u_mbist.bist_men
    survivor 11 (all): rtl/sram_512x32.sv:48: '~|dout' stuck at 1, in the logic of u_directory.bist_zeros
    survivor 13 (all): rtl/sram_256x16.sv:22: u_tolerance.ren stuck at 1 at pin A_REN of u_tolerance.u_macro
    survivor 15 (all): rtl/sram_256x48.sv:46: g_lane[0].u_bank.bist_check stuck at 1 as the condition of 'if (bist_check) begin', in the logic of u_edgebuf_1.bist_zeros
    survivor 101 (control): rtl/reg_bridge.sv:67: u_bridge.start inverted as the condition of 'if (start) begin', in the logic of u_bridge.hold_addr
    survivor 108 (control): rtl/mbist.sv:71: u_mbist.state is never reset

The kit's SRAM model has no faults, so a march that checks nothing passes
just as a correct one does. Mutant 9 leaves every macro disabled during the
march, and 11 makes the directory's all-zeros flag always true. The
tolerance table's read enable held high (13) turns every load write into a
write-through, which only changes the table's output while the search's
clock is stopped. The bench held both resets low from time zero, with no
falling edge, so a register without its reset (108) was set right by the
first clock edge that its gated clock gave at power-up. The held address
loaded on ``!start`` (101) is reloaded one ``reg_clk`` edge after the
request starts, which at 50 MHz always comes before the core uses it.

The bench now simulates the macros with its own models around the kit's
core, which can hold one stuck cell and count the datasheet's forbidden
accesses and any write-through as errors (see Test cases, SRAM models). The ``bist`` test runs 24 more marches, one stuck
cell at a time, at 0 and at 1 in each macro, and each must end with
BIST_FAIL naming that macro alone. Both resets now fall 0.5 ns into every
test, before the first clock edge, and half of the ``regs`` test's
back-to-back accesses come from a 25 MHz host. The survivors are now
caught as follows.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - First error in the run's log
   * - 9
     - ``test=bist``
     - ``u_edgebuf_1.u_macro.u_model: enabled in the cycle before or after A_BIST_EN changes``
   * - 11
     - ``test=bist``
     - ``macro 6 bit 25 stuck at 1 at address 289: STATUS when done: register 0x02 reads 0x00000073, expected 0x00000053``
   * - 13
     - ``test=regs``
     - ``u_tolerance.u_macro.u_model: read and write in one cycle at address 0``
   * - 101
     - ``test=regs``
     - ``back-to-back access 8 at 25 MHz: register 0x04 reads 0x00000670, expected 0x00000759``
   * - 108
     - ``test=bist``
     - ``march 0: BIST_DONE not set, STATUS 0x00000043``

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - All modules (at least 85%)
     - 26 of 30 (86.7%)
     - 29 of 30 (96.7%)
   * - Control logic (at least 70%)
     - 18 of 20 (90%)
     - 20 of 20 (100%)
   * - Lines, branches covered
     - 98.69%, 96.83%
     - 98.88%, 97.12%
   * - Processor time of the 12 runs (``rtl_simulation_s``, budget 40 s)
     - 4.4 s
     - 5.2 s
   * - Of which ``bist``
     - 0.1 s
     - 1.1 s

Mutant 15 still survives, and no test can see it. It makes one flag
register of ``u_edgebuf_1`` load in every cycle instead of only when
``bist_check`` is high. The march reads that flag only at the edge after a
``bist_check`` cycle, and at that edge both versions have just loaded the
same word, so the march sees the same value in every case. The register's
value differs only in cycles that nothing reads. The opposite damage, a
flag register loaded one cycle early, is caught, because the models show
the inverted word in the first cycle after a BIST read (see Test cases,
Self-test).

``signoff run signoff/savory_edc.toml --only gatesim -j 4`` passed with the
new bench and models on the synthesised and final netlists that stood in
``build/`` at the time (24 of 24 items, from three random starts and from
all ones). ``tb/selftest.py`` passed all nine damaged copies. Not run: the
full sign-off. The RTL bench from a random start
still fails on some seeds, as it did before, where a flop's reset is
already low at the start and so sees no falling edge. Sign-off runs the RTL
only from zeros and from all ones.
