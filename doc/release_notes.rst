.. ----------------------------------------------------------------------
.. release_notes.rst   Release notes of poteau_memc
.. ----------------------------------------------------------------------

=============================
Poteau-MEMC release notes
=============================

1 Release
=========

Release 1.0 hands off ``poteau_memc``, the motion-extrapolation engine of
the display controller, as a flat ASAP7 hard macro of 257.04 x 183.60 um
with nine SRAM macros. It is signed off by run r21 (record
``runs/r21_clean.rst``), a ``make signoff`` from an empty build folder
whose stage inputs are those of commit f94ad15. The release commit is
c718b35 (the repository carries no tags). It changes documents only
beyond f94ad15, and every stage of r21's build folder is up to date at
that commit. Every figure of the integration datasheet
that was measured again names r21.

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

``make signoff`` of run r21 ran ``signoff run signoff/poteau_memc.toml
--record`` and the project's own checks: ``SIGNOFF PASS poteau_memc: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``, and scan shift through all 17 chains of the final netlist, its
self-test, the four-state reset simulation, utilisation (57.4%, SLVT
share 18.9%) and clock skew at SS and FF passed. ``signoff run
signoff/poteau_memc.toml --release --out build/signoff_release`` on the
same results gave ``SIGNOFF PASS poteau_memc: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` (the record compared, 17 of 17 figures).

4 Open items
============

Nothing is pending in ``signoff/pending``. The aims and weaknesses below
stay open.

================================  ============================================================
Item                              State in r21
================================  ============================================================
register skew at SS               60.8 ps after routing, against an aim of about 50 ps
hold margin at FF                 +0.4 ps on a path that ends at an SRAM data input, on the
                                  typical-only SRAM model
eco stage                         any repair that moves a pin leads to a whole-block route of
                                  about 2 h; a kept-wire route stops on DRT-1231 or sweeps
                                  the whole die
repeatability                     the place stage's ``optimize_mirroring`` does not repeat
                                  exactly, so runs differ slightly from that stage on
CI time                           about 30 minutes against the 20-minute aim
================================  ============================================================

5 What was run
==============

The runs behind these notes are listed below.

=================================  ======================================================  ======
Command                            Result                                                  Run
=================================  ======================================================  ======
``make ci`` at 0129e52             passed in 31.6 minutes; ``block_cycles`` 45             CI
``make signoff`` from an empty     SIGNOFF PASS and every own check passed, in 4 h 40      r21
build folder                       min; route 0 violations after 8 passes; eco stage
                                   62 threshold swaps, route kept
``signoff run --release``          SIGNOFF PASS, 29 passed, record compared                r21
``check_view_timing.py``,          ``runs/r21_view_timing.txt``,                           r21
``datasheet_timing.py``,           ``runs/r21_datasheet_timing.txt``, the datasheet's
``pin_table.py``                   pin and supply tables
=================================  ======================================================  ======

The following were not run or cannot be run on this kit.

* Device-level LVS, because the kit has no LVS deck. Sign-off traced the
  GDS's metal and vias to the cells' pins only.
* Antenna checks, because the kit has no antenna rules.
* DRC on the whole die in any run (the deck runs on a sample of windows).
* Timing, power and layout checks with real memories. The fakeram views
  are abstract and typical-only, so every figure that rests on them is an
  estimate.
* A simulation of the netlist in scan capture mode, and a timing model of
  scan shift.

6 Release 1.1
=============

6.1 Release
-----------

Release 1.1 adds STATUS bit 1 (``size_invalid``), which reads 1 while
FRAME_SIZE holds a size outside the legal range (interface specification,
sections 4.2 and 4.3). It is made as a functional ECO on the routed
database of release 1.0 (specification, section 12), so the outline,
pins, placement and clock tree of 1.0 are kept. Release 1.0 (c718b35)
stays buildable and signed off beside it.

6.2 Hand-off files
------------------

The 1.1 hand-off files are listed below. They take the places of the
1.0 files of section 2 in the flow variant ``eco1``.

=====================================================================  ==============================================  ===================
File                                                                   Content                                         Target
=====================================================================  ==============================================  ===================
``build/views_eco1/poteau_memc.lef``                                   abstract LEF, unchanged pins and obstruction    ``make eco1-views``
``build/views_eco1/poteau_memc_ss.lib``, ``poteau_memc_ff.lib``        Liberty models at SS and FF                     ``make eco1-views``
``build/views_eco1/poteau_memc.v``                                     netlist, no physical-only cells                 ``make eco1-views``
``build/views_eco1/poteau_memc_ss.spef``, ``poteau_memc_ff.spef``      extracted parasitics                            ``make eco1-views``
``build/views_eco1/poteau_memc.sdc``                                   hand-off constraints, functional mode           ``make eco1-views``
``build/flow/results/asap7/poteau_memc/eco1/6_final.gds``              layout, SRAM cells empty                        ``make eco1``
``build/flow/results/asap7/poteau_memc/eco1/6_final.def``              final placement and routing with fill cells     ``make eco1``
``build/signoff/poteau_memc_eco1/report.json``                         sign-off report                                 ``make signoff``
``build/signoff_own_eco1/summary.txt``                                 the project's own checks on the 1.1 layout      ``make signoff``
=====================================================================  ==============================================  ===================

6.3 State
---------

Release 1.1 is commit 2c44b98. It is signed off by run r26 (commit
4c5e5db, record ``runs/r26_release11.rst``); from 4c5e5db to 2c44b98 only
documents, records and ``runs/signoff.csv`` changed. The commands behind this section are listed below.

==================================  ==================================================  =======
Command                             Result                                              Run
==================================  ==================================================  =======
``make signoff`` (both levels)      exit 0 in 1 h 29 min with every 1.0 stage up to     r26
                                    date; ``SIGNOFF PASS poteau_memc_eco1: 29
                                    passed`` and ``SIGNOFF PASS poteau_memc: 28
                                    passed``; every own check passed on both
                                    layouts
``signoff run ... --release`` on    ``SIGNOFF PASS poteau_memc_eco1: 30 passed`` and    r26
r26's results, both levels          ``SIGNOFF PASS poteau_memc: 29 passed``, each
                                    record 17 of 17 figures
1.1 ECO stage                       33 cells added, 4 removed, none moved or resized;   r26
                                    69 nets routed in three rounds, no new router DRC
                                    marker naming a held net; 2,164 s
1.1 timing (sign-off)               setup +3.1 ps at SS, hold +2.8 ps at FF, both       r26
                                    modes, TNS 0
1.1 views                           ``check_views.py`` passed (28 ports, 1,516 bits)    r26
1.1 sign-off, function checks       lock, design, bench (16 items), coverage and        --
                                    mutants passed; ``block_cycles`` 45
1.1 sign-off, ``--early`` on its    SIGNOFF PARTIAL; lock, constrained, exceptions      --
synthesised netlist                 and sdc passed
``eco/check_size_mutants.sh``       7 of 7 faults caught                                --
``.ci/run`` in a new clone          every step passed in 43.4 minutes (bf70ba8)         --
==================================  ==================================================  =======

The function checks ran as ``signoff run signoff/poteau_memc_eco1.toml
--only lock,design,bench,coverage,mutants``. ``make signoff`` of both
levels from an empty build folder in one run has not been made: run r23
built the 1.0 stages from empty and r26 took the rest (section 6.4).

6.4 Open in 1.1
---------------

* No single ``make signoff`` from an empty build folder of both levels
  (about 6 h 36 min from r23's and r26's times together).
* Register skew 62.3 ps at SS against about 50 ps, the pass-through band's
  tracks not reserved, and CI at 43.4 minutes against 20, as in 1.0
  (design review, finding E5).
* Sign-off's DRC draws 99 of the die's 494 windows. Around the ECO's
  route, the flow's KLayout deck was run on clips at the 23 places where
  the route's repair found markers (run r26, section 4); the rest of the
  ECO's window was not checked by the deck.
