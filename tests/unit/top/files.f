rtl/jsu_pkg.sv
rtl/jsu_reg_pkg.sv
rtl/jsu_clock_gate.sv
rtl/jsu_reset_sync.sv
rtl/jsu_status_counter.sv
rtl/jsu_dist_regs.sv
rtl/jsu_tower_dist.sv
rtl/jsu_seed_regs.sv
rtl/jsu_jet_seed.sv
rtl/jsu_collector.sv
rtl/jsu_status_regs.sv
rtl/jsu_reg_bridge.sv
rtl/jsu_axi_slave.sv
rtl/jsu_passthrough.sv
rtl/jsu_top.sv
tests/unit/top/icg_model.sv
tests/unit/top/sector_model.sv
tests/unit/top/jet_path_model.sv
tests/unit/top/tb_top_unit.sv
