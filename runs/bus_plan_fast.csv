bus,bits,from,to,span_um,max_span_um,longest_bit,third_um,held,planned,x_from_um,x_to_um,y_from_um,y_to_um,layers,stations,repeaters,cut_bits,unloaded_bits,untimed_bits,wire_ps,wire_bit,worst_slack_ps,worst_path_from,worst_path_to
axi_rdata,256,port,u_port_r,9.1,24.2,axi_rdata[90],149.5,no,no,0.0,8.1,66.3,126.0,M1 M2 M3 M4 M5 M6 M7,,5,0,0,0,,,90.2,axi_rdata[38],u_port_r.data_q[41]$_DFF_P_/D
ent_data,128,port,u_port_ent,46.0,88.2,ent_data[117],149.5,no,no,0.0,87.0,92.0,127.3,M1 M2 M3 M4 M5 M6 M7,,6,0,0,0,,,186.7,ent_data[23],u_port_ent.data_q[23]$_DFF_P_/D
u_cb0.u_macro/rd_out,64,u_cb0,u_itx,61.9,73.1,u_cb0.u_macro/rd_out[0],149.5,no,yes,141.1,172.6,123.3,177.0,M1 M2 M3 M4 M5 M6 M7,,15,0,8,0,76.4,u_cb0.u_macro/rd_out[19],34.6,u_cb0.u_macro/rd_out[48],u_itx.high_b[43]$_DFFE_PP_/D
u_cb1.u_macro/rd_out,64,u_cb1,u_itx,48.1,57.8,u_cb1.u_macro/rd_out[0],149.5,no,yes,144.7,172.6,123.3,177.0,M1 M2 M3 M4 M5 M6 M7,,15,0,8,0,77.9,u_cb1.u_macro/rd_out[35],34.9,u_cb1.u_macro/rd_out[48],u_itx.high_b[43]$_DFFE_PP_/D
u_dq.factors,216,u_dq,u_itx,18.9,32.8,u_dq.factors[71]$_DFFE_PP_/QN,149.5,no,no,132.8,158.5,133.0,153.2,M1 M2 M3 M4 M5 M6,,2,0,0,0,,,301.6,u_dq.factors[120]$_DFFE_PP_/QN,u_itx.first_factor_a[3]$_DFFE_PP_/D
u_egress.out_data_q,256,u_egress,port,30.5,40.5,u_egress.out_data_q[54]$_DFFE_PP_/QN,149.5,no,no,416.3,448.4,96.5,128.3,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,201.1,u_egress.out_data_q[240]$_DFFE_PP_/QN,pix_data[240]
u_ingress.coef_data,112,u_ingress,u_cb0 u_cb1,53.6,92.6,u_ingress.coef_data[0]$_DFFE_PP_/QN,149.5,no,no,98.9,156.4,116.8,176.4,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,268.6,u_ingress.coef_data[83]$_DFFE_PP_/QN,u_cb1.u_macro/wd_in[29]
u_ingress.frame,512,u_ingress,u_ahb u_dq u_egress u_lf u_mbb_f u_rec u_refetch u_seq,68.3,328.5,u_ingress.frame[565]$_DFFE_PP_/QN,149.5,yes,yes,66.9,430.5,75.2,177.0,M1 M2 M3 M4 M5 M6 M7,,35,0,0,0,354.8,u_ingress.frame[565]$_DFFE_PP_/QN,49.8,u_ingress.frame[540]$_DFFE_PP_/QN,u_mbb_f.u_macro/ce_in
u_ingress.mb,592,u_ingress,u_cb0 u_cb1 u_refetch u_seq,35.8,169.6,u_ingress.mb[580]$_DFFE_PP_/QN,149.5,yes,yes,58.8,255.4,81.9,176.7,M1 M2 M3 M4 M5 M6 M7,,65,0,0,0,290.2,u_ingress.mb[105]$_DFFE_PP_/QN,58.7,u_ingress.mb[566]$_DFFE_PP_/QN,u_refetch.hand_address[30]$_DFFE_PP_/D
u_itx.assembled,108,u_itx,u_itx,10.0,62.1,u_itx.assembled[33]$_DFFE_PP_/QN,149.5,no,no,177.0,197.0,95.2,176.7,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,,,533.3,u_itx.assembled[33]$_DFFE_PP_/QN,u_itx.res[33]$_DFFE_PP_/D
u_itx.dc_store,256,u_itx,u_itx,59.6,87.0,u_itx.dc_store[142]$_DFFE_PP_/QN,149.5,no,no,166.4,197.0,95.2,176.7,M1 M2 M3 M4 M5 M6 M7,,126,0,0,0,,,174.7,u_itx.dc_store[243]$_DFFE_PP_/QN,u_itx.res[140]$_DFFE_PP_/D
u_itx.low_b,64,u_itx,u_itx,36.8,63.7,u_itx.low_b[4]$_DFFE_PP_/QN,149.5,no,no,133.1,173.3,108.7,147.0,M1 M2 M3 M4 M5 M6 M7,,20,0,0,0,,,118.4,u_itx.low_b[37]$_DFFE_PP_/QN,u_itx.transpose1[238]$_DFFE_PP_/D
u_itx.res,144,u_itx,u_rec,91.3,137.2,u_itx.res[22]$_DFFE_PP_/QN,149.5,no,no,177.2,290.9,95.2,176.7,M1 M2 M3 M4 M5 M6 M7,,6,0,0,0,,,263.6,u_itx.res[47]$_DFFE_PP_/QN,u_rec.fifo[767]$_DFFE_PP_/D
u_itx.second,144,u_itx,u_itx,1.6,9.2,u_itx.second[101]$_DFFE_PP_/QN,149.5,no,no,176.7,197.9,95.2,176.7,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,582.5,u_itx.second[84]$_DFFE_PP_/QN,u_itx.res[84]$_DFFE_PP_/D
u_itx.tokens,107,u_itx,u_itx,5.1,71.4,u_itx.tokens[101]$_DFFE_PP_/QN,149.5,no,no,133.1,197.2,88.4,177.0,M1 M2 M3 M4 M5 M6 M7,,230,8,0,0,,,37.0,u_itx.tokens[46]$_DFFE_PP_/QN,u_itx.u_column.s1[15]$_DFFE_PP_/D
u_itx.transpose1,256,u_itx,u_itx,44.9,56.5,u_itx.transpose1[43]$_DFFE_PP_/QN,149.5,no,no,132.9,160.1,88.4,132.2,M1 M2 M3 M4 M5 M6 M7,,147,0,0,0,,,41.5,u_itx.transpose1[97]$_DFFE_PP_/QN,u_itx.u_column.c1[4]$_DFFE_PP_/D
u_itx.transpose2,256,u_itx,u_itx,46.4,63.1,u_itx.transpose2[159]$_DFFE_PP_/QN,149.5,no,no,151.9,197.2,88.4,124.1,M1 M2 M3 M4 M5 M6 M7,,185,12,0,0,,,59.8,u_itx.transpose2[200]$_DFFE_PP_/QN,u_itx.u_row.c3[3]$_DFFE_PP_/D
u_lf.chroma,1536,u_lf,u_lf,10.5,107.2,u_lf.chroma[636]$_DFFE_PP_/QN,149.5,no,no,348.8,416.2,3.9,115.4,M1 M2 M3 M4 M5 M6 M7,,27,0,0,0,,,79.1,u_lf.chroma[259]$_DFFE_PP_/QN,u_lf.u_chroma_0.edge_sum_1[8]$_DFFE_PP_/D
u_lf.chroma_group,192,u_lf,u_lf,14.9,69.7,u_lf.chroma_group[22]$_DFFE_PP_/QN,149.5,no,no,335.7,398.6,2.8,106.2,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,535.5,u_lf.chroma_group[85]$_DFFE_PP_/QN,u_lf.u_bottom[85]$_DFFE_PP_/D
u_lf.chroma_next,192,u_lf,u_lf,3.5,104.1,u_lf.chroma_next[7]$_DFFE_PP_/QN,149.5,no,no,272.5,320.4,104.1,177.0,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,471.4,u_lf.chroma_next[98]$_DFFE_PP_/QN,u_lf.chroma_next[34]$_DFFE_PP_/D
u_lf.chroma_row,64,u_lf,u_lf,143.5,188.3,u_lf.chroma_row[56]$_DFFE_PP_/QN,149.5,yes,yes,283.8,409.5,82.5,176.7,M1 M2 M3 M4 M5 M6 M7,,25,0,0,0,187.3,u_lf.chroma_row[52]$_DFFE_PP_/QN,64.8,u_lf.chroma_row[9]$_DFFE_PP_/QN,u_lf.u_chroma_0.edge_sum_1[8]$_DFFE_PP_/D
u_lf.luma,2560,u_lf,u_lf,5.7,227.2,u_lf.luma[44]$_DFFE_PP_/QN,149.5,yes,yes,238.8,410.5,4.2,174.0,M1 M2 M3 M4 M5 M6 M7,,29,0,0,0,372.5,u_lf.luma[84]$_DFFE_PP_/QN,76.9,u_lf.luma[640]$_DFFE_PP_/QN,u_lf.u_luma_0.edge_sum_1[8]$_DFFE_PP_/D
u_lf.luma_next,128,u_lf,u_lf,4.4,113.4,u_lf.luma_next[8]$_DFFE_PP_/QN,149.5,no,no,273.9,344.4,93.3,175.9,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,520.5,u_lf.luma_next[1]$_DFFE_PP_/QN,u_lf.luma_row[1]$_DFFE_PP_/D
u_lf.luma_pair_low,128,u_lf,u_lf,18.4,58.7,u_lf.luma_pair_low[121]$_DFFE_PP_/QN,149.5,no,no,350.2,398.0,15.3,97.3,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,455.4,u_lf.luma_pair_low[113]$_DFFE_PP_/QN,u_lf.mbbf_wdata[113]$_DFFE_PP_/D
u_lf.luma_row,128,u_lf,u_lf,76.2,193.1,u_lf.luma_row[13]$_DFFE_PP_/QN,149.5,yes,yes,279.2,392.9,62.2,175.4,M1 M2 M3 M4 M5 M6 M7,,29,0,0,0,182.9,u_lf.luma_row[119]$_DFFE_PP_/QN,88.9,u_lf.luma_row[0]$_DFFE_PP_/QN,u_lf.u_luma_0.edge_sum_1[8]$_DFFE_PP_/D
u_lf.mbbf_wdata,256,u_lf,u_ls_cf0 u_ls_cf1 u_ls_cf2 u_ls_cf3 u_ls_yf0 u_ls_yf1 u_ls_yf2 u_ls_yf3 u_mbb_f,206.4,277.8,u_lf.mbbf_wdata[100]$_DFFE_PP_/QN,149.5,yes,yes,167.9,413.0,18.0,157.5,M1 M2 M3 M4 M5 M6 M7,,9,0,0,0,341.2,u_lf.mbbf_wdata[248]$_DFFE_PP_/QN,186.9,u_lf.mbbf_wdata[46]$_DFFE_PP_/QN,u_ls_yf0.u_macro/wd_in[46]
u_lf.u_bottom,256,u_lf,u_ls_cf0 u_ls_cf1 u_ls_cf2 u_ls_cf3,90.7,175.3,u_lf.u_bottom[44]$_DFFE_PP_/QN,149.5,yes,yes,265.5,399.3,2.8,106.2,M1 M2 M3 M4 M5 M6 M7,,4,0,0,0,309.8,u_lf.u_bottom[25]$_DFFE_PP_/QN,248.0,u_lf.u_bottom[25]$_DFFE_PP_/QN,u_ls_cf0.u_macro/wd_in[25]
u_lf.u_chroma_0.line_1,96,u_lf,u_lf,2.0,16.6,u_lf.u_chroma_0.line_1[71]$_DFFE_PP_/QN,149.5,no,no,359.8,410.9,43.1,115.4,M1 M2 M3 M4 M5,,2,0,0,0,,,622.4,u_lf.u_chroma_0.line_1[48]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_1[48]$_DFFE_PP_/D
u_lf.u_chroma_0.line_2,96,u_lf,u_lf,2.7,29.6,u_lf.u_chroma_0.line_2[45]$_DFFE_PP_/QN,149.5,no,no,363.5,412.3,43.1,112.2,M1 M2 M3 M4 M5,,1,0,0,0,,,616.2,u_lf.u_chroma_0.line_2[45]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_3[45]$_DFFE_PP_/D
u_lf.u_chroma_0.line_3,96,u_lf,u_lf,6.5,18.1,u_lf.u_chroma_0.line_3[48]$_DFFE_PP_/QN,149.5,no,no,363.7,412.3,43.3,110.6,M1 M2 M3 M4 M5,,7,0,0,0,,,153.8,u_lf.u_chroma_0.line_3[16]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_4[16]$_DFFE_PP_/D
u_lf.u_chroma_0.line_4,96,u_lf,u_lf,21.5,71.7,u_lf.u_chroma_0.line_4[12]$_DFFE_PP_/QN,149.5,no,no,347.5,413.0,6.9,109.8,M1 M2 M3 M4 M5 M6 M7,,23,0,0,0,,,68.0,u_lf.u_chroma_0.line_4[73]$_DFFE_PP_/QN,u_lf.u_chroma_4.edge_sum_1[8]$_DFFE_PP_/D
u_lf.u_chroma_4.line_1,64,u_lf,u_lf,2.2,14.3,u_lf.u_chroma_4.line_1[3]$_DFFE_PP_/QN,149.5,no,no,392.1,414.3,52.5,106.8,M1 M2 M3 M4 M5,,1,0,0,0,,,631.2,u_lf.u_chroma_4.line_1[41]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_2[41]$_DFFE_PP_/D
u_lf.u_chroma_4.line_2,64,u_lf,u_lf,2.7,30.3,u_lf.u_chroma_4.line_2[11]$_DFFE_PP_/QN,149.5,no,no,393.1,414.6,51.2,106.0,M1 M2 M3 M4 M5,,1,0,0,0,,,607.1,u_lf.u_chroma_4.line_2[7]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_3[7]$_DFFE_PP_/D
u_lf.u_chroma_4.line_3,64,u_lf,u_lf,8.3,30.2,u_lf.u_chroma_4.line_3[4]$_DFFE_PP_/QN,149.5,no,no,393.5,414.8,27.1,103.8,M1 M2 M3 M4 M5,,6,0,0,0,,,171.6,u_lf.u_chroma_4.line_3[32]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_4[34]$_DFFE_PP_/D
u_lf.u_chroma_4.line_4,64,u_lf,u_lf,24.7,72.4,u_lf.u_chroma_4.line_4[36]$_DFFE_PP_/QN,149.5,no,no,373.5,415.2,21.2,97.1,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,,,470.7,u_lf.u_chroma_4.line_4[28]$_DFFE_PP_/QN,u_lf.chroma[1436]$_DFFE_PP_/D
u_lf.u_luma_0.line_1,160,u_lf,u_lf,1.5,9.2,u_lf.u_luma_0.line_1[24]$_DFFE_PP_/QN,149.5,no,no,320.0,393.9,37.1,175.1,M1 M2 M3 M4 M5,,2,0,0,0,,,612.6,u_lf.u_luma_0.line_1[144]$_DFFE_PP_/QN,u_lf.u_luma_0.line_1[144]$_DFFE_PP_/D
u_lf.u_luma_0.line_2,160,u_lf,u_lf,1.6,23.8,u_lf.u_luma_0.line_2[64]$_DFFE_PP_/QN,149.5,no,no,322.3,394.1,35.5,175.9,M1 M2 M3 M4 M5,,1,0,0,0,,,620.3,u_lf.u_luma_0.line_2[85]$_DFFE_PP_/QN,u_lf.u_luma_0.line_3[85]$_DFFE_PP_/D
u_lf.u_luma_0.line_3,160,u_lf,u_lf,2.7,31.2,u_lf.u_luma_0.line_3[75]$_DFFE_PP_/QN,149.5,no,no,322.5,395.3,34.2,176.4,M1 M2 M3 M4 M5,,7,0,0,0,,,159.3,u_lf.u_luma_0.line_3[8]$_DFFE_PP_/QN,u_lf.u_luma_0.line_4[8]$_DFFE_PP_/D
u_lf.u_luma_0.line_4,160,u_lf,u_lf,17.0,65.7,u_lf.u_luma_0.line_4[88]$_DFFE_PP_/QN,149.5,no,no,323.9,407.8,4.7,177.0,M1 M2 M3 M4 M5 M6 M7,,22,0,0,0,,,97.6,u_lf.u_luma_0.line_4[81]$_DFFE_PP_/QN,u_lf.u_luma_4.interior_ok_1$_DFFE_PP_/D
u_lf.u_luma_12.line_1,128,u_lf,u_lf,1.6,11.9,u_lf.u_luma_12.line_1[76]$_DFFE_PP_/QN,149.5,no,no,336.4,410.3,84.9,173.5,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,618.9,u_lf.u_luma_12.line_1[73]$_DFFE_PP_/QN,u_lf.u_luma_12.line_2[73]$_DFFE_PP_/D
u_lf.u_luma_12.line_2,128,u_lf,u_lf,1.8,14.4,u_lf.u_luma_12.line_2[77]$_DFFE_PP_/QN,149.5,no,no,336.1,407.6,88.2,173.2,M1 M2 M3 M4 M5,,1,0,0,0,,,629.6,u_lf.u_luma_12.line_2[77]$_DFFE_PP_/QN,u_lf.u_luma_12.line_3[77]$_DFFE_PP_/D
u_lf.u_luma_12.line_3,128,u_lf,u_lf,2.0,33.9,u_lf.u_luma_12.line_3[94]$_DFFE_PP_/QN,149.5,no,no,333.6,406.3,90.3,172.9,M1 M2 M3 M4 M5,,5,0,0,0,,,176.2,u_lf.u_luma_12.line_3[88]$_DFFE_PP_/QN,u_lf.u_luma_12.line_4[88]$_DFFE_PP_/D
u_lf.u_luma_12.line_4,128,u_lf,u_lf,5.6,56.2,u_lf.u_luma_12.line_4[4]$_DFFE_PP_/QN,149.5,no,no,328.8,406.9,94.1,172.1,M1 M2 M3 M4 M5 M6 M7,,4,0,0,0,,,528.8,u_lf.u_luma_12.line_4[4]$_DFFE_PP_/QN,u_lf.luma[2436]$_DFFE_PP_/D
u_lf.u_luma_4.line_1,128,u_lf,u_lf,2.0,14.0,u_lf.u_luma_4.line_1[67]$_DFFE_PP_/QN,149.5,no,no,326.2,408.7,68.4,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,621.0,u_lf.u_luma_4.line_1[27]$_DFFE_PP_/QN,u_lf.u_luma_4.line_2[27]$_DFFE_PP_/D
u_lf.u_luma_4.line_2,128,u_lf,u_lf,1.7,14.1,u_lf.u_luma_4.line_2[64]$_DFFE_PP_/QN,149.5,no,no,328.4,409.5,68.7,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,646.0,u_lf.u_luma_4.line_2[23]$_DFFE_PP_/QN,u_lf.u_luma_4.line_3[23]$_DFFE_PP_/D
u_lf.u_luma_4.line_3,128,u_lf,u_lf,3.1,27.1,u_lf.u_luma_4.line_3[72]$_DFFE_PP_/QN,149.5,no,no,329.1,411.9,70.1,177.0,M1 M2 M3 M4 M5,,5,0,0,0,,,165.6,u_lf.u_luma_4.line_3[32]$_DFFE_PP_/QN,u_lf.u_luma_4.line_4[32]$_DFFE_PP_/D
u_lf.u_luma_4.line_4,128,u_lf,u_lf,11.0,54.3,u_lf.u_luma_4.line_4[79]$_DFFE_PP_/QN,149.5,no,no,325.1,411.9,70.3,176.7,M1 M2 M3 M4 M5 M6,,19,0,0,0,,,99.7,u_lf.u_luma_4.line_4[49]$_DFFE_PP_/QN,u_lf.u_luma_8.edge_sum_1[7]$_DFFE_PP_/D
u_lf.u_luma_8.line_1,128,u_lf,u_lf,2.3,21.8,u_lf.u_luma_8.line_1[21]$_DFFE_PP_/QN,149.5,no,no,336.2,412.2,81.1,175.6,M1 M2 M3 M4 M5,,1,0,0,0,,,627.2,u_lf.u_luma_8.line_1[57]$_DFFE_PP_/QN,u_lf.u_luma_8.line_2[57]$_DFFE_PP_/D
u_lf.u_luma_8.line_2,128,u_lf,u_lf,2.6,27.1,u_lf.u_luma_8.line_2[101]$_DFFE_PP_/QN,149.5,no,no,339.1,412.2,82.8,174.3,M1 M2 M3 M4 M5,,1,0,0,0,,,616.0,u_lf.u_luma_8.line_2[101]$_DFFE_PP_/QN,u_lf.u_luma_8.line_3[101]$_DFFE_PP_/D
u_lf.u_luma_8.line_3,128,u_lf,u_lf,4.0,28.5,u_lf.u_luma_8.line_3[60]$_DFFE_PP_/QN,149.5,no,no,338.0,411.4,83.3,173.7,M1 M2 M3 M4 M5 M6 M7,,5,0,0,0,,,155.2,u_lf.u_luma_8.line_3[64]$_DFFE_PP_/QN,u_lf.u_luma_8.line_4[64]$_DFFE_PP_/D
u_lf.u_luma_8.line_4,128,u_lf,u_lf,13.0,77.7,u_lf.u_luma_8.line_4[111]$_DFFE_PP_/QN,149.5,no,no,327.7,411.5,83.8,173.5,M1 M2 M3 M4 M5 M6,,28,0,0,0,,,102.3,u_lf.u_luma_8.line_4[81]$_DFFE_PP_/QN,u_lf.u_luma_12.interior_ok_1$_DFFE_PP_/D
u_ls_cf0.u_macro/rd_out,128,u_ls_cf0,u_lf,112.2,162.0,u_ls_cf0.u_macro/rd_out[116],149.5,yes,yes,265.5,398.1,2.2,54.9,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,158.5,u_ls_cf0.u_macro/rd_out[33],271.1,u_ls_cf0.u_macro/rd_out[33],u_lf.chroma[33]$_DFFE_PP_/D
u_ls_cf1.u_macro/rd_out,128,u_ls_cf1,u_lf,96.6,135.2,u_ls_cf1.u_macro/rd_out[116],149.5,no,no,280.8,397.2,2.2,41.4,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,233.8,u_ls_cf1.u_macro/rd_out[46],u_lf.chroma[174]$_DFFE_PP_/D
u_ls_cf2.u_macro/rd_out,128,u_ls_cf2,u_lf,60.9,90.4,u_ls_cf2.u_macro/rd_out[2],149.5,no,no,314.4,396.8,2.2,45.2,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,239.6,u_ls_cf2.u_macro/rd_out[14],u_lf.chroma[270]$_DFFE_PP_/D
u_ls_cf3.u_macro/rd_out,128,u_ls_cf3,u_lf,59.0,79.8,u_ls_cf3.u_macro/rd_out[5],149.5,no,no,329.6,391.1,2.2,57.1,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,313.6,u_ls_cf3.u_macro/rd_out[0],u_lf.chroma[384]$_DFFE_PP_/D
u_ls_ci.u_macro/rd_out,128,u_ls_ci,u_rec,185.0,224.9,u_ls_ci.u_macro/rd_out[60],149.5,yes,yes,134.4,287.3,2.2,102.7,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,151.5,u_ls_ci.u_macro/rd_out[107],420.2,u_ls_ci.u_macro/rd_out[107],u_rec.u_intra.above_v[43]$_DFFE_PP_/D
u_ls_yf0.u_macro/rd_out,128,u_ls_yf0,u_lf,206.5,247.3,u_ls_yf0.u_macro/rd_out[127],149.5,yes,yes,167.9,391.4,2.2,93.0,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,271.7,u_ls_yf0.u_macro/rd_out[121],232.8,u_ls_yf0.u_macro/rd_out[121],u_lf.luma[121]$_DFFE_PP_/D
u_ls_yf1.u_macro/rd_out,128,u_ls_yf1,u_lf,188.3,242.2,u_ls_yf1.u_macro/rd_out[127],149.5,yes,yes,183.2,395.0,2.2,95.4,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,246.1,u_ls_yf1.u_macro/rd_out[106],265.5,u_ls_yf1.u_macro/rd_out[78],u_lf.luma[206]$_DFFE_PP_/D
u_ls_yf2.u_macro/rd_out,128,u_ls_yf2,u_lf,159.1,206.9,u_ls_yf2.u_macro/rd_out[119],149.5,yes,yes,216.7,393.3,2.2,95.4,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,203.6,u_ls_yf2.u_macro/rd_out[109],232.2,u_ls_yf2.u_macro/rd_out[101],u_lf.luma[357]$_DFFE_PP_/D
u_ls_yf3.u_macro/rd_out,128,u_ls_yf3,u_lf,142.9,188.9,u_ls_yf3.u_macro/rd_out[97],149.5,yes,yes,232.0,395.4,2.2,96.0,M1 M2 M3 M4 M5 M6 M7,,7,0,0,0,231.8,u_ls_yf3.u_macro/rd_out[73],246.3,u_ls_yf3.u_macro/rd_out[73],u_lf.luma[457]$_DFFE_PP_/D
u_ls_yi.u_macro/rd_out,128,u_ls_yi,u_rec,218.9,249.9,u_ls_yi.u_macro/rd_out[2],149.5,yes,yes,119.1,285.2,2.2,112.2,M1 M2 M3 M4 M5 M6 M7,,5,0,0,0,217.2,u_ls_yi.u_macro/rd_out[31],410.9,u_ls_yi.u_macro/rd_out[31],u_rec.u_intra.above[31]$_DFFE_PP_/D
u_mbb_f.u_macro/rd_out,256,u_mbb_f,u_egress,61.8,90.6,u_mbb_f.u_macro/rd_out[3],149.5,no,no,413.0,433.9,96.5,177.0,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,298.3,u_mbb_f.u_macro/rd_out[9],u_egress.out_data_q[9]$_DFFE_PP_/D
u_mbb_r.u_macro/rd_out,256,u_mbb_r,u_lf,106.0,227.8,u_mbb_r.u_macro/rd_out[8],149.5,yes,yes,200.0,344.4,93.3,177.0,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,111.0,u_mbb_r.u_macro/rd_out[154],303.9,u_mbb_r.u_macro/rd_out[6],u_lf.luma_row[6]$_DFFE_PP_/D
u_mc.collect[0],128,u_mc,u_mc,9.3,19.0,u_mc.collect[0][86]$_DFFE_PP_/QN,149.5,no,no,295.7,315.9,112.5,155.7,M1 M2 M3 M4 M5,,2,0,0,0,,,500.8,u_mc.collect[0][9]$_DFFE_PP_/QN,u_mc.pred[9]$_DFFE_PP_/D
u_mc.collect[1],128,u_mc,u_mc,6.6,23.4,u_mc.collect[1][64]$_DFFE_PP_/QN,149.5,no,no,295.6,320.2,122.4,155.7,M1 M2 M3 M4 M5 M6,,2,0,0,0,,,513.0,u_mc.collect[1][3]$_DFFE_PP_/QN,u_mc.pred[35]$_DFFE_PP_/D
u_mc.collect[2],128,u_mc,u_mc,4.9,17.8,u_mc.collect[2][61]$_DFFE_PP_/QN,149.5,no,no,298.0,310.1,96.3,148.4,M1 M2 M3 M4 M5 M6,,2,0,0,0,,,502.9,u_mc.collect[2][17]$_DFFE_PP_/QN,u_mc.pred[81]$_DFFE_PP_/D
u_mc.collect[3],128,u_mc,u_mc,6.3,17.7,u_mc.collect[3][78]$_DFFE_PP_/QN,149.5,no,no,301.2,319.6,104.9,124.9,M1 M2 M3 M4 M5,,2,0,0,0,,,510.7,u_mc.collect[3][18]$_DFFE_PP_/QN,u_mc.pred[114]$_DFFE_PP_/D
u_mc.in_bytes,72,u_mc,u_mc,41.7,52.0,u_mc.in_bytes[1]$_DFFE_PP_/QN,149.5,no,no,12.6,59.9,49.8,92.2,M1 M2 M3 M4 M5 M6 M7,,276,0,0,0,,,59.1,u_mc.in_bytes[11]$_DFFE_PP_/QN,u_mc.g_horizontal[0].u_filter.right_q[13]$_DFFE_PP_/D
u_mc.pred,128,u_mc,u_rec,29.2,56.8,u_mc.pred[71]$_DFFE_PP_/QN,149.5,no,no,279.3,316.1,101.1,152.7,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,359.5,u_mc.pred[65]$_DFFE_PP_/QN,u_rec.s2_pred[65]$_DFFE_PP_/D
u_mc.row_bytes,136,u_mc,u_mc,29.7,82.6,u_mc.row_bytes[112]$_DFFE_PP_/QN,149.5,no,no,30.6,47.5,50.1,129.5,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,359.5,u_mc.row_bytes[46]$_DFFE_PP_/QN,u_mc.row_bytes[14]$_DFFE_PP_/D
u_port_ent.data_q,128,u_port_ent,u_ingress,126.0,160.6,u_port_ent.data_q[50]$_DFF_P_/QN,149.5,yes,yes,6.1,132.4,103.3,177.0,M1 M2 M3 M4 M5 M6 M7,,42,0,0,0,381.7,u_port_ent.data_q[52]$_DFF_P_/QN,99.6,u_port_ent.data_q[109]$_DFF_P_/QN,u_ingress.busy$_DFF_P_/D
u_port_ent.entry0_q,128,u_port_ent,u_ingress,78.9,97.5,u_port_ent.entry0_q[66]$_DFF_P_/QN,149.5,no,no,79.3,132.4,104.4,177.0,M1 M2 M3 M4 M5 M6 M7,,41,0,0,0,,,209.0,u_port_ent.entry0_q[124]$_DFF_P_/QN,u_port_ent.ready_q$_DFF_P_/D
u_port_ent.entry1_q,128,u_port_ent,u_ingress,79.0,97.4,u_port_ent.entry1_q[93]$_DFF_P_/QN,149.5,no,no,79.2,132.4,104.4,177.0,M1 M2 M3 M4 M5 M6 M7,,41,0,0,0,,,203.8,u_port_ent.entry1_q[124]$_DFF_P_/QN,u_port_ent.ready_q$_DFF_P_/D
u_port_r.data_q,259,u_port_r,u_refetch,17.5,55.5,u_port_r.data_q[0]$_DFF_P_/QN,149.5,no,no,2.4,60.6,62.8,127.8,M1 M2 M3 M4 M5 M6,,11,0,0,0,,,349.4,u_port_r.data_q[10]$_DFF_P_/QN,u_refetch.u_align.coarse_q[20][7]$_DFFE_PP_/D
u_port_r.entry0_q,259,u_port_r,u_refetch,12.0,50.4,u_port_r.entry0_q[0]$_DFF_P_/QN,149.5,no,no,6.5,60.6,63.0,127.8,M1 M2 M3 M4 M5 M6,,9,0,0,0,,,343.8,u_port_r.entry0_q[10]$_DFF_P_/QN,u_refetch.u_align.coarse_q[20][7]$_DFFE_PP_/D
u_port_r.entry1_q,259,u_port_r,u_refetch,11.9,50.5,u_port_r.entry1_q[0]$_DFF_P_/QN,149.5,no,no,6.4,60.6,62.8,127.8,M1 M2 M3 M4 M5 M6,,9,0,0,0,,,348.8,u_port_r.entry1_q[10]$_DFF_P_/QN,u_refetch.u_align.coarse_q[20][7]$_DFFE_PP_/D
u_rec.fifo,864,u_rec,u_rec,11.5,104.5,u_rec.fifo[81]$_DFFE_PP_/QN,149.5,no,no,201.6,291.1,105.4,170.8,M1 M2 M3 M4 M5 M6 M7,,6,0,0,0,,,135.3,u_rec.fifo[36]$_DFFE_PP_/QN,u_rec.recon[37]$_DFFE_PP_/D
u_rec.last_rows,64,u_rec,u_ls_yi u_mbb_r,110.8,146.8,u_rec.last_rows[32]$_DFFE_PP_/QN,149.5,no,no,119.1,248.9,69.0,157.5,M1 M2 M3 M4 M5 M6 M7,,5,0,0,0,,,252.5,u_rec.last_rows[34]$_DFFE_PP_/QN,u_ls_yi.u_macro/wd_in[98]
u_rec.left_u_px,64,u_rec,u_rec,38.4,59.4,u_rec.left_u_px[40]$_DFFE_PP_/QN,149.5,no,no,250.7,300.1,96.0,141.3,M1 M2 M3 M4 M5 M6,,44,0,0,0,,,126.0,u_rec.left_u_px[41]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[6]$_DFFE_PP_/D
u_rec.left_v_px,64,u_rec,u_rec,39.9,60.7,u_rec.left_v_px[32]$_DFFE_PP_/QN,149.5,no,no,255.5,300.1,96.0,141.3,M1 M2 M3 M4 M5 M6 M7,,44,0,0,0,,,125.7,u_rec.left_v_px[8]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[3]$_DFFE_PP_/D
u_rec.left_y_px,128,u_rec,u_rec,38.0,62.8,u_rec.left_y_px[64]$_DFFE_PP_/QN,149.5,no,no,249.8,300.1,96.0,141.3,M1 M2 M3 M4 M5 M6,,32,0,0,0,,,119.6,u_rec.left_y_px[90]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[3]$_DFFE_PP_/D
u_rec.recon,128,u_rec,u_ls_ci u_mbb_r,87.0,192.0,u_rec.recon[122]$_DFFE_PP_/QN,149.5,yes,yes,134.4,300.1,69.0,161.9,M1 M2 M3 M4 M5 M6 M7,,23,0,0,0,357.9,u_rec.recon[122]$_DFFE_PP_/QN,132.0,u_rec.recon[59]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[6]$_DFFE_PP_/D
u_rec.row_blocks,384,u_rec,u_ls_ci u_ls_yi u_mbb_r,54.4,201.6,u_rec.row_blocks[105]$_DFFE_PP_/QN,149.5,yes,yes,119.1,254.1,41.4,161.9,M1 M2 M3 M4 M5 M6 M7,,9,0,0,0,303.0,u_rec.row_blocks[117]$_DFFE_PP_/QN,193.0,u_rec.row_blocks[117]$_DFFE_PP_/QN,u_ls_yi.u_macro/wd_in[21]
u_rec.s2_pred,128,u_rec,u_rec,29.1,64.5,u_rec.s2_pred[119]$_DFFE_PP_/QN,149.5,no,no,246.8,301.8,120.8,160.5,M1 M2 M3 M4 M5 M6 M7,,6,0,0,0,,,206.3,u_rec.s2_pred[1]$_DFFE_PP_/QN,u_rec.recon[3]$_DFFE_PP_/D
u_rec.u_bottom,64,u_rec,u_ls_ci,120.9,175.5,u_rec.u_bottom[32]$_DFFE_PP_/QN,149.5,yes,yes,134.4,241.1,41.4,120.3,M1 M2 M3 M4 M5 M6 M7,,6,0,0,0,298.2,u_rec.u_bottom[0]$_DFFE_PP_/QN,237.3,u_rec.u_bottom[0]$_DFFE_PP_/QN,u_ls_ci.u_macro/wd_in[0]
u_rec.u_intra.above,128,u_rec,u_rec,38.1,69.5,u_rec.u_intra.above[120]$_DFFE_PP_/QN,149.5,no,no,244.8,300.5,90.6,141.3,M1 M2 M3 M4 M5 M6 M7,,33,0,0,0,,,122.8,u_rec.u_intra.above[8]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[3]$_DFFE_PP_/D
u_rec.u_intra.above_u,64,u_rec,u_rec,64.7,98.0,u_rec.u_intra.above_u[1]$_DFFE_PP_/QN,149.5,no,no,222.7,298.5,90.0,131.6,M1 M2 M3 M4 M5 M6 M7,,45,0,0,0,,,85.3,u_rec.u_intra.above_u[40]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[6]$_DFFE_PP_/D
u_rec.u_intra.above_v,64,u_rec,u_rec,68.0,99.8,u_rec.u_intra.above_v[33]$_DFFE_PP_/QN,149.5,no,no,222.0,298.5,90.3,131.6,M1 M2 M3 M4 M5 M6 M7,,45,0,0,0,,,87.3,u_rec.u_intra.above_v[32]$_DFFE_PP_/QN,u_rec.u_intra.part_low[7]$_DFFE_PP_/D
u_rec.u_intra.edge_above,64,u_rec,u_rec,48.5,60.7,u_rec.u_intra.edge_above[27]$_DFFE_PP_/QN,149.5,no,no,279.3,300.9,101.7,152.7,M1 M2 M3 M4 M5 M6 M7,,65,0,0,0,,,60.0,u_rec.u_intra.edge_above[8]$_DFFE_PP_/QN,u_rec.s2_pred[38]$_DFFE_PP_/D
u_refetch.u_align.out_data,168,u_refetch,u_rw_c0 u_rw_c1 u_rw_y0 u_rw_y1,104.3,129.4,u_refetch.u_align.out_data[2]$_DFF_P_/QN,149.5,no,no,27.3,63.5,21.7,157.5,M1 M2 M3 M4 M5 M6 M7,,14,0,0,0,,,205.5,u_refetch.u_align.out_data[59]$_DFF_P_/QN,u_rw_c1.u_macro/wd_in[59]
u_rw_c0.u_macro/rd_out,256,u_rw_c0,u_mc,78.0,134.6,u_rw_c0.u_macro/rd_out[9],149.5,no,no,30.6,47.1,50.1,177.0,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,179.1,u_rw_c0.u_macro/rd_out[51],u_mc.row_bytes[19]$_DFFE_PP_/D
u_rw_c1.u_macro/rd_out,256,u_rw_c1,u_mc,93.9,148.0,u_rw_c1.u_macro/rd_out[91],149.5,no,no,30.6,63.5,50.1,177.0,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,165.5,u_rw_c1.u_macro/rd_out[51],u_mc.row_bytes[19]$_DFFE_PP_/D
u_rw_y0.u_macro/rd_out,256,u_rw_y0,u_mc,59.5,131.3,u_rw_y0.u_macro/rd_out[149],149.5,no,no,30.6,47.1,2.2,129.5,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,224.7,u_rw_y0.u_macro/rd_out[142],u_mc.row_bytes[110]$_DFFE_PP_/D
u_rw_y1.u_macro/rd_out,256,u_rw_y1,u_mc,79.2,144.1,u_rw_y1.u_macro/rd_out[145],149.5,no,no,30.6,63.5,2.2,129.5,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,225.5,u_rw_y1.u_macro/rd_out[153],u_mc.row_bytes[121]$_DFFE_PP_/D
u_seq.count_q,160,u_seq,u_ahb,19.8,34.5,u_seq.count_q[65]$_DFF_P_/QN,149.5,no,no,244.2,273.4,160.8,176.7,M1 M2 M3 M4 M5,,4,0,0,0,,,77.5,u_seq.count_q[128]$_DFF_P_/QN,u_seq.count_q[159]$_DFF_P_/D
u_seq.s1_mb,570,u_seq,u_cb0 u_cb1 u_itx u_ls_ci u_mbb_r u_mc u_rec u_refetch,38.4,238.8,u_seq.s1_mb[402]$_DFF_P_/QN,149.5,yes,yes,59.8,316.1,78.2,176.4,M1 M2 M3 M4 M5 M6 M7,,310,4,0,0,250.9,u_seq.s1_mb[592]$_DFF_P_/QN,47.4,u_seq.s1_mb[570]$_DFF_P_/QN,u_rec.u_intra.dc_value[3]$_DFFE_PP_/D
