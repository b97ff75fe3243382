M1: mutation runs
=================

Runs: ``signoff run signoff/savory_edc.toml --only mutants`` at three points.

The first run could not start. With no mutant on, every data run of the
bench failed on the RTL as the mutation flow reads it: the edge points of
the virus image came out about 2.7 pixels apart instead of 4::

    ERROR phase 0 record 0 differs in x16 dev: expected x16=55 ... got x16=48 ...

Simulating each unit's netlist in place of its RTL narrowed it to the pixel
front end, whose packing word was written through a variable part-select
(``pack_word[8*column[1:0] +: 8] <= in_pixel``). The netlist written from
that construct packed the bytes wrongly, so the line buffers held wrong
pixels. The front end now writes each byte lane by comparison with a
constant index, and the unit's netlist then passed.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (at least 85%)
     - Control logic (at least 70%)
   * - first, after the front-end fix
     - 24 of 30 (80%)
     - 18 of 20
   * - with the near-45-degree case and the slow-host check
     - 25 of 30 (83%)
     - 18 of 20
   * - with the reset-bypass check
     - 26 of 30 (87%)
     - 18 of 20

Each survivor got a test where one could see it. A swapped leg order in the
lanes' vectoring changed the last bit only at (abs(n), o) = (26, 27) and
(364, 365) sixteenths, so the geometry run now holds a point at the first
of these. A register acknowledge that fell before the request is caught by
a host that keeps its request up for a few cycles. An inverted reset bypass
is caught by comparing register accesses cut by a core reset with
``test_mode`` low and high.

The four survivors left cannot be seen from the ports without a faulty
memory: the march's enable and its all-zeros check, the tolerance table's
read enable during load writes, and the wrapper's check-register enable,
which only changes when a register loads a value that is the same in a
simulation without delays. They are listed with the mutation results.
