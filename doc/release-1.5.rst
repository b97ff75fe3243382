Release 1.5
===========

Release 1.5 of Savory-EDC is the block of release 1.4, revision 0x03 on
ECO 2's filled layout, with its hand-off set checked as the chip flow will
read it. No layout changes. Every DEF and GDS rebuilds byte for byte, and
the function, the RTL and the netlists are those of release 1.4. Release
1.5 is commit 996ad46, and its clean rebuild is run R6.

What changes for the chip
-------------------------

The chip takes the set in ``build/eco2/handoff/`` as before. Two things in
it are new or different:

- The Liberty views have a new shape. They are no longer shifted toward the
  constraints' drivers where that made them optimistic at ideal ramps, so
  they bound the block both with ramps and with those drivers. Compared
  with release 1.4's views they read 0 to 23 ps more setup, 10 to 26 ps
  more hold and 10 to 22 ps more late clock-to-output delay, and the early
  delays and slews are unchanged. The clock pins' ``max_transition`` is now
  0.32 ns, the largest clock slew of the tables. A chip that timed against
  release 1.4's views will see its port slack fall by these amounts.
- The physical netlist has passed LVS against the GDS with the kit's deck,
  the SRAM macros compared at their pins. The chip's LVS should treat the
  macros the same way (integration notes, "LVS").

The GDS, LEF, both netlists and the SDC files are byte-identical to
release 1.4's. The SPEF files differ only in their date line, the grid
description in its commit line and the IR maps in the run that they
name. The chip should plan the block's static
drop with the glitch estimate of 5.1 mV (0.42%) at 1.25 times the virus,
rather than sign-off's 3.49 mV at 1.0 times, which counts no glitches
(integration notes, "Glitch power").

New checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Run
   * - LVS of ECO 2's GDS against the physical netlist, the kit's KLayout
       deck (``make lvs-physical``)
     - match: 43,639 nets, 454,664 devices and 42,995 instances, nothing
       unmatched; fails on a swapped pin pair and a missing cell
     - V5, R6
   * - Liberty views against the netlist over the range of their tables
       (``make model-compare``)
     - largest error +5 ps (hold), bar 20 ps, both hand-off sets; release
       1.4's views missed at 52 and 84 points, by up to 22 ps
     - V4, R6
   * - The kit's extra DRC rules on ECO 2's GDS, in tiles (``make
       eco2-drc-extra``, outside ``make signoff``)
     - no marker
     - D5
   * - Virus power with glitches (``make glitch-power``, outside ``make
       signoff``)
     - 119.88 mW against 101.10 mW without delays; drop estimate 4.47 and
       5.08 mV at 1.25 times, against 24 mV
     - W2
   * - Reset synchronizers' start-up from an unknown state, by the
       four-state reset check
     - covered: its self-test now fails it on netlists whose synchronizer
       flops have no reset
     - R6

Sign-off
--------

In R6, ``make signoff`` on a clean clone of ``996ad46`` with an empty
build folder and an empty HOME (186 minutes on 15 cores) rebuilt every
layout byte for byte as in R5, built both hand-off sets with the reshaped
views and their compare, ran ECO 2's LVS against the physical netlist with
its self-test beside the other branches, and ran every configuration and
the project's own checks and self-tests:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``savory_edc``
     - SIGNOFF PASS, 29 passed
   * - ``savory_edc_eco1``
     - SIGNOFF PASS, 30 passed
   * - ``savory_edc_filled``
     - SIGNOFF OPEN, 29 passed, drc open on the six density window
       ``tool:`` rows
   * - ``savory_edc_eco2``
     - SIGNOFF OPEN, 29 passed, drc open on the same rows, record against
       K3's figures passed
   * - the four sustained configurations
     - every check run passed

Every sign-off figure equals R5's. R6's clone had no copy of the locked
limits beside it, so its runs report the lock check as not applicable,
where R5's passed it. The lock was compared at the same configuration
files by ``signoff lock`` and by ``signoff run --only lock`` on each of
the eight configurations, and passed. ECO 2's ``--release`` run was not
repeated. In R5 it passed 30 checks and failed drc on the density window
rules alone, which a release run does not admit as open rows.

Not run
-------

The SRAM macros' transistors against their own netlists (the kit's macro
does not match its own CDL in this deck), slews between the views' table
points and driving cells other than the constraints', the glitch power at
the slow and fast corners and with the fill's parasitics, and the sign-off
command's own flat run of the extra DRC rules. The open items of release
1.4 that this release does not close are listed in the README.
