# the 14-lane block at 1.0 GHz on the kit's two-port register files: seven 128x64 history banks and a
# coefficient store of four 64x64 macros side by side, at 70% starting utilization; every other limit
# is that of chz_compact.limits.toml
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power]
# 3 mW for each 128x64 history bank, and the store's 5 mW shared by bits over its four 64x64 macros
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 1.25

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

# the outline at 70% starting utilization, derived from release 1.5's placement (11,803 um2 at
# 70.10% of its core) with the register files' area in place of the SRAMs' (2,902.6 against
# 4,084.2 um2): 10,621.5 um2, a core of about 151.1 x 100.4 um and a die of about 16,287 um2
[[goal]]
figure = "die_area_um2"
max = 16300

# no more power than release 1.3's own goal on the same workload
[[goal]]
figure = "power_mw"
max = 69.2
