.. ----------------------------------------------------------------------
.. interface.rst   Ports, protocols and registers of poteau_memc
.. ----------------------------------------------------------------------

=====================================
Poteau-MEMC interface specification
=====================================

1 Overview
==========

``poteau_memc`` has five interfaces: the fill stream and the vector stream
on the north edge, the pixel stream and the register port on the south
edge, and the fabric pass-through from the west edge to the east edge. All
but the register port run on ``core_clk``. This document gives what is seen
at the ports and registers. The function behind them is given in the
Poteau-MEMC block specification.

This edition describes release 2.0. Release 1.1 added STATUS bit 1
(``size_invalid``), which reads 0 in release 1.0; those differences are
marked "(1.1)" in sections 4.2 and 4.3. Release 2.0 is a faster grade of
the same block: the ports, registers and stream rules are those of 1.1,
and core_clk may run at 1.2 GHz. Every port budget is a share of the
period, so it scales with the clock. In an unstalled run the pixel beats
leave two core cycles later than in 1.1, which the stream's ready and
valid carry.

2 Ports
=======

The ports are listed below. Port budgets are fractions of the period of the
port's clock, counted from the mean clock arrival at the registers; minimum
delays are 0, the driver is BUFx2_ASAP7_75t_R and the load 4 fF.

=================  =========  =====  =========  ====================================  ======
Port               Direction  Width  Clock      Function                              Budget
=================  =========  =====  =========  ====================================  ======
core_clk           in         1      --         core clock, 833.33 or 941.18 ps       --
cfg_clk            in         1      --         register-port clock, 5 ns             --
core_rst_n         in         1      async      core reset, active low                --
cfg_rst_n          in         1      async      register-port reset, active low       --
fill_tdata         in         256    core_clk   fill beat                             45%
fill_tuser         in         1      core_clk   first beat of a frame pair            45%
fill_tlast         in         1      core_clk   not used                              45%
fill_tvalid        in         1      core_clk   beat valid                            45%
fill_tready        out        1      core_clk   beat accepted                         45%
vec_tdata          out        32     core_clk   vector word                           45%
vec_tlast          out        1      core_clk   last block of an eye                  45%
vec_tvalid         out        1      core_clk   one cycle per vector word             45%
pix_tdata          out        48     core_clk   two RGB888 pixels                     40%
pix_tuser          out        1      core_clk   first beat of an eye                  40%
pix_tlast          out        1      core_clk   last beat of a cell row               40%
pix_tvalid         out        1      core_clk   beat valid                            40%
pix_tready         in         1      core_clk   compositor ready                      40%
reg_req            in         1      cfg_clk    request level                         40%
reg_write          in         1      cfg_clk    1 write, 0 read                       40%
reg_addr           in         8      cfg_clk    byte address                          40%
reg_wdata          in         32     cfg_clk    write data                            40%
reg_ack            out        1      cfg_clk    acknowledge level                     40%
reg_rdata          out        32     cfg_clk    read data, valid while reg_ack is 1   40%
fabric_in          in         528    core_clk   pass-through input                    55%
fabric_out         out        528    core_clk   pass-through output                   55%
scan_en            in         1      both       scan enable, 0 in operation           40%*
scan_in            in         17     both       scan chain inputs                     40%*
scan_out           out        17     both       scan chain outputs                    40%*
=================  =========  =====  =========  ====================================  ======

Budgets marked * apply in scan shift, where both clocks run at 100 MHz.
Chains 0 to 15 run on ``core_clk`` and chain 16 on ``cfg_clk``.

3 Streams
=========

3.1 Fill stream
---------------

``fill_*`` is AXI4-Stream without ``TKEEP``. A beat is transferred in a cycle
with ``fill_tvalid`` and ``fill_tready`` both high. The fill port has a
two-entry skid buffer, and ``fill_tready`` comes from a register. It is low
from the third rising edge of ``core_clk`` after ``core_rst_n`` falls until
the reset has ended, and high again within four ``core_clk`` cycles after
``core_rst_n`` rises.

The stream is positional: the use of each beat follows from its position in
the frame pair, as the block specification's fill-stream section gives. A
frame pair starts with a beat that has ``fill_tuser`` set. Outside a frame
pair the block accepts and discards every beat until such a beat arrives,
so after a core reset the fetch engine only needs to start the next frame
pair. ``fill_tuser`` on a beat inside a frame pair has no effect. The fetch
engine sends at least 45 beats after the last beat of a frame pair (any
content, ``fill_tuser`` low), or the next frame pair, so that the last
pixels leave the render pipeline. The fetch engine must keep sending idle
beats inside a frame pair, because its valid is half of the global enable.

3.2 Vector stream
-----------------

``vec_*`` has no ready. ``vec_tvalid`` is high for exactly one cycle for
each searched block, in search order (raster order, eye 0 first). The word
is ``{1'b0, eye, sad[13:0], vy[7:0], vx[7:0]}``, with the vector in half-pel
units in two's complement. ``vec_tlast`` is set on the word of the last block
of each eye. The word of a block is loaded at the enabled edge that ends
cycle 44 of its search slot, and ``vec_tvalid`` is high in the cycle after
that edge. A stall never repeats a word.

3.3 Pixel stream
----------------

``pix_*`` is AXI4-Stream with a two-entry skid buffer; ``pix_tvalid`` never
falls without a transfer, and ``pix_tdata`` is stable while ``pix_tvalid`` is
high and ``pix_tready`` low. A beat holds two horizontally adjacent pixels,
the left one in bits 23:0, each as ``{B, G, R}`` with R in the low byte.
``pix_tuser`` marks the first beat of each eye and ``pix_tlast`` the last
beat of each cell row. The order of the pixels inside an eye is given by
the block specification's section on cells and output order. The block may
raise ``pix_tvalid`` whether or not ``pix_tready`` is high, and a compositor
may wait for ``pix_tvalid`` before raising ``pix_tready``.

3.4 Stalls
----------

The registered room flag of the pixel skid buffer and the registered valid
flag of the fill skid buffer form the global enable. Withdrawing
``fill_tvalid`` or ``pix_tready`` delays every output without changing any
of them, in value or in number.

3.5 Pass-through
----------------

``fabric_out`` equals ``fabric_in`` two ``core_clk`` cycles earlier. The two
register stages are never stalled, gated or reset, so the pass-through also
runs during a core reset and during stalls of the streams.

4 Register port
===============

4.1 Handshake
-------------

The register port is a four-phase level handshake on ``cfg_clk``. Only one
access is in flight at a time. The host's signals may change once it has
lowered ``reg_req``.

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
   write, ``reg_wdata``, and holds them until ``reg_ack`` rises.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from that cycle until ``reg_ack`` falls.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host starts the next access only after
   ``reg_ack`` has fallen.

4.2 Registers
-------------

The registers are listed below. Addresses are byte addresses of 32-bit
words; bits 1:0 of ``reg_addr`` are ignored. Unused addresses read 0 and
ignore writes, and writes to read-only registers are ignored.

=======  ==========  ====  ============  ==========================================
Address  Name        Type  Reset         Fields
=======  ==========  ====  ============  ==========================================
0x00     ID          RO    0x4D454D43    block identifier
0x04     FRAME_SIZE  RW    0x00B40140    8:0 width_blocks; 23:16 height_blocks
0x08     PENALTY     RW    0x00000020    9:0 SAD penalty of update candidates
0x0C     SEED        RW    0x0000ACE1    15:0 LFSR seed
0x10     STATUS      RO    0x00000000    0 frame pair active; 1 size_invalid (1.1);
                                         31:16 frame pairs completed, wrapping at
                                         65,536
=======  ==========  ====  ============  ==========================================

width_blocks must be a multiple of 4 from 32 to 320 and height_blocks lie
from 2 to 180. Other values give undefined output but never stop the block.
Bits outside the listed fields read 0 and ignore writes. STATUS bit 0 is set
by the enabled edge that consumes the first beat of a frame pair (slot cycle
0 of the lead-in) and cleared by the enabled edge that ends its last slot,
which also advances the count.

(1.1) STATUS bit 1 (``size_invalid``) reads 0 while FRAME_SIZE holds a
legal size, a width_blocks that is a multiple of 4 from 32 to 320 and a
height_blocks from 2 to 180 (all four bounds included), and 1 otherwise. It
is derived from FRAME_SIZE alone, has no effect on processing and is
cleared with FRAME_SIZE by a core reset, since the reset value 320 x 180 is
legal. The core performs each access in one ``core_clk`` cycle. A
FRAME_SIZE write performed in cycle N loads the register at the end of that
cycle, and a STATUS read performed in cycle N + 1 or later returns bit 1 of
the new value. Because the next access starts only after ``reg_ack`` of the
write has risen and fallen, a STATUS read issued after a FRAME_SIZE write
returns the bit of the value that FRAME_SIZE then holds: the value written,
unless a later write or a core reset came between them (section 4.3). The
earliest such read is performed more than 40 core cycles after the write.

4.3 Requests that meet
----------------------

The outcome where two requests meet on one register or resource is given
below.

================================================  ===============================================
Case                                              Outcome
================================================  ===============================================
write to FRAME_SIZE, PENALTY or SEED during a     the register reads back the new value at once;
frame pair                                        the frame pair in flight keeps the values it
                                                  sampled, and the next frame pair uses the new
                                                  ones
write performed in the same core cycle as the     the frame pair takes the old value
first beat of a frame pair
(1.1) read of STATUS after a write to FRAME_SIZE  bit 1 describes the value written, during a
                                                  frame pair as well; it can then differ from
                                                  the size that the frame pair in flight uses,
                                                  which keeps the value it sampled
read of STATUS as a frame pair ends               returns the value before or after the end, as
                                                  the core cycle of the access falls
core reset during an access                       the access waits; it is performed (again, if it
                                                  was performed before the reset) after the reset
                                                  ends, and acknowledged once; ``reg_ack`` can
                                                  rise during a reset that fell up to 3
                                                  ``cfg_clk`` cycles before it, and the write
                                                  then has the outcome of the next row
core reset after ``reg_ack`` rose                 the write is performed again after the reset if
                                                  ``reg_req`` is still high when ``core_rst_n``
                                                  rises; it stays lost if the reset cleared its
                                                  register and ``core_rst_n`` rises 2 or more
                                                  ``cfg_clk`` cycles after ``reg_req`` fell, and
                                                  a host that needs the value writes it again
cfg reset during an access                        the access may or may not be performed; no
                                                  access is performed that the host did not
                                                  issue; a request that the host holds high
                                                  through the reset is performed and
                                                  acknowledged after it
access issued in the first cycle after a reset    performed normally; after a cfg reset the
                                                  request waits until the acknowledge of an
                                                  earlier access has fallen
================================================  ===============================================

Registers have no read or write side effects, so a repeated access leaves
the same state as one.

5 Resets
========

Both resets are asynchronous to assert and are synchronised by two flops in
their own domain. The effect of each reset alone and its minimum length are
given below.

============  ==============  =====================================================
Reset         Minimum         Effect
============  ==============  =====================================================
core_rst_n    16 core_clk     clears the stream logic, the pipelines and the
                              registers to their reset values; ``fill_tready``,
                              ``pix_tvalid`` and ``vec_tvalid`` are low; afterwards
                              the block discards fill beats until ``fill_tuser``;
                              the pass-through runs on
cfg_rst_n     8 cfg_clk       clears the register-port handshake; the registers and
                              the streams are undisturbed
============  ==============  =====================================================

At power-up both resets are asserted, and ``core_rst_n`` is released no
earlier than 3 ``cfg_clk`` and 4 ``core_clk`` cycles after ``cfg_rst_n``
falls. The clocks run during a reset. ``cfg_clk`` may stop outside a reset,
also during an access, which completes when it runs again. No port accepts a
transfer while the logic behind it is in reset: the fill port is not ready,
the pixel and vector ports are not valid, and a register access is not
acknowledged. After ``core_rst_n`` falls, ``fill_tready``, ``pix_tvalid``
and ``vec_tvalid`` are low from the third rising edge of ``core_clk`` on;
beats taken before then are lost, so the fetch engine restarts with the next
frame pair. The contents of ``vec_tdata`` and ``pix_tdata`` are undefined
while their valid is low.
