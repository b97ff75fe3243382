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

Worst paths
-----------

The run folder of R1 was not kept either. The release layout rebuilt from
``5e5a84d`` has the routed DEF of F3 and R1 byte for byte (sha256
``4752563e7d8a...``, as the integration notes give it), and its full
sign-off run passed with the same slacks. Its worst paths, cut by ``make
path-excerpt`` (``flow/path_excerpt.py``), are those of R1, and the same
excerpts stand in the F3 record.

Worst setup path, func mode, slow corner (slow_1p08V_125C), slack +0.5558 ns, from ``build/signoff/savory_edc/timing/func/slow_1p08V_125C/setup.rpt`` (line 500, the worst of 20 paths in the report):

::

   Startpoint: u_linebuf_2.u_macro (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_frontend.line_word[79]$_DFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   97.0464    0.0941    0.0767    0.0767 ^ clk (in)
                                           ... 8 rows left out
                       0.0945    0.0054    1.5947 ^ u_linebuf_2.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
        1   12.6716    0.0821    6.7690    8.3637 ^ u_linebuf_2.u_macro/A_DOUT[15] (RM_IHPSG13_1P_512x32_c2_bm_bist)
                                           ... 3 rows left out
                       0.0451    0.0002    8.8138 ^ u_frontend.line_word[79]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                           8.8138   data arrival time

                                 8.3330    8.3330   clock clk (rise edge)
                                 0.0000    8.3330   clock source latency
        1   97.0464    0.0941    0.0694    8.4024 ^ clk (in)
                                           ... 8 rows left out
                       0.0756    0.0009    9.8889 ^ u_frontend.line_word[79]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500    9.6389   clock uncertainty
                                 0.0467    9.6856   clock reconvergence pessimism
                                -0.3161    9.3696   library setup time
                                           9.3696   data required time
   -------------------------------------------------------------------------------------
                                           9.3696   data required time
                                          -8.8138   data arrival time
   -------------------------------------------------------------------------------------
                                           0.5558   slack (MET)

Worst hold path, func mode, fast corner (fast_1p32V_m40C), slack +0.0925 ns, from ``build/signoff/savory_edc/timing/func/fast_1p32V_m40C/hold.rpt`` (line 234, the worst of 15 paths in the report):

::

   Startpoint: u_loader.dir_addr[0]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_directory.u_macro (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   82.1257    0.0304    0.0328    0.0328 ^ clk (in)
                                           ... 9 rows left out
                       0.0251    0.0042    0.6469 ^ u_loader.dir_addr[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2   17.6006    0.0579    0.1494    0.7963 ^ u_loader.dir_addr[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                                           ... 3 rows left out
                       0.0674    0.0006    1.0283 ^ u_directory.u_macro/A_ADDR[0] (RM_IHPSG13_1P_512x32_c2_bm_bist)
                                           1.0283   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   82.1257    0.0304    0.0362    0.0362 ^ clk (in)
                                           ... 9 rows left out
                       0.0335    0.0018    0.5883 ^ u_directory.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
                                 0.0500    0.6383   clock uncertainty
                                -0.0101    0.6282   clock reconvergence pessimism
                                 0.3076    0.9358   library hold time
                                           0.9358   data required time
   -------------------------------------------------------------------------------------
                                           0.9358   data required time
                                          -1.0283   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0925   slack (MET)

Worst setup path, shift mode, slow corner (slow_1p08V_125C), slack +3.0188 ns, from ``build/signoff/savory_edc/timing/shift/slow_1p08V_125C/setup.rpt`` (line 1, the worst of 15 paths in the report):

::

   Startpoint: rst_n (input port)
   Endpoint: u_extractor.grad_x[1][2][3]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        1    3.7960    0.0306    0.0096    0.0096 ^ rst_n (in)
                                           ... 17 rows left out
                       0.1468    0.0015    5.0739 ^ u_extractor.grad_x[1][2][3]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                                           5.0739   data arrival time

                                 8.3330    8.3330   max_delay
                                -0.2403    8.0927   library recovery time
                                           8.0927   data required time
   -------------------------------------------------------------------------------------
                                           8.0927   data required time
                                          -5.0739   data arrival time
   -------------------------------------------------------------------------------------
                                           3.0188   slack (MET)

Worst hold path, shift mode, fast corner (fast_1p32V_m40C), slack +0.0925 ns, from ``build/signoff/savory_edc/timing/shift/fast_1p32V_m40C/hold.rpt`` (line 1, the worst of 10 paths in the report):

::

   Startpoint: u_loader.dir_addr[0]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_directory.u_macro (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   82.1257    0.0304    0.0328    0.0328 ^ clk (in)
                                           ... 9 rows left out
                       0.0251    0.0042    0.6469 ^ u_loader.dir_addr[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2   17.6006    0.0579    0.1494    0.7964 ^ u_loader.dir_addr[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                                           ... 3 rows left out
                       0.0674    0.0006    1.0283 ^ u_directory.u_macro/A_ADDR[0] (RM_IHPSG13_1P_512x32_c2_bm_bist)
                                           1.0283   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   82.1257    0.0304    0.0362    0.0362 ^ clk (in)
                                           ... 9 rows left out
                       0.0335    0.0018    0.5883 ^ u_directory.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
                                 0.0500    0.6383   clock uncertainty
                                -0.0101    0.6282   clock reconvergence pessimism
                                 0.3076    0.9358   library hold time
                                           0.9358   data required time
   -------------------------------------------------------------------------------------
                                           0.9358   data required time
                                          -1.0283   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0925   slack (MET)
