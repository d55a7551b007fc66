{
    "top": "poteau_memc",
    "files": [
        "rtl/memc_clock_gate.v",
        "rtl/memc_sync.v",
        "rtl/memc_sum_tree.v",
        "rtl/memc_passthrough.v",
        "rtl/memc_gated_reg.v",
        "rtl/memc_sram_256x128.v",
        "rtl/memc_sram_64x256.v",
        "rtl/memc_sram_256x64.v",
        "rtl/memc_sad_lane.v",
        "rtl/memc_candidates.v",
        "rtl/memc_refine.v",
        "rtl/memc_luma_window.v",
        "rtl/memc_control.v",
        "rtl/memc_fill.v",
        "rtl/memc_regs.v",
        "rtl/memc_render.v",
        "rtl/memc_vector_store.v",
        "rtl/memc_search.v",
        "rtl/poteau_memc.v"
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
        "files": ["tb/poteau_memc_tb.sv"],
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
    "flow": {"config": "flow/config.mk", "sdc": ["constraints/func_fast.sdc"]},
    "goal": {"figure": "bench_block_cycles", "claimed": null},
    "lineage": {"kind": "own", "documents": []}
}
