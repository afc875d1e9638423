# Committed hand-off views of release 1.2 equal the ones that make margin-views builds
[[rebuilt]]
committed = "views/margin/recon.lef"
built = "build/recon_margin/views/recon.lef"

[[rebuilt]]
committed = "views/margin/recon_*.lib"
built = "build/recon_margin/views/recon_*.lib"

[[rebuilt]]
committed = "views/margin/recon_*_*.sdc"
built = "build/recon_margin/views/recon_*_*.sdc"

[[rebuilt]]
committed = "views/margin/recon_pins.def"
built = "build/recon_margin/views/recon_pins.def"
