R6: release 1.5 from a clean clone
==================================

Run: ``git clone`` of commit ``996ad46`` into an empty folder, ``build/``
linked to an empty folder, HOME empty, then ``make signoff RUN=R6`` (186
minutes, 22:40 to 01:46). No release run went beside it.

``make signoff`` rebuilt synthesis, the placed design and its checks, the
released layout (routed DEF sha256 ``4752563e7d8a``), ECO 1
(``077d37b5e260``), the filled layout (DEF ``ca3de99a58c8``, GDS
``4855494cbb5e``) and ECO 2 (DEF ``d00486b0229f``, GDS ``d48bf93f1a76``),
each as in R5. It then wrote ECO 2's hand-off GDS and physical netlist and
ran four branches side by side: the released layout's two configurations
followed by ECO 1's two, the filled layout's two followed by ECO 2's two,
the hand-off sets of the filled layout and of ECO 2 with the project's own
checks, and ECO 2's LVS against the physical netlist with its two damaged
runs. The IR maps, current density and manifest of both sets came last.

Verdicts::

    SIGNOFF PASS savory_edc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS savory_edc_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF OPEN savory_edc_filled (not signed off): 29 passed; open: drc; not applicable: lock, rebuilt, levels, faults
    SIGNOFF OPEN savory_edc_eco2 (not signed off): 29 passed; open: drc; not applicable: lock, rebuilt, levels, faults
    sustained configurations of all four layouts: every check run passed

    filled set:  READBACK PASS: 301 passed, 0 failed; MODEL COMPARE PASS: 0 failed, bar 20 ps
    ECO 2 set:   READBACK PASS: 301 passed, 0 failed; MODEL COMPARE PASS: 0 failed, bar 20 ps
                 LVS PASS the deck reports that the netlists match; savory_edc; 1797 s, peak 2.9 GB
                 WIRES PASS: every extraction with fill reads the 855684 fill shapes as wires
                 XOR PASS 44 layers, 8 changed, all allowed
                 FILL CHECK PASS; DENSITY OVER THE L PASS
                 SCAN PASS (chain 0 of 854 flops), BIST PASS, RESET PASS

Every figure of the four sign-off reports equals R5's but the bench's run
time, and the density window rules fail on the same windows as in R5. The
hand-off files of ECO 2 equal R5's but for the Liberty views, the read-back
report and the manifest, the SPEF files' date line and the grid
description's commit line.

The clone lay in a folder without the locked limits beside it, so every
run reports the lock check as not applicable, where R5's, whose clone
stood beside the working tree, passed it. The lock was compared with the
same configuration files afterwards: ``signoff lock`` gave LOCK PASS (0 of
37 locked files missing or changed) and ``signoff run --only lock`` passed
3 of 3 items in each of the eight configurations.

The compare of the reshaped views over the tables' range passed on both
sets, with the same largest errors (+5 ps of hold at ``reg_addr[2]``, +0 ps
of setup, +0 and +1 ps of clock-to-output delay). LVS of ECO 2's GDS
against its physical netlist matched (43,639 nets, 454,664 devices, 42,995
instances), and its self-test saw it fail on the swapped and the missing
copy (1,826 and 1,774 s) and on the 30 s time-out. The checks' self-test
caught 6 of 6 damaged netlists on ECO 2's, among them the two whose reset
synchronizer flops have no reset. Every other self-test of the project ran
and showed its check failing on its damaged input.

Not run: ECO 2's ``--release`` run (R5: 30 checks passed, drc failed on the
six density window rules), the kit's extra DRC rules (run D5, on R5's GDS,
byte-identical) and the glitch power (run W2, on R5's netlist and
extraction, byte-identical but for the SPEF's date line). No ``tool:`` row
other than the six density window rules per filled configuration exists,
and those failed again in R6 on the same windows.
