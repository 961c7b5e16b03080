Kit update by ECO
=================

The late kit release withdraws ``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_1`` and
``sg13g2_inv_1`` and raises the wire capacitance of Metal1 to Metal5 by 10%.
It was applied by ``make kit-update`` to a copy of the kit and carried
through by ``make eco`` on the frozen routed database of commit 66049c0's
RTL (rebuilt by ``make gds`` on commit 8b20086, identical to the signed-off
build: 32,378 placed cells, the same sign-off figures).

What the release breaks
-----------------------

The frozen database was first timed unchanged with both sets of extraction
rules (``make eco-measure``, OpenROAD with the flow's SDC, each corner's
SPEF scaled as sign-off scales it). The release's Liberty has no model for
the withdrawn cells, so the installed Liberty times both runs; every other
cell is the same in both. The extra capacitance costs 0.194 ns of setup at
the slow corner and slightly helps hold::

    0_frozen_original  corner slow setup   core_clk   0.397
    0_frozen_updated   corner slow setup   core_clk   0.203
    0_frozen_updated   corner fast hold    core_clk   0.039

No slew, capacitance or fanout limit is broken. The frozen design holds
6,377 withdrawn cells, all drive-1 buffers and inverters. It holds no delay
cell, since the flow kept them dont_use from the start and built its hold
delays from buffers.

=============================  =======  ======
withdrawn cell                 frozen   ECO
=============================  =======  ======
``sg13g2_buf_1``               3,769    0
``sg13g2_inv_1``               2,608    0
``sg13g2_dlygate4sd1_1`` to    0        0
``sg13g2_dlygate4sd3_1``
=============================  =======  ======

The ECO
-------

The swap stage replaced each ``sg13g2_buf_1`` by ``sg13g2_buf_2`` and each
``sg13g2_inv_1`` by ``sg13g2_inv_2`` in place. Both are one site wider. The
repair stage then found no setup violation and three hold endpoints under
its 0.05 ns margin, and added one hold buffer and one repair buffer. With
the 26,001 unchanged cells locked, the legalizer moved 2,070 of the swapped
cells, by 0.48 um at the median and 15.2 um at most. No kept cell moved.
9,667 nets lost their wires and were routed again, and four antenna diodes
were added.

The stronger drivers more than pay for the extra capacitance: the slow
corner's setup slack is back at the frozen design's.

Failed attempts
---------------

* Extracting the swapped database gave a SPEF that OpenSTA could not read
  (``STA-1670 ... syntax error``): nets whose pins no longer met their wires
  came out with an empty connection section. The repair now reads the
  frozen layout's extraction with the updated rules, since the swapped cells
  keep their pin names.
* The first routing left one antenna violation after all three diode
  rounds, on ``scan_in[4]``. Repair had put the port's new hold buffer at
  its load, 450 um from the port, and each round rerouted the long Metal2
  wire onto its gate again::

      Net: scan_in[4]
        Pin:   hold15181/A (sg13g2_buf_2)
          Layer: Metal2
            Cumulative area ratio:  360.43
            Required ratio:  200.00 (Cumulative area) (VIOLATED)

  A hold buffer on an input port's net is now placed at the port, and the
  next routing was clean after the first diode round.
* ``make eco-check`` failed on the outline: the database read back from DEF
  had its core area taken from the rows (``17760, 253260, 1942080,
  1054620``). The finishing stage now copies the floorplan's core area.
* The first sign-off run of the ECO failed size, equivalence, gate
  simulation, frozen and LVS. The first four read the frozen netlist or
  database, whose withdrawn cells are in no Liberty of the updated kit::

      error run: these cells are in no Liberty file and no [[macro]]: sg13g2_buf_1, sg13g2_inv_1
      fail logic: 10691 changes: table_wdata[4] (removed), u_register_core.request_sync (removed), _22989_ (removed) ...

  The synthesized netlist is now given in the updated kit's cells (each
  withdrawn cell renamed to its replacement, which has the same function
  and pins), and the frozen comparison starts from the swap stage's
  database. ``scripts/check_swap.py`` holds that database to the frozen one:
  the same 116,102 instances, places and connections, and masters changed
  only by the replacement table. A copy with one kept ``sg13g2_nand2_1``
  resized fails it (``SWAP FAIL 1 differences``).
* LVS failed because the ECO's GDS had lost 442,544 shapes, the signal vias.
  KLayout took the kit copy's relative LEF paths from the DEF's folder and
  warned only (``Invalid via name: Via2_YX``). The paths are now absolute,
  and the stream stage fails on that warning. Streamed again with relative
  paths on purpose, the stage's check stopped on the warnings.
