# Lysekil-AWC, 1.5 GHz speed grade: the specification's limits for the one flat
# level with the core clock at 1.5 GHz (DAC sample clock 6.0 GS/s). Every other
# limit is that of the 1.4 GHz part; the macro power for the drop analysis is
# scaled with the clock. One layout is signed off at both grades.
kind = "block"
kit = "asap7"
cells = 170000                     # ceiling: twice the planned 85,000

[limits]
clock_slew_ps = 50                 # 50 ps at SS implies no more at typical
ir_drop_pct = 3                    # static drop per rail

[timing]
max_slew_ns = 0.090                # data nets at SS

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.666                  # 1.5 GHz (666.7 ps, rounded down)
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.857                  # 350 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.070]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.070]

# port budgets
[[timing.port]]
name = "dac*"
modes = ["func"]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "trigger"
modes = ["func"]
input_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.430]
output_ns = [0.0, 1.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# layers
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis: 3, 1 and 0.5 mW at 1.4 GHz, times 1.5/1.4,
# rounded up
[power]
macro_mw.fakeram_256x64 = 3.22
macro_mw.fakeram7_128x64 = 1.08
macro_mw.fakeregfile_64x64 = 0.54

# throughput and latency, from the sustained workload
[[goal]]
figure = "bench_samples_per_kcycle"
min = 16000

[[goal]]
figure = "bench_trigger_latency_cycles"
max = 14

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# outline of release 2.0: a 3:2 die sized for 63% starting utilization of the
# release 1.3 netlist with its spare cells (cells, scan flop growth, spares and
# macros, about 23,050 um2, over the rows): at most 578 rows, about 37,550 um2
[[goal]]
figure = "die_area_um2"
max = 37560
