K2: sign-off of revision 0x02, recorded
=======================================

K2 is the first full sign-off of the ECO configuration
(``signoff/savory_edc_eco1.toml``) on the ECO layout of K1, rebuilt in the
working tree at ``4021ad9`` with ``make eco-layout``. The routed ECO DEF was
byte for byte K1's (sha256 ``077d37b5e260``). The run was made with
``--record``, which wrote the 20 main figures of the ECO configuration into
``runs/signoff.csv``, against which the release run is compared. The
sustained configuration and the hand-off set of the ECO layout followed,
together with the project's own checks on it.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  crossings    8 of 8 items passed, 131 s
    PASS  bench        16 of 16 items passed, 197 s
    PASS  placement    3 of 3 items passed, 217 s
    PASS  equiv        6 of 6 items passed, 222 s
    PASS  frozen       7 of 7 items passed, 387 s
    PASS  slack        39 of 39 items passed, 338 s
    PASS  gatesim      24 of 24 items passed, 891 s
    PASS  power        4 of 4 items passed, 1444 s
    PASS  rtl          7 of 7 items passed, 1641 s
    ...
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS savory_edc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The sustained configuration (``--only bench,power,ir,frozen,goals``) passed,
its goals on the ECO's cell and net counts included: 83.17 mW and a worst
drop of 2.93 mV (VSS). The frozen check needs its own run there, since the
goals read its figures.

Two faults of the project's scripts showed on the ECO layout and were
mended before the release run. The read-back stopped on the spare cells'
outputs, which drive no net at all (the timer returns the net ``NULL``), so
it now takes such a driver as unloaded. The floorplan check, which make
had not run on the ECO layout, failed on the 47 spare flops (in no chain,
without ``scan_en``), as review finding E-1 foresaw. It now takes a pattern
of flops that stay out of the chains, fails if such a flop is in a chain,
and runs on the ECO layout in ``make eco-layout`` (utilization over the L
52.5%, chain 0 at 853 flops); its self-test fails without the pattern.

With those, the hand-off set of the ECO layout passed its read-back (301
checks), the view comparison (0 failed, bar 20 ps, both modes) and the
physical netlist check, and its LEF is byte-identical to that of release
1.1. The scan shift, four-state reset and BIST checks passed on the ECO
netlist. The release run R3 repeats all of this from a clean clone.
