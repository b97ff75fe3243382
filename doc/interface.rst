Savory-EDC interface
====================

This is what the chip sees of Savory-EDC at its ports and registers. Data
formats (edge, segment, directory, tolerance and result words, the CAD
stream) are defined in the specification.

Streams
-------

Every stream uses valid and ready, and a word moves on a rising ``clk`` edge
at which both are high. A source holds valid and its data until the word
moves. ``pix_ready`` also falls without a transfer when the edge queue runs
short of room, and every ready falls when the mode changes or the core is
reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, low active, asynchronous assertion
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 50 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     - register-side reset, low active
   * - ``pix_valid``
     - in
     - 1
     - ``clk``
     - pixel present
   * - ``pix_data``
     - in
     - 8
     - ``clk``
     - gray value
   * - ``pix_sol``
     - in
     - 1
     - ``clk``
     - first pixel of a line
   * - ``pix_sof``
     - in
     - 1
     - ``clk``
     - first pixel of a frame
   * - ``pix_ready``
     - out
     - 1
     - ``clk``
     - pixel taken; only in inspect mode
   * - ``cad_valid``
     - in
     - 1
     - ``clk``
     - CAD word present
   * - ``cad_data``
     - in
     - 64
     - ``clk``
     - CAD word
   * - ``cad_last``
     - in
     - 1
     - ``clk``
     - last word of the load
   * - ``cad_ready``
     - out
     - 1
     - ``clk``
     - CAD word taken; only in load mode, after the directory clear
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - result present
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - result record
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - result taken
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - access request, four-phase
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     -
     - enables every clock gate and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     -
     - chain inputs, seven on ``clk`` (0 .. 6) and one on ``reg_clk`` (7)
   * - ``scan_out``
     - out
     - 8
     -
     - chain outputs

Results leave in the order of the edge points. Backpressure on
``res_ready`` fills the eight-entry output queue, then stops the search,
then fills the edge queue, and only then lowers ``pix_ready``.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them
until it sees ``reg_ack`` high. The block raises ``reg_ack`` when the access
is done, with ``reg_rdata`` valid for a read (0 for a write). The host then
lowers ``reg_req``, and the block lowers ``reg_ack``. The host may raise
``reg_req`` again in the cycle after it sees ``reg_ack`` low. An access
takes about ten ``reg_clk`` cycles, and the port works at any ``reg_clk``
frequency up to 50 MHz. Its period may change from cycle to cycle, as long
as no cycle is shorter than 20 ns.
``reg_ack`` stays low while the register side is in reset. It does not rise
while the core is in reset, except in the first two ``reg_clk`` cycles of a
core reset for an access that the core had already finished (see the
specification, "Resets").

Registers
---------

Addresses are word addresses on ``reg_addr``. Unlisted addresses read 0 and
ignore writes, and so do bits that a register does not list. Writes to
read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - ID
     - RO
     - 31:16 = 0x5EDC, 15:8 = LANES, 7:0 = revision 0x03
     - 0x5EDC0403
   * - 0x01
     - CTRL
     - RW
     - 1:0 MODE request (0 idle, 1 load, 2 inspect, 3 BIST); 8 COUNT_CLEAR (write 1 clears the counters, reads 0)
     - 0
   * - 0x02
     - STATUS
     - RO
     - 1:0 current mode; 2 CHANGING (request differs from current mode); 3 LOADED; 4 BIST_DONE; 5 BIST_PASS; 6 EMPTY (no point in the pipeline)
     - 0x40
   * - 0x03
     - ERROR
     - RW1C
     - 0 CAPACITY; 1 FORMAT; 2 BAND; 3 MODE; 4 NOSEG
     - 0
   * - 0x04
     - THRESHOLD
     - RW
     - 10:0 edge strength threshold
     - 64
   * - 0x05
     - BIST_FAIL
     - RO
     - one bit per macro, 1 when its march failed (see below)
     - 0
   * - 0x06
     - ROWS_USED
     - RO
     - 9:0 bank rows given to bins so far by the current or last load (0
       from the entry into load mode)
     - 0
   * - 0x07
     - POINT_COUNT
     - RO
     - edge points produced
     - 0
   * - 0x08
     - RESULT_COUNT
     - RO
     - result records sent
     - 0
   * - 0x09
     - FAIL_COUNT
     - RO
     - result records sent with pass 0 and no segment 0
     - 0
   * - 0x0A
     - STALL_COUNT
     - RO
     - cycles in inspect mode with ``pix_valid`` high and ``pix_ready`` low
     - 0
   * - 0x0B
     - SCRATCH
     - RW
     - 31:0 free for the host, for example to test the port's data lines
     - 0
   * - 0x0C
     - NOSEG_COUNT
     - RO
     - result records sent with no segment 1
     - 0

Counters are 32 bits and wrap. Every result record adds one to RESULT_COUNT
and to at most one of FAIL_COUNT and NOSEG_COUNT, so RESULT_COUNT equals
FAIL_COUNT plus NOSEG_COUNT plus the records that passed, modulo 2^32, once
the pipeline has drained. The three counters are read in three accesses, so
under traffic the host should read FAIL_COUNT and NOSEG_COUNT before
RESULT_COUNT, and RESULT_COUNT is then at least their sum plus the passed
records counted so far. A record with no segment (extra
material or a particle) has pass 0 but is counted only in NOSEG_COUNT.

BIST_FAIL bits: 0 .. 3 line buffers 0 .. 3,
4 and 5 edge queue macros 0 and 1, 6 directory, 7 .. 10 segment banks 0 .. 3,
11 tolerance table. BIST_DONE rises when a march ends, and BIST_PASS is 1
when no bit of BIST_FAIL is set. Both clear when BIST is entered again, and on
a core reset. A macro with one faulty cell sets its own BIST_FAIL bit and no
other. No macro is read and written in the same cycle, in BIST or in
operation, although the macros would allow it.

ERROR bits are set by the events below and cleared by writing 1. Writing 0
leaves a bit as it is, so a write to one bit leaves the others alone. A
core reset clears every bit. A register-side reset resets only the host
side of the register port and leaves ERROR as it is, and COUNT_CLEAR leaves
it too.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
   * - CAPACITY
     - a bin of a load would pass bank row 511 and was made empty
   * - FORMAT
     - a load header, a bin header or the place of ``cad_last`` was wrong
   * - BAND
     - a tolerance word of a load has a band wider than 16 R
   * - MODE
     - inspect was requested without a complete load
   * - NOSEG
     - a result record with no segment 1 was sent (no other record sets it)

NOSEG follows the same event as NOSEG_COUNT. A record's count event is the
``clk`` cycle at whose end the record moves, with ``res_valid`` and
``res_ready`` both high. At that edge a no-segment record loads the event
register (``event_seen[4]``), and one ``clk`` edge later NOSEG_COUNT adds
one and NOSEG is set, both from that register. For example, a record that
moves at edge 10 sets NOSEG at edge 11. A write of 1 to bit 4 performed in
the cycle that ends at edge 10 or 11 then leaves NOSEG set after edge 11.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - CAD words while inspecting, or pixels while loading
     - Refused: the ready output stays low. The two streams never share a
       memory in one cycle.
   * - BIST requested while inspecting
     - ``pix_ready`` drops, every accepted point leaves as a result, and
       then the march runs. LOADED is cleared.
   * - Inspect requested after BIST, a core reset or an incomplete load
     - Refused, ERROR.MODE is set and CTRL.MODE reads the current mode.
   * - Inspect requested as a load completes
     - The request is judged by LOADED when the core performs it. LOADED is
       set at the second ``clk`` edge after the edge that takes the load's
       final word, so a request that the core performs in a cycle ending at
       or before that edge is refused. ERROR.MODE is set, and the block
       stays in load mode with the load complete.
   * - CTRL written again while a mode change waits
     - The latest request is the one entered when the drain ends.
   * - THRESHOLD written during a frame
     - Each frame uses THRESHOLD as it stands four ``clk`` cycles after its
       first pixel is accepted, so a later write takes effect at the next
       ``pix_sof``.
   * - COUNT_CLEAR in the same cycle as a count event
     - The counter reads 0 afterwards; the event is not counted. A counter
       counts an event one ``clk`` cycle after it (a record counts one cycle
       after the edge that moves it), so a clear performed by the core in
       that cycle drops the event too. The event is then missing from every
       counter that it would have reached, RESULT_COUNT included.
   * - COUNT_CLEAR performed by the core in the cycle at whose end a
       no-segment record moves
     - The clear zeroes the event register at the edge that moves the
       record, so the record sets neither NOSEG_COUNT nor NOSEG.
   * - COUNT_CLEAR performed by the core in the cycle after a no-segment
       record moves, at the edge at which NOSEG_COUNT would add one
     - NOSEG_COUNT reads 0 afterwards, but NOSEG is set.
   * - No-segment record that moves one edge after a COUNT_CLEAR, or later
     - The record is counted in NOSEG_COUNT and sets NOSEG.
   * - ERROR written with 1 in the cycle that sets the same bit
     - The bit stays set. For NOSEG this is the cycle in which the event
       register holds the record's event, the one after the cycle in which
       the record moves.
   * - Core reset during a register read or write
     - The access is performed again after the reset; ``reg_ack`` rises
       once, after it. A read returns the value after reset.
   * - Register-side reset during a read or write
     - No acknowledge. The core performed the access in full or not at
       all; the host repeats it. While the register side is in reset the
       port takes no access, whatever ``reg_req`` does, and a request still
       high when the reset ends is performed once after it.
   * - Access in the first cycle after either reset ends
     - Performed normally.

Revisions
---------

The host tells the revisions apart by ID bits 7:0.

.. list-table::
   :header-rows: 1

   * - Revision
     - Releases
     - Change
   * - 0x01
     - 1.0 and 1.1
     - First revision. FAIL_COUNT counts every record with pass 0,
       no-segment records included, and address 0x0C reads 0.
   * - 0x02
     - 1.2 and 1.3
     - NOSEG_COUNT at 0x0C, and FAIL_COUNT leaves out the no-segment
       records. ERROR bit 4 reads 0.
   * - 0x03
     - 1.4 to 1.6
     - ERROR bit 4, NOSEG. A metal-only change of the filled layout of
       release 1.3, with nothing else changed. Release 1.6 (ECO 3) repairs
       the register port's handling of an access offered during a
       register-side reset, with the same ID.
