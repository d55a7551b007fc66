.. ----------------------------------------------------------------------
.. r33_signoff.rst   Run r33, the verdict of both levels on r32's layout
.. ----------------------------------------------------------------------

=====================================================================
Run r33: whole sign-off of both levels on the da11619 layout
=====================================================================

1 Set-up
========

Run r33 is ``make signoff`` at commit 9178705 on the build folder of run
r32 (``runs/r32_reg_port.rst``), which holds the layout of the RTL of
da11619. Commit 9178705 removed the two clock-slew rows from
``tb/pending``, so its ``tb/pending`` holds the die-area row alone. Its
flow inputs equal those of da11619, and every stage's content stamp
matched: make reported each stage from synth to views up to date, and
built nothing. The recipe then ran ``signoff run --record`` of
``poteau_memc`` beside the own checks, and of ``poteau_memc_fast``
after it, each in full. Commits that changed ``doc/`` and ``README.md``
only landed while it ran.

It started at 10:22:27 and ended at 11:26:52, 64 min 25 s (``real
64m24.649s``), with exit 0.

2 Verdicts
==========

::

    SIGNOFF OPEN poteau_memc (not signed off): 27 passed; open: goals;
        not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS poteau_memc_fast: 28 passed; not applicable: frozen,
        antenna, rebuilt, levels, faults, record

The one open item is the nominal level's die area, under its row in
``tb/pending``::

    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 49439 (at most 47200) [open: ...]

``clocks`` passed on both levels with 16 of 16 items. The worst clock
slew at TT was 53.986 ps (``u_vector_store.vec_tvalid``) against 60 ps,
0 of 13,666 pins over. No check failed or ended in an error.

3 Figures
=========

The 15 figures that ``--record`` writes are those of r32 on both levels,
so ``runs/signoff.csv`` did not change. Every check's verdict line equals
r32's, apart from ``clocks`` (failed in r32 on the rows that were then
removed) and the order in which the checks finished.

===============================  ====================  ====================
Figure                           1.2 GHz               1.0625 GHz
===============================  ====================  ====================
setup, SS                        +0.563 ps             +71.783 ps
hold, FF                         +3.197 ps             +3.197 ps
port skew, func, SS              26.1 ps (limit 41.7)  26.1 ps (limit 47.1)
clock slew, TT                   54.0 ps               54.0 ps
power, workload at TT            105.61 mW             93.688 mW
bench_cycles, block cycles       80,110, 45            80,039, 45
die area                         49,439 um2, no goal   49,439 um2, open
                                                       (at most 47,200)
===============================  ====================  ====================

The own checks gave what they gave in r32: scan shift of 17 chains and
13,666 flops and its self-test, the four-state simulation, utilisation
56.1% and SLVT 23.8%, register skew 66.2 ps at SS and 41.9 ps at FF
(mean insertion 419.1 and 255.1 ps).

The verdict lines of both levels and the own checks' summary are in
``runs/r33_signoff.txt``.
