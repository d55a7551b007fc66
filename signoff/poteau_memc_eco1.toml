# ----------------------------------------------------------------------
# poteau_memc_eco1.toml   Sign-off of release 1.1, an ECO on 1.0
# ----------------------------------------------------------------------

# Release 1.0's configuration stays as it was released, so the parts that
# the two levels share are repeated here.
include  = "signoff/poteau_memc.limits.toml"
design   = "eco/poteau_memc_eco1.json"

# About 110,000 placed cells and a 257 x 184 um layout, so every tool
# gets three times its stock time-out.
patience = 3

[files]
synth = "build/flow/results/asap7/poteau_memc/eco1/1_synth.v"
odb   = "build/flow/results/asap7/poteau_memc/eco1/6_final.odb"
gds   = "build/flow/results/asap7/poteau_memc/eco1/6_final.gds"

# ======================================================================
# Frozen layout of release 1.0
# ======================================================================

# The ECO starts from 1.0's routed database after its eco stage, before
# fill, so filler and decap cells are laid again and count as added.
[frozen]
start  = "build/flow/results/asap7/poteau_memc/base/5_3_eco.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs._600_", "u_regs._601_", "u_regs._602_", "u_regs._603_"]
reason = """release 1.1 adds STATUS bit 1 as a functional ECO on the routed 1.0 layout; \
the four excepted gates formed 1.0's cone of u_read_data.q[1] D alone and drive nothing once \
the new cone is connected, so the ECO removes them"""

# The ECO's own targets: the 33 cells of the new cone, no start cell
# moved or resized, and well under 1% of the block's 103,000 nets routed
# again. Its stage time, at most one hour from 1.0's database to 1.1's
# views, is an own check of make signoff (eco_time).
[[goal]]
figure = "cells_added"
max    = 40

[[goal]]
figure = "cells_removed"
max    = 10

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 200

# ======================================================================
# Macros
# ======================================================================

# The project's own models: a write replaces the word, a read returns
# the old word, and the read data is unknown after an edge with ce_in low.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ======================================================================
# Ports that the specification's budgets leave out
# ======================================================================

# The parent's clock tree drives the clock ports. Its leaf buffer is taken
# as BUFx4, inside the mid-size drive that sign-off allows.
[[timing.port]]
name   = ["core_clk", "cfg_clk"]
driver = "BUFx4_ASAP7_75t_R"

# Resets and scan ports in functional operation, and every port in
# shift, take the driver and load of the specification's ports and at
# least the 40% budget of its scan ports.
[[timing.port]]
name       = ["core_rst_n", "cfg_rst_n", "scan_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after synthesis, and the RTL drives the scan outputs low"

# ======================================================================
# Crossings
# ======================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cfg_request*", "u_regs.ack_level*"]
reason = "request and acknowledge levels of the register-port handshake, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cfg_write*", "u_regs.cfg_word*", "u_regs.cfg_wdata*", "u_regs.u_read_data.q*"]
reason = "access fields and read data, held stable by the handshake and taken on the synchronised request or acknowledge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each sampled by a two-flop synchroniser in its own domain"

# ======================================================================
# Structure
# ======================================================================

[[allow]]
what   = "unread_input"
names  = ["fill_tlast"]
reason = "the fill stream is positional, so the block ignores fill_tlast"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, so the two low address bits are ignored"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field in write-data bits 31 to 24"

[[allow]]
what   = "constant_output"
names  = ["vec_tdata[31]"]
reason = "the top bit of the vector word is zero by the port's format"
