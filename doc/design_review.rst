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
       until the acknowledge reads 0 (section 5.4). (2.0) The request stays
       up until the host lowers ``reg_req``, and starts only while
       ``reg_req`` is high.
     - ``reset_core``, ``reset_cfg``, ``reset_both``, ``reset_xfer``; (2.0)
       the sweeps ``core_reset_write`` and ``cfg_reset_read`` of
       ``bench/reg_port_tb.sv`` at both periods with 4 and 8 lanes.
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

3 Layout review
===============

The records of runs r05 to r08, the sign-off report of r07, its worst
paths, congestion map and layout picture were read against the
requirements. Each finding below is listed with its fix and the run that
covers it. A finding whose covering run has not been made says so.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Register skew on core_clk is 213 ps at SS after routing (r07) and
       125 ps on the placement estimate. The 245 clock-gate pins arrive
       from 217 to 480 ps, the worst setup path loses 195 ps to skew, and
       one overloaded leaf in u_fill has 245.9 ps of clock slew.
     - serious
     - Gates sized to ICGx4 before the tree; the tree builder's delay
       buffers that leave a branch late are taken out and early gates are
       padded; the skew script reports every gate group at the tree, at
       global route and on the final layout.
     - r09 (tree: register skew 97 to 64 ps at SS, 60 to 39 ps at FF,
       insertion 498 to 429 ps). In r11 the register spread was 71.1 ps
       at the tree and 132.7 ps at global route at SS, because the gate
       groups, cut by bit slice, spread over up to 108 um (r12, r13).
       r17 (gate groups placed together, resistance-aware global route,
       F3): register skew 94.6 ps at SS and 68.1 ps at FF after routing,
       mean insertion 393.0 and 239.6 ps. The one port register outside
       its window (``u_render.pixel_room``, 55.1 ps early) hung on an
       upper tree net; the tree stage moves such registers to a leaf since
       37215a0, and the tree stage hangs registers on their gate's
       nearest leaf since f9f9cf7 (findings F8, F10). r20 (every stage of
       the current flow): register spread 60.6 ps at the tree, 95.7 ps
       at global route and 63.4 ps after routing at SS (49.5 ps at FF),
       mean insertion 395.8 ps; port skew 28.6 ps and clock slew 59.8 ps
       at TT, both met. r21: 61.3 ps at the tree, 93.2 ps at global route
       and 60.8 ps after routing at SS (47.4 ps at FF), mean insertion
       394.4 ps, port skew 29.0 ps, clock slew 58.6 ps at TT; signed off.
       Open against the aim of about 50 ps at SS.
   * - C2
     - Global-route capacity cut by only 0.20 on M2 and 0.10 above; the
       detailed router's first pass left 44,775 violations and the route
       ran 3.5 to 4.5 h into a 15-pass cap.
     - serious
     - Capacities read from the congestion report by layer (r10: the
       horizontal layers M4 and M6 overflow first, M7 is 7% used), and
       the placement made routable by moving the macros out of the
       search core's path (C4).
     - r10 at global route; r11: 16 passes in 2 h 15 min, 133
       violations left at the 15-pass cap, all but one at the west
       edge's ``fabric_in`` pins (findings F1, F2). r14c and r14d: global
       route overflow at the west fence, from the hold buffers of the
       ``fabric_in`` paths. r16: no overflow; r17: 4 violations left at
       the 15-pass cap (2 h 42 min), all at the gate stubs of finding F5,
       whose rule is dropped since 8d7b66c (run r18). r18 and r20 ended
       at zero violations within the cap (10 and 11 passes, 1 h 53 min
       and 1 h 52 min); r20's last 84 violations after pass 5 lay at the
       shadow rows' spot (F5). r21: zero after 8 passes in 1 h 48 min,
       its last 38 at the same spot. The cap of 15 stays as a guard; the stock
       limit was not tried.
   * - C3
     - A full rebuild takes about 7 h, so make signoff has not been
       shown from a clean checkout.
     - serious
     - Depends on C2, since the detailed route is most of the time.
     - Open: r11 ran make signoff from an empty build folder. Its
       detailed route ended 3 h 58 min after the start (stage times in
       its record). r17's stages add up to about 4 h 55 min without the
       eco stage and 7 h 15 min with it (its record, section 7). r20 ran
       make signoff from an empty build folder on the current flow: the
       detailed route ended 3 h 48 min after the start, and the eco
       stage's threshold swaps met setup in 160 s, but one slew pin left
       sent it into a whole-block route, so the run was stopped there
       (record ``runs/r20_clean.rst``). Without that route the run
       time would be about 4 h 37 min. r21 ran make signoff from an
       empty build folder to its end in 4 h 39 min 57 s (record
       ``runs/r21_clean.rst``), the eco stage keeping the route, with
       SIGNOFF PASS. Closed, as long as the eco stage's swaps suffice
       (C8).
   * - C4
     - The two 256x64 macros stand as islands in the search core; the
       congestion and the router's last violations sit at the block
       buffer's corner, and the south-east quadrant is sparsely used.
     - moderate
     - Both macros moved to the south edge east of the renderer, pins
       east (specification, section 11.2).
     - r10 at global route.
   * - C5
     - The pass-through band is not reserved; the 528 stage-to-stage nets
       take any track across the search core.
     - moderate
     - Islands taken out of the band (C4) and M6 kept at a lower
       adjustment for the bus. The band's track use and stage 2 slack
       are reported by ``scripts/report_band.py``; its own track
       reservation is not made.
     - Since r14 the stage registers stand by bit at their pins' heights,
       so that each stage-to-stage net runs straight across the band.
       r17, read with ``scripts/report_band.py`` (runs/r17_band.txt): the
       528 paths keep 79% of their M6 and 87% of their M4 length inside
       the band and use 30.9% of its M6 and 18.7% of its M4 track length
       (54.9% and 56.5% with all nets); their stage 2 data pins have at
       least 391.2 ps of setup and 182.9 ps of hold slack at SS. The
       tracks are not reserved for the bus. Open.
   * - C6
     - 340 data pins over 320 ps at SS, 41 ports without a buffer, no
       fanout limit in Liberty or the SDC.
     - serious
     - Slew misses traced to nets whose routed length far exceeds the
       estimate (worst: a 46.5 fF net from a placement buffer beside the
       block buffer to loads 80 um away). The SDC sets 280 ps and 32 loads,
       the flow repairs to them with a 10% slew margin, and a port buffer
       is placed at every signal port that meets logic.
     - r10 (960 port buffers at placement); r11: 962 port buffers, 589
       pins over the limit on the routed layout before the eco stage.
       r17: 111 pins before the eco stage and 58 after it (worst 350 ps);
       the eco repair has a 10 ps slew margin since 8d7b66c. r18: 20
       pins, most of them clock gate enables detoured by the global route
       stage's incremental routes (F9), which repairs slew again after
       its last route since e8bb24e. r20: 3 pins on the extracted route,
       1 after the eco stage's driver swaps. Since 21954da the global
       route stage repairs slew once more at 20% (F11). r21: no pin over
       the limit after routing (worst 250.4 ps at SS), 1,458 port
       buffers, fanout at most 32. Closed.
   * - C7
     - Hold repair added 5,072 buffers (2,169 with chains by gate) and 10
       FF misses remain.
     - moderate
     - Follows C1.
     - r09 flow tree: 1,065 hold buffers, hold met at the tree. r11:
       2,363 hold buffers at the tree, hold +7.1 ps at global route and
       +0.7 ps at FF on the routed layout. r17: 1,111 hold cells at the
       tree (kit delay cells), 82 at global route and 146 in the eco
       stage; hold met at SS, TT and FF in both modes after the eco
       stage (FF +2.9 ps). r20: 1,098 hold cells at the tree and 146 at
       global route; after routing hold is met in the functional mode
       (FF +2.6 ps) and misses by 1.2 ps at FF in shift mode on one scan
       input path, which the eco stage did not read (its scan inputs were
       held; freed since 58666d7). r21 (F12): 1,098 hold cells at the
       tree and 263 at global route, 20 of them on input ports; hold met
       in both modes at SS (+18.4 ps), TT (+9.4 ps) and FF (+0.4 ps, at
       an SRAM data input). Closed.
   * - C8
     - No scripted stage works on the routed database.
     - serious
     - An eco stage between route and finish.
     - r11: the repair on the routed database opened 1,185 nets. Its
       eco route stopped on DRT-1231 and its restart was corrected
       (593a2d8); r15: with kept wires the stops went on, and the stage
       now routes the whole block again (e19fed3). r17: the stage ended
       at zero router violations (setup -88.1 to -55.9 ps, hold met, 111
       to 58 slew pins), run by hand; 2 h 20 min, which C3 cannot bear.
       Since bb1eb1a to 7af35d6 the stage first swaps threshold voltages,
       which keep every wire (LVT, RVT and SLVT differ only in implant
       layers), runs the resizer only for what still misses, and keeps
       the route when nothing does. r18's routed database: setup -25.4 to
       +3.4 ps, slew pins 20 to 4 (record r18, section 10). r20: setup
       -15.1 to +3.1 ps and slew pins 3 to 1 in 160 s; the pin left
       needed the resizer, and so the whole-block route, which the run
       did not wait for. A route of only the changed nets with the other
       wires kept still stops (DRT-1231) or sweeps the whole die (F4).
       r21: setup -16.3 to +3.0 ps with 62 cells to SLVT, nothing else
       missed, and the stage kept the route (411 s with its extractions).
       Closed for r21; a repair that moves a pin still needs the
       whole-block route.
   * - C9
     - constraints/func.sdc held the scan inputs only under sign-off, so
       the flow, sign-off and the views timed different paths.
     - minor
     - One functional SDC that always holds scan enable and the scan
       inputs; the flow frees them for its repairs.
     - e8b8e86.
   * - C10
     - The views' SPEF leaves 1,048 drivers unannotated.
     - minor
     - Read and classified: 1,036 outputs of clock-tree dummy loads, 11
       unread input ports and one tie cell, none with a load. The
       extraction needs no change.
     - runs/r07_spef_drivers.rst.
   * - C11
     - CI takes about 35 minutes against a 20-minute aim.
     - minor
     - Steps measured; the RTL-only checks run beside the flow and the
       placed-database checks together; the assertion bench builds at
       -O0. 24.1 to 22.8 minutes on six shared cores. Synthesis and global
       placement in sequence keep it above 20 minutes (README, CI).
     - e6c5f77; 24.7 minutes at e76586a.

4 Review of the revised floorplan and clock
===========================================

Before the next full run, the revised floorplan and clock structure were
given to a reviewer who had not made them, with the requirements and this
specification's sections 5, 8 and 11 only. No flow was run for it. The
findings and what followed are below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The block buffer stands across the west luma pair's only lower-layer
       path into the search core, where about 670 nets meet above it.
     - serious
     - Block buffer and vector store moved to the south edge (C4).
     - r10.
   * - V2
     - The band holds 695 M6 tracks for 528 nets; at a 0.30 adjustment
       fewer than 528 remain, and both islands fill 36.5 um of its 44.5 um
       height.
     - serious
     - Islands out of the band; M6 adjusted by 0.15. Reserving the tracks
       for the bus is open (C5).
     - r10 for the first part.
   * - V3
     - 452 ps of insertion on the placement estimate plus the 20 to 77 ps
       drift on routed wires misses the 480 ps aim, and 5% derates on
       about 350 ps of unshared path exceed the uncertainty.
     - serious
     - Insertion to be judged on extracted parasitics after routing; a
       trunk on the upper layers with a non-default rule is not yet tried.
     - Open.
   * - V4
     - The core_clk pin's position on the south edge is not fixed and may
       land under an RGB macro's edge.
     - minor
     - Not changed.
     - Open.
   * - V5
     - Two trees joined by a balancer, gate clusters over up to 168 um, and
       the register tree of the port registers never corrected.
     - moderate
     - The tree builder's cluster settings made the spread worse (r09);
       the register tree is not yet corrected.
     - r09, partly open.
   * - V6
     - The corrections after the tree are smaller than the drift on the
       router's wires, and group means are not register skew.
     - serious
     - Register skew is reported at every stage beside the group means;
       the late-gate moves at global route correct the drift in one
       direction only. Acceptance on extracted parasitics after routing is
       still to be shown.
     - Open.
   * - V7
     - Delay buffers matched at SS do not track at FF, where hold is read.
     - moderate
     - FF skew is reported at the tree (r09: 39.3 ps).
     - r09.
   * - V8
     - Port registers of the pass-through fences are the farthest sinks,
       in the uncorrected register tree, against a 47 ps window.
     - moderate
     - Not changed.
     - Open.
   * - V9
     - The SRAM lead is built from tree stages at SS and shrinks at FF (r09
       flow tree: 47.0 ps at SS, 29.8 ps at FF); move_gate has no distance
       limit.
     - moderate
     - Not changed; SRAM input hold is read at FF by sign-off.
     - Open.
   * - V10
     - Global density and layer derates treat a local hot spot.
     - moderate
     - Macros moved first; density left at 0.60, no global padding.
     - r10.
   * - V11
     - Section 8 named a different clock-gate cell from the layout's.
     - minor
     - Section 8 gives the sizing and its reason.
     - This revision.
   * - V12
     - Section 11 placed the islands in the middle band and counted about
       300 gate enables against 245.
     - minor
     - Section 11 follows the layout.
     - This revision.
   * - V13
     - The vector store repeats the block buffer's geometry on the east.
     - minor
     - Moved with the block buffer.
     - r10.

5 Findings from the runs
========================

The records and databases of r11 were read again after its sign-off. The
findings below came from those reads, not from a reviewer.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The pass-through fences were not kept. The floorplan added the
       stage registers to the fence regions only, and neither placer
       reads a region without a group: r11's global placement built no
       region, and in its placed database 391 of the 979 cells of
       ``pass_stage1`` lie outside its box, with stage 1 registers
       anywhere from x 2.3 to 253 um. The worst setup path from
       ``fabric_in[31]``, the 828 ps slew at ``stage1[31]`` and the
       output misses at ``fabric_out`` follow from pins and registers
       far apart.
     - serious
     - Each fence region has a group (floorplan), the scan swap keeps the
       group, and the place stage stops unless every group member lies
       inside its box (``flow/fences.tcl``, which fails on r11's
       placement). The stage registers are placed by bit in their fences
       before global placement (``flow/pass_stages.tcl``).
     - r14c and r14d: no fence member outside its box. Not yet routed.
   * - F2
     - ``place_pins`` put the 528 pins of each pass-through edge on every
       M4 and M6 track of 15.7 um (y 79.7 to 95.4 um) of the 44.4 um
       band. The router's last 132 markers of r11 sat at those west pins
       and their buffers.
     - serious
     - The pass-through pins are spread evenly over the band, bit by bit
       at one height on both edges, even bits on M4 and odd bits on M6
       (``flow/pins.tcl``); the other pins stand two tracks apart.
     - r14 at placement; the west edge overflowed at global route in
       r14c and r14d, from the inputs' hold buffers, and not in r14e,
       whose hold repair used the kit's delay cells (159dc32). Not yet
       routed.
   * - F3
     - The port registers of the pass-through arrive 85.6 ps after the
       mean register at global route (r11), against 19.9 ps at the tree:
       the level-4 tree net above the east fence's eight leaf buffers has
       17.8 fF on the placement estimate and 35.5 fF on its global route,
       whose guides hold 118 um of M5 for leaves 12 um apart in y.
     - serious
     - The skew script reports the port registers against the
       specification's window at every stage. Cause read in r16: the
       global router's overflow iterations (4,402 GCell overflows on the
       horizontal layers of r14e's placement) detoured clock and critical
       nets alike, and its layer assignment kept them low; the clock pins
       arrived 27.6 ps later on average, up to 120 ps, and setup fell from
       +5.8 to -188.4 ps. Every global route now routes the worst 10% of
       nets resistance-aware (``-critical_nets_percentage 10
       -resistance_aware``, commit 1694071).
     - r16: on the same database the clock pins arrive 15.9 ps earlier
       than estimated, within 3.3 ps of each other, and setup before
       repair is -25.2 ps. Not yet routed.
   * - F4
     - The eco route restarted four times on DRT-1231 (scan enable, scan
       enable, data and scan input pins of cells the repair had not
       touched, no changed cell within 1 um of any of them), each time
       from the first pass, and was stopped after 76 minutes (r11).
     - serious
     - The eco route removes every wire and routes the whole block again
       from the guides (commit e19fed3); in r15 that ran three passes on
       r11 without a stop, at the cost of a second detailed route.
     - r17: the eco repair, routed with kept wires, reported DRT-1231
       again on a scan enable pin of an untouched register; the
       whole-block reroute of the same repair then ended at zero
       violations after 10 passes (2 h 5 min at 12 threads) with no stop.
       r18: a kept-wire route, a fresh session per attempt with the named
       nets' wires removed, stopped on DRT-1231 in the third pass of both
       attempts (about 40 minutes each), on other untouched pins each
       time. r20 (51 nets, the routed nets' guides removed): passes 0
       and 1 took 16 minutes each over the whole die, and pass 2 stopped
       on DRT-1231 at the same untouched scan enable pin as r18's first
       attempt. Closed for function; its cost stays under C3.
   * - F5
     - The detailed route of r17 left its last violations (4 at the pass
       cap, 41 of 67 after pass 5) on the first nets below the clock
       gates of the eight ``u_search.g_shadow[*]`` rows. The eight gates
       stand within 4 um of each other, and each gated root net has its
       own double-spacing rule from the tree builder, so eight wide nets
       leave one spot for the same rows.
     - moderate
     - The eight rows' 512 registers interleave over the same 27 x 28 um
       (x 149 to 178 um, y 46 to 77 um, read from r16's ``5_grt.odb``),
       so their gates share one centroid; spreading the gates does not
       separate the rows. Each gate's output net joins it to the one root
       buffer beside it (229 such nets of 0.2 to 9.4 um); the global route
       stage takes the double-spaced rule off those nets (8d7b66c). The
       roots below the gates keep it.
     - r18: the route ended at zero violations after 10 passes (1 h
       53 min), within the cap; passes 5 and 6 still took 11 minutes
       each at that spot, on leaf clock nets of the shadow rows, signal
       nets and the M3 rails, where 843 registers stand at 67%
       utilisation (53% beside it). r18 also differs from r17 in its
       global route (calibrated estimates, other repairs) and grid, so
       the share of the stubs' rule in the result is not known. The
       markers are gone; the spot's density stays open under C2 and C3.
   * - F6
     - Setup on the extracted route of r17 is -88.1 ps at SS (329
       endpoints), against +1.6 ps on the global route's parasitics after
       repair. The worst path (lane 2's pass register to stage 1) gained
       124 ps of data delay; its broadcast buffer tree's nets carry 20 to
       36% more capacitance extracted than estimated, while over all nets
       the extracted wire capacitance is only 3.4% above the estimate.
       The clock pins moved 5.0 ps earlier on average, within 4.9 ps.
     - serious
     - Cause read in part: fitted against r17's extraction
       (``scripts/fit_layer_rc.py``), wire capacitance per um is 8 to 39%
       above the platform's layer values on M4 to M7 (39% on M7), where
       resistance-aware routing puts the critical nets; layer and via
       resistances match the platform's. Estimated with the fitted
       capacitance, r16's global route reads -27.9 ps; with a resistance
       that lumps in the detailed route's vias as well, -61.4 ps and 344
       failing endpoints, against -88.1 ps and 342 extracted (platform
       values: +1.6 ps, none). The global route stage estimates with
       the fitted capacitance and the lumped resistance (8d7b66c), and
       repairs setup a second time after its hold repair (5227cb7).
     - r18: the extracted route read -25.4 ps on 70 endpoints against
       -23.5 ps in the stage's own summary (r17: -88.1 against +1.6).
       r19 (second repair, not routed): +4.1 ps on the estimate. Open
       until a routed run meets setup.
   * - F7
     - Static VDD drop of r17 was 3.80% (26.6 mV) at the west end of the
       first row above the south-west SRAM, against 0.39 mV on average.
     - serious
     - Read on r17's grid: that row's VDD rail at y 51.03 um had no via to
       the M5 straps from the west edge to x 40.4 um, because the SRAM
       grid's 2.0 um halo, equal to the rows' distance from the macro,
       kept the vias off the first rail. The halo is 1.0 um at the top and
       bottom (``flow/pdn.tcl``, 8d7b66c): 28 VDD and 2 VSS via stacks
       come back.
     - r18 (grid rebuilt with the new halo on the global route's
       database): VDD 0.49%, VSS 0.47%. Closed; a run from the pdn stage
       on has not been made.
   * - F8
     - The port register ``u_render.pixel_room`` arrived 55 to 59 ps
       before the mean register at SS after routing (r17, r18), against
       the 47.1 ps window.
     - moderate
     - The tree builder hung it on a level-4 net of the register tree,
       above five leaf buffers. The tree stage moves any register so
       hung to a nearby leaf within 10 ps of the mean (37215a0); it was
       the only one on r14e's tree.
     - r19 at global route: port registers within -27.3 and +29.1 ps.
       r20 after routing: port skew 28.6 ps at SS, within the window.
       Closed.
   * - F9
     - On r18's global route, saved after repair, three scan enable pins
       of ``u_search.g_shadow`` clock gates read 391 ps of slew at SS
       (333 ps at sign-off), and r19's saved global route had 11 pins
       over the 280 ps limit, every one a clock gate's enable or scan
       enable pin (up to 524 ps).
     - serious
     - The stage's slew repair had passed those nets. The incremental
       routes after its later setup and hold repairs gave them detours
       on M2 and M3: r18's scan enable net to three gates ran from y 75
       up to y 112 and down to y 62 um for a 66 um span. The stage
       repairs slew, setup (margin 15 ps) and hold (margin 4 ps) once
       more after its last incremental route, and its summary counts
       the pins over the slew limit (e8bb24e).
     - On r19's saved result the three repairs took 165 s: no pin over
       the limit, setup -7.1 to +5.2 ps, hold -4.7 to +5.3 ps. r20: 13
       nets over the limit again after the last route, none after the
       repair; 3 pins over on the extracted route (not read which),
       1 after the eco stage's swaps.
   * - F10
     - Three clock pins of ``u_vector_store.u_column_slot`` reached
       67.4 ps of slew at TT after routing (r18), against 60 ps.
     - moderate
     - The gate's 16 registers stand in two groups 100 um apart (4 at x
       83 um, 12 at x 184 um). The tree builder split them into two
       leaves of about eight sinks by count (7 registers and a dummy
       load, and 9 registers), so that the west leaf took three of the
       east registers and its net ran 100 um. The tree
       stage hangs each register below a gate on that gate's nearest
       leaf where it is more than 20 um nearer than its own
       (``regroup_gated_leaves``, f9f9cf7).
     - On r19's tree database 107 registers moved; worst register clock
       slew on placement estimates at SS 103.6 to 78.8 ps, u_column_slot's
       92.4 to 49.2 ps, arrival percentiles unchanged. In run r20's tree
       stage 77 moved, and u_column_slot's registers arrived within 4.0 ps
       of each other (r18's tree: 22.9 ps). r20 after routing: clock
       slew 59.8 ps at TT, none over 60 ps. Closed.

   * - F11
     - After r20's detailed route one pin read 290.5 ps of slew at SS
       against the 280 ps limit (``u_search.u_refine.g_lane[2]`` stage 2
       register ``q[86]`` D), two more 281.1 ps, and 12 more lay within
       5 ps of the limit. The eco stage's swaps cleared two of them; the
       last one sent it to the resizer and a whole-block route.
     - serious
     - The global route's estimate reads slew low on the slowest nets.
       Over the 184 pins above 240 ps after routing the extracted slew
       was a median 10% and at most 19% above the estimate, and the
       global route's last slew repair ran at a 10% margin. The worst
       pin ends a 139 um net with one load from an XNOR2x2 of stage 1's
       logic, across the die. The stage now repairs slew once more at a
       20% margin after its last repairs (21954da).
     - On r20's saved global route: 238 buffers in 64 s, no pin over
       224 ps, the worst pin of r20 at 76.6 ps on the estimate. r21: 222
       buffers in 147 nets at global route, and after routing no pin over
       the limit (worst 250.4 ps at SS). Closed.
   * - F12
     - r20's sign-off read shift-mode hold at FF at -1.2 ps from
       ``scan_in[6]`` to ``u_render.u_wn_step.q[265]`` SI, which the
       global route had left at +4.9 ps. The eco stage, once it timed the
       scan inputs, read the same path at -7.9 ps.
     - moderate
     - Two causes. The estimate read the port buffer's short output
       net long (13.2 fF estimated, 7.6 fF extracted), so its buffer and
       wire took 15.4 ps less after routing; and the capture register arrives
       42 ps after the mean register at FF, which is where the input
       budgets start. The eco stage read the SDC before the extracted
       wires, so its budgets started at a register 6.7 ps earlier than
       sign-off's. The global route stage now repairs hold at the input
       ports to 8 ps beyond its other hold repairs, and the eco stage and
       its report read the SDC again after the SPEF (21954da).
     - On r20's routed database the eco stage's figures now equal
       sign-off's (hold FF func +2.6 ps, shift path -1.2 ps, setup +3.1
       ps). On r20's saved global route the port repair added 30 cells
       and that path read +42.0 ps. r21: 20 cells on 23 input endpoints
       at global route; after routing ``scan_in`` hold +11.7 ps at FF and
       the eco stage's hold figure equal to sign-off's (+0.4 ps). Closed.

6 Release 1.1
=============

6.1 Findings of the review of release 1.0
-----------------------------------------

Release 1.0 was read again after its hand-off. Its findings are listed
below with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The README and the release notes named "the commit tagged v1.0",
       but the repository carries no tag.
     - minor
     - Each release is named by its commit hash. Release 1.0 is c718b35.
     - README and ``doc/release_notes.rst``.
   * - E2
     - Run r21 started at 0129e52 and took 21954da before the global route
       and f94ad15 before sign-off, so it was not one run of one commit. A
       ``make signoff`` from a new checkout of c718b35 on another machine
       of the same kind took 6 h 05 min against r21's 4 h 40 min.
     - moderate
     - That run is entered as r22 with its stage times and figures. The
       ECO's run-time aim is set from it.
     - ``runs/runs.rst``, run r22.
   * - E3
     - The margins are thin. Setup at SS is +3.0 ps after 62 threshold
       swaps, hold at FF +0.4 ps into an SRAM data input on the
       typical-only model, and the place stage does not repeat exactly.
     - moderate
     - No change to the flow, since r22 closed again from the same flow
       (setup +4.1 ps, hold +2.4 ps). The ECO states what it costs of each
       margin: nothing at sign-off's resolution. On the same 1.0 layout
       in run r26, 1.0 and 1.1 both read setup +3.1 ps at SS and hold
       +2.8 ps at FF, and the port budget slacks moved by 0.5 ps at most.
     - r22; run r26 (``runs/r26_release11.rst``, sections 4 and 5).
   * - E4
     - Any eco repair that moves a pin sends the eco stage into a
       whole-block route of about two hours, and the ECO of release 1.1
       needs a route of the changed nets alone.
     - serious
     - See section 6.3.
     - Run r23, section 5: the DRC repair by obstructions did not
       converge. Runs r24 to r26 (``runs/r26_release11.rst``): the
       router's corner-spacing misses against held wires were found and
       confirmed with the flow's KLayout deck, and r26's incremental
       repair routed 69 nets in three rounds with no new marker that
       names a held net. Its sign-off is in that record.
   * - E5
     - Open aims: register skew 60.8 ps at SS against about 50 ps (C1),
       the pass-through band's tracks not reserved (C5), CI 31.6 minutes
       against 20 (C11).
     - minor
     - None in this release. The README keeps them listed.
     - README, open items.

6.2 Review of the ECO plan
--------------------------

Before the first ECO run, the requirements, the interface change and the
ECO plan (the cone, its placement and route, the frozen table) were read
by a reviewer who had not written them, against the synthesised netlists
of both releases. The faults it showed are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A structural comparison of the two netlists flags 106 changed
       register inputs and the output port ``reg_ack``, because ABC maps
       the whole ``memc_regs`` unit again with other cells. The patch
       would stop on the port, or replace 1.0's sized and swapped cones of
       the handshake and the clock-gate enables with unrepaired ones.
     - serious
     - Cones that differ in structure are compared by function, over all
       values where they read at most 20 leaves, and only those that
       differ are copied. ``eco/eco1_expected.txt`` names the register
       inputs that the change must alter, and the stage stops on any
       other set.
     - Cone report: 106 restructured, 105 equal over all values, one
       changed (``u_regs.u_read_data.q[1]`` D, 33 cells). The script
       fails on the 1.1 netlist against itself and on a wrong expected
       list.
   * - P2
     - The database escapes the brackets of bus bits in instance names
       (``q\[1\]``), so a lookup by the netlist's name finds no register.
     - serious
     - Names are matched with the backslashes removed.
     - Every leaf and endpoint of the ECO run is found.
   * - P3
     - ``make -j 2`` of the two levels without ``-k``: an ECO that fails
       early stops release 1.0's sign-off from starting.
     - moderate
     - ``make signoff`` runs the two levels with ``-k``.
     - Not run with a failing ECO.
   * - P4
     - The ECO's route runs beside release 1.0's views, sign-off and own
       checks on a 48 GB machine, where a detailed route of the whole
       block needs 35 to 40 GB.
     - moderate
     - The ECO route holds one database and routes only the changed
       nets. On r23's globally routed database it peaked at 5.2 GB at 4
       threads. On the routed database, beside 1.0's sign-off, the
       router's peak was 6.0 GB at 12 threads (r26).
     - Run r23, section 3.3; run r26 (``runs/r26_release11.rst``,
       section 4).
   * - P5
     - The goals cannot catch a patch that copies far more than it
       should: if filler cells counted as added, ``cells_added`` would be
       dominated by them, and the stage time is not a figure of the
       sign-off run.
     - moderate
     - The cone script stops unless the changed register inputs are
       exactly those of ``eco/eco1_expected.txt``. Filler and decap cells
       do not count in ``cells_added`` (checked). The stage time is the
       own check ``eco_time`` of ``make signoff`` (at most 3,600 s).
     - Run r23, sections 3.1 and 3.2.
   * - P6
     - The first drafts had an empty ``frozen.except`` while the patch
       removes four gates, and named a route script that did not exist.
     - minor
     - The four removed gates are listed under ``except`` with their
       reason, and the route script is ``eco/eco_route_nets.tcl``.
     - ``signoff run --only frozen,goals`` on the patched placement (run
       r23, section 3.2).
   * - P7
     - Off-by-one mutants at 31 and 321 behave exactly like the bounds 32
       and 320, because neither value is a multiple of 4, so no test can
       catch them.
     - minor
     - Only faults that a test can catch are planted: bounds moved to 28
       and 324 for the width, 1 and 181 for the height, the multiple-of-4
       test dropped, the bit held at 0 and the bit taken from PENALTY.
     - ``eco/check_size_mutants.sh``: 7 of 7 caught.
   * - P8
     - The interface text said that every STATUS read after a FRAME_SIZE
       write returns the bit of the value written, which a core reset in
       between makes false.
     - minor
     - The text names the value that FRAME_SIZE holds at the read, and
       the cases of a later write or a core reset.
     - ``size_status``: a core reset after an illegal write, and a cfg
       reset.
   * - P9
     - The plan had no CI part, and in CI the 1.1 synthesis rebuilt the
       patched copy of the sources while other jobs read it.
     - minor
     - CI runs the 1.1 function checks, the size-flag mutants, the
       four-state simulation of the 1.1 RTL and the 1.1 synthesis with
       ``signoff run --early`` on its netlist. The copy is replaced only
       when its content changed.
     - CI at landing.

Two more faults of the interface text were found while the bench was
written from it. The legal range of width_blocks could be read with "not"
on the multiple of 4 alone, and whether the lower bounds are included was
not said. The text now names the legal size and includes all four bounds.
The statement that a read in the core cycle after a FRAME_SIZE write
returns the new bit cannot be seen at the ports, since the earliest read
after a write is performed more than 40 core cycles later, so the text gives
that figure too, and a flag that lags FRAME_SIZE by fewer cycles is listed
as a weakness of the bench (``doc/verification.rst``).

6.3 Route of the changed nets
-----------------------------

Finding E4 was read from the records of the kept-wire routes of r11, r15,
r18 and r20, whose logs are no longer kept. In each, a fresh session read
the routed database, the changed nets' wires were removed and the detailed
router ran on the whole block. Its first pass worked over the whole die
and left thousands of violations on untouched wires (5,062 for 489 changed
nets in r18, 2,399 for 51 in r20), each pass took about 16 minutes at 12
threads and 35 GB, and the route stopped in its first to third pass with
``[ERROR DRT-1231] Pin ... does not have access point`` on scan-enable or
scan-input pins of
registers that no change had touched (``u_search.u_stage_2.q[16]`` SE in
both r18 and r20). So the router treats a reloaded routed database as a
design to route again, and its pin access of untouched pins is not stable
between passes. The cause inside the router was not isolated. On a small
test design, a scratch database that kept the first route's stored access
points crashed the router in ``dbITerm::setAccessPoint``, and clearing
them cured it, which points at the stored access points but does not prove
them to be the cause of DRT-1231.

The ECO route therefore never gives the router an untouched net. Every
routed net that the ECO did not change becomes a special net in a scratch
copy, with its wire shapes as special wiring, and the stored access points
are cleared there. The router routes only the changed nets, needs pin
access only for their pins, and skips every tile without one. Their wires
are copied back into the patched database, so every other wire is kept
exactly. The router's DRC is run around them afterwards, on the result and
on the patched database, because the router does not check corner spacing
between a routed wire and special wiring (missed on the test design, and
14 times in run r24). Each new marker that names a held net releases that
net, which is routed with the changed nets in one more round. Obstructions
at the markers, tried first in run r23, left shorts at M2 pins.

7 Release 2.0
=============

7.1 Findings of the review of the 2.0 plan
------------------------------------------

The plan for the 1.2 GHz grade (specification, section 13) was read against
the requirements and the measured figures of runs r21 and r26. Its findings
are listed below with their fixes and what covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Port budgets shrink with the period by their share of 107.8 ps.
       fabric_in had +12.6 ps in r26 and goes to about -36 ps, pix_tready
       from +44.3 to about -20 ps. fabric_in stage 1 already sits in a
       fence at the west edge, so moving it gains nothing.
     - serious
     - Both paths budgeted as a setup window at SS and a hold window at FF
       (specification, section 13.4). fabric_in keeps its RTL and fence,
       and its hold delay is sized to the window by repairing hold against
       the 833 ps setup window. pix_tready takes no stage: the pixel skid
       buffer reads its entries through a pointer, so the port reaches
       eight flops through three gates.
     - r26 timed at 833.33 ps (``runs/r28_trial833.rst``): fabric_in
       -36.2 ps, 128 of 528 bits, each with at least 30 ps of hold to
       spare; pix_tready -20.6 ps. r29, the 2.0 layout at global route
       (same record, section 4): every fabric_in bit meets setup (worst
       +14.5 ps) with hold -3.8 ps on 4 bits, pix_tready +87.4 ps.
       r30, the routed 2.0 layout at 833.33 ps
       (``runs/r30_first_pass.rst``, section 4): fabric_in +8.8 ps setup
       at SS and +3.1 ps hold at FF, pix_tready +131.1 and +16.2 ps, no
       bit below zero; both levels' sign-off met setup and hold in every
       mode and corner.
   * - G2
     - The enable is the AND of the fill skid buffer's beat flag and the
       pixel skid buffer's room flag. Copies that register the port pins
       would deadlock the ready_after_valid run, and flat synthesis merges
       equal registers.
     - serious
     - The definition is kept and no stage is added. The enable is not
       replicated: on r26 at 833.33 ps it has +36.2 ps, unplaced +312 ps
       on the 2.0 netlist. The remedy, if a run shows it short, is
       specified with its copy-agreement assertion (section 13.5).
     - Locked bench (``stall``, ``ready_after_valid``) at both periods;
       the enable's slack in the placed trial. No copy exists, so no
       copy-agreement assertion is in the RTL.
   * - G3
     - The luma macros are free only at cycle 28. Two stages ahead of the
       patch reads would read line 8s+8 of macro 0 at cycle 29, on fill
       pair 0 of a zero winner, so a word is lost. The RGB macros have no
       free cycle.
     - serious
     - One stage ahead of the patch reads (reads 23 to 28), none at a
       macro output. Every macro asserts that it is never read and
       written on the same edge (section 13.3).
     - The assertions in every run of ``scripts/run_bench_assert.sh`` at
       both periods; each was seen to fire on a planted fault. The locked
       bench's vectors against the model.
   * - G4
     - Locking the repository's tb/ would lock 1.0's bench, and a locked
       tb/ without a pending list leaves only tool rows.
     - serious
     - The lock holds 1.1's bench and a pending list of one row ``*``.
       The project's open items stand in ``tb/pending``. New tests go
       into a bench outside tb/.
     - ``signoff lock`` passes. Mutants of the 2.0 RTL run with the
       locked bench in CI.
   * - G5
     - The 2.0 outline sized by the 54% rule is larger than the 47,200
       um2 goal of the nominal level's locked limits.
     - serious
     - The outline is sized again from the 2.0 netlist: 263.088 x 187.920
       um (49,439 um2) at 53.2%. The goal stays in the lock until the
       freeze, and ``poteau_memc:goals:die_area_um2`` is listed in
       ``tb/pending`` with the figure. No SRAM read register.
     - The floorplan check in CI; the placed trial's floorplan report.
   * - G6
     - The 5-hour build aim is missed on measured times: r21's stages took
       4 h 05 min, and each sign-off about 35 min.
     - minor
     - Aim about 5 h 30 min for the 2.0 run alone; the levels are signed
       off one after the other. Releases 1.0 and 1.1 are rebuilt from
       their own commits.
     - Stage times in the records of the 2.0 runs: r29 and r30's stages
       add up to 4 h 50 min, with r31's flow changes 3 h 49 min
       (``runs/r30_first_pass.rst``, section 7); no run from an empty
       folder in one go yet.
   * - G7
     - The core reset minimum is 16 cycles, 12 of them for the register
       port's acknowledge on cfg_clk. At 833 ps 12 cycles are 10.0 ns.
     - minor
     - The fast level's bench runs at ``+period_ns=0.833333``.
     - ``reset_core``, ``reset_xfer`` and ``reset_both`` pass at 0.833333
       ns in the fast level's bench and in ``scripts/run_bench_assert.sh``.
   * - G8
     - Spare cells with tied inputs conflict with the scan shift script's
       flop count and with check_setup.
     - minor
     - No spare cells in 2.0.
     - None.

7.2 Review of the 2.0 pipeline
------------------------------

Before the 2.0 RTL was accepted, the requirements and the 2.0 edition of
the specification and interface specification were read by a reviewer who
had not written them, working cases through the schedule cycle by cycle.
It found no fault in the slot, the enable, the per-macro port rule or the
output. The faults it showed in the text are listed below with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan said that every port schedule stays as in 1.0, while the
       patch reads take cycle 28 and the pixel beats leave two cycles
       later.
     - minor
     - The kept schedules are named: fill beat positions, vector sampling
       at 44 and ``vec_tvalid``. The two that move are listed (section
       13.2).
     - Locked bench: fill and vector checks in every run.
   * - S2
     - The last pixel beat of a slot was said to leave by cycle 8 of the
       next; it is pushed at cycle 8 and valid from cycle 9.
     - minor
     - Section 4.2 reworded.
     - Text.
   * - S3
     - The port windows did not say whether their figures carry the 5%
       derates of sign-off.
     - minor
     - They do; section 13.4 says so.
     - Sign-off timing of both levels.
   * - S4
     - The enable's remedy adds loads on pix_tready and fill_tvalid that
       the port windows did not budget.
     - minor
     - The copies stay at their port's edge (one local load each); only
       the regional ANDs and their trees are repeated (section 13.5).
     - A placed run with the remedy, if it is ever used.
   * - S5
     - The plan did not say what decodes the first lead-in beat once the
       write buffer works on the consumed beat; decoded as an RGB beat, it
       would shift every colour.
     - minor
     - In the idle state no slot flag is set, so no RGB beat is due; the
       beat is luma word 0, written at lead-in cycle 1 (section 13.2).
     - ``reset_core``, ``reset_both`` and ``gap`` start frame pairs after
       a reset and after a drain and compare every pixel with the model.
   * - S6
     - A 4:2 tree of 64 differences has room for 63 carries; the 64th
       had no stated place, and an all-ones case would sum to 63.
     - minor
     - Pixel 63 forms its whole absolute difference (section 13.2).
     - Locked bench; a dropped carry planted in a scratch copy changed
       the output and failed the bench.
   * - S7
     - The refinement's +777 flops did not match its 2,048 sample flops.
     - minor
     - The count is net; the compressor tree saves 1,300 flops in stages
       1 and 2 (section 13.2). The enable is timed again on the 2.0
       netlist.
     - Synthesis cell report; the placed trial.
   * - S8
     - The interface specification still gave core_clk at 941.18 ps, and
       section 10 gave times only at 1.0625 GHz.
     - minor
     - A 2.0 edition of the interface specification; section 10 gives
       both grades.
     - Text.
