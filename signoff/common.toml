# ----------------------------------------------------------------------
# common.toml   Sign-off settings that both speed grades share
# ----------------------------------------------------------------------

# Both levels judge one synthesised netlist, one database and one GDS.

# About 110,000 placed cells and a 257 x 184 um layout, so every tool
# gets three times its stock time-out.
patience = 3

[files]
synth = "build/flow/results/asap7/poteau_memc/base/1_synth.v"
odb   = "build/flow/results/asap7/poteau_memc/base/6_final.odb"
gds   = "build/flow/results/asap7/poteau_memc/base/6_final.gds"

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
