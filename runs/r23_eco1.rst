.. ----------------------------------------------------------------------
.. r23_eco1.rst   Release 1.0 rebuilt, and the 1.1 ECO on it
.. ----------------------------------------------------------------------

=========================================================
Run r23: release 1.0 rebuilt and the ECO of release 1.1
=========================================================

1 Purpose
=========

Run r23 is a ``make signoff`` of the release commit c718b35 in a new
checkout with an empty build folder under ``/var/cache``, started at
20:37:54 at the pinned thread counts (``NUM_CORES`` 4, ``ROUTE_CORES``
12). It gives release 1.1 a routed 1.0 database to start from. The scripts
of the 1.1 ECO were written beside it and tried on its placed and
globally routed databases before the route ended.

2 Stages of release 1.0
=======================

The stage times of r23 are listed below with those of r21 and r22.

=========  ========  ========  ========
Stage      r21 (s)   r22 (s)   r23 (s)
=========  ========  ========  ========
synth      206       224       269
gpl        1,471     1,948     2,117
place      296       380       428
cts        905       1,197     1,346
grt        4,337     5,451     5,440
=========  ========  ========  ========

Synthesis and global placement ran beside the 1.1 synthesis and the
project's CI, and the global route beside a local CI run, so their times
are not those of a machine at rest. The global route ended at +11.2 ps of
setup at SS after repair (-75.0 ps before it, 356 endpoints), +7.6 ps of
hold, no pin over the slew limit and 106,005 instances. The detailed
route's first pass left 37,556 violations after 29 min 14 s (r22: 36,852),
its second 6,412 after 36 min 44 s and its third 5,205 after 28 min 31 s,
with a peak of 39.4 GB.

3 ECO trials before the route
=============================

3.1 Changed cones
-----------------

``eco/eco1_cones.py`` compared the 1.0 netlist of r23 with the 1.1
netlist (45 s). A first version, which compared the cones' structure
alone, flagged 106 register inputs of ``memc_regs`` and the output port
``reg_ack``, because ABC maps the unit again with other cells (finding
P1). Compared by function, the report reads:

.. code-block:: text

   endpoints compared           23564
   endpoints restructured       106
   compared over all values     105
   compared over random values  1
   endpoints changed            1
   cells in changed cones       33
   changed: u_regs.u_read_data.q[1] D

The script was seen to fail on two bad inputs: the 1.1 netlist against
itself (``no cone differs in function between the two netlists``) and a
wrong expected list (``changed ['u_regs.u_read_data.q[1] D'], expected
['u_regs.u_read_data.q[2] D']``).

3.2 Patch
---------

``eco/eco1_patch.tcl`` ran on r23's ``3_place.odb`` (35 s, 1.2 GB) and
``5_grt.odb`` (42 s). On both it added the 33 cells, removed the four
gates of 1.0's cone (``u_regs._600_`` to ``_603_``), and listed 64 nets
for routing. The detailed placer moved only the new cells (largest
displacement 2.2 um). Its first version found no register of the
database, whose names escape the bus brackets (finding P2).

``signoff run --only frozen,goals`` of the patched ``3_place.odb``
against the unpatched one, with filler and decap cells laid in the
patched copy, gave ``cells_added=33 cells_removed=4 cells_resized=0
cells_moved=0 nets_rerouted=0``, the four removed gates matched by
``frozen.except``, and no change of ports, pins, pin order, outline or
clock tree. Filler and decap cells (139,466) do not count as added.

3.3 Route
---------

``eco/eco_route_nets.tcl`` was first proved on a small stock design of
the flow and on a 14,000-cell array of it, outside the repository: every
unchanged net's wire was the same after the route, every changed net was
connected, and its checks failed on a moved vertex of an unchanged net, a
dropped via path and a path copied onto another net. On r23's databases
the other nets have no wires yet, so the hold step was told to allow
that, and only the mechanics and the run time at full size were seen.

========================  ===========  ===========
Step                      3_place.odb  5_grt.odb
========================  ===========  ===========
hold                      3.2 s        4.7 s
pin access                42.1 s       86.3 s
global route              1.3 s        2.2 s
detailed route            69.2 s       193.7 s
splice                    2.2 s        4.4 s
router DRC in windows     --           40.2 s
nets routed, violations   64, 0        64, 0
peak memory               2.0 GB       5.2 GB
========================  ===========  ===========

The DRC step cannot run on a placed database, which has no gcell grid
(``DRT-0001``). The run on ``5_grt.odb`` went beside r23's detailed route
at 12 threads.
