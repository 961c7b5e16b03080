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
* That first run was stopped once these failures were seen, before DRC and
  the faults had run.
* The recorded run (``signoff run signoff/pinega_hec_eco.toml --record``)
  failed only on one of its own fault entries, whose clean copy had no kit
  source for its command to read. The kit fault is now a patch that names a
  cell the kit does not have, and the faults passed on their own (7 of 7)::

      ERROR faults       5 of 6 items passed, 49 s
              error kit_missing_cell: the command fails without the fault
      PASS  faults       7 of 7 items passed, 65 s

Sign-off on the updated kit
---------------------------

Each corner of the ECO's configuration takes its Liberty and extraction
rules from the kit copy, and the run says so (review row R7)::

    note: slow_1p08V_125C takes the project's own build/kit_update/lib/sg13g2_stdcell_slow_1p08V_125C.lib, build/kit_update/IHP_rcx_patterns.rules as given
    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  frozen       4 of 4 items passed, 124 s
    PASS  slack        39 of 39 items passed, 169 s
    PASS  drc          3 of 3 items passed, 1349 s

The kit copy keeps the installed rules' file name, since sign-off applies
its 1.12 and 0.88 spread of the slow and fast corners only to that name.

Before and after
----------------

Slack is in func at slow / typical / fast, in ns. The frozen design on the
installed kit and the ECO are sign-off figures (the frozen design's run on
this session's rebuild and the ECO's recorded run). The frozen design on
the updated kit is OpenROAD's timing of ``make eco-measure``, which read
the original layout within 15 ps of sign-off on the installed rules.

==================== ========================= ========================= =========================
figure               frozen, installed kit     frozen, updated kit       ECO, updated kit
==================== ========================= ========================= =========================
setup                +0.382 / +1.387 / +1.909  +0.203 / +1.332 / +1.883  +0.366 / +1.374 / +1.899
hold                 +0.171 / +0.089 / +0.035  +0.208 / +0.108 / +0.039  +0.196 / +0.109 / +0.038
withdrawn cells      (none withdrawn)          6,377                     0
placed cells         32,378                    32,378                    32,384
kept cells moved     \-                        \-                        0 of 26,001 (0.00%)
cells swapped        \-                        \-                        6,377, of them 2,070 moved
cells added          \-                        \-                        2 buffers, 4 antenna diodes
nets rerouted        \-                        \-                        9,180 (sign-off), 9,667 wires destroyed
DRC, router markers  0, 0                      \-                        0, 0
power, workload      60.1 mW                   \-                        60.8 mW
IR drop              0.103%                    \-                        0.101%
==================== ========================= ========================= =========================

Not checked
-----------

The frozen design on the updated kit was timed by OpenROAD only, not by
the sign-off command, which can't read its withdrawn cells. The swap from
the frozen database to the swap stage is held by the project's own
``scripts/check_swap.py``, not by the sign-off command's frozen check.

Release 1.1: hold in every mode
-------------------------------

Release 1.0's repair stage read the function mode's constraints alone.
Release 1.1 adds the capture mode and repairs hold in shift and capture
too. One OpenROAD session holds one mode's constraints: an attempt with one
scene for each mode and corner (``define_scene``, ``read_sdc -mode``) timed
only the last mode read and carried the function mode's bounds into it
(``scan_out[5]`` required at -11.57 ns in capture). The stage therefore runs
three sessions, each on the database of the one before. The function mode's
session is release 1.0's repair. The shift and capture sessions repair hold
only, with every cell locked that the session did not add or resize, so the
swapped cells do not move again::

    [INFO FLW-0910] func: 26001 cells locked, 6379 new, resized or swapped cells to legalize
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-0910] shift: 32380 cells locked, 3 new, resized or swapped cells to legalize
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0910] capture: 32383 cells locked, 0 new, resized or swapped cells to legalize

The three shift buffers lie on scan paths, one of them at ``scan_in[4]``,
where hold was met but under the repair's 0.05 ns margin. Routing added seven
antenna diodes. ``make eco-check`` still finds no withdrawn cell, the
macros, pins and outline unchanged, and none of the 26,001 kept standard
cells moved. Release 1.0 counted the six macros among the kept cells
(26,007); they are now held by the macro check alone, so the figure counts
standard cells.

Sign-off of the ECO in all three modes, slack in ns at slow / typical /
fast, from the sign-off run of ``make signoff`` on commit a339c6d:

============== ========================= =========================
mode, check    release 1.0               release 1.1
============== ========================= =========================
func setup     +0.366 / +1.374 / +1.899  +0.369 / +1.375 / +1.900
func hold      +0.196 / +0.109 / +0.038  +0.209 / +0.113 / +0.050
shift hold     met, not repaired         +0.210 / +0.113 / +0.050
capture setup  no mode                   +4.377 / +6.122 / +7.105
capture hold   no mode                   +0.209 / +0.113 / +0.050
cells added    2 buffers, 4 diodes       5 buffers, 7 diodes
nets rerouted  9,180                     9,221
placed cells   32,384                    32,390
============== ========================= =========================

Release 1.4: the rebuilt frozen design
--------------------------------------

The core-reset mend of release 1.4 (Core reset run record) rebuilt the
frozen design from synthesis, and ``make eco`` ran unchanged on its routed
database. The ECO's own timing of that database, with sign-off's scaled
extraction at the slow corner, gave +0.198 ns of func setup on the installed
kit and +0.067 ns with the updated rules. The release 1.0 layout had
+0.382 ns and +0.203 ns, so the rebuilt design starts with less margin, and
the updated rules still cost it about 0.13 ns.

The swap stage replaced 3,821 ``sg13g2_buf_1`` and 2,650 ``sg13g2_inv_1``
(6,471 cells, of which 2,037 moved in legalization). The repair added two
buffers for slew and three hold buffers in func, and shift and capture
needed none. The measured results held (``make eco-check``)::

    SWAP PASS 116602 instances, 6471 swapped by the table, nothing else changed
    ok    moved cells: 26090 kept standard cells, 0 moved, 0 removed, 0.00% (limit 5.00%)
    ECO PASS

Sign-off of the ECO, slack in ns at slow / typical / fast, from the sign-off
run of ``make signoff`` on commit 0c55f7e (Release run record, Release 1.4):

============== ========================= =========================
mode, check    release 1.1               release 1.4
============== ========================= =========================
func setup     +0.369 / +1.375 / +1.900  +0.136 / +1.213 / +1.827
func hold      +0.209 / +0.113 / +0.050  +0.150 / +0.083 / +0.044
shift hold     +0.210 / +0.113 / +0.050  +0.150 / +0.083 / +0.044
capture setup  +4.377 / +6.122 / +7.105  +4.521 / +6.187 / +7.122
capture hold   +0.209 / +0.113 / +0.050  +0.150 / +0.083 / +0.044
cells added    5 buffers, 7 diodes       5 buffers, 5 diodes
nets rerouted  9,221                     9,719
placed cells   32,390                    32,571
============== ========================= =========================
