.. ----------------------------------------------------------------------
.. r09_clock_tree.rst   Clock tree through the gates, CTS trials
.. ----------------------------------------------------------------------

==============================================
Run r09: clock tree balanced through the gates
==============================================

1 Purpose
=========

After routing, r07 had 213 ps of register skew at SS, and the worst setup
path lost about 195 ps to it. This series reads where the skew comes from
on the tree builder's own output and changes the tree where the cause is.
Every trial starts from the same r08 placement (``3_place.odb`` of
0ef548f) and runs ``clock_tree_synthesis`` with the flow's buffers, the
SRAM gate moves and legalisation, without timing repair, at 3 threads.
Arrivals are the late rise at SS on the placement estimate with clock wires
as M5. A gate group is a clock gate and the registers of its branch; 228
groups have more than one register.

2 Cause
=======

The tree builder treats the 245 clock gates as macro sinks. It builds one
tree over their clock pins (clusters of up to 4 pins over up to 168 um),
one over the 1,682 ungated registers, and one below each gate, and its
latency balancer then puts delay buffers ahead of gates whose branches it
models as short. The gate-group means spread over 97 ps. The spread is
not in the branches, whose registers lie within 26 ps of each other, but
in the gate arrivals. Traced from the port, the late groups (small
branches such as ``u_search.u_refine.u_final``) sit behind three delay
buffers and arrive at 473 to 485 ps. The early ones (64-register branches
of ``u_search.u_current_block`` and ``u_refine.g_line``) have none and
arrive at 403 to 420 ps. The balancer's model overestimates how much later
a large branch is, so it overshoots by about 60 ps.

A second part of the skew appears only on the router's wires. The same
tree read with global-route parasitics (r08 database, capacities 0.20 and
0.10) arrived 20 to 77 ps later at the gates, unevenly. The fill unit's
colour groups moved most.

3 Trials
========

The table below lists the trials. The spread is the difference between
the latest and the earliest gate-group mean.

=====================================================  ==========  ============  ==========
Tree                                                   Mean (ps)   p10-p90 (ps)  Spread (ps)
=====================================================  ==========  ============  ==========
flow's tree (ICGx1 gates)                              534.8       509-555       97.1
with ``-balance_levels``                               534.8       509-555       97.1
macro clusters 8 over 30 um                            539.2       --            177.6
macro clusters 16 over 60 um                           542.4       479-621       195.6
``-no_insertion_delay``                                539.2       505-575       140.4
``-distance_between_buffers 40``                       532.8       511-554       118.2
gates moved to other tree nets, both directions        554.0       535-575       94.5
gates sized to ICGx4                                   450.7       428-471       81.9
ICGx4 with ``-no_insertion_delay``                     433.2       409-464       132.4
ICGx4 with ``-delay_buffer_derate`` 0.5 or 0.75        450.7       428-471       81.9
ICGx4, balancer's delay buffers pruned                 447.0       428-461       69.9
ICGx4, pruned, early gates padded                      452.6       442-463       37.4
=====================================================  ==========  ============  ==========

The builder's own options did not reduce the spread. Smaller macro
clusters and turning the insertion delay off made it worse, and
``-balance_levels``, ``-delay_buffer_derate`` and the sink clustering sizes
left the tree unchanged. Moving gates to other tree nets, the method of
the global-route stage, loaded those nets and moved the register mean with
it. Sizing every gate to ICGx4 took 84 ps off the mean insertion delay and
15 ps off the spread. Pruning and padding, both in ``clock_taps.tcl``, then
left 37 ps between the earliest and latest group. Eighteen of the
balancer's 76 delay buffers were taken out, and 55 BUFx4 buffers were put
ahead of early gates over three rounds.

4 Decision
==========

The flow now sizes the gates to ICGx4 before the tree, prunes the
balancer's delay buffers and pads early gates after it (``cts.tcl``). The
tree builder has no setting that balances through the gates on this
block, so the correction after it stays, and this record is its reason.
The drift on the router's wires is not yet handled at the tree. It is
corrected at global route by the late-gate moves of r06, and the register
skew after routing has still to be measured on a routed layout.

``scripts/report_clock_skew.tcl`` now lists every gate group with its
registers' arrivals and the spread of the group means, at the tree, at
global route and on the final layout.
