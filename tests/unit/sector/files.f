rtl/jsu_pkg.sv
rtl/models/fakeregfile_128x64.sv
rtl/models/fakeram7_64x256.sv
rtl/jsu_clock_gate.sv
rtl/jsu_regfile_128x64.sv
rtl/jsu_ram_64x256.sv
rtl/jsu_frontier_queue.sv
rtl/jsu_tower_map.sv
rtl/jsu_seed_finder.sv
rtl/jsu_fill_engine.sv
rtl/jsu_loader.sv
rtl/jsu_moment_acc.sv
rtl/jsu_cluster_table.sv
rtl/jsu_sector.sv
tests/unit/sector/tb_jsu_sector.sv
