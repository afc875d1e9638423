# Committed hand-off views of release 1.4 equal the ones that make lowpower-views builds
[[rebuilt]]
committed = "views/lowpower/recon.lef"
built = "build/recon_lowpower/views/recon.lef"

[[rebuilt]]
committed = "views/lowpower/recon_*.lib"
built = "build/recon_lowpower/views/recon_*.lib"

[[rebuilt]]
committed = "views/lowpower/recon_*_*.sdc"
built = "build/recon_lowpower/views/recon_*_*.sdc"

[[rebuilt]]
committed = "views/lowpower/recon_pins.def"
built = "build/recon_lowpower/views/recon_pins.def"
