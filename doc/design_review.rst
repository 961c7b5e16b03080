Design review
=============

The plan was reviewed before design work against the requirements, by
reviewers who had no part in it, hunting ordinary operation, limits and mode
changes, and the budgets. Each row gives the failing case they showed, the fix
now in the specification and the test or run that covers it. R12 records a
later change to the pipeline, reviewed the same way. R13 to R15 come from a
second review of the plan after the first full pass, R16 to R20 from the
review of release 1.0's hand-off, R21 to R24 from the review of the
memory read-back plan of release 1.2, and R25 to R29 from the review of the
compact derivative's plan of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The standard's sixteen low-entropy codes need 3,428 table words (2,068
       codewords, 688 flush words and the walk's edges) and 20,614 bits of
       output codewords. A 512 x 32 table holds 16,384 bits, so the standard's
       set cannot be loaded, and a standard ground decoder cannot read
       low-entropy output made with another set.
     - critical
     - None within the required RM_IHPSG13_1P_512x32. The image format does not
       depend on the table size, and the deviation is stated in the
       specification (Capacity against the standard's code set) and the
       README. A 4,096-word table a lane needs only a memory and address
       change.
     - The bench loads the project's own code set, whose code 15 is a
       zero-run chain of 32 prefixes (all runs).
   * - R2
     - With ``Nz = 1`` and a gap in valid (A, B, idle, A), the second A reads
       its accumulator while the first A's write is on the other port at the
       same edge. The macro has no conflict handling.
     - major
     - Port A is written from the S3 logic at the edge ending S3, and S3
       forwards its own previous result to a read latched two edges later.
       The window is derived in the specification (Statistics forwarding
       window).
     - Bench run ``forwarding``: ``Nz`` of 1, 2 and 3 with random idle
       cycles, bit for bit against the model.
   * - R3
     - A lane fed one segment with one code waits a cycle for each previous
       table word, so it runs at 57.5 Msamples/s. The skid buffer cannot make
       that up.
     - minor
     - The specification states the half rate for input of one segment.
     - Bench run ``one_segment`` measures the rate and checks the stream.
   * - R4
     - A lane under about 9,700 cells would make the sizing rule pick three
       lanes, with six segments, res2_* ports and eight macros that do not fit
       along two edges with 40 um halos.
     - major
     - Three lanes only by that rule, and the floorplan redone first. Two lanes
       are planned.
     - The first synthesis's cell count and the chosen ``LANES`` are in the
       run table.
   * - R5
     - ``reg_rst_n`` asserted after the core's first synchronizer stage has
       seen ``reg_req`` lets the core perform a cancelled access, or sample
       fields while the reset changes them. A core reset after a read lets
       ``reg_ack`` rise while the core is in reset.
     - major
     - Field and read-data holding registers have no reset and change only
       while the handshake is idle. An access that reached the core is
       performed. The outcome of each reset at each handshake phase is in the
       interface page (Resets).
     - Bench runs ``core_reset`` and ``reg_reset``: each reset alone at each
       phase in mid-traffic, then an access in the first cycle after it ends.
   * - R6
     - With every flop on a chain, the reset synchronizers shift pattern data
       in shift mode, and a 0 reaching the second stage clears every chain in
       mid-shift.
     - major
     - ``reset_sync`` passes the reset pin straight through when
       ``test_mode`` is 1.
     - The scan shift simulation through every chain of the scan-inserted
       netlist.
   * - R7
     - ``pinega_hec_eco`` as first written would be timed with the installed
       kit's capacitance and Liberty, so an ECO that closes only without the
       extra 10% would pass.
     - major
     - The ECO configuration takes LEF and GDS from the updated kit copy and
       gives each locked corner a second entry with lib and rcx from it.
     - The ECO's sign-off run, whose report names the kit copy's Liberty and
       rules at each corner (run record Kit update by ECO).
   * - R8
     - With smooth data the single-port table is read every cycle, so a
       register read-back waits forever or steals the walker's read. A
       rewrite would change a code under an open segment.
     - major
     - A table access stalls the lane's input for one cycle and takes the port
       in the bubble. A write while a segment of that lane is open is refused
       with status 1.
     - Bench run ``table``: read-back in mid-traffic and a refused write in
       mid-image, stream bit for bit against the model.
   * - R9
     - ``cells = 64000`` lets a netlist of up to 96,000 cells pass the size
       check, three times the planned 32,000.
     - major
     - No change. The ceiling is twice the estimate on purpose, since
       synthesis settings alone move the count by half. The planned size is
       held by the sizing rule.
     - The README reports placed cells against 32,000 from each full run.
   * - R10
     - A die of 2,040 x 1,360 um left 9 to 14 um around a 2.70 mm2 core, and
       the TopMetal ring needs 16.5 um.
     - minor
     - The die adds 17.5 um on every side and stays 3:2.
     - The floorplan check in CI.
   * - R11
     - The budgets left out the 5% derate on the clock path, about 50 ps for
       each nanosecond of insertion delay. A 0.8 ns SRAM clock offset then
       left the 1.03 ns data hold about 0.1 ns short at the slow corner.
     - minor
     - Budgets carry the derate term, and the SRAM clock offset is about
       1.0 ns at the slow corner.
     - Post-tree timing reports of the SRAM input hold at every corner and of
       the port paths, committed as excerpts.
   * - R12
     - The plan stalled a sample at S5 when it met the previous sample of its
       segment with the same low-entropy code. The code is known only in S4,
       so that stall would freeze S1 to S5 around two SRAM reads in flight,
       and forwarding at distance one would be needed too.
     - minor
     - The input stage does not issue a sample in the cycle after a sample of
       its own segment, whatever the code. Alternating input keeps one sample
       a cycle. One segment alone runs at half rate for every code, and
       forwarding at distance one cannot occur.
     - Bench runs ``one_segment`` (rate) and ``forwarding`` (idle gaps).
   * - R13
     - A lane codes, so its table macro is read every cycle. ``rst_n`` falls
       0.3 ns after a clock edge and clears the stall and item-kind flops
       that select the table address and enable. The address then moves
       inside the macro's 0.85 ns address hold window, which can open two
       word lines and damage words loaded only at boot. Timing analysis
       checks reset release alone, and RTL simulation keeps the memory
       contents, so no existing test saw it.
     - major
     - The flops in the logic-only fan-in of the table macros' inputs take a
       synchronous reset, the core reset through two more flops. The ready
       and valid outputs still clear at once.
     - ``make table-drivers`` on the synthesized and routed netlists (failed
       on the frozen netlist with 14 such flops), ``make table-reset`` with
       resets 0.3 ns after an edge (failed on the frozen RTL with 9 input
       changes between edges), and two faults in the sign-off configuration.
   * - R14
     - ``pkt_ready`` stays low until lane 0 stalls, and a lane 0 table read
       waits for a bubble. ``reg_rst_n`` is pulsed and the host writes a
       configuration register. When the lane moves, the core finishes the
       old read while the new request is high, and its acknowledge could
       answer the write, which was never done.
     - major
     - Already handled. The core copies the fields when it starts an access,
       finishes an access whose request fell without acknowledging it, and
       then serves the next request as a new access.
     - Bench run ``reg_reset``, table read behind a stalled lane (passed on
       the frozen RTL and on the current one).
   * - R15
     - The core has answered a read and its acknowledge is in the port's
       synchronizer when ``rst_n`` pulses alone. The core comes out of reset,
       sees the request still high and performs the access again, reloading
       the read data while the port may sample it. A cut-off table write
       that was refused is then done after the reset.
     - major
     - The port takes the core reset through a reset synchronizer of its own,
       which clears the request and ``reg_ack`` at once and releases them two
       ``reg_clk`` edges after the core, so the core sees the request low
       first. An access cut off this way ends with the new output
       ``reg_error``, and no access is performed twice.
     - Bench run ``core_reset``: a refused table write cut off after the core
       performed it must leave the word unchanged (failed on the frozen RTL),
       and every phase of the new outcome table.
   * - R16
     - In test mode the register port's copy of the core reset passes
       ``rst_n`` straight through, so ``rst_n`` clears ``reg_clk`` flops too.
       A capture that releases ``rst_n`` and then pulses ``reg_clk`` alone has
       its removal untimed, and the reset crossing entries, which name func
       only, fail in capture as a reset bypass.
     - major
     - The resets stay asynchronous in capture. They change only while both
       clocks are stopped, at least one tester period from any pulse, and
       keep func's bound and false hold. A crossing entry of their own covers
       shift and capture with that protocol as its reason, and the chain
       description lists the flops that each reset clears in test mode.
     - The capture-mode sign-off runs of both designs, crossings passing;
       the scan shift bench's reset check against the chain description;
       reset patterns in the gate simulation of the stuck-at patterns.
   * - R17
     - The scan flops' pins, the ``scan_en`` tree, the clock gates' test
       enables and the clock buffers make about 21,000 faults that no
       capture frame can see, because ``scan_en`` is 0 there. Left
       undetected they cap test coverage near 85%, and proven "redundant" on
       the capture frame alone they inflate it.
     - major
     - The chain flush is the first pattern. It is fault-simulated through
       load and unload in shift mode, and its detections are a class of
       their own. A fault is proven untestable only over the whole load,
       capture and unload sequence, and a shift-path fault that the flush
       misses is never proven untestable by the capture frame.
     - ``make atpg``: the coverage report by class for both designs (run
       record Stuck-at patterns); ``make atpg-selftest`` on a small netlist
       with hand-derived classes.
   * - R18
     - With the block's derates built into every arc, the chip derates the
       model's delay arcs again, and the clock pins, written with an ideal
       edge, read core_clk's earliest insertion 0.075 ns short at the slow
       corner.
     - major
     - Delay arcs and clock insertion are nominal. The block's derates are
       built into the input setup and hold checks only, and each model is
       written with a stated driver and clock transition, given in the
       Integration page as conditions.
     - ``make views-check``, one-sided, with the chip's derates applied to the
       model at every port, mode and corner; release 1.0's model fails it
       (``make model-check-test`` in CI, and a sign-off fault).
   * - R19
     - The models were written under func alone. A chip that times capture
       on them checks the reset's recovery against the synchronizer path,
       not the reset tree that the bypass drives, and sees no arc from
       ``test_mode`` or ``scan_en``.
     - major
     - One model for each mode and corner, each written and checked in a
       session of its own under that mode's SDC.
     - ``make views-check`` in all three modes at all three corners, for both
       designs, and the views' SDC of each mode against the sign-off run.
   * - R20
     - Capture hold repair added to the flow's own stages would move
       neighbours in legalization, so the rebuilt frozen database would no
       longer be the one that release 1.0 signed off, and the kit update's
       moved-cell count would be measured against a new layout.
     - major
     - The flow's scripts stay as they are. A miss at sign-off's corners and
       modes is closed by the closure ECO, a separate stage on the routed
       database that leaves the flow's DEF as it is. The kit-update ECO
       repairs hold in all three modes in its own repair stage, with
       withdrawn cells kept out and kept cells locked.
     - ``make frozen-def``: the rebuilt routed DEF equals the recorded one of
       the release (SHA-256); ``make eco-check``: no withdrawn cell, macros,
       pins and outline unchanged, no kept standard cell moved.
   * - R21
     - With one write and one read, a write address bit stuck on lane 0's
       statistics macro writes 0x104 for 0x105, and the read of 0x105 returns
       a word that the faulty machine never wrote, so unknown against a known
       word. On a single-port code table the same fault writes and reads the
       same wrong word. The walker's state select, bypass and offset adder
       feed only the table address, so they would stay blocked.
     - major
     - A read-back pattern writes two words that differ in one address bit,
       reads the first and captures it, four pulses of ``clk`` in all. An
       address, enable or mask fault then decides which of two known words
       is read. Faults left in the address logic get a problem each, whose
       faulty read (or second write) must land on the other word.
     - ``make atpg``: the macro class by role before and after; ``make
       planted``: faults that only read-back patterns detect, one on a macro
       input pin; ``make atpg-selftest``: the alias case of
       ``tests/atpg/readback.v``.
   * - R22
     - Under the sequential macro model a two-port macro whose ``A_MEN`` is
       stuck at 0 never writes, every read is unknown, and a proof would call
       the fault untestable. Such proofs alone would lift test coverage over
       95% with no new detection.
     - major
     - The macro model only detects. Proofs keep release 1.1's rule on the
       capture frame, with macro outputs free and macro inputs observed, and
       undetected macro faults stay in the macro class. Every read-back
       pattern is also simulated against the faults proven untestable, and
       the run fails if one is detected.
     - ``make atpg``: the redundant class beside release 1.1's, and the
       contradiction check of the report.
   * - R23
     - The kit's two-port model reads the old word on a same-edge write, and
       skips a write whose enable or address is unknown. A generator without
       the collision and unknown rules would predict the old word, the kit's
       model would agree, and the gate simulation would show nothing, while
       the real macro's result is undefined.
     - minor
     - The generator reads unknown where the other port writes, or may
       write, the same word on the same edge, and makes every word and output
       that an unknown enable or address could reach unknown.
     - ``make atpg-selftest`` (CI): a same-edge collision, an unknown write
       enable and an unknown address in ``tests/atpg/readback.v``, each
       answered by hand as not detected; seen failing with one answer
       changed.
   * - R24
     - In shift both clocks pulse on one edge and no hold is timed between
       them. With a known fill, a core_clk flop whose scan enable is stuck at
       0 takes a reg_clk flop's data while shifting, and whether silicon
       takes the old or the new bit depends on insertion delay.
     - minor
     - In the flush simulation a flop whose scan enable a fault drops takes
       unknown from any D path that starts at a flop of the other clock.
     - ``make atpg-selftest``: a flop fed across clocks with its scan enable
       stuck at 0, answered as not detected by the flush.
   * - R25
     - The derivative's band was budgeted at its starting fill. With 40 um
       halos it keeps about 859,000 um2 of rows, which the routed cells would
       fill to about 66% (39% in the released design), and the released
       placement density of 0.60 with a site of padding cannot place even the
       starting netlist. Metal2 and Metal3 were projected near 80%.
     - major
     - The band is budgeted at its routed fill. The halo on the band side is
       20 um (937,205 um2 of rows in all), the placement density 0.70 with a
       site of padding, and a trial global route with no overflow came
       before any clock tree or routing work (Floorplan, The compact
       derivative).
     - runs/compact.rst: rows, fill at placement (54.5%) and routed (60.6%),
       overflow 0 at the trial route and after repair, layer usage and the
       congestion map.
   * - R26
     - The released floorplan check holds 3:2 within 0.001, 52% within one
       point and the centre macros within 1 um of the core's centre. The
       slot is about 2:1 at 69%, and the south row's wider register gap
       moves the lane 1 code table off centre, so the derivative would fail
       it by construction.
     - major
     - The floorplan check holds each design, and the flow's settings with
       the derivative's configuration applied, to that design's own targets:
       a given die exactly, the starting utilization within one point of
       69%, the macro places with the south row's gap, the halos and the pin
       windows.
     - ``make check-floorplan`` and ``make check-floorplan-compact`` in CI;
       seen failing on the derivative with a die 10 um taller than its
       configuration states, and as a sign-off fault of its configuration.
   * - R27
     - The locked limits bounded only the die area. A 3:2 outline at 70%
       (1,704.6 x 1,136.4 um) passes the area goal and is 146 um taller than
       the slot.
     - major
     - Goals on the die's width and height join the area goal in the
       derivative's locked limits.
     - The derivative's sign-off run, goals section: 1,980 x 990 um.
   * - R28
     - A ceiling of 64,000 cells with the sign-off command's size ratio of
       1.5 admits a synthesized netlist three times the plan.
     - minor
     - None, as in R9. The ceiling is twice the estimate on purpose, because
       synthesis settings alone move the count by half. The README reports
       the derivative's placed cells against 32,000.
     - README, placed cells of the derivative.
   * - R29
     - The raised capacitance cost the frozen layout 0.194 ns of setup at the
       slow corner. The derivative's Liberty and extraction rules come from
       unlocked entries of its configuration, and a derivative timed on the
       installed rules would pass every locked bar.
     - minor
     - The derivative's configuration carries a fault that only the updated
       kit catches, and ``scripts/check_kit.py`` reads each stage's log for
       the Liberty, LEF, layer RC and extraction rules that it used, the kit
       copy's manifest, and the netlists and databases for withdrawn cells.
     - ``make kit-check-compact`` in ``make signoff`` and, through placement,
       in CI; seen failing on a flow pointed at the installed kit; the
       faults ``compact_installed_kit`` and ``compact_withdrawn_buffer`` of
       the derivative's sign-off configuration.
