.. ----------------------------------------------------------------------
.. r07_signoff.rst   First routed layout, GDS and whole sign-off run
.. ----------------------------------------------------------------------

================================================
Run r07: first routed layout and sign-off run
================================================

1 Purpose
=========

This run takes the global route of r05 through detailed routing, fill,
GDS, the hand-off views and a whole ``make signoff``, to obtain the first
GDS and the first complete list of misses. Fill, GDS, views and sign-off
ran at commit 63b1eb9, with ``signoff/pending`` added afterwards.

The committed ``grt`` stage with ``GRT_MOVE_GATES=0`` was run again from
the same clock tree database as the ``grtcheck`` variant. It wrote the
same guides and the same timing report as r05 (setup -121.1 ps, hold
-24.2 ps, 109,067 instances), so the r05 database was kept as the stage's
output. Detailed routing ran at 12 threads with the new cap of 15 passes
and took 4 h 39 min (38.9 GB peak), longer than in r05 because the r06
and r08 trials ran beside it.

2 Results
=========

The sign-off verdict is FAIL, with 23 checks passed and routing, lvs,
slack, clocks and electrical failed (``r07_signoff.txt``). The misses are
listed in ``signoff/pending``. The main figures of the run are given below.

==================================  ===============================
Figure                              Value
==================================  ===============================
setup WNS, func, SS / TT / FF       -130.8 / +22.0 / +73.5 ps
setup TNS, func, SS                 -5.66 ns, 282 of 23,838 endpoints
hold WNS, func, SS / TT / FF        +2.3 / -8.1 / -27.3 ps
failing hold endpoints, FF          10
setup WNS, shift, SS                +4,012.5 ps
hold WNS, shift, SS / TT / FF       +2.3 / -8.1 / -27.3 ps
router violations (own / sign-off)  89 markers / 56 and 10 shorts
DRC deck                            0 judged, 42,820 markers in stock rules
static IR drop, VDD / VSS           1.93% (13.5 mV) / 0.53% (3.7 mV)
power, workload at TT               90.5 mW (macros 68.0 mW)
utilisation                         57.6%
placed cells                        103,549
cell area / macro area              14,253 um2 / 11,691 um2
clock skew, core_clk, SS            213.3 ps
clock-pin slew, TT                  245.9 ps (163 pins over 60 ps)
wire length                         1.004 m, 1,196,880 vias
==================================  ===============================

The router stopped with 129 violations after its fifteenth pass, as in
r05. Its final report holds 89 markers (39 metal spacing, 19 end-of-line
keep-out, 13 recheck, 11 shorts and 7 others), all in one spot of the
search core at about 72 to 79 um by 105 to 120 um, where current-block
and shadow-row clock nets cross. The global route is that of r05, so its
congestion map is ``r05_congestion.png``. The layout picture is
``layout.png``.

3 Diagnosis
===========

The worst setup path (``r07_worst_setup_path.txt``) is again refinement
lane 1, stage 1 to stage 2. Its launch clock arrives at 645.5 ps through
the gate of stage 1 group 7, well after the mean of 480.4 ps, which is the
skew that r06 and r08 address.

The worst hold path (``r07_worst_hold_path.txt``) is a shift path inside
the fill unit's colour 2 entry data. Its capture clock leaf
(``clkbuf_3_0_0`` of that group's gated clock) drives 42 fF, reaches the
capture flop with 245 ps of slew and adds 82 ps of wire delay. The same
leaf gives the worst clock-pin slew of the clocks check, so both misses
have one cause in the tree below that gate.

The data slew misses (340 pins at SS, worst 571 ps) and the 41 ports
without a buffer have not been read further.

The own checks of ``make signoff`` passed on the routed layout. Scan shift
flushed all 17 chains (11,060 flops) of the final netlist, and the copies
with chain 5 cut and chains 3 and 12 swapped failed on those chains. The
four-state reset simulation left no control output unknown, utilisation
was 57.6% with an SLVT share of 18.1%, and the skew script read the views'
SPEF (``r07_clock_skew.txt``). The SRAM clock pins lead the mean register
by 43.3 ps at SS (31.5 to 56.9) and 52.4 ps at FF, short of the planned
60 ps. The SPEF leaves 1,048 drivers unannotated, none of them on a clock,
which has not been read further.

4 Views
=======

``make views`` wrote the LEF, the Liberty models at SS and at FF (each in
a session with one corner), the netlist, the SPEF and the SDC, and
``check_views.py`` found the 28 ports (1,516 bits) equal in all of them.
The sessions read -130.8 ps of setup at SS and -27.3 ps of hold at FF, the
sign-off run's figures.

5 Next
======

* Rebuild from the stitch stage with chains kept within clock gates and
  gate moves on (r08), then route again.
* An ECO stage on the routed database for the router's last violations,
  the hold misses, the clock leaf of the fill unit and the slew misses.
* Port buffering for the 41 unbuffered ports.
