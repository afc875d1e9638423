# Release 1.5 keeps release 1.3's footprint: ports, pins, pin order and outline
# The start is the outline-and-pins DEF of release 1.3's layout (run 39), a
# hand-off view that make eco2-views writes and views/eco2 holds.
[frozen]
start = "views/eco2/recon_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 is a new layout of release 1.4's design at the faster clock for the same slot: only the footprint is kept"
