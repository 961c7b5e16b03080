Integration notes
=================

``pinega_hec`` is a flat hard block with six SRAMs inside. It is delivered as
GDS, LEF, Liberty timing models at the three sign-off corners, the gate-level
netlist, SPEF and the SDC of each mode (``make views`` writes them under
``build/views``). Its ports, registers and handshakes are specified in
the Interface page.

Placement in the chip
---------------------

The residual inputs enter on the west edge, lane 0 in the upper half and
lane 1 in the lower half, with ``clk`` and ``rst_n`` at the centre of that
edge. The packet output leaves at the centre of the east edge. The register
port, its clock and reset, and the scan ports are on the south edge. The
predictor should sit west of the block and the mass-memory controller east
of it, since the port budgets leave about 3 ns inside the block for the
residual inputs.

Supplies
--------

The block's supply pins are its TopMetal2 straps, VDD and VSS. TopMetal1 and
TopMetal2 carry power only, and signals are routed on Metal1 to Metal5, so
the chip can route over the block on TopMetal1 and TopMetal2 only as part of
its own grid. The SRAM array supply (VDDARRAY) is joined to VDD inside the
block. The static drop inside the block is held to 3% of the supply on each
rail, and the chip's own drop comes on top of it.

Clocks and resets
-----------------

``clk`` (115 MHz) and ``reg_clk`` (25 MHz) are asynchronous to each other, and
each has its own asynchronous active-low reset, released inside the block by a
two-flop synchronizer. The reset pins may be asserted at any time; their
release needs no timing relation to the clocks. ``reg_clk`` must stay slower
than ``clk``. The block's SDC gives the port budgets against the mean clock
arrival at the port registers, so the chip's clock tree should bring ``clk``
to the block with the insertion delay that its Liberty model states.

Start-up
--------

After power-up the code tables hold random data and must be loaded over the
register port before the first segment, together with CODER, BANDS, ACC_INIT
and PACKET. A core reset keeps the tables, so only the configuration needs
to be written again after it. Scan test can overwrite the tables, which must be
loaded again after it.

A register access that is open when the core reset asserts ends with
``reg_ack`` and ``reg_error`` at 1 once the core has left reset. The host
should then repeat it if it still applies: a configuration write was lost to
the reset, and a table write may or may not have been done.

Test
----

Scan shift runs at 25 MHz on both clocks with ``scan_en`` and ``test_mode``
at 1. There are eight chains, ``scan_in[n]`` to ``scan_out[n]``, seven on
``clk`` and one on ``reg_clk``. With ``test_mode`` at 1 the reset pins reach
the flops directly. In function both test inputs must be tied to 0.

Deviations from the standard
----------------------------

The code tables are too small for the standard's own low-entropy code set
(see the Pinega-HEC specification, Capacity against the standard's code set), so the
low-entropy part of the stream is decodable only with the code set that was
loaded. The block emits the coded body of each segment and no image header.
