F2: sign-off at RTL freeze
==========================

Run: ``signoff run signoff/savory_edc.toml --record`` on the routed layout
of the frozen RTL (``f3a2c03``) and the fixed outline (L7), 8 cores, 30
minutes; then ``signoff run signoff/savory_edc_sustained.toml --only
bench,power,ir,goals`` on the same layout (F2s).

The verdict is SIGNOFF PASS::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  bench        16 of 16 items passed, 66 s
    PASS  crossings    8 of 8 items passed, 118 s
    PASS  placement    3 of 3 items passed, 184 s
    PASS  equiv        6 of 6 items passed, 215 s
    PASS  parasitics   3 of 3 items passed, 219 s
    PASS  electrical   19 of 19 items passed, 219 s
    PASS  slack        39 of 39 items passed, 225 s
    PASS  corners      12 of 12 items passed, 229 s
    PASS  coverage     3 of 3 items passed, 238 s
    PASS  grid         7 of 7 items passed, 242 s
    PASS  antenna      1 of 1 items passed, 244 s
    PASS  exceptions   3 of 3 items passed, 414 s
    PASS  constrained  19 of 19 items passed, 414 s
    PASS  clocks       16 of 16 items passed, 414 s
    PASS  sdc          23 of 23 items passed, 417 s
    PASS  gatesim      24 of 24 items passed, 507 s
    PASS  routing      6 of 6 items passed, 702 s
    PASS  macros       19 of 19 items passed, 783 s
    PASS  power        4 of 4 items passed, 942 s
    PASS  mutants      2 of 2 items passed, 1269 s
    PASS  ir           2 of 2 items passed, 1275 s
    PASS  rtl          7 of 7 items passed, 1334 s
    PASS  lvs          13 of 13 items passed, 1799 s
    PASS  drc          3 of 3 items passed, 1801 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS savory_edc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    (sustained configuration)
    PASS  bench        16 of 16 items passed, 28 s
    PASS  power        4 of 4 items passed, 284 s
    PASS  ir           2 of 2 items passed, 556 s
    PASS  goals        1 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.562 / +2.146 / +2.607 ns (shift at slow: +2.313 ns)
   * - Hold slack, func, slow / typical / fast
     - +0.326 / +0.175 / +0.088 ns
   * - Power, virus run
     - 100.8 mW (macros 38.4, clock 10.8)
   * - Static drop, virus, VDD / VSS
     - 5.67 / 6.21 mV (0.52% of 1.2 V, limit 1.6%)
   * - Power, sustained run
     - 82.9 mW
   * - Static drop, sustained, VDD / VSS
     - 4.64 / 5.06 mV (0.42%, limit 2%)
   * - Cells: synthesized / placed without fill
     - 35,262 / 42,095
   * - Coverage, lines / branches
     - 98.7% / 96.8%
   * - Mutants, all / control
     - 26 of 30 / 18 of 20
   * - DRC markers, router violations
     - 0, 0 (the kit's extra rules and density not run)

The worst drop on both rails sits in the upper lane strip, west of the
middle of the left half (VSS at 1,087, 1,258 um), as the plan expected for
the lanes. It is a third of the limit, so no strap, via or clock buffer was
added and there is no "after" map. The maps are ``doc/ir_virus_vdd.png``
and ``doc/ir_virus_vss.png``, written by ``flow/ir_map.py`` from the run's
voltage tables, with full red at 19.2 mV.

Not checked by this run: the kit's extra DRC rules and its density rules,
glitch power (the activity comes from a simulation without delays), and
current density. The stricter antenna deck of the sign-off command's
closing notes (the kit's antenna deck with diodes counted only where they
are large enough) was run by hand on this run's GDS in KLayout, in 31
minutes, and reported no marker.

Worst paths
-----------

The run folder of F2 itself was not kept. A later full sign-off run on the
same layout (DEF sha256 ``079e9b32...``, as in W1) stayed in the build until
the release layout was rebuilt, and a copy of its timing folder was taken
before that. It has every slack of the table above to the picosecond, so its
worst paths below are F2's. They were cut from its reports by ``make
path-excerpt PATHS_RUN=build/signoff/f2_layout`` (``flow/path_excerpt.py``).
The worst setup path in the functional mode starts at a line buffer macro,
whose clock-to-output delay of 6.76 ns takes most of the period.

Worst setup path, func mode, slow corner (slow_1p08V_125C), slack +0.5619 ns, from ``build/signoff/f2_layout/timing/func/slow_1p08V_125C/setup.rpt`` (line 507, the worst of 20 paths in the report):

::

   Startpoint: u_linebuf_2.u_macro (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_frontend.line_word[64]$_DFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   95.9997    0.0931    0.0754    0.0754 ^ clk (in)
                                           ... 9 rows left out
                       0.1003    0.0057    1.5525 ^ u_linebuf_2.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
        1    8.7392    0.0706    6.7618    8.3143 ^ u_linebuf_2.u_macro/A_DOUT[0] (RM_IHPSG13_1P_512x32_c2_bm_bist)
                                           ... 3 rows left out
                       0.0513    0.0002    8.8047 ^ u_frontend.line_word[64]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                           8.8047   data arrival time

                                 8.3330    8.3330   clock clk (rise edge)
                                 0.0000    8.3330   clock source latency
        1   95.9997    0.0931    0.0682    8.4012 ^ clk (in)
                                           ... 8 rows left out
                       0.0772    0.0007    9.8750 ^ u_frontend.line_word[64]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500    9.6250   clock uncertainty
                                 0.0596    9.6845   clock reconvergence pessimism
                                -0.3179    9.3667   library setup time
                                           9.3667   data required time
   -------------------------------------------------------------------------------------
                                           9.3667   data required time
                                          -8.8047   data arrival time
   -------------------------------------------------------------------------------------
                                           0.5619   slack (MET)

Worst hold path, func mode, fast corner (fast_1p32V_m40C), slack +0.0876 ns, from ``build/signoff/f2_layout/timing/func/fast_1p32V_m40C/hold.rpt`` (line 243, the worst of 15 paths in the report):

::

   Startpoint: u_loader.bank_din[31]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[3].u_bank.u_macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   81.3033    0.0300    0.0324    0.0324 ^ clk (in)
                                           ... 9 rows left out
                       0.0207    0.0019    0.6445 ^ u_loader.bank_din[31]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2   13.2497    0.0468    0.1388    0.7832 ^ u_loader.bank_din[31]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                                           ... 2 rows left out
                       0.0915    0.0004    1.0093 ^ g_lane[3].u_bank.u_macro/A_DIN[31] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.0093   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   81.3033    0.0300    0.0359    0.0359 ^ clk (in)
                                           ... 9 rows left out
                       0.0324    0.0007    0.5573 ^ g_lane[3].u_bank.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    0.6073   clock uncertainty
                                -0.0304    0.5769   clock reconvergence pessimism
                                 0.3447    0.9217   library hold time
                                           0.9217   data required time
   -------------------------------------------------------------------------------------
                                           0.9217   data required time
                                          -1.0093   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0876   slack (MET)

Worst setup path, shift mode, slow corner (slow_1p08V_125C), slack +2.3126 ns, from ``build/signoff/f2_layout/timing/shift/slow_1p08V_125C/setup.rpt`` (line 1, the worst of 15 paths in the report):

::

   Startpoint: rst_n (input port)
   Endpoint: u_extractor.div_cx[5]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        1    4.5981    0.0329    0.0117    0.0117 ^ rst_n (in)
                                           ... 17 rows left out
                       0.2803    0.0043    5.7245 ^ u_extractor.div_cx[5]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                                           5.7245   data arrival time

                                 8.3330    8.3330   max_delay
                                -0.2959    8.0371   library recovery time
                                           8.0371   data required time
   -------------------------------------------------------------------------------------
                                           8.0371   data required time
                                          -5.7245   data arrival time
   -------------------------------------------------------------------------------------
                                           2.3126   slack (MET)

Worst hold path, shift mode, fast corner (fast_1p32V_m40C), slack +0.0876 ns, from ``build/signoff/f2_layout/timing/shift/fast_1p32V_m40C/hold.rpt`` (line 1, the worst of 10 paths in the report):

::

   Startpoint: u_loader.bank_din[31]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[3].u_bank.u_macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   81.3033    0.0300    0.0324    0.0324 ^ clk (in)
                                           ... 9 rows left out
                       0.0207    0.0019    0.6445 ^ u_loader.bank_din[31]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2   13.2497    0.0468    0.1388    0.7833 ^ u_loader.bank_din[31]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                                           ... 2 rows left out
                       0.0915    0.0004    1.0093 ^ g_lane[3].u_bank.u_macro/A_DIN[31] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.0093   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   81.3033    0.0300    0.0359    0.0359 ^ clk (in)
                                           ... 9 rows left out
                       0.0324    0.0007    0.5573 ^ g_lane[3].u_bank.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    0.6073   clock uncertainty
                                -0.0304    0.5769   clock reconvergence pessimism
                                 0.3447    0.9217   library hold time
                                           0.9217   data required time
   -------------------------------------------------------------------------------------
                                           0.9217   data required time
                                          -1.0093   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0876   slack (MET)
