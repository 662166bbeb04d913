{
  "top": "ect",
  "files": [
    "build/ect_eco_log/src/rtl/ect_pkg.sv",
    "build/ect_eco_log/src/rtl/ect_sync.sv",
    "build/ect_eco_log/src/rtl/ect_reset_sync.sv",
    "build/ect_eco_log/src/rtl/ect_clock_gate.sv",
    "build/ect_eco_log/src/rtl/ect_clock_mux.sv",
    "build/ect_eco_log/src/rtl/ect_buffer_ram.sv",
    "build/ect_eco_log/src/rtl/ect_log_ram.sv",
    "build/ect_eco_log/src/rtl/ect_rd_ingress.sv",
    "build/ect_eco_log/src/rtl/ect_syndrome.sv",
    "build/ect_eco_log/src/rtl/ect_locate.sv",
    "build/ect_eco_log/src/rtl/ect_host_encode.sv",
    "build/ect_eco_log/src/rtl/ect_recoder.sv",
    "build/ect_eco_log/src/rtl/ect_wr_path.sv",
    "build/ect_eco_log/src/rtl/ect_line_buffer.sv",
    "build/ect_eco_log/src/rtl/ect_line_table.sv",
    "build/ect_eco_log/src/rtl/ect_flow_control.sv",
    "build/ect_eco_log/src/rtl/ect_event_log.sv",
    "build/ect_eco_log/src/rtl/ect_regs.sv",
    "build/ect_eco_log/src/rtl/ect_reg_port.sv",
    "build/ect_eco_log/src/rtl/ect.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "mgmt_clk", "period_ns": 10, "target_ns": 10},
    {"port": "scan_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "mgmt_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ect_tb",
    "files": ["build/ect_eco_log/src/tb/ect_tb_pkg.sv", "build/ect_eco_log/src/tb/ect_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=symbol_errors",
      "+test=write_path",
      "+test=credits",
      "+test=protocol",
      "+test=registers",
      "+test=resets",
      "+test=vectors",
      "+test=log_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/ect_eco_log/src/model/ect_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_read_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
