# ----------------------------------------------------------------------
# synth_units.tcl   Keep the top-level units as modules in synthesis
# ----------------------------------------------------------------------

# Each unit is mapped on its own and flattened after synthesis, so every
# cell name starts with its unit's instance and no register is merged
# across units.
foreach unit {memc_control memc_fill memc_search memc_vector_store
              memc_render memc_regs memc_passthrough} {
    setattr -mod -set keep_hierarchy 1 *$unit*
}

# ABC relaxes every path of a unit towards the delay of its deepest
# one. The refinement inside memc_search is mapped on its own, which
# gains its lane stages about 60 ps at 833 ps.
setattr -mod -set keep_hierarchy 1 *memc_refine*
