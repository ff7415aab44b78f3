rtl/jsu_pkg.sv
rtl/jsu_divider.sv
rtl/jsu_jet_assoc.sv
rtl/jsu_jet_final.sv
rtl/jsu_jet_out.sv
rtl/jsu_jet_path.sv
tests/unit/jet_path/tb_jsu_jet_path.sv
