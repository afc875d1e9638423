# Eidsvoll-RECON sign-off limits for release 1.7: the specification's part.
# Source: "Eidsvoll-RECON requirements", sections 2 (size) and 4 (targets),
# the architecture plan, section 1 (names) and 5 (crossings), and
# "Eidsvoll-RECON specification", section Known weaknesses, item 10 (the SRAMs
# have a typical timing view only).
# Release 1.7 is the wide derivative of release 1.6's design: frames up to
# 8,192 pixels wide (one 7680x4320 stream at 30 fps, the macroblock rate of
# 3840x2160 at 120 fps), with the ten line stores on fakeram7_256x256 macros of
# the same depth and twice the width. It takes release 1.5's slot in the
# decoder row, so a chip floorplan built for release 1.5 takes it unchanged.
# Clocks, port budgets and modes are release 1.6's.
# Level recon, laid out flat. Modes: func and shift. Clocks: clk, hclk.

kind = "block"
kit = "asap7"

# Planned size: about 50,000 cells as placed (estimate). The ceiling is twice
# the estimate, since synthesis settings alone move the count by half.
cells = 100000

[limits]
# Static IR drop: at most 3% per rail.
ir_drop_pct = 3
# The SRAM macros have a typical timing view only. Their arcs take the cells'
# own spread between the corners: at the middle of their delay tables the
# kit's RVT cells slow from TT to SS by a median of 1.39 (inverters and
# buffers), 1.44 (simple gates) and 1.45 (AND-OR gates), and run 19's clock
# insertion delay by 1.36. The derate is 45%, early and late, at every corner.
# A read of 218 ps at TT then takes 316 ps at SS. The kit's SRAM-threshold
# cells slow by a median of 1.43 to 1.50: a read that followed them would take
# up to 11 ps more than this derate allows. The early side is larger than the
# cells' TT-to-FF spread (a median of 0.71 to 0.76), since one figure holds both.
typical_view_derate_percent = 45

[timing]
# Longest set_max_delay on a crossing between clk and hclk or on an
# asynchronous input: one core clock period.
max_delay_ns = 0.9

# Core clock, the faster speed grade: 0.900 ns (1.11 GHz) at SS;
# uncertainty 10 ps hold, 30 ps setup, as at 1.0 GHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.010, 0.030]

# Fabric clock (AHB-Lite): 500 MHz, asynchronous to the core;
# uncertainty 10 ps hold, 60 ps setup.
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

# Scan shift at 100 MHz on every clock; the core clock's uncertainty.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Entropy link (west, adjacent block): 400 ps.
[[timing.port]]
name = "ent_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# AXI4 read port (west; the frame-buffer cache is across the decoder row):
# read data and requests 550 ps.
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Pixel link (east, to the frame writer): 450 ps.
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# AHB-Lite (north, on hclk): input and output delay 900 ps.
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Every other port (clocks, resets, scan) and every port in shift mode:
# driver and load only.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
# Signals on M1 to M7; M8 and M9 carry the chip grid.
top_layer = "M7"

[power]
# For IR analysis: 4 mW per 64x256 macro, 2 mW per 128x64. The requirements
# give 4 mW for a 256x128 line store; a 256x256 line store has the same depth
# and twice the bit lines switching on each access, so it takes twice that.
macro_mw = { fakeram7_256x256 = 8.0, fakeram7_64x256 = 4.0, fakeram7_128x64 = 2.0 }

# Throughput: one macroblock per 240 cycles averaged over the workload,
# non-split motion. The bench's workload run prints "FIGURE mb_cycles N".
[[goal]]
figure = "bench_mb_cycles"
max = 240

# The same bound on a sustained workload in frames wider than 4,096 pixels,
# whose run prints "FIGURE wide_mb_cycles N".
[[goal]]
figure = "bench_wide_mb_cycles"
max = 240

# Outline: release 1.5's slot, 448.416 x 179.28 um (80,392 um2), so that the
# chip keeps its floorplan and pins. The macros take 37,989 um2 (ten
# 33.25 x 84 um line stores, six 33.25 x 46.8 um, two 16.72 x 21.6 um). With
# run 75's 15,628 um2 of cells and taps they fill 69% of the 77,699 um2 core
# before the wider stores' own logic is added.
[[goal]]
figure = "die_area_um2"
max = 80400

[[goal]]
figure = "die_width_um"
min = 448.41
max = 448.42

[[goal]]
figure = "die_height_um"
min = 179.27
max = 179.29
