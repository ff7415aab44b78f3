{
  "top": "jsu_top",
  "files": [
    "rtl/jsu_pkg.sv",
    "rtl/jsu_reg_pkg.sv",
    "rtl/jsu_clock_gate.sv",
    "rtl/jsu_regfile_128x64.sv",
    "rtl/jsu_ram_64x256.sv",
    "rtl/jsu_loader.sv",
    "rtl/jsu_tower_map.sv",
    "rtl/jsu_seed_finder.sv",
    "rtl/jsu_frontier_queue.sv",
    "rtl/jsu_fill_engine.sv",
    "rtl/jsu_moment_acc.sv",
    "rtl/jsu_cluster_table.sv",
    "rtl/jsu_sector.sv",
    "rtl/jsu_reset_sync.sv",
    "rtl/jsu_status_counter.sv",
    "rtl/jsu_dist_regs.sv",
    "rtl/jsu_seed_regs.sv",
    "rtl/jsu_status_regs.sv",
    "rtl/jsu_reg_bridge.sv",
    "rtl/jsu_axi_slave.sv",
    "rtl/jsu_tower_dist.sv",
    "rtl/jsu_jet_seed.sv",
    "rtl/jsu_collector.sv",
    "rtl/jsu_divider.sv",
    "rtl/jsu_jet_assoc.sv",
    "rtl/jsu_jet_final.sv",
    "rtl/jsu_jet_out.sv",
    "rtl/jsu_jet_path.sv",
    "rtl/jsu_passthrough.sv",
    "rtl/jsu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0396,
      "target_ns": 1.0396
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0792,
      "target_ns": 2.0792
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jsu_tb",
    "files": [
      "tb/jsu_axi_checker.sv",
      "tb/jsu_jet_checker.sv",
      "tb/jsu_track_checker.sv",
      "tb/jsu_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=boundary",
      "+test=physics",
      "+test=isolated",
      "+test=limits",
      "+test=backpressure",
      "+test=config",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=malformed",
      "+test=passthrough"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jsu_model.py",
  "macros": [
    {
      "name": "jsu_sector"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/models/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "rtl/models/fakeram7_64x256.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/jsu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
