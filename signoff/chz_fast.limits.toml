# the faster speed grade of the 14-lane block: clk_dsp at 1.2 GHz (833 ps) at the slow corner,
# on the outline of release 1.0; every other limit is that of chz.limits.toml
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# the requirements give 3 mW a bank and 5 mW for the store at 1.0 GHz; a memory's power grows
# with its clock, so at 1.2 GHz these are 3.6 and 6.0 mW
[power]
macro_mw.fakeram7_128x64 = 3.6
macro_mw.fakeram7_64x256 = 6.0

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# the port budgets are the neighbours' own delays, so they stay in picoseconds as at 1.0 GHz
[[timing.port]]
name = "smp_in_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "ofdm_out_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scq_out_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# throughput per 1,000 clk_dsp cycles, as at 1.0 GHz
[[goal]]
figure = "bench_samples_in_per_kcycle"
min = 409.6

[[goal]]
figure = "bench_ofdm_out_per_kcycle"
min = 204.8

[[goal]]
figure = "bench_scqam_out_per_kcycle"
min = 12.8

# the outline of release 1.0, which this grade replaces at the top
[[goal]]
figure = "die_area_um2"
max = 22611.5

# no more energy a cycle than release 1.0: its 76.9 mW at 1.0 GHz (run R19) is 92.3 mW at 1.2 GHz
[[goal]]
figure = "power_mw"
max = 92.3
