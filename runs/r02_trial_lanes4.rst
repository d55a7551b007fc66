.. ----------------------------------------------------------------------
.. r02_trial_lanes4.rst   Trial placement with four lanes
.. ----------------------------------------------------------------------

==========================================
Run r02: trial placement with four lanes
==========================================

1 Purpose
=========

The second run took the RTL with ``REFINE_LANES = 4`` (commit aa281c9 with
the renderer changes of 684259b) through the same stages as r01, to see the
cell count at four lanes and whether the long paths moved.

2 Results
=========

The placed design has 97,064 cells (u_search 56,801, u_render 15,414),
10,969 flops, a core of 46,402 um2 and a utilisation of 54.5%. The Vt mix
is 24.8% LVT, 53.7% RVT and 21.5% SLVT.

The timing summary is given below::

    worst setup to core_clk          -152.5 ps
    TNS setup                       -7762.6 ps
    failing setup endpoints             224
    WNS hold (ideal clocks)            20.5 ps

3 Diagnosis
===========

The failing endpoints group by start and end as below::

     62 u_search.u_refine.u_strobes  -> u_search.u_refine.g_lane[*]
     48 u_control.u_slot_cycle       -> u_search.u_luma_window (read address, macro pins)
     14 u_control.u_slot_cycle       -> u_search.u_stage_1
      3 u_control.u_slot_cycle       -> u_search.u_candidates
      2 u_render.u_wn_step           -> u_render.u_sm_step

The worst path runs from ``u_control.u_slot_cycle.q[0]`` to the address
pins of a luma macro, through the placement buffers of the slot-cycle net.
With four lanes a new group appears: the registered pass strobe of the
refinement selects between the two neighbours of a lane in every lane's
first stage, about 600 flops a lane, and misses by up to 34 ps.

4 Decisions
===========

* Slot decodes in the search chain come from local registers loaded one
  enabled cycle ahead, including the luma read address.
* The pass select gets a local copy for each lane.
