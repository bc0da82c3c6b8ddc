kind = "block"
kit = "asap7"
cells = 52000                 # twice the estimate of 26,000

[limits]
ir_drop_pct = 0.6             # 3% at 1.25 times full load is 2.4% at the workload, 0.6% of it here

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeregfile_128x64 = 1.0

[[timing.clock]]
name = "clk"
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]
modes = ["func"]

[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]
modes = ["shift"]

# outline at RTL freeze: 54% of the routed content of final-4 (cells 8,068, macros 3,652, taps 76 um2),
# square core plus the 2.16 um margin
[[goal]]
figure = "die_area_um2"
max = 23200
