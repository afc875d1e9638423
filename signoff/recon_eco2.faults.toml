# Recon release 1.3: each fault undoes one mend in release 1.3's patched copy, and its bench case must fail
# The patches act on build/recon_eco2/rtl, which make eco2-source writes. The
# first four are release 1.1's faults, the next two undo release 1.3's mends,
# and the seventh drops an error event that waits.

[[fault]]
patch = "eco/eco2/faults/irq_fabric_reset.patch"
fails = "bench:run/test=ahb,hclk_ns=3.1,vectors=vectors"

[[fault]]
patch = "eco/eco2/faults/attr_core_reset.patch"
fails = "bench:run/test=reset,hclk_ns=9.7"

[[fault]]
patch = "eco/eco2/faults/bmode_malformed.patch"
fails = "bench:run/test=errors,vectors=vectors"

[[fault]]
patch = "eco/eco2/faults/frame_load_pulse.patch"
fails = "bench:run/test=stalls,seed=7"

[[fault]]
patch = "eco/eco2/faults/attr_idle.patch"
fails = "bench:run/test=ahb,hclk_ns=3.1,vectors=vectors"

[[fault]]
patch = "eco/eco2/faults/error_flow.patch"
fails = "bench:run/test=errors,vectors=vectors"

[[fault]]
patch = "eco/eco2/faults/error_pend_lost.patch"
fails = "bench:run/test=errors,vectors=vectors"
