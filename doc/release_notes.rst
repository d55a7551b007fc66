.. ----------------------------------------------------------------------
.. release_notes.rst   Release notes of poteau_memc 1.0
.. ----------------------------------------------------------------------

=================================
Poteau-MEMC release 1.0 notes
=================================

1 Release
=========

Release 1.0 hands off ``poteau_memc``, the motion-extrapolation engine of
the display controller, as a flat ASAP7 hard macro of 257.04 x 183.60 um
with nine SRAM macros. It is not yet released, because no sign-off of a
final layout exists, and no candidate commit is named. The last routed
layout is run r18: r14e's placement and tree, the global route stage of
commit ``8d7b66c`` and its power grid, routed without an eco stage
(record ``runs/r18_calibrated.rst``). The figures below come from its
routed database. The integration datasheet's pin, supply, power and IR
tables come from run r17; its clock, interface-budget and view timing
sections still come from run r07 (commit 63b1eb9) on the earlier
floorplan.

2 Hand-off files
================

The hand-off files are listed below with the make target that builds each.
Every target runs the stages before it when their inputs have changed.

===============================================================  ================================================  ===============
File                                                             Content                                           Target
===============================================================  ================================================  ===============
``build/views/poteau_memc.lef``                                  abstract LEF, pins and M1 to M7 obstruction       ``make views``
``build/views/poteau_memc_ss.lib``                               Liberty model at SS, functional mode              ``make views``
``build/views/poteau_memc_ff.lib``                               Liberty model at FF, functional mode              ``make views``
``build/views/poteau_memc.v``                                    netlist, no physical-only cells                   ``make views``
``build/views/poteau_memc_ss.spef``, ``poteau_memc_ff.spef``     extracted parasitics (one set of RC rules)        ``make views``
``build/views/poteau_memc.sdc``                                  hand-off constraints, functional mode             ``make views``
``build/flow/results/asap7/poteau_memc/base/6_final.gds``        layout, SRAM cells empty                          ``make gds``
``build/flow/results/asap7/poteau_memc/base/6_final.def``        final placement and routing with fill cells       ``make finish``
``build/signoff/poteau_memc/report.json``                        sign-off report                                   ``make signoff``
``build/signoff_own/summary.txt``                                the project's own checks on the final layout      ``make signoff``
``doc/integration.rst``                                          integration datasheet                             --
===============================================================  ================================================  ===============

The views stage ends with ``scripts/check_views.py``, which fails unless
the ports, directions and widths agree in the LEF, both Liberty models and
the netlist, and unless the netlist is free of physical-only cells. Two
files of the datasheet are generated from the LEF by
``python3 scripts/pin_table.py --run RUN build/views/poteau_memc.lef
doc/integration_pins.rst doc/integration_supplies.rst``. The comparison of
the Liberty models with the sign-off run is made by ``python3
scripts/check_view_timing.py --run RUN --report runs/RUN_view_timing.txt``
after ``make signoff``.

3 Sign-off verdict
==================

The routed database of r18, taken through the finish, GDS and views
stages, was signed off by ``signoff run signoff/poteau_memc.toml``
without ``--record``: ``SIGNOFF FAIL``. Routing, LVS, DRC and power
passed; slack (setup at SS), clocks and electrical were open under their
pending rows; IR failed only because the pending row of r17's VDD drop
had nothing left under it (VDD 0.49%, VSS 0.47%), and record because
the recorded figures are r07's; the other checks passed, among them
structure, equivalence, gate-level simulation, rtl, bench, coverage,
mutants and the goals. Run r18's record lists every check. No run of
``signoff run signoff/poteau_memc.toml --release`` was made, since the
layout is not signed off.

4 Open items
============

The open items are listed below, as recorded in ``signoff/pending``.

================================  ============================================================
Item                              State in r18, routed, before any eco stage
================================  ============================================================
setup, functional, SS             -25.4 ps, 70 endpoints, -0.481 ns in all
data slew                         20 pins over 280 ps at SS (3 at TT and FF), worst 333 ps
clocks                            port register skew 58.6 ps at SS (one register, moved by
                                  the tree stage since 37215a0, not yet routed); clock slew
                                  67.4 ps at TT on 3 pins
eco stage                         the whole-block reroute ended on r17 in 2 h 5 min; with the
                                  routed wires kept it stops on DRT-1231 (r18, section 9 of
                                  its record)
run time                          about 4 h 16 min without an eco stage; ``make signoff``
                                  within 5 h has not been shown
================================  ============================================================

5 What was run
==============

The runs behind these notes are listed below.

=================================  ======================================================  ======
Command                            Result                                                  Run
=================================  ======================================================  ======
``make ci`` at 6d9b377             passed in 26.3 minutes (synthesis cached);              CI
                                   ``block_cycles`` 45
grt stage of 8d7b66c on r14e's     -23.5 ps setup and +2.8 ps hold after repair, on the    r18
tree                               calibrated estimate; no overflow
detailed route of that database    0 violations after 10 passes, 1 h 53 min at 12          r18
                                   threads
sign-off of the routed database    SIGNOFF FAIL; ir and record fail; slack, clocks and     r18
                                   electrical open; routing, LVS and DRC pass
``make views`` on that database    ``check_views.py`` passed                               r18
cts stage of 37215a0 and grt       +4.1 ps setup, -1.0 ps hold at FF after repair; port    r19
stage of 5227cb7 on r14e's         registers within their window
placement
=================================  ======================================================  ======

The following were not run or cannot be run on this kit.

* Device-level LVS, because the kit has no LVS deck. Sign-off traced the
  GDS's metal and vias to the cells' pins only.
* Antenna checks, because the kit has no antenna rules.
* ``make signoff`` from an empty build folder on the current flow, and
  any eco stage to its end on the current flow (r17's ended, run by
  hand).
* DRC on the whole die in any run (the deck runs on a sample of windows).
* Timing, power and layout checks with real memories. The fakeram views
  are abstract and typical-only, so every figure that rests on them is an
  estimate.
* A simulation of the netlist in scan capture mode, and a timing model of
  scan shift.
* ``check_view_timing.py`` to a result: it fails on r17's and r18's
  sign-off runs, since no endpoint's worst path starts at ``fill_tuser``,
  so the datasheet keeps r07's view timing. ``pin_table.py`` ran on
  r17's views.
