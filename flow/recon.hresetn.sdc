# Releases 1.6 and 1.7: the fabric reset rises synchronously to hclk, read
# ahead of every other constraint file
# "Eidsvoll-RECON interface", section Resets: hresetn may fall at any time and
# rises synchronously to hclk, as AMBA AHB-Lite has it, within the AHB-Lite
# inputs' budget. The bus state flops (u_ahb.state_q, ready_q, read_req_q)
# take the pin as a synchronous reset, so that an address phase in the first
# cycle after hresetn rises is caught. With hresetn_release set:
# - flow/recon.func.sdc gives hresetn the AHB-Lite inputs' delays on hclk
#   (-max 900 ps, -min 0), and flow/recon.shift.sdc its shift budget
#   (-max 2000 ps, -min 0), as the other AHB-Lite inputs have;
# - flow/recon.crossings.sdc drops the asynchronous bound: every path from
#   hresetn is timed on hclk, the three bus state flops for setup and hold
#   with no exception, the reset synchroniser (u_clkrst.u_hclk_rst_stage1
#   and 2) for recovery, with its removal check false, since hresetn falls
#   asynchronously there.
# Without it (releases 1.0 to 1.5) the three files keep their earlier constraints.
set ::hresetn_release synchronous
