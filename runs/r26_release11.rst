.. ----------------------------------------------------------------------
.. r26_release11.rst   Release 1.1: the ECO's route repair and sign-off
.. ----------------------------------------------------------------------

=====================================================================
Runs r24 to r27: the route of the 1.1 ECO and the sign-off of 1.1
=====================================================================

1 Purpose and set-up
====================

Run r23 (``runs/r23_eco1.rst``) built release 1.0 from an empty build
folder and stopped in the 1.1 ECO's route, whose DRC repair did not
converge. The runs below change only that repair and then run ``make
signoff`` of both levels. Each ran in a new checkout whose build folder,
under ``/var/cache``, was a copy of r23's: r23 ran every 1.0 stage of
c718b35 from an empty folder, and the 1.0 stage inputs of these commits
equal c718b35's by content, so ``make signoff`` found every 1.0 stage up
to date, from synthesis to views, and started with the 1.1 synthesis.
Thread counts were the pinned ones (``NUM_CORES`` 4, ``ROUTE_CORES`` 12).

=====  =======  ===========  =============================================
Run    Commit   Started      What it ran and how it ended
=====  =======  ===========  =============================================
r24    87b9300  03:21:08     ``make signoff``; the ECO stage stopped on a
                             new DRC marker, 1.0's sign-off was stopped
r25    f7c2cd5  04:03:18     ``make signoff``; stopped after three repair
                             rounds that did not converge
r26    4c5e5db  04:47:48     ``make signoff`` of both levels (sections 4
                             to 6), then ``--release`` (section 8)
r27    87b9300  04:02:34     ``make signoff`` from an empty build folder,
                             beside the others, ended in its detailed
                             route (section 7)
=====  =======  ===========  =============================================

All times are of 27 December 2026.

2 Run r24: new markers against the patched database
===================================================

r24's ECO route compared the router's DRC (``check_drc``) of its result
with the same check of the patched database in the same window, so that
only markers absent there count. The first route stopped on the short
under ``u_regs._013_`` as in r23, released that net and routed 65 nets
with no router violation (detailed route 260 s, then 227 s). In the
window (45.8 to 62.4 um by 3.8 to 126.3 um) the patched database gave 129
markers and the result 148, of which 129 were the same and 19 new: 14
corner spacing on M2 and M3 between a routed wire and a held one, three
end-of-line keep-outs, one end-of-line spacing on M4 at one via of
``u_regs.eco1_net3``, and one end-of-line spacing on M3 of a held net.
Each held signal net that a new marker named was released and the route
started again from the hold step, for two rounds:

=====  ===========  ============  ==================================
Round  Nets routed  New markers   Of them naming a held net (clock)
=====  ===========  ============  ==================================
1      65           19            15 (2)
2      77           13            13 (1)
3      87           16            7 (2)
=====  ===========  ============  ==================================

Round 3 also showed a Metal Spacing marker on M4 that names one routed net
only, which the rule of that commit (a new marker of a type and layer that
the patched database lacks stops the stage) stopped on at 03:59. That
check was thus seen to fail once. The make went on with 1.0's sign-off,
which was stopped at 04:00 for the next run (its scan shift had passed:
17 chains, 11,060 flops, 919 s).

Two findings came from r24's markers.

* Most of the check's markers lie on a few lines about 4 um apart, the
  edges of its own check tiles: 210 of the patched database's 224 in the
  widened window of rounds 2 and 3. Their boxes are 24 nm or less, on one net
  alone (metal spacing, end-of-line) or two. The M4 marker of round 3 is
  one of them.
* The corner-spacing markers are real. r24's result was written as DEF
  and GDS (``def2stream.py``) and the flow's KLayout deck
  (``platforms/asap7/drc/asap7.lydrc``) was run on 3 um clips around four
  of them: it flagged M2.S.6 or M3.S.6 (corner-to-corner spacing, 20 nm)
  at each of the four boxes, and nothing of M4's rules at the tile-edge
  marker. The same deck on clips of 1.0's GDS around the two
  corner-spacing markers that the check finds off its tile lines in 1.0's
  window (M4 and M5) flagged no corner rule. This probe is not committed;
  sign-off's DRC check, which runs the same deck on a draw of 10 um
  windows, is the judge.

So the router does not check corner spacing between a wire that it routes
and a held wire, and a route that is judged by its own violation count
alone would leave real M2 and M3 violations next to the changed nets.

3 Run r25: every held net released
==================================

r25 released held clock nets too and let up to six rounds run, each from
the hold step, so that each round routed every listed net again (65, 79
and 90 nets, about ten minutes a round beside 1.0's sign-off). Rounds 1
to 3 gave 19, 13 and 14 new markers, of which 15, 13 and 4 named a held
net. It was stopped at 04:47 in round 4, with its 1.0 sign-off, for a
repair that routes fewer nets a round.

The repair of 4c5e5db (specification, section 12.3) keeps the previous
round's scratch database from the second round on and routes again only
the nets of the new markers that name a held net. On M1 and M2, where a
new wire reaches its pin, the held net is released and routed with them
(an obstruction there left shorts at pins in r23). On M3 and above the
marker's box, grown by 2 nm, becomes an obstruction that stays in the
scratch database, so that the rerouted wire keeps off the held corner.

4 Run r26: the ECO stage
========================

``make signoff`` of 4c5e5db found every 1.0 stage up to date, synthesised
the patched copy (321 s) and then ran 1.0's sign-off and own checks beside
the ECO stage (``make -k -j 2``). The cone script found the same change as
before (23,564 endpoints compared, 106 restructured, 105 equal over every
value of their leaves, one compared over random values and changed:
``u_regs.u_read_data.q[1]`` D, 33 cells). The patch added 33 cells and
removed ``u_regs._600_`` to ``_603_``, with 64 nets to route (36 s).

The route, at 12 threads beside 1.0's sign-off:

=========================  ========  ===========  =======================
Step                       Time (s)  Nets routed  Result
=========================  ========  ===========  =======================
hold, access, route        340       64           short under
                                                  ``u_regs._013_``, which
                                                  is released
hold, access, route        323       65           0 router violations
check of the patched       75        --           129 markers in the
database (baseline)                               window
round 1 check              70        --           148 markers, 19 new, 15
                                                  of them naming a held
                                                  net
round 2 route (from the    257       14           0 router violations; 12
previous scratch)                                 obstructions, 3 held
                                                  nets released
round 2 check              72        --           9 new, 5 naming a held
                                                  net
round 3 route              263       5            0 router violations; 4
                                                  obstructions,
                                                  ``config_seed[2]``
                                                  released
round 3 check              49        --           4 new, none naming a
                                                  held net
=========================  ========  ===========  =======================

The route took 1,185 s in all and its router peaked at 6.0 GB. It routed
69 nets: the 64 of the patch, ``u_regs._013_`` and four held nets released
by markers (``u_fill._01599_``, ``u_regs._281_``, ``u_regs._306_``,
``config_seed[2]``). The four markers left are end-of-line keep-outs and
one end-of-line spacing on M4 at one via of ``u_regs.eco1_net3``, on the
line y = 55.872 um that carries many of the check's tile-edge markers; they
name that net alone. The stage copies the net list, the new markers and
both DRC reports into ``build/flow/reports/asap7/poteau_memc/eco1``.

The flow's KLayout deck, run as in section 2 on 3 um clips of 1.1's
final GDS around each of the 23 places where rounds 1 and 2 found a new
marker, flagged no rule of M2 and above there (the same probe reports
M2.S.6 and M3.S.6 at r24's boxes).

The stage's timing report (flow extraction, OpenSTA) before and after the
ECO:

==========================  ==============  =============
Figure                      1.0 (start)     1.1
==========================  ==============  =============
setup WNS, SS, func         +3.1 ps         +3.1 ps
setup TNS, SS, func         0               0
hold WNS, FF, func          +2.8 ps         +2.8 ps
hold WNS, SS, func          +15.9 ps        +15.9 ps
setup / hold, shift         +3.1 / +2.8 ps  +3.1 / +2.8 ps
pins over slew or cap       0               0
instances                   106,005         106,034
signal nets                 99,688          99,717
==========================  ==============  =============

The changed endpoint ``u_regs.u_read_data.q[1]`` D has +517.6 ps of setup
at SS in 1.1 (its new cone from ``u_frame_size.q[14]``) against +624.0 ps
in 1.0, and +56.4 ps of hold at FF against +54.7 ps.

Stage times of the 1.1 variant: synth 321 s, eco1 2,164 s, finish 49 s,
gds 24 s, views 567 s, so 2,804 s from 1.0's database to 1.1's views
against the one-hour aim.

A check that stops the stage was seen to fail with this code: the route
script alone, on the same patched database at 8 threads with
``ECO_ROUTE_REPAIR_ROUNDS=0``, routed 65 nets, found 19 new
markers and stopped with ``[ERROR ECO] 15 new router DRC markers name a
held or supply net, ...`` (exit 1).

5 Run r26: sign-off of both levels
==================================

Beside the ECO, 1.0's sign-off and own checks ran on r23's 1.0 layout,
and 1.1's started at 05:41:02, once its views were written. ``make
signoff`` ended with exit 0 at 06:16:54, after 5,346 s (1 h 29 min).

===========================  ==========================  ==========================
Item                         1.0 (``poteau_memc``)       1.1 (``poteau_memc_eco1``)
===========================  ==========================  ==========================
sign-off                     SIGNOFF PASS, 28 passed     SIGNOFF PASS, 29 passed
not applicable               frozen, antenna, rebuilt,   antenna, rebuilt, levels,
                             levels, faults, record      faults, record
setup WNS, func, SS/TT/FF    +3.1 / +143.8 / +210.7 ps   +3.1 / +144.1 / +211.2 ps
setup WNS, shift, SS/TT/FF   +4,088.8 / +4,220.2 /       +4,089.1 / +4,220.6 /
                             +4,287.2 ps                 +4,287.7 ps
hold WNS, both modes,        +15.9 / +9.0 / +2.8 ps      +15.9 / +9.0 / +2.8 ps
SS/TT/FF
setup and hold TNS           0 in every mode and corner  0 in every mode and corner
router violations, shorts    0, 0                        0, 0
LVS                          0 shorts, 0 of 101,703      0 shorts, 0 of 101,732
                             nets open                   nets open
DRC (99 of 494 windows)      0 violations, 75,137        0 violations, 75,136
                             stock markers               stock markers
IR drop VDD / VSS            0.49% / 0.50%               0.49% / 0.50%
power, workload at TT        90.18 mW                    90.18 mW
placed cells                 100,441                     100,470
utilisation, SLVT share      57.4%, 18.8%                57.4%, 18.8%
register skew SS / FF        62.3 / 49.2 ps              62.3 / 49.2 ps
SRAM offset SS / FF          -49.8 / -32.6 ps            -49.8 / -32.6 ps
port skew                    29.9 ps                     29.9 ps
frozen                       --                          ports, pins, pin order,
                                                         outline, placement and
                                                         clock tree unchanged
                                                         (placement: four removed
                                                         gates under ``except``)
ECO figures (goals)          --                          cells added 33 (<= 40),
                                                         removed 4 (<= 10), resized
                                                         0, moved 0, nets rerouted
                                                         85 (<= 200)
own checks                   all passed                  all passed, ``eco_time``
                                                         2,803 s (aim 3,600 s)
===========================  ==========================  ==========================

TNS is 0 because no endpoint has negative slack in any mode or corner;
sign-off reports the worst slack of each. The worst setup path at SS is
the same in both levels (``u_search.u_refine`` line to lane register),
and so is the worst hold at FF (``u_fill.head_data[63]`` to
``u_fill.u_beat_data.q[63]``, +2.8 ps). Sign-off counts 85 nets
rerouted, where the route script routed 69. A comparison of the net names
and wires of 1.0's ``5_3_eco.odb`` and 1.1's databases (an OpenROAD Python
script with the route's wire decoder, not committed) accounts for all 85:
the 69 routed nets, the four output nets of the removed gates, and six
``scan_out`` nets that the finish stage renames ``port_driver_0`` to
``_5``, as it does in 1.0, counted once by each name. The
equivalence check proved 647 outputs and 11,069 register next states of
the 1.1 layout equal to the patched synthesis.

Own checks of 1.1: scan shift (17 chains, 11,060 flops, 459 s) and its
self-test (a cut chain and two swapped chains both fail), four-state reset
simulation, utilisation and SLVT share, parasitics, clock skew at SS and
FF, and the ECO stage time. ``check_views.py`` passed on
``build/views_eco1`` as the views stage's last step (28 ports, 1,516
bits). The 1.1 datasheet timing (``scripts/datasheet_timing.py`` on
1.1's sign-off, clock reports and views) is ``runs/r26_datasheet_timing.txt``.
The two ``--record`` runs wrote both levels' figures to
``runs/signoff.csv``, whose 1.0 rows are now those of r23's layout.

The layout picture of 1.1 is ``runs/r26_layout_small.png`` (the finish
stage's picture, made 800 px wide with ImageMagick's ``convert -resize
800x -colors 128``).

6 Time of ``make signoff``
==========================

r26's ``make signoff`` took 1 h 29 min 06 s (04:47:48 to 06:16:54) with
every 1.0 stage up to date, against the aim of 1 h 30 min for the ECO and
both levels' views and sign-off after 1.0's eco stage. Its parts, beside
each other as ``make -k -j 2`` runs them:

=====================================  ========  ============================
Part                                   Time      Ran beside
=====================================  ========  ============================
1.1 synthesis and netlist              338 s     (alone)
1.0 sign-off and own checks            47 min    the ECO stage, r27's global
                                                 placement and clock tree
1.1 ECO, finish, GDS, views            2,803 s   1.0's sign-off
1.1 sign-off and own checks            36 min    r27's clock tree and global
                                                 route
=====================================  ========  ============================

A ``make signoff`` from an empty build folder adds 1.0's stages to the
eco stage: 5 h 07 min in r23 (20:37:54 to 01:44:32 of 26 and 27 December)
on this machine, so about 6 h 36 min in all.

7 Run r27: from an empty build folder
=====================================

r27 is a ``make signoff`` in a new checkout of 87b9300 with an empty build
folder under ``/var/cache``, started at 04:02:34 beside r25 and r26 (a
first start at 03:56:28 was ended by mistake within a minute). Its
checkout was moved on to f7c2cd5 and 4c5e5db while its 1.0 stages ran;
those commits change only ``eco/``, which no 1.0 stage reads. Its stages
ran beside the other runs, so their times are not those of a machine at
rest:

=========  ========  ========
Stage      r23 (s)   r27 (s)
=========  ========  ========
synth      269       387
gpl        2,117     3,730
place      428       688
cts        1,346     1,601
grt        5,440     8,472
=========  ========  ========

Its global route ended at 08:12:03 with setup at SS -84.3 ps before repair
(334 endpoints, TNS -5,149.4 ps) and +3.9 ps after it, hold +7.5 ps (+6.7
ps with the scan ports free), no pin over the slew limit and 106,095
instances. These are r21's figures at the same point to the tenth of a
picosecond and the instance, where r23 had +11.2 ps and 106,005: the
place stage, which does not repeat exactly (1.0's open items), went r21's
way this time. Its detailed route started at 08:12 and was stopped at
08:30 (29 GB and rising), since it could not end before the session and
a local CI run needed the memory; so r27 has no routed database, ECO or
sign-off. Its build folder
(``/var/cache/poteau/clean11``) holds every stage to the global route.

8 Release bars
==============

After r26, ``signoff run CONFIG --release --out build/signoff_release_NAME``
was started for both levels side by side on r26's results, beside r27's
global route. The 1.1 run was killed by the kernel's out-of-memory killer
after 787 s (its main process held 12.4 GB; the machine has 48 GB), with
every check that had ended passing (lock, placement, size, structure,
grid, design, bench, crossings, equiv, coverage, mutants, macros,
frozen). In r26 the two levels' sign-offs did not overlap (1.0's ended
at 05:40, 1.1's began at 05:41:02), so ``make signoff`` has not shown
what two full sign-offs at once need.

The 1.0 run ended with ``SIGNOFF PASS poteau_memc: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` after 2,200 s, its
record check comparing 17 of 17 figures with ``runs/signoff.csv`` as r26
wrote it. The 1.1 run, started again at 07:09 with only r27's global
route beside it, ended with ``SIGNOFF PASS poteau_memc_eco1: 30 passed;
not applicable: antenna, rebuilt, levels, faults`` after 1,849 s, its
record check comparing 17 of 17 figures. The verdict lines of both runs,
both levels' own-check summaries, the ECO's timing report and its
remaining new markers are in ``runs/r26_signoff.txt``.

9 State at the end of the record
================================

Both levels are signed off by r26, and both pass ``--release`` on its
results. Not run: a ``make signoff`` of both levels from an empty build
folder in one run (r27 was ended in its detailed route); the flow's
KLayout deck over the whole of the ECO's window (only clips at the repair
markers, section 4); two whole sign-offs at the same time in ``make
signoff``.
