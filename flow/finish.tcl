# Finishing
source flow/setup.tcl
read_db $build/6_route.odb
set ::clock_tree_built 1
read_constraints $sdc_func

# Fill every row gap, in each flavour's own fill
# Decap first, then plain fill down to the half-site filler.
set fill {}
foreach vt $vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill ${cell}_ASAP7_75t_$vt }
}
filler_placement $fill
global_connect
check_placement -verbose

# Save the filled database for the ECO stage
write_db $build/7_final.odb
puts "finish: done"
