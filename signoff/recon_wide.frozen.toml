# Release 1.7 takes release 1.5's slot and keeps its footprint: ports, pins,
# pin order and outline
# The start is the outline-and-pins DEF of release 1.3's layout (run 39), which
# release 1.5 kept and views/eco2 holds, without its ten line stores
# (views/wide/recon_pins_1_5.def, make wide-frozen-start): they are
# fakeram_256x128, which release 1.7 does not have, and the check reads the
# start view with the design's masters. flow/pins_copy.tcl copies its
# pins unmoved (plan wide), so a chip floorplan built for release 1.5 takes
# release 1.7 unchanged.
[frozen]
start = "views/wide/recon_pins_1_5.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.7 is the wide derivative in release 1.5's slot: ports, pins, pin order and outline are release 1.5's"
