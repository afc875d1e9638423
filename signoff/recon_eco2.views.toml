# Committed hand-off views of release 1.3 equal the ones that make eco2-views builds
[[rebuilt]]
committed = "views/eco2/recon.lef"
built = "build/recon_eco2/views/recon.lef"

[[rebuilt]]
committed = "views/eco2/recon_*.lib"
built = "build/recon_eco2/views/recon_*.lib"

[[rebuilt]]
committed = "views/eco2/recon_*_*.sdc"
built = "build/recon_eco2/views/recon_*_*.sdc"

[[rebuilt]]
committed = "views/eco2/recon_pins.def"
built = "build/recon_eco2/views/recon_pins.def"
