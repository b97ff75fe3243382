K1: ECO 1 on the released routed layout
=======================================

Revision 0x02 adds NOSEG_COUNT and a fifth event bit to the control
registers and changes the fail event (specification, "Revision 0x02 (ECO
1)"). This run puts that change into the routed database of release 1.1
(routed DEF ``4752563e7d8a``) with ``make eco-layout``, without placing or
routing the rest of the block again.

Prediction
----------

Written before the first full run of ``make eco-layout``, from the two
synthesized netlists and the spare plan. A trial of the edit and route steps
in a scratch folder came before it; its figures are not used below, except
where said.

The comparison of the patched synthesis with the released one (stage
``registers.tsv``, see "Changed registers") gives 33 new registers and 33
whose data input changed. Their cones in the new netlist hold 489 gates,
and 364 nets lead into them from registers and ports. In the released
netlist, 285 gates feed only the 33 changed data inputs, so the sweep
should remove those and the 8 tie cells without load.

.. list-table::
   :header-rows: 1

   * - Cells added
     - Count
   * - new registers (NOSEG_COUNT, ``event_seen[4]``)
     - 33
   * - cone gates
     - 489
   * - scan enable buffers for the new flops (eight loads each at most)
     - 5
   * - spare cells, 47 clusters of 9 (1% of 42,160 logic cells)
     - 423
   * - tie cells of the spares, 3 a cluster for 20 inputs
     - 141
   * - total
     - 1,091

Cells removed: 285 gates and 8 tie cells, 293 in all. Fill cells do not
count. Nets whose pins change: 489 cone nets and 33 register outputs, about
353 existing nets that gain or lose a load (331 leaf nets, and 22 more
around the removed logic), up to 30 clock leaves and reset nets, 10 scan
enable nets, one scan net and 141 spare tie nets, about 1,060 in all. The
router also moves wires of nets next to the new ones, which the sky130 notes
of the sign-off command report and the trial showed for about 500 nets. The
goals are therefore bounds of 1,150 cells added, 320 removed and 2,000 nets
rerouted.
