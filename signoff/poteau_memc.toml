# ----------------------------------------------------------------------
# poteau_memc.toml   Sign-off of the 1.0625 GHz grade
# ----------------------------------------------------------------------

include = ["signoff/poteau_memc.limits.toml", "signoff/common.toml"]
design  = "design.json"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
