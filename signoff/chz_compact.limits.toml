# the cost-reduced outline of the 14-lane block at 1.0 GHz: release 1.3's design at 70% starting
# utilization; every other limit is that of chz.limits.toml
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram7_64x256 = 5.0

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 1.0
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

[[goal]]
figure = "bench_samples_in_per_kcycle"
min = 409.6

[[goal]]
figure = "bench_ofdm_out_per_kcycle"
min = 204.8

[[goal]]
figure = "bench_scqam_out_per_kcycle"
min = 12.8

# the outline at 70% starting utilization, derived as release 1.0's from release 1.3's cells,
# taps and macros (11,820 um2): core 159.516 x 105.840 um, die 163.836 x 110.160 um
[[goal]]
figure = "die_area_um2"
max = 18050

# no more power than release 1.3's own goal on the same workload
[[goal]]
figure = "power_mw"
max = 69.2
