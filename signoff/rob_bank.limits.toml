# Fumarole-ROB bank partition (rob_bank): limits from the specification

kind = "block"
kit = "asap7"
cells = 40000                      # ceiling: twice the planned 20,000

[limits]
ir_drop_pct = 0.8                  # share of the 3% per rail; the top holds 2.2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 3.0   # specified power per SRAM for IR analysis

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

# Outline frozen at RTL freeze: 105.432 x 45.384 um, 51% starting utilization

[[goal]]
figure = "die_area_um2"
min = 4784.9
max = 4785.0
