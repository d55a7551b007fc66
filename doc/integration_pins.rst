.. ----------------------------------------------------------------------
.. integration_pins.rst   Signal pins of the abstract LEF by edge
.. ----------------------------------------------------------------------

.. Generated from build/views/poteau_memc.lef of run r21 by
   python3 scripts/pin_table.py --run r21 build/views/poteau_memc.lef doc/integration_pins.rst doc/integration_supplies.rst
   Edit the script, not this file.

=====  ===========  =====  =====  =========  ==================  =========  =======  ============================
Edge   Port         Bits   Count  Direction  Layer               From (um)  To (um)  Shape (um)
=====  ===========  =====  =====  =========  ==================  =========  =======  ============================
north  scan_out     16:0   17     output     M5                  83.580     85.116   0.024 x 0.084
north  fill_tdata   255:0  256    input      M5                  109.980    197.436  0.024 x 0.084
north  fill_tready  --     1      output     M5                  120.636    120.636  0.024 x 0.084
north  fill_tvalid  --     1      input      M5                  129.468    129.468  0.024 x 0.084
north  fill_tuser   --     1      input      M5                  130.332    130.332  0.024 x 0.084
north  vec_tdata    31:0   32     output     M5                  151.452    190.044  0.024 x 0.084
north  vec_tvalid   --     1      output     M5                  182.364    182.364  0.024 x 0.084
north  fill_tlast   --     1      input      M5                  193.980    193.980  0.024 x 0.084
north  vec_tlast    --     1      output     M5                  197.340    197.340  0.024 x 0.084
south  scan_in      16:0   17     input      M5                  0.732      3.324    0.024 x 0.084
south  reg_addr     1:0    2      input      M5                  2.172      2.268    0.024 x 0.084
south  reg_wdata    31:24  8      input      M5                  2.364      3.036    0.024 x 0.084
south  core_clk     --     1      input      M5                  3.132      3.132    0.024 x 0.084
south  scan_en      --     1      input      M5                  3.708      3.708    0.024 x 0.084
south  pix_tdata    47:0   48     output     M5                  14.556     26.172   0.024 x 0.084
south  pix_tlast    --     1      output     M5                  21.180     21.180   0.024 x 0.084
south  pix_tready   --     1      input      M5                  21.660     21.660   0.024 x 0.084
south  pix_tvalid   --     1      output     M5                  21.852     21.852   0.024 x 0.084
south  pix_tuser    --     1      output     M5                  22.428     22.428   0.024 x 0.084
south  cfg_clk      --     1      input      M5                  48.540     48.540   0.024 x 0.084
south  reg_rdata    31:0   32     output     M5                  49.308     60.636   0.024 x 0.084
south  reg_req      --     1      input      M5                  49.500     49.500   0.024 x 0.084
south  cfg_rst_n    --     1      input      M5                  49.884     49.884   0.024 x 0.084
south  reg_addr     7:2    6      input      M5                  50.940     52.668   0.024 x 0.084
south  reg_wdata    23:0   24     input      M5                  51.132     54.780   0.024 x 0.084
south  reg_ack      --     1      output     M5                  51.516     51.516   0.024 x 0.084
south  reg_write    --     1      input      M5                  52.284     52.284   0.024 x 0.084
south  core_rst_n   --     1      input      M5                  157.788    157.788  0.024 x 0.084
west   fabric_in    527:0  528    input      M4 (264), M6 (264)  51.024     95.388   0.024 x 0.084, 0.032 x 0.070
east   fabric_out   527:0  528    output     M4 (264), M6 (264)  51.024     95.388   0.024 x 0.084, 0.032 x 0.070
=====  ===========  =====  =====  =========  ==================  =========  =======  ============================
