include = "signoff/chz.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/chz.v"
def = "build/flow/results/asap7/chz/base/6_final.def"
gds = "build/flow/results/asap7/chz/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chz_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_cfg_n"]
modes = ["func"]
reason = "outside reset pins, each released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "rst_cfg_n"]
modes = ["shift"]
reason = "scan_mode takes the reset pins past their synchronizers in test mode"

[power]
mode = "func"
