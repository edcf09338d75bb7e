include = "signoff/mcl_lane.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/mcl_lane/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mcl_lane/base/6_final.odb"
gds = "build/flow/results/asap7/mcl_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcl_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcl_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/sram/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# The chip's bumps alternate VDD and VSS on a 40 um pitch above the block, centred on the M9 strap pairs, and
# each feeds the M9 strap of its own rail under it.
[power]
sources.VDD = [
  ["M9", 22.96, 21.36], ["M9", 102.96, 21.36], ["M9", 182.96, 21.36],
  ["M9", 62.96, 61.36], ["M9", 142.96, 61.36],
  ["M9", 22.96, 101.36], ["M9", 102.96, 101.36], ["M9", 182.96, 101.36],
  ["M9", 62.96, 141.36], ["M9", 142.96, 141.36],
]
sources.VSS = [
  ["M9", 59.76, 21.36], ["M9", 139.76, 21.36],
  ["M9", 19.76, 61.36], ["M9", 99.76, 61.36], ["M9", 179.76, 61.36],
  ["M9", 59.76, 101.36], ["M9", 139.76, 101.36],
  ["M9", 19.76, 141.36], ["M9", 99.76, 141.36], ["M9", 179.76, 141.36],
]
