.. ----------------------------------------------------------------------
.. design_review.rst   Design review findings and their coverage
.. ----------------------------------------------------------------------

==========================
Design review findings
==========================

1 Findings
==========

The plan was read against the requirements by reviewers who had no part in
it, working concrete cases through it. Each finding below that holds for the
plan is listed with its fix and the test or run that covers it. Test names
are the plusargs of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The vector port has no ready. With ``vec_tvalid`` on a gated
       register, a stall of k cycles after a vector load holds it high for
       k+1 cycles and the word is taken k+1 times.
     - serious
     - ``vec_tvalid`` comes from an ungated flop, high for one cycle after
       each enabled edge that loads a word (specification, section 7.2).
     - ``stall``: vector words equal the unstalled run in number and value;
       every run checks that ``vec_tvalid`` is never high two cycles running.
   * - R2
     - The renderer runs behind the search. After the second eye's last
       block the last cell rows still need slots, which the next frame would
       only supply much later.
     - serious
     - 1.5*BW render-only drain slots end each frame pair (480 at full
       size); a frame pair is 1 + 2*BW*BH + 1.5*BW slots (section 4.1).
     - ``workload``: every pixel of both eyes arrives; ``FIGURE
       block_cycles``.
   * - R3
     - R, G and B are read together, so only 13 cycles per slot are free
       for RGB writes, while about 16 RGB beats arrive per slot; a two-entry
       skid buffer cannot hold the waiting beats.
     - serious
     - RGB beats only at positions 0 to 11 and 40 to 44; a four-entry write
       buffer; a credit rule limits the groups in flight (section 4.5).
     - Assertion in ``memc_fill`` on write-buffer occupancy and write
       cycles, in every run; the model's schedule check over every allowed
       width; ``workload`` covers the row changes with preload.
   * - R4
     - The platform's SRAM models OR a write into the old word and one macro
       ships no model, so no run stays bit-exact once a ring wraps; a single
       vector write would also destroy the other three vectors of its word.
     - serious
     - Own models of the three macros (overwrite, old data on read, unknown
       after an edge with ``ce_in`` low), named in the sign-off
       configuration; whole-word vector writes.
     - ``workload`` wraps every ring (luma positions, block buffer, vector
       rows, RGB groups).
   * - R5
     - With the synchronous reset behind the clock gates, a core reset while
       the enable is low clocks no gated flop, so the slot counter keeps its
       value and the positional stream is misaligned.
     - serious
     - The synchronised core reset forces every datapath clock gate open;
       the SRAM gates stay closed (section 5.3).
     - ``reset_held``; the four-state simulation after reset.
   * - R6
     - Toggle handshakes across the register port replay or invent accesses
       when one side resets alone.
     - serious
     - Level request and acknowledge; the core acts on a rising synchronised
       request only out of reset; after a cfg reset no request is raised
       until the acknowledge reads 0 (section 5.4).
     - ``reset_core``, ``reset_cfg``, ``reset_both``, ``reset_xfer``.
   * - R7
     - Stacking the luma row, a lane strip and the RGB row in 160 um left
       about 15 um for lanes that need about 4,650 um2, and 1,300 broadcast
       bits along the strip.
     - serious
     - Macros upright; luma macros on the north edge, two at each side;
       lanes in the centre; RGB macros on the south edge.
     - Floorplan run and global-route congestion map; the floorplan check
       script.
   * - R8
     - A packed border slot read one span per vector and row, 64 reads in a
       45-cycle slot on single-port macros.
     - minor
     - Border cells read once per distinct vector, with merged weights
       (section 2.6).
     - ``edges`` against the model; assertion on reads per slot in
       ``memc_render``.
   * - R9
     - The current-block register feeds both the candidate SAD and the lanes;
       if the lanes took the block after the slot boundary, the next block
       would have replaced it.
     - minor
     - Double-buffered block register that swaps at the slot boundary
       (section 4.2).
     - Assertion in ``memc_search`` that the lanes capture before the swap.

2 Second review
===============

Three further cases were found by reading the plan. Each held for the plan
and was settled in the specification as below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The enable needs fill valid, so after the last drain slot the
       renderer stops with the last fill beat and the last pixels stay in
       the pipeline until the next frame pair.
     - serious
     - The fetch engine sends at least 45 beats after each frame pair;
       beats between frame pairs are discarded (section 4.3).
     - ``gap``: the first frame pair's pixels are complete before the
       second starts, after a long idle gap.
   * - S2
     - After a core reset in mid-frame the block restarts at slot 0 while
       the fetch engine continues mid-slot, so every later frame is shifted.
     - serious
     - ``fill_tuser`` marks the first beat of a frame pair; after a core
       reset the block discards beats until it (section 4.3).
     - ``reset_core``: beats discarded until ``fill_tuser``, then a frame
       pair that matches.
   * - S3
     - A compositor may hold ``pix_tready`` low until it sees
       ``pix_tvalid``. With the registered ready in the enable, both sides
       wait forever.
     - serious
     - The enable's pixel term is the pixel skid buffer's registered room
       flag (section 5.2).
     - ``ready_after_valid``.
