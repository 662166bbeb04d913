{
  "top": "ect",
  "files": [
    "rtl/ect_pkg.sv",
    "rtl/ect_sync.sv",
    "rtl/ect_reset_sync.sv",
    "rtl/ect_clock_gate.sv",
    "rtl/ect_clock_mux.sv",
    "rtl/ect_buffer_ram.sv",
    "rtl/ect_log_ram.sv",
    "rtl/ect_rd_ingress.sv",
    "rtl/ect_syndrome.sv",
    "rtl/ect_locate.sv",
    "rtl/ect_host_encode.sv",
    "rtl/ect_recoder.sv",
    "rtl/ect_wr_path.sv",
    "rtl/ect_line_buffer.sv",
    "rtl/ect_line_table.sv",
    "rtl/ect_flow_control.sv",
    "rtl/ect_event_log.sv",
    "rtl/ect_regs.sv",
    "rtl/ect_reg_port.sv",
    "rtl/ect.sv"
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
    "files": ["tb/ect_tb_pkg.sv", "tb/ect_tb.sv"],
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
  "model": "model/ect_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_read_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
