# Fumarole-ROB commit partition (rob_commit): limits from the specification

kind = "block"
kit = "asap7"
cells = 40000                      # ceiling: twice the planned 20,000

[limits]
ir_drop_pct = 0.8                  # share of the 3% per rail; the top holds 2.2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Outline frozen at RTL freeze: 28.968 x 101.592 um, 49% starting utilization

[[goal]]
figure = "die_area_um2"
min = 2942.9
max = 2943.0
