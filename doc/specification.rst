.. ----------------------------------------------------------------------
.. specification.rst   Poteau-MEMC block specification
.. ----------------------------------------------------------------------

==================================
Poteau-MEMC block specification
==================================

1 Design
========

Poteau-MEMC (``poteau_memc``) is the motion-extrapolation engine of the
display controller. It estimates one motion vector for every 8x8 luma block
of a rendered frame and renders the frame again, half a frame later, for the
120 Hz panel. One instance serves both eyes at 2560x1440 and 60 Hz. The
block is one flat hard macro, closed at 1.0625 GHz (941.18 ps) at the slow
corner with hold also closed at the fast corner.

The block runs on a fixed slot of 45 core cycles. In every slot the search
takes one block from its first search-window read to its final vector, and
the renderer delivers 64 output pixels in 32 cycles. Every datapath register
and every SRAM clock advances on one global enable, so a stall outside shifts
the schedule without changing it.

The sizes used throughout are given in the table below.

=====================  ==========================  ===================
Quantity               Symbol                      Full-size value
=====================  ==========================  ===================
frame width, pixels    W = 8 * BW                  2560
frame height, pixels   H = 8 * BH                  1440
blocks per row         BW (width_blocks)           320
block rows             BH (height_blocks)          180
slot length            --                          45 cycles
slots per frame pair   1 + 2*BW*BH + 1.5*BW        115,681
=====================  ==========================  ===================

BW must be a multiple of 4 from 32 to 320, and BH lies from 2 to 180. The
frame geometry is a register setting, so the same netlist runs the small
frames of the testbench.

The RTL that this specification describes is frozen. A later change to it
needs a reason from a timing or layout report, a review finding or a
failing test.

This edition describes release 2.0, a faster grade of the same block. It
carries the function of release 1.1, in which STATUS bit 1 flags a
FRAME_SIZE outside the legal range (section 6), and it is closed at
1.2 GHz (833.33 ps) at the slow corner. The same layout is signed off again
at 1.0625 GHz against the limits of 1.0. The pipeline stages that 2.0 adds
keep the slot, the fill beat positions, the vector port's timing and every
output bit (section 13). The
parts that differ from 1.0 are marked "(2.0)".

2 Function
==========

2.1 Vectors
-----------

A vector is kept in half-pel units as two signed 8-bit fields, ``vx`` in
bits 7:0 and ``vy`` in bits 15:8. A vector v of block B names the position in
the previous frame where B is found, so ``previous(p + v) ~ newest(p)``. A
final vector has ``vx`` in [-32, +32] and ``vy`` in [-16, +16], which is
+-16 px by +-8 px.

Block (b, s) covers pixels x in [8b, 8b+7] and y in [8s, 8s+7] of its eye.
Blocks are searched in raster order, eye 0 first.

2.2 Candidates
--------------

Eight candidates are scored per block in the order below. The first five do
not depend on the left neighbour.

=====  =====================  ============================================
Index  Candidate              Source
=====  =====================  ============================================
0      zero                   constant (0, 0)
1      temporal, below        candidate beat, bits 15:0
2      temporal, right        candidate beat, bits 31:16
3      spatial, upper right   final vector of block (min(b+1, BW-1), s-1);
                              zero in block row 0
4      update of 3            candidate 3 plus update U0
5      spatial, left          final vector of block (b-1, s); zero for b = 0
6      update of 5            candidate 5 plus update U1
7      update of 5            candidate 5 plus update U2
=====  =====================  ============================================

Each half-pel source vector is first rounded to whole pixels, half away from
zero: ``r(v) = sign(v) * ((|v| + 1) >> 1)``. An update is then added in whole
pixels to the rounded source, before any clamping (so candidate 4 is
r(source of 3) + U0, not clamped candidate 3 plus U0). The result is clamped, first to the search range and then to the
frame::

    cx = clamp(cx, max(-16, -8b), min(16, W - 8 - 8b))
    cy = clamp(cy, max(-8,  -8s), min(8,  H - 8 - 8s))

so every candidate block lies inside the frame. Updates come from the table
below, indexed by the low four bits of an LFSR.

=====  ==========  =====  ==========  =====  ==========  =====  ==========
Index  (ux, uy)    Index  (ux, uy)    Index  (ux, uy)    Index  (ux, uy)
=====  ==========  =====  ==========  =====  ==========  =====  ==========
0      (+1, 0)     4      (+2, 0)     8      (+3, 0)     12     (+1, -1)
1      (-1, 0)     5      (-2, 0)     9      (-3, 0)     13     (-1, +1)
2      (0, +1)     6      (0, +2)     10     (+1, +1)    14     (+4, 0)
3      (0, -1)     7      (0, -2)     11     (-1, -1)    15     (-4, 0)
=====  ==========  =====  ==========  =====  ==========  =====  ==========

The LFSR is 16 bits, Galois form with the feedback mask 0xB400::

    next = (state >> 1) ^ (state[0] ? 16'hB400 : 16'h0000)

It is loaded from SEED in the lead-in slot of each frame pair (section 4.3)
and steps three times in every search slot. U0, U1 and U2 use the low four
bits of the state after the first, second and third step. A seed of zero
keeps the state at zero, so every update is entry 0.

2.3 Scoring and winner
----------------------

The score of a candidate (cx, cy) is the SAD of the 8x8 block against the
previous frame::

    SAD = sum over i, j in 0..7 of | newest(8b+i, 8s+j) - previous(8b+i+cx, 8s+j+cy) |

Candidates 4, 6 and 7 add PENALTY to their SAD. The lowest score wins, and a
tie goes to the lower index. The result is the integer winner (wx, wy) with
its SAD without penalty, SAD_w.

2.4 Half-pel refinement
-----------------------

The eight half-pel neighbours (2wx+ex, 2wy+ey) of the winner, with ex and ey
in {-1, 0, +1} and not both zero, are indexed in the order below.

=====  ======  =====  ======  =====  ======  =====  ======
Index  ex, ey  Index  ex, ey  Index  ex, ey  Index  ex, ey
=====  ======  =====  ======  =====  ======  =====  ======
0      -1, -1  2      +1, -1  4      +1, 0   6      0, +1
1      0, -1   3      -1, 0   5      -1, +1  7      +1, +1
=====  ======  =====  ======  =====  ======  =====  ======

With x0 = 8b+wx and y0 = 8s+wy, a neighbour is not scored when it leaves the
range (``|2wx+ex| > 32`` or ``|2wy+ey| > 16``) or needs a pixel outside the
frame (ex = -1 and x0 = 0, ex = +1 and x0 = W-8, and likewise for ey with y0
and H-8). The sample at block pixel (i, j) is, with P = previous,
X = x0+i and Y = y0+j::

    ex = 0, ey = 0:    P(X, Y)
    ey = 0:            (P(X, Y) + P(X+ex, Y) + 1) >> 1
    ex = 0:            (P(X, Y) + P(X, Y+ey) + 1) >> 1
    otherwise:         (P(X, Y) + P(X+ex, Y) + P(X, Y+ey) + P(X+ex, Y+ey) + 2) >> 2

Each scored neighbour gets the SAD of the block against these samples, with
no penalty. SAD_w competes as a ninth entry. The lowest wins; SAD_w wins a
tie, and among neighbours the lower index wins. The final vector is
(2wx+ex, 2wy+ey), or (2wx, 2wy) for the winner, with its SAD (at most
16,320, 14 bits).

2.5 Rendering
-------------

A final vector v renders as ``d = sign(v) * ((|v| + 3) >> 2)`` whole pixels
in each component, which is v halved and rounded away from zero, so
``|dx| <= 8`` and ``|dy| <= 4``.

Block (bx, by) owns a 16x16 window whose top-left pixel is (8bx-4, 8by-4).
Every output pixel p = (x, y) lies in the windows of four blocks k, at
position (i_k, j_k) inside each. For each of R, G and B::

    out(p) = ( sum over k of W[j_k][i_k] * newest(clamp(x + dx_k), clamp(y + dy_k)) + 32 ) >> 6

with ``W[j][i] = w[i] * w[j]`` and ``w = 1 2 3 4 4 5 6 7 7 6 5 4 4 3 2 1``.
Coordinates are clamped to [0, W-1] and [0, H-1]. A block outside the frame
takes the vector of the nearest block inside it (its indices clamped to
[0, BW-1] and [0, BH-1]). The four weights of a pixel sum to 64, so the
result fits 8 bits.

2.6 Cells and output order
--------------------------

Pixels with the same four blocks form a cell. Cell row r = 1 .. BH-1 covers
pixel rows 8r-4 to 8r+3; the top cell row (r = 0) covers rows 0 to 3 and the
bottom one (r = BH) covers rows H-4 to H-1. Within a cell row the cells are:
the left edge cell (x 0 to 3), cells c = 1 .. BW-1 (x 8c-4 to 8c+3) and the
right edge cell (x W-4 to W-1).

Each eye is delivered as cell rows 0 to BH in order, and each cell row as its
cells from left to right, with raster order inside a cell. A beat carries two
horizontally adjacent pixels. This sequence is cut into slots of 64 pixels:
a full cell row takes BW slots and each of the two half-height rows BW/2
slots, so every slot carries 64 pixels and an eye takes BW*BH slots.

A border cell reads once per distinct vector. The left and right edge cells
merge the two horizontal blocks, the top and bottom rows merge the two
vertical ones, and the corner cells merge all four, with the merged weight
the sum of the merged entries (at most 64). Every 8-pixel row of a cell thus
needs at most four reads of the RGB window, and every 4-pixel row at most
two, so no slot needs more than 32 reads.

3 Memories
==========

Each memory sits behind a wrapper ``memc_sram_<words>x<bits>`` whose clock
is gated by the global enable. The read data of a macro is valid in the
cycle after the read and holds while its clock is stopped. The macros have
no write mask.

==============  ===============  =====  ==========================================
Memory          Macro            Count  Word and address
==============  ===============  =====  ==========================================
luma window     fakeram_256x128  4      16 pixels from x = 8k; line y in macro
                                        y mod 4, address 42*((y div 4) mod 6) + pos
RGB window      fakeram7_64x256  3      32 pixels from x = 24k of one colour;
                                        address 4*(y mod 16) + (g mod 4)
block buffer    fakeram_256x64   1      one 8-pixel row; address 8*(n mod 32) + row
vector store    fakeram_256x64   1      vectors of blocks 4m to 4m+3, block 4m+i in
                                        bits 16i+15:16i; address 80*(row mod 3) + m
==============  ===============  =====  ==========================================

Pixel p of a word sits in bits 8p+7:8p. In the luma window, ``pos`` is
``(P + k) mod 42``, where P is the position of word 0 of the current block
row (section 4.4). The block row counter for the vector store counts rows
over both eyes of a frame pair (row = eye*BH + s).

4 Slot schedule and fill stream
===============================

4.1 Slots
---------

The slot cycle t counts enabled cycles from 0 to 44. A frame pair is one
lead-in slot followed by 2*BW*BH + 1.5*BW main slots, numbered n from 0.

=======================  ========================================================
Slot                     Work
=======================  ========================================================
lead-in                  fills the first words of block row 0 and block 0
main n < 2*BW*BH         searches block n (eye n div (BW*BH), raster order)
main n >= 1.5*BW         renders render slot n - 1.5*BW (section 2.6, eye 0 first)
=======================  ========================================================

So the renderer runs one and a half block rows behind the search, and the
last 1.5*BW slots (480 at full size) only render. Cell row r = 1 .. BH-1 of
an eye is rendered while block row r+1 of the search is written, so the
vector store holds exactly three block rows.

4.2 Cycle budget
----------------

The search schedule inside a slot is given below. Cycle numbers count from
the slot's first read. Candidate c is read at cycles 2c and 2c+1, so
candidates 0 to 4 are read at cycles 0 to 9 and 5 to 7 at cycles 10 to 15.
A step at cycle t is registered at the edge that ends cycle t. Where a lane
step has two cycles, the second is the second pass of four lanes.

======================================  =============  ===============
Step                                    1.0            2.0
======================================  =============  ===============
candidate reads, 4 rows a cycle         0 to 15        0 to 15
absolute differences of 32 pixels       2 to 17        2 to 17
sums of four pixels                     --             3 to 18
sums of two lines                       3 to 18        4 to 19
candidate SAD and score                 5 to 19        6 to 20
scores compared, winner valid           6 to 20, 21    7 to 21, 22
patch read commands                     21 to 26       22 to 27
patch reads at the luma macros          22 to 27       23 to 28
patch register loaded                   24 to 29       25 to 30
lane samples                            --             31, 32
lane differences, current block used    30, 31         32, 33
lane sums, two stages                   31 to 33       33 to 35
merge, four lanes to two                33, 34         35, 36
choice against the winner               34, 35         36, 37
final vector register loaded            37             38
final vector sampled by vector store    44             44
left-dependent candidates of next slot  read at 10     read at 10
======================================  =============  ===============

(2.0) The final vector of slot n is loaded at cycle 38. The vector store
samples it at cycle 44, and the candidate unit takes it into its update
register at cycles 0 to 2 of slot n+1, so the recursion has 6 cycles of
margin before its first reader and 17 before candidate 5 is read at cycle
10 of slot n+1. The current-block register is double-buffered and swaps at
the slot boundary. The lanes use the block at cycles 32 and 33, 11 cycles
before the swap.

The RGB window is read at cycles 13 to 44 of a render slot and written at
cycles 0 to 12. In a full cell row read i falls at cycle 13+i; in a
half-height row each segment reads on its first steps, so read k falls at
cycle 13+k or later. (2.0) A pixel beat is pushed into the skid buffer nine
cycles after its last read (seven in 1.0), so the last beat of a slot is
pushed at cycle 8 of the next and is valid at the port from cycle 9.

4.3 Fill stream
---------------

The fill stream is positional. A frame pair begins with a beat that has
``fill_tuser`` set, which is beat 0 of the lead-in slot; every later beat of
the frame pair has ``fill_tuser`` clear. Between frame pairs the block
consumes and discards beats until a beat with ``fill_tuser`` set arrives.
After the last slot of a frame pair the fetch engine must send at least 45
further beats (any content, ``fill_tuser`` clear), or the next frame pair,
because the last pixels leave the render pipeline only on enabled cycles.

Beat q of a slot is the one consumed at slot cycle t = q. Its use is fixed by
q and the slot, as listed below. Positions not listed are idle and their
content is ignored.

===========  ===============  ================================================
Slot         Positions q      Content
===========  ===============  ================================================
lead-in      0 to 20, 24..38  luma beats 0 to 35: word k = i div 12, pair
                              i mod 12 of block row 0 (section 4.4)
lead-in      21, 22           block 0, rows 0 to 3 and rows 4 to 7
lead-in      23               candidate beat of block 0
main         28 to 39         luma beats 0 to 11 (section 4.4)
main         21, 22           block n+1, rows 0 to 3 and rows 4 to 7
main         23               candidate beat of block n+1
main         0 to 11, 40..44  RGB beats (section 4.5)
===========  ===============  ================================================

A block beat holds four rows of 8 pixels, row r in bits 64r+63:64r, pixel i
of the row in bits 8i+7:8i. The candidate beat holds the two temporal
candidates of its block in bits 31:0, and bits 255:32 are ignored. Block and
candidate beats of slots that search no next block are ignored.

4.4 Luma window fill
--------------------

Block row s searches lines 8s-8 to 8s+15 (the line set of row s) with words
k = 0 to BW-2, word k holding pixels 8k to 8k+15. A luma beat carries one
word of two lines, line L0+2i in bits 127:0 and L0+2i+1 in bits 255:128,
where L0 is the first line of the line set and i the pair index (0 to 11).
Lines outside the frame are sent as zero.

In the slot that searches block b of row s, the luma beats carry:

* for b <= BW-5, word b+3 of row s,
* for BW-4 <= b <= BW-2, word b-BW+4 (0, 1 or 2) of the next row (row 0 of
  eye 1 after the last row of eye 0),
* for b = BW-1, nothing (the beats are idle).

After the last row of eye 1 there is no next row, and the beats of blocks
BW-4 to BW-2 of that row are idle.

The lead-in carries words 0, 1 and 2 of row 0 of eye 0. A word goes to
position ``pos = (N mod 42)`` of its line, where N counts the luma words
delivered to that line slot's sequence since the lead-in: words are numbered
in delivery order, so word k of row s sits at ``(P_s + k) mod 42`` with
``P_0 = 0`` and ``P_(s+1) = (P_s + BW - 1) mod 42`` (rows counted over both
eyes). Block b reads words b-3 to b+2 at most, so 42 positions keep every
live word.

4.5 RGB window fill
-------------------

The renderer reads the RGB window by groups. Render row rho runs over the
cell rows of eye 0 and then of eye 1. Each render row has
NG = ceil((W-8)/24) groups; group k holds word k (pixels 24k to 24k+31, zero
beyond the frame) of each line of the row's line set, in the three colours:

* full cell row r: lines 8r-8 to 8r+7 (16 lines, 48 beats),
* top row: lines 0 to 7; bottom row: lines H-8 to H-1 (8 lines, 24 beats).

Inside a group the beats run by line, and for each line R, G, B. Groups are
numbered g continuously over the frame pair, and a beat goes to address
4*(y mod 16) + (g mod 4) of its colour's macro. A render read of segment
start xs and line y uses word ``min(floor(clamp(xs, 0, W-8) / 24), NG-1)`` of
line ``clamp(y, 0, H-1)``. The limit matters only where W-8 is a multiple of
24: the word after it would serve only the segment at W-8, which word NG-1
already covers, and sending it costs the row change two beats more than the
positions give.

A group may overwrite a ring entry only after its old group is dead. Let
lo(n) be the lowest group that render slot n or any later slot reads::

    lo(n) = rowbase(rho) + floor(max(x_first - 8, 0) / 24)

where x_first is the left pixel of the slot's first cell (0 in the row's
first slot; 8j-4 in slot j >= 1 of a full row; 16j-4 in slot j >= 1 of a
half-height row). Before the first render slot lo is 0. In main slot n the
RGB positions carry the next beats of the group sequence while their group
is at most lo(n) + 3; the remaining RGB positions of the slot are idle. The
sequence ends with the last group of eye 1.

Beats at q = 0 to 11 are written at cycles 1 to 12 of the same slot, and
beats at q = 40 to 44 wait in a write buffer of four entries and are written
at cycles 0 to 2 of the next slot, so a line is readable in each colour
from the cycle after its beat is written, and a read may use the first
lines of a group before its last beat arrives. The reference model checks
for every allowed width that each read finds its line written, in each
colour, and not yet overwritten.

5 Clocks, resets and enable
===========================

5.1 Clocks
----------

=========  ===========  ==================================================
Clock      Period       Domain
=========  ===========  ==================================================
core_clk   833.33 ps    everything but the register port; 941.18 ps in the
                        1.0625 GHz grade
cfg_clk    5 ns         register-port handshake, asynchronous to core_clk
=========  ===========  ==================================================

In scan shift both clocks run at 100 MHz with ``scan_en`` high.

5.2 Global enable
-----------------

The enable is the AND of two registered flags: the fill skid buffer holds a
beat, and the pixel skid buffer has room for one beat. The pixel term is the
room flag, not ``pix_tready``, so a compositor that waits for valid before
raising ready still receives pixels. The enable drives the enable pins of the
clock gates, at most 64 flops each; each unit adds its own activity term.
The skid buffers' flags, the pass-through, the register-port handshake, the
reset synchronisers and the vector port's valid flop are not gated by it,
and the register file is gated by its own write strobes. (2.0) The two data
entries of the pixel skid buffer are clocked only by a push into them, which
happens on an enabled cycle, so a stall never changes them.

5.3 Resets
----------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each is
synchronised by two flops in its own domain and used as a synchronous reset.
While the synchronised core reset is asserted it forces every datapath clock
gate open, so the reset is taken whatever the enable; the SRAM gates stay
closed.

============  =================  =========================================================
Reset         Minimum length     Effect of this reset alone
============  =================  =========================================================
core_rst_n    16 core_clk        clears the slot counters, skid buffers, pipelines and
                                 registers; ``fill_tready``, ``pix_tvalid`` and
                                 ``vec_tvalid`` stay low; the block then waits for
                                 ``fill_tuser``. An access in flight waits and is performed
                                 and acknowledged after the reset, as the interface
                                 specification gives in section 4.3.
cfg_rst_n     8 cfg_clk          clears the register-port handshake; processing and the
                                 register values are undisturbed. After it the port raises
                                 no request to the core until the acknowledge reads 0.
============  =================  =========================================================

At power-up both resets are asserted, and core_rst_n is released no earlier
than 3 cfg_clk and 4 core_clk cycles after cfg_rst_n falls, because the cfg
side's flops can come up holding a request that only the cfg reset clears.
The core minimum covers the two-flop synchroniser (2 cycles), the clock-gate
latch (1), the clear (1) and margin for the register port's synchronised
acknowledge to fall during an access. The cfg minimum covers its
synchroniser and the clear. The memories are not cleared.

5.4 Register port
-----------------

The register port is a four-phase level handshake on cfg_clk. The request
crosses into core_clk as a level through a two-flop synchroniser, and the
acknowledge returns the same way. The core performs the access on a rising
synchronised request while it is out of reset. The cfg side starts a request
only while ``reg_req`` is high and takes the access fields in that cycle. It
keeps the request high until the host lowers ``reg_req``, so a write that a
core reset cleared after the core had performed it is performed again when
the reset ends if ``reg_req`` is still high. Read data is held stable in a core register while the
acknowledge is high and captured on the cfg side when the acknowledge first
rises. The ports, the handshake, the register map and
the outcome where requests meet are given in the Poteau-MEMC interface
specification.

6 Registers
===========

The registers live on core_clk. FRAME_SIZE, PENALTY and SEED are sampled at
the first beat of a frame pair, so a write during a frame pair takes effect
at the next one. The register file is clocked only on its own write
strobes, not on the global enable, so that accesses complete while the
streams are stalled.

(1.1) STATUS bit 1 (``size_invalid``) is decoded from the FRAME_SIZE
register by a comparator in front of the read multiplexer, so it adds no
register, port, clock or clock gate. The read data register already holds
bit 1 for the other words (bit 1 of ID is set), and it samples the decoded
bit in the core cycle of the access, like every other field. The bit has
no effect on processing.

7 Ports
=======

The ports and their budgets are listed in the Poteau-MEMC interface
specification. Two rules of the ports follow from the design.

* The vector port has no ready. ``vec_tvalid`` comes from an ungated flop
  and is high for exactly one cycle after each enabled edge that loads a
  vector word, so a stall never repeats a word.
* ``fabric_out`` equals ``fabric_in`` two core_clk cycles earlier, through
  two free-running register stages that are never stalled, gated or reset.

8 Scan and clock gating
=======================

Every flop is a scan flop without asynchronous reset. There are 16 chains on
core_clk and one on cfg_clk, stitched by location within one clock domain,
with ports ``scan_en``, ``scan_in[16:0]`` and ``scan_out[16:0]``. Chains are
inserted after synthesis; in RTL the scan outputs are driven low. The clock
gates are ICGx1_ASAP7_75t_R cells behind ``memc_clock_gate``, with their
test enable on ``scan_en``. The layout sizes every gate to
ICGx4_ASAP7_75t_L before the clock tree is built, so that each gated
branch starts from one strong stage of known delay (run r09).

9 Units
=======

9.1 Hierarchy
-------------

The top ``poteau_memc`` contains the units below, one module per file.

===================  ====================================================
Unit                 Function
===================  ====================================================
memc_control         frame-pair and slot sequencing, register sampling,
                     reset synchroniser, global enable
memc_fill            fill skid buffer, fill register, RGB credit and
                     four-beat write buffer
memc_search          block buffer, current-block register, candidate SAD
                     and winner; contains memc_luma_window,
                     memc_candidates and memc_refine
memc_luma_window     four luma macros, line interleave, row extraction
memc_candidates      candidate list, LFSR, rounding and clamping
memc_refine          patch register, half-pel lanes (memc_sad_lane),
                     final choice; parameter REFINE_LANES
memc_vector_store    vector macro, word assembly, vector port
memc_render          RGB macros, span extraction, weights, sums, pixel
                     skid buffer and pixel port
memc_regs            register file and the register-port handshake
memc_passthrough     two 528-bit register stages
===================  ====================================================

9.2 Slot signals
----------------

``memc_control`` drives the signals below. They are registers that advance
on enabled edges and describe the slot that contains the current cycle.

===================  =====  ===================================================
Signal               Width  Meaning
===================  =====  ===================================================
enable               1      global enable (AND of the two registered flags)
rst                  1      synchronised core reset, active high
slot_cycle           6      t, 0 to 44
lead_in              1      the slot is the lead-in slot
search_slot          1      the slot searches a block
next_block_valid     1      the slot's block beats carry a block
search_bx            9      b of the searched block
search_by            8      s of the searched block
search_eye           1      eye of the searched block
render_slot          1      the slot renders
render_eye           1      eye of the rendered cell row
render_row           8      cell row r, 0 to BH
render_index         9      slot index j inside the cell row
width_blocks         9      BW, sampled at the frame-pair start
height_blocks        8      BH, sampled at the frame-pair start
penalty              10     sampled at the frame-pair start
seed                 16     sampled at the frame-pair start
===================  =====  ===================================================

``memc_fill`` drives ``beat_data`` (256 bits), the fill register. In the
cycle with slot cycle t it holds beat q = t-1 of the current slot, or beat
44 of the previous slot when t = 0. In the idle state, the beat with
``fill_tuser`` set is taken at an enabled edge, and the next cycle is cycle 1
of the lead-in slot. Cycle 0 of the lead-in is therefore the idle cycle that
takes the first beat, in which ``lead_in`` still reads 0.

9.3 Unit interfaces
-------------------

The signals between units other than the slot signals are given below.

====================  =======================  =====  ===========================================
Signal                From, to                 Width  Meaning
====================  =======================  =====  ===========================================
final_vector          search, vector_store     16     final vector, valid at t = 44 of a search slot
final_sad             search, vector_store     14     its SAD
upper_vector          vector_store, search     16     candidate 3 source, stable from t = 0 to 44
                                                      of the search slot
rgb_write_enable      fill, render             3      write R, G, B macro in the next enabled cycle
rgb_write_address     fill, render             3x6    address per macro
rgb_write_data        fill, render             3x256  data per macro
pixel_room            render, control          1      registered room flag of the pixel skid buffer
fill_has_beat         fill, control            1      registered: the fill skid buffer holds a beat
fill_head_user        fill, control            1      fill_tuser of the beat at the skid head
====================  =======================  =====  ===========================================

``memc_render`` asks ``memc_vector_store`` for the vectors of the blocks it
renders over its own read port arbitration inside the vector store, which
owns the macro.

10 Throughput
=============

One block is searched per slot, so the search holds 45 cycles per block,
the specification's bound. The figures for a frame pair at full size follow
from the slot count.

===============================  ==========  ===============  ===============
Item                             Cycles      at 1.0625 GHz    (2.0) at 1.2 GHz
===============================  ==========  ===============  ===============
one slot                         45          42.4 ns          37.5 ns
both eyes' 115,200 blocks        5,184,000   4.88 ms          4.32 ms
frame pair with lead-in, drain   5,205,645   4.90 ms          4.34 ms
7,372,800 pixels at 2 a cycle    3,686,400   3.47 ms          3.07 ms
frame interval at 120 Hz         --          8.33 ms          8.33 ms
===============================  ==========  ===============  ===============

The renderer uses 32 of the 45 cycles of a slot, so its pixel rate is 1.42
pixels a cycle on average over the frame pair.

11 Floorplan and clocking
=========================

11.1 Outline
------------

The outline is a rectangle 1.4 times as wide as tall, sized for 54%
utilisation (cells and macros over the core) at the first synthesis. The
macro area is fixed, as the table below gives.

=======================  =====  =================  ==========
Macro                    Count  Size (um)          Area (um2)
=======================  =====  =================  ==========
fakeram_256x128          4      16.72 x 84.00      5,618
fakeram7_64x256          3      33.25 x 46.80      4,668
fakeram_256x64           2      16.72 x 42.00      1,404
total                    9      --                 11,690
=======================  =====  =================  ==========

The first synthesis with four lanes gave 12,574 um2 of standard cells,
counted at the size of their scan flops. With the macros that is 24,264
um2, which at 54% needs a core of 44,900 um2, so 250.7 x 179.1 um. Rounded
up to whole rows and sites, the core is 252.72 x 179.28 um (53.6% at the
floorplan) inside a die of 257.04 x 183.60 um. The plan's estimate of
226 x 161 um assumed about 8,000 um2 of cells; the refinement lanes alone
take more than that.

11.2 Placement
--------------

The floorplan follows the data flow from north to south. Every macro stands
upright (R0 or MY), because its supply rails are horizontal M4 stripes that
the vertical M5 straps must cross, and its pins lie on one tall edge.

* The four luma macros stand on the north edge, two at each side, with
  their pins facing the centre. The search core and the refinement lanes
  fill the centre between them, where the luma data converges and the
  broadcast of the current block and patch stays short.
* The three RGB macros stand on the south edge with the renderer in the
  channels on their pin sides, next to the pixel port.
* The block buffer and the vector store stand on the south edge east of
  the renderer, pins east, each with a 20 um channel on its pin side. They
  carry eight words a block each way, and in the middle band (r07) they
  blocked the lower layers on the west luma pair's path into the search
  core and across most of the pass-through band.
* Macros keep channels of at least 10 um for pin access and hold buffers,
  and either sit on the core edge or leave at least 14 um of rows beside
  it, since narrower rows get no taps.

Ports follow the interfaces: ``fill_*`` and ``vec_*`` in the centre of the
north edge, ``pix_*``, ``reg_*``, the clocks and the resets on the south
edge, ``fabric_in`` on the west edge and ``fabric_out`` on the east edge.
The pass-through crosses the die on M6 tracks (and M4 where rows are free),
with stage 1 in a column at the west edge and stage 2 at the east edge, so
the west-to-east segment has a whole cycle.

11.3 Power grid
---------------

The grid has M1 and M2 rails, M5 vertical and M6 horizontal straps over
cells and macros (the macro supply pins are on M4) and M7 vertical straps
that are the block's supply pins. Signals use M1 to M7. Static IR drop is
at most 3% of the supply on each rail; for the analysis each 256x128 and
64x256 macro draws 5 mW and each 256x64 macro 3 mW.

11.4 Clocks
-----------

core_clk enters on the south edge and is built as one tree through its
245 clock gates: after the tree builder, the delay buffers of its latency
balancer that leave a gated branch late are taken out, and a buffer is put
ahead of each gate whose branch stays early (run r09). The enable reaches
the clock-gate enable pins through a buffer tree from the die centre, not
the flops themselves. The SRAM clock pins need 50 ps of hold on
their inputs, so they are taken about 60 ps ahead of the mean register
arrival, which covers most of that hold without buffers and costs nothing on
the read path. cfg_clk has its own small tree for the register-port
handshake.

12 ECO tooling
==============

Release 1.1 was made as a functional ECO on the routed database of
release 1.0. Its method, its patch and its sign-off configuration stay in
its own commit (2c44b98), which builds and signs off both releases. For
2.0 the functional change of 1.1 is part of the RTL, so the ECO stage, the
1.1 patch, its netlist compare and its sign-off level are gone from the
flow. The route of changed nets (``eco/eco_route_nets.tcl`` and the steps
that it runs) stays, because any later ECO on a routed 2.0 database
needs it: it routes a given list of nets with every other wire held. It
has not been run since release 1.1.


Before 1.1, an eco route that kept the routed wires read the routed
database in a fresh session, removed the changed nets' wires and ran the
detailed router. Its first pass worked over the whole die (about 16
minutes a pass at 12 threads, 35 GB), and its third pass stopped with
DRT-1231 on scan-enable and scan-input pins of untouched registers
(findings F4 and E4). The ECO route therefore gives the router only the
changed nets. In a scratch copy of the database every other routed net
becomes a special net whose wire shapes are special wiring, which the
router treats as fixed metal and neither routes nor needs pin access for.
The changed nets are given pin access, routed globally and in detail
there, and their wires are copied back into the patched database by
layer, via and pin names. A held net that a leftover router violation
names (a new pin under its wire, run r23) is released and routed with the
changed nets, at most three times.

The router's DRC (``check_drc``) is then run in windows around the routed
nets, on the result and on the patched database before the route. Markers
found in both are old: the check reports some on 1.0's router-clean route
too, most of them on the edges of its own check tiles. A new marker that
names a held net is a rule between a new wire and one that the router took
as fixed metal, which it does not check for corner spacing (run r24). The
held nets that new markers name are released, clock nets included, and the
route starts again, for at most six rounds. The route fails on DRT-1231, on
a violation after the last pass, on a changed net without a wire, and on
any new marker that names a held or supply net, is a short or is of a type
that the check of the patched database does not show. New markers between
routed nets of the kinds that the check also shows on 1.0's route are
listed in the route's work folder (``new_markers.txt``).
In run r26 the route routed 69 nets in three rounds (64 changed nets and
five released held nets) and left four such markers, at one via.

13 Release 2.0, the 1.2 GHz grade
=================================

13.1 Levels
-----------

(2.0) One layout is built and signed off twice. Level ``poteau_memc`` holds
it to the specification's limits at 1.0625 GHz, and level
``poteau_memc_fast`` to the same limits at 1.2 GHz, with the macro power
for the IR analysis scaled by 1.2 / 1.0625 (5.65, 5.65 and 3.39 mW). The
flow implements at 833.33 ps (``constraints/func_fast.sdc``). Both levels
use the modes ``func`` and ``shift``, the clocks ``core_clk`` and
``cfg_clk`` and the ports of the interface specification. Every setup path
has more time at 1.0625 GHz (107.8 ps between registers, 48.5 to 64.7 ps on
a port path, whose budget is a share of the period) and hold is the same,
so a layout that meets the fast grade meets the nominal one. The testbench
runs at each level's period, so the reset minima of section 5.3 are also
exercised at 833.33 ps.

13.2 Pipeline
-------------

(2.0) The slot stays 45 cycles and the output is unchanged bit for bit. Of
the port schedules, the fill beat positions (section 4.3), the vector
word's sampling at cycle 44 and ``vec_tvalid`` stay exactly as in 1.0.
Two internal schedules move: the luma patch reads take the idle cycle 28
(section 13.3), and the pixel beats reach the ready/valid pixel port two
cycles later in an unstalled run. Stages are added where a path was
longer than the fast period, and each is budgeted against the memory port
that it touches, not against the recursion. The table below lists each
change, the path that it cuts and its cycle.

====================  =========================================  ================  ======
Unit                  Change                                     Cycle             Flops
====================  =========================================  ================  ======
memc_search           differences register ahead of the          2 to 17; winner   +329
                      candidate sums; penalty added where the    from 22
                      first half is held; command fields picked
                      a cycle ahead; copies of the half, tag
                      and block-buffer selects near their loads
memc_refine           patch reads and loads one cycle later;     22 to 38          +777 net
                      half-pel samples registered in each lane
                      (512 a lane), 4:2 compressor sums; merge
                      and choice compare side by side
memc_render           step number and slot values registered     8+i to 22+i       +1,424
                      ahead of the step decode; samples and
                      products registered after the read data,
                      so a beat is pushed at 22+i (was 20+i);
                      RGB write port registered beside the
                      macros
memc_fill             write buffer works on the consumed beat    q+0, write q+1    -10
                      a cycle ahead of its write
memc_render           pixel skid buffer entries written by       --                +6
                      pushes and read through a pointer
memc_vector_store     local copies of the slot positions and     0 to 6            +76
                      frame size; access decode two cycles
                      ahead; address register with a data
                      enable
====================  =========================================  ================  ======

The flop counts are net, each from a netlist synthesised with that change
alone. Together they make 2,602, against the 2,606 flops that the merged
2.0 netlist has more than 1.1's. In
memc_refine the samples add 2,048 flops (512 a lane) and the compressor
tree saves 1,028 in stage 1 and 272 in stage 2. The lanes take their
samples at cycles 31 and 32 and use the current block at 32 and 33. The
sums are a tree of 4:2 compressors over the folded differences
({carry, low} = a + ~s, ``|a - s|`` = (low ^ ~carry) + carry). The carries of
pixels 0 to 62 go into the tree's free low bits and the final adder's
carry-in, and pixel 63 forms its whole ``|a - s|``, so no lane stage holds more
than 12 XOR levels. An unscored neighbour carries a set top bit in its
15-bit compare key, so it loses every compare without a separate test.

In the pixel skid buffer a push writes the entry named by a write pointer,
and the outputs show the entry named by a read pointer, held in five
copies that each select ten bits. ``pix_tready`` reaches only the
occupancy, room and pointer flops (eight flops, three gates). There is no
combinational path from ``pix_tready`` to an output, ``pix_tvalid`` is
never withdrawn, and the entry under the read pointer is written only
while the buffer is empty. Assertions check that the pointer copies agree
and that the write pointer names the free entry.

In the idle state no slot flag is set, so no RGB beat is due. The beat
taken with ``fill_tuser`` is decoded only as luma word 0 of the lead-in
(lines -8 and -7, address 168 of macros 0 and 1) and written at lead-in
cycle 1, as in 1.0, also in the first cycle after a core reset and right
after a drain.

13.3 Memory ports
-----------------

(2.0) Each macro's use of its single port in a main slot is given below.
Every macro has an assertion, at the point where its read and write
requests meet, that it is never read and written on the same edge.

===============  ================  ========================  =========================
Macro            Reads             Writes                    Change from 1.0
===============  ================  ========================  =========================
luma, 4          candidates 0 to   fill 29 to 40             patch reads one cycle
                 15; patch 23 to                             later, into the free
                 28                                          cycle 28
RGB, 3           render 13 to 44   fill 0 to 12              none; the write port is
                                                             registered beside the
                                                             macros
block buffer     30 to 37          22 to 29                  none
vector store     3, 4, 5           6, every fourth slot      none
===============  ================  ========================  =========================

A further stage ahead of the patch reads would move them to 24 to 29, where
line 8s+8 in macro 0 meets fill pair 0 for a zero winner, so it would have
to move the luma fill writes and the ring update with it, by at most four
cycles. No read register is added at a macro output, since it would move
the patch reads into the fill writes.

13.4 Port budgets
-----------------

(2.0) Each port budget is a share of the period, so each port path loses
its share of the 107.8 ps between the grades (fabric_in 48.5 ps, the fill
and vector ports 59.3 ps, the pixel port 64.7 ps). Two input paths had
little margin at 1.0625 GHz, and their windows are set out below from run
r26's layout timed at 833.33 ps with its extracted wires and the 5% derates
of sign-off on cells, nets and clock paths. An input budget B
counts from the mean register arrival M, and the first flop's clock arrives
at C. The path from the pin to the flop must take at most
T - B - 28 ps - t_su + (C - M) at SS, with C early, and at least
8 ps + t_h + (C - M) at FF, with C late.

The figures of both paths are given below.

====================  ==========  ==========
Figure (r26, 833 ps)  fabric_in   pix_tready
====================  ==========  ==========
input budget B        458.3 ps    333.3 ps
C - M at SS           -65.3 ps    -78.6 ps
setup time            25.7 ps     24.5 ps
longest path allowed  256.0 ps    368.9 ps
path in r26 at SS     up to 292   389.6 ps
C - M at FF           +23.3 ps    --
hold time             5.4 ps      --
shortest path needed  36.7 ps     --
path in r26 at FF     47 to 123   --
====================  ==========  ==========

The fabric_in window runs from 37 ps at FF to 256 ps at SS. The path is the
port buffer, a hold delay cell and the stage-1 flop in its fence at the
west edge. Delay cells are about 2.6 times slower at SS than at FF, and the
clock tree 1.6 times. In r26 the hold repair, working against the 941 ps
setup window, chose HB4xp67 cells (61 ps at FF, 158 ps at SS), and each of
the 128 bits over the 833 ps window had at least 30 ps of hold to spare
(median 75 ps). The RTL and the fence stay as in 1.0. The flow now repairs
hold against the 833 ps setup window, which OpenROAD's hold repair does not
break, so it must choose smaller delay cells there. The stage-1 clock
stays inside the port skew window of the limits. The first full pass
checks every bit against both ends of the window.

pix_tready is an AXI4-Stream ready and takes no register stage. The
pointer-read skid buffer (section 13.2) leaves it about 150 ps of derated
logic and wire in its 369 ps window, which already holds the 5% derates.

13.5 Enable
-----------

(2.0) The enable keeps its definition and takes no stage. On r26's layout
at 833.33 ps its worst path (from ``fill_has_beat`` to a lane clock gate)
has +36.2 ps, though the clock gates' clock pins sit early in the tree.
Unplaced, the 2.0 netlist gives it +312 ps. It is therefore not
replicated, and the placed and routed 2.0 runs time it again with the
2,048 sample flops of the lanes, which add clock gates in the lane region
where its worst path ends. Where a run shows it short, the remedy is
copies of both whole flag machines (the fill occupancy from
``fill_tvalid``, the pixel occupancy and room flag from ``pix_tready`` and
the push), each computing its next state from its own outputs, with an
assertion that all copies agree every cycle. The copies stay at their
port's edge, so each port gains one local load a copy, and only the AND of
one fill copy and one pixel copy, and its buffer tree, is repeated for each
region of clock gates. The paths from the flag flops to the ANDs cross the
die as the single pair does today.

13.6 Synthesis
--------------

(2.0) ABC maps each kept unit as a whole and relaxes its shorter paths
towards the delay of its deepest one, and its delay target did not change
the netlist. ``memc_refine`` is therefore kept as a unit of its own inside
``memc_search``, which gains the lane stages about 60 ps at 833 ps.

13.7 Outline and clock
----------------------

(2.0) The outline is sized again by the rule of section 11.1 from the 2.0
netlist of caa8fba: 13,573 um2 of cells at their scan size and 11,691 um2
of macros need a core of 46,785 um2 at 54%, which rounds to a core of
258.768 x 183.600 um (53.2% at the floorplan) inside a die of 263.088 x
187.920 um (49,439 um2). The floorplan, pin, power-grid and clock scripts
find their objects by query, so every macro, fence and pin keeps its edge
and order on the larger outline. On the 2.0 layout's global route (run
r29) the flop skew is 50.1 ps at SS, 6.0% of the period, and no layer
overflows, with M6 34.9% used. The clock tree and the pass-through band
therefore stay as in 1.0 for the first full pass; the band keeps no
reserved tracks. On the routed layout of that pass (run r30) the register
skew is 57.0 ps at SS (6.8% of the period) and 34.7 ps at FF, the port
skew 34.3 ps against the limit of 41.7 ps, every fabric_in and fabric_out
bit meets setup and hold, and the route converged in five passes. The
clock tree misses the clock-slew limit at TT on 20 register pins below
the clock gates of the RGB write-port registers (section 13.2), whose
leaves span the render macros' width; that is the tree's open item.

13.8 Build
----------

(2.0) ``make signoff`` from an empty build folder builds the one layout and
signs it off as ``poteau_memc`` and then as ``poteau_memc_fast``, one after
the other, because two sign-offs beside each other need more memory than
the machine has. The own checks run once, beside the first. The aim for the
whole run is about 5 h 30 min on a 15-core machine. The stages of runs
r29 and r30 add up to 4 h 50 min; with the run-time changes of run r31
(the placer's repairs without the scan pins, the tree's setup repair
without buffer removal, the global route's repairs in a session of their
own) their sum is 3 h 49 min. Neither is a measured run from an empty
folder.

13.9 RTL freeze
---------------

(2.0) The RTL of release 2.0 is frozen at the ``rtl/`` of commit da11619.
It differs from the first freeze, the ``rtl/`` of commit caa8fba, only in
the register-port handshake (section 5.4), which two reset cases of the
interface specification, section 4.3, failed (``bench/reg_port_tb.sv``).
The first full pass (runs r29 and r30) implemented caa8fba, and run r32
implements da11619. The outline frozen with the RTL is the die of
263.088 x 187.920 um (49,439 um2), a core of 258.768 x 183.600 um at 53.2%
starting utilisation (section 13.7). A later RTL change needs a reason
from a timing or layout report, a review finding or a failing test, and
is recorded in the run table.
