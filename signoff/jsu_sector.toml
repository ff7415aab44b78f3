# Partition jsu_sector: implementation
include = "signoff/jsu_sector.limits.toml"
design = "designs/jsu_sector.json"

[files]
synth = "build/jsu_sector/synth/synth.v"
def = "build/jsu_sector/6_final.def"
gds = "build/jsu_sector/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jsu_sector.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jsu_sector.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the first placement"

# The budget set, at all eight placements: 30% of the period outside the partition, and more on the ports whose
# wires cross the top to the collector or from the west edge
[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "cluster_ready"
input_pct = [0.0, 45.0]

[[timing.port]]
name = "cluster_*"
output_pct = [0.0, 55.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

# committed hand-off views, equal to the ones just built by make handoff
[[rebuilt]]
committed = "handoff/jsu_sector/*.lef"
built = "build/handoff/jsu_sector/*.lef"

[[rebuilt]]
committed = "handoff/jsu_sector/*.lib"
built = "build/handoff/jsu_sector/*.lib"

[[rebuilt]]
committed = "handoff/jsu_sector/*.sdc"
built = "build/handoff/jsu_sector/*.sdc"
