# Recon release 1.4: each fault breaks release 1.4's patched copy, and its bench case must fail
# The patches act on build/recon_lowpower/rtl, which make lowpower-source
# writes. The first seven are release 1.3's (eco/eco2/faults, copied by make
# lowpower-faults); the eighth breaks an SRAM clock gate's enable.

[[fault]]
patch = "eco/lowpower/faults/irq_fabric_reset.patch"
fails = "bench:run/test=ahb,hclk_ns=3.1,vectors=vectors"

[[fault]]
patch = "eco/lowpower/faults/attr_core_reset.patch"
fails = "bench:run/test=reset,hclk_ns=9.7"

[[fault]]
patch = "eco/lowpower/faults/bmode_malformed.patch"
fails = "bench:run/test=errors,vectors=vectors"

[[fault]]
patch = "eco/lowpower/faults/frame_load_pulse.patch"
fails = "bench:run/test=stalls,seed=7"

[[fault]]
patch = "eco/lowpower/faults/attr_idle.patch"
fails = "bench:run/test=ahb,hclk_ns=3.1,vectors=vectors"

[[fault]]
patch = "eco/lowpower/faults/error_flow.patch"
fails = "bench:run/test=errors,vectors=vectors"

[[fault]]
patch = "eco/lowpower/faults/error_pend_lost.patch"
fails = "bench:run/test=errors,vectors=vectors"

[[fault]]
patch = "eco/lowpower/faults/gate_first_access.patch"
fails = "bench:run/test=workload"
