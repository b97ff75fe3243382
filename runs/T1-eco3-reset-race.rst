T1: reset race at ECO 3's and2
==============================

Run: ``make eco3-reset-race`` and ``make eco3-reset-race-selftest`` on the
development build at ``e5fd62b``, and again inside R7 with the same
figures. One static timing session per corner and parasitics, as drawn and
with ECO 3's fill grounded, on ECO 3's final netlist.

When the register-side reset asserts, its fall must reach the and2's B
input before the clear of the request or done flop rises through the
bridge's nor3 to the and2's A input, so that start stays low without a
pulse. The check takes the latest fall at B and the earliest rise at A
from the pin where the two paths split (``load_slew9906/X``), with the
flops' clear arcs timed as data.

.. list-table::
   :header-rows: 1

   * - Corner
     - Margin as drawn (request, done), ns
     - With the fill grounded, ns
   * - slow
     - 1.111, 1.071
     - 1.159, 1.115
   * - typ
     - 0.666, 0.639
     - 0.692, 0.664
   * - fast
     - 0.410, 0.393
     - 0.424, 0.407

The bar is 0.05 ns. B falls 0.003 ns after the split. Slews at the and2
are 0.095 to 0.281 ns at B (fall) and 0.203 to 0.637 ns at A (rise), so
the margin exceeds the two half-ramps at every corner. The and2's own
timing keeps setup slack of 15.3 ns or more into the held access
registers and hold slack of 0.498 ns or more.

Self-test: the check fails on a netlist whose B input takes the reset from
the request flop's reset pin behind three delay cells (margin -1.136,
-0.728 and -0.518 ns), on one whose B input is tied low (no path), on a bar
of 5 ns and on a missing SPEF.

Not checked: a reset that falls inside the setup window of the ``reg_clk``
edge that starts a new access (specification, "ECO 3 (register bridge
repair)"); the check times the reset's assertion only.
