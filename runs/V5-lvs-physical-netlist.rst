V5: LVS of the delivered GDS against the physical netlist
=========================================================

The sign-off command's LVS holds the GDS to the layout database. The chip's
LVS will hold it to ``savory_edc_physical.v`` instead, which had been held
to the GDS only by instance counts and supply pins. This run brings up
``make lvs-physical``, the kit's KLayout LVS deck on ECO 2's GDS against
that netlist.

Set-up
------

``flow/lvs_netlist.py`` writes the physical netlist as SPICE, including the
kit's standard-cell CDL and taking each cell's pin order from it. The 415
unconnected outputs of unused spare cells get nets of their own. The deck
runs in deep mode with the switches of the kit's run script, after
``flow/lvs.lvs``, which sets the threads and the black boxes.

The SRAMs are black boxes, compared at their pins. A full compare of the
kit's 256x16 macro, its GDS against its own CDL, fails in 20 seconds: a
resistor of ``RSC_IHPSG13_CDLYX1_DUMMY`` extracts as another class, and pin
``QIN`` of ``RSC_IHPSG13_DFNQMX2IX1`` is open. A full compare of the block
with the macros' CDL was stopped after 46 minutes and was not run again.

Run time
--------

The first full run did not finish. After 46 minutes it was still in the
deck's netlist purge, which removes the 460,000 or so instances without
devices (the router's via cells and the kit's fill cells) one pin at a
time, searching the supply nets' long pin lists for each. ``flow/lvs.lvs``
now flattens every cell without devices into its parent right after
extraction, in both netlists, and the run finishes in 27 minutes. KLayout
has no public hook at that point, so the script appends to the netter's
post-extraction list, an internal of KLayout 0.30, and stops with an error
where that is missing.

Fill
----

The deck merges the fill datatypes into the drawn Activ and Metal1 to
Metal5, so each fill shape extracts as a net of its own, with no device
and no pin, and the deck's simplify step drops it. A one-off geometric
probe (not part of the make rules and without a self-test) found that no
Metal1 to Metal5 fill shape (151,000 to 246,000 a layer) touches drawn
metal or a via of its layer, that no label lies on fill, and that none of
the 16,549 Activ fill shapes lies in NWell or under pSD or touches GatPoly
or Cont.

Result
------

On the development build (commit ``d123851``'s rules, ECO 2's GDS
``d48bf93f1a76``)::

    LVS PASS the deck reports that the netlists match; savory_edc; 1641 s, peak 3.0 GB
    circuit pairs: 58 matched, 0 unmatched
    nets (all circuit pairs): 44085 matched, 0 unmatched
    devices (all circuit pairs): 418 matched, 0 unmatched
    pins (all circuit pairs): 1446 matched, 0 unmatched
    subcircuits (all circuit pairs): 42995 matched, 0 unmatched
    devices of savory_edc, flattened: layout 454664, schematic 454664
    nets of savory_edc: layout 43639, schematic 43639

Every master has the same number of instances in the netlist, the layout
and the schematic (``sg13g2_sdfrbpq_1`` 5,809, ``sg13g2_tiehi`` 1,653,
``sg13g2_antennanp`` 8, the SRAMs 5 + 4 + 2 + 1). The 98,596 fill cells are
flattened away in both netlists, so only the physical netlist check holds
their count to the GDS.

Self-test
---------

.. list-table::
   :header-rows: 1

   * - Damage
     - Verdict
     - Run
     - What the report names
   * - A_N and B nets of ``sg13g2_nand2b_1`` ``_29972_`` swapped
     - FAIL, the deck's "Netlists don't match"
     - 1,736 s, 3.1 GB
     - nets ``u_tolcheck.in_flight[2]`` and ``_00541_``, instance
       ``_29972_``
   * - one ``sg13g2_xor2_1`` (``_29984_``) left out
     - FAIL, the same
     - 1,715 s, 2.9 GB
     - its nets, and 1,776 xor2 cells in the layout against 1,775
   * - time-out of 30 s
     - FAIL, timed out
     - 32 s
     - none

The three runs went side by side. Release run R6 repeated the LVS and its
self-test as a branch of ``make signoff``.
