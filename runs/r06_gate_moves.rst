.. ----------------------------------------------------------------------
.. r06_gate_moves.rst   Late clock gates moved after global route
.. ----------------------------------------------------------------------

==================================================
Run r06: late clock gates moved after global route
==================================================

1 Purpose
=========

Run r05 lost up to 187 ps of the period to clock skew between refinement
stage 1 and stage 2, because the trees below a few clock gates arrive late
on the router's wires. This trial moves each clock gate whose registers
arrive more than 25 ps after the mean register to a tree net that is
earlier by that amount, before the repair at global route. It ran the
``grt`` stage with ``GRT_MOVE_GATES=1`` as the ``taps`` variant, from the
clock tree database of r05 (the committed ``cts`` stage gives the same
``4_cts.odb``, byte for byte), at 4 threads.

2 First attempt
===============

The first attempt moved the gates and then stopped in ``repair_design``
with ``EST-0104`` (inconsistent parasitics state). The pin moves mark the
gates' nets for new parasitics, and the router's estimate does not clear
those marks. A placement estimate ahead of the router's estimate clears
them, and the second attempt ran to the end. The moves stay off in the
base flow until the trial below is settled.

3 Results
=========

Nineteen gates were moved in the first pass and eleven again in the
second. The table below compares the trial with r05 at global route, setup
at SS and hold at FF, with 5% derates.

==============================  ==============  ==============
Point                           r05             r06 (moves)
==============================  ==============  ==============
setup WNS after moves (ps)      -238.1          -177.8
setup WNS after repair (ps)     -121.1          -82.5
setup TNS after repair (ps)     -1,036          -1,169
failing setup endpoints         53              58
hold WNS after repair (ps)      -24.2           -65.8
failing hold endpoints          10              52
core_clk flop skew, SS (ps)     223.6           208.4
instances                       109,067         109,665
==============================  ==============  ==============

The worst setup path is still stage 1 to stage 2 of refinement lane 1
(launch clock 638.9 ps). The hold misses are scan paths into the ``SI``
pins between flops of different gated groups. The worst runs from lane 2
to lane 3 of refinement stage 1 with 141 ps of skew between launch and
capture at FF, and hold repair stopped with ``RSZ-0064`` after 671 buffers.

4 Decision
==========

The moves gain 39 ps of worst setup slack but leave 52 scan hold misses
that repair does not close, because the chains stitched by location now
cross branches that are far apart in time. The base flow keeps the moves
off. Before they are taken, the chains must be stitched within gated
groups, or the gates moved only where no chain crosses the branch. The
route of run r07 uses the global route without moves.
