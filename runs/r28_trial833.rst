.. ----------------------------------------------------------------------
.. r28_trial833.rst   Runs r28 and r29, the 1.2 GHz grade at placement
.. ----------------------------------------------------------------------

==================================================
Runs r28 and r29: the 1.2 GHz grade at placement
==================================================

1 Starting point
================

Run r26's routed 1.0 layout (database after its eco stage, with its
extracted SPEF) was timed at 833.33 ps with ``constraints/func_fast.sdc``,
propagated clocks and the port budgets at the built tree, at SS for setup
and FF for hold, one corner a session. Setup read -104.8 ps (TNS
-91,131.8 ps, 2,316 endpoints) and hold +2.8 ps, as at 1.0625 GHz. The
worst register groups are listed below. This layout was repaired for
941.18 ps, so the figures show where the logic is long, not what a flow at
833.33 ps would reach.

===============================================  =========  =========
Group (worst endpoint's register)                WNS (ps)   Endpoints
===============================================  =========  =========
u_search.u_refine.g_lane[].u_lane.u_stage_1      -104.8     990
u_search.u_stage_1, u_stage_2                    -99.7      82
u_render.u_a1_step, u_a2_step                    -75.3      11
u_search.u_luma_window.g_row[].u_row             -69.0      60
u_render.g_ram[].u_ram (RGB macro inputs)        -65.7      36
u_search.u_refine.u_best                         -63.8      16
u_search.u_refine.u_halves                       -60.4      29
u_render.u_sm_step                               -59.8      49
u_render.u_sum, u_bank_one, u_bank_zero          -56.3      95
u_search.u_block_buffer                          -55.2      2
u_vector_store.u_column_slot                     -50.5      4
u_search.u_winner                                -45.2      30
u_passthrough.stage1 (fabric_in)                 -36.2      11
u_render.tail_beat (pix_tready)                  -20.6      14
===============================================  =========  =========

The worst paths, cell by cell, showed two kinds. The lanes, the search
stages and the render sums are deep (10 to 20 adder cells). The row
extraction, the render steps, the RGB and block-buffer inputs and the
vector store's column slots are wide: one register drives four levels of
buffers of fanout 15 to 32 before the logic. Their fixes are in section
13.2 of the specification.

fabric_in failed setup on 128 of its 528 bits (worst -36.2 ps), and every
one of those bits had 30 to 126 ps of hold to spare at FF (median 75 ps):
the hold repair of r26 had put an HB4xp67 cell (61 ps at FF, 158 ps at SS)
on each. The enable's worst path, from ``fill_has_beat`` to a lane clock
gate, had +36.2 ps. The windows derived from these figures are in section
13.4 of the specification.

2 Run r28: the 1.1 RTL at 833.33 ps
===================================

Run r28 took the RTL of release 1.1 (STATUS bit 1 folded into
``rtl/memc_regs.v``) through the flow at 833.33 ps to detailed placement,
with the flow files of 29a6258. Synthesis took 324 s, global placement
2,412 s and detailed placement 587 s. The outline stayed 1.0's (257.04 x
183.60 um). At placement, with the placement estimate and ideal clocks,
the groups below missed.

=========================================  =========  =========
Group                                      WNS (ps)   Endpoints
=========================================  =========  =========
u_search.u_refine.u_halves                 -160.9     15
u_search.u_refine.u_best                   -99.3      18
u_search.u_refine.g_lane[].u_lane          -81.2      544
u_render.u_a1_step, u_a2_step              -62.9      12
u_search.u_stage_1, u_stage_2              -42.6      52
u_render.tail_beat (pix_tready)            -36.3      48
u_search.u_luma_window.u_read_address      -32.8      11
u_render.u_sm_step                         -23.0      8
=========================================  =========  =========

Setup read -160.9 ps (TNS -19,161.8 ps, 711 endpoints), against -70.8 ps
for 1.0 at 941.18 ps at the same stage (r26's place report).

3 Run r29: the 2.0 RTL at placement
===================================

Run r29 took the 2.0 RTL of commit caa8fba (the four RTL commits from
cefd192) through the same flow. The figures of both runs at placement are
given below.

=============================  ==============  ==============
Figure                         r28, 1.1 RTL    r29, 2.0 RTL
=============================  ==============  ==============
synthesised cells              88,490          92,518
cell area, scan size (um2)     12,570          13,573
outline (um)                   257.04 x 183.60 263.088 x 187.920
die area (um2)                 47,193          49,439
utilisation at floorplan       53.5%           53.2%
placed cells                   99,546          95,679
flops                          11,060          13,666
utilisation at placement       56.2%           54.4%
SLVT share, placed             17.6%           24.0%
WNS setup                      -160.9 ps       -35.2 ps
TNS setup                      -19,161.8 ps    -279.2 ps
failing endpoints              711             13
WNS hold, ideal clocks         29.1 ps         31.4 ps
synthesis, gpl, place (s)      324, 2,412, 587 336, 2,957, 790
=============================  ==============  ==============

The aim for the RTL was placed setup within 5% of the period (-42 ps) at
SS, with scan flops, clock gates, 5% derates and 28 ps uncertainty. r29
meets it. Its remaining misses are listed below.

=========================================  =========  =========
Group                                      WNS (ps)   Endpoints
=========================================  =========  =========
u_search.u_luma_window.u_read_address      -35.2      17
scan_out[] (functional mode, 40% budget)   -26.4      5
=========================================  =========  =========

The read address path starts at the winner and runs through the
refinement's patch-line adder (winner_y + 11 + 4g) into the address
register. The scan output path is the last flop of chain 15,
``u_read_address.q[24]``, in the north of the die, driving a 361 ps wire
to its port on the south edge; the stitch order takes the flop nearest
the chain's end, and the later repairs buffer such wires. The clock tree
and the repairs after it were left to act on both.

At placement, with ideal clocks, ``pix_tready`` had +148.7 ps (r28:
-36.3 ps) and reached the skid buffer's read pointer through three gates.
``pix_tdata`` had +28.3 ps: the read pointer copy drove 16 loads through a
BUFx2, which the design repair after the tree sizes. fabric_in had
+255.8 ps on its worst bit before any hold cell; its window is judged
after the tree's hold repair.

The placement picture is ``runs/r29_place_small.png``. The luma macros
stand at the north corners, the RGB macros, the block buffer and the
vector store on the south edge, the logic in the centre, and the two
pass-through fences at the west and east edges.

4 Run r29 after placement
=========================

Run r29 went on from that placement as the first full pass of the 2.0
layout, a ``make signoff`` of commit 554abde in the build folder that held
r29's placement. Its clock tree and global route are given below, at SS
for setup and FF for hold, with 5% derates.

=============================  ===============  ===============
Figure                         clock tree       global route
=============================  ===============  ===============
stage time                     1,156 s          3,842 s
WNS setup after repair         +8.6 ps          +15.0 ps
TNS setup                      0                0
WNS hold after repair          +5.0 ps          -3.7 ps (4)
clock tree buffers, dummies    2,134, 1,151     --
hold buffers                   772              --
utilisation                    55.8%            --
instances                      99,744 cells     106,143
overflow                       --               0
=============================  ===============  ===============

Before its repairs the global route read -75.6 ps (TNS -1,326.9 ps, 70
endpoints) and hold -13.6 ps, and no layer overflowed (M2 42.4%, M3
38.0%, M4 41.7%, M5 17.7%, M6 34.9%, M7 4.2% of their derated tracks). The
congestion map (``runs/r29_grt_congestion.png``) is densest in the search
core east of the centre. The register skew, read from the tree on the
router's wires, is given below.

==========================  ========  ========
Figure                      SS        FF
==========================  ========  ========
flop arrival, mean          488.5 ps  303.4 ps
flop skew                   50.1 ps   39.1 ps
clock gates' spread         139.2 ps  80.2 ps
SRAM clock pins, mean       444.9 ps  276.4 ps
==========================  ========  ========

The flop skew is 6.0% of the period, against 62.3 ps (7.5%) routed in r26
and about 50 ps aimed at, so the tree, its late-gate moves and its SRAM
lead stay as in 1.0 for this pass. The pass-through band keeps no reserved
tracks: M6 is 34.9% used and nothing overflows.

The two port paths of section 13.4 of the specification are given below,
from the same database on the router's estimate, each corner in its own
session.

============  ======================  ======================
Port          setup at SS             hold at FF
============  ======================  ======================
fabric_in     +14.5 ps worst, median  -3.8 ps worst (4 bits),
              +33.5, none failing     median +45.2
pix_tready    +87.4 ps                +24.6 ps
============  ======================  ======================

Repairing hold against the 833 ps window, the flow chose a BUFx4 (19 ps at
FF) where r26 had HB4xp67 cells. Every fabric_in bit now meets setup, and
the four bits short of hold sit where the stage-1 clock arrives 38 ps after
the mean at FF (late derate) and 76 ps before it at SS (early derate). The
eco stage after the detailed route repairs hold with a margin of 3 ps and
trades the two.

The detailed route started at 14:13 at 12 threads. It and every stage
after it, the views and both sign-offs had not finished when this record
was written; the build folder keeps every database up to the global
route, so a later ``make signoff`` of the same commit starts at the route.

5 Run time
==========

The stage times of r28 and r29 are given below, at 4 threads, beside
other runs of this machine.

=========  ========  ========
Stage      r28 (s)   r29 (s)
=========  ========  ========
synth      324       336
gpl        2,412     2,957
place      587       790
cts        --        1,156
grt        --        3,842
=========  ========  ========

Global placement was timed command by command on a copy of r27's
database before it (``2_3_scan.odb`` of the 1.0 RTL, 4 threads). Of its
2,631 s, the first timing-driven iteration took 1,873 s: 1,055 s in its
design repair and 818 s in its rebuffering. The Nesterov steps took about
100 s and the ten routability iterations 133 s. With the 22,365 scan
enable and scan-in tie pins disconnected while the placer ran its
repairs, and joined again before the database was written, the same
design repair found and mended the same 873 slew violations with the
same 2,028 buffers in 50 s in place of 1,055 s, and the stage took
1,557 s. The scan nets (11,305 and 11,061 pins) are held at 0 in the
functional SDC, so the repair spends its time estimating and timing nets
that carry no timing, and the scan enable leaves the stage unbuffered
either way. At placement, on the placement estimate, that trial read
-63.2 ps (TNS -859 ps, 22 endpoints) against -56.5 ps (-818 ps, 32) and the
same wire length to 0.1%. Moving the first timing-driven iteration to 20%
overflow saved 281 s more but lengthened the wire by 11% and doubled the
TNS, so it is not wanted. The stage's result with the stock script was
byte-identical to r23's and r27's, so their 1,613 s difference was the
machine's load. The disconnected scan nets are not in the flow yet: their
effect after the clock tree and the routes is not measured.

In the clock tree stage, the setup repair spent 338 of its 407 s at one
endpoint (-37.0 ps), inserting and removing the same buffers, as in r23
and r27. From a saved database, the same repair with
``-skip_buffer_removal`` took 34.5 s in place of 285.7 s and ended at the
same slack (+5.2 ps, TNS 0). Hold and the later stages were not run on it.

The global route of r27's clock tree database was timed the same way,
beside other runs: pin access 508 s, the first global route 1,218 s (11 s
of routing and 17 overflow iterations), the first design repair 697 s and
the incremental route after it 903 s. The same repair step started from
the saved database in a new session took 205 s in place of 1,614 s, but
its repairs differed (455 against 743 failing endpoints after the first
setup repair), so it needs a detailed route and sign-off before it can
be taken. r29's global route took 3,842 s in all, against 5,451 s (r22)
and 8,472 s (r27, beside two sign-offs) for 1.0. In CI the flow to global
placement is 84% of the run, and the jobs beside it end within 10
minutes.

6 Not run
=========

Neither run was taken beyond the global route here. Routing, the eco
stage, fill, GDS, views, both sign-offs and the own checks on the final
layout of 2.0 are not run yet.
