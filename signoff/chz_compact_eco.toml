# release 1.6, the saturation status register, a change of all layers on the routed layout of
# release 1.5 with its placement held. it runs from its own tree (make sat-signoff), whose RTL,
# bench and model are release 1.5's with eco/saturation.patch.
include = "signoff/chz_compact.limits.toml"
name = "chz_compact_eco"
design = "design.json"
patience = 3

[files]
synth = "build/synth/chz.v"
def = "build/flow/results/asap7/chz/saturation/6_final.def"
gds = "build/flow/results/asap7/chz/saturation/6_final.gds"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge"]
reason = "request and acknowledge levels of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_we", "u_regs.hold_addr", "u_regs.hold_wdata"]
to = ["u_regs.command_we", "u_regs.command_addr", "u_regs.command_wdata"]
reason = "held by clk_cfg until acknowledged, and taken once by clk_dsp after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_regs.cfg_rdata"]
reason = "changes only while the acknowledge is low, and is taken by clk_cfg after the synchronized acknowledge"

[power]
mode = "func"

# the change keeps release 1.5's own goal on the logic's power, release 1.3's bound of 85% of
# release 1.0's 28.0458 mW (run R19)
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 23.839

# mutants are drawn in the modules that the change touches (chz, hbd, rot, round_sat, fmt, regs).
# the others are release 1.5's, whose own sign-off drew its mutants over every module (R32, R33).
# the modules that only the kept ones instantiate need no entry.
[[mutants.keep]]
module = "cg_cell"
reason = "unchanged since release 1.5, whose sign-off drew mutants in it"

[[mutants.keep]]
module = "cordic_gain"
reason = "unchanged since release 1.5, whose sign-off drew mutants in it"

[[mutants.keep]]
module = "cst"
reason = "unchanged since release 1.5, whose sign-off drew mutants in it"

[[mutants.keep]]
module = "lane"
reason = "unchanged since release 1.5, whose sign-off drew mutants in it"

[[mutants.keep]]
module = "reset_sync"
reason = "unchanged since release 1.5, whose sign-off drew mutants in it"

[[mutants.keep]]
module = "sbuf"
reason = "unchanged since release 1.5, whose sign-off drew mutants in it"

[[mutants.keep]]
module = "sched"
reason = "unchanged since release 1.5, whose sign-off drew mutants in it"

[[mutants.keep]]
module = "sync_cell"
reason = "unchanged since release 1.5, whose sign-off drew mutants in it"

[[mutants.keep]]
module = "xbar"
reason = "unchanged since release 1.5, whose sign-off drew mutants in it"

# the main bench keeps to the ports, so that it also runs on the netlists. this RTL-only build adds a probe
# to every clock gate, which sees a gate left open while the block is idle.
[[extra_bench]]
top = "chz_tb"
files = ["tb/gate_watch.sv", "tb/gate_probe.sv", "tb/chz_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=enables +gate_probes"]

# the routed layout of release 1.5, which the change starts from. its placement, pins and outline
# stay, and the power grid above M7 is held whole.
[frozen]
start = "build/start/6_final.def"
keep = ["placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["_074439_", "_074443_", "_074450_", "_074462_", "_074465_", "_074466_", "_074467_",
  "_074468_", "_074470_", "_074471_", "_074472_", "_074475_", "_074476_", "_074478_", "_074479_",
  "_074480_", "_074481_", "_074483_", "_074484_", "_074486_", "_074487_", "_074488_", "_074489_",
  "_074490_", "_074491_", "_074492_", "_074494_", "_074495_", "_074498_", "_074502_", "_074503_",
  "_074504_", "_074505_", "_074506_", "_074508_", "_074509_", "_074510_", "_074511_", "_074512_",
  "_074513_", "_074516_", "_074521_", "rebuffer1190", "remap10546", "remap10547", "remap10548",
  "remap10605", "remap10606", "remap10607", "remap11237", "remap5510", "remap5758", "remap5759",
  "remap5894", "remap5895", "remap5896", "remap5975", "remap6865"]
reason = "the gates of release 1.5 that drove the old next state of u_regs.read_data[7:0] and nothing else, which the change leaves without a load and removes (run R35)"

[[goal]]
figure = "cells_moved"
max = 0

# the cones that the change copies from the synthesized netlist, counted before the layout was
# changed (run R35): 12 flip-flops and 112 gates to add, 58 gates left without a load to remove
[[goal]]
figure = "cells_added"
max = 124

[[goal]]
figure = "cells_removed"
max = 58
