# Weywot-SGC top (sgc_top: switch, AXI4-Lite register file, clock divider, one control
# and four copy lane partitions): the specification's limits.
# Corners: the kit's SS (0.63 V, 100 C), TT and FF; setup at SS, hold at SS and FF; 5% OCV.
kind = "block"
kit = "asap7"
cells = 22000                  # ceiling: twice the planned 11,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.5              # this level's share of the 3% static drop per rail; the partitions have 0.5

[routing]
top_layer = "M7"               # top signals on M1-M7
top_supply_layer = "M9"        # M8-M9 carry power only

# Clocks. The first entry that matches binds, so the divided clock comes first.
[[timing.clock]]               # AXI4-Lite clock, 531 MHz, core clock divided by two in the top
name = "clk_axil"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]               # core clock, 1.0625 GHz
name = "*"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]               # scan shift at 100 MHz, every clock
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets, functional mode, from the mean clock arrival at the registers.
[[timing.port]]                # two 256-bit fabric ports, south edge
name = ["fab0_*", "fab1_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]                # ordering port, west edge: the coherence point sits across the die
name = ["ord_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]                # descriptor and completion streams, west edge
name = ["desc_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]                # AXI4-Lite, west edge, on clk_axil
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]                # every other port in functional mode (reset, scan pins)
name = "*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]                # scan shift: 30% of the 100 MHz period each side of the block
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput: one 64-byte line read and one written per cycle on elements of 4 KB or more.
# The bench's workload run prints 'FIGURE rd_lines_per_kcycle N' and 'FIGURE wr_lines_per_kcycle N',
# the lines read and the lines written on the two fabric ports per 1,000 core cycles in its
# steady state. The 2% allowance covers the extra partial line of an unaligned destination.
[[goal]]
figure = "bench_rd_lines_per_kcycle"
min = 980

[[goal]]
figure = "bench_wr_lines_per_kcycle"
min = 980

# Outline at RTL freeze: the row of partitions at their utilization-derived outlines, 10 um
# channels, the west strip, the south strip for the switch's per-port buses and the north
# channel, at 3:1, is 623.3 x 207.6 um (129,409 um2); the bar allows 0.5% for rounding.
[[goal]]
figure = "die_area_um2"
max = 130050
