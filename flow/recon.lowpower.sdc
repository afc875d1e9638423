# Release 1.4: SRAM derate of 45%, read ahead of each mode's SDC
# The SRAMs have a typical timing view only. Their arcs and setup checks take
# 45%, as in release 1.2 (flow/recon.margin.sdc, read by the mode files).
# Release 1.4 also makes their hold checks 45% longer: 72.5 ps for the view's
# 50 ps. The hold check is an early check, so its derate is an early one of
# 1.45 ("Eidsvoll-RECON specification", section Release 1.4 power and area,
# Clock plan of the macros).
set ::sram_derate_pct 45
set ::sram_derate_checks 1
set_timing_derate -early 1.45 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
