# Clock tree of release 1.5: release 1.4's (flow/cts_lowpower.tcl), with the
# input ports' data groups clocked 25 ps before the mean arrival of every
# register. On run 57 these registers took their inputs 72 ps after the input
# delays' reference register at SS, and 1,396 of the 1,614 hold buffers at
# flop D pins stood on their 387 input paths ("Eidsvoll-RECON specification",
# section Release 1.5 speed grade). Each unit's FIFO entries move with them. Their setup keeps over 120 ps, and
# sign-off's port skew allows 50 ps on either side of the mean.
set ::port_input_early_ps 25.0
# Each unit's gates move together: its input registers' gate first, then the
# gates of the FIFO entries that they write.
set ::port_input_early_units {
  {u_port_r.u_icg_pin.u_cell u_port_r.u_icg_entry0.u_cell u_port_r.u_icg_entry1.u_cell}
  {u_port_ent.u_icg_pin.u_cell u_port_ent.u_icg_entry0.u_cell u_port_ent.u_icg_entry1.u_cell}
}
source flow/cts_lowpower.tcl
