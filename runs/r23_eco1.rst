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
route      6,670     8,798     8,060
=========  ========  ========  ========

Synthesis and global placement ran beside the 1.1 synthesis and the
project's CI, and the global route beside a local CI run, so their times
are not those of a machine at rest. The global route ended at +11.2 ps of
setup at SS after repair (-75.0 ps before it, 356 endpoints), +7.6 ps of
hold, no pin over the slew limit and 106,005 instances. The detailed
route's first pass left 37,556 violations after 29 min 14 s (r22: 36,852),
its second 6,412 after 36 min 44 s and its third 5,205 after 28 min 31 s.
Passes 4 to 8 left 333, 85, 6, 6 and 0 violations, and the route stage
ended after 8,060 s (2 h 14 min) with a peak of 39.4 GB, at 01:33.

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

4 Eco stage of release 1.0
==========================

r23's eco stage (680 s) read setup at SS at -30.6 ps on 14 endpoints
before its swaps (TNS -94.7 ps) and +3.1 ps after 163 cells to SLVT, with
hold at FF +2.8 ps, no slew or capacitance miss and no router marker, so
it kept the route. Its finish, GDS and views stages followed, and its
``make signoff`` went on into sign-off beside the ECO below.

5 ECO on the routed database
============================

``FLOW_VARIANT=eco1 python3 scripts/flow_stage.py eco1`` ran from
01:54:38 on r23's ``5_3_eco.odb``. The cone script and the patch gave the
same result as on the earlier databases: 33 cells added, the four gates
``u_regs._600_`` to ``_603_`` removed and 64 nets to route. The hold step
turned 101,666 routed nets into special wiring (2,659,726 boxes) in 29 s.

5.1 A new pin under a held wire
-------------------------------

The first route (12 threads, beside 1.0's sign-off) ended with one
violation that the router could not clear:

.. code-block:: text

   violation type: Short
           srcs: net:u_regs._013_ net:u_regs.eco1_net6
           bbox = (50.5300, 12.3660) - (50.5670, 12.3840) on Layer M2

A pin of a new cell lies under the M2 wire of the held net
``u_regs._013_``, which only moving that wire clears. The route script
now releases every held net that a leftover violation names, routes it
with the changed nets, and starts again, at most three times. The second
start routed 65 nets (the 64 and ``u_regs._013_``) with no violation:
pin access 70.5 s, detailed route 212.8 s.

5.2 The router's DRC around the changed nets
--------------------------------------------

``drt::check_drc`` in one window around the 65 nets (45.8 to 62.4 um by
3.8 to 126.3 um) found 148 markers, of which 18 name a routed net: 14
corner-spacing markers on M2 and M3, three end-of-line keep-outs and one
end-of-line spacing on M4. The other 130 lie on wires that the ECO did
not touch, so ``check_drc`` reports markers on 1.0's own route as well,
which the detailed router ended with none. The same window of 1.0's
``5_3_eco.odb`` gave 131 markers. Every one of them is in the ECO's
result too, and the 18 on routed nets are new: corner spacing between a
new wire and a held one, which the router does not check against special
wiring, and end-of-line rules at one via of ``u_regs.eco1_net3``. Each
marker becomes an obstruction and its nets are routed again in the next
round.

5.3 Repair round
----------------

The second round routed the nets of the 18 markers again around
obstructions on the markers' layers, grown by one track pitch, and ended
with two violations that it could not clear (detailed route 378.5 s):

.. code-block:: text

   violation type: Short
           srcs: obstruction:  net:net17354
           bbox = (59.8960, 54.1430) - (59.9270, 54.1450) on Layer M2
   violation type: Short
           srcs: obstruction:  net:u_regs._285_
           bbox = (59.6290, 54.9180) - (59.6420, 54.9360) on Layer M2

Both M2 obstructions lie where those nets reach their pins, so the route
failed at 02:15:20 and wrote no result. No 1.1 layout, views or sign-off
were made. An obstruction on M2 next to a pin cannot serve as the answer
to a corner-spacing marker. Releasing the held neighbour that the marker
names, as section 5.1 does for a short, would let the router space both
wires. That change is not made or tried.

6 State at the end of the record
================================

The 1.1 ECO stage took from 01:54:38 to 02:15:20 to fail in its route:
the patch and the first route, with one released net, worked, and the
router's DRC repair did not converge. r23's own ``make signoff`` of 1.0
was in its sign-off run at 02:17, with every check that had ended
passing (slack, equivalence, LVS, electrical, gatesim and power among
them). Neither run was carried to its end, and both were stopped with the
session.

Not run: the ECO's extraction, timing before and after, finish, GDS and
views; 1.1's sign-off and own checks; the ECO route's peak memory on a
routed database; ``make signoff`` of both levels from a clean checkout.
