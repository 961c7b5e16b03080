Reset review: code-table drivers and the register port
=======================================================

A second review of the plan after the first full pass raised three cases
around resets (R13 to R15 in the design review). Each got a test first,
run on the frozen RTL of commit 4356ff9 as it stood, before any change.

Findings on the frozen design
-----------------------------

R13, code tables under an asynchronous core reset. The netlist check
``make table-drivers`` traces the inputs of both code-table macros back to
their launching registers and fails on any with an asynchronous reset or set.
On the frozen netlist it found the lane stall and the item kinds of S4 and
S6 in each lane::

    u_lane0.u_walker.u_ram.u_macro: u_lane0.stall$_DFF_PN0_ sg13g2_dfrbpq_1 RESET_B on core_reset_n
    u_lane0.u_walker.u_ram.u_macro: u_lane0.u_walker.s6_kind[0]$_DFF_PN0_ sg13g2_dfrbpq_1 RESET_B on core_reset_n
    TABLES FAIL 14 registers ahead of the code tables have an asynchronous reset or set

The simulation ``make table-reset`` asserts ``rst_n`` 0.3 ns after a clock
edge six times while both lanes code short and reports every change of a
table macro input between clock edges::

    lane 0 table inputs changed at 414786.456 ns, last clock edge at 414786.156 ns
    TABLES FAIL 9 changes of table inputs between clock edges

R14, register reset while a table read waits behind a stalled lane. The
``reg_reset`` bench run gained that phase. It passed on the frozen RTL,
since the core already keeps its own copy of the fields and completes a
withdrawn access without acknowledging it. A scratch copy with that withdraw
logic removed failed it (the write returned the table word ``98000017`` and
PACKET read back unchanged), so the phase can see the fault.

R15, core reset after the core has performed an access. In the ``core_reset``
bench run a refused table write is cut off by ``rst_n`` two ``reg_clk``
edges and 20 ns before its calibrated acknowledge. The frozen RTL performed
the write again after the reset, when every segment was closed, so it was
done::

    error at 472933.3 ns: core reset at access performed: access to b7f returned 00000000, expected 00000001
    BENCH FAIL test core_reset: 6 errors

Changes
-------

* The stall and the two item kinds ahead of each code table take a
  synchronous reset, the core reset through two more flops
  (``u_table_reset``). The ready and valid outputs still clear at once.
* The register port takes the core reset through its own reset synchronizer
  on ``reg_clk`` (``u_core_state``). It clears the request, ``reg_ack`` and
  the new output ``reg_error`` at once and releases them two ``reg_clk``
  edges after the core. A flag that only ``reg_rst_n`` clears remembers the
  host's open access, which is then ended with ``reg_error``. The
  acknowledge synchronizer is no longer cleared by the core reset, so no
  port flop samples a signal that changes between its clock edges.
* The interface page gives the new outcome of each reset phase, and the
  bench checks every phase against it.

The first bench run on the new RTL showed that a request raised in the first
``reg_clk`` cycle of a core reset is taken before the port sees the reset
and then ends with ``reg_error``. The interface page states that boundary
(the first two ``reg_clk`` edges after ``rst_n`` falls), and the bench raises
its request in the reset after it.

Results
-------

On the new RTL (commit 66049c0) the table-driver check passes on the
synthesized and on the routed netlist (386 registers ahead of each table,
none with an asynchronous reset), the table reset simulation passes (``TABLES
PASS 6 core resets, 5 and 4 of them during table reads``) and all twelve
bench runs pass. The mutant run on commit ce235d5 left three survivors, each
shown to be equivalent in the testbench notes.

The layout was rebuilt from synthesis. The design gained five registers in
the register port and two in the core, and the flow closed as before:

================== ============ ============ ============ ============
stage              setup (ns)   hold (ns)    cells        time
================== ============ ============ ============ ============
placement          +0.155       -0.427       30,489       195 s
clock tree         +0.114       +0.050       \-           310 s
global route       +0.003       +0.050       \-           192 s
detailed route     +0.530       +0.040       32,318       1,386 s
================== ============ ============ ============ ============

Global routing had no overflow (Metal2 46%, Metal3 43%). The project's own
checks passed on the routed build: floorplan and scan targets (seven core
chains of 597 flops and chain 7 of 89), the four-state reset run, latency
(8 cycles), the table reset simulation, the table-driver check on the routed
netlist and the scan shift through all eight chains.

Sign-off
--------

``signoff run signoff/pinega_hec.toml --record`` on that build (run
``s2_record``) passed 29 checks and wrote the main figures to
``runs/signoff.csv``. Only ``faults`` failed, on the new table-driver entry::

    error table_stall_async: the command fails without the fault: make: *** [Makefile:189: table-drivers] Error 1

The fault's clean copy had no synthesized netlist, because the entry named
its synthesis as a build step, which runs only with the fault planted. The
entry's command is now ``make synth table-drivers``, and ``signoff run
--only faults`` then passed all four faults.

================================== ============ ============ ============
figure                             slow         typical      fast
================================== ============ ============ ============
setup slack, func (ns)             +0.382       +1.387       +1.909
hold slack, func (ns)              +0.171       +0.089       +0.035
setup slack, shift (ns)            +3.861       +5.806       +6.906
hold slack, shift (ns)             +0.171       +0.089       +0.035
core_clk mean arrival (ns)         1.909        1.213        0.821
================================== ============ ============ ============

========================================= ====================== ======================
figure                                    frozen RTL (4356ff9)   this build
========================================= ====================== ======================
placed cells (logic cells)                32,368 (25,822)        32,378 (25,876)
registers                                 4,261                  4,268
utilization, routed                       54.1%                  54.2%
clock skew, port skew                     0.476 ns, 0.183 ns     0.407 ns, 0.162 ns
power on the workload                     59.6 mW                60.1 mW
static IR drop                            0.104% (1.24 mV)       0.103% (1.24 mV)
wire length, vias                         1.82 m, 225,655        1.82 m, 227,663
DRC markers, router markers               0, 0                   0, 0
mutants caught, all and control           29 of 30, 19 of 20     28 of 30, 19 of 20
========================================= ====================== ======================

DRC set the length of the run, about 35 minutes. Gate simulation passed all twelve runs
on the synthesized and the routed netlist from three random starts and from
all ones, and the crossings check passed with the port's new reset
synchronizer under the core reset's entry.

Confirming run
--------------

``make signoff`` on a clean checkout of commit ded8ef8, with the record in
place, rebuilt the layout in 38 minutes and ended in ``SIGNOFF PASS``::

    PASS  drc          3 of 3 items passed, 2371 s
    PASS  faults       4 of 4 items passed, 78 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pinega_hec: 31 passed; not applicable: frozen, rebuilt, levels

Its synthesized and routed netlists are identical to those of the recorded
build, and every figure of its report equals the recorded run's but the
simulation time. The project's own checks that follow in ``make signoff``
passed: floorplan and scan targets, four-state reset run, latency, table
reset simulation, table-driver check on the routed netlist and scan shift
through the routed netlist.

Hand-off views
--------------

The slow corner's view was first written from the recorded build by
``scripts/write_views.tcl`` and compared with the sign-off run's extraction
by ``scripts/compare_views.py``. All 32,628 nets have equal resistance and
1.12 times sign-off's capacitance, which is the slow corner's scale that
sign-off applies itself. The same script with the factor set to 1.0 failed
on every net.

On the confirming build, ``make views views-check`` wrote every view and
passed at each corner::

    VIEWS PASS build/views/pinega_hec_slow_1p08V_125C.spef: 32628 nets, 295.75 pF, sign-off extraction times 1.12
    VIEWS PASS build/views/pinega_hec_typ_1p20V_25C.spef: 32628 nets, 264.06 pF, sign-off extraction times 1.0
    VIEWS PASS build/views/pinega_hec_fast_1p32V_m40C.spef: 32628 nets, 232.38 pF, sign-off extraction times 0.88

The Liberty timing models and the LEF abstract were not compared with
anything.
