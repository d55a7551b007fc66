.. ----------------------------------------------------------------------
.. runs.rst   Table of flow runs
.. ----------------------------------------------------------------------

==========
Flow runs
==========

Every run that decided something is listed below, with its record. Timing
is at the slow corner with 5% derates; before the clock tree, clocks are
ideal. The DRC count of r07 is the sign-off run's router markers and
shorts. Area is the standard-cell area with taps, without macros. The
trees of r09 were built without timing repair, so it has no slack. The
figures of r10 marked CTS are after the clock tree with repair; its
global route ended without overflow, and its timing there was not read.
The sign-off figures of r11 are from its routed database before the eco
stage, signed off with the netlist writer of 9fb6f67; its DRC count is the
router's markers at the pass cap and the shorts that LVS saw. Trials r12
and r13 ran the flow of e76586a with the change that their records
describe, which is not committed. They were stopped before repair at global route, so their figures are
before repair, against r11's -151.6 ps, -14,075 ps and -129.2 ps there.
Run r14 tried three ways of keeping the pass-through fences (record
``runs/r14_pass_fences.rst``). (a) marks the flow of 1903576 without its
stage placement, so that the global placer read the fence groups itself,
routability-driven; (b) the same without the routability-driven mode.
Neither form was committed, and both were stopped after placement. r14c
is commit 1903576; its global route ended with overflow at the west fence
and stopped with GRT-0116, so its slack is that of the clock tree, as is
r14d's. (e) marks r14e, r14d with the delay cells freed for the tree's
hold repair, which commit 159dc32 carries on; its global route ended
without overflow, and its timing there was not read. Run r15 took r11's repaired database through the eco route of
e19fed3 (record ``runs/r15_eco_reroute.rst``); its DRC count is the
router's violations after its third pass; it was stopped in its fourth.
Run r16 read why setup fell from the tree to the global route and ran the
grt stage of 1694071, which routes the worst 10% of nets resistance-aware,
on r14e's tree database (record ``runs/r16_grt_resistance.rst``); its
figures are after the stage's repair. Run r17 routed r16's database at
12 threads and signed off the routed database before the eco stage
(record ``runs/r17_route.rst``); its DRC count is the router's markers at
the pass cap and the shorts that LVS saw, and its hold is the worst of
SS, TT and FF. Run r18 ran the grt stage of 8d7b66c (calibrated layer
values, gate stubs without their rule) on r14e's tree, rebuilt the power
grid with that commit's SRAM halo on the global route's database, routed
it and signed off the routed database before any eco stage (record
``runs/r18_calibrated.rst``). Trial r19 ran the cts stage of 37215a0 and
the grt stage of 5227cb7 on r14e's placement (same record, section 6);
its figures are after the stage's repair, on the calibrated estimate.
Run r20 ran ``make signoff`` from an empty build folder on the flow of
7af35d6 (record ``runs/r20_clean.rst``) and was stopped in its eco
stage's whole-block route; its figures are the sign-off of the routed
database with the eco stage's threshold swaps, and its hold is the worst
of SS, TT and FF in both modes (shift mode at FF). Run r21 ran ``make
signoff`` from an empty build folder on the flow of 21954da to its end
(record ``runs/r21_clean.rst``), with ``SIGNOFF PASS``. Its checkout
started at 0129e52 and took 21954da before the global route and f94ad15
before sign-off, so r21 is not one run of one commit. Run r22 is a
``make signoff`` from a new checkout of the release commit c718b35 with an
empty build folder, on another machine of the same kind with nothing else
running. It has no record of its own, and its figures are in the
section that follows the table. Run r23 is another ``make signoff`` of
c718b35 from an empty build folder, whose routed database is the start of
the release 1.1 ECO (record ``runs/r23_eco1.rst``). Its figures are
those of its eco stage, and its sign-off was stopped with the session.
Runs r24 to r27 are in ``runs/r26_release11.rst``. r24, r25 and r26 are
``make signoff`` of both levels in new checkouts whose build folders were
copies of r23's, so that every 1.0 stage was up to date; r24 and r25
stopped in the ECO's route repair and were ended before their sign-off
finished. The figures of r26 are its 1.1 sign-off. r27 is a ``make
signoff`` from an empty build folder beside them, which was ended with the
session; its figures are those of the last stage it finished.
Runs r28 and r29 are the 1.2 GHz grade (record ``runs/r28_trial833.rst``):
r28 the RTL of release 1.1 and r29 the 2.0 RTL, each implemented at
833.33 ps, with their timing at 833.33 ps. From r29 on, the table's timing
is at 833.33 ps. r29 placed at -35.2 ps (TNS -279 ps) with the 2.0 RTL of
caa8fba, and went on as the first full pass of the 2.0 layout, whose
figures here are those of its global route. Run r30 (record
``runs/r30_first_pass.rst``) is that pass from r29's global route on, at
bd07dc4, whose flow inputs equal r29's; its figures are the fast level's
sign-off (SIGNOFF FAIL on the clock slew at TT of 20 register pins), with
the area at sign-off. Run r31 is the flow of 0b4f392, with its run-time
changes, from r29's scan database to the sign-off of both levels (SIGNOFF
OPEN, the clock slew and the die area pending); its figures are the fast
level's. Run r32 (record ``runs/r32_reg_port.rst``) is ``make signoff`` of
da11619, the register-port change, from an empty build folder with r31's
flow; its figures are the fast level's sign-off. Run r33 (record
``runs/r33_signoff.rst``) is ``make signoff`` at 9178705 on r32's build,
which rebuilt nothing and ran a whole sign-off of each level with the
clock-slew rows gone from ``tb/pending``: SIGNOFF PASS at 1.2 GHz, and
SIGNOFF OPEN at 1.0625 GHz on the die area; its figures are the fast
level's, equal to r32's.

=====  ==============  ===============  ========  =========  ==========  ========  =========  =========
Run    Commit          Stage reached    WNS (ps)  TNS (ps)   Hold (ps)   Overflow  DRC count  Area um2
=====  ==============  ===============  ========  =========  ==========  ========  =========  =========
r01    5df3718         detailed place   -87.8     -6,639     21.6 ideal  --        --         16,368
r02    684259b         detailed place   -152.5    -7,763     20.5 ideal  --        --         13,616
r03    5660f8f         detailed place   -36.0     -36        23.1 ideal  --        --         13,251
r04    5660f8f         global route     -195.2    -7,821     -97.4       0         --         13,979
r05    before d5badf2  global route     -121.1    -1,036     -24.2 FF    0         --         --
r06    dc822d5         global route     -82.5     -1,169     -65.8 FF    0         --         --
r07    63b1eb9         sign-off         -130.8    -5,660     -27.3 FF    0         56 + 10    14,253
r08    0ef548f         global route     -89.9     -775       +7.7 FF     0         --         --
r09    f1387f9         clock tree       --        --         --          --        --         --
r10    014c7ea         global route     -1.0 CTS  -1.9 CTS   +5.0 CTS    0         --         --
r11    e76586a         sign-off, route  -72.8     -4,415     met FF      0         133 + 14   --
r12    e76586a         global route     -203.2    -29,018    -118.9      0         --         --
r13    e76586a         global route     -176.4    -10,741    -70.7       0         --         --
r14a   1903576 (a)     detailed place   -189.7    -30,002    31.0 ideal  --        --         --
r14b   1903576 (b)     detailed place   -107.3    -15,527    31.6 ideal  --        --         --
r14c   1903576         global route     +6.2 CTS  0 CTS      +4.9 CTS    31,405    --         14,057
r14d   b8af2cf         global route     +5.8 CTS  0 CTS      +4.6 CTS    21,766    --         14,043
r14e   b8af2cf (e)     global route     +5.8 CTS  0 CTS      +5.0 CTS    0         --         13,982
r15    e19fed3 (r11)   eco route        --        --         --          --        6,623      --
r16    1694071 (r14e)  global route     +1.6      0          +8.0        0         --         --
r17    1694071 (r14e)  sign-off, route  -88.1     -6,033     -1.7 FF     0         4 + 1      13,929
r18    8d7b66c (r14e)  sign-off, route  -25.4     -481       +2.7 FF     0         0 + 0      14,095
r19    5227cb7 (r14e)  global route     +4.1      0          -1.0 FF     0         --         --
r20    7af35d6         sign-off, route  +3.1      0          -1.2 FF     0         0 + 0      14,107
r21    21954da         sign-off, PASS   +3.0      0          +0.4 FF     0         0 + 0      14,155
r22    c718b35         sign-off, PASS   +4.1      0          +2.4 FF     0         0 + 0      --
r23    c718b35         eco stage        +3.1      0          +2.8 FF     0         0          --
r24    87b9300         1.1 ECO route    --        --         --          --        --         --
r25    f7c2cd5         1.1 ECO route    --        --         --          --        --         --
r26    4c5e5db         1.1 sign-off,    +3.1      0          +2.8 FF     0         0 + 0      14,149
                       PASS
r27    87b9300         global route     +3.9      0          +7.5        0         --         --
r28    29a6258         detailed place   -160.9    -19,162    29.1 ideal  --        --         13,761
r29    554abde         global route     +15.0     0          -3.7 FF     0         --         --
r30    bd07dc4 (r29)   sign-off, FAIL   +4.5      0          +3.0 FF     0         0 + 0      14,788
r31    0b4f392         sign-off, OPEN   +3.9      0          +3.2 FF     0         0 + 0      14,765
r32    da11619         sign-off         +0.6      0          +3.2 FF     0         0 + 0      14,778
r33    9178705 (r32)   sign-off, PASS   +0.6      0          +3.2 FF     0         0 + 0      14,778
                       fast, OPEN nom.
=====  ==============  ===============  ========  =========  ==========  ========  =========  =========

Run r22
=======

Run r22 took 6 h 05 min 46 s (14:24:56 to 20:30:42) and ended with exit
0 and ``SIGNOFF PASS poteau_memc: 27 passed``. The lock check was not
applicable, because that checkout had no locked limits beside it. Every
own check passed. Its stage times are listed below against r21's.

=========  ========  ========
Stage      r21 (s)   r22 (s)
=========  ========  ========
synth      206       224
gpl        1,471     1,948
place      296       380
cts        905       1,197
grt        4,337     5,451
route      6,670     8,798
eco        411       629
finish     26        42
gds        17        24
views      339       490
=========  ========  ========

The global placement, clock tree and global route took 25 to 33% longer
than in r21, so machines of one kind differ by that much. The route took
12 passes against r21's 8 (36,852 violations after the first, 0 after the
last, 38.9 GB peak) on a layout that differs from r21's from the place
stage on. The eco stage swapped 110 cells to SLVT and kept the route.
Sign-off and the own checks took about 45 minutes.

The margins held. Setup at SS was -11.0 ps before the eco stage's swaps
and +4.1 ps after them (TT +142.4, FF +213.6 ps; shift at SS +4,086.0
ps). Hold was +18.3, +8.4 and +2.4 ps at SS, TT and FF in both modes.
Register skew was 60.2 ps at SS and 43.2 ps at FF, mean insertion 396.1
and 241.6 ps, SRAM lead 49.2 and 32.1 ps, port skew 28.1 ps and clock pin
slew 59.2 ps. IR drop was 0.50% on VDD, power 90.18 mW, 100,513 placed
cells, utilisation 57.4% and SLVT share 18.8%, with no router marker and
no DRC fault.
