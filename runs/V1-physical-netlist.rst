V1: physical netlist for LVS, and the eight tie cells without load
===================================================================

Inputs. The layout rebuilt from commit ``5e5a84d`` (final DEF and GDS of
``make layout``), with the rules of commit ``07cb1f4``. Commands: ``make
physical-netlist``, then ``make physical-netlist-selftest``, on a copy of
that build in which no layout or view step was out of date. Writing the
netlist from the DEF takes about 2 s on 2 threads, and the check takes 25 s
on one core (35 s for the whole target). The self-test takes 65 s.

Physical netlist
----------------

The hand-off netlist is the flow's own final netlist, which the flow writes
without any physical-only master (LEF class ``CORE SPACER``, ``CORE
ANTENNACELL``, ``CORE WELLTAP`` or ``ENDCAP``) and without supply pins. A
chip-level LVS of the GDS against it can't match, since the GDS holds every
fill cell and antenna diode. The physical netlist is written from the same
final DEF with the supply pins and nothing removed, and the check counts
both sides per master::

  PASS masters and counts equal in the GDS and the netlist: 59 and 59 masters, 366227 and 366227 instances
  note netlist by kind: logic 42160, macros 12, antenna diodes 8, taps 0, fill 324047, decap 0
  PASS VDD and VSS are supply ports of the netlist
  PASS supply pins on VDD (power) and VSS (ground): 732466 of 732466
  PHYSICAL NETLIST PASS: 0 failed

.. list-table::
   :header-rows: 1

   * - Netlist for LVS
     - Instances
     - Missing from the GDS count
     - Supply pins connected
   * - ``savory_edc.v`` (before)
     - 42,172
     - 324,055 (324,047 fill, 8 antenna diodes)
     - none written
   * - ``savory_edc_physical.v`` (after)
     - 366,227
     - 0
     - 732,466 of 732,466

The fill cells are 314,324 ``sg13g2_fill_2`` and 9,723 ``sg13g2_fill_1``.
The kit needs no tap cells and the flow places no decap cells, so both
counts are zero. The logic count includes 1,675 tie cells. The GDS top cell
also holds 355,603 instances of 19 via cells, which the check leaves out.

The self-test fails the check on four inputs: a copy with
``sg13g2_antennanp`` instance ``ANTENNA_1`` left out (``sg13g2_antennanp GDS
8 netlist 7``), a copy with the ``VDD`` pin of filler ``FILLER_0_1718`` on
``VSS``, a copy with a line that is not Verilog (line 40), and a missing
netlist.

Tie cells without load
----------------------

Eight ``sg13g2_tielo`` cells (``_59397__1`` to ``_59404__8``, driving
``net1`` to ``net8``) are placed and powered but drive nothing. The RTL ties
``scan_out`` to zero, since the chains only exist after placement.
Synthesis drives each bit through its own ``sg13g2_buf_1`` (``_59397_`` to
``_59404_``) from the shared tie-low net ``_29965_``. The floorplan's
``repair_tie_fanout`` gives each load of that net its own tie cell, named
after the load, so buffer ``_59397_`` gets ``_59397__1`` on ``net1``.

The stitch hook after the first global placement then moves each
``scan_out`` port to the last flop of its chain. Its clean-up removes a tie
cell only where the tie drove the port's net directly. Here that net is
driven by the buffer, so the buffer stays with an output that has neither
port nor load, and the tie cell stays behind it. The buffer removal that
opens timing-driven global placement (``remove_buffers``, since
``GPL_TIMING_DRIVEN`` is on) deletes the eight dead buffers, which leaves
each tie cell alone on its net. Nothing after that removes a driver without
load. The merge of tie cells in the repair after placement only removes tie
cells whose loads another tie cell can take. The floorplan's dead-logic
sweep ran before the stitch. The log lines are in "Log excerpts", section
"Tie cells left without load".

We traced it by reading every stage database in the router's own shell,
since OpenROAD 26Q2 refuses them (``incompatible database schema revision
0.139 > 0.129``). For bit 0, the other seven being the same:

.. list-table::
   :header-rows: 1

   * - Stage
     - Buffer ``_59397_``
     - Tie cell ``_59397__1``
   * - synthesis
     - A on the shared tie-low net ``_29965_`` (36 loads), X on
       ``scan_out[0]``
     - none
   * - floorplan (``2_1``)
     - A on ``net1``, X on ``scan_out[0]``
     - drives ``net1``, one load
   * - stitch (``3_1``)
     - X net without port or load
     - drives ``net1``, one load
   * - global placement (``3_3``) to final
     - removed
     - drives ``net1``, no load

The fix belongs in the stitch hook. After a port has moved, it should walk
back from the port's old net and, while that net has no port and no load and
is driven by a buffer or a tie cell, remove the driver and the net and go on
from the buffer's input net. On the database after the stitch (``3_1``) that
rule, applied to every signal net, removed exactly the eight buffers and
the eight tie cells and nothing else. It was not applied, because it would
change placement from that stage on and so give a new layout. The released
layout keeps the eight tie cells. They do no harm beyond 8 unannotated
drivers in every SPEF reader and 58 um2 of cell area, and both netlists
hold them, so LVS matches them.

Not checked
-----------

No LVS was run against the physical netlist. The check compares masters and
counts and the supply pins, not the signal connections, which the GDS does
not carry without extraction, and not the instance names, which the GDS
does not hold.

The layout rebuilt from commit ``5e5a84d`` is the released one: its routed
DEF has the sha256 that the integration notes record for F3
(``4752563e7d8a``), and F3's read-back also counted 324,055 physical-only
cells. It holds 8 antenna diodes. The count of 7 in the 1.0 notes came from
an earlier layout (L6), and the 324,247 physical-only cells from a build of
another layout that stood in the same folder before this one.
