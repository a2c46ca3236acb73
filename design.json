{
  "top": "lastovo",
  "files": [
    "rtl/lastovo_code_pkg.sv",
    "rtl/lastovo_sched_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/summary_ram.sv",
    "rtl/column_ram.sv",
    "rtl/rotator.sv",
    "rtl/merge.sv",
    "rtl/lane.sv",
    "rtl/lastovo_datapath.sv",
    "rtl/monitor.sv",
    "rtl/scheduler.sv",
    "rtl/loader.sv",
    "rtl/unloader.sv",
    "rtl/reg_file.sv",
    "rtl/reg_port.sv",
    "rtl/lastovo.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lastovo_tb",
    "files": ["tb/lastovo_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=smoke",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=registers",
      "+test=midwrite",
      "+test=limits",
      "+test=core_reset",
      "+test=port_reset",
      "+test=first_cycle",
      "+test=mixed_pair",
      "+test=frame"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lastovo_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/lastovo_func.sdc"]},
  "goal": {"figure": "bench_iteration_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Dynamic power management of LDPC decoding (the monitor's convergence metric, section III)"]}
}
