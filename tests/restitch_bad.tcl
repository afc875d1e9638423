# Bad input for the restitch's own check
# Runs a copy of flow/scan_restitch.tcl whose scan_out walk passes shared
# buffers (RESTITCH_COPY, made by make restitch-bad) on the placed design.
# The copy moves functional loads; its check must stop it.
source flow/setup.tcl
read_db $::env(PLACE_DB)
source $::env(RESTITCH_COPY)
