# ----------------------------------------------------------------------
# poteau_memc_fast.toml   Sign-off of the 1.2 GHz grade
# ----------------------------------------------------------------------

include = ["signoff/poteau_memc_fast.limits.toml", "signoff/common.toml"]
design  = "design_fast.json"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
