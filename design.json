{
  "top": "pcie_rxtl",
  "files": [
    "rtl/rxtl_pkg.sv",
    "rtl/rxtl_clock_gate.sv",
    "rtl/rxtl_clock_mux.sv",
    "rtl/rxtl_sync.sv",
    "rtl/rxtl_reset_sync.sv",
    "rtl/rxtl_ram_256x128.sv",
    "rtl/rxtl_rf_128x64.sv",
    "rtl/rxtl_rf_64x64.sv",
    "rtl/rxtl_ingress.sv",
    "rtl/rxtl_tag_table.sv",
    "rtl/rxtl_cpl_buffer.sv",
    "rtl/rxtl_posted_buffer.sv",
    "rtl/rxtl_header_queue.sv",
    "rtl/rxtl_order_engine.sv",
    "rtl/rxtl_egress_fifo.sv",
    "rtl/rxtl_apb_regs.sv",
    "rtl/pcie_rxtl.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "lclk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "fclk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "sclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "lrst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "frst_n", "active": "low", "sync": false},
    {"port": "prst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pcie_rxtl_tb",
    "files": ["tb/rxtl_tb_pkg.sv", "tb/pcie_rxtl_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=latency",
      "+test=errors",
      "+test=credits",
      "+test=bank_conflict",
      "+test=timeout",
      "+test=reset_l",
      "+test=reset_f",
      "+test=apb",
      "+test=backpressure",
      "+test=stamp_wrap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rxtl_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_egress_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["PCI Express Base Specification, Transaction Layer chapter"]}
}
