# Power grid
source flow/setup.tcl
read_db $build/2_scan.odb

# Connect supplies of every cell
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5, M6 and M7
# Block supply pins are the M7 straps. The chip grid's M8 straps cross them
# and feed the block there.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Release 1.6 (plan compact) halves the M7 pitch: the same current on a die
# 20.5% smaller would otherwise meet 20.5% fewer feed points, where the chip's
# M8 straps cross the block's M7 straps ("Eidsvoll-RECON specification",
# section Release 1.6 compact derivative, power grid).
# Release 1.7 (plan wide) takes 5.4 um too: 108 mW of macro allowance on
# release 1.5's grid gave 1.37% at the 328 feed points of 10.8 um, and 1.14%
# at the 656 of 5.4 um, both at the clock buffers at x 92 um, y 127 um (the
# plan's trial, sign-off's ir); the stores routed with either.
set m7_pitch [expr {[info exists ::env(FLOORPLAN_PLAN)] && $::env(FLOORPLAN_PLAN) in {compact wide} ? 5.4 : 10.8}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch $m7_pitch -offset 1.0

# Connect the layers
# Vias between M6 and M7 need a cut pitch, or V6 spacing fails the deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join macro supply pins on M4 to the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY MX R180} -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

# Build
pdngen

# Check both supplies
foreach net {VDD VSS} { check_power_grid -net $net }

# Save
write_db $build/3_pdn.odb
puts "pdn: done"
