.. ----------------------------------------------------------------------
.. r12_leaf_buffers.rst   Leaf clock buffers moved to their registers
.. ----------------------------------------------------------------------

==============================================
Run r12: leaf clock buffers at their registers
==============================================

1 Purpose
=========

In run r11 the clock arrived 32 ps later on average on the global
router's parasitics than on the placement estimate, and some gated
branches 43 to 193 ps later. Setup fell from -1.0 ps after the tree to
-151.6 ps at global route and hold from +5.0 to -129.2 ps. This trial
reads the cause on the tree of r11 and judges a fix at global route.

2 Cause
=======

The worst hold path of r11 at global route ends at
``u_fill.u_extra_data.q[96]``. Its capture leaf buffer drives 13
registers and 32.4 fF, and the register's clock pin sees 276.3 ps of slew
and 91.8 ps of wire delay at FF. On the tree database the leaf buffer
stands at x 105.7 um, beside its gate, while its registers lie between
x 144.5 and 150.6 um, so each of the branch's eight leaves runs about 40
um to its registers. The same holds across the block. Of the 1,397 leaf
buffers, 436 stand more than 5 um from the centre of their registers,
193 more than 10 um and 69 more than 20 um, the worst 65 um, while their
registers span 5 to 18 um. Most are in the gated branches of the fill
unit's entry data, ``u_fill.u_extra_data``, the renderer's weight step
and the refinement lanes. The placement estimate takes each leaf wire as
a short tree on M5, and the router detours it round the macros on the
layers it is given, so the leaves come out late and unevenly.

3 Fix
=====

After the tree is built, each leaf buffer more than 5 um from the centre
of its registers is moved there with the dummy loads on its net, and the
cells are legalised with the rest. The trial's procedure stood in the
clock tree stage right after ``clock_tree_synthesis``. The long wire
then lies on the net above the leaves, which has a strong driver and few
loads. The balancing after the tree (pruned delay buffers and padded
gates) runs on the moved leaves.

4 Trial
=======

The trial ran the clock tree and global route stages of commit e76586a
with the fix, from the placement of r11, at 4 threads on 3 cores beside
the detailed route of r11.

The table below compares the trial with r11 on the same placement.

=====================================  ======================  ======================
Figure                                 r11                     r12
=====================================  ======================  ======================
leaf buffers moved                     --                      444
clock tree: WNS, TNS                   -1.0 ps, -1.9 ps        -1.0 ps, -1.9 ps
clock tree: hold, hold buffers         +5.0 ps, 2,363          +4.6 ps, 2,310
tree: register spread at SS            71.1 ps                 76.3 ps
tree: gate-group spread at SS          52.9 ps                 55.7 ps
tree: worst leaf skew in a group       21.6 ps                 29.6 ps
global route: routing demand           1,956,966               2,008,215
global route: WNS, TNS                 -151.6 ps, -14.07 ns    -203.2 ps, -29.02 ns
global route: failing setup endpoints  441                     672
global route: hold, failing endpoints  -129.2 ps, 146          -118.9 ps, 138
``u_fill.u_extra_data`` group 1 late   152.0 ps                191.3 ps
=====================================  ======================  ======================

The trial was stopped after this read-out, before repair. Moving the
leaves did not help: setup at global route got worse by 52 ps and twice
the TNS, and the branch of ``u_fill.u_extra_data`` that led the misses
is later still. The long leaf wires are therefore not the main cause of
that branch's delay. The fix is not committed to the flow.

The branch's registers lie on both sides of the renderer's third SRAM
(x 108.7 to 141.9 um), because its gate takes a fixed slice of a wider
register. Run r13 follows that cause.

