K4: metal-only ECO 3 on ECO 2's layout
=====================================

Run: ``make eco3-layout`` on the development build at ``62f7a63`` and
later, and inside R7 (``e5fd62b``) with the same DEF (``2536bb0e0a94``) and
GDS (``4828b16bc0cc``).

The logic (specification, "ECO 3 (register bridge repair)"): the spare
and2 of cluster 5 (``spare_5_sg13g2_and2_1``) goes between the bridge's
nor3 output ``_02420_`` and the start nand2 ``_31851_``. Its A input takes
``_02420_``, its B input ``net9898``, the output of the register-side reset
buffer ``load_slew9906`` whose loads also drive the request and done flops'
resets, and its output ``eco3_start_allowed`` drives ``_31851_/A``. The
scripts are ``flow/eco3/netlist.tcl`` and ``flow/eco3_layout.mk``, which
reuse ECO 2's routing scripts.

Results: no cell added, removed, moved or resized; 5 nets routed again
(sign-off's frozen check, against at most 7); 0 wiring faults; the fill
taken out and put back in a window of 130 by 160 um over cluster 5 on
Metal2 and Metal3 (2,037 shapes refilled, 855,618 fill shapes in all).
The GDS XOR against ECO 2's changes Via1 (0.11 um2), Metal2 (49.7 um2
drawn, 1,434 um2 fill), Via2 (0.61), Metal3 (29.4 drawn, 1,542 fill),
Via3 (0.07) and Metal4 (16.4), and leaves the other 36 layer and datatype
pairs as they were. The sign-off run of ECO 3 (first on the development
build, then in R7) passed 30 checks, drc open on the six density window
rules alone (39 markers, the windows of K3), with setup slack +0.550 ns,
hold +0.079 ns, 101.19 mW and a worst drop of 3.49 mV.

Not done: no table of the changed nets against a plan, as ECO 2 has
(``make eco2-net-table``); the reset race at the and2 is run T1.
