Floorplan
=========

``pinega_hec`` is hardened as one flat level. The six SRAMs stand in two rows
along the north and south core edges, and every macro has its pins on the edge
that faces the middle band between the rows. Each lane's logic runs west to
east in its half of that band, from the residual pins on the west edge past
its statistics and code table macros to the packet assembler, which sits
between the two buffer macros next to the packet pins on the east edge.

The flow derives every size below from the scan-inserted netlist, so the
figures change with the RTL. Those given here are from the current netlist.

Outline
-------

The core is sized so that the standard cells of the scan-inserted netlist
(after the buffers from synthesis are removed and one tie cell is given to
each tied pin) and the six macros fill 52% of it. The die is held at exactly
3:2 with the long side east-west. The core corner is the first site and row
at or beyond 17.5 um from the die corner, which is (17.76, 18.90) um. The core
then takes whole rows and sites, so the right and top margins lie between
17.5 and 17.98 um. The power ring needs 16.5 um outside the core (an offset
of 4.5 um and two 5 um rings 2 um apart), so every margin holds it.

With the cell area ``C``, the macro area ``M``, the margins ``mx`` and ``my``
on both sides of each axis together (35.26 and 36.40 um) and the die height
``h``, the die height solves ``(1.5 h - mx)(h - my) = (C + M) / 0.52``, and is
then rounded up to whole rows.

============================== ==================
figure                         value
============================== ==================
standard cells ``C``           506,083 um2
macros ``M``                   762,040 um2
core                           1924.32 x 1270.08 um
die                            1959.72 x 1306.48 um
utilization at the start       51.9%
============================== ==================

Macros
------

Each macro is found by its instance path and placed against the core edges,
on the site grid in x and the row grid in y. The north row keeps orientation
R0 and the south row is mirrored (MX), so that the pins of both rows face the
middle band.

================================ ================================= ============= ===========
instance                         master                            place         orientation
================================ ================================= ============= ===========
u_lane0.u_stats.u_ram.u_macro    RM_IHPSG13_2P_512x32_c2_bm_bist   north-west    R0
u_lane0.u_walker.u_ram.u_macro   RM_IHPSG13_1P_512x32_c2_bm_bist   north centre  R0
u_buffer.u_ram_high.u_macro      RM_IHPSG13_2P_512x32_c2_bm_bist   north-east    R0
u_lane1.u_stats.u_ram.u_macro    RM_IHPSG13_2P_512x32_c2_bm_bist   south-west    MX
u_lane1.u_walker.u_ram.u_macro   RM_IHPSG13_1P_512x32_c2_bm_bist   south centre  MX
u_buffer.u_ram_low.u_macro       RM_IHPSG13_2P_512x32_c2_bm_bist   south-east    MX
================================ ================================= ============= ===========

Every macro has a 40 um halo, and the rows under each macro and its halo are
removed. Two 2P macros and one 1P macro take 1787.62 um of each edge, which
leaves gaps of 68.1 and 68.2 um between neighbours (and 0.4 um at the east
core edge), so the halos of neighbouring macros already cover them. Every gap
whose free width between halos is under 60 um also carries a soft placement
blockage, because logic placed in such a channel jams the routing at its
mouth. The middle band is 827.3 um tall between the macro rows and 747.3 um
between their halos.

Pins
----

Signal pins are placed by group on Metal2 (north and south edges) and Metal3
(east and west edges), at least two tracks apart. Windows between macros are
widened about their centre when the gap is too short for the group.

============================ ======= ===============================================
group                        edge    window
============================ ======= ===============================================
res0_*                       west    upper half of the middle band
clk, rst_n                   west    30 um about the centre of the middle band
res1_*                       west    lower half of the middle band
pkt_*                        east    centred, half the middle band tall
reg_*, reg_clk, reg_rst_n    south   between the lane 1 code table and the low buffer
scan_*, test_mode            south   between the lane 1 statistics and code table
============================ ======= ===============================================

Layers and tracks
-----------------

Signals route on Metal2 to Metal5, with Metal1 for cell pins, and TopMetal1
and TopMetal2 carry power only. The kit's own tracks miss the cell grid, so
Metal1 to Metal5 get tracks at 0.48 um in x and 0.42 um in y, offset to the
first row's origin.

Power grid
----------

============= ============ ======== =========== ==================================
layer         direction    width    pitch       use
============= ============ ======== =========== ==================================
Metal1        horizontal   0.44 um  row         rails on the cell rows
TopMetal1     vertical     2.2 um   75.6 um     core straps, ring
TopMetal2     horizontal   2.2 um   75.6 um     core straps, ring, block supply pins
Metal5        horizontal   2.0 um   20 um       over each macro
============= ============ ======== =========== ==================================

The ring is 5 um wide on TopMetal1 and TopMetal2 with 2 um spacing, 4.5 um
outside the core. The macros' supply pins (VDD!, VDDARRAY! and VSS!) run
upright on Metal4, and the core grid does not reach them. Each macro
therefore gets its own grid of Metal5 straps across those pins, joined down to
Metal4 and up to TopMetal1. VDD! and VDDARRAY! both join VDD. The block's
supply pins are the TopMetal2 straps. The power grid stage stops when a
supply pin of a macro is left off the grid, and the placement stage repeats
the check once every cell is placed.

Clocks
------

``clk`` enters at the centre of the west edge, so the core clock tree starts
in the middle of the band that holds both lanes. ``reg_clk`` enters on the
south edge beside the register port, whose logic is small and stays near its
pins. Clock gates are sg13g2_slgcp_1 cells with their test enable on
``scan_en``.

The register tree is built with clusters of at most eight sinks within
60 um, a buffer at least every 200 um, sg13g2_buf_4, buf_8 and buf_16, and an
sg13g2_buf_16 at the root. The tree builder lets the first buffer of a small
tree drive 16 branches, so every clock net with more than eight loads is
then split by place under new buffers. The kit's fanout limit of 8 therefore
holds on every clock net.

The SRAM clock pins are taken off the clock net while the tree is built.
Each is then hung from a tap of the ungated core tree by a chain of
sg13g2_buf_8, one for every 300 um, so that it is clocked earlier than the
registers that launch into its port. The early clock meets the macros' input
hold (1.03 ns on data and mask, 0.85 ns on address at the slow corner) by
skew, and adds the same time to the read-data paths. The tap is chosen by
estimated arrival, the branch is measured, and the best of up to six tries is
kept. A branch within 0.08 ns of its target ends the search.

The offset of each port is limited by the setup slack of the paths into it.
The code table address closes the one-cycle table walk, so the code tables
take 0.3 ns and their remaining short paths (the table write data from the
register port) take hold buffers. Every other port takes 1.0 ns.

================================ =========== ======================
port                             pins        offset, slow corner
================================ =========== ======================
buffer macros, both ports        A_CLK B_CLK 1.0 ns
statistics macros, both ports    A_CLK B_CLK 1.0 ns
code tables                      A_CLK       0.3 ns
================================ =========== ======================

The offsets are set on the estimated parasitics of the placed design, so
the routed offsets differ by some tenths of a nanosecond. ``make
clock-report`` gives them from the extracted layout at each corner, with
the insertion delay and skew of each clock and the registers on port paths
against their clock's mean. At the fast corner the branches give a little
under half their slow-corner offsets.

Port budgets count from the mean arrival of the registers, which leaves out the
clock gates and the macros, and the registers on port paths must stay within
500 ps of that mean (300 ps of the plan, widened by the rule for blocks with
macros). The 5% derate on the clock path costs about 50 ps for every
nanosecond of insertion delay that a path does not share.

Scan chains
-----------

Every flop is replaced by its scan twin before the power grid is built. After
global placement the chains are stitched by location: the core is cut into
28 vertical strips, the flops are ordered up one strip and down the next from
west to east, and the order is cut into seven chains on ``core_clk`` whose
lengths differ by at most one. Chain 7 holds the flops on ``reg_clk``. The
two stages of a synchronizer stay adjacent in their chain, so that no chain
ends on a first stage, and a chain cut that would fall between them takes
the next single flop in front of the pair. Each scan input and output has its
own port buffer.

Placement
---------

Global placement is timing-driven at a target density of 0.60, with one site
of padding on each side of every cell. Ports are buffered with sg13g2_buf_2
first. During placement and electrical repair ``scan_en`` and ``test_mode``
are left free, so that their nets get port buffers and fanout trees. The
timing reports are then taken with both held at 0.

Scan insertion gives every tied pin a tie cell of its own. After the
electrical repair the placement stage shares them: the loads of each tie
kind are taken in a serpentine through 20 um strips, and each run of at most
eight loads that lie within 60 um of the run's first load keeps one tie,
moved to their middle. This takes the 5,013 ties of the scan netlist to
about 1,100.

Routing
-------

Global routing uses Metal2 to Metal5 for signals and clocks, with resource
reductions of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5,
which keep the crowded lower layers easy for the detailed router. Antennas
are repaired with sg13g2_antennanp diodes after global routing, and again
after the detailed route for up to three rounds, with a ratio margin of
30%. The ECOs on the routed database add a diode beside each SRAM input and
each gate on an SRAM output (specification, Antenna diodes at the macros). Timing is repaired on global-route parasitics at both corners, and
detailed routing starts only with no overflow.

The routed design is extracted and repaired once more at both corners, for
slew, capacitance, setup and hold. Only the nets whose pins changed or
moved lose their wires and are routed again. Every extraction in the flow
is written to a SPEF file and read back once for each corner, because the
timer takes parasitics extracted in the session only in part.

Finishing
---------

The rows are filled with sg13g2_fill_8, fill_4, fill_2 and fill_1 after
detailed routing. Decap cells are not used, because their first-metal shapes
can break the spacing rules next to routed wires. The GDS is streamed by
KLayout from the DEF, the kit's standard-cell GDS and the SRAM GDS. Every
LEF is named by its full path, because a LEF path that counts from the DEF's
folder silently loses the vias.

Checks
------

``make ci-flow`` builds the design from synthesis through placement from a
clean build, runs the floorplan check and the early sign-off run. The flow
itself stops on a constraint that names nothing, on a macro off the grid,
outside the core or overlapping another, on a supply pin left off the grid,
and on any endpoint that ``check_setup`` finds unconstrained. The floorplan
check takes its targets from ``scripts/floorplan_targets.toml``, which gives
the figures of this page and of the Integration page for each design, with
their sections, and which the flow never reads. It holds the flow's settings,
with a derivative's configuration applied, to those targets, and then the
floorplan and placed databases. ``make check-floorplan-settings`` and
``make check-floorplan-settings-compact`` check the settings alone, without a
layout, and ``make ci`` runs both.
For this design the targets are:

* starting utilization within one point of 52%, in the settings and at the
  floorplan
* a die of 3:2 with the long side east-west, derived from the utilization,
  and the core margins above
* the macro places and orientations above, on the manufacturing grid, with
  40 um halos and soft blockages over the channels under 60 um
* the pin windows above
* signal routing, the pin layers and the signal pins within Metal1 to
  Metal5, and supply pins on TopMetal2
* eight chains from ``scan_in[n]`` to ``scan_out[n]``, seven on ``clk``
  within one flop of each other and chain 7 on ``reg_clk``, none ending on a
  synchronizer's first stage, and every scan flop on a chain

``make signoff`` removes the build, runs the flow to the GDS and then the
whole sign-off run, followed by the floorplan check, the four-state reset
run, the latency check and the scan shift simulation on the final database.
Every part runs, and the target fails if any of them failed.
``make clock-report`` gives, at the slow and fast corners of the final
database, the insertion delay and spread of each clock, the offset of each
SRAM clock pin against the registers that launch into its port, the
registers on port paths against their clock's mean, and the hold at the SRAM
inputs.

Hand-off views
--------------

``make views`` writes the views of the final database to ``build/views``:
the GDS, a LEF abstract, the final netlist, the SDC of each mode as the
timer reads it after the tree, a Liberty timing model for each mode and
corner, a SPEF for each corner and the chain description. Each model is
written in a session of its own, so that it has its own corner's
clock-to-output and its own mode's paths (Integration, Timing models). The extraction rules are nominal, so the SPEF of the slow and fast
corners has its capacitance scaled by 1.12 and 0.88, as the sign-off command
scales it.

Scan shift simulation
---------------------

``make scan-shift`` writes a flat netlist and the chain description of
``SCAN_DB`` (the placed database by default) and simulates the netlist in
Icarus with the kit's cell models and the behavioural models of the SRAMs,
on the tester timing of the Integration page. ``test_mode`` and ``scan_en``
are held at 1, ``rst_n`` and ``reg_rst_n`` are held high, and ``clk`` and
``reg_clk`` both run at 40 ns. All eight chains shift at once, each fed its
own stretch of a 32-bit maximal-length sequence. Chain length, polarity and
the value of every cell must match the description, and each reset pulsed
alone must clear exactly the cells listed for it. Otherwise the chain is
reported as broken, inverted, crossed with another chain, of the wrong
length or out of order, and the target fails.

The kit's flop models change Q at the clock edge itself. Behind a clock tree,
a flop whose clock passes through more buffers than its neighbour's then takes
the neighbour's new bit. The simulation therefore uses a copy of the models
with 0.1 ns on Q.

A copy of the routed database was changed in three ways: the scan inputs of
chains 2 and 3 were swapped, chain 4 was left open at its 301st flop, and an
inverter was placed ahead of ``scan_out[5]``. The description script refused
it (three chains ending on the wrong scan output, 297 flops on no chain).
Simulated against the routed database's own description, it failed on
exactly those four chains: 2 and 3 crossed, 4 broken, 5 inverted.

The compact derivative
----------------------

``pinega_hec_compact`` is the same netlist laid out for a second chip, whose
slot is 1,980 x 990 um. It is built by the same scripts with the settings of
``flow/pinega_hec_compact.tcl``, which ``make compact-STAGE`` applies, on the
updated kit copy from synthesis on. Its figures below come from the flow run
of release 1.3 (runs/compact.rst). The rebuild from the RTL of release 1.4
moved the start by 0.01 point and the routed cell area by 0.3%.

.. image:: images/compact_layout.png

Outline
~~~~~~~

The die is given, not derived. With the released core corner of (17.76,
18.90) um, the core takes the whole rows and sites inside the released
margins: 252 rows and 4,051 sites, or 1944.48 x 952.56 um. The right and top
margins are then 17.76 and 18.54 um, which still hold the 16.5 um of the
power ring. The scan-inserted netlist on the updated kit has 509,284 um2 of
standard cells, 1% more than on the installed kit because the withdrawn
drive-1 cells give way to larger ones, and with the 762,040 um2 of macros it
fills 68.6% of the core. The floorplan check holds the configuration's
figure and the start within one point of 69%.

============================== ==================== ====================
figure                         ``pinega_hec``       ``pinega_hec_compact``
============================== ==================== ====================
die                            1959.72 x 1306.48 um 1980.00 x 990.00 um
core                           1924.32 x 1270.08 um 1944.48 x 952.56 um
standard cells at the start    505,664 um2          509,284 um2
utilization at the start       51.9%                68.6%
middle band between the rows   827.3 um             509.8 um
halo on the band side          40 um                20 um
rows                           1,459,745 um2        937,205 um2
standard cells routed          562,958 um2          568,272 um2
fill of the rows, routed       38.6%                60.6%
============================== ==================== ====================

Macros and band
~~~~~~~~~~~~~~~

The macros keep their masters, orientations and order, which follow the data
flow of the released design. Each row takes 1787.62 um of the 1944.48 um core
width, which leaves 156.86 um for the two gaps of a row and the site grid at
the east edge. The north row keeps its centre macro at the core's centre
(gaps of 78.2 um). The south row carries the pins of the register port and the
test port in its gaps. The flow widens a window to two tracks a pin and four
pins more, which is 82.6 um for the 82 register pins and 21.1 um for the 18
test pins. The lane 1 code table therefore stands 60 um east of the lane 1
statistics macro, which leaves 96.5 um for the register port's gap and 60.0
um for the test pins'. Every gap in a row is narrower than two 40 um halos
and the 60 um channel limit, so each carries a soft placement blockage as in
the released design.

The north row's macros sit one row below the core's top edge, so the band is
509.8 um tall between the rows. The band is budgeted at its routed fill, not
its start, because the clock tree, the repairs and the port and hold buffers
add about 11% to the cells. With the released 40 um halos the band would keep
about 859,000 um2 of rows, which the routed cells would fill to 66%, and the
released placement density of 0.60 with a site of padding on each side could
not place even the starting netlist. The halo on the band side is therefore 20
um, which keeps 937,205 um2 of rows in all. The routed cells fill 60.6% of
them (38.6% in the released design). The halo beside a row's neighbours stays
at 40 um, since those gaps carry no cells anyway.

The placement density follows from the start. The 510,968 um2 of placed cells
fill 54.5% of the rows, and a site of padding on each side adds about 21%
for an average cell 4.5 um wide, which brings the padded fill to about 66%.
The placement density is therefore 0.70. The padding stays at one site,
because it keeps room for the repairs near their cells.

The power grid is the released one. The macros' own Metal5 straps (2.0 um at
a 20 um pitch) stay over the macros and leave Metal5 in the band to signals.
The core straps keep their 75.6 um pitch, and the static drop stays far
below the limit (runs/compact.rst).

Routing and the trial route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros' abstracts block Metal1 to Metal4 over their area, so the band carries the
east-west wiring of both lanes on Metal3 and Metal5. The released layer
adjustments stay. The trial global route of the placement, which runs
before any clock tree or detailed routing, has no overflow.

.. image:: images/compact_congestion.png

============ ========================== ==========================
layer        trial route of placement   global route after repair
============ ========================== ==========================
Metal2       54.5%                      55.8%
Metal3       49.8%                      51.9%
Metal4       11.9%                      14.1%
Metal5       8.6%                       10.2%
overflow     0                          0
============ ========================== ==========================

The map shows the hot spots of the band's logic, the register port's column of
pins in the wide south gap, and the pin edges west and east. ``make
compact-images`` writes the map and the layout picture.
