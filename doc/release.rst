Release 1.0
===========

Release 1.0 of Pinega-HEC is the frozen design ``pinega_hec`` on the
installed IHP SG13G2 kit and its ECO ``pinega_hec_eco`` on the kit with the
late release applied. The release is the commit that adds this page.
Its sign-off runs were made on commit 446254c, and the commits after it
change documents and run records only.

Contents
--------

=========================== ==================================================
part                        where
=========================== ==================================================
RTL, 19 files               ``rtl/``, listed in ``design.json``
reference model             ``model/``, with the generated cases in
                            ``tests/cases/``
testbench, twelve runs      ``tb/``
own checks                  ``tests/``, ``scripts/``
constraints, func and shift ``constraints/``
flow, synthesis to GDS      ``flow/``, driven by the Makefile
kit update and ECO          ``eco/``
sign-off configurations     ``signoff/pinega_hec.toml``,
                            ``signoff/pinega_hec_eco.toml``
documents                   ``doc/``
run records                 ``runs/``
=========================== ==================================================

The hand-off views are built, not committed. ``make signoff`` writes them
for both designs under ``build/views``: GDS, LEF abstract, a Liberty model
for each of the three corners, the netlist with and without supply pins,
SPEF for each corner and SDC for each mode. The Integration page says which
set serves which kit.

What was run
------------

============================================ =================================
run                                          result
============================================ =================================
``make signoff`` on a clean checkout of      SIGNOFF PASS for ``pinega_hec``
446254c: both designs built, both sign-off   and ``pinega_hec_eco``, own
runs, own checks, views and their checks     checks and view checks passed
``signoff run ... --release``, both          SIGNOFF PASS, both
configurations
``make ci`` (CI on every landing)            passed
============================================ =================================

The run records are in ``runs/``: the ECO in the record Kit update by ECO,
the release runs and the view checks in the record Release 1.0.

Known limitations
-----------------

* The standard's own low-entropy code set needs 3,428 table words and does
  not fit the 512-word code table of a lane (design review, row R1). The
  low-entropy part of the stream is decodable only with the code set that
  was loaded, and the tests use the project's own set.
* The sign-off command reads the frozen database against the updated kit's
  Liberty, which has no model for the 6,377 withdrawn cells, and then counts
  each of them as a logic change. The ECO's frozen comparison therefore
  starts from its swap stage, and ``make eco-check`` holds that stage to the
  frozen database (specification, Kit update).
* The Liberty models promise up to 0.205 ns more hold slack on the block's
  inputs than flat timing at the slow corner, within the allowance for the
  derate that the model leaves out (Integration, Timing models).
* core_clk reaches the registers 1.9 ns after the clock pin at the slow
  corner, and the chip's clock must balance that insertion. The SRAM clocks
  are taken early, the code tables by about 0.35 ns.
* The scan ports have no budget in function mode and are bounded by one core
  period. There is no capture-mode constraint and no test pattern set, and
  the code tables must be loaded again after a scan test.
* A register request sampled at the first two ``reg_clk`` edges after
  ``rst_n`` falls may end with ``reg_error`` (Interface, Resets).
* Three mutants survive the bench, each shown to be equivalent
  (``tb/README.rst``).
