F1: first full sign-off
=======================

Run: ``signoff run signoff/savory_edc.toml`` on the first routed layout
(3,100 x 1,550 um outline, RTL before the SCRATCH register), 8 cores,
about 32 minutes.

It passed 26 checks, among them slack (setup +0.420 ns at the slow corner,
hold +0.076 ns at the fast one), electrical, gate-level simulation, power
(100.7 mW) and IR drop (0.51%), and failed four::

    FAIL  structure    fail unread_input: 21 unread inputs ... reg_wdata[11] ... and 16 more
    FAIL  crossings    fail unlisted/func: 1833 crossings with no [[crossing]] entry
    ERROR lvs          signoff itself failed (AttributeError ... 'begin_shapes_rec')
    ERROR record       runs/signoff.csv has no row for savory_edc

Causes and fixes:

- ``reg_wdata[31:11]`` reached no register, because no writable field was
  wider than 11 bits. A 32-bit SCRATCH register (0x0B) now reads every bit,
  and the bench writes and reads it. This was the last RTL change before
  the freeze.
- The register port's crossings were not yet listed. They are now: the
  request and acknowledge levels as synchronizers, the held access and read
  data as qualified by them, and the two resets.
- The layout's GDS was streamed again while LVS read it, so the crash came
  from a file that changed under the check. LVS passed on the next run (F2)
  with an unchanged GDS.
- The record needs a run with ``--record``, which F2 made.

The timing reports of F1 were not kept and its layout is gone, so its worst
setup and hold paths can't be shown. Only the slacks above remain.
