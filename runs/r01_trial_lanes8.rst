.. ----------------------------------------------------------------------
.. r01_trial_lanes8.rst   Trial synthesis and placement, eight lanes
.. ----------------------------------------------------------------------

=====================================================
Run r01: trial synthesis and placement, eight lanes
=====================================================

1 Purpose
=========

The first full-size run took the RTL with ``REFINE_LANES = 8`` through
synthesis, floorplan, power grid, scan replacement, timing-driven global
placement and detailed placement at 941.18 ps, to count cells by unit and
find the long paths. Figures are at the slow corner with 5% derates, 28 ps
setup uncertainty, ideal clocks and placement parasitics.

2 Results
=========

The cell count by unit after placement is given below.

==================  =======  ==========
Unit                Cells    Area (um2)
==================  =======  ==========
top level           9,647    974.7
u_control           1,408    201.8
u_fill              6,435    1,123.2
u_passthrough       2,112    431.1
u_regs              513      85.5
u_render            16,430   2,128.7
u_search            72,319   10,840.6
u_vector_store      3,108    412.6
total               111,972  16,198.2
==================  =======  ==========

The placed design has 13,675 flops, a core of 255.7 x 181.4 um (aspect
1.41) and a utilisation of 55.1%. The Vt mix is 22.2% LVT, 58.1% RVT and
19.6% SLVT.

The timing summary is given below::

    worst setup to core_clk           -87.8 ps
    worst setup to cfg_clk            724.9 ps
    TNS setup                       -6639.3 ps
    failing setup endpoints             203
    WNS hold (ideal clocks)            21.6 ps

3 Diagnosis
===========

The search core alone is 72,000 cells, about 8,600 for each diagonal lane
and 6,500 for each axial lane, so eight lanes put the block at twice the
planned 50,000 cells. The lanes are close to their arithmetic floor (64
absolute differences and a 64-input adder tree each).

Of the 203 failing endpoints, 195 start at the control unit's slot
registers and end in the search core::

    111 u_control.u_slot_cycle -> u_search.u_stage_1
     44 u_control.u_slot_cycle -> u_search.u_winner
     23 u_control.u_slot_cycle -> u_search.u_luma_window
     17 u_control.u_slot_state -> u_search.u_luma_window
      7 u_search.u_refine -> u_search.u_refine

The worst path spends 380 ps in placement buffers from
``u_control.u_slot_cycle.q[0]`` before its first gate, because bit 0 of the
slot cycle selects a 256-bit half of the current block and slot decodes
drive wide enables across the die.

4 Decisions
===========

* ``REFINE_LANES`` is set to 4, the value within 4 to 8 nearest the planned
  size. Trial synthesis gave ``memc_search`` 57,400 cells at 4 lanes against
  74,300 at 8.
* The slot decodes in the search chain are taken from local registers
  loaded one enabled cycle ahead, so the control unit's slot registers
  drive only a few flops each.
