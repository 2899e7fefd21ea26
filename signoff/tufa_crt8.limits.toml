# Tufa-CRT sign-off limits of the eight-bank derivative, tufa_crt8 (NUM_BANKS = 8, 40 macros),
# from the requirements' targets

kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 1.5

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# port budgets, functional mode
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "gnt_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "pld_in*"
modes = ["func"]
input_ns = [0.0, 0.417]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "pld_out*"
modes = ["func"]
output_ns = [0.0, 0.417]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# port budgets, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_req_per_kcycle"
min = 1000

[[goal]]
figure = "bench_ret_per_kcycle"
min = 1000

[[goal]]
figure = "bench_gnt_per_kcycle"
min = 1000

[[goal]]
figure = "bench_ctx_ops_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_max_cycles"
max = 10

# outline: a 3:2 rectangle, long side north to south, at 62% starting utilization of the
# trial synthesis of the recovered RTL, fixed from then on
[[goal]]
figure = "die_width_um"
min = 165.99
max = 166.00

[[goal]]
figure = "die_height_um"
min = 248.39
max = 248.41

[[goal]]
figure = "die_area_um2"
min = 41232
max = 41235

[[goal]]
figure = "die_aspect_ns_over_ew"
value = "die_height_um / die_width_um"
min = 1.49
max = 1.51
