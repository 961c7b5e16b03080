Interface
=========

This page gives what can be seen at the ports of ``pinega_hec``, fully enough
to verify the block from. The coding itself is in the Pinega-HEC specification.

Ports
-----

=================== ===== ====== ========= ================================================
port                dir   width  clock     function
=================== ===== ====== ========= ================================================
clk                 in    1                core clock, 115 MHz
rst_n               in    1                core reset, active low, asynchronous
res0_valid          in    1      clk       lane 0 sample valid
res0_ready          out   1      clk       lane 0 ready, from a flop
res0_index          in    16     clk       mapped quantizer index ``δ``
res0_band           in    8      clk       band ``z``
res0_segment        in    1      clk       0: segment 0, 1: segment 1
res0_end            in    1      clk       last sample of the segment's image
res1_*              ..    ..     clk       lane 1, as lane 0, segments 2 and 3
pkt_valid           out   1      clk       packet word valid
pkt_ready           in    1      clk       packet word taken
pkt_data            out   64     clk       packet word
pkt_last            out   1      clk       last word of a packet
reg_clk             in    1                register port clock, 25 MHz, asynchronous to clk
reg_rst_n           in    1                register port reset, active low, asynchronous
reg_req             in    1      reg_clk   request, four-phase
reg_write           in    1      reg_clk   1: write, 0: read
reg_addr            in    12     reg_clk   word address
reg_wdata           in    32     reg_clk   write data
reg_ack             out   1      reg_clk   acknowledge
reg_rdata           out   32     reg_clk   read data, or write status
reg_error           out   1      reg_clk   access ended by a core reset, valid with ``reg_ack``
scan_en             in    1                scan shift enable, 0 in function
test_mode           in    1                test mode, 0 in function
scan_in             in    8                scan chain inputs
scan_out            out   8                scan chain outputs
=================== ===== ====== ========= ================================================

A transfer on ``res*`` and ``pkt_*`` happens in a cycle where valid and ready
are both high. The sender holds its fields while valid is high and ready is
low. ``pkt_valid`` never falls inside a packet.

Sample order
------------

Each segment is an image in BIP order: pixel by pixel, bands 0 to ``Nz-1`` in
each pixel, and the end flag on band ``Nz-1`` of the last pixel. The two
segments of a lane may be interleaved in any way. Alternating between them
gives one sample per cycle. A sample that follows a sample of its own segment
in the next cycle enters the pipeline one cycle later. The two-entry input
buffer takes it while it has room, so ready falls only when both entries are
full, and a lane fed one segment alone from idle takes samples at three
consecutive edges and then at every other edge.

Input that breaks the BIP order spoils the stream of that image only and
never stops the block. The segment's next image is coded normally.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``:

1. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds them until ``reg_ack`` rises.
2. The core performs the access, and ``reg_ack`` rises with ``reg_rdata`` and
   ``reg_error``. Both hold while ``reg_ack`` is high.
3. The host lowers ``reg_req``. ``reg_ack`` then falls.

A new request may be raised once ``reg_ack`` is low. The period of
``reg_clk`` must be more than three ``clk`` periods (26.1 ns at 115 MHz).
The port starts a request only once its synchronized copy of the previous
access's acknowledge has fallen, and the core lowers that acknowledge up to
three ``clk`` cycles after the request falls, so with a shorter period a
request that a core reset cuts off can start only after the reset and be
acknowledged with ``reg_error`` at 0, not as the reset outcome table gives.

``reg_rdata`` returns the read data, or for a write its status: 1 for a
refused table write and 0 for every other write, writes to ID and to
unlisted addresses included. ``reg_error`` is 0 for every access that the
core completed, and 1 only for an access that a core reset cut off (see
Resets). ``reg_rdata`` is undefined when ``reg_error`` is 1. An access takes
about ten ``reg_clk`` cycles. A table access can wait up to about 20 core
cycles more while its lane reads the flush words of a segment, and as long
as ``pkt_ready`` holds the lane stalled.

The request crosses into the core domain through a two-flop synchronizer of
``reg_req``. The field holding registers on the ``reg_clk`` side and the read
data holding register on the core side have no reset and change only while
the handshake is idle, so a reset of either side never changes data that the
other side is sampling. The core takes a copy of the fields when it starts an
access and performs the access from that copy.

Register map
------------

``reg_addr`` is a word address. Unlisted addresses, and bits outside the
listed fields, read as 0 and ignore writes. An access to an unlisted address
is acknowledged normally.

============= ========= ====== =========== ===============================================
address       name      access reset       fields
============= ========= ====== =========== ===============================================
0x000         ID        RO     0x48454331  block identifier
0x001         CODER     RW     0x00126110  [4:0] ``D`` (4 to 16), [11:8] ``γ0`` (1 to 8),
                                           [15:12] ``γ*`` (4 to 11, above ``γ0``),
                                           [21:16] ``Umax`` (8 to 32)
0x002         BANDS     RW     0x00000000  [7:0] ``Nz - 1``
0x003         ACC_INIT  RW     0x00000000  [28:0] initial accumulator of every band
0x004         PACKET    RW     0x0000001F  [6:0] ``PACKET_WORDS - 1``
0x008         STATUS    RO/W1C 0x00000000  [3:0] segment open, one bit a segment;
                                           [16] a table write was refused (write 1 to clear)
0x800-0x9FF   TABLE0    RW     kept        lane 0 code table, word ``addr - 0x800``
0xA00-0xBFF   TABLE1    RW     kept        lane 1 code table, word ``addr - 0xA00``
============= ========= ====== =========== ===============================================

The reset column gives the value after ``rst_n``, and ``reg_rst_n`` changes
no register. The reset value of CODER is ``D = 16``, ``γ0 = 1``, ``γ* = 6``,
``Umax = 18``. Out-of-range field values spoil the images that open with
them.

A segment is open from the transfer of its first sample until its lane's
ready rises at the end of its flush. STATUS[3:0] and the refusal of table
writes follow this.

Where requests meet
-------------------

================================================ ==================================================
case                                             outcome
================================================ ==================================================
table read while the lane codes                  the lane's input stops for one cycle and the read
                                                 takes the table port in that bubble; the stream is
                                                 unchanged
table read during a flush                        waits until the flush has read its sixteen flush
                                                 words, then as above
table write while a segment of the lane is open  refused: the table is unchanged, ``reg_rdata`` is 1
                                                 and STATUS[16] is set
table write with both segments of the lane idle  done; a sample offered in the same cycle waits
                                                 one cycle
configuration write while segments are open      stored at once; each segment uses it from its next
                                                 opening
first sample meets a configuration write         the segment takes the value from before the write
end samples of both segments of a lane           the second end sample waits at the input until the
                                                 first segment's flush has finished
region of the shared buffer full                 that lane stalls; the other lane goes on
``pkt_ready`` low                                ``pkt_data`` and ``pkt_last`` hold; the lanes stall
                                                 once their regions fill
================================================ ==================================================

Resets
------

``rst_n`` (core reset) alone has these effects at any low time, a fraction
of a ``clk`` cycle included:

* clears both lanes, the assembler, the configuration registers and the core
  side of the handshake; open segments close without flush, and their
  packets already in the buffer are dropped;
* holds ``res*_ready`` and ``pkt_valid`` low while asserted;
* keeps the code tables. The statistics and buffer memories are not reset,
  and every image starts without reading what they held;
* ends the access that is open on the register port with ``reg_error``, and
  holds ``reg_ack`` low until two ``reg_clk`` edges after the core domain has
  left reset.

The code tables are loaded only at boot, so a core reset in mid-traffic must
not disturb them. The flops that drive the table memories' inputs are reset
synchronously to ``clk``, two or three core cycles after ``rst_n`` falls, so
that the memories' address, enable and data change only after a clock edge. A
table access already in the lane when ``rst_n`` falls is carried out whole in
those cycles or not at all.

``reg_rst_n`` (register port reset) alone:

* clears ``reg_ack``, ``reg_error`` and the ``reg_clk`` side of the handshake;
* ignores ``reg_req`` while asserted;
* never starts an access in the core domain. An access that the core has
  already started is completed without an acknowledge.

``reg_req`` must be low when ``reg_rst_n`` rises, so a host that is not reset
with the port drops its open request. The port would take a request that is
still high then as a new access.

Outcome of each reset at each phase of an access:

=========================================== ==================================================
phase when the reset is asserted            outcome
=========================================== ==================================================
core reset, request raised, no ack yet      once the core domain has left reset, ``reg_ack``
                                            rises with ``reg_error`` at 1; the access may or
                                            may not have been performed
core reset, ack high, request still high    ``reg_ack`` falls at once; if ``reg_req`` is still
                                            high once the core domain has left reset,
                                            ``reg_ack`` rises again with ``reg_error`` at 1
core reset, request low, ack falling        the handshake returns to idle
core reset, request raised while it is held the access waits until the core domain has left
                                            reset, then is performed and acknowledged
                                            normally; a request that the port samples at the
                                            first two ``reg_clk`` edges after ``rst_n`` falls
                                            may instead end as in the first row
register reset, request not yet seen        no access
register reset, request seen by core        the core completes the access without an
                                            acknowledge; a request raised after the reset
                                            starts a new access once the core has done so
register reset, ack high                    ``reg_ack`` falls; the access stays performed once
=========================================== ==================================================

The port takes no request before the fifth ``reg_clk`` edge after
``reg_rst_n`` rises or after the core domain has left a core reset. A
request raised before then and cut off by ``rst_n`` ends as one raised while
the core reset is held.

No access is performed twice. An access acknowledged with ``reg_error`` at 0
was performed exactly once, and its ``reg_rdata`` belongs to it alone. A
configuration write cut off by a core reset is lost, since the reset restores
the configuration registers, but a table write cut off the same way may have
been done.

Clocks and modes
----------------

=========== ========= ============ ==========
clock       port      func         shift
=========== ========= ============ ==========
core_clk    clk       8.695 ns     40 ns
reg_clk     reg_clk   40 ns        40 ns
=========== ========= ============ ==========

In function ``scan_en`` and ``test_mode`` are 0. In shift both are 1 and both
clocks run at 25 MHz from the tester. With ``test_mode`` at 1 the reset
synchronizers pass the reset pins straight through. There are eight scan
chains, ``scan_in[n]`` to ``scan_out[n]``: seven on ``core_clk`` balanced to
within one flop, and chain 7 on ``reg_clk``.
