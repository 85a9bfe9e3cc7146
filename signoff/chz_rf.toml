# release 1.7, the 14-lane block on the kit's two-port register files, laid out anew at 70%
# starting utilization. it runs from its own tree (make rf-signoff), whose RTL, bench and model
# are release 1.6's with derivative/regfile.patch.
include = "signoff/chz_rf.limits.toml"
name = "chz_rf"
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

# the kit's behavioural models of the register files have one port whose write ORs into the
# word, unlike their Liberty and LEF, so each macro has a model of the project's own
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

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

# release 1.5's own goal on the logic's power, release 1.3's bound of 85% of release 1.0's
# 28.0458 mW (run R19)
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 23.839

# mutants are drawn in the modules that releases 1.6 and 1.7 change (chz, hbd, rot, round_sat,
# fmt, regs and the memory wrappers) and in sbuf and cst, which hold the wrappers. the modules
# that only the kept ones instantiate need no entry.
[[mutants.keep]]
module = "cg_cell"
reason = "unchanged since release 1.5, whose sign-off drew mutants in it"

[[mutants.keep]]
module = "cordic_gain"
reason = "unchanged since release 1.5, whose sign-off drew mutants in it"

[[mutants.keep]]
module = "lane"
reason = "unchanged since release 1.5, whose sign-off drew mutants in it"

[[mutants.keep]]
module = "reset_sync"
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
