# Release 1.7's power on the wide workload: the same configuration as
# signoff/recon_wide.toml, with the activity of the bench run wideload (a
# 7680 x 48 inter frame without SPLITMV, 8,192-byte stride) between the
# figures that it prints, wideload_start_ns and wideload_end_ns. The whole
# sign-off (signoff/recon_wide.toml) takes the narrow run workload; this
# configuration is run for its power group alone:
#   signoff run signoff/recon_wide_wideload.toml --only power --out build/signoff-wide-wideload
include = ["signoff/recon_wide.toml"]

[power]
workload = "test=wideload,then=wideerrors,vectors=wide,hclk_ns=2.0"
from_ns = "wideload_start_ns"
to_ns = "wideload_end_ns"
