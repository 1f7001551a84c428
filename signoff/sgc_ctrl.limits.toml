# Weywot-SGC control partition (sgc_ctrl, one instance): the specification's limits.
# Corners: the kit's SS (0.63 V, 100 C), TT and FF; setup at SS, hold at SS and FF; 5% OCV.
kind = "block"
kit = "asap7"
cells = 42000                  # ceiling: twice the planned 21,000 cells at 12 hazard entries

[limits]
ir_drop_pct = 0.5              # this level's share of the 3% static drop per rail

[routing]
top_layer = "M6"               # partitions route on M1-M6
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0       # segment table macro, 256x64, as the specification assumes
macro_mw.fakeram7_64x256 = 5.0      # descriptor queue macro, 64x256, as the specification assumes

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

# Outline at RTL freeze: control's cell area after the scan swap (about 6,105 um2) and its five
# macros (4,365 um2) at the starting utilization of 54%, plus the 20 x 20 um monitor keep-out
# and a 1.08 um core margin, is 20,408 um2 of die; the bar allows 0.5% for row and site rounding.
[[goal]]
figure = "die_area_um2"
max = 20500
