# Clock tree of release 1.5: release 1.4's (flow/cts_lowpower.tcl)
# Sign-off holds each port register within 5% of the clock period of the mean
# clock arrival: 45 ps at 900 ps, against 50 ps at 1,000 ps. A gate's group is
# hung once a port register behind it is 25 ps late, not 40, since the routed
# arrivals part from the tree stage's placed-wire reading by 20 to 40 ps
# ("Eidsvoll-RECON specification", Known weaknesses, item 36; seventh design
# review, V2).
set ::port_gate_late_ps 25.0
# A hung buffer's input may see 110 ps of slew at SS, not 80: the tree's upper
# nets ran at 95 to 110 ps at SS on run 62, and the clock plan then left
# u_rw_c0, u_rw_y0 and u_rw_y1 on their leaves, 54.6 ps short of input hold.
set ::hang_up_slew_ps 110.0
# The receiving ports' units move as one, 25 ps before the mean: on run 63 the
# input data registers sat 39.3 ps after the input delays' reference register
# at FF and took 1,355 hold buffers on 259 inputs of axi_rdata
set ::port_input_early_ps 25.0
set ::port_units {
  {u_port_r.u_icg_pin.u_cell u_port_r.u_icg_entry0.u_cell u_port_r.u_icg_entry1.u_cell}
  {u_port_ent.u_icg_pin.u_cell u_port_ent.u_icg_entry0.u_cell u_port_ent.u_icg_entry1.u_cell}
}
source flow/cts_lowpower.tcl
