Compact derivative
==================

``pinega_hec_compact`` was built by ``make compact-gds`` and ``make
compact-eco`` with the settings of ``flow/pinega_hec_compact.tcl``, on the
updated kit copy of ``make kit-update``, at 8 threads a stage. The
development runs below come from the working tree ahead of commit de43150,
whose flow and ECO scripts they used, and the release figures from the
``make signoff`` run of runs/release.rst. Slack is at the slow corner in
function mode and hold at the fast corner, unless a row says otherwise.

Placement and global route
--------------------------

The floorplan gave exactly 1980.00 x 990.00 um and a core of 1944.48 x
952.56 um with 937,205 um2 of rows. The scan netlist's 509,284 um2 of cells
and the macros fill 68.64% of the core. The trial global route of the
placement, run by the placement stage before anything else, had no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          103613         56436           54.47%             0 /  0 /  0
    Metal3          185532         92332           49.77%             0 /  0 /  0
    Metal4          256571         30564           11.91%             0 /  0 /  0
    Metal5          327468         28143            8.59%             0 /  0 /  0

The congestion map of that route is ``doc/images/compact_congestion.png``.
Its hottest spots are inside the band's logic and in the register port's
column of pins in the wide south gap. None overflows, so the clock tree was
started on this placement without a change.

========================== ========== ========== ========== ========== ============
stage                      setup (ns) hold (ns)  overflow   cells      area
========================== ========== ========== ========== ========== ============
placement                  +0.636     -0.613     0          29,859     69% of core
clock tree                 +0.229     +0.049     \-         \-         72%
global route, repaired     +0.019     +0.050     0          \-         72%
========================== ========== ========== ========== ========== ============

Hold at placement is before the tree and its repair. The released design
read +0.155, +0.114 and +0.003 ns of setup at the same three points on the
installed kit (runs/reset_review.rst), so the updated kit and the smaller
band cost no setup before routing. The global route
after repair used 55.8% of Metal2, 51.9% of Metal3, 14.1% of Metal4 and
10.2% of Metal5.

Clock tree and SRAM clock offsets
---------------------------------

The register tree and the SRAM branches were built by the released script
with its settings. Each SRAM clock pin hangs on a branch that clocks it
early by its target offset, within 0.08 ns or after up to six tries. The
buffer macros' B ports took six tries and stayed about 0.2 ns short of their
1.0 ns target, as in the released design, where all four buffer pins needed
six tries. The fanout split added 16 buffers.

===================================== ========== ========== ========== =====
pin                                   target     arrival    offset     tries
===================================== ========== ========== ========== =====
u_buffer.u_ram_high.u_macro/A_CLK     1.200      1.235      0.965      1
u_buffer.u_ram_high.u_macro/B_CLK     1.094      1.238      0.856      6
u_buffer.u_ram_low.u_macro/A_CLK      1.228      1.273      0.955      1
u_buffer.u_ram_low.u_macro/B_CLK      1.096      1.276      0.819      6
u_lane0.u_stats.u_ram.u_macro/A_CLK   1.250      1.242      1.008      1
u_lane0.u_stats.u_ram.u_macro/B_CLK   1.248      1.258      0.989      1
u_lane0.u_walker.u_ram.u_macro/A_CLK  2.061      2.046      0.315      1
u_lane1.u_stats.u_ram.u_macro/A_CLK   1.199      1.269      0.930      1
u_lane1.u_stats.u_ram.u_macro/B_CLK   1.231      1.286      0.945      1
u_lane1.u_walker.u_ram.u_macro/A_CLK  1.986      1.979      0.307      1
===================================== ========== ========== ========== =====

Hold is met by these offsets and by buffers of drive 2 or more. The updated
Liberty has neither delay cells nor drive-1 buffers, and the configuration
names them dont_use as well.

Routing
-------

Detailed routing ended with no violation after the first pass, and the
extracted repair found no setup violation and three hold endpoints, which
took 17 nets back to the router. The route stage took 1,321 s.

========================== ========== ========== ==========
point                      setup (ns) hold (ns)  DRC
========================== ========== ========== ==========
first detailed route       +0.442     +0.039     0
after the extracted repair +0.442     +0.054     0
========================== ========== ========== ==========

The final database holds 31,806 placed cells and 568,272 um2 of standard
cells, 60.6% of the rows.

Closure
-------

The first sign-off run on the flow's final database passed every slack item
in the three modes and corners, and failed the electrical check on four
SRAM address pins at the slow corner::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst u_buffer.u_ram_high.u_macro/A_ADDR[7]
        0.7847 ns (at most 0.5952), u_buffer.u_ram_low.u_macro/A_ADDR[7] 0.7793 ns (at most 0.5952)

Both buffer macros take the same address, one from the north row and one
from the south, so one sg13g2_buf_2 drove 0.17 pF across the whole band. The
flow's repairs read the extraction unscaled at both corners, while sign-off
scales the slow corner's capacitance by 1.12, so the flow saw these pins
just under their limit. This is the class of the remaining misses, and the
closure ECO (``eco/closure.mk``) takes it: the kit update's repair, route
and finishing scripts on the routed database, timed at three corners with
the capacitance scaled as sign-off scales it, in the three modes.

The first closure ECO repaired the two nets that it saw and inserted two
buffers. The new nets were only estimated until they were routed, and the
worst pin then read 0.74 ns, still over. The second aims electrical repair
30% below each slew limit, which put 13 buffers on 9 nets and routed 22 nets
again. The worst slew at a macro pin is then 0.40 ns against 0.60.

============================ ========== ========== ========== ==============
closure ECO                  setup (ns) hold (ns)  worst slew buffers, nets
============================ ========== ========== ========== ==============
flow's final, updated rules  +0.342     +0.050     0.78 ns    \-
first, no margin             +0.342     +0.050     0.74 ns    2, 4
second, 30% slew margin      +0.342     +0.050     0.40 ns    13, 22
============================ ========== ========== ========== ==============

These are the ECO's own timing at the slow and fast corners on the updated
rules, scaled as sign-off scales them. The typical corner read +1.327 ns of
setup and +0.091 ns of hold. The ECO's finished layout holds 31,820 placed
cells.

Checks
------

The floorplan check read its targets from the derivative's configuration
and passed (die exactly 1980.00 x 990.00 um, 68.64% against 69%, the lane 1
code table 60 um east of the lane 1 statistics macro, halos of 40 and 20 um,
the pin windows). With a scratch configuration that states a die of
1,980 x 1,000 um, run through floorplan and placement, it failed::

    FAIL  die 1980.00 x 1000.00 um is exactly 1980.00 x 990.00 um, long side east-west

The kit check passed through the closure ECO. A scratch copy of the
configuration pointed at the installed kit, run through placement, failed
it in 15 items, among them::

    KIT FAIL synth liberty /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib is outside /var/cache/pinega_hec/build/kit_update
    KIT FAIL place layer_rc /opt/orfs/flow/platforms/ihp-sg13g2/setRC.tcl is outside /var/cache/pinega_hec/build/kit_update
    KIT FAIL build/helper_checks/installed/5_place.odb holds 86 kit masters, among them the withdrawn sg13g2_buf_1 sg13g2_dlygate4sd1_1 ...

``tests/faults/compact_installed_kit.sh`` repeats that through the
floorplan in about 45 s, as a fault of the derivative's sign-off
configuration.

Sign-off
--------

The second sign-off run, on the closure ECO's layout, failed only its two
kit faults, whose commands could not pass without the fault in the
sign-off command's copy of the project (one planted the fault itself, the
other read stage databases over 1 MB that the copy leaves out), and the
record, which had no row for the derivative yet. The faults are now planted
by a patch and a build step, and the withdrawn buffer is looked for in the
finished layout alone. The run with ``--record`` then passed and wrote the
derivative's 17 figures to runs/signoff.csv::

    SIGNOFF PASS pinega_hec_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

======================== ============================= =============================
figure                   ``pinega_hec``, release 1.2   ``pinega_hec_compact``
======================== ============================= =============================
die                      1959.72 x 1306.48 um          1980.00 x 990.00 um
placed cells             32,378                        31,820
utilization, routed      54.2%                         71.8%
wire length              1,818,660 um                  1,643,884 um
setup, func              +0.382 / +1.387 / +1.909 ns   +0.412 / +1.370 / +1.902 ns
hold, func               +0.171 / +0.089 / +0.035 ns   +0.142 / +0.073 / +0.029 ns
port skew                162 ps                        186 ps
static IR drop           0.103% (1.24 mV)              0.184% (2.21 mV)
======================== ============================= =============================

Slack is given at the slow, typical and fast corners. Power on the
sustained workload, by group, beside the released design and its ECO:

================ ============== ================== ======================
group            ``pinega_hec`` ``pinega_hec_eco`` ``pinega_hec_compact``
================ ============== ================== ======================
clock            17.4 mW        17.6 mW            16.7 mW
macros           23.6 mW        23.6 mW            23.6 mW
sequential       14.9 mW        15.0 mW            15.0 mW
combinational    4.2 mW         4.6 mW             4.5 mW
total            60.1 mW        60.8 mW            59.8 mW
================ ============== ================== ======================

The clock group is 0.7 mW under the frozen design's and the combinational
group 0.3 mW over it. The static drop is higher than the released design's,
with 14 and 15 TopMetal2 straps on the two rails instead of 19, and stays far
under the 3% limit.
