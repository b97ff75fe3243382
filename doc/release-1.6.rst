Release 1.6
===========

Release 1.6 of Savory-EDC is revision 0x03 with ECO 3, a metal-only repair
of the register bridge on ECO 2's layout (specification, "ECO 3 (register
bridge repair)"). Its figures come from run R7, a clean rebuild of commit
e5fd62b.

What changes for the chip
-------------------------

For software: while the register side is in reset the port takes no
access, whatever ``reg_req`` does, and a request still high when the reset
ends is performed once after it. In release 1.5 and before, an access
offered during that reset could be performed in place of the cut one.
Registers, ID (still 0x5EDC0403), ports and result records are unchanged,
so software can't tell the two layouts apart by reading the block.

For the chip: ports, pins, outline, LEF, scan chains and clocks are those
of release 1.5. One spare and2 of cluster 5 is used (555 spare cells
left). Against release 1.5's GDS, Via1, Metal2 (drawn and fill), Via2,
Metal3 (drawn and fill), Via3 and Metal4 change, the fill in a window of
130 by 160 um; the other 36 layer and datatype pairs are unchanged (run
K4). The set is in ``build/eco3/handoff/`` (``HANDOFF_SOURCE=eco3``) and
replaces release 1.5's.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Run
   * - ``savory_edc_eco3`` and its sustained configuration
     - SIGNOFF OPEN, 30 passed, drc open on the six density window
       ``tool:`` rows only; sustained passed
     - R7
   * - ECO 3's bench: register-side reset cuts with the next access
       offered, 50 and 40 MHz
     - 16 of 16; ``reg_reset`` fails on revision 0x03's RTL
     - B6, R7
   * - Reset race at the and2, three corners, both parasitics
     - least margin 0.393 ns against a bar of 0.05 ns
     - T1, R7
   * - LVS of ECO 3's GDS against the physical netlist
     - match, 43,639 nets
     - R7
   * - Core reset with results owed, then a new load (revisions 0x01 and
       0x02)
     - pass; fails on the old form of ``first_row_latency``
     - B5

The released sources' ``first_row_latency`` assertion now uses the
three-deep history of revision 0x03 (verification code only; the
synthesized netlists of revisions 0x01 to 0x03 are unchanged).

Open
----

The density window rules over the notch (``tool:`` rows), a reset that
falls within the setup window of the ``reg_clk`` edge that starts a new
access, and the other open items of the README.
