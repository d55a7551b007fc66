.. ----------------------------------------------------------------------
.. r30_first_pass.rst   Run r30, the first full pass of 2.0, and run r31
.. ----------------------------------------------------------------------

=====================================================================
Runs r30 and r31: the first full pass of 2.0 and the faster flow
=====================================================================

1 Set-up
========

Run r30 is the first full pass of release 2.0. It continued run r29
(``runs/r28_trial833.rst``, sections 3 to 5) from r29's ``5_grt.odb``:
``make signoff`` at commit bd07dc4, whose flow inputs equal those of
554abde, r29's commit (every stage up to ``grt`` was up to date by its
content stamp). It ran the detailed route, the eco stage, fill, GDS and
views, then ``signoff run`` in full on ``poteau_memc`` (941.18 ps) beside
the own checks, then on ``poteau_memc_fast`` (833.33 ps). Threads were the
pinned counts (``NUM_CORES`` 4, ``ROUTE_CORES`` 12). Beside it ran run
r31 (section 8) at 4 threads, from its global placement to its global
route; r31 then went on to its own sign-off after r30 had ended.

The 2.0 RTL is that of caa8fba; ``rtl/`` has not changed since.

2 Detailed route and eco stage
==============================

The route converged in five passes.

=====================  ===========  ==============
Step                   Time (s)     Violations after
=====================  ===========  ==============
pass 0                 1,106        34,605
pass 1                 1,681        4,389
pass 2                 1,073        3,103
pass 3                 522          113
pass 4                 81           0
detailed route         4,467        (13 h 56 min CPU, peak 39.7 GB)
route stage            4,651
=====================  ===========  ==============

The eco stage read the routed database at its own extraction. Before it,
setup was -5.4 ps at SS on one endpoint and hold -3.0 ps at FF on four
(TNS -6.4 ps), with no slew, capacitance or router miss. Threshold swaps
alone closed both, so no pin moved and the route was kept.

=================================  =========  =========
Figure (flow extraction, OpenSTA)  Before     After
=================================  =========  =========
setup WNS / TNS at SS              -5.4 /     +4.5 / 0
                                   -5.4 ps
hold WNS / TNS at FF               -3.0 /     +3.1 / 0
                                   -6.4 ps
hold WNS at SS                     +13.1 ps   +17.9 ps
cells to SLVT for setup            --         3
cells one threshold slower         --         23
for hold
nets routed again                  --         0
=================================  =========  =========

The stage took 464 s (repair 213 s, report 149 s).

3 Sign-off of both levels
=========================

``make signoff`` ended with exit 1 at 18:21:05, because each level's
sign-off ended in SIGNOFF FAIL on one check, ``clocks``. Every other
check passed or was not applicable, and the die-area goal of the nominal
level stood open in ``tb/pending``. Both misses now stand in
``tb/pending`` with their figures (section 5).

===========================  ==========================  ==========================
Item                         ``poteau_memc``             ``poteau_memc_fast``
                             (941.18 ps)                 (833.33 ps)
===========================  ==========================  ==========================
sign-off                     SIGNOFF FAIL, 26 passed;    SIGNOFF FAIL, 27 passed;
                             failed: clocks; open:       failed: clocks
                             goals
not applicable               frozen, antenna, rebuilt,   the same
                             levels, faults, record
setup WNS, func, SS/TT/FF    +57.3 / +171.1 / +229.7 ps  +4.5 / +122.6 / +181.2 ps
setup WNS, shift, SS/TT/FF   +4,133.8 / +4,247.6 /       the same
                             +4,306.2 ps
output setup, func, SS       +127.1 ps (pix_tdata[1])    +62.4 ps (pix_tdata[1])
hold WNS, both modes,        +17.9 / +9.3 / +3.0 ps      the same
SS/TT/FF
setup and hold TNS           0 in every mode and corner  0 in every mode and corner
router violations, shorts    0, 0                        0, 0
LVS                          0 shorts, 0 of 101,594      the same
                             nets open
DRC (103 of 513 windows)     0 violations, 67,816        the same
                             stock markers
IR drop VDD / VSS            0.54% / 0.49%               0.61% / 0.56%
power, workload at TT        93.77 mW                    105.71 mW
clock slew at TT             64.4 ps on 20 of 13,666     the same
                             register pins (limit 60)
port skew at SS              34.3 ps (limit 41.7)        the same
die area                     49,439 um2 (goal 47,200,    49,439 um2 (no goal)
                             open)
placed cells                 100,483                     100,483
utilisation, start to end    53.2% at the floorplan,     the same
                             54.4% placed (r29), 56.1%
                             final
SLVT share                   24.0% placed (r29), 23.7%   the same
                             final
===========================  ==========================  ==========================

TNS is 0 because no endpoint has negative slack in any mode or corner;
sign-off reports the worst slack of each. Sign-off's times were 1,425 s for
the nominal level, beside the own checks, and 1,264 s for the fast one.

The worst setup path of the fast level at SS (``runs/r30_worst_setup_path.txt``)
runs from ``u_search.u_current_block.q[465]`` through the refinement
lane's adder to ``u_search.u_refine.g_lane[3].u_lane.u_stage_1.q[281]``,
+4.5 ps: the lane's first stage, as at placement. The worst hold path at
FF (``runs/r30_worst_hold_path.txt``) is ``fill_tdata[113]`` to
``u_fill.head_data[113]``, +3.0 ps, in both levels.

Own checks on the final layout (``build/signoff_own/summary.txt``), all
passed:

=======================  =====================================================
Check                    Figure
=======================  =====================================================
scan shift               17 chains, 13,666 flops, no mismatch (255 s)
scan shift self-test     a cut chain (5) and swapped chains (3 and 12) fail
four-state reset         no unknown control output, 2,035 core cycles
utilisation, SLVT        56.1%, SLVT share 23.7% (limit 32%)
register skew, SS        57.0 ps, mean insertion 427.5 ps, SRAM offset
                         -42.3 ps
register skew, FF        34.7 ps, mean insertion 260.8 ps, SRAM offset
                         -26.8 ps
=======================  =====================================================

The layout picture is ``runs/r30_layout_small.png`` (the finish stage's
picture, made 800 px wide with ImageMagick's ``convert -resize 800x
-colors 128``).

4 Port slacks (G1)
==================

``scripts/report_port_slacks.tcl`` read the final database with the
views' SPEF of each corner, one corner a session, with the SDC read over
the extracted wires and 5% derates. Worst slack by bus, in ps:

==============  ===============  ===============  ===============  ===============
Bus             833.33 ps setup  833.33 ps hold   941.18 ps setup  941.18 ps hold
                at SS            at FF            at SS            at FF
==============  ===============  ===============  ===============  ===============
fabric_in       +8.8             +3.1             +57.3            (not run)
fabric_out      +172.5           +39.8            +221.1           (not run)
pix_tready      +131.1           +16.2            +195.8           (not run)
scan_out        +75.8            +85.0            +140.5           (not run)
==============  ===============  ===============  ===============  ===============

No bit of any bus is below zero in the three sessions that ran. The hold
session at 941.18 ps was not run: the hold budgets are the same at both
periods, and sign-off's hold figures of the two levels are equal. G1's
window is therefore met on the routed layout: fabric_in keeps 8.8 ps of
setup and 3.1 ps of hold at the fast grade, after the eco stage's slower
thresholds on its four short bits. The report also lists the other
buses (fill, vec, reg); unconstrained bits in it are the unused
``fill_tlast``, the register port's unused address and data bits, and the
scan inputs, which case analysis holds in func mode.

The script was first run on r26's 1.0 layout (``func.sdc``, SS), where
its fabric_in figure (+12.4 ps) agrees with r26's sign-off report
(+12.6 ps) to 0.2 ps.

5 Misses and their causes
=========================

Clock slew at TT. Sign-off's ``clocks`` check finds 20 of 13,666
register clock pins over the 60 ps limit at TT, worst 64.4 ps at
``u_render.u_entry_one.q[2]``, in both modes and both levels. All of them
are on leaf nets below the clock gates of ``u_render.u_entry_one`` and
``u_entry_zero``: BUFx12 leaf buffers with 12 to 18 sinks each, over boxes
of 60 to 67 um by 21 to 28 um (read from ``6_final.odb``). These are the
RGB write-port registers that 2.0 put beside the four render macros
(specification, section 13.2), one clock gate each, so each gate's leaves
span the macros' width. At SS the same pins read about 70 ps. The flow's
tree settings (``flow/cts.tcl``) do not bound a leaf's span, and no stage
repairs clock slew. Listed in ``tb/pending`` for both levels; the repair
(leaves split by distance, or a gate per macro) belongs to closure.

Die area. 49,439 um2 against the nominal level's locked goal of 47,200
um2 (1.0's), as listed since r29.

6 Margins of the two grades (F3)
================================

The same layout keeps 57.3 ps of setup at SS at 1.0625 GHz and 4.5 ps at
1.2 GHz, a difference of 52.8 ps against the 107.8 ps of the period; the
rest is the share of the port budgets and the lane path, which is the
worst at both periods. Hold is the same in both (+3.0 ps at FF), since
neither the hold budgets nor the tree change with the period. Release 1.0
and 1.1 closed at +3.1 ps of setup after 110 to 163 threshold swaps; here
the eco stage needed 3 swaps for setup and 23 for hold, and rerouted
nothing. What is left to the eco stage at closure is the clock-slew miss,
which threshold swaps cannot repair: it needs the tree's leaves changed,
so the route is touched.

7 Stage times
=============

r29's stages up to the global route ran in the session before this one,
beside other work; r30's from the detailed route on, beside r31 at 4
threads.

=================  ===========  ============
Stage              r29/r30 (s)  r31 (s)
=================  ===========  ============
synth              336          (r29's)
netlist            25           (r29's)
floorplan, pdn,    28           (r29's)
scan
gpl                2,957        1,128
stitch             26           12
place              790          483
cts                1,156        882
grt                3,842        2,197
route              4,651        4,631
eco                464          453
finish             29           26
gds                16           21
views              355          347
sign-off, nominal  1,434        1,594
and own checks
sign-off, fast     1,264        1,562
total              17,373       13,725
=================  ===========  ============

From an empty build folder, r29 and r30's stages add up to 17,373 s
(4 h 50 min), and r31's, with r29's synthesis to scan stages, to 13,725 s
(3 h 49 min). Both are sums of stages run at different times beside other
work, not one measured run from an empty folder.

8 Run r31: the flow with its run-time changes
=============================================

Run r31 is commit 0b4f392's flow on r29's ``2_3_scan.odb``: the scan
enable and scan-in tie pins taken off their nets while the global
placer's timing-driven resizer runs, the clock tree's setup repair
without buffer removal, and the global route's repairs in a session of
their own (``flow/grt_repair.tcl``) from the database that the routing
session writes. The reasons are measured in ``runs/r28_trial833.rst``,
section 5.

===============================  ==============  ==============
Figure                           r29             r31
===============================  ==============  ==============
gpl time                         2,957 s         1,128 s
placed setup WNS / TNS           -35.2 / -279.2  -48.7 / -402.2
                                 ps, 13          ps, 25
                                 endpoints       endpoints
placed cells, utilisation        95,679, 54.4%   95,585, 54.3%
cts time                         1,156 s         882 s
setup / hold after cts           +8.6 / +5.0 ps  +8.2 / +5.1 ps
tree buffers, hold buffers       2,134, 772      2,172, 758
grt time                         3,842 s         2,197 s
setup / hold after grt           +15.0 / -3.7    +15.1 / +1.2
                                 ps (FF)         ps (FF)
pins over the slew limit         0               1
instances                        106,143         106,025
===============================  ==============  ==============

The placement reads 13.5 ps worse, and the clock tree's repair takes
that back: after the tree the two runs are within 0.4 ps. The repair
session read back the routing session's figures exactly (-63.7 ps setup,
-15.8 ps hold, 146 slew pins, 105,337 instances, in both).

r31 then went on from its ``5_grt.odb`` through the same stages as r30
(``scripts/flow_stage.py`` route to views, then
``scripts/signoff_all.sh``), in the worktree of 0b4f392 with r30's
``tb/pending``. Its signoff runs judge no lock, because that worktree has
no lock folder beside it; ``signoff lock`` passes in the project's own
checkout.

===============================  ==========================  ==========================
Figure                           r30                         r31
===============================  ==========================  ==========================
route passes, violations after   5: 34,605 / 4,389 / 3,103   8: 36,874 / 5,933 / 4,123
                                 / 113 / 0                   / 180 / 3 / 1 / 1 / 0
route stage, peak memory         4,651 s, 39.7 GB            4,631 s, 38.7 GB
eco stage: setup at SS           -5.4 to +4.5 ps, 3 swaps    -4.4 to +3.9 ps, 5 swaps
eco stage: hold at FF            -3.0 to +3.1 ps, 23 swaps   -1.0 to +3.1 ps, 4 swaps
sign-off, 941.18 ps              FAIL (clocks), goals open   OPEN (clocks, goals)
sign-off, 833.33 ps              FAIL (clocks)               OPEN (clocks)
setup, func, SS, 833.33 ps       +4.5 ps (refine lane 3)     +3.9 ps (refine lane 3)
setup, func, SS, 941.18 ps       +57.3 ps                    +72.3 ps (fabric_in[109])
setup, func, TT / FF, 833.33 ps  +122.6 / +181.2 ps          +134.2 / +192.1 ps
hold, func, SS / TT / FF         +17.9 / +9.3 / +3.0 ps      +16.1 / +9.2 / +3.2 ps
                                                             (fabric_in[159] at FF)
TNS, every mode and corner       0                           0
clock slew at TT                 64.4 ps, 20 pins            69.3 ps, 16 pins
                                                             (worst u_vector_store.vec_tvalid)
register skew SS / FF            57.0 / 34.7 ps              60.4 / 33.6 ps
mean insertion SS / FF           427.5 / 260.8 ps            421.5 / 256.4 ps
port skew at SS                  34.3 ps                     37.2 ps
router, DRC, LVS                 0, 0, 0 shorts and opens    0, 0, 0 shorts and opens
IR drop VDD / VSS, 833.33 ps     0.61% / 0.56%               0.57% / 0.59%
power at TT, 833.33 / 941.18 ps  105.71 / 93.77 mW           105.52 / 93.60 mW
placed cells, utilisation, SLVT  100,483, 56.1%, 23.7%       100,365, 56.0%, 23.7%
own checks                       all passed                  all passed
views, sign-off (s)              355, 1,434, 1,264           347, 1,594, 1,562
===============================  ==========================  ==========================

Both levels' clock-slew miss is covered by the ``tb/pending`` rows, so
r31's verdicts are SIGNOFF OPEN; r30's were FAIL because its sign-off ran
before those rows were written. r31's sign-offs ran beside the CI run
below, which is why they took longer. Its stages from synthesis to the
sign-off of both levels add up to 13,725 s (3 h 49 min), with r29's
synthesis to scan stages.

The scan-pin join counts every SE and SI pin that is on no net before and
after; given a list with one pin left off, it stopped with "1 SE or SI
pins on no net after joining, 0 before", and given a flop that was gone,
with "scan flop or gate no_such_flop went away during placement".

CI's quick placement (``GPL_MODE=quick``, without the timing-driven and
routability-driven runs) took 129 s at 2 threads on the same netlist,
and ``scripts/check_floorplan.sh`` and ``scripts/check_fences_selftest.sh``
passed on its database. A local ``.ci/run`` of commit 5b9b744 (r31's
flow merged into the head), in a new clone with an empty HOME, passed
every step in 10 min 55 s beside r31's views and sign-off: the flow to
the quick placement took 421 s, the two early sign-offs 130 and 103 s,
and the nominal level's lock, design, bench, coverage and mutants 343 s
beside the flow. In release 1.1 it took 43.4 to 57 minutes.
