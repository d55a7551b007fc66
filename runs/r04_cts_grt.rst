.. ----------------------------------------------------------------------
.. r04_cts_grt.rst   First clock tree and global route
.. ----------------------------------------------------------------------

=============================================
Run r04: first clock tree and global route
=============================================

1 Purpose
=========

This run continued from the placed database of r03 through the new
``cts`` and ``grt`` stages at 4 threads, to see the tree, the SRAM clock
offset, routing overflow and timing with propagated clocks. It is the first
step towards routing and is not wired into CI.

2 Results
=========

The stages ran as ``make cts`` (264 s) and ``make grt`` (623 s). The timing
summary at the slow corner with 5% derates and propagated clocks is given
below; the figures after the tree use placement parasitics and those after
global route the router's.

=========================  ==========  ==========  =======  =========  =======
Point                      Setup WNS   Setup TNS   Failing  Hold WNS   Failing
=========================  ==========  ==========  =======  =========  =======
after tree and repair      +5.6        0           0        +2.3       0
after global route         -195.2      -7,821      226      -97.4      436
=========================  ==========  ==========  =======  =========  =======

The tree has 1,865 buffers and 1,036 dummy loads; hold repair added 2,392
buffers, and the block has 97,957 cells at 56.7% utilisation. Global
routing has no overflow (M2 38.6%, M3 33.4%, M4 34.5%, M5 14.0%, M6 29.3%,
M7 3.4%) with layer adjustments of 0.20 on M2 and 0.10 above; with 0.40 on
M2 and 0.25 above, overflow remained after 18 extra rip-up passes.

The clock arrivals of ``scripts/report_clock_skew.tcl`` (``r04_clock_skew.txt``)
are given below, in ps at the slow corner.

==========  ===============  ======  ======  ======  ======  ======
Clock       Group            Sinks   Min     Mean    Max     Skew
==========  ===============  ======  ======  ======  ======  ======
core_clk    flops            10,990  421.5   495.9   545.6   124.1
core_clk    clock gates      245     239.5   406.3   504.5   265.0
core_clk    SRAM clock pins  9       437.0   448.8   461.2   24.3
cfg_clk     flops            70      75.7    76.6    77.2    1.5
==========  ===============  ======  ======  ======  ======  ======

The SRAM clock pins lead the mean register arrival by 34.7 to 59.0 ps
(mean 47.1 ps, against about 60 ps planned); the stock tree alone gave
19.6 ps.

3 Diagnosis
===========

Timing falls apart after global route because some clock wires are much
slower on their real routes than the placement estimate: one wire to a
flop's clock pin takes 68.6 ps and one tree buffer 73.6 ps, so neighbouring
flops in ``u_fill`` end up 155 ps apart. The stage runs no repair after
routing. A scratch repair after global route (repair_design, setup and hold
repair, incremental reroute) reached setup -71.7 ps with 34 failing
endpoints and hold +4.2 ps with 531 more hold buffers in 23 minutes; it is
not part of the flow yet.

The four luma SRAMs in the north corners lie 85 to 124 um from any ungated
tree net with an early enough arrival, so they lead by only 35 to 45 ps.

4 Next
======

* Repair after global route inside the ``grt`` stage, and a tree with
  lower insertion delay (about 500 ps now); the skew to the clock gates
  (265 ps) is the first thing to read.
* An early tap buffer beside each luma SRAM pair.
* Reserve the pass-through's M6 tracks, with the band height read from the
  congestion map (``r04_congestion.png``).
