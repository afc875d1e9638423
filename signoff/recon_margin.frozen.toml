# Release 1.2 keeps release 1.1's footprint: ports, pins, pin order and outline
# The start is the outline-and-pins DEF of release 1.1's layout (run 28), a
# hand-off view that make eco1-views writes and views/eco1 holds.
[frozen]
start = "views/eco1/recon_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a new layout of release 1.1's RTL for the same slot: only the footprint is kept"
