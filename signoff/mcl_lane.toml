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
