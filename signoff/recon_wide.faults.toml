# Recon release 1.7: each fault breaks release 1.7's patched copy, and its bench run must fail
# The patches act on build/recon_wide/rtl, which make wide-source writes.
# The first eight are release 1.6's (copied by make wide-faults, rebased on
# release 1.7's lines; gate_first_access breaks the line stores' clock gate,
# now in recon_sram_256x256). The next six break the wide function: the
# line-store word's halves, the lone last column, the top bits of the column
# count, the row count and the luma stride, and the tile header's mb_x[8].
# The last two drop ERROR_POS bit 19 (mb_x[8]) and bit 20 (mb_y[8]), which
# the test wideerrors reads after a malformed MB past column 255 and past
# row 255.
# The runs' names carry hclk_ns=2.0, as release 1.6's (eco/wide/design.json);
# the wide runs read tests/cases/wide (vectors=wide). Four of those files
# exceed 1 MB, which a fault's copy of this project (over 3 GB with its build
# folders) takes only if tracked or named: needs names them, for the copies
# of every fault and of the clean bench.

[[fault]]
patch = "eco/wide/faults/irq_fabric_reset.patch"
fails = "bench:run/test=ahb,hclk_ns=3.1,vectors=vectors"

[[fault]]
patch = "eco/wide/faults/attr_core_reset.patch"
fails = "bench:run/test=reset,hclk_ns=9.7"

[[fault]]
patch = "eco/wide/faults/bmode_malformed.patch"
fails = "bench:run/test=errors,vectors=vectors,hclk_ns=2.0"

[[fault]]
patch = "eco/wide/faults/frame_load_pulse.patch"
fails = "bench:run/test=stalls,seed=7,hclk_ns=2.0"

[[fault]]
patch = "eco/wide/faults/attr_idle.patch"
fails = "bench:run/test=ahb,hclk_ns=3.1,vectors=vectors"

[[fault]]
patch = "eco/wide/faults/error_flow.patch"
fails = "bench:run/test=errors,vectors=vectors,hclk_ns=2.0"

[[fault]]
patch = "eco/wide/faults/error_pend_lost.patch"
fails = "bench:run/test=errors,vectors=vectors,hclk_ns=2.0"

[[fault]]
patch = "eco/wide/faults/gate_first_access.patch"
fails = "bench:run/test=workload,hclk_ns=2.0"

[[fault]]
patch = "eco/wide/faults/ls_wrong_half.patch"
needs = ["tests/cases/wide/*.hex"]
fails = "bench:run/test=wide,then=widereset,vectors=wide,hclk_ns=2.0"

[[fault]]
patch = "eco/wide/faults/ls_lone_never_written.patch"
needs = ["tests/cases/wide/*.hex"]
fails = "bench:run/test=wide,then=widereset,vectors=wide,hclk_ns=2.0"

[[fault]]
patch = "eco/wide/faults/cols_top_bit.patch"
needs = ["tests/cases/wide/*.hex"]
fails = "bench:run/test=wide,then=widereset,vectors=wide,hclk_ns=2.0"

[[fault]]
patch = "eco/wide/faults/rows_top_bit.patch"
needs = ["tests/cases/wide/*.hex"]
fails = "bench:run/test=wide,then=widereset,vectors=wide,hclk_ns=2.0"

[[fault]]
patch = "eco/wide/faults/stride_top_bit.patch"
needs = ["tests/cases/wide/*.hex"]
fails = "bench:run/test=wideload,then=wideerrors,vectors=wide,hclk_ns=2.0"

[[fault]]
patch = "eco/wide/faults/tile_x_top_bit.patch"
needs = ["tests/cases/wide/*.hex"]
fails = "bench:run/test=wide,then=widereset,vectors=wide,hclk_ns=2.0"

[[fault]]
patch = "eco/wide/faults/error_pos_x_top_bit.patch"
needs = ["tests/cases/wide/*.hex"]
fails = "bench:run/test=wideload,then=wideerrors,vectors=wide,hclk_ns=2.0"

[[fault]]
patch = "eco/wide/faults/error_pos_y_top_bit.patch"
needs = ["tests/cases/wide/*.hex"]
fails = "bench:run/test=wideload,then=wideerrors,vectors=wide,hclk_ns=2.0"
