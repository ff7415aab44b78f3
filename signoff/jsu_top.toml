# Top level jsu_top: implementation
include = ["signoff/jsu_top.limits.toml", "flow/jsu_top/bumps.toml"]
design = "designs/jsu_top.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/jsu_top/synth/synth.v"
def = "build/jsu_top/6_final.def"
gds = "build/jsu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jsu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jsu_top.shift.sdc"]

[[macro]]
name = "jsu_sector"
lef = "build/jsu_sector/views/jsu_sector.lef"
gds = "build/jsu_sector/6_final.gds"
lib = { slow = "build/jsu_sector/views/jsu_sector_SS.lib", typical = "build/jsu_sector/views/jsu_sector_TT.lib", fast = "build/jsu_sector/views/jsu_sector_FF.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the pins and released through two-flop synchronizers in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "the resets are held inactive while the chains shift, and the synchronizers are on no chain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the first placement"

# In shift mode the functional ports keep the delays of the functional mode.
[[timing.port]]
name = "tower_*"
modes = ["shift"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = "jet_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "trk_in_*"
modes = ["shift"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "trk_out_*"
modes = ["shift"]
output_ns = [0.0, 0.47]

# Scan ports take 30% of the period outside, as the partitions' ports do.
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
