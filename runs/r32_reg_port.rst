.. ----------------------------------------------------------------------
.. r32_reg_port.rst   Run r32, the 2.0 layout of the register-port change
.. ----------------------------------------------------------------------

=====================================================================
Run r32: the 2.0 layout with the register-port handshake of da11619
=====================================================================

1 Set-up
========

Run r32 is ``make signoff`` of commit da11619 in a checkout whose
``build/`` linked to an empty folder. It is the first build of 2.0 from
an empty folder in one go. Its RTL differs from caa8fba (runs r29 to r31)
only in ``rtl/memc_regs.v``: the cfg side keeps its request up until the
host lowers ``reg_req``, and starts a request only while ``reg_req`` is
high. The flow is that of r31 (commit 0b4f392), at the pinned thread
counts (``NUM_CORES`` 4, ``ROUTE_CORES`` 12). The local CI run of 1574c98
ran beside its global placement.

It started at 03:40:44 and ended at 08:14:36, 4 h 34 min (``real
273m52s``) with both levels' sign-off and the own checks.

2 Stages
========

=========  ========  ==========================================================
Stage      Time (s)  Result
=========  ========  ==========================================================
synth      229.5     92,537 cells
gpl        1,261.6   CI beside it (r31: 1,128)
place      675.4
cts        1,117.3   setup +5.8 ps, hold +5.1 ps, 776 hold buffers (r31: +8.2)
grt        2,863.8   before repair -53.4 ps / -3.6 ps hold (-23.5 after the late
                     clock gates moved); after repair +15.8 / +8.0 ps, 0 slew
route      5,448.8   8 passes: 38,440, 6,077, 4,841, 233, 20, 3, 3, 0 violations;
                     1 h 26 min 41 s, 15 h 55 min CPU, peak 39.0 GB
eco        592.8     setup +0.6 ps; hold at FF -2.3 to +3.2 ps with 71 cells one
                     threshold slower; no net routed again
finish     34.7
gds        18.1
=========  ========  ==========================================================

The eco stage's report (``5_3_eco.rpt``)::

    setup WNS, SS (ps)                            0.6          0.6
    hold WNS, FF (ps)                            -2.3          3.2
    hold TNS, FF (ps)                           -11.4          0.0
    one threshold slower for hold                  71
    nets routed again                               0

3 Sign-off
==========

Both levels failed one check, ``clocks``, on one item::

    FAIL  clocks       16 of 17 items passed
            fail pending/slew/*: nothing fails under the pending row
            poteau_memc:clocks:slew/*: remove the row

The clock slew at TT was 54.0 ps at worst (``u_vector_store.vec_tvalid``),
against 60 ps, on all 13,666 register pins, so the pending rows of r30
and r31 no longer held. Every other check passed, and the nominal level's
die area stayed open under its pending row. The rows were removed, and
``signoff run --only lock,clocks,goals`` of both levels on r32's results
was run again (section 4).

===============================  ====================  ====================
Figure                           1.2 GHz               1.0625 GHz
===============================  ====================  ====================
setup, func, SS / TT / FF        +0.6 / +133.0 /       +71.8 / +181.5 /
                                 +191.7 ps             +240.3 ps
setup, shift, SS                 +4,148.3 ps           +4,148.3 ps
hold, SS / TT / FF               +20.9 / +11.8 /       the same
                                 +3.2 ps
worst setup path                 u_search.g_line[2].   fabric_in[395] to
                                 u_half_select.q to    u_passthrough.
                                 u_differences.q[137]  stage1[395]
port skew, SS                    26.1 ps (limit 41.7)  26.1 ps (limit 47.1)
clock slew, TT                   54.0 ps               54.0 ps
IR drop, VDD / VSS               0.61 / 0.50%          0.54 / 0.45%
power, workload at TT            105.61 mW             93.69 mW
bench_cycles, block cycles       80,110, 45            80,039, 45
===============================  ====================  ====================

Router, DRC, LVS: 0 violations, 0 shorts, 0 opens. DRC ran on 103 of the
513 windows. rtl: 647 outputs and 13,744 of 13,746 register next states
proved, the same 2 points on 20,000 random cycles as in r30. Cell area
14,778 um2, 100,795 nets at global route. Own checks: scan shift of 17 chains and
13,666 flops, its self-test, the four-state simulation, utilisation 56.1%
and SLVT 23.8% (limit 32%), register skew 66.2 ps at SS and 41.9 ps at FF
(mean insertion 419.1 and 255.1 ps) all passed.

4 After the pending rows
========================

With the two clock-slew rows removed from ``tb/pending``, ``signoff run
--only lock,clocks,goals`` ran on both levels at once on r32's results
(``build/recheck``)::

    PASS  clocks       16 of 16 items passed, 1637 s
    ERROR goals        0 of 2 items passed, 0 s
            error bench_block_cycles: this run measured no figure
            bench_block_cycles; ...

``clocks`` passed on both levels. ``goals`` could not run, because a run
of these checks alone measures neither the bench's cycles nor the die
area; the full runs of section 3 judged both (the nominal level's die
area open under its row, the fast level's goal met). No single run shows
each level's verdict after the change, so a whole ``signoff run`` of both
levels is still to be made. From sections 3 and 4, it should give
SIGNOFF PASS for ``poteau_memc_fast`` and SIGNOFF OPEN, on the die area,
for ``poteau_memc``. Run r33 (``runs/r33_signoff.rst``) made that run
and gave those verdicts.

5 Notes
=======

The clock-slew miss of r30 and r31 went away without a flow change: the
tree of r32 came out with shorter leaves. No stage bounds a leaf's span
or repairs clock slew, so a later run can miss again. The fast grade's
setup margin is +0.6 ps, the thinnest of the 2.0 runs (r30 +4.5, r31
+3.9), on a search path that the register change does not touch. The
register skew of 66.2 ps at SS is over the 50 ps aim of the
specification (r30: 57.0 ps).

The layout picture is ``runs/r32_layout_small.png`` (the finish stage's
picture, made 800 px wide with ImageMagick's ``convert -resize``), and
the verdict lines of every run above are in ``runs/r32_signoff.txt``.
