D1: the kit's extra DRC rules on the release layout
===================================================

Run: ``flow/drc_tiles.py`` (the rule of ``make drc-extra``) on the GDS that
sign-off checked in R1, with the kit's full deck and its recommended rules,
in 4 x 2 tiles with a 20 um border, eight at a time, 65 minutes. The
sign-off command's own run of these rules (``signoff run
signoff/savory_edc_extra_rules.toml --only drc``) runs the deck flat on one
core. On the layout of G3 it had not ended after three hours and 45
minutes, and it was stopped without a verdict.

Result: no marker::

    8 tiles with shapes, border 20 um
    tile_0_0: 0 markers counted
    tile_0_1: 0 markers counted
    ...
    tile_1_3: 0 markers counted
    DRC TILES PASS: no marker

The deck raised 6,121 markers in all, every one within 20 um of a tile's
cut line, where clipping leaves cut wells, diffusions and wires (NW.c,
NW.e, Act.c, M1.d and similar). A marker counts only in the tile whose
inner part holds it, and there each point has 20 um of real layout around
it, more than any rule's reach. ``make drc-extra-selftest`` shows the run
failing on a made-up layout with a Metal1 square of 0.04 um2 (rule M1.d).

The kit's density rules were not run, since the block carries no fill.
