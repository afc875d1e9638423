# Release 1.2: SRAM derate of 45%, read ahead of each mode's SDC
# The SRAMs have a typical timing view only. At the middle of their delay
# tables the kit's RVT cells slow from TT to SS by a median of 1.39
# (inverters and buffers), 1.44 (simple gates) and 1.45 (AND-OR gates); the
# SRAM arcs take the largest, 45%, early and late, at every corner
# (specification, section Constraints). The setup checks at the SRAM pins
# take the same derate; the hold checks keep the view's times, since an early
# derate would shorten them.
set ::sram_derate_pct 45
set ::sram_derate_checks 1
