# Committed hand-off views of release 1.5 equal the ones that make fast-views builds
[[rebuilt]]
committed = "views/fast/recon.lef"
built = "build/recon_fast/views/recon.lef"

[[rebuilt]]
committed = "views/fast/recon_*.lib"
built = "build/recon_fast/views/recon_*.lib"

[[rebuilt]]
committed = "views/fast/recon_*_*.sdc"
built = "build/recon_fast/views/recon_*_*.sdc"

[[rebuilt]]
committed = "views/fast/recon_pins.def"
built = "build/recon_fast/views/recon_pins.def"
