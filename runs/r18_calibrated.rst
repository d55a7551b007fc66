.. ----------------------------------------------------------------------
.. r18_calibrated.rst   Calibrated estimates, gate stubs without NDR
.. ----------------------------------------------------------------------

====================================================================
Run r18: calibrated global route, gate stubs without NDR, grid fix
====================================================================

1 Purpose
=========

Three fixes from the reads of run r17, tried on r14e's tree (the
``4_cts.odb`` that r16 and r17 started from), so that only they differ:

* Finding F6: the global route stage estimates with layer values fitted
  to r17's extraction (``calibrate_layer_rc`` in ``flow/platform.tcl``),
  so that its repair sees the loads that the detailed route will give.
* Finding F5: the clock gates' output nets lose the tree builder's
  double-spaced rule before the first global route (229 nets of 0.2 to
  9.4 um, each from a gate to the one buffer beside it).
* Static VDD drop of r17 (3.80%): the SRAM grid's halo is 1.0 um at the
  top and bottom, so that the first rail beyond a macro keeps its vias
  (``flow/pdn.tcl``).

The global route stage of commit 8d7b66c ran at 4 threads from 21:41,
and the route stage at 12 threads from 22:43. The grid fix belongs to
the pdn stage, which runs before placement; to keep r14e's placement,
the trial rebuilt the grid on the global route's database with that
stage's commands and the new halo (scratch script: supply wires and pins
removed, ``pdn.tcl``'s grids defined again, ``pdngen``), before the
detailed route. The global route had been made with the old grid. A
full rebuild from the new pdn stage has not run.

2 Global route
==============

Timing read by the stage itself, at SS with 5% derates, on the router's
parasitics (calibrated layer values in r18, the platform's in r16):

==============================  ==========  ==========
Figure                          r16         r18
==============================  ==========  ==========
overflow                        0           0
WNS before repair               -25.2 ps    -58.9 ps
TNS before repair               -630 ps     -5,223 ps
failing endpoints before        84          345
slew repair                     --          491 nets, 762 buffers
setup repair                    --          417 buffers, 412 resized
hold repair                     82 cells    301 cells
WNS after repair                +1.6 ps     -23.5 ps
TNS after repair                0           -67.4 ps
failing endpoints after         0           8
hold after repair               +8.0 ps     +2.8 ps
instances                       104,897     105,712
stage time                      2,689 s     3,181 s
==============================  ==========  ==========

The setup repair ended at -5.3 ps against its 5 ps margin (RSZ-0062,
``Unable to repair all setup violations``) before the hold repair; the
hold cells and the routes of the changed nets then brought the summary
to -23.5 ps. Read again from the saved database in a scratch session,
the same global route gave -8.9 ps (4 endpoints) and hold -1.3 ps, and a
second setup repair without buffer removal took 18 s to +5.1 ps with
hold unchanged. The stage does that second repair since commit 5227cb7.

Register clock arrival on the global route (own skew script, SS):
spread 121.2 ps, mean 450.0 ps (r16, platform values: 86.8 ps spread).
The calibrated capacitance applies to the clock nets too, which carry
the double-spaced rule above the gates, so the clock estimate here is
the more pessimistic one. Port registers: -54.2 to +31.0 ps,
``u_render.pixel_room`` outside the window (section 7).

3 Detailed route
================

=====  ==========  ===========  ==================
Pass   Violations  Time         r17 (violations)
=====  ==========  ===========  ==================
0      37,598      17 min 6 s   36,043
1      6,348       25 min 28 s  5,933
2      5,127       17 min 49 s  4,727
3      341         8 min 31 s   298
4      97          2 min 14 s   101
5      51          11 min 26 s  67
6      50          10 min 43 s  53
7      10          5 min 55 s   52
8      10          2 min 44 s   39
9      0           7 min 59 s   39
=====  ==========  ===========  ==================

The route ended at zero violations after pass 9, within the cap of 15,
in 6,801 s (1 h 53 min; r17: 2 h 42 min and 4 violations left). The
router reported 1 h 50 min elapsed and 15 h 10 min of CPU, with a peak of
38.9 GB. The tail from pass 4 took 41 minutes for 97 violations (r17:
75 minutes for 101). After pass 5, 36 of the 51 violations still lay at
x 160 to 170 um, y 60 to 70 um, among the shadow rows' leaf clock nets,
signal nets and the supply rails on M3 (``5_route_drc.rpt-5.rpt``): with
the stubs' rule gone the spot cleared within the cap, but it is still
where the route spends its last passes (section 7).

4 Sign-off of the routed database
=================================

As for r17's first sign-off, ``5_route.odb`` was copied to
``5_3_eco.odb`` in the trial checkout, and the finish, GDS and views
stages ran (27 s, 16 s and about 5 min), then ``scripts/signoff_all.sh``
with ``SIGNOFF_RECORD=0``, from 00:37 to 01:06.

=============  =========  ============================================================
Check          Verdict    Figure
=============  =========  ============================================================
routing        PASS       0 opens, 0 shorts, 0 violations (r17: 4 violations)
lvs            PASS       0 shorts, 0 opens (r17: 1 short)
drc            PASS       258 rules (r17: 1 V6 spacing marker)
ir             FAIL       VDD 0.49% (3.46 mV), VSS 0.47%; fails only because the pending
                          row of r17's 3.80% has nothing left under it
slack          OPEN       setup func SS -25.4 ps, 70 of 23,839 endpoints, -0.481 ns
                          (r17: -88.1 ps, 342, -6.03 ns); the 35 other items pass
electrical     OPEN       slew: 20 pins over 280 ps at SS, 3 at TT and FF, worst 333 ps
                          at the scan enable pins of the u_search.g_shadow[4] and [1]
                          row clock gates (r17: 111 pins, worst 360 ps)
clocks         OPEN       port skew 58.6 ps at SS (u_render.pixel_room, the register of
                          section 7); clock slew 67.4 ps at TT on 3 pins of
                          u_vector_store.u_column_slot
record         FAIL       runs/signoff.csv still holds r07's figures
others         PASS       lock, size, placement, structure, design, grid, bench,
                          crossings, equiv, coverage, mutants, parasitics, corners,
                          macros, power, gatesim, rtl, constrained, exceptions,
                          sdc, goals
=============  =========  ============================================================

The sign-off command's summary: ``SIGNOFF FAIL poteau_memc (not signed
off): 24 passed; failed: ir, record; open: slack, clocks, electrical``.

Timing by mode and corner (WNS):

============  ==========  =========  ============  ===========
Mode, corner  Setup       Hold       Output setup  Output hold
============  ==========  =========  ============  ===========
func SS       -25.4 ps    +15.4 ps   +114.0 ps     +82.2 ps
func TT       +129.2 ps   +8.9 ps    +227.3 ps     +54.1 ps
func FF       +201.6 ps   +2.7 ps    +295.1 ps     +37.8 ps
shift SS      +4,069 ps   +15.4 ps   +4,302 ps     +82.2 ps
shift TT      +4,206 ps   +8.9 ps    +4,354 ps     +54.1 ps
shift FF      +4,278 ps   +2.7 ps    +4,382 ps     +37.8 ps
============  ==========  =========  ============  ===========

The worst setup path (``runs/r18_worst_setup_path.txt``) runs from
``u_search.u_refine.g_line[6].u_right.q[49]`` through 17 cells to lane
1's stage 1 register ``q[421]``; its data takes 875 ps after a launch
clock of 420 ps. It is not the broadcast tree that r17's worst path
crossed. The worst hold path (``runs/r18_worst_hold_path.txt``) is at FF,
+2.7 ps, into ``u_fill.u_beat_data.q[46]``.

Other figures: power 90.15 mW at TT on the workload (SRAMs 68.25 mW,
clock 6.52 mW); 100,148 placed cells, utilisation 57.3%, cell area
14,095 um2; 1,088,214 um of wire and 1,328,102 vias; 18 timing
exceptions against the 19 that r07 recorded.

The project's own checks from the same script (``build/signoff_own``),
all PASS:

====================  ====================================================
Check                 Figure
====================  ====================================================
scan shift            17 chains, 11,060 flops, no mismatch
scan shift self-test  both broken copies fail (chain 5 cut, chains 3 and 12
                      swapped)
xcheck                no unknown control output, 2,035 core cycles
utilisation           57.3%, SLVT share 18.4% (limit 32%)
parasitics            both corners' SPEF of the views present
skew, SS              core_clk registers: mean 394.1 ps, spread 87.0 ps
                      (r17: 393.0, 94.6); gates 122.8 ps; SRAMs lead by
                      49.0 ps; cfg_clk 67.8 ps, 1.7 ps
skew, FF              core_clk registers: mean 240.2 ps, spread 62.9 ps
                      (r17: 239.6, 68.1); SRAMs lead by 32.0 ps; cfg_clk
                      39.7 ps, 1.7 ps
====================  ====================================================

At SS the port registers lie from -58.6 to +14.9 ps of the mean, with
only ``u_render.pixel_room`` outside the 47.1 ps window.
