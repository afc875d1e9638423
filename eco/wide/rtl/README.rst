Release 1.7 RTL patches
=======================

Release 1.7, the wide derivative, is release 1.6's RTL, its mends of
``eco/compact/rtl`` included, with the patches of this folder, applied in name
order to release 1.6's patched copy by ``make wide-source`` (``patch -p1 -F0`` in the copy's ``rtl`` folder,
``eco/lowpower/apply.sh``). The decisions they implement stand in the
specification, section Release 1.7 wide derivative.

=============================  ==========================================================================
Patch                          Reason
=============================  ==========================================================================
1_wide_frames.patch            Frames up to 512 MB columns and 512 MB rows (8,192 pixels). Frame beat 0
                               bits 28, 27 and 26 give the top bits of ``mb_cols_minus1``,
                               ``mb_rows_minus1`` and ``y_stride`` (14 bits). Every MB column and row
                               counter, register, field and address grows from 8 to 9 bits: ``mb_t``,
                               ``frame_t``, ``recon_seq`` (position, next position, last, error
                               position), ``recon_ingress``, the ``recon_egress`` tile header (bit 27
                               column bit 8, bit 28 row bit 8), ERROR_POS (bit 19 column bit 8, bit 20
                               row bit 8), the line-store column addresses of ``recon_rec`` and
                               ``recon_lf``, and ``recon_refetch``'s window origin, plane limits, 9-bit
                               luma stride, clamps and address product (4 multiply cycles, as before).
2_wide_line_stores.patch       The ten line stores on fakeram7_256x256, two MB columns a word: new
                               ``recon_ls_wide`` (column interface; 128-bit pending register, write
                               mux, read half-select) around new ``recon_sram_256x256`` (macro wrapper
                               with release 1.4's access clock gate, enable ``ce | ce_q``, test enable
                               ``scan_en``). ``recon_rec`` and ``recon_lf`` mark the write of a row's
                               last column. The instance names stay; the unused ``recon_sram_256x128``
                               goes.
=============================  ==========================================================================

A release 1.6 stream has 0 in every added header bit, so it decodes bit for
bit as in release 1.6. Patch 1 alone leaves a consistent narrow design (the
256x128 stores take column bits 7 to 0); patch 2 needs patch 1.

The simulation model of the new macro is ``rtl/models/fakeram7_256x256.sv``.
The latency monitor's probe for the wide stores is
``tests/latency/recon_latency_probe_wide.sv``, bound by
``tests/latency/latency_harness_wide.sv`` (``make wide-latency``; ``make
wide-latency-bad`` shows it fail on two delayed copies).
