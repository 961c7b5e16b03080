Integration
===========

``pinega_hec`` is a flat hard block in IHP SG13G2 with six SRAM macros
inside, 1959.72 x 1306.48 um. It is delivered as two view sets, one for each
kit. Its ports, registers and handshakes are specified in the Interface
page.

View sets
---------

=============== ============================ ================================
set             kit                          folder
=============== ============================ ================================
pinega_hec      IHP SG13G2 as installed      ``build/views/pinega_hec``
pinega_hec_eco  IHP SG13G2 with late release ``build/views/pinega_hec_eco``
=============== ============================ ================================

The frozen design ``pinega_hec`` is built and signed off on the kit as
installed. The late kit release withdraws ``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_1`` and
``sg13g2_inv_1``, and raises the wire capacitance of Metal1 to Metal5 by
10%, leaving the SRAM views as they are. ``make kit-update`` applies it
with ``eco/kit_update.py`` to a copy of the kit under ``build/kit_update``,
whose ``MANIFEST`` lists each change. The ECO ``pinega_hec_eco`` recloses
the frozen routed database on that copy. Its sign-off configuration holds
the logic, pins, pin order and outline to the frozen design, so both sets
have the same footprint. The frozen netlist still contains 3,769
``sg13g2_buf_1`` and 2,608 ``sg13g2_inv_1`` and was timed with the old
capacitance, so a chip built on the updated kit must take the ECO's set.

``make views`` writes each set from its routed database. File names start
with the set's name:

====================== ======================================================
view                   files
====================== ======================================================
GDS                    ``NAME.gds``
LEF abstract           ``NAME.lef``
netlist                ``NAME.v``, and ``NAME_supply.v`` with supply pins
Liberty timing model   ``NAME_CORNER.lib``, one for each corner
SPEF                   ``NAME_CORNER.spef``, one for each corner
SDC                    ``NAME_func.sdc``, ``NAME_shift.sdc``
====================== ======================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The kit has no SRAM views at -40 C, so the fast corner
takes their ``fast_1p32V_m55C`` views. The SPEF comes from the nominal
rules (the updated ones for the ECO), with the capacitance scaled by 1.12 at
the slow and 0.88 at the fast corner, as sign-off scales it. The SDC
references each port delay to a register at the mean clock arrival. ``make
views-check`` compares each SPEF with the sign-off extraction, the abstract
with the routed database and each timing model with the flat netlist. Chip
timing on the Liberty models remains an estimate until it is repeated flat.

Placement and pins
------------------

===== ======= ======================================= =====================================
edge  layer   pins                                    window
===== ======= ======================================= =====================================
west  Metal3  ``res0_*``                              upper half of the middle band
west  Metal3  ``clk``, ``rst_n``                      centre of the middle band
west  Metal3  ``res1_*``                              lower half of the middle band
east  Metal3  ``pkt_*``                               centre
south Metal2  ``reg_*``, ``reg_clk``, ``reg_rst_n``   between lane 1 code table and buffer
south Metal2  ``scan_*``, ``test_mode``               between lane 1 statistics and table
===== ======= ======================================= =====================================

The predictor should sit west of the block and the mass-memory controller
east, since the residual budget leaves about 3 ns inside the block. Signals
use Metal1 to Metal5, and chip wires on TopMetal1 and TopMetal2 over the
block must keep clear of its grid.

Supplies
--------

The supply pins ``VDD`` and ``VSS`` are 19 horizontal TopMetal2 straps each,
2.2 um wide and 75.6 um apart, across the whole width of the block. The SRAM
supplies (``VDD!``, ``VDDARRAY!`` and ``VSS!``) are joined to them inside.

====================== =========== ======== ======== ==================================
layer                  direction   width    pitch    use
====================== =========== ======== ======== ==================================
TopMetal2              horizontal  2.2 um   75.6 um  straps, the block's supply pins
TopMetal1              vertical    2.2 um   75.6 um  straps
TopMetal1, TopMetal2   ring        5 um              2 um apart, 4.5 um outside the core
Metal5                 horizontal  2.0 um   20 um    over each macro, to its Metal4 pins
Metal1                 horizontal  0.44 um  row      rails on the cell rows
====================== =========== ======== ======== ==================================

The specification limits the static IR drop to 3% on each rail. The
sign-off run of the frozen design measured 0.103% (1.24 mV) at the typical
corner on the sustained workload, fed on every TopMetal2 strap. The drops of
the levels add, so a chip that holds the same 3% from its pads to every cell
has 2.897% (34.8 mV at 1.2 V) left for its own grid on each rail, and must
feed every strap for the block's figure to hold. The ECO's sign-off run
measured 0.101% (1.21 mV) the same way.

Clocks
------

``clk`` carries core_clk (8.695 ns in func, 40 ns in shift) and ``reg_clk``
carries reg_clk (40 ns), asynchronous to it. ``reg_clk`` must stay slower
than ``clk``, because the register handshake relies on it.

The port budgets count from the mean clock arrival at the block's
registers, not from its clock pins. The chip's tree must therefore take
``clk`` and ``reg_clk`` as sinks with an insertion delay equal to the mean
register arrival below, so that its registers on the residual and packet
paths are clocked together with the block's port registers. Any difference
comes out of the outside budgets, and the 5% derate takes about 50 ps more
for each nanosecond of insertion delay that the two trees do not share.
The SRAM clock pins are clocked early to meet the macros' input hold by
skew, and are not the balancing target.

The mean register arrival below is the sign-off run's figure of each
design, with its extraction scaled as sign-off scales it. The spread and the
SRAM clock pins of the frozen design come from ``scripts/clock_report.tcl``
on the routed database, with the flow's nominal extraction at every corner.

======= ========================================= ============ ================
corner  insertion delay, ns                       pinega_hec   pinega_hec_eco
======= ========================================= ============ ================
slow    core_clk registers, mean                  1.909        1.946
slow    reg_clk registers, mean                   0.534        0.550
slow    core_clk registers, spread (nominal)      0.411
slow    SRAM clock pins, earliest-latest (nom.)   0.899-1.577
typ     core_clk registers, mean                  1.213        1.235
typ     reg_clk registers, mean                   0.336        0.345
typ     core_clk registers, spread (nominal)      0.259
typ     SRAM clock pins, earliest-latest (nom.)   0.585-1.030
fast    core_clk registers, mean                  0.821        0.833
fast    reg_clk registers, mean                   0.223        0.228
fast    core_clk registers, spread (nominal)      0.185
fast    SRAM clock pins, earliest-latest (nom.)   0.406-0.724
======= ========================================= ============ ================

The ECO's extra wire capacitance lengthens the tree by 37 ps at the slow
corner, so a chip on the updated kit balances to the ECO's column. At the
slow corner the code tables are clocked 0.35 ns and the other SRAM ports
0.78 to 1.01 ns ahead of the registers that launch into them, and the port
registers lie within 0.17 ns of the mean.

Timing models
-------------

Each corner's Liberty model is written in a session with only that corner
loaded and without the ports' driving cell, and ``make views-check`` reads it
in place of the block under the same port constraints. Port by port, the
model's setup and hold windows must match flat timing of the routed
netlist with its SPEF within 20 ps, plus half the slew at the clock pin,
since the model folds the clock tree into arcs taken from an ideal edge
there. On inputs the model may read later by a further 5% of the worst
path's data delay and capture clock latency, because it builds each input
check as one value without the 5% derate that sign-off applies. The earliest
and latest clock insertion must match within 20 ps plus half the clock-pin
slew. The model cannot state the mean arrival that the port budgets count
from, which the table above gives.

The largest differences were on input hold, where the model promised more
slack than flat timing: 0.205 ns at the slow corner (``res1_valid``),
0.116 ns at typical and 0.073 ns at fast for the frozen design, and 0.208,
0.118 and 0.078 ns for the ECO, all within the derate allowance.
A chip that times the block's inputs on the model should keep that much
hold margin at those ports, or time them flat.

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register port) are active low, asserted
asynchronously and released through two-flop synchronizers inside the
block, so their release needs no timing relation to the clocks. The
Interface page, Resets, gives the outcome at each phase of an access.

* At power-up both resets are held low while both clocks run, because the
  code tables' drivers take the core reset at clock edges. The bench holds
  them for four ``reg_clk`` cycles and releases them together, and either
  order is allowed. The code tables, CODER, BANDS, ACC_INIT and PACKET are
  then loaded before the first segment, since the tables power up random.
* ``rst_n`` alone stops and clears both lanes, the assembler and the
  configuration registers, and drops the open segments. ``res*_ready`` and
  ``pkt_valid`` stay low while it is asserted. The code tables are kept, so
  only the configuration is written again. An access that is open on the
  register port ends with ``reg_ack`` and ``reg_error`` at 1 once the core
  has left reset. The host repeats it if it still applies, because a
  configuration write is lost and a table write may have been done.
* ``reg_rst_n`` alone clears ``reg_ack``, ``reg_error`` and the handshake on
  the ``reg_clk`` side, and starts no access in the core. An access that the
  core has already started is completed without an acknowledge.
* ``test_mode`` at 1 makes every reset synchronizer pass its pin straight
  through, so both resets act directly on their flops, the table drivers
  included. The tester must hold both resets high while it shifts.

SRAM test pins
--------------

The statistics and buffer memories are RM_IHPSG13_2P_512x32_c2_bm_bist (2P)
and the code tables RM_IHPSG13_1P_512x32_c2_bm_bist (1P). Their wrappers tie
the test and delay pins, and no SRAM test pin is brought out. Only the code
tables can be written and read back, over the register port.

==================================== ====== ==================================================
pins                                 tie    meaning
==================================== ====== ==================================================
``*_BIST_EN``                        0      the functional inputs are used, not the BIST ones
other ``*_BIST_*`` inputs            0      BIST clock, enables, address, data and mask
``A_DLY``, ``B_DLY``                 1      internal timing setting, tied to 1 as the
                                            datasheet asks
``A_BM``                             all 1  every bit of a write is written
``B_WEN``, ``B_DIN``, ``B_BM`` (2P)  0      port B only reads
``A_REN`` (2P)                       0      port A only writes, and ``A_DOUT`` is left open
==================================== ====== ==================================================

Scan
----

Every flop is a scan flop, and clock gates are ``sg13g2_slgcp_1`` with
their test enable on ``scan_en``. No chain ends on a synchronizer's first
stage. The lengths below come from the placement log (FLW-0052) and can
change with each placement. The ECO keeps every register and chain.

======== ====================================== ========= =============
chains   ports                                  clock     flops
======== ====================================== ========= =============
0 to 6   ``scan_in[6:0]`` to ``scan_out[6:0]``  core_clk  597 in each
7        ``scan_in[7]`` to ``scan_out[7]``      reg_clk   89
======== ====================================== ========= =============

============ ======== ========= ===============================================
input        func     shift     effect of 1
============ ======== ========= ===============================================
scan_en      0        1         chains shift, clock gates pass the clock
test_mode    0        1         reset synchronizers pass their pins through
============ ======== ========= ===============================================

In shift both clocks run at 25 MHz from the tester, and in function both
test inputs must be tied to 0. Sign-off proves equivalence with them at 0
and the scan ports left out. ``make scan-shift`` shifts a pattern through
every chain of the placed or routed netlist. There is no capture-mode
constraint and no test pattern set. Shifting drives the code tables'
enables from chain data, so the tables are loaded again after a scan test.

Port budgets
------------

Every input is driven by ``sg13g2_buf_4`` and every output loaded with
10 fF. The delays lie outside the block, in ns as max / min, and count from
the block's mean register arrival of the clock named. The func budgets of
the residual, packet and register ports are the specification's limits.

===== ============================================ ===== ======== ========= =========
mode  ports                                        edge  clock    input     output
===== ============================================ ===== ======== ========= =========
func  ``res*_valid``, ``res*_index``,              west  core_clk 5.65 / 0
      ``res*_band``, ``res*_segment``,
      ``res*_end``
func  ``res*_ready``                               west  core_clk           5.65 / 0
func  ``pkt_ready``                                east  core_clk 3.9 / 0
func  ``pkt_valid``, ``pkt_data``, ``pkt_last``    east  core_clk           3.9 / 0
func  ``reg_req``, ``reg_write``, ``reg_addr``,    south reg_clk  20 / 0
      ``reg_wdata``
func  ``reg_ack``, ``reg_rdata``, ``reg_error``    south reg_clk            20 / 0
func  ``scan_in[6:0]``, ``scan_out[6:0]``          south core_clk 0         0
func  ``scan_in[7]``, ``scan_out[7]``              south reg_clk  0         0
shift ``res*``, ``pkt_*``, ``scan_*[6:0]``         all   core_clk 20 / 0    20 / 0
shift register port, ``scan_*[7]``                 south reg_clk  20 / 0    20 / 0
===== ============================================ ===== ======== ========= =========

In func the scan ports carry no data, and their paths are bounded by one
core period. ``rst_n`` and ``reg_rst_n`` are asynchronous and bounded by
8.695 ns to their synchronizers, with no hold check. ``scan_en`` and
``test_mode`` are set by case analysis in both modes.

Stream and ground decoding
--------------------------

The standard's own low-entropy code set needs 3,428 table words and 20,614
bits of output codewords, and each lane's code table is a 512 x 32 SRAM, so
the block cannot produce the standard's low-entropy bitstream (Design
review, row R1, and the Pinega-HEC specification, Capacity against the
standard's code set). The walker follows whatever set is loaded in the format of the
specification, Low-entropy code tables, and the tests use the project's own
set with the standard's input symbol limits and thresholds. A ground decoder
needs, for each segment:

* the code set loaded into its lane (segments 0 and 1 on lane 0, 2 and 3
  on lane 1), and the CODER, BANDS and ACC_INIT that the segment opened
  with. The mass-memory controller adds the image header.
* the samples in BIP order, each segment an independent image.
* the closing of the segment, which it reads first because it decodes from
  the end. After the last sample come the flush word of the active prefix
  of each code from 0 to 15, then the final accumulator of each band from
  0 to ``Nz-1`` in ``2 + D + γ*`` bits, most significant bit first, then a
  single 1 and zeros to the end of the word.
* the segment's packets in order. Each packet is a header word and 1 to
  128 payload words, with ``pkt_last`` on its last word. The header gives
  8'hA5, the segment, an end-of-image flag, the payload length and a
  sequence number within the image (the specification, Packets). Packets of
  different segments may interleave. The segment's stream starts at bit 63
  of its first payload word.
