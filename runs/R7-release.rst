R7: release 1.6 from a clean clone
==================================

Run: ``git clone`` of commit ``e5fd62b`` into an empty folder, ``build/``
linked to an empty folder, HOME empty, then ``make signoff RUN=R7`` (114
minutes on 15 cores, 11:57 to 13:51). The clone stood beside the locked
limits, so every full run passed the lock check.

``make signoff`` rebuilt every layout: the released layout, ECO 1, the
filled layout (GDS ``4855494cbb5e``), ECO 2 (DEF ``d00486b0229f``, GDS
``d48bf93f1a76``, as in R5 and R6) and ECO 3 (DEF ``2536bb0e0a94``, GDS
``4828b16bc0cc``, byte-identical to the development build of K4).

Verdicts::

    SIGNOFF PASS savory_edc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS savory_edc_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN savory_edc_filled (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN savory_edc_eco2 (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN savory_edc_eco3 (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
    sustained configurations of all five layouts: every check run passed

    ECO 3 set: READBACK PASS: 301 passed, 0 failed; MODEL COMPARE PASS: 0 failed, bar 20 ps
               LVS PASS the deck reports that the netlists match; savory_edc; 731 s, peak 2.9 GB
               WIRES PASS: every extraction with fill reads the 855618 fill shapes as wires
               XOR PASS 44 layers, 8 changed, all allowed (against ECO 2's GDS)
               FILL CHECK PASS; DENSITY OVER THE L PASS
               SCAN PASS, BIST PASS, RESET PASS
               RESET RACE PASS at every corner, as drawn and with the fill grounded (least 0.393 ns, fast)

drc is open on the six density window rules of the ``tool:`` rows alone
(39 markers, the same windows as in R5 and R6). ECO 3's figures: setup
slack +0.550 ns (slow), hold +0.079 ns (fast), +0.414 and +0.058 ns with
the fill grounded, 101.19 mW, drop VDD 2.975 mV and VSS 3.488 mV under the
virus, 2.459 and 2.933 mV sustained, nets routed again 5, cells added,
removed, moved and resized 0, current density 0.487 of the limit at
worst. The Liberty views' largest error is +5 ps (hold of ``reg_addr[2]``).
LVS matched 43,639 nets, 454,664 devices and 42,995 instances; the
self-test saw it fail on the swapped and the missing copy and on the
time-out. Every self-test of the project ran and saw its check fail on its
damaged input.

Not run: any ``--release`` run (the density rules fail one), the kit's
extra DRC rules on ECO 3's GDS, the glitch power on ECO 3's netlist.
