{
  "top": "baikal_rpb",
  "files": [
    "rtl/rpb_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_128x64_2p.sv",
    "rtl/cell_allocator.sv",
    "rtl/free_walk.sv",
    "rtl/cell_metadata.sv",
    "rtl/bank_arbiter.sv",
    "rtl/write_port.sv",
    "rtl/config_regs.sv",
    "rtl/port_sequencer.sv",
    "rtl/tx_fifo.sv",
    "rtl/tx_port.sv",
    "rtl/baikal_rpb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "pclk0", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk1", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk2", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk3", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "pclk0_rst_n", "active": "low", "sync": false},
    {"port": "pclk1_rst_n", "active": "low", "sync": false},
    {"port": "pclk2_rst_n", "active": "low", "sync": false},
    {"port": "pclk3_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "baikal_rpb_tb",
    "files": ["model/rpb_model.sv", "tb/baikal_rpb_tb.sv"],
    "inc": ["tb", "model"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=rate272",
      "+test=replay",
      "+test=quota",
      "+test=metadata",
      "+test=core_reset",
      "+test=port_reset",
      "+test=banks",
      "+test=models",
      "+test=stall_reset",
      "+test=replay_timer+replay_timeout_tlp"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rpb_model.sv",
  "macros": ["fakeram7_256x256", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_port_beats_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "Design of General Peripheral Interface Using Serial Link",
    "A H/W & S/W Co-Design and Functional Co-Verification for PCI Express Controller"
  ]}
}
