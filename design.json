{
  "top": "mvbf_slice",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x128.v",
    "rtl/config_port.v",
    "rtl/register_file.v",
    "rtl/sample_packer.v",
    "rtl/bank_unit.v",
    "rtl/delay_generator.v",
    "rtl/lag_multiplier.v",
    "rtl/covariance_normalizer.v",
    "rtl/covariance_unit.v",
    "rtl/engine_product.v",
    "rtl/engine_mac.v",
    "rtl/engine_scaler.v",
    "rtl/engine_rsqrt.v",
    "rtl/engine_slot.v",
    "rtl/factorization_engine.v",
    "rtl/weight_apply.v",
    "rtl/pixel_output.v",
    "rtl/mvbf_slice.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.142857, "target_ns": 1.142857},
    {"port": "cfg_clk",  "period_ns": 10,       "target_ns": 10}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mvbf_slice_tb",
    "files": ["tb/mvbf_slice_tb.sv"],
    "inc": ["rtl"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload",
                 "+test=backpressure +seed=3",
                 "+test=core_reset",
                 "+test=cfg_reset",
                 "+test=config_change",
                 "+test=malformed",
                 "+test=malformed_storm",
                 "+test=loading",
                 "+test=delay_range",
                 "+test=drain",
                 "+test=bound",
                 "+test=reset_sweep"]
  },
  "spec": "doc/plan.rst",
  "model": "model/mvbf_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/mvbf_slice.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
