# Release 1.7: the SRAM derate on the wide line stores, read after
# flow/recon.fast.sdc and ahead of each mode's SDC
# The mode SDCs derate release 1.6's three SRAM masters by name
# (fakeram_256x128, fakeram7_64x256, fakeram7_128x64). Release 1.7's ten line
# stores are fakeram7_256x256, whose view is typical-only too, so they take
# the same derate ("Eidsvoll-RECON specification", section Constraints):
# sram_derate_pct (45%) early and late on their arcs and setup checks, and
# their hold checks 45% longer by an early derate on the check, as
# flow/recon.fast.sdc gives the other three.
set wide_srams [get_lib_cells */fakeram7_256x256]
set_timing_derate -early [expr {1.0 - $::sram_derate_pct / 100.0}] -cell_delay $wide_srams
set_timing_derate -late [expr {1.0 + $::sram_derate_pct / 100.0}] -cell_delay $wide_srams
set_timing_derate -late [expr {1.0 + $::sram_derate_pct / 100.0}] -cell_check $wide_srams
set_timing_derate -early [expr {1.0 + $::sram_derate_pct / 100.0}] -cell_check $wide_srams
