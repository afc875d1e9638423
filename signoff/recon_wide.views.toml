# Committed hand-off views of release 1.7 equal the ones that make wide-views builds
[[rebuilt]]
committed = "views/wide/recon.lef"
built = "build/recon_wide/views/recon.lef"

[[rebuilt]]
committed = "views/wide/recon_*.lib"
built = "build/recon_wide/views/recon_*.lib"

[[rebuilt]]
committed = "views/wide/recon_*_*.sdc"
built = "build/recon_wide/views/recon_*_*.sdc"

[[rebuilt]]
committed = "views/wide/recon_pins.def"
built = "build/recon_wide/views/recon_pins.def"
