# Release 1.7: the SRAM masters, read ahead of flow/recon.fast.sdc and each
# mode's SDC
# Release 1.7's ten line stores are fakeram7_256x256; no fakeram_256x128
# remains. flow/recon.fast.sdc and the mode SDCs derate the masters that
# sram_masters names (release 1.0's three when it is not set), so the line
# stores take the SRAM derate of the other macros ("Eidsvoll-RECON
# specification", section Constraints): 45% early and late on their arcs and
# setup checks, and their hold checks 45% longer.
set ::sram_masters {*/fakeram7_256x256 */fakeram7_64x256 */fakeram7_128x64}
