.. ----------------------------------------------------------------------
.. r05_route.rst   First pass towards detailed routing
.. ----------------------------------------------------------------------

==================================================
Run r05: hold at both corners and detailed routing
==================================================

1 Purpose
=========

This run took the placed database of r03 through the clock tree, global
route with repair, and detailed route, to reach a first routed layout. It
ran with the stages as they stood just before commit d5badf2: the same
stages, except that ``cts.tcl`` had its SRAM gate moves inline (before they
moved to ``clock_taps.tcl``) and ``global_route.tcl`` did not yet move late
clock gates. Run again from the same placed database as the ``taps``
variant, the committed ``cts`` stage gave the same timing, buffer counts,
cell count and SRAM offsets after the tree. The clock tree and global
route ran at 4 threads, detailed routing at 12.

2 Changes against r04
=====================

* Hold is repaired with the slow and fast views loaded, because sign-off
  reads hold at FF. The tree builder stops with CTS-0118 on its dummy
  loads when both corners are loaded, so the tree and setup repair see the
  slow corner alone (``cts.tcl``) and hold is repaired in a second session
  (``cts_hold.tcl``).
* Global route is followed by slew, setup and hold repair on the router's
  parasitics, each with legalisation and an incremental reroute.

3 Results
=========

The timing summary is given below, setup at SS and hold at FF, with 5%
derates and propagated clocks.

==============================  ==========  ==========  =======  =========  =======  ========
Point                           Setup WNS   Setup TNS   Failing  Hold WNS   Failing  Cells
==============================  ==========  ==========  =======  =========  =======  ========
after tree and repair           +4.0        0           0        -19.6      48       100,636
after global route              -238.1      -8,389      260      -85.3      569      106,154
after repair at global route    -121.1      -1,036      53       -24.2      10       109,067
==============================  ==========  ==========  =======  =========  =======  ========

The stages took 478 s (tree, both sessions) and 2,819 s (global route with
repair). Hold repair at FF added 5,072 buffers after the tree against 2,392
at SS alone in r04. Global routing again has no overflow (M2 38.8%, M3
33.7%, M4 34.8%, M6 28.9%).

The clock arrivals at the two corners on the router's parasitics
(``r05_clock_skew.txt``) are given below, in ps.

==========  ==========  ======  ======  ======  ======  ======
Corner      Group       Sinks   Min     Mean    Max     Skew
==========  ==========  ======  ======  ======  ======  ======
SS          flops       10,990  433.5   517.9   657.1   223.6
SS          gates       245     250.2   420.3   522.9   272.8
FF          flops       10,990  264.9   313.6   425.8   160.9
FF          gates       245     156.1   257.7   319.9   163.8
==========  ==========  ======  ======  ======  ======  ======

The SRAM clock pins lead the mean register arrival by 41.8 to 63.4 ps at SS
(mean 51.8) and 46.5 to 66.9 ps at FF (mean 57.1).

Detailed routing was still running when this record was written. Its
violation count fell from 44,775 after the first iteration to 129 after
the fifteenth, at 9 to 33 minutes an iteration and 39 GB peak memory.

4 Diagnosis
===========

The worst path (``r05_grt_worst_path.txt``) goes from stage 1 to stage 2 of
refinement lane 1. Its launch clock arrives at 675.6 ps and its capture
clock at 488.1 ps, so 187.5 ps of the period is lost to skew, while the data
path itself takes 730 ps. All ten worst paths are of this kind. With the
placement estimate the registers spread only from 421 to 546 ps. On the
router's wires the trees below some clock gates come out late: 733 register
clock pins arrive after 600 ps, all below the gates of refinement stage 1
groups 7 and 8, the current block group 3, shadow rows 1, 2 and 5, and the
colour entry data of the fill unit. No RTL change is called for by these
paths.

5 Next
======

* Move the gates of late branches to earlier tree nets on the router's
  parasitics, ahead of the repair (now in ``global_route.tcl``, run as the
  ``taps`` variant from this run's placed database).
* Finish, GDS and the whole sign-off run once detailed routing ends.
