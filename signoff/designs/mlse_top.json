{
  "top": "mlse_top",
  "files": ["rtl/mlse_top.v", "rtl/config_segment.v", "rtl/reflection_canceller.v", "rtl/history_tap.v",
            "rtl/regfile_64x64.v", "rtl/block_packer.v", "rtl/column_store.v", "rtl/column_scheduler.v",
            "rtl/sram_256x64.v", "rtl/decision_store.v", "rtl/output_buffer.v",
            "rtl/mlse_tile.v", "rtl/detector_engine.v", "rtl/acs_unit.v", "rtl/decision_collector.v",
            "rtl/level_segment.v", "rtl/clock_gate.v", "rtl/sync_2ff.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
             {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "mlse_top_tb", "files": ["tb/mlse_top_tb.sv"], "inc": [], "data": [], "seconds": 10,
            "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=gaps +seed=1", "+test=gaps +seed=2", "+test=delays",
                         "+test=commit +seed=3", "+test=resets +seed=4", "+test=handshake +seed=5",
                         "+test=handshake +seed=9 +period_ns=5", "+test=reload", "+test=ring +seed=6", "+test=sweep",
                         "+test=paced"]},
  "spec": "doc/specification.rst",
  "model": "model/mlse_model.py",
  "macros": [{"name": "mlse_tile"},
             {"name": "fakeram_256x64", "model": ["tb/macros/fakeram_256x64.v"]},
             {"name": "fakeregfile_64x64", "model": ["tb/macros/fakeregfile_64x64.v"]}],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["flow/top/mlse_top.sdc"]},
  "goal": {"figure": "symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
