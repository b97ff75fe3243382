R1: release 1.0 from a clean clone
==================================

Run: ``git clone`` of commit ``1fd6dad`` into an empty folder, ``build/``
linked to an empty folder, HOME empty, then ``make signoff THREADS=8``
(66 minutes). While its main sign-off ran, ``signoff run
signoff/savory_edc.toml --release --out build/signoff/release -j 6`` ran on
the same build (33 minutes).

``make signoff`` rebuilt synthesis, the placed design and its checks, the
layout to GDS, the timing reports, the clock skew check, the hand-off views
and their read-back, the project's own checks and their self-tests, then
ran both sign-off configurations, the IR report and the hand-off package
with its manifest, and passed. The main configuration::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  bench        16 of 16 items passed, 55 s
    PASS  coverage     3 of 3 items passed, 102 s
    PASS  crossings    8 of 8 items passed, 123 s
    PASS  antenna      1 of 1 items passed, 190 s
    PASS  placement    3 of 3 items passed, 219 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  parasitics   3 of 3 items passed, 233 s
    PASS  electrical   19 of 19 items passed, 236 s
    PASS  slack        39 of 39 items passed, 241 s
    PASS  grid         7 of 7 items passed, 243 s
    PASS  corners      12 of 12 items passed, 249 s
    PASS  clocks       16 of 16 items passed, 459 s
    PASS  constrained  19 of 19 items passed, 459 s
    PASS  exceptions   3 of 3 items passed, 460 s
    PASS  sdc          23 of 23 items passed, 463 s
    PASS  gatesim      24 of 24 items passed, 706 s
    PASS  routing      6 of 6 items passed, 779 s
    PASS  macros       19 of 19 items passed, 798 s
    PASS  power        4 of 4 items passed, 1092 s
    PASS  mutants      2 of 2 items passed, 1286 s
    PASS  ir           2 of 2 items passed, 1357 s
    PASS  rtl          7 of 7 items passed, 1420 s
    PASS  lvs          13 of 13 items passed, 1933 s
    PASS  drc          3 of 3 items passed, 1997 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS savory_edc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sustained configuration passed bench, power, IR drop and goals, and the
release run gave the same verdict (``SIGNOFF PASS savory_edc: 30 passed``),
with nothing open and no pending row.

Every figure in ``report.json`` of R1 and of the release run equals that of
F3 (setup slack +0.556 ns, hold slack +0.093 ns, 100.91 mW, worst drop
3.475 mV), and the routed DEF is byte for byte the one of F3. The GDS
differs only in the date in its header. The record check compared 22
figures with ``runs/signoff.csv`` and passed.

The own checks printed::

    chain 7 on reg_clk: 83 flops, walking one out after 83 shifts, 1736 bits compared, 0 mismatches
    SCAN PASS
    887 samples of the handshake outputs, 0 unknown
    march done at 47.9 us: STATUS 0x00000073, BIST_FAIL 0x00000000
    PASS clock skew at slow: 0.443 ns, within 0.600 ns
    READBACK PASS: 71 passed, 0 failed
