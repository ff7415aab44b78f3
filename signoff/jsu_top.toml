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

# Bits 63:61 of a jet record are reserved and always 0.
[[allow]]
what = "constant_output"
names = ["jet_data[61]", "jet_data[62]", "jet_data[63]"]
reason = "bits 63:61 of every jet record are reserved and sent as 0, as the interface specifies"

# Inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["s_axi_wstrb", "s_axi_wdata[30]", "s_axi_wdata[31]",
  "tower_data[14]", "tower_data[15]", "tower_data[30]", "tower_data[31]", "tower_data[46]", "tower_data[47]",
  "tower_data[62]", "tower_data[63]", "tower_data[78]", "tower_data[79]", "tower_data[94]", "tower_data[95]",
  "tower_data[110]", "tower_data[111]", "tower_data[126]", "tower_data[127]", "tower_data[142]", "tower_data[143]",
  "tower_data[158]", "tower_data[159]", "tower_data[174]", "tower_data[175]", "tower_data[190]", "tower_data[191]",
  "tower_data[206]", "tower_data[207]", "tower_data[222]", "tower_data[223]", "tower_data[238]", "tower_data[239]",
  "tower_data[254]", "tower_data[255]", "tower_data[270]", "tower_data[271]", "tower_data[286]", "tower_data[287]",
  "tower_data[302]", "tower_data[303]", "tower_data[318]", "tower_data[319]", "tower_data[334]", "tower_data[335]",
  "tower_data[350]", "tower_data[351]", "tower_data[366]", "tower_data[367]", "tower_data[382]", "tower_data[383]",
  "tower_data[398]", "tower_data[399]", "tower_data[414]", "tower_data[415]", "tower_data[430]", "tower_data[431]",
  "tower_data[446]", "tower_data[447]", "tower_data[462]", "tower_data[463]", "tower_data[478]", "tower_data[479]",
  "tower_data[494]", "tower_data[495]", "tower_data[510]", "tower_data[511]",
]
reason = "wstrb is ignored because every write writes the whole register, no register has bits 31 and 30, and bits 15:14 of each tower word are ignored at the pins because the unit writes the noise class there"

# Release 1.1 outline: 487.08 by 241.92 um, the two partition rows at 2:1
[[goal]]
figure = "die_area_um2"
max = 120000

# committed hand-off views and pin orders, equal to the ones just built by make handoff
[[rebuilt]]
committed = "handoff/jsu_top/*.lef"
built = "build/handoff/jsu_top/*.lef"

[[rebuilt]]
committed = "handoff/jsu_top/*.lib"
built = "build/handoff/jsu_top/*.lib"

[[rebuilt]]
committed = "handoff/jsu_top/*.sdc"
built = "build/handoff/jsu_top/*.sdc"

[[rebuilt]]
committed = "handoff/pins/*.csv"
built = "build/handoff/pins/*.csv"
