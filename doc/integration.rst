Integration
===========

``pinega_hec`` is a flat hard block in IHP SG13G2 with six SRAM macros
inside, 1959.72 x 1306.48 um. It is delivered as two view sets, one for each
kit, and as a compact derivative of 1980.00 x 990.00 um for a second chip on
the updated kit. Its ports, registers and handshakes are specified in the
Interface page, and all three share them.

View sets
---------

=================== ============================ ====================================
set                 kit                          folder
=================== ============================ ====================================
pinega_hec          IHP SG13G2 as installed      ``build/views/pinega_hec``
pinega_hec_eco      IHP SG13G2 with late release ``build/views/pinega_hec_eco``
pinega_hec_compact  IHP SG13G2 with late release ``build/views/pinega_hec_compact``
=================== ============================ ====================================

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
Liberty timing model   ``NAME_MODE_CORNER.lib``, one for each mode and corner
SPEF                   ``NAME_CORNER.spef``, one for each corner
SDC                    ``NAME_func.sdc``, ``NAME_shift.sdc``, ``NAME_capture.sdc``
chain description      ``NAME_chains.json``
====================== ======================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The kit has no SRAM views at -40 C, so the fast corner
takes their ``fast_1p32V_m55C`` views. The SPEF comes from the nominal
rules (the updated ones for the ECO), with the capacitance scaled by 1.12 at
the slow and 0.88 at the fast corner, as sign-off scales it. The SDC
references each port delay to a register at the mean clock arrival. ``make
views-check`` compares each SPEF with the sign-off extraction, the abstract
with the routed database, each timing model with the flat netlist and each
mode's SDC with the sign-off run. No chip-level run has read the views.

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
sign-off run of the frozen design measured 0.107% (1.29 mV) at the typical
corner on the sustained workload, fed on every TopMetal2 strap. The drops of
the levels add, so a chip that holds the same 3% from its pads to every cell
has 2.893% (34.7 mV at 1.2 V) left for its own grid on each rail, and must
feed every strap for the block's figure to hold. The ECO's sign-off run
measured 0.108% (1.30 mV) the same way.

Clocks
------

``clk`` carries core_clk (8.695 ns in func, 40 ns in shift and capture) and
``reg_clk`` carries reg_clk (40 ns), asynchronous to it. The register
handshake sets a lower limit on the period of ``reg_clk`` against that of
``clk`` (Interface, Register port).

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
on the closure ECO's database, with the flow's nominal extraction at every
corner.

======= ========================================= ============ ================
corner  insertion delay, ns                       pinega_hec   pinega_hec_eco
======= ========================================= ============ ================
slow    core_clk registers, mean                  1.800        1.845
slow    reg_clk registers, mean                   0.533        0.546
slow    core_clk registers, spread (nominal)      0.495
slow    SRAM clock pins, earliest-latest (nom.)   0.823-1.462
typ     core_clk registers, mean                  1.145        1.172
typ     reg_clk registers, mean                   0.336        0.344
typ     core_clk registers, spread (nominal)      0.317
typ     SRAM clock pins, earliest-latest (nom.)   0.540-0.957
fast    core_clk registers, mean                  0.776        0.792
fast    reg_clk registers, mean                   0.223        0.227
fast    core_clk registers, spread (nominal)      0.223
fast    SRAM clock pins, earliest-latest (nom.)   0.374-0.675
======= ========================================= ============ ================

The ECO's extra wire capacitance lengthens the tree by 45 ps at the slow
corner, so a chip on the updated kit balances to the ECO's column. At the
slow corner the code tables are clocked 0.35 to 0.37 ns and the other SRAM
ports 0.70 to 0.98 ns ahead of the registers that launch into them, and the
port registers lie within 0.14 ns of the mean.

Compact derivative
------------------

``pinega_hec_compact`` is the same netlist laid out in a die of exactly
1980.00 x 990.00 um, long side east-west, on the updated kit (Floorplan, The
compact derivative). Its views are built like the other sets, from the
closure ECO's finished layout under ``build/compact/eco``, and the top module
in every view is still ``pinega_hec``. The macros, the supplies' layers and
pitches and the pin edges are those of the released design. Only the
windows move with the outline.

===== ======= ======================================= =====================================
edge  layer   pins                                    window, um from the die's corner
===== ======= ======================================= =====================================
west  Metal3  ``res0_*``                              y 508.6 to 531.3
west  Metal3  ``clk``, ``rst_n``                      y 507.8 and 495.2
west  Metal3  ``res1_*``                              y 455.7 to 478.4
east  Metal3  ``pkt_*``                               y 467.5 to 522.9
south Metal2  ``reg_*``, ``reg_clk``, ``reg_rst_n``   x 1180.3 to 1258.1
south Metal2  ``scan_*``, ``test_mode``               x 704.2 to 762.7
===== ======= ======================================= =====================================

The supply pins are 14 ``VDD`` and 15 ``VSS`` TopMetal2 straps across the
width of the block, at the released width and pitch. The sign-off run of the
derivative measured a static drop of 0.128% (1.53 mV) at the typical corner
on the sustained workload, fed on every strap, so a chip has 2.872% of the
3% left for its own grid.

======= ========================================= ======================
corner  insertion delay, ns                       pinega_hec_compact
======= ========================================= ======================
slow    core_clk registers, mean                  2.078
slow    reg_clk registers, mean                   0.552
typ     core_clk registers, mean                  1.314
typ     reg_clk registers, mean                   0.347
fast    core_clk registers, mean                  0.886
fast    reg_clk registers, mean                   0.229
======= ========================================= ======================

The derivative's core_clk registers are clocked 0.28 ns later at the slow
corner than the frozen design's and 0.23 ns later than the ECO's. A chip
that takes the derivative balances to this column, and its port registers
lie within 0.22 ns of the mean.

Timing models
-------------

There is one Liberty model for each mode and corner, ``NAME_MODE_CORNER.lib``
for func, shift and capture at the three corners. Each is written in a
session of its own with only that corner's libraries and the mode's sign-off
SDC loaded. A chip timed in a mode must read that mode's model and SDC,
because ``scan_en`` and ``test_mode`` are set by case analysis and select
other paths from the inputs. In shift and capture ``rst_n`` and
``reg_rst_n`` reach the flops through the test-mode reset bypass, and only
those models carry it.

The clock-to-output arcs and the clock insertion of ``clk`` and ``reg_clk``
are nominal, so the chip derates them as it derates any cell. The input
setup and hold checks carry the block's own 5% derates, late data against
early clock for setup and the reverse for hold, because a timer applies no
cell derate to a check arc. ``write_timing_model`` ignores the derates, so
each input's checks are taken again from the derated paths and written into
the model. ``rst_n`` and ``reg_rst_n`` are bounded by ``set_max_delay
-ignore_clock_latency`` in every mode, so their checks count from the clock
edge at the pin without the block's clock latency. A chip that times their
recovery against the clock instead reads them pessimistic by the insertion
delay.

Every arc counts from the model's pin. Long wires reach some pins, so their
capacitance is large: 0.14 pF at ``clk`` and up to 0.29 pF at ``scan_in[5]``
and ``scan_out[5]`` at the slow corner. The models were written with
``sg13g2_buf_4`` at every input, and the delay that a timer computes for
that driver into the lumped pin capacitance was taken out of each arc. They
hold under two integration conditions:

* Each input is driven by ``sg13g2_buf_4`` or a driver of the same
  strength.
* ``clk`` and ``reg_clk`` are driven with the transition below, that of
  ``sg13g2_buf_4`` into the pin. The block's clock tree was timed from this
  edge, and a slower one makes every arc slower than the model states.

====== =========== ============== ==================
corner pin         ``pinega_hec`` ``pinega_hec_eco``
====== =========== ============== ==================
slow   ``clk``     0.236 ns       0.246 ns
slow   ``reg_clk`` 0.127 ns       0.135 ns
typ    ``clk``     0.142 ns       0.147 ns
typ    ``reg_clk`` 0.078 ns       0.082 ns
fast   ``clk``     0.083 ns       0.086 ns
fast   ``reg_clk`` 0.049 ns       0.051 ns
====== =========== ============== ==================

``make views-check`` times each model in a wrapper under its mode's SDC,
whose derates act on the model as on any cell, against flat timing of the
routed netlist with the view's SPEF. At each port, check, mode and corner
the model may be more pessimistic than flat timing but not more optimistic
than 10 ps, and the earliest and latest clock insertion must agree within
20 ps. The worst pessimism of each port group (residual, packet, register,
scan, reset) is reported, and any above 0.3 ns is listed. Each mode's SDC
is checked too. Read in a fresh session with the routed netlist and the
sign-off extraction, it must give the sign-off run's worst setup and hold
slack of each clock at each corner within 5 ps, with every end that
sign-off times matched. The results are in the Release 1.1 run record.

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
* ``test_mode`` at 1 makes every reset synchronizer, the code tables'
  reset mux and the register port's copy of the core reset pass their pins
  straight through. ``rst_n`` then clears flops on both clocks, and
  ``reg_rst_n`` the flops on ``reg_clk`` that it reaches. The chain
  description lists them. The tester holds both resets high while it
  shifts, and changes them only while both clocks are stopped, at least one
  tester period from any clock pulse (Scan test).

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

Every flop is a scan flop (``sg13g2_sdfrbpq_1``), and clock gates are
``sg13g2_slgcp_1`` with their test enable on ``scan_en``. The chains are
stitched after global placement, so their order can change with each
placement. The ECO keeps every register and chain, and its chain description
equals the frozen design's. No chain ends on a synchronizer's first stage,
and no chain of either design has an inversion.

======== ====================================== ========= =============
chains   ports                                  clock     flops
======== ====================================== ========= =============
0 to 6   ``scan_in[6:0]`` to ``scan_out[6:0]``  core_clk  597 in each
7        ``scan_in[7]`` to ``scan_out[7]``      reg_clk   89
======== ====================================== ========= =============

============ ====== ======= ======== ==============================================
input        func   shift   capture  effect of 1
============ ====== ======= ======== ==============================================
scan_en      0      1       0        chains shift, clock gates pass the clock
test_mode    0      1       1        the reset synchronizers, the code tables'
                                     reset mux and the register port's copy of
                                     the core reset pass their pins through
============ ====== ======= ======== ==============================================

In function both test inputs must be tied to 0. Sign-off proves equivalence
with them at 0 and the scan ports left out. Shifting drives the code tables'
enables from chain data, so the tables are loaded again after a scan test.

Test protocol
~~~~~~~~~~~~~

Both clocks come from the tester with a period of 40 ns. A pulse rises at
0 ns of its period and falls at 20 ns. Inputs change 10 ns after the rising
edge, and outputs are strobed 30 ns after it.

========= ==================================================================
sequence  rule
========= ==================================================================
shift     ``scan_en``, ``test_mode``, ``rst_n`` and ``reg_rst_n`` are at 1
          and every other data input at 0. ``clk`` and ``reg_clk`` pulse
          together once a period. The first cell of a chain takes
          ``scan_in`` at the rising edge, and ``scan_out`` shows the last
          cell. Shorter chains are padded with 0 at the front of a load.
          The tester drives every ``scan_in`` bit: while the flush is
          unloaded it shifts in the flush's fill, while a capture pattern is
          unloaded it shifts in the next pattern's load, and 0 after the
          last pattern.
capture   With both clocks stopped, ``scan_en`` falls to 0 at least one
          period before the first pulse, and ``test_mode`` stays at 1. Every
          ``scan_in`` is held at the value that the pattern file states
          (0). The data inputs take their test values, and the outputs are
          measured before the first pulse. Each pulse is one period of
          ``clk`` or of ``reg_clk``, never both, and pulses are at least one
          period apart. A read-back pattern gives two to four pulses of
          ``clk``, one period apart, and measures no output.
          ``scan_en`` rises again at least one period before the unload.
reset     ``rst_n`` or ``reg_rst_n`` changes only while both clocks are
          stopped, at least one period from any pulse. It is low for one
          period, and one more period passes before the next pulse.
========= ==================================================================

In test mode ``rst_n`` clears flops on both clocks, and ``reg_rst_n`` those
on reg_clk that it reaches. In both designs ``rst_n`` clears 651 flops on
core_clk and 5 on reg_clk, and ``reg_rst_n`` clears 10 flops on reg_clk.
Three of them (``request``, ``reg_ack`` and ``reg_error``) are cleared by
either reset.

Chain description
~~~~~~~~~~~~~~~~~

``NAME_chains.json`` in each view set describes the chains of the set's
routed database. ``make chains-NAME`` writes it with
``scripts/write_chains.py``, and ``make views-NAME`` calls that target at its
end. The script traces each chain from ``scan_in`` through buffers and
inverters to a flop's ``SCD`` pin, and on from its ``Q``. It stops with
``CHAINS FAIL`` unless every scan flop lies on exactly one chain, each chain
has one clock, and every ``SCE`` follows ``scan_en``.

The flops that a reset clears are found by evaluating the reset network with
the kit's Liberty functions in three values. ``test_mode`` is at 1,
``scan_en`` at 0 and the other reset high, and every other input and every
flop and macro output is unknown. A flop counts as cleared only when its
``RESET_B`` is then certainly 0. With both resets high, every ``RESET_B``
must be certainly 1, in shift and in capture.

========================== ============================================================
key                        content
========================== ============================================================
``format``                 ``pinega_hec chain description 1``
``design``, ``database``   the view set, and the routed database it was read from
``test_pins``              value of ``scan_en`` and ``test_mode`` in func, shift and
                           capture
``clocks``                 SDC name and port of each clock
``chains``                 ``index``, ``scan_in``, ``scan_out``, ``clock``,
                           ``length``, ``cells`` and ``output_inverted`` of each chain
``cells``                  ``instance`` and ``inverted`` of each flop in shift order,
                           the first next to ``scan_in``
``resets``                 for ``rst_n`` and ``reg_rst_n``, the flops on each clock
                           that it clears in test mode
``protocol``               period, input and strobe times, and the shift, capture
                           and reset sequences in words
========================== ============================================================

Instance names are those of the set's netlist without Verilog escapes
(``u_lane0.acc_init[53]$_DFF_P_``). ``inverted`` is true where an odd number
of inverters lies between the previous cell's ``Q`` (or ``scan_in``) and the
cell's ``SCD``, and ``output_inverted`` likewise between the last ``Q`` and
``scan_out``.

Pattern file
~~~~~~~~~~~~

The stuck-at patterns of each set are a text file with one statement a line.
Lines that start with ``#`` are comments.

================================ =====================================================
line                             meaning
================================ =====================================================
``format pinega_hec patterns 2`` first statement
``design NAME``                  the view set
``chain I LENGTH``               one for each chain, as in the chain description
``scan_in capture V``            the value of every ``scan_in`` in capture (0 or 1)
``pattern N KIND``               start of pattern N, numbered from 0 in file order,
                                 KIND ``flush``, ``capture``, ``reset`` or
                                 ``readback`` followed by the macros it targets
``load I BITS``                  one for each chain, character k the value loaded
                                 into cell k (0 or 1)
``fill I BITS``                  flush only, the bits shifted in while it is
                                 unloaded, written like a load
``force PORT VALUE``             one for each data input bit other than ``scan_en``,
                                 ``test_mode``, ``scan_in`` and the clocks
``measure PORT VALUE``           an output before the first pulse (0, 1 or X)
``pulse NAME``                   ``core_clk``, ``reg_clk``, ``rst_n`` or
                                 ``reg_rst_n``, in order
``unload I BITS``                value of each cell after the last pulse (0, 1 or X)
``end``                          end of the pattern
================================ =====================================================

Pattern 0 is the chain flush, which unloads the bits it loads without a
capture. Its fill repeats its load. A read-back pattern has no measure lines,
and its pulse lines name ``core_clk`` only. ``rst_n`` and ``reg_rst_n`` stay at 1 unless a pulse line names
them. The bits are the values held in the flops. The inversions of the chain
description are applied when they are turned into ``scan_in`` and
``scan_out`` values, and an X is not compared.

Scan checks
~~~~~~~~~~~

``make scan-shift SCAN_DB=DATABASE`` writes the chain description and a
netlist from a placed or routed database and simulates the netlist in Icarus,
with the tester timing above. Each chain is fed its own stretch of a 32-bit
maximal-length sequence. Its length and polarity at ``scan_out`` and the
value in each of its cells must agree with the description, otherwise the
chain is reported as broken, inverted, crossed, of the wrong length or out of
order. Every cell is then loaded with 1, each reset is pulsed alone as in
capture, and exactly the cells that the description lists for it must
unload 0.

``make pattern-sim-NAME`` shifts a fixed set of the set's patterns through
its routed netlist in the same way, and every unmasked unload and measure
bit must match. The set is the flush, every read-back pattern or, where
there are more than 256, 256 of them spread over the six macros, and 64
capture and reset patterns spread over the file. ``make pattern-load-NAME``
simulates every pattern but the flush with a parallel load and unload: for
one pulse in shift mode each chain cell's data net inside the kit's flop
model is forced to its load bit, and after the capture each cell's ``Q`` is
compared with the unload bit. ``make planted-NAME`` draws 20 faults that the
fault list calls detected, with seed 1, eight of them detected only by
read-back patterns and at least one of those on a macro input pin. It plants
each in a copy of the routed netlist as a constant and shifts the flush and
the pattern named as its first detection. Every planted fault must make a
mismatch.

The four simulations use a copy of the kit's cell models with 0.1 ns on
``Q``. The kit's flop models change ``Q`` at the clock edge itself, so a
flop whose clock passes through more tree buffers than its neighbour's
would otherwise take the neighbour's new bit. Every bench pulses the clocks
with the tester's timing above, high for the first 20 ns of the period.

The kit's flop model turns ``Q`` unknown when ``D`` changes while its clock
is unknown, although a flop behind a clock gate with an unknown enable takes
``D`` at the rising edge or not at all. In shift no clock is unknown, since
``scan_en`` drives the test enable of every clock gate. In capture a gate's
enable can be unknown. The generator then writes the flops behind the
uncertain pulse of a read-back pattern as unknown in its unload, as the
model has them, so those bits are not compared. A capture or reset pattern
keeps the exact rule, and none in either design's set meets an unknown clock
(Stuck-at patterns run record). One that did would show the model's unknown
as a mismatch, and it would be listed, not masked.

Test patterns
~~~~~~~~~~~~~

``make atpg`` writes each set's stuck-at patterns to
``build/atpg/NAME/patterns.txt`` and the class of every collapsed fault to
``faults.txt``. Pattern 0 is the chain flush, fault-simulated through its
load and unload. A capture pattern loads the chains, forces the data inputs,
measures the outputs, gives one pulse of ``clk`` or of ``reg_clk`` and
unloads. A reset pattern pulses ``rst_n`` or ``reg_rst_n`` instead, with
both clocks stopped. A read-back pattern measures no output and gives four
pulses of ``clk``: a write of an SRAM word, a write of a second word whose
address differs in one bit, a read of the first word and the capture of its
read data. Every SRAM word is unknown at the start of a pattern. The SRAM
test pins are tied inside the block, so the arrays themselves are not
tested by these patterns.

The fault list has two stuck-at faults on every cell pin and every port,
collapsed by equivalence. Fill cells, tie cells, antenna diodes and the SRAM
insides are left out. Test coverage leaves out the faults proven untestable
(redundant, tied, or blocked by ``test_mode``) and counts the faults left
blocked by an SRAM and the aborted faults against the design. Against the
95% target, the sets have these patterns and coverage (Stuck-at patterns run
record):

==================== ===== ================= ========= ============= ==============
set                  flush capture and reset read-back test coverage fault coverage
==================== ===== ================= ========= ============= ==============
pinega_hec           1     2,571             1,579     97.30%        93.32%
pinega_hec_eco       1     2,590             1,585     97.30%        93.33%
pinega_hec_compact   1     2,653             1,598     97.37%        93.39%
==================== ===== ================= ========= ============= ==============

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
capt. ``res*``, ``pkt_*``, ``scan_*[6:0]``         all   core_clk 20 / 0    20 / 0
capt. register port, ``scan_*[7]``                 south reg_clk  20 / 0    20 / 0
===== ============================================ ===== ======== ========= =========

In func the scan ports carry no data, and their paths are bounded by one
core period. ``rst_n`` and ``reg_rst_n`` are asynchronous in every mode and
bounded by 8.695 ns, with no hold check and no port delay. ``scan_en`` and
``test_mode`` are set by case analysis in each mode. The paths between
core_clk and reg_clk are bounded by 8.695 ns in every mode, with no hold
check. In capture that holds because the tester pulses one clock at a time.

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
