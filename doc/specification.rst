Savory-EDC specification
========================

Savory-EDC compares the edges that a camera sees on a substrate with the
edges that the CAD data says should be there. Pixels stream in at one per
cycle. The block finds edge points with subpixel accuracy, looks up the CAD
segments near each point, measures the signed normal deviation to the
nearest one and checks it against the tolerance band of that segment's
feature class. One 64-bit result record leaves for every edge point.

It is a flat IHP SG13G2 hard macro of about 35,200 cells and 12 single-port
SRAMs, closed at 120 MHz at the slow corner (1.08 V, 125 C). Ports and
registers are given in the interface specification. This document gives the
function, the data formats, the modes and the main sizes and margins.

Pipeline
--------

Everything except the host side of the register bridge runs on the core
clock ``clk``.

.. list-table::
   :header-rows: 1

   * - Unit (module)
     - Job
     - Memories
   * - Pixel front end (``pixel_frontend``)
     - Accepts the pixel stream, keeps four previous lines, forms the 5x5 window
     - 4 x 512x32 line buffers
   * - Edge extractor (``edge_extractor``)
     - Sobel gradient, non-maximum suppression, parabolic subpixel fit, threshold
     - none
   * - Edge queue (``edge_buffer``)
     - 512-point queue between the extractor and the search
     - 2 x 256x48
   * - Bin lookup (``bin_lookup``)
     - Bin index, directory read, row sequencing for the lanes
     - 1 x 512x32 directory
   * - Distance lanes (``distance_lane``, LANES copies)
     - Deviation to one candidate per cycle, running minimum per point
     - 1 x 512x64 segment bank each
   * - Lane merge (``lane_merge``)
     - Minimum across the lanes
     - none
   * - Tolerance check (``tolerance_check``)
     - Band lookup, verdict, result record, output queue
     - 1 x 256x16 tolerance table
   * - CAD loader (``cad_loader``)
     - Parses the CAD stream, writes directory, banks and tolerance table
     - none
   * - Register bridge (``reg_bridge``), control registers (``control_regs``)
     - Host port on ``reg_clk``, crossing, registers, mode control, counters
     - none
   * - Memory BIST (``mbist``)
     - March test of every macro through its BIST port
     - none

LANES is 4. The plan sized the block at 32,000 cells (lanes 18,000,
extractor 6,500, the rest 7,500). The first synthesis (S1) counted 35,169
cells, 12 macros included (lanes about 20,300, extractor 5,700, the rest
9,900, mostly the tolerance check's record queue), so the planned size is
now about 35,200 cells before scan, the clock tree and hold repair. Three
lanes would come nearer 32,000 (29,938 cells) but would take six cycles for
a point with 16 candidates and miss the stated throughput.

Every SRAM sits inside a wrapper (``sram_512x32``,
``sram_256x48``, ``sram_512x64``, ``sram_256x16``), as do the clock gates
(``clock_gate``) and the synchronizers (``sync_2ff``, ``reset_sync``).

Frames and pixels
-----------------

A frame is at most 2,048 pixels wide and 1,024 lines high. Pixel ``(x, y)``
has column ``x`` and line ``y``, both counted from 0 at the frame's first
pixel, and ``y`` grows downward. ``pix_sof`` marks the first pixel of a frame
and ``pix_sol`` the first pixel of every line (both are high on the frame's
first pixel). Every line of a frame must have the same length W of at least
8 pixels. The block keeps no frame size: the line length follows from the
marks.

Pixels that arrive in inspect mode before the first ``pix_sof`` are accepted
and dropped. Pixels of columns beyond 2,047 or lines beyond 1,023 are
accepted and give no edge points.

The line buffers hold four pixels a word, so each buffer is read once and
written once every four pixels. The 5x5 window for the pixel just accepted at
``(x, y)`` covers columns ``x-4 .. x`` and lines ``y-4 .. y``, and its centre
is ``(cx, cy) = (x-2, y-2)``. A centre is examined only when ``x >= 4`` and
``y >= 4`` within the same frame, so edge points have
``2 <= cx <= W-3`` and ``2 <= cy <= H-3``.

Edge extraction
---------------

All arithmetic below is exact integer arithmetic. ``I(x, y)`` is the 8-bit
pixel.

Gradient, at each of the nine positions ``(x, y)`` of the centre's 3x3
neighbourhood::

    gx = I(x+1,y-1) + 2 I(x+1,y) + I(x+1,y+1) - I(x-1,y-1) - 2 I(x-1,y) - I(x-1,y+1)
    gy = I(x-1,y+1) + 2 I(x,y+1) + I(x+1,y+1) - I(x-1,y-1) - 2 I(x,y-1) - I(x+1,y-1)
    m  = |gx| + |gy|                       (0 .. 2,040, 11 bits)

Sector of the centre, from its own ``ax = |gx|`` and ``ay = |gy|``:

.. list-table::
   :header-rows: 1

   * - Condition (first that holds)
     - Sector
     - Step ``(sx, sy)``
   * - ``32 ay <= 13 ax``
     - horizontal
     - (1, 0)
   * - ``32 ax <= 13 ay``
     - vertical
     - (0, 1)
   * - ``gx`` and ``gy`` have the same sign
     - falling diagonal
     - (1, 1)
   * - otherwise
     - rising diagonal
     - (1, -1)

The neighbours along the gradient are ``n- = (cx-sx, cy-sy)`` and
``n+ = (cx+sx, cy+sy)``, with magnitudes ``a = m(n-)``, ``b = m(c)`` and
``c = m(n+)``. The centre is an edge point when all of these hold::

    b >= threshold,   b > a,   b >= c

The threshold is the THRESHOLD register as it stands four cycles after the
frame's first pixel is accepted, so a write during a frame takes effect at
the next frame.

Subpixel fit. The vertex of the parabola through ``a``, ``b`` and ``c`` lies
``(c - a) / (2 (2b - a - c))`` steps from the centre. With
``den = 2b - a - c`` (at least 1) the offset in 1/16 pixel is::

    q    = floor(8 |c - a| / den)          (0 .. 8)
    off  = q if c >= a else -q
    x16  = 16 cx + off sx
    y16  = 16 cy + off sy

Direction. The normal direction is coded in 8 bits as
``{gx < 0, gy < 0, ay > ax, t}`` with the 5-bit tangent
``t = min(31, floor(32 min(ax, ay) / max(ax, ay)))`` (0 when both are 0).

Strength is ``b``.

Edge record
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 14:0
     - ``x16``, column in 1/16 pixel
   * - 28:15
     - ``y16``, line in 1/16 pixel
   * - 36:29
     - direction code
   * - 47:37
     - strength

Points leave the extractor in raster order of their centres, and results
leave the block in the same order.

Edge queue and burst envelope
-----------------------------

The two 256x48 macros form one 512-entry circular queue. Entry ``i`` lies in
macro ``i mod 2`` at address ``(i div 2) mod 256``. A read and a write that
meet on one macro in one cycle give the read priority, and the write waits one
cycle in a holding register. Reads are at least three cycles apart, so
the next write always goes to the other macro and one holding register is
enough.

The extractor can't be stopped. The front end therefore lowers ``pix_ready``
while 32 or fewer queue entries are free, which covers every point that
pixels already in the front end and extractor can still produce.

The search takes ``max(3, ceil(n / LANES))`` cycles for a point with ``n``
candidates (see Bin lookup). At one point every four pixels and 16
candidates the queue neither fills nor empties. A denser burst fills it: a
run of ``B`` consecutive pixels that each give a point with 16 candidates
fills the queue by ``3B/4`` entries. The burst envelope is therefore: pixels
never stall while the queue occupancy stays below 480 entries, which holds
for a burst of up to 639 consecutive points at 16 candidates that follows an
empty queue and an idle search. A full-width horizontal edge (about 2,040
points in one line) exceeds it and stalls pixels until the queue drains. The
stall is expected and is measured by the burst test.

Bins and the directory
----------------------

A bin is a 64 x 64 pixel tile. For a point at integer position
``xi = x16 >> 4`` and ``yi = y16 >> 4`` the directory address is
``{yi[9:6], xi[10:6]}``, so 512 bins cover the frame. The bin centre is at
pixel ``(64 xi[10:6] + 32, 64 yi[9:6] + 32)``. The lanes work with the point
relative to that centre, in 1/16 pixel (10-bit signed, -512 .. 511)::

    px = x16 - (1024 xi[10:6] + 512)
    py = y16 - (1024 yi[9:6] + 512)

Directory word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - first bank row of the bin
   * - 20:9
     - candidate count ``n`` (0 .. 2,048)
   * - 31:21
     - zero

Candidate ``k`` of a bin lies in bank ``k mod LANES`` at row
``start + k div LANES``. Every lane reads the same row in the same cycle, so
a point takes ``r = ceil(n / LANES)`` rows. A bin with ``n = 0`` reads no
bank and gives a "no segment" result.

Capacity. The banks hold ``LANES x 512 = 2,048`` candidates. A load fits
when the sum over its bins of ``ceil(n / LANES)`` is at most 512 rows, so at
most 128 bins can hold 16 candidates each. The loader gives rows to bins in
stream order and refuses a bin whose rows would pass row 511: that bin is
marked empty, its segment words are read and dropped, and ERROR.CAPACITY is
set. A bin with ``n`` above 2,048 never fits and is refused the same way. A
bin's rows therefore never wrap into another bin's rows.

Reach. Every segment is listed in every bin that it passes within the load's
reach ``R`` (1 .. 32 pixels), and each bin keeps its own copy clipped to the
bin grown by ``R`` on every side. ``R`` is one value for the whole load,
given in the load header, and no band of any class may exceed it: a narrow
segment near a bin must be listed there even when a wider class lies
nearer. The loader refuses a load whose tolerance table has a band wider
than ``16 R`` on either side (ERROR.BAND): the load does not complete, and
the loader still checks the rest of the load up to and including
``cad_last``, so later words can also set ERROR.FORMAT or ERROR.CAPACITY. A
clipped end is never nearer a point of its bin than the reach, so clipping
changes no verdict.

Segment word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - start x, signed, 1/16 pixel, relative to the bin centre
   * - 21:11
     - start y, same
   * - 33:22
     - unit direction x, signed, 11 fraction bits
   * - 45:34
     - unit direction y, same
   * - 55:46
     - length, unsigned, 1/4 pixel
   * - 63:56
     - feature class

The host rounds the start to the nearest 1/16 pixel and the direction to the
nearest 1/2048, and rounds the length down to 1/4 pixel, so a stored segment
never reaches past the true end. A unit component of +1 is stored as
2047/2048. Each component is then within 1/4096 of the true one, so over the
longest clipped copy (181 pixels) the direction's rounding moves the normal
by at most 181 x 1.414 / 4096 = 0.0625 pixel. This is the error budget of the
direction.

Tolerance word
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - band on the negative side, 1/16 pixel
   * - 15:8
     - band on the positive side, 1/16 pixel

A point passes when ``-band_neg <= deviation <= band_pos``.

Distance to a segment
---------------------

Each lane computes, for its candidate, with ``d = p - s`` (12-bit signed)::

    t_raw = dx ux + dy uy
    n_raw = dx uy - dy ux
    t     = (t_raw + 1024) >>> 11          (projection, 1/16 pixel)
    n     = (n_raw + 1024) >>> 11          (normal offset, 1/16 pixel)
    L     = 4 length                       (1/16 pixel)
    o     = -t if t < 0,  t - L if t > L,  else 0     (overrun)

``>>>`` is an arithmetic shift (floor). With ``a = |n|``:

- inside the span (``o = 0``) the distance is ``a``;
- beyond an end it is the length of ``(a, o)``, computed by six vectoring
  steps::

      X = max(a, o) << 4
      Y = min(a, o) << 4
      for i in 1 .. 6:
          if Y >= 0:  X, Y = X + (Y >>> i), Y - (X >>> i)
          else:       X, Y = X - (Y >>> i), Y + (X >>> i)
      distance = (14071 X + 2^17) >> 18

  Both updates use the values from before the step. 14071 / 2^14 is the
  inverse of the steps' gain, 1.16439. Over every pair that can occur the
  result lies within 0.066 pixel of the true distance to the end point.

Since ``|dx|`` and ``|dy|`` are at most 1,535, ``|n|`` and ``o`` are at most
3,070 and the distance at most 4,342, so the 15-bit field below never
overflows. The comparison key is 16 bits,
``{distance[14:0], beyond}``, where ``beyond`` is 1 when ``o > 0``. Among
candidates at the same distance the key prefers one whose span covers the
point, so a point beyond one trace's end and square to another is given the
deviation's sign of the second. The deviation that is reported is the
distance with the sign of ``n`` (positive when ``n >= 0``).

Running minimum and merge. Each lane keeps the smallest key over the rows of
a point, and on equal keys the earlier row. Slots past ``n`` in the last row
are ignored. The merge takes the smallest key across the lanes, and on equal
keys the lower lane. The running-minimum update is one 16-bit compare and
select in one cycle.

Result record
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 14:0
     - ``x16`` of the edge point
   * - 28:15
     - ``y16``
   * - 44:29
     - deviation, signed, 1/16 pixel
   * - 52:45
     - feature class of the nearest segment
   * - 53
     - pass: the deviation lies within that class's band
   * - 54
     - no segment: the point's bin has no candidates
   * - 55
     - beyond: the nearest segment was measured beyond one of its ends
   * - 63:56
     - direction code of the edge point

With no segment, deviation, class, pass and beyond are 0.

Bin lookup and latency
----------------------

An edge point reaches the lane input register with its first candidate four
clock edges after the edge at which the queue's read address is sampled
(edge 1), so within the five cycles that the plan allows:

- edge 1 samples the queue's read address;
- the queue's output, through the macro select, drives the directory address
  directly, and edge 2 samples it and loads the point register;
- edge 3 loads the directory register;
- edge 4 samples the bank address of the first row;
- edge 5 loads the lane input register with the bank word.

The queue-to-directory path is the one place where a macro output feeds
logic before a register. The next point is read so that its first row
follows the last row of the current one: its read edge is
``max(3, r)`` cycles after the current point's read edge. A point therefore
takes ``max(3, ceil(n / LANES))`` cycles, and a point with 16 candidates takes
four. The search issues a point only when the tolerance check has room for
its result (at most eight points between issue and the output port).

Modes
-----

The host selects one of four modes with CTRL.MODE. A mode change waits until
the current mode's work has drained.

.. list-table::
   :header-rows: 1

   * - Mode
     - Accepts
     - Refuses
     - Leaves when
   * - idle (0)
     - register accesses
     - pixels, CAD words
     - at once
   * - load (1)
     - CAD words
     - pixels
     - the word in progress is written; an unfinished load stays incomplete
   * - inspect (2)
     - pixels
     - CAD words
     - every accepted point has left as a result
   * - BIST (3)
     - nothing
     - pixels, CAD words
     - the march has finished

Refused means that the ready output stays low. Entering load clears LOADED,
then writes a zero count into all 512 directory words (``cad_ready`` is low
for those 512 cycles), so a bin that the new load leaves out is empty.
Entering inspect needs LOADED: without it the request is refused, the mode
stays, CTRL.MODE reads back the current mode and ERROR.MODE is set. Leaving
inspect drops ``pix_ready`` at once and abandons the frame in progress; the
next inspection starts at a ``pix_sof``. Entering BIST clears LOADED, because
the march overwrites every macro, and runs the march once.

Writing the current mode to CTRL.MODE enters nothing again and cancels a
change that waits. A request to leave inspect abandons the frame in progress
at once, even if inspect is requested again before the drain ends.

CAD load
~~~~~~~~

A load is a sequence of 64-bit words on the CAD stream, and ``cad_last``
marks its final word.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - header
     - bits 63:48 = 0x5EDC, bits 5:0 = reach ``R`` in pixels (1 .. 32), other bits 0
   * - 64 tolerance words
     - word ``i`` holds classes ``4i .. 4i+3``, class ``4i+j`` in bits ``16j+15 : 16j``
   * - bin header
     - bits 63:60 = 0xB, bits 20:9 = count ``n``, bits 8:0 = bin, other bits 0
   * - ``n`` segment words
     - the bin's candidates, ``k = 0 .. n-1``, in order

Bin records (a header and its segment words) follow the tolerance words in
any order of bins. A bin appears at most once. ``cad_last`` must come on the
last word of a record (the last tolerance word, a bin header with ``n = 0``,
or a bin's last segment word). The load completes at that word, and LOADED
is set if no format or band error was seen. A wrong header, bin header or
misplaced ``cad_last`` sets ERROR.FORMAT, and the loader then drops words up
to and including ``cad_last``. A misplaced ``cad_last`` on a tolerance word
sets ERROR.FORMAT alone, whatever its bands. ROWS_USED gives the rows that
the load took. Once a load has ended, ``cad_ready`` stays low until load
mode is entered again.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the host side of the
register bridge. Each is asserted asynchronously and released through its
own ``reset_sync``. Each must be held low for at least four cycles of the
slower clock (80 ns), and both clocks must run while it is low. ``test_mode``
bypasses both reset synchronizers.

A core reset alone clears every core register: mode idle, LOADED 0, errors,
counters and the pipeline. The SRAM contents are then undefined, so the CAD
tables must be loaded again before inspection. ``pix_ready``, ``cad_ready``
and ``res_valid`` are low while the core is in reset. The host side sees the
core reset through a two-flop synchronizer, and from then until the core is
out of reset it gives no new acknowledge. A register access that the core
reset cuts is performed again once the core is out of reset, so its write
lands in the reset register file and its read returns the value after reset.
The host sees a single acknowledge, after the reset. An acknowledge is never
given for an access that was not performed, and once given it stays high
until the host lowers ``reg_req``.

A register-side reset alone clears the host side of the bridge. ``reg_ack``
is low during it. The core sees it through a two-flop synchronizer, as a
synchronous clear, and its stream traffic goes on. A cut access was either
performed in full by the core or not at all, and was not acknowledged, so
the host repeats it. The held address and data registers are not reset,
and they load only while the register side is out of reset, so a cut access
never reaches another address. While the register side is in reset the port
takes no access, whatever ``reg_req`` does, and a request still high when
the reset ends is performed once after it.

Neither domain's logic is cleared asynchronously by the other domain's
reset. The handshake's acknowledge passes three flops on the host side and
the core-reset flag two, so an acknowledge that enters the synchronizer as
the core reset begins is held back and the access is performed again. One
window remains, because the host side can only learn of the core reset
through its synchronizer: an access that the core finished up to two
``reg_clk`` cycles before its reset can still be acknowledged in the first
two ``reg_clk`` cycles (40 ns) of the reset. That access was complete, and
the reset then clears its effect like that of any earlier write.

Clocks and modes of timing
--------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - Core
     - ``clk``
     - 8.333 ns (120 MHz)
     - 0.25 ns
     - 0.05 ns
   * - Register
     - ``reg_clk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 0.6 ns
     - 0.05 ns
   * - Scan shift
     - ``clk`` and ``reg_clk``
     - 40 ns (25 MHz)
     - 1.2 ns
     - 0.05 ns

Timing modes are ``func`` and ``shift``. Sign-off is at the kit's slow,
typical and fast corners with 5% on-chip variation. Every flop is a scan
flop, and every clock gate has a test enable driven by ``test_mode``.

Unit boundaries
---------------

The top level, ``savory_edc``, holds the macro wrappers, the clock gates,
the reset synchronizers and the multiplexers that give each shared macro to
its user in the current mode (the loader in load mode, the search in inspect
mode, the march in BIST). The units meet as follows. All signals are on
``clk`` and active high unless named ``_n``.

Front end to extractor. ``win_valid`` marks a window for the pixel just
accepted, with ``win_pixels[8*(5r+c) +: 8]`` the pixel at line ``cy-2+r`` and
column ``cx-2+c`` (``r = 0`` is the oldest line, ``c = 0`` the leftmost
column), and ``win_x``, ``win_y`` its centre. ``frame_start`` is high with the
window slot of a frame's first pixel, even though that slot is not valid,
and the extractor samples the threshold then. The front end raises
``pix_ready`` only while ``enable`` and ``room`` are high, from a register.

Extractor to edge queue. ``pt_valid`` writes ``pt_record`` (the edge record)
into the queue, which can't refuse it. ``room`` is high while more than 32
entries are free.

Edge queue to bin lookup. ``rd_req`` in a cycle with ``empty`` low pops the
head entry. Its edge record appears on ``rd_data`` during the next cycle,
straight from the selected macro's output (the path to the directory
address).

Bin lookup to lanes. In each row cycle the lookup drives ``bank_addr`` and
``bank_men`` together with the registered ``row_valid``, ``slot_valid``
(candidate ``row*LANES + lane`` exists), ``row_first``, ``row_last`` and the
point's ``row_px`` and ``row_py``. The bank samples the address at the end
of that cycle. Each lane registers the row signals at the same edge and
again, together with its bank's output, at the edge after (the lane input
register). A bin with no
candidates gives one row cycle with ``row_first`` and ``row_last`` high, no
slot valid and no bank enabled. At the point's first row the lookup also
pushes ``info_data = {direction, y16, x16}`` into the tolerance check. It
issues a point only while ``point_room`` is high.

Lanes to merge. Every lane has the same fixed latency. At a point's last row
each lane gives one ``res_valid`` cycle with ``res_found`` (a valid slot was
seen), ``res_key``, ``res_dev`` and ``res_class``. The merge takes the
lowest key over the lanes that found one and gives ``out_found``,
``out_dev``, ``out_class`` and ``out_beyond`` (the key's bit 0).

Merge to tolerance check. The tolerance check pops the oldest point
information for every ``m_valid``, reads the band of ``m_class``, and
writes the result record into its eight-entry output queue. ``point_room``
is high while fewer than eight points are between issue and the output port.

Loader. ``start`` pulses in the first cycle of load mode. The loader clears
the directory, then takes words while ``enable`` is high. ``load_done`` pulses
when a load completes without a format or band error; the error outputs
pulse when their event is seen. ``busy`` is high while a word is still being
written or the directory is being cleared.

Register bridge to control registers. ``acc_valid`` pulses for one ``clk``
cycle per access with ``acc_we``, ``acc_addr`` and ``acc_wdata`` held.
``acc_rdata`` is the addressed register's value in that cycle.

Control registers. ``mode_load``, ``mode_inspect`` and ``mode_bist`` give
the current mode from registers, and they enable the clock gate of each
mode's units. ``accept`` is low while a mode change waits, and the units stop
taking new work then. The change happens once the unit drains: the loader
not ``busy``, ``inspect_empty`` (front end, extractor, queue, lookup, lanes,
merge and tolerance check all empty), or the march not ``busy``.
``load_start`` and ``bist_start`` pulse in the first cycle of their modes.

March. ``mbist`` drives every macro's BIST port at once. Macros whose bit of
``DEEP`` is 0 have 256 words and are enabled only below address 256.
``bist_en`` switches only with every macro idle in the cycle before and
after. Each wrapper registers whether its output word was all ones or all
zeros, one cycle after the read data, and the march compares that with the
background that it wrote.

Timing budgets
--------------

The SRAMs are slow at the slow corner. Their clock-to-output is 6.4 to
6.7 ns for the 512-word macros and 5.0 to 5.6 ns for the 256-word ones,
before the 5% derate, against the 8.333 ns period with 0.25 ns of setup
uncertainty. So every macro output goes straight into a register placed
beside the macro's pins, with no logic in between. With a 6.7 ns output
derated to 7.0 ns, a 0.35 ns register setup and 0.25 ns of uncertainty, that
leaves about 0.7 ns for the wire. The one exception is the edge queue's
output, which drives the directory address through the macro select: about
5.9 ns derated plus the select and the wire, against the directory's
negative address setup, for about 1.5 ns of slack. That is why the
directory is placed beside the edge queue macros.

Address and data setup times of the macros are negative, so paths into
them are easy. Their hold times are large and largest at the slow corner:
about 0.9 ns on the address and 1.0 ns on the data there, 0.6 ns at typical
and 0.4 ns at fast. A register beside a data pin gives about 0.35 ns of
clock-to-output, derated early, so the hold budget is made up in two parts.
The clock tree clocks the macros up to 0.4 ns early, which also helps their
read paths, and delay cells at the macro inputs make up the rest, about one
a pin on roughly 700 functional inputs and on the BIST inputs ahead of their
fanout. These are about 1,500 cells. Hold is budgeted at the slow corner
first.

Core clock skew over every ``clk`` sink, the macros' clock pins included,
stays within 0.6 ns, so the macros' 0.4 ns of useful skew fits inside it.

Port budgets are the external delays that the chip allows: 3.3 ns on the
pixel stream (the deserializer next door), 4.6 ns on the CAD stream (from
the host DMA across the die), 4.2 ns on the results, and 9 ns each way on
the register port at 50 MHz. Test ports get half their clock's period. Every
stream input is registered before use and every ready or valid output comes
from a register, so each budget leaves at least 3.5 ns inside the block.

Floorplan
---------

The die is a 2:1 rectangle of width W and height H with its northeast
quarter (x above W/2, y above H/2) notched out for the deserializer. The
notch is real in the layout: no cell, macro, strap, pin or wire lies there,
and the block's LEF gives the L-shaped outline. The core follows the same L
shape.

Utilization is the standard-cell area (fill excluded) plus the macro area,
over the L-shaped core area, and it is 52% at RTL freeze. The macros take
1.169 mm2 (four 512x64 banks at 784.5 x 191.3 um, five 512x32 macros at
416.6 x 191.3 um, two 256x48 at 596.5 x 118.8 um and one 256x16 at
236.8 x 118.8 um). With about 0.70 mm2 of cells after scan, the clock tree and
repair, the L core is about 3.6 mm2, which for an L of three quarters of a
2:1 rectangle gives H near 1,550 um and W near 3,100 um. The first synthesis
replaced the cell estimate. At RTL freeze the outline was fixed at
3,152 x 1,576 um (bounding box 4.968 mm2, L-shaped die 3.726 mm2), for which
the routed layout fills 52.1% of the L-shaped core (cells 0.718 mm2 after
scan, the clock tree and repair, macros 1.169 mm2, L core 3.620 mm2, run L7).

From release 1.3 the block is handed over filled. Its GDS holds metal fill on
Metal1 to Metal5 and Activ fill in its top cell, with the L outline as the
one prBoundary shape, and the kit's density rules apply to it over the L:
35 to 55% Activ and 35 to 60% on each of Metal1 to Metal5 over the whole L,
at least 15% GatPoly, 25 to 70% on each TopMetal layer, and 25 to 65%
Activ and 25 to 75% metal in every 800 um window, taken over the window's
part in the L. Metal fill keeps 0.64 um and Activ fill 2.0 um inside the
outline, and nothing lies in the notch (integration notes, "Fill").

Data flows from east to west. The pixel front end and the extractor sit in
the lower-right quadrant, below the notch, with two line buffers in a row
under the notch face (pins down) and two along the south edge (pins up).
The pixel pins sit on the notch's horizontal face above them. The two edge
queue macros sit at the west end of that quadrant, pins facing each other
across their control logic, with the directory beside them.

The four segment banks form a column along the west edge. Bank 0 (pins
down) and bank 1 (pins up) face a strip about 280 um high that holds lanes
0 and 1, and banks 2 and 3 do the same around lanes 2 and 3. Each strip runs
east past the banks across most of the left half, because two lanes need
about 0.2 mm2 of cells and their local density must stay at 65% or below.
The backs of banks 1 and 2 face a 140 um channel that holds the output queue
and the result registers, and the results leave on the west edge there. The
column is then 765 + 560 + 140 = 1,465 um, inside H. The lookup, the merge
and the tolerance table lie east of the column between the strips, the
control registers and BIST above the upper strip, and the CAD loader and
register bridge below the lower strip near their south-edge pins.

Macros are placed at R0 or MX only, on the manufacturing grid, with a 40 um
halo and their pins facing the logic that they serve. Signals route on
Metal2 to Metal5, and Metal1 carries the cells' pins and rails. The CAD stream, the register port, clocks, resets and test
ports are on the south edge, the results on the west edge.

Power
-----

The grid uses Metal1 rails, Metal5 stripes over the macros (which meet the
macros' Metal4 supply pins), and TopMetal1 and TopMetal2 straps over the
whole L. The chip's ring feeds each rail at five taps on TopMetal2, and these
are the block's only supply pins: two on the west edge at H/4 and 3H/4, two
on the south edge at W/4 and 3W/4, and one on the east edge at H/4, below
the notch. Each is a 20 um TopMetal2 pin, with VDD and VSS side by side.

The straps come in VDD and VSS pairs, 24 um apart centre to centre, so that
a pair sits under every tap. TopMetal1 runs north to south and TopMetal2 east
to west, each at a pitch of 78.8 um (W/40 and H/20), and each strap is 18 um
wide. Neither layer carries a signal, so the width is set by the pair: 18 um
leaves 6 um between VDD and VSS, above the 5 um that the kit recommends
between wide TopMetal2 lines, and keeps both layers at 46% density, inside
their 25 to 70% window. A further TopMetal1 pair runs along the west edge of
the core, so that the two west taps' stubs end on it after 20 um and their
current spreads along the edge into every TopMetal2 strap. At the east tap
the TopMetal2 straps run to within 3 um of the die's edge, and each south tap
lands on the foot of a TopMetal1 strap. The rails reach TopMetal1 through via stacks of ten
columns at every crossing with a strap of their net. Clock buffers and clock
gates keep two sites clear on each side, so that no two of them share a
stretch of rail.

The grid was widened from 10 um straps once the first virus map had been
read (runs G1 to G3): most of the worst drop lay in TopMetal2 on the way back from
the taps, because the notch takes away the northeast feed and the upper
lane strip draws from the west and south taps alone.

A hot spot is a 50 x 50 um window of the core whose worst instance drop is
at or above a threshold. For a map on its own the threshold is 80% of that
map's worst drop on the rail. Before and after a grid change the threshold
is held at the earlier map's value in millivolts, and a hot spot is cleared
when its window falls below it. ``make ir-report`` finds the windows, joins
neighbouring ones into clusters and draws them on the maps.

The limit is 2% static drop per rail (24 mV of 1.2 V, at the typical corner)
at 1.25 times the power-virus power. Static drop is linear in the load
current, so that is 1.6% at the virus power itself, which is the limit that
sign-off applies to the virus run. The sustained workload is held to 2%. If
this block is later part of a hierarchy, its share of the chip's drop budget
must be agreed with the level above, since the drops add.

The power virus is the testbench run ``+test=virus``. Its image gives one
edge point in every four pixels, every point falls in a bin with 16
candidates, the segment data are random, every lane and bank is busy in
every cycle and pixels never stall. The sustained workload is the run
``+test=workload``, a continuous synthetic substrate image with realistic
CAD data at the stated throughput. Both print their stall cycles and
candidates per cycle over a window that starts once the line buffers have
filled.

RTL freeze
----------

The RTL was frozen at commit ``f3a2c03``, the last change being the SCRATCH
register that the first full sign-off run (F1) asked for. The outline was
fixed at the same time (see Floorplan). A later change to the RTL needs a
reason from a report, a review or a failing test. The files in ``rtl/``
stay as frozen in their logic. Revision 0x02 changes them only through the
patches of ECO 1, revision 0x03 through those of ECO 2 on top of them, and
ECO 3 repairs revision 0x03 through its own patch (see the next three
sections). The current revision is 0x03 with ECO 3.

The bin lookup's ``first_row_latency`` assertion checks a three-deep history
of issued points that the block's reset clears, because the search clock
stops during a reset and ``$past`` would carry a point issued before it into
the cycles after it. That is verification code, which synthesis leaves out,
so every revision's netlist is the same as with the assertion's first form.

Revision 0x02 (ECO 1)
---------------------

Revision 0x01 counted every result record with pass 0 in FAIL_COUNT. The
inspection software must tell an edge point that has no CAD segment in reach
(extra material or a particle) from a measured point outside its band, so
revision 0x02 counts the two apart.

.. list-table::
   :header-rows: 1

   * - Register
     - Revision 0x01
     - Revision 0x02
   * - ID (0x00)
     - 0x5EDC0401
     - 0x5EDC0402
   * - FAIL_COUNT (0x09)
     - records with pass 0
     - records with pass 0 and no segment 0
   * - NOSEG_COUNT (0x0C)
     - unlisted, reads 0
     - records with no segment 1, 32 bits, reset 0, wraps

NOSEG_COUNT is cleared by a core reset and by COUNT_CLEAR like the other
counters, with the same rule when a clear meets an event. The result record,
every port, pin, clock, mode and macro stay as they were.

In the RTL, the result handshake gives three events instead of two: a
record, a failed record (pass 0, no segment 0) and a no-segment record
(no segment 1). The event register of the control registers gains one bit,
and NOSEG_COUNT is a counter beside FAIL_COUNT, in the same process, with the
same reset, clear and enable. The changed RTL, model and testbench are kept
as patches on the released files, which stay as they are so that the
released layout can always be rebuilt.

The change is made as an ECO on the released routed layout. A synthesis of
the patched RTL gives the new and changed registers by name, found by
comparing it with the released synthesis rather than read from the patch,
because the register bridge's read data (``u_bridge.read_data``, in a file
that the patch leaves alone) captures the read multiplexer. The new
registers are ``u_regs.noseg_count[31:0]`` and ``u_regs.event_seen[4]``,
the changed ones ``u_regs.event_seen[2]`` and ``u_bridge.read_data[31:0]``.
Their fan-in logic is copied into the routed database, and logic left
without a load is removed. The new nets are buffered and repaired with the
margins of the released flow, and nothing else is repaired. The new
result-side taps are long (``res_data[54]`` leaves the result register near
the middle of the die, the counters sit near the south edge), so they get
their own buffers rather than loading the port nets.

The 33 new flops (NOSEG_COUNT and the new event bit) are scan flops on the
ungated ``clk`` tree like the other counters, never on a gated branch such
as ``clk_front``, which stops outside inspect mode and would miss a
COUNT_CLEAR written in idle. They take the counters' reset and
``scan_en``, with new leaf buffers where a net has no fanout to spare, and
join the scan chain that holds those counters, which stays within 5% of the
other ``clk`` chains. The same ECO removes the eight tie cells that drive
nothing and adds spare cells for metal-only fixes: about 1% of the placed
logic cells, in clusters of a few gates and one scan flop, spread over the
standard-cell area in proportion to the logic around them, inputs tied low,
outputs open. The spare flops stay off the clock tree and out of the scan
chains, so that a fix can take one anywhere, and the project's chain checks
leave out cells of the spare prefix by name. Unchanged cells keep their places, and only the changed nets
are routed again.

Revision 0x03 (ECO 2)
---------------------

Revision 0x03 (release 1.4) adds one flag, NOSEG at ERROR bit 4. It is set
by a result record with no segment 1, the record that NOSEG_COUNT counts,
and by no other record. Like the other ERROR bits it is cleared by writing 1
and by a core reset, and it is kept through a register-side reset and a
COUNT_CLEAR. The interface specification gives its rules and their timing
("Registers" and "Where requests meet"). Every other register, the result record, every port, pin, clock, mode
and macro stay as in revision 0x02.

.. list-table::
   :header-rows: 1

   * - Register
     - Revision 0x02
     - Revision 0x03
   * - ID (0x00)
     - 0x5EDC0402
     - 0x5EDC0403
   * - ERROR (0x03)
     - bits 3:0, bit 4 reads 0
     - bit 4 NOSEG, set by a no-segment record, write 1 to clear

In the RTL, NOSEG is one flop beside the error flags in the control
registers, reset by the core reset. It is set from ECO 1's event register,
the bit ``event_seen[4]`` that NOSEG_COUNT counts, and a write of 1 to
ERROR bit 4 clears it unless the event bit is high in the same cycle::

    noseg <= (noseg && !(write_error && acc_wdata[4])) || event_seen[4]

A no-segment record therefore sets NOSEG one edge after the edge that moves
it, at the edge at which NOSEG_COUNT adds one. A COUNT_CLEAR that zeroes the
event register at the edge that moves the record keeps the record out of
both. A clear one edge later zeroes the count, but NOSEG is set.

We take the registered event because it is cheap for a metal-only change.
The event before that register (``res_valid && res_ready && res_data[54]``)
lies on the results port's ready path from ``res_ready``, and the results
are the tightest port of the filled block, with +0.554 ns of setup slack
left at the slow corner when the fill is extracted as grounded metal (run
R4). A metal-only change can't resize the cells on that path.

The change is made as a metal-only ECO on the filled layout of release 1.3,
with the flop and gates taken from the spare cells that ECO 1 placed.

ECO 3 (register bridge repair)
------------------------------

In revisions 0x01 to 0x03 a register-side reset cleared the bridge's request
and done flops at once, but its start condition did not see the reset. At
every ``reg_clk`` edge of the reset at which ``reg_req`` was high, the held
address and data loaded from the port, while the core, which learns of the
reset two ``clk`` edges later, could still perform the access that its
synchronizer had already seen. An access offered during the reset was then
performed in place of the cut one. ECO 3 holds the start condition low
while the register side is in reset::

    start = reg_req && !request && !done && !ack_seen && reg_rst_n

Here ``reg_rst_n`` is the host side's reset after its synchronizer. Every
register, the ID (0x5EDC0403), every port and the result record stay as in
revision 0x03, so software can't tell ECO 3 from ECO 2 by reading the block.

The change is a metal-only ECO on ECO 2's layout. The spare and2 of cluster
5 goes between the bridge's nor3 (of request, done and the synchronized
acknowledge) and the nand2 with ``reg_req`` that gives start. Its reset input
is tapped from the buffer whose outputs also drive the request and done
flops' resets. When the reset asserts during an access, the and2's input
falls before either flop's output rises through the nor3, so start stays
low without a pulse wherever the reset falls against ``reg_clk`` (run T1
gives the margins). A reset that falls within the setup window of the edge
at which a new access starts is another matter: that edge can then load part
of the held access, and the request flop, cleared as it is set, can give a
short pulse to the core's synchronizer. The host starts no access while it
resets the block, so we leave that window open.
