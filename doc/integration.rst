.. ----------------------------------------------------------------------
.. integration.rst   Integration datasheet of the poteau_memc hard macro
.. ----------------------------------------------------------------------

====================================
Poteau-MEMC integration datasheet
====================================

1 Design
========

``poteau_memc`` is the motion-extrapolation engine of the display
controller, delivered as one flat ASAP7 hard macro with nine SRAM macros
inside. It estimates one motion vector per 8x8 luma block and renders each
frame again half a frame later for the 120 Hz panel. The function, the
streams and the register map are given in the Poteau-MEMC block
specification and the Poteau-MEMC interface specification. This datasheet
gives what the engineer who places the block in a chip needs.

This edition covers release 1.1, which adds STATUS bit 1 as a functional
ECO on the routed layout of release 1.0. Section 13 lists what differs
from 1.0 and is marked "(1.1)". Every other figure is that of release
1.0.

Every measured figure names the run that made it. The block is signed
off by run r21, a ``make signoff`` from an empty build folder whose
sign-off verdict is PASS (section 12). The timing tables of sections 3,
4, 6 and 7 are printed from that run by ``scripts/datasheet_timing.py``,
and the pin and supply tables of section 2 by ``scripts/pin_table.py``.
Figures still marked with an older run were not measured again. The main
figures of the block are listed below.

=================================  =============================================  ======
Item                               Value                                          Run
=================================  =============================================  ======
outline                            257.04 x 183.60 um, origin at the lower left   r21
core                               252.72 x 179.28 um, 2.16 um in from the edge   r21
core clock                         ``core_clk``, 941.18 ps (1.0625 GHz)           --
register-port clock                ``cfg_clk``, 5 ns, asynchronous to core_clk    --
standard cells (final layout)      100,531 and 5,555 taps, utilisation 57.4%      r21
SRAM macros                        9 (section 10)                                 --
signal pins                        1,516 on M4, M5 and M6                         r21
supply pins                        VDD and VSS, 24 M7 straps each                 r21
supply                             0.63 V at SS, 0.70 V at TT, 0.77 V at FF       --
power, workload at TT              90.17 mW (estimate, section 8)                 r21
=================================  =============================================  ======

2 Pins
======

2.1 Signal pins
---------------

The signal pins are listed below by edge. Positions are pin centres in um
from the block origin, along x on the north and south edges and along y on
the west and east edges. The shape gives the size of the pin rectangle
along the edge and into the block. Where a port has pins on two layers, the
number on each is given, and where its pins lie in two groups far apart,
each group has its own row.

.. include:: integration_pins.rst

The north edge carries the fill and vector streams, the south edge the
pixel stream, the register port, the clocks and the resets, and the west
and east edges the pass-through, each bit at the same height on both
edges, even bits on M4 and odd bits on M6, spread over 51.0 to 95.4 um.
The scan inputs sit at the west end of the south edge and the scan
outputs on the north edge, west of the fill stream. The ten register-port inputs that the block ignores
(``reg_addr[1:0]`` and ``reg_wdata[31:24]``) were placed at the west end of
the south edge, away from the rest of the port, and ``fill_tlast`` is not
read either. They may be tied off at the parent.

2.2 Supply pins and grid
------------------------

The block's supply pins are its M7 straps, listed below. They run north to
south over the whole core, VDD and VSS in pairs.

.. include:: integration_supplies.rst

Inside the block, M1 and M2 rails (0.018 um wide, 0.54 um pitch) follow the
rows, and M5 straps (0.12 um wide, 5.4 um pitch) and M6 straps (0.288 um
wide, 5.4 um pitch) join them to the M7 straps. Over the SRAM macros,
whose supply pins are M4 rails, M5 straps at 2.7 um pitch join the macro
rails to M6. The block has no shapes on M8 or M9.

The parent must join every M7 strap of both nets from its own M8 grid with
V7 vias. The static IR analysis of section 8 assumed ideal supplies at all
24 strap shapes of each net, so a strap left unconnected makes its figures
optimistic. Because the M7 straps run the full core height, every
horizontal M8 strap of the parent crosses all 48 of them.

3 Clocks
========

3.1 Clock ports
---------------

The clock ports are listed below. Sign-off drives each from a
BUFx4_ASAP7_75t_R, which stands for the leaf buffer of the parent's tree,
and uses 28 ps of setup and 8 ps of hold uncertainty with derates of 0.95
(early) and 1.05 (late).

=========  ==========  =========  =====================================
Port       Period      Pin        Domain
=========  ==========  =========  =====================================
core_clk   941.18 ps   south, M5  everything but the register port
cfg_clk    5 ns        south, M5  register-port handshake and chain 16
=========  ==========  =========  =====================================

In scan shift both clocks run at 100 MHz (section 7). The two clocks are
asynchronous. The only crossings are the register-port handshake, whose
paths are bounded to one core_clk period, so the parent needs no relation
between the clocks.

3.2 Insertion delay
-------------------

The insertion delay of each clock is given below at SS and FF. The Liberty
columns are the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of
the hand-off models (the lower and the higher of rise and fall). The
register columns are the clock arrivals at the flops in the sign-off run,
midway between early and late.

=========  ======  ===========  ===========  ============  =============  ============  ======
Clock      Corner  Liberty min  Liberty max  Register min  Register mean  Register max  Run
=========  ======  ===========  ===========  ============  =============  ============  ======
core_clk   SS      304.6 ps     452.5 ps     365.4 ps      394.4 ps       426.2 ps      r21
core_clk   FF      185.6 ps     281.2 ps     224.5 ps      240.5 ps       271.9 ps      r21
cfg_clk    SS      54.3 ps      66.0 ps      66.8 ps       67.8 ps        68.5 ps       r21
cfg_clk    FF      33.3 ps      37.5 ps      38.8 ps       39.7 ps        40.3 ps       r21
=========  ======  ===========  ===========  ============  =============  ============  ======

The Liberty arcs are the model writer's own bounds of the tree, taken
without the clock port's driver and without derates. They differ from the
register arrivals by up to 61 ps at SS (the Liberty minimum below the
earliest register), and the cause of each difference has not been read
further.

3.3 Latency for balancing
-------------------------

Every port budget of section 4 is counted from the mean clock arrival at
the block's registers. The parent must therefore balance its tree so that
the edge reaches ``core_clk`` earlier than its own registers by the mean
arrival below, and ``cfg_clk`` likewise. Where the parent's clock tree tool
takes a macro's insertion delay from its Liberty arcs, the mean figures
below should be given to it instead.

=========  ==============  ==============  ==============  ======
Clock      SS              TT              FF              Run
=========  ==============  ==============  ==============  ======
core_clk   394.4 ps        296.2 ps        240.5 ps        r21
cfg_clk    67.8 ps         49.7 ps         39.7 ps         r21
=========  ==============  ==============  ==============  ======

The 1,718 ``core_clk`` registers that sign-off counts as port registers
arrive within 29.0 ps of the mean at SS, 21.1 ps at TT and 16.7 ps at FF,
against a window of 47.1 ps (5% of the period), and the 65 ``cfg_clk``
port registers within 1.0 ps (r21). The SRAM clock pins are taken ahead
of the mean register arrival by 49.0 ps at SS (30.1 to 66.7 ps over the
nine macros) and 32.0 ps at FF (17.1 to 44.6 ps), against about 60 ps
planned (r21, estimates).

4 Interface timing
==================

4.1 Budgets
-----------

Each interface has the input and output budget below, a fraction of its
clock's period counted from the mean register arrival of section 3.3. An
input budget is the latest arrival of the data at the pin after that
reference edge, and an output budget the time the parent needs after the
pin, so the block uses the rest of the period. Minimum delays are 0 at
every port. Sign-off drives every input from a BUFx2_ASAP7_75t_R and loads
every output with 4 fF. The last columns hold the sign-off run's worst
setup slack at SS and worst hold slack at FF over the interface's ports.

============================  ==========  ========  ==============  =============  ==========  =====
Interface                     Clock       Budget    Budget, ps      Setup, SS      Hold, FF    Run
============================  ==========  ========  ==============  =============  ==========  =====
fill stream in                core_clk    45%       423.5           +84.8 ps       +27.5 ps    r21
fill_tready, vector stream    core_clk    45%       423.5           +250.3 ps      +49.0 ps    r21
pix_tready                    core_clk    40%       376.5           +78.2 ps       +44.8 ps    r21
pixel stream out              core_clk    40%       376.5           +249.4 ps      +45.6 ps    r21
fabric_in                     core_clk    55%       517.6           +6.6 ps        +11.0 ps    r21
fabric_out                    core_clk    55%       517.6           +227.9 ps      +37.7 ps    r21
register port in              cfg_clk     40%       2,000           +2,800.9 ps    +15.0 ps    r21
register port out             cfg_clk     40%       2,000           +2,810.2 ps    +51.8 ps    r21
scan_out, functional mode     both        40%       376.5, 2,000    +139.4 ps      +48.6 ps    r21
============================  ==========  ========  ==============  =============  ==========  =====

Chains 0 to 15 run on ``core_clk`` and chain 16 on ``cfg_clk``, so the scan
outputs take 376.5 ps and 2,000 ps. In functional mode the scan inputs are
held low at sign-off and are not timed. In r21 every interface meets its
budgets at both corners. The tightest is ``fabric_in``, with +6.6 ps of
setup at SS (``fabric_in[397]``).

The resets are not given a budget. Each feeds only a two-flop synchroniser
and is bounded to one period of its clock (941.18 ps and 5 ns) with no hold
check. The worst reset slack is +865.2 ps at SS (r21).

4.2 Liberty models against sign-off
-----------------------------------

The hand-off Liberty models (``poteau_memc_ss.lib`` and
``poteau_memc_ff.lib``) are scalar setup and hold checks at the inputs and
clock-to-output tables at the outputs, written by OpenSTA's
``write_timing_model`` from the routed layout. Such a model carries no
derate, no clock uncertainty and no driver at the ports. The difference to
the sign-off run was measured with ``scripts/check_view_timing.py`` at six
inputs and five outputs, and its output for r21 is
``runs/r21_view_timing.txt``. The results are given below, as the sign-off
figure less the Liberty figure.

=========================================  ================  ===============  ======
Figure                                     SS                FF               Run
=========================================  ================  ===============  ======
input setup, core_clk ports                +61 to +95 ps     +36 to +50 ps    r21
input hold, core_clk ports                 +17 to +45 ps     +16 to +30 ps    r21
input setup and hold, register port        -3 to +39 ps      -1 to +18 ps     r21
clock to output (latest)                   +8 to +16 ps      +4 to +7 ps      r21
clock to output (earliest)                 -28 to -8 ps      -14 to -5 ps     r21
=========================================  ================  ===============  ======

Two rules follow for the parent.

* The models are optimistic at the inputs, at the ports compared by up to
  95 ps of setup and 45 ps of hold at SS on core_clk, and 50 ps and 30 ps
  at FF. A parent that closes timing on the models should keep that
  margin, or time the inputs against the budgets of section 4.1 directly.
* The models hold one clock-to-output arc, the latest. The earliest output
  change comes up to 28 ps sooner at SS and 14 ps sooner at FF (both
  ``fill_tready``), so the parent's hold check at the block's outputs
  needs that much margin.

The clock-to-output tables are indexed by the whole capacitance on the
block's output driver. The pin capacitance of an output is the block's own
share of that net, so the table must be read at the parent's load plus the
pin capacitance. ``fill_tready`` also drives logic inside the block and has
42.9 fF of pin capacitance at SS (r07). A parent tool that reads its table
at the parent's load alone will be 42 ps optimistic there.

The models describe functional mode only. ``scan_en`` has no arcs, and no
model of scan shift is delivered (section 7).

5 Resets
========

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous to assert.
Each is synchronised by two flops in its own domain and then used as a
synchronous reset. The rules the parent must keep are given below, after
the Poteau-MEMC interface specification, section 5.

============  ================  =======================================================
Reset         Minimum length    Effect
============  ================  =======================================================
core_rst_n    16 core_clk       clears the stream logic, the pipelines and the
                                registers to their reset values, after which the
                                block discards fill beats until one with
                                ``fill_tuser``
cfg_rst_n     8 cfg_clk         clears the register-port handshake only, and leaves
                                the registers and the streams undisturbed
============  ================  =======================================================

At power-up both resets are asserted, and ``core_rst_n`` is released no
earlier than 3 ``cfg_clk`` and 4 ``core_clk`` cycles after ``cfg_rst_n``
falls. Both clocks must run while a reset is held. ``cfg_clk`` may stop
outside a reset, also during an access, which completes when it runs again.
From the third rising edge of ``core_clk`` after ``core_rst_n`` falls,
``fill_tready``, ``pix_tvalid`` and ``vec_tvalid`` are low, and no port
accepts a transfer while the logic behind it is in reset. Beats taken before
that edge are lost, so the fetch engine restarts with the next frame pair.
After power-up, either reset may be asserted alone or with the other. A
register access in flight across a core reset waits and is performed and
acknowledged once after it. ``reg_ack`` can rise during a core reset that
fell up to 3 ``cfg_clk`` cycles before it, and a write that the reset
cleared is performed again if ``reg_req`` is still high when
``core_rst_n`` rises. A write is lost if a core reset clears it and
``core_rst_n`` rises 2 or more ``cfg_clk`` cycles after ``reg_req`` fell.
The SRAM contents are not cleared. The pass-through runs on during either
reset.

6 Pass-through
==============

``fabric_out`` equals ``fabric_in`` two ``core_clk`` cycles earlier, through
two 528-bit register stages that are never stalled, gated or reset. Stage 1
sits in a fence 11.29 um wide at the west edge of the core and stage 2 in
one at the east edge (floorplan of r07), both inside the band from y = 50.96 um to 95.44 um
that the ``fabric_in`` and ``fabric_out`` pins share. The nets between the
stages cross the die on M6 tracks (and M4 where rows are free), so the
west-to-east segment has a whole cycle.

The parent may use 55% of the period (517.6 ps) on each side, counted from
the mean register arrival. The block keeps the other 45% (423.5 ps, less
uncertainty and the register's setup) from ``fabric_in`` to stage 1 and
from stage 2 to ``fabric_out``. The sign-off run's worst slacks on the
three segments are given below.

========================  ==============  =============  ======
Segment                   Setup, SS       Hold, FF       Run
========================  ==============  =============  ======
fabric_in to stage 1      +6.6 ps         +11.0 ps       r21
stage 1 to stage 2        +392.3 ps       +102.0 ps      r21
stage 2 to fabric_out     +227.9 ps       +37.7 ps       r21
========================  ==============  =============  ======

The input side has the least margin, +6.6 ps of setup at SS in r21, so the
parent must keep ``fabric_in`` within its 55%.

7 Scan
======

Every flop is a scan flop, stitched into 17 chains by location within one
clock domain. ``scan_en`` high selects shift, and also holds the clock
gates open through their test enable. In functional operation ``scan_en``
must be held low. The chains are listed below with their lengths in the
final netlist. A chain marked inverted delivers the complement of the
shifted data at its ``scan_out``, because it holds an odd number of scan
flops that shift through their inverted output.

========  =========  =====  ===========================  ========  ======
Chain     Clock      Flops  Ports                        Inverted  Run
========  =========  =====  ===========================  ========  ======
0         core_clk   686    scan_in[0], scan_out[0]      no        r21
1 to 7    core_clk   687    scan_in[n], scan_out[n]      yes       r21
8         core_clk   686    scan_in[8], scan_out[8]      no        r21
9 to 15   core_clk   687    scan_in[n], scan_out[n]      yes       r21
16        cfg_clk    70     scan_in[16], scan_out[16]    no        r21
========  =========  =====  ===========================  ========  ======

The chains hold 11,060 flops in all (r21). Shift runs at 100 MHz on both
clocks with the constraints of ``constraints/shift.sdc``, where every scan
port has a 40% budget of the 10 ns period (4 ns), the driver
BUFx2_ASAP7_75t_R and a 4 fF load. The shift-mode figures of the sign-off
run are given below.

=====================================  ============  ======
Figure                                 Value         Run
=====================================  ============  ======
worst setup slack, shift, SS           +4,083.0 ps   r21
worst hold slack, shift, FF            +0.4 ps       r21
``scan_in`` setup, SS                  +5,595.9 ps   r21
``scan_in`` hold, FF                   +11.7 ps      r21
``scan_out`` setup, SS                 +5,574.7 ps   r21
``scan_out`` hold, FF                  +48.6 ps      r21
=====================================  ============  ======

The worst shift-mode hold is the functional path from ``u_fill`` to an
SRAM data input of the luma window, which both modes time alike, and
rests on the SRAM model (section 10). The project's scan-shift
simulation passed all 17 chains of the final netlist of r21, and failed, as it should, on a
copy with chain 5 cut and on one with chains 3 and 12 swapped. Capture
mode has not been simulated on the netlist.

8 Power and IR drop
===================

The power of the block on the workload test at TT (0.70 V), from the
sign-off run's activity, is given below. The SRAM figure rests on the
fakeram models (section 10), so it and the total are estimates. The
activity comes from a simulation without cell delays, so glitch power is
left out.

==============================  ============  ======
Group                           Power         Run
==============================  ============  ======
clock network                   6.5 mW        r21
sequential cells                5.5 mW        r21
combinational cells             9.9 mW        r21
SRAM macros (estimate)          68.2 mW       r21
total (estimate)                90.2 mW       r21
of which leakage                1.4 mW        r21
workload energy (estimate)      6,781.8 nJ    r21
workload length                 75.2 us       r21
==============================  ============  ======

The static IR drop of each rail is given below, with ideal supplies at the
24 M7 pin straps of the rail. For the analysis each 256x128 and 64x256
macro draws 5 mW and each 256x64 macro 3 mW, so these are estimates too.
The limit is 3% of the supply on each rail.

=====  ===============  ========================  ======
Rail   Worst drop       Where (um)                Run
=====  ===============  ========================  ======
VDD    0.50%, 3.5 mV    253.476, 50.49            r21
VSS    0.45%, 3.1 mV    72.035, 25.248            r21
=====  ===============  ========================  ======

In r17 the VDD drop was 3.80%, on the first row above the south-west
SRAM, whose rail had no via to the grid for 38 um; the grid's SRAM halo
now leaves those vias in place (design review, finding F7). The parent
should add its own grid's drop to these figures.

9 Routing keep-out
==================

The abstract LEF obstructs the whole outline on M1 to M7 and on the
threshold-voltage implant layers. The parent may route over the block on
M8 and M9 only, and must reach the signal pins from outside the outline on
their own layers (M4, M5 and M6). Inside the block, signals are routed on
M2 to M7 (1.087 m of wire in r21) and nothing is routed on M8 or M9. The
parent's M8 supply straps over the block drop onto the M7 pin straps
(section 2.2).

10 SRAM models
==============

The block contains the nine SRAM macros below, from the kit's fakeram set.

================  =====  ==============  =============================
Macro             Count  Size (um)       Use
================  =====  ==============  =============================
fakeram_256x128   4      16.72 x 84.00   luma window
fakeram7_64x256   3      33.25 x 46.80   RGB window
fakeram_256x64    2      16.72 x 42.00   block buffer, vector store
================  =====  ==============  =============================

The fakeram views are abstract. Their LEF gives pins and obstructions
only, and their Liberty is one typical view used at every corner, with a
10% derate in the constraints. The kit has no layout for them, and the
hand-off GDS holds the three fakeram cells empty, as read from the GDS of
r07.
Every figure that rests on these models is an estimate and is marked so
in this datasheet. These are the SRAM and total power and energy, the IR
drop, and the timing of every path that starts or ends at an SRAM pin,
including the SRAM clock lead of section 3.3. Sign-off's DRC and layout
check treat the macros as black boxes taken at their LEF pins. A chip that
uses the block needs real memories in their place, and the block's
timing, power and physical checks must then be run again.

11 Hand-off views
=================

The hand-off files and the targets that build them are listed in the
release notes. The netlist view ``build/views/poteau_memc.v`` contains no
physical-only cells. The finish stage writes ``6_final.v`` after filler
placement, so that file holds the fill, decap and tap cells, but the views
stage writes the hand-off netlist from the final database with every
FILLER, DECAP and TAPCELL master (and every spacer, well tap or end cap
master) removed, and ``scripts/check_views.py`` fails if one remains. The
counts of r21 are given below.

===============================  ================  ==================  ======
Cells                            ``6_final.v``     hand-off netlist    Run
===============================  ================  ==================  ======
logic and clock cells            100,531           100,531             r21
SRAM macros                      9                 9                   r21
tap cells                        5,555             0                   r21
decap cells                      78,880            0                   r21
filler cells                     57,585            0                   r21
===============================  ================  ==================  ======

A parent flow that needs the physical-only cells (for a power-aware or
layout-versus-netlist check) must take them from the DEF or the GDS.

12 Sign-off status and limits
=============================

Run r21 signed the block off: ``make signoff`` from an empty build folder
gave ``SIGNOFF PASS`` (28 checks passed, and frozen, antenna, rebuilt,
levels, faults and record not applicable), and every one of the project's
own checks passed. ``signoff/pending`` is empty. The main sign-off figures
are given below.

===========================  ===============================================================
Check                        Result (run r21)
===========================  ===============================================================
setup, functional            +3.0 ps at SS, +139.2 ps at TT, +210.7 ps at FF
hold, functional             +18.4 ps at SS, +9.4 ps at TT, +0.4 ps at FF
hold, shift                  +18.4 ps at SS, +9.4 ps at TT, +0.4 ps at FF
port skew, core_clk          29.0 ps at SS against 47.1 ps
clock pin slew               58.6 ps at TT against 60 ps
data slew                    worst 250.4 ps at SS against 280 ps
routing, LVS                 0 opens, 0 shorts, 0 rule violations
static IR drop               VDD 0.50%, VSS 0.45% against 3%
===========================  ===============================================================

The worst hold path at FF in both modes ends at an SRAM data input, so
its margin rests on the SRAM model (section 10).

Some things could not be checked on this kit, and the parent should not
take them as covered.

* No device-level LVS. The kit has no LVS deck, so sign-off traced the
  GDS's metal and vias to the cells' pins and extracted no device.
* No antenna check. The kit has no antenna rules.
* DRC ran on 99 of the die's 494 windows, and in r21 74,890 markers of
  16 rules that stock blocks also break were not judged.
* The SRAM macros are black boxes in DRC, LVS, timing and power
  (section 10).
* One set of RC rules serves the slow and the fast corner, so the two
  SPEF files are the same.
* The equivalence checks compared the netlists with ``scan_en`` at 0 only.
* The SPEF leaves 1,048 drivers unannotated, none of them on a clock
  (r07).

13 Release 1.1
==============

(1.1) Release 1.1 differs from 1.0 only in STATUS bit 1 (``size_invalid``,
interface specification, sections 4.2 and 4.3). The ECO keeps the outline,
the pins and their order, the placement of every 1.0 cell but four gates,
and the clock tree, and it routes only the nets whose pins changed
(specification, section 12). The items that an integrator reads are
listed below against 1.0.

==============================  ==============================================
Item                            Release 1.1 against 1.0
==============================  ==============================================
outline, pins, supply straps    unchanged, held by the sign-off's ``frozen``
                                check
LEF abstract                    same pins; the obstruction follows the final
                                layout
register map                    STATUS bit 1 added; every other field as in
                                1.0
standard cells                  33 added and 4 removed by the ECO's patch,
                                none moved or resized; 100,470 placed cells
                                (run r26)
worst setup and hold            setup +3.1 ps at SS, hold +2.8 ps at FF in
                                both modes, as on the 1.0 layout of the same
                                run (r26)
clock tree                      unchanged: register skew 62.3 ps at SS and
                                49.2 ps at FF, mean insertion 395.5 and
                                241.2 ps, SRAM lead 49.8 and 32.6 ps (r26)
port timing budgets             slacks within 0.5 ps of the 1.0 layout of
                                the same run
                                (``runs/r26_datasheet_timing.txt`` against
                                ``runs/r26_datasheet_timing_1_0.txt``)
power and IR drop               90.18 mW on the workload at TT; IR drop
                                0.49% on VDD and 0.50% on VSS (r26)
==============================  ==============================================

Sections 2 to 12 give the figures of release 1.0 from run r21. The 1.1
layout of run r26 and the 1.0 layout that it was made from (run r23's
rebuild of c718b35) differ from r21's layout from its place stage on, so
their figures differ from sections 2 to 12 by a few picoseconds: setup
+3.1 ps against r21's +3.0 ps, hold at FF +2.8 ps against +0.4 ps,
register skew at SS 62.3 ps against 60.8 ps. The datasheet timing tables
of 1.1, printed by ``scripts/datasheet_timing.py`` from its sign-off,
clock reports and views, are ``runs/r26_datasheet_timing.txt``.

