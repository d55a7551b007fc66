{
    "top": "poteau_memc",
    "files": [
        "build/eco1/src/rtl/memc_clock_gate.v",
        "build/eco1/src/rtl/memc_sync.v",
        "build/eco1/src/rtl/memc_sum_tree.v",
        "build/eco1/src/rtl/memc_passthrough.v",
        "build/eco1/src/rtl/memc_gated_reg.v",
        "build/eco1/src/rtl/memc_sram_256x128.v",
        "build/eco1/src/rtl/memc_sram_64x256.v",
        "build/eco1/src/rtl/memc_sram_256x64.v",
        "build/eco1/src/rtl/memc_sad_lane.v",
        "build/eco1/src/rtl/memc_candidates.v",
        "build/eco1/src/rtl/memc_refine.v",
        "build/eco1/src/rtl/memc_luma_window.v",
        "build/eco1/src/rtl/memc_control.v",
        "build/eco1/src/rtl/memc_fill.v",
        "build/eco1/src/rtl/memc_regs.v",
        "build/eco1/src/rtl/memc_render.v",
        "build/eco1/src/rtl/memc_vector_store.v",
        "build/eco1/src/rtl/memc_search.v",
        "build/eco1/src/rtl/poteau_memc.v"
    ],
    "inc": [],
    "clocks": [
        {"port": "core_clk", "period_ns": 0.941176, "target_ns": 0.941176},
        {"port": "cfg_clk",  "period_ns": 5.0,      "target_ns": 5.0}
    ],
    "reset": {"port": "core_rst_n", "active": "low", "sync": false},
    "more_resets": [
        {"port": "cfg_rst_n", "active": "low", "sync": false}
    ],
    "bench": {
        "top": "poteau_memc_tb",
        "files": ["build/eco1/src/tb/poteau_memc_tb.sv"],
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "plusargs": [
            "+test=workload",
            "+test=stall +seed=1",
            "+test=edges",
            "+test=penalty",
            "+test=ready_after_valid",
            "+test=gap",
            "+test=reset_core",
            "+test=reset_cfg",
            "+test=reset_both +seed=3",
            "+test=reset_xfer",
            "+test=reset_held",
            "+test=regs"
        ]
    },
    "spec": "doc/specification.rst",
    "model": "model/memc_model.py",
    "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeram_256x64"],
    "platform": "asap7",
    "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
    "goal": {"figure": "bench_block_cycles", "claimed": null},
    "lineage": {"kind": "own", "documents": []}
}
