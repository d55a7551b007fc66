.. ----------------------------------------------------------------------
.. r08_chains_by_gate.rst   Scan chains kept within clock gates
.. ----------------------------------------------------------------------

===============================================
Run r08: scan chains kept within clock gates
===============================================

1 Purpose
=========

In r06 the gate moves left 52 scan hold misses that repair did not close,
on shift paths between flops of different clock gates. The chains were
stitched by location alone, so about 4,900 of the 11,060 shift paths
joined two gated branches, and each such path sees the whole skew between
them at hold. This trial keeps the flops of each clock gate together in
the chain.

2 Change
========

``scan_stitch.tcl`` still cuts the core flops into 16 columns and walks
each column in 10 um bands, but then orders the flops by clock gate, in
the order in which the walk first meets each gate. The gate changes along
the chains fell from 4,898 to 682 (3 to 62 a chain, against 11 to 466).
The trial ran as the ``groups`` variant from the global placement of r05,
through ``stitch``, ``place``, ``cts`` and ``grt`` with
``GRT_MOVE_GATES=1``, at 4 threads. The ordering and the moves became
the flow's defaults once the layout of r07, made with the old chains, was
recorded.

3 Results
=========

The table below compares the trial with r05 (old chains, no moves) and r06
(old chains, moves). Setup is at SS and hold at FF, with 5% derates.

================================  ==========  ==========  ===========
Point                             r05         r06         r08
================================  ==========  ==========  ===========
hold buffers at the tree          5,072       5,072       2,169
hold WNS after the tree (ps)      -19.6       -19.6       +4.9
cells after the tree              100,636     100,636     97,752
setup WNS after repair (ps)       -121.1      -82.5       -89.9
setup TNS after repair (ps)       -1,036      -1,169      -775
failing setup endpoints           53          58          30
hold WNS after repair (ps)        -24.2       -65.8       +7.7
failing hold endpoints            10          52          0
core_clk flop skew, SS (ps)       223.6       208.4       145.4
core_clk flop skew, FF (ps)       160.9       --          122.1
mean SRAM lead, SS / FF (ps)      51.8/57.1   --          45.8/52.7
instances after repair            109,067     109,665     104,554
================================  ==========  ==========  ===========

Sixteen gates were moved in the first pass and none in the second. Global
routing has no overflow (M2 39.0%, M3 34.0%, M4 34.6%). The worst setup
path is again refinement stage 1 to stage 2, now in lane 2.

4 Decision
==========

Chains kept within clock gates halve the hold buffers, meet hold after
the tree and at global route, and together with the gate moves give the
best setup of the three runs. Both become the flow's defaults for the
next route. The SRAM lead fell to 46 ps at SS, below the planned 60 ps,
and is to be read again after routing.
