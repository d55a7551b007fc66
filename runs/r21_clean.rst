.. ----------------------------------------------------------------------
.. r21_clean.rst   make signoff from an empty build folder
.. ----------------------------------------------------------------------

===================================================
Run r21: make signoff from an empty build folder
===================================================

1 Purpose
=========

A second run of every stage by ``make signoff`` at the pinned thread
counts (``NUM_CORES`` 4, ``ROUTE_CORES`` 12), in a new checkout whose
``build`` folder was an empty one under ``/var/cache``, to close r20's two
misses at their cause rather than in the eco stage. It started at
09:04:52 from commit 0129e52. One commit that changes stage inputs landed
while it ran and was pulled into its checkout before the first stage
that reads it, and the pending list before the sign-off step:

==========  ==========================================  ==================
Commit      Change                                      Pulled before
==========  ==========================================  ==================
21954da     global route stage: a slew repair at 20%    grt (09:53:36)
            margin and an input-port hold repair 8 ps
            beyond the others (findings F11, F12);
            eco stage and its report read the SDC
            again over the extracted wires
f94ad15     ``signoff/pending`` emptied, once the eco   sign-off (13:10)
            stage's figures showed nothing missing
==========  ==========================================  ==================

The other commits of the session change documents and scripts that no
stage reads. Before the run, the new tail of the global route stage was
tried on r20's saved global route (``5_grt.odb``): 272 cells in 151 s,
setup +5.0 to +9.1 ps, hold +5.7 to +7.8 ps, no slew miss, and r20's
worst slew pin at 76.6 ps on the estimate.

2 Repeatability
===============

The synthesis, global placement and scan stitch results are byte for
byte those of r20, but the place stage's ``optimize_mirroring`` flipped
29,749 cells against r20's 29,747 from the same database, and four cells
have another orientation (``u_fill._07965_``, ``u_passthrough._1487_``,
``u_passthrough.fabric_out[96]``, ``u_vector_store.u_upper_next.q[14]``).
From there on the run differs from r20 in small ways (global route
before repair -84.3 ps against -77.7 ps). The installed OpenROAD (26Q2)
thus does not repeat that command exactly at a fixed thread count. Not
worked round here.

3 Stage times
=============

From the run's ``times.txt``, at 4 threads and 12 for the detailed
route:

==============  ==========  ==========
Stage           Time        Ended
==============  ==========  ==========
synth           206 s       09:08:18
netlist         14 s        09:08:32
floorplan       14 s        09:08:46
pdn             3 s         09:08:50
scan            3 s         09:08:53
gpl             1,471 s     09:33:24
stitch          11 s        09:33:35
place           296 s       09:38:31
cts             905 s       09:53:36
grt             4,337 s     11:05:53
route           6,670 s     12:57:04
eco             411 s       13:03:55
finish          26 s        13:04:22
gds             17 s        13:04:39
views           339 s       13:10:19
signoff_all     2,070 s     13:44:49
==============  ==========  ==========

The global route stage took 533 s longer than r20's, of which the new
repairs after its last route account for about 150 s on r20's result;
the rest lies in its earlier repairs, which ran on a slightly different
placement (section 2).

4 Clock tree and global route
=============================

The tree stage gave the figures of r20: setup +5.8 ps and hold +5.0 ps
after its repair, 1,763 tree buffers, 999 dummy loads, 1,098 hold cells.
At SS on placement estimates the registers arrive from 392.8 to 454.1 ps
(mean 412.7 ps, spread 61.3 ps), the nine SRAMs 44.8 ps ahead of the mean
register on average.

The global route stage's own timing, at SS with 5% derates on the
router's calibrated parasitics:

======================================  ============  ============
Figure                                  r21           r20
======================================  ============  ============
overflow                                0             0
WNS before repair                       -84.3 ps      -77.7 ps
failing setup endpoints before          334           354
pins over the slew limit before         651           679
first slew repair                       758 buffers   784 buffers
                                        in 486 nets   in 509 nets
first setup repair                      435 buffers,  433 buffers,
                                        692 resized   505 resized
hold repair (margin 8 ps)               242 cells     146 cells
second setup repair (margin 5 ps)       13 buffers,   3 buffers,
                                        30 resized    21 resized
slew repair after the last route        23 buffers    20 buffers
                                        in 14 nets    in 13 nets
setup repair (margin 15 ps)             162 buffers,  149 buffers,
                                        183 resized   198 resized
hold repair (margin 4 ps)               1 cell        none needed
slew repair at 20% margin               222 buffers   --
                                        in 147 nets
input-port hold repair (8 ps more)      20 cells      --
setup repair (margin 15 ps)             3 buffers,    --
                                        48 resized
WNS after repair                        +3.9 ps       +5.0 ps
hold after repair                       +7.5 ps       +5.7 ps
hold after repair, scan ports free      +6.7 ps       +5.7 ps
pins over the slew limit after          0             0
instances                               106,095       105,788
======================================  ============  ============

The input-port repair lowered 847 minimum input delays by 8 ps
(``5_grt_port_hold.sdc`` is the SDC it started from). At global route
the registers arrive from 423.1 to 516.4 ps at SS (spread 93.2 ps) and
from 264.3 to 339.6 ps at FF (75.3 ps).

5 Detailed route
================

========  ===========  ==========
Pass      Violations   Time
========  ===========  ==========
0         37,475       19 min 5 s
1         6,740        28 min 32 s
2         5,097        18 min 8 s
3         255          8 min 56 s
4         57           2 min 22 s
5         38           9 min 0 s
6         38           8 min 34 s
7         0            13 min 21 s
========  ===========  ==========

The route ended at zero violations after 8 passes, within the cap of 15,
in 1 h 48 min 4 s, 38.6 GB at its peak; 1,087,092 um of wire and
1,336,771 vias. The 38 violations after pass 4 lay in x 132 to 172 um,
y 52 to 103 um, most of them on the root nets below the
``u_search.g_shadow`` gates (finding F5), as in r20; passes 5 and 6
spent 17.5 minutes there on one or two threads.

6 Eco stage
===========

The eco stage of 21954da read the extracted route at SS and FF, with 5%
derates and the SDC read after the SPEF:

===================================  ============  ============
Figure                               before        after swaps
===================================  ============  ============
setup WNS at SS                      -16.3 ps      +3.0 ps
failing setup endpoints              6             0
setup TNS at SS                      -36.9 ps      0
hold WNS at FF                       +0.4 ps       +0.4 ps
hold WNS at SS                       +18.4 ps      +18.4 ps
hold WNS at FF, scan ports free      +0.4 ps       +0.4 ps
pins over the slew limit             0             0
router markers                       0             0
cells swapped to SLVT                --            62 on setup
                                                   paths
===================================  ============  ============

Nothing missed after the swaps, so the stage kept the route (no open
net, 2 s in the route session) and took 411 s in all, with its two
extractions. Its report still labels the scan rows ``scan_en free``,
though since 58666d7 the scan inputs are free in them as well.

7 Sign-off
==========

``scripts/signoff_all.sh`` (sign-off 1.6d, with ``--record``), 13:10:19
to 13:28:13 for the sign-off command: ``SIGNOFF PASS poteau_memc: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. ``signoff/pending`` had been emptied (f94ad15) once the eco
stage's figures showed nothing missing, and was pulled into the run's
checkout before the sign-off step.

=========================  =========================================================
Check                      Figures
=========================  =========================================================
slack                      setup, functional: SS +3.0 ps, TT +139.2 ps, FF +210.7
                           ps; hold, functional and shift: SS +18.4 ps, TT +9.4
                           ps, FF +0.4 ps; shift setup SS +4,083.0 ps; TNS 0 in
                           every mode and corner
clocks                     port skew 29.0 ps at SS, 21.1 ps at TT, 16.7 ps at FF
                           (window 47.1 ps); clock pin slew 58.6 ps at TT (limit 60)
electrical                 no pin over 280 ps (worst 250.4 ps at SS), worst
                           capacitance 15.5 fF, fanout 32 of 32; port buffers pass
routing                    0 opens, 0 shorts, 0 rule violations
lvs, drc                   0 shorts, 0 opens; 258 rules on 99 of 494 windows
                           (74,890 markers of 16 stock rules not judged)
ir                         VDD 0.50%, VSS 0.45%
power                      90.17 mW on the workload at TT, SRAMs 68.25 mW, clock
                           6.50 mW, leakage 1.43 mW
goals                      ``bench_block_cycles`` 45 (at most 45), ``die_area_um2``
                           47,193 (at most 47,200)
others                     lock, placement, size, design, structure, grid, bench,
                           equiv, crossings, coverage, mutants, macros, parasitics,
                           corners, rtl, gatesim, constrained, exceptions, sdc
=========================  =========================================================

The worst setup path runs from ``u_search.u_refine.g_line[4].u_right.q[8]``
to lane 0's stage 1 (``runs/r21_worst_setup_path.txt``). The worst hold
path at FF, in both modes, runs from ``u_fill.u_beat_data.q[217]`` to a
data input of the luma window's SRAM ``g_macro[3]``
(``runs/r21_worst_hold_path.txt``), so its figure rests on the SRAM
model. Cells: 100,531 placed (1,763 clock tree buffers, 999 dummy loads,
1,361 hold cells), 5,555 taps, cell area 14,155 um2, utilisation 57.4%,
wire 1,087,092 um. The figures were written to ``runs/signoff.csv``.

8 Own checks and run time
=========================

``scripts/signoff_all.sh`` then ran the project's own checks (13:28:13 to
13:44:49), every one PASS:

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
scan_shift             17 chains, 11,060 flops, no mismatch
scan_shift_selftest    2 broken copies fail (cut chain 5, swapped chains 3 and 12)
xcheck                 no unknown control output, 2,035 core cycles
utilisation            57.4%, SLVT share 18.9% (limit 32%)
skew_slow              core_clk registers mean 394.4 ps, spread 60.8 ps; SRAMs
                       49.0 ps ahead of the mean
skew_fast              mean 240.5 ps, spread 47.4 ps; SRAMs 32.0 ps ahead
=====================  ==========================================================

``make signoff`` ended with exit 0 at 13:44:49, 4 h 39 min 57 s after its
start. From 13:28:39 the release run of section 10 ran beside the own
checks and loaded the machine to 15 cores, so those checks took 16.6
minutes, against about 17 in r20 with nothing beside them.
``check_view_timing.py`` on the views and this sign-off run:
``runs/r21_view_timing.txt``. ``datasheet_timing.py``:
``runs/r21_datasheet_timing.txt``.

9 Stages of the final commit
============================

With the checkout at the release commit, ``scripts/flow_stage.py``'s own
input digests were compared with the stamps in the run's build folder:
every stage from synth to views is up to date, so a ``make signoff`` of
that commit on this build folder goes straight to the sign-off step.

10 Release run
==============

``signoff run signoff/poteau_memc.toml --release --out
build/signoff_release`` ran on the same results from 13:28:39 to
13:48:08: ``SIGNOFF PASS poteau_memc: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. Here the record check compared the
figures in ``runs/signoff.csv``, which the run of section 7 had written,
and passed on all 17.

11 Not run
==========

* A second run to show that the result repeats; section 2 shows that it
  does not repeat exactly from the place stage on.
* The kept-wire eco route, which this run did not need.
