R5: release 1.4 from a clean clone
==================================

Run: ``git clone`` of commit ``3b6303f`` into an empty folder beside the
working tree, ``build/`` linked to an empty folder, HOME empty, then ``make
signoff THREADS=8 RUN=R5`` (190 minutes, 16:50 to 20:00). Once the
layouts were built, ``signoff run signoff/savory_edc_eco2.toml --release
--out build/signoff/release_eco2 -j 3`` ran on the same build (70
minutes). With three sign-off runs and the hand-off sets side by side the
free memory fell to 1.2 GB once, and the release run was held for a minute
until it rose again.

``make signoff`` rebuilt synthesis, the placed design and its checks, the
released layout (routed DEF sha256 ``4752563e7d8a``, as in R2 to R4), ECO 1
(``077d37b5e260``, as in K1 and R3 to R4), the filled layout (DEF
``ca3de99a58c8`` and GDS ``4855494cbb5e``, as in D3 and R4) and ECO 2 (DEF
``d00486b0229f`` and GDS ``d48bf93f1a76``, as in the development build of
K3). It then ran three branches side by side: the released layout's two
configurations followed by ECO 1's two, the filled layout's two followed by
ECO 2's two, and the hand-off sets of the filled layout and of ECO 2 with
the project's own checks. The IR maps, current density and manifest of
both sets came last.

Verdicts::

    SIGNOFF PASS savory_edc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS savory_edc_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN savory_edc_filled (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN savory_edc_eco2 (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
    sustained configurations of all four layouts: every check run passed

    filled set:  READBACK PASS: 301 passed, 0 failed; MODEL COMPARE PASS: 0 failed, bar 20 ps
    ECO 2 set:   READBACK PASS: 301 passed, 0 failed; MODEL COMPARE PASS: 0 failed, bar 20 ps
                 WIRES PASS: every extraction with fill reads the 855684 fill shapes as wires
                 XOR PASS 44 layers, 8 changed, all allowed
                 FILL CHECK PASS; DENSITY OVER THE L PASS
                 SCAN PASS (chain 0 of 854 flops), BIST PASS, RESET PASS

The release run of the ECO 2 configuration::

    PASS  lock         3 of 3 items passed
    PASS  frozen       14 of 14 items passed
    PASS  lvs          13 of 13 items passed
    FAIL  drc          3 of 9 items passed
            fail rule/AFil.g2: 7 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.'
            fail rule/M1Fil.h ... M5Fil.h: 7, 7, 7, 6 and 5 windows
    PASS  goals        9 of 9 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF FAIL savory_edc_eco2 (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

Its drc fails on the same six density window rules as release 1.3's, on the
same windows, which a release run does not admit as open rows. Every other
check passed in it, the record against K3's figures included.

The lock check ran in this clone, which stood beside the working tree, and
passed in every configuration. ECO 2's manifest names revision 0x03, says
that the block is filled, finds its LEF byte-identical to the frozen
layout's and to release 1.3's, and lists the changed masks from the XOR
report: Via1, Metal2, Via2, Metal3, Via3 and Metal4. Its timing tables (on
both parasitics, against release 1.3's) give setup +0.414 / +1.932 / +2.573
ns and hold +0.276 / +0.150 / +0.058 ns at slow, typical and fast in the
functional mode, TNS 0, and clock skew stays at 0.443 / 0.302 / 0.225 ns.
The net table of the changed nets equals that of K3. Every self-test of the
project ran and showed its check failing on its damaged input, among them
the XOR on a GDS with one Activ fill square moved and check-bist on release
1.3's netlist against revision 0x03::

    XOR FAIL Activ.filler 1/22 differ and are not allowed
    BIST FAIL: ID reads 0x5edc0402, expected 0x5edc0403

The IR maps, spare table and integration tables in ``doc/`` were written
from R5's ECO 2 set after the run (``make spare-table``,
``integration-tables`` and ``ir-doc-maps`` with ``HANDOFF_SOURCE=eco2``).

Not run: the kit's extra DRC rules on ECO 2's GDS (run D4 ran them on
release 1.3's), and no ``tool:`` row other than the six density window
rules per filled configuration was tried again, since there is none.
