# Fumarole-ROB top level (fumarole_rob): limits from the specification

kind = "block"
kit = "asap7"
cells = 20000                      # ceiling: twice the planned 10,000 top-level cells

[limits]
ir_drop_pct = 2.2                  # share of the 3% per rail; each partition holds 0.8%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets, counted from the mean clock arrival at the registers

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ret_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "fl_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "redir_*"
modes = ["func"]
output_ns = [0.0, 0.580]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency from the sustained workload

[[goal]]
figure = "bench_retire_per_kcycle"
min = 7900

[[goal]]
figure = "bench_retire_latency_cycles"
max = 5

# Outline frozen at RTL freeze: 301.104 x 150.552 um, 2:1, channels of at most 12 um

[[goal]]
figure = "die_area_um2"
min = 45331.7
max = 45331.9
