# Clock tree of release 1.6 on the mended RTL: release 1.6's
# (flow/cts_compact.tcl), with the SRAM clock plan's slew bounds judged
# against what each candidate changes (flow/clock_plan.tcl, ::clock_plan_keep)
set ::clock_plan_keep 1
source flow/cts_compact.tcl
