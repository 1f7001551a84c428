# Weywot-SGC copy lane partition (sgc_lane, four instances): the specification's limits.
# Corners: the kit's SS (0.63 V, 100 C), TT and FF; setup at SS, hold at SS and FF; 5% OCV.
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the planned 22,000 cells of one lane

[limits]
ir_drop_pct = 0.5              # this level's share of the 3% static drop per rail

[routing]
top_layer = "M6"               # partitions route on M1-M6
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 4.0   # staging macro, 128x64 1R1W, as the specification assumes

[[timing.clock]]               # core clock, 1.0625 GHz, functional mode
name = "*"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]               # scan shift at 100 MHz
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: the lane's placed cell area after the scan swap (6,436 um2) and its
# four staging macros (1,124 um2) at the starting utilization of 52%, with a 1.08 um core margin,
# is 15,073 um2 of die; the bar allows 0.5% for row and site rounding.
[[goal]]
figure = "die_area_um2"
max = 15150
