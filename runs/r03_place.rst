.. ----------------------------------------------------------------------
.. r03_place.rst   Placement after the slot-decode fix
.. ----------------------------------------------------------------------

===================================================
Run r03: placement after the slot-decode fix
===================================================

1 Purpose
=========

This run took commit 5660f8f (four lanes, slot decodes registered inside
the search chain, a pass flop for each lane) through ``make place`` at the
pinned thread count of 4, to judge placed timing against the trial target
of 5% of the period (WNS no worse than -47 ps) in ``func`` and met in
``shift``.

2 Results
=========

The flow's own report after detailed placement reads::

    worst setup to core_clk           -36.0 ps
    worst setup to cfg_clk            715.8 ps
    TNS setup                         -36.0 ps
    failing setup endpoints               1
    WNS hold (ideal clocks)            23.1 ps
    utilisation                        55.1 %
    placed cells                      92523

``scripts/report_timing_modes.tcl`` gives, at the slow corner with 5%
derates and placement parasitics:

=====  ==========  =========  =======  ===============
Mode   WNS (ps)    TNS (ps)   Failing  Hold, ideal (ps)
=====  ==========  =========  =======  ===============
func   -36.0       -36.0      1        23.1
shift  4,192.2     0          0        23.1
=====  ==========  =========  =======  ===============

The cell count by unit is given below.

==================  =======  ==========
Unit                Cells    Area (um2)
==================  =======  ==========
top level           9,199    909.7
u_control           1,408    201.8
u_fill              6,435    1,122.5
u_passthrough       2,112    431.1
u_regs              513      85.5
u_render            15,414   2,057.3
u_search            54,283   7,859.8
u_vector_store      3,159    423.1
total               92,523   13,090.8
==================  =======  ==========

There are 11,060 flops, all scan flops, in 16 chains of 686 or 687 on
core_clk and one of 70 on cfg_clk. The die is 257.04 x 183.60 um (aspect
1.400) and the core 45,308 um2; the Vt mix is 22.9% LVT, 58.1% RVT and 19.0%
SLVT (``scripts/report_utilisation.sh``: 17,602 SLVT cells). The floorplan
check passes every item, and ``signoff run --early`` on the placed database
passes lock, placement (taps), constrained, exceptions and sdc.

The before-and-after table against r02 is given below.

=========================  ==========  ==========
Figure                     r02         r03
=========================  ==========  ==========
WNS setup (ps)             -152.5      -36.0
TNS setup (ps)             -7,762.6    -36.0
failing endpoints          224         1
placed cells               97,064      92,523
=========================  ==========  ==========

3 Diagnosis
===========

The one failing path runs from the first to the second stage of lane 0's
adder tree (``r03_worst_path.txt``). The place stage runs no timing repair,
so this miss is left to the repair after the clock tree.

4 Not checked
=============

Clock tree, routing, hold with propagated clocks, the fast corner and IR
drop were not run.
