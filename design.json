{
  "top": "mre",
  "files": ["rtl/pkg/mre_pkg.sv", "rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "lite_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mre_tb",
    "files": ["tb/mre_tb_pkg.sv", "tb/mre_tb_read_slave.sv", "tb/mre_tb_write_slave.sv", "tb/mre_tb_csr_master.sv",
              "tb/mre_tb_notify_sink.sv", "tb/mre_tb_port_checks.sv", "tb/mre_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=misaligned", "+test=misses", "+test=faults", "+test=grants",
                 "+test=backpressure", "+test=ringwrap_rob", "+test=invalidate", "+test=csr", "+test=reset", "+test=rob_full",
                 "+test=slow_payload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/mre_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_256x34", "fakeram7_256x32", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/mre_func.sdc"]},
  "goal": {"figure": "bench_payload_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["On Using Machine Learning for Early Timing Estimation in Digital Design"]}
}
