D5: the kit's extra DRC rules on ECO 2's GDS
============================================

Release 1.4 ran the kit's extra DRC rules on release 1.3's filled GDS (run
D4) but not on the GDS that it delivered, ECO 2's. This run gives that GDS
their verdict. The sign-off command leaves the extra rules out at this
size, so the run stays outside ``make signoff``, as D4 did.

Input
-----

The GDS of release run R5 (``build/eco2/final/savory_edc.gds``, sha256
``d48bf93f1a76...``), copied out of R5's build folder before the run. R6
rebuilt it byte for byte (see the release 1.5 notes), so this is the GDS of
release 1.5 as well.

Run
---

``flow/drc_tiles.py`` as in D1 and D4: the kit's full deck with its
recommended rules, the GDS clipped into tiles with a 20 um border, and a
marker counted only in the tile whose inner part holds its centre. The
tiles are smaller than D4's (6 x 3 in place of 4 x 2), so that six could run
at a time beside the other work of the day with at most 4.6 GB each. ``make
eco2-drc-extra`` now gives the same command from the repository (commit
``996ad46``). The run took 123 minutes on six threads. The slowest tile took
89 minutes, and the tiles over the notch finished in seconds to 11 minutes.
The log::

    18 tiles with shapes, border 20 um
    tile_0_0: 0 markers counted
    tile_0_1: 0 markers counted
    ...
    tile_2_4: 0 markers counted
    tile_2_5: 0 markers counted
    DRC TILES PASS: no marker

The deck raised 52,490 markers in all (0 to 9,763 a tile), each in a tile's
20 um border, where clipping cuts wells, diffusions, gates, contacts, wires
and fill: NW.c, Act.c, CntB.c, Gat.c, pSD.i, M1.d, NW.e, Gat.e, pSD.c, M2.c
and the fill's minimum widths lead. Smaller tiles have more border, which
is why there are more of these than in D4 (14,198). Each such place lies in
the inner part of a neighbouring tile, with 20 um of real layout around it,
and is not flagged there.

Not run
-------

The sign-off command's own flat run of the extra rules. The tiled run's
self-test (``make drc-extra-selftest``, run D4) was not repeated, since
``flow/drc_tiles.py`` has not changed since.
