# Release 1.3 changes metal and via layers only
# The start is run 36's routed layout, which make eco2 rebuilds first
# (make margin). base_layers holds every cell, fill cell, tap and tie cell of
# run 36 in its place with its master; the footprint and the clock tree stay
# as well. The clock tree's only changes are the three spare flops that the
# change takes: each is renamed to its register and clocked from
# clknet_leaf_54_clk, the leaf of its functional neighbours
# u_ahb.u_core.error_toggle_q and attr_ack_q ("Eidsvoll-RECON specification",
# section Release 1.3 metal-only change). flow/eco2.tcl chooses the spares;
# make check-eco2-frozen compares this list with the spares it used.
[frozen]
start = "build/recon_margin/recon.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_72_flop", "spare_85_flop", "spare_94_flop", "u_ahb.u_core.error_pend_q$_DFF_P_", "u_ahb.u_core.u_sync_error_ack.stage1_q$_DFF_P_", "u_ahb.u_core.u_sync_error_ack.stage2_q$_DFF_P_"]
reason = "release 1.3 is a metal-only change of release 1.2 on its spare cells, after tape-out of the base layers; the clock tree gains three sinks, the spare flops renamed to u_ahb.u_core.error_pend_q and the two stages of u_ahb.u_core.u_sync_error_ack, on their neighbours' leaf"
