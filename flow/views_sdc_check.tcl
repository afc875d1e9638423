# Written constraints read in a fresh session
# VIEW_MODE, VIEW_CORNER and VIEW_DB as for flow/views_sdc.tcl; VIEW_SDC is
# the file to read, VIEW_LABEL names the files written.
set ::corners [list $::env(VIEW_CORNER) [string toupper $::env(VIEW_CORNER)]]
source flow/setup.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set label $::env(VIEW_LABEL)
read_db $::env(VIEW_DB)
set check $build/views_check
read_spef -corner $corner $build/views/recon_$corner.spef

# Read the file alone, without the clock-tree flag that the mode's SDC reads
read_constraints $::env(VIEW_SDC)

# Stop if reading it brought in the sign-off helper
if {[namespace exists ::clock_arrival] || [info commands ::at_mean_arrival] ne ""} {
  error "views_sdc_check: $::env(VIEW_SDC) loaded the sign-off helper"
}

# Write what the timer holds, and the facts
write_sdc -digits 6 $check/sdc_${mode}_$corner.$label.sdc
source flow/views_facts.tcl
write_constraint_facts $check/sdc_${mode}_$corner.$label.tsv $::env(VIEW_SDC)
