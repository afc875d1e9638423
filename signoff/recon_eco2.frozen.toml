# Release 1.3 changes metal and via layers only
# The start is run 36's routed layout, which make eco2 rebuilds first
# (make margin). base_layers holds every cell, fill cell, tap and tie cell of
# run 36 in its place with its master; the footprint stays as well.
[frozen]
start = "build/recon_margin/recon.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.3 is a metal-only change of release 1.2 on its spare cells, after tape-out of the base layers"
