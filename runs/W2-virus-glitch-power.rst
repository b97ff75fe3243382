W2: virus power with glitches
=============================

Sign-off's power runs the virus on the final netlist without delays, so it
counts no glitches, although the lanes' multipliers under random data are
where glitches are largest. This run simulates the virus on ECO 2's final
netlist with delays and puts that activity through the same power analysis
(``make HANDOFF_SOURCE=eco2 -j3 glitch-power``, ``flow/glitch/``).

Inputs
------

The development build, a copy of release run R5's build folder: ECO 2's
final netlist and the sign-off run ``savory_edc_eco2`` of R5, whose
netlist, typical extraction and power inputs release run R6 rebuilt byte
for byte (see the release 1.5 notes). The SDF is written by OpenSTA at the
typical corner (1.2 V, 25 C), the corner of sign-off's power, from that
run's typical extraction (drawn, no fill), with the functional constraints
and the on-chip derates set back to 1: 41,179 instances, 166,781 cell
delays, 109,664 wire delays and 109,940 timing checks. The 1,808 tie cells
have no arcs.

Simulation
----------

The bench's virus test runs on the netlist with the kit's cell models,
their specify blocks kept and the SDF annotated. Every cell and wire delay
is applied, and no instance is left without annotation (the annotation
check compares the simulator's summary with the SDF). The SRAMs are the
bench's models around the kit's behavioural core, timed at their pins by the
SDF's ``A_CLK`` to ``A_DOUT`` delays from the kit's typical Liberty views
(3.8 to 3.9 ns on the 512x64 macro); 120 of their 9,600 timing checks are
applied. The timed bench passes over sign-off's window (95,528.475 to
436,880.781 ns) with no timing check violation.

Cell and wire delays are inertial. With no PATHPULSE in the SDF or the
models, the simulator's reject and error limits are both the full delay of
an arc, so a pulse shorter than the delay of the arc that it enters is
dropped and none turns into x (seen on a made-up chain: 50 ps died at an
80 ps NAND, 300 ps passed it, and 300 ps died on a 500 ps wire). A CMOS
gate can't swing on an input pulse shorter than its own delay, so this is
the usual model. Pulses between one and about two gate delays pass at full
swing, so the estimate leans high.

Recording the window slows the timed run about sevenfold, so the window is
recorded in three parts side by side (1,178, 1,726 and 2,222 s, 0.5 GB
each), and a counter of the project's own counts each net's toggles and
high time. It gives the same counts as the simulator's own activity writer,
net for net, over the first 20 us.

Power
-----

The same Liberty views, extraction and port loads as sign-off's power run.
Run through this analysis, R5's own activity gives 101.1940 mW, sign-off's
figure.

.. list-table::
   :header-rows: 1

   * - Unit
     - R5, mW
     - Without delays, mW
     - With delays, mW
     - Glitch share of toggles
   * - lanes' multipliers, four lanes (9,274 cells)
     - 5.848
     - 5.847
     - 12.062
     - 56.9% (55.6 to 57.6% a lane)
   * - other unnamed cells from synthesis
     - 6.673
     - 6.672
     - 12.583
     - 49.8%
   * - ``g_lane[*].u_lane``, mostly flops
     - 22.041
     - 22.040
     - 26.727
     - 0%
   * - ``u_extractor``
     - 5.197
     - 5.197
     - 6.586
     - 0%
   * - ``u_frontend``, ``u_tolcheck``
     - 3.685, 3.103
     - 3.684, 3.103
     - 3.901, 3.243
     - 0%
   * - buffers added by the layout
     - 1.773
     - 1.772
     - 1.926
     - 8.4%
   * - clock tree
     - 10.888
     - 10.888
     - 10.888
     - 0%
   * - SRAM banks, four
     - 33.210
     - 33.199
     - 33.198
     - 0%
   * - other units
     - 8.778
     - 8.698
     - 8.765
     - 0%
   * - total
     - 101.194
     - 101.101
     - 119.879
     - 44.1%

The window draws 119.88 mW with glitches, 18.78 mW (18.6%) more than the
101.10 mW without delays. Toggles go to the unit of the cell that drives
the net, so the named units, mostly flops, show no glitch share. Their
power still rises, because the glitches on their D pins cost internal
power (the sequential cells' internal power goes from 34.6 to 41.2 mW).
The Liberty D-pin energy is charged for every glitch however narrow, which
may overstate that part. The zero-delay run is 0.09% under R5: 26,318 nets
are unknown for 0.2 to 0.35 us at the start of the window in the four-state
runs, in both runs alike.

Static drop
-----------

The what-if's grid solver (``flow/ir_whatif.tcl``, no layer changed), under
1.25 times each power, against 2% (24 mV). It is an estimate: typical
corner, nominal delays, drawn extraction without fill, and SRAMs timed only
by their Liberty clock-to-output delays.

::

    rail power                         worst mV  mean mV   share  worst at (um), instance
    VDD  glitch 149.85 mW (1.25 x 119.88)     4.466    3.080   0.37%  (1289.3, 1307.9) FILLER_342_2663
    VDD  R5 126.49 mW (1.25 x 101.19)     3.719    2.553   0.31%  (1112.2, 1239.8) FILLER_325_2295
    VSS  glitch 149.85 mW (1.25 x 119.88)     5.079    3.615   0.42%  (1563.4, 820.3) FILLER_213_3232
    VSS  R5 126.49 mW (1.25 x 101.19)     4.360    3.004   0.36%  (1563.4, 820.3) FILLER_213_3232
    limit 2% of 1.2 V = 24.0 mV: met

The R5 rows equal R5's sign-off drop times 1.25 (2.97 and 3.49 mV), so the
solver agrees with sign-off's. The VDD worst point moves about 190 um up and
east within the same lane strip of the upper arm, and the VSS worst point
stays west of the notch corner. ``doc/ir_glitch_vdd.png`` and
``doc/ir_glitch_vss.png`` show both powers side by side on one scale.

Self-test
---------

``make HANDOFF_SOURCE=eco2 glitch-selftest``, 7 of 7: the annotation check
fails on an SDF without one flop's delays, read directly and through a
short timed run; activity with one net left out is rejected; timed activity
with one lane's multiplier toggles removed fails the comparison;
zero-delay power with one SRAM idle fails the 0.5% match to sign-off; the
drop check fails against a 0.2% limit; and the counter gives the known
counts of a made-up dump and other counts once a change is lost.

Not run
-------

The slow and fast corners, crosstalk and the fill's parasitics. The 8
antenna diodes are in the extraction but not in the timing netlist, so
their capacitance is missing from the SDF. Each of the two boundaries
between the window's parts can lose one toggle a net. The simulator's
activity writer made a timed run 57 times slower and was not used.
