# A wrong SRAM derate, read after a release's own constraints
# The macros' arcs at 30%, early and late, where the limits give another
# figure: each own timing check's constraints guard must name it
# (checks/constraints_guard.mk, check-constraints_guard-bad).
set_timing_derate -early 0.70 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.30 -cell_delay [get_lib_cells */fakeram*]
