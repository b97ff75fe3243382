V3: Liberty views of the scan shift mode, and the set from another database
===========================================================================

The chip times its scan shift through the block's scan ports at 25 MHz,
with both clocks at 40 ns and ``scan_en`` and ``test_mode`` held at 1, as
``constraints/shift.sdc`` has them. Until V3 the hand-off set held Liberty
views of the functional mode only, so the chip had no view to time the shift
mode with, and the comparison and the read-back judged nothing in that
mode.

Change
------

``liberty_model.tcl`` now takes the mode from the make rule and names it in
each view's header and library name. ``flow.mk`` writes a max and a min view
per mode and corner, ``savory_edc_CORNER_{max,min}.lib`` for the functional
mode as before and ``savory_edc_CORNER_shift_{max,min}.lib`` for the shift
mode, each from the mode's inlined constraints without the driving cells,
measured on the SPEF as drawn and filled and keeping the worse of the two
in every entry. Each mode and corner has a session of its own.

``model_compare.py`` runs each mode against its own constraints, so the
shift views are held to the netlist with SPEF in the shift mode at every
corner, as drawn and filled, with the same 20 ps bar and the same extra
output loads. Its report names the mode in every line (``shift slow
filled``). A port that neither side times no longer counts as a failure,
but one timed on a single side still fails. The read-back reads the shift
views of every corner against the budgets of the shift session, and the
manifest describes them.

Results
-------

Every port timed in the functional views is timed in the shift views, 236
at each corner. The views count from the ideal clock edge, so the shift
mode's period and budgets do not enter the tables, and the kit's scan flop
(``sg13g2_sdfrbpq``) has setup and hold checks on ``D`` with no ``when``
condition, so case analysis on ``scan_en`` leaves them. The tables of the
two modes differ by less than 1 ps::

    slow max 19014 max diff 0.00027 ns entries over 1 ps 0
    typ max 19014 max diff 0.00020 ns entries over 1 ps 0
    fast min 19014 max diff 0.00016 ns entries over 1 ps 0

Model minus netlist slack over every port, setup and hold, as drawn and
filled, at 0.020, 0.005 and 0.08 pF on the outputs (1,808 comparisons per
mode and corner), in ps. A negative figure is pessimism.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Most optimistic
     - Most pessimistic
   * - shift, slow
     - +1 (``scan_out[5]`` setup, filled, 0.005 pF)
     - -367 (``res_data[9]`` setup, drawn)
   * - shift, typ
     - +1 (``scan_out[4]`` setup, filled, 0.08 pF)
     - -214 (``res_data[9]`` setup, drawn)
   * - shift, fast
     - +1 (``scan_out[4]`` setup, filled, 0.08 pF)
     - -127 (``res_data[9]`` setup, drawn)
   * - func, slow
     - +1 (``scan_out[5]`` setup, filled, 0.005 pF)
     - -367 (``res_data[9]`` setup, drawn)
   * - func, typ
     - +1 (``scan_out[4]`` setup, filled, 0.08 pF)
     - -214 (``res_data[9]`` setup, drawn)
   * - func, fast
     - +1 (``scan_out[4]`` setup, filled, 0.08 pF)
     - -127 (``res_data[9]`` setup, drawn)

At the scan ports in the shift mode, with 0.020 pF, the views read::

    PASS shift slow drawn scan inputs setup: at most -15 ps (scan_in[1]), at least -92 ps (scan_in[6])
    PASS shift slow drawn scan outputs setup: at most -150 ps (scan_out[1]), at least -276 ps (scan_out[6])
    PASS shift slow filled scan outputs setup: at most +0 ps (scan_out[5]), at least -0 ps (scan_out[6])
    PASS shift slow filled scan outputs hold: at most -122 ps (scan_out[1]), at least -222 ps (scan_out[6])
    PASS shift slow drawn register_scan inputs setup: at most -50 ps (scan_in[7]), at least -50 ps (scan_in[7])
    MODEL COMPARE PASS: 0 failed, bar 20 ps

The read-back passed with 301 checks, 120 more than before, the shift views
among them. Through the shift views the scan ports keep 0.08 to 0.82 ns of
hold slack at their budgets, where the netlist has 0.11 to 0.82 ns::

    PASS slow shift: scan inputs, budget 20 ns on clk: model slack max +17.062 (netlist +17.155), min +0.344 (netlist +0.397)
    PASS fast shift: scan inputs, budget 20 ns on clk: model slack max +18.186 (netlist +18.216), min +0.084 (netlist +0.106)
    READBACK PASS: 301 passed, 0 failed

Self-test
---------

``make model-compare-selftest`` lowers the setup of ``scan_in[1]`` and the
delays of ``scan_out[7]`` by 50 ps in a copy of the slow shift views, and
must see both fail for setup and no hold check fail::

    FAIL shift slow drawn scan inputs setup: model minus netlist at most +35 ps (scan_in[1]), at least -92 ps (scan_in[6]), 7 ports
    FAIL shift slow filled scan inputs setup: model minus netlist at most +29 ps (scan_in[1]), at least -64 ps (scan_in[3]), 7 ports
    FAIL shift slow filled register_scan outputs setup: model minus netlist at most +50 ps (scan_out[7]), at least +50 ps (scan_out[7]), 1 ports
    ok   model comparison fails on slow shift views 50 ps optimistic at scan_in[1] setup and scan_out[7] delay

The functional cases of the self-test passed as before, and so did ``make
handoff-selftest``. ``make handoff-package`` wrote a manifest that lists the
twelve views with their mode.

Run and cost
------------

Run in the worktree with the build folder a copy of the released build,
with ``-o`` on the final DEF, GDS and netlist so that nothing of the layout
was redone: the six views (``make -j 4``, one thread each), ``make
handoff``, ``make model-compare``, ``make model-compare-selftest`` and
``make handoff-selftest``, in that order.

.. list-table::
   :header-rows: 1

   * - Step
     - Functional views only (V2)
     - Both modes
   * - Liberty views
     - 444 s, three sessions side by side
     - 897 s, six sessions at four at a time
   * - Read-back in ``make handoff``
     - 132 s
     - 185 s
   * - ``make model-compare``
     - 111 s, six sessions at a time
     - 450 s, four at a time
   * - ``make model-compare-selftest``
     - 254 s
     - 483 s

Within the sign-off target's ``make -j 3`` the views alone take one more
round of about seven and a half minutes. The whole of ``make handoff`` was
not timed in that setting.

After the change for other databases (commit ``95effd9``), ``make handoff``,
``make handoff-selftest``, ``make handoff-package``, ``make model-compare``
and ``make model-compare-selftest`` passed again on the frozen database,
with the new chain, DEF and revision checks failing on their damaged
inputs.

The set from another database
-----------------------------

The hand-off targets now take their database from make variables, so that
the set of ECO 1 can be built from ``build/eco1/final`` with
``HANDOFF_SOURCE=eco1`` (Savory-EDC layout flow, Hand-off from another
database). Before the ECO's database existed, we copied the frozen
``build/flow/final`` with its chain file to ``build/frozen_copy/final`` and
built the whole set from there with::

    make HANDOFF_SOURCE=frozen_copy HANDOFF_SIGNOFF=build/signoff/savory_edc HANDOFF_RTL=rtl HANDOFF_REVISION=0x01 ...

Every file of ``build/frozen_copy/handoff`` is byte-identical to the frozen
set's, except the six SPEFs, which differ in their ``*DATE`` line alone, the
grid description, which names the commit, and the read-back report, which
names its folder.

The read-back passed (301 checks), the physical netlist check passed with
every one of the 366,227 DEF components in the netlist, the model
comparison passed with a report equal to the frozen set's line for line,
and ``make handoff-selftest`` passed on the copy. The manifest reads::

    source database /work/wt/handoff/build/frozen_copy/final/savory_edc.def (sha256 4752563e7d8a), revision 0x01 (the last byte of ID_VALUE in rtl/control_regs.sv, as given)
    LEF byte-identical to the frozen database's LEF (/work/wt/handoff/build/flow/handoff/savory_edc.lef, sha256 c949135e2df3): yes
    sign-off run build/signoff/savory_edc, which judged this GDS and the DEF of the grid description

The copy was given the frozen database's sign-off run, which judged the
same DEF and GDS, and its IR maps were drawn from that run again (worst
2.969 mV on VDD and 3.475 mV on VSS, as in R2). At four threads the whole
set took 41 minutes from the copy: 3.4 for the SPEFs and the fill copy,
15.7 for the twelve views, 8 for the rest of ``make handoff``, 8 for the
model comparison and 1.5 for the IR report and the manifest.

Open and unchecked
------------------

- The shift views are near copies of the functional views, because nothing
  in them depends on the period, the budgets or the held test inputs. A
  change of the test logic that acts through case analysis would show up
  in them, but none has been made to try it.
- As in V2, the views' shape for drivers other than the constraints' was not
  compared with the netlist, and the filled SPEFs are not read back.
- No sign-off run was made on these views.
- The ECO's database did not exist yet, so the set of revision 0x02 was not
  built. Its chain file is taken from ``build/eco1/layout/scan_chains.txt``
  unless ``HANDOFF_CHAINS`` names another, and the default name of its
  sign-off run, ``build/signoff/savory_edc_eco1``, is an assumption. The
  copy had its chain file in ``build/frozen_copy/final`` when the set was
  built, and was checked again from ``build/frozen_copy/layout`` once the
  default moved there.
- The spare cells of the ECO were not seen by the chain check or the
  physical netlist check, since the copy has none.
