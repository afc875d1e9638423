bus,bits,from,to,span_um,max_span_um,longest_bit,third_um,held,planned,x_from_um,x_to_um,y_from_um,y_to_um,layers,stations,repeaters,cut_bits,unloaded_bits,untimed_bits,wire_ps,wire_bit,worst_slack_ps,worst_path_from,worst_path_to
axi_rdata,256,port,u_port_r,9.3,21.2,axi_rdata[50],149.5,no,no,0.0,7.4,68.7,126.2,M1 M2 M3 M4 M5 M6 M7,,6,0,0,0,,,162.3,axi_rdata[107],u_port_r.data_q[110]$_DFF_P_/D
ent_data,128,port,u_port_ent,36.2,68.9,ent_data[126],149.5,no,no,0.0,67.8,92.0,127.3,M1 M2 M3 M4 M5 M6 M7,,6,0,0,0,,,288.0,ent_data[120],u_port_ent.data_q[120]$_DFF_P_/D
u_cb0.u_macro/rd_out,64,u_cb0,u_itx,57.5,70.4,u_cb0.u_macro/rd_out[0],149.5,no,yes,138.6,177.9,124.1,177.0,M1 M2 M3 M4 M5 M6 M7,,25,0,8,0,93.1,u_cb0.u_macro/rd_out[7],48.2,u_cb0.u_macro/rd_out[2],u_itx.low_b[11]$_DFFE_PP_/D
u_cb1.u_macro/rd_out,64,u_cb1,u_itx,43.0,68.5,u_cb1.u_macro/rd_out[16],149.5,no,yes,138.6,177.9,124.1,177.0,M1 M2 M3 M4 M5 M6 M7,,25,0,8,0,91.9,u_cb1.u_macro/rd_out[7],28.4,u_cb1.u_macro/rd_out[2],u_itx.high_b[10]$_DFFE_PP_/D
u_dq.factors,216,u_dq,u_itx,18.6,29.9,u_dq.factors[100]$_DFFE_PP_/QN,149.5,no,no,132.9,156.7,133.5,153.2,M1 M2 M3 M4 M5 M6,,2,0,0,0,,,468.4,u_dq.factors[121]$_DFFE_PP_/QN,u_itx.first_factor_a[4]$_DFFE_PP_/D
u_egress.out_data_q,256,u_egress,port,30.2,43.9,u_egress.out_data_q[60]$_DFFE_PP_/QN,149.5,no,no,416.3,448.4,94.1,128.3,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,259.0,u_egress.out_data_q[217]$_DFFE_PP_/QN,pix_data[217]
u_ingress.coef_data,112,u_ingress,u_cb0 u_cb1,48.2,78.0,u_ingress.coef_data[2]$_DFFE_PP_/QN,149.5,no,no,99.3,156.4,127.8,177.0,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,500.1,u_ingress.coef_data[2]$_DFFE_PP_/QN,u_cb0.u_macro/wd_in[2]
u_ingress.frame,512,u_ingress,u_ahb u_dq u_egress u_lf u_mbb_f u_rec u_refetch u_seq,73.9,321.7,u_ingress.frame[536]$_DFFE_PP_/QN,149.5,yes,yes,67.9,432.1,91.7,177.0,M1 M2 M3 M4 M5 M6 M7,,43,0,0,0,355.4,u_ingress.frame[564]$_DFFE_PP_/QN,81.2,u_ingress.frame[540]$_DFFE_PP_/QN,u_mbb_f.u_macro/ce_in
u_ingress.mb,592,u_ingress,u_cb0 u_cb1 u_refetch u_seq,28.5,157.1,u_ingress.mb[581]$_DFFE_PP_/QN,149.5,yes,yes,59.4,252.4,81.4,176.4,M1 M2 M3 M4 M5 M6 M7,,64,0,0,0,238.1,u_ingress.mb[568]$_DFFE_PP_/QN,69.3,u_ingress.mb[565]$_DFFE_PP_/QN,u_refetch.hand_address[27]$_DFFE_PP_/D
u_itx.assembled,108,u_itx,u_itx,8.6,37.1,u_itx.assembled[78]$_DFFE_PP_/QN,149.5,no,no,176.4,197.6,106.2,176.4,M1 M2 M3 M4 M5 M6,,2,0,0,0,,,639.2,u_itx.assembled[78]$_DFFE_PP_/QN,u_itx.res[78]$_DFFE_PP_/D
u_itx.dc_store,256,u_itx,u_itx,53.2,70.2,u_itx.dc_store[206]$_DFFE_PP_/QN,149.5,no,no,168.5,197.6,106.2,176.4,M1 M2 M3 M4 M5 M6,,45,0,0,0,,,155.6,u_itx.dc_store[211]$_DFFE_PP_/QN,u_itx.res[28]$_DFFE_PP_/D
u_itx.low_b,64,u_itx,u_itx,41.2,74.4,u_itx.low_b[8]$_DFFE_PP_/QN,149.5,no,no,133.1,178.4,106.8,160.0,M1 M2 M3 M4 M5 M6 M7,,22,0,0,0,,,207.3,u_itx.low_b[37]$_DFFE_PP_/QN,u_itx.transpose1[47]$_DFFE_PP_/D
u_itx.res,144,u_itx,u_rec,97.1,144.2,u_itx.res[73]$_DFFE_PP_/QN,149.5,no,no,176.9,291.8,106.2,176.4,M1 M2 M3 M4 M5 M6 M7,,6,0,0,0,,,459.7,u_itx.res[74]$_DFFE_PP_/QN,u_rec.fifo[74]$_DFFE_PP_/D
u_itx.second,144,u_itx,u_itx,1.5,6.8,u_itx.second[48]$_DFFE_PP_/QN,149.5,no,no,176.7,197.8,106.2,176.4,M1 M2 M3 M4 M5,,1,0,0,0,,,701.9,u_itx.second[72]$_DFFE_PP_/QN,u_itx.res[72]$_DFFE_PP_/D
u_itx.tokens,107,u_itx,u_itx,3.4,64.1,u_itx.tokens[106]$_DFFE_PP_/QN,149.5,no,no,132.3,199.1,88.4,176.5,M1 M2 M3 M4 M5 M6 M7,,259,8,0,0,,,47.0,u_itx.tokens[45]$_DFFE_PP_/QN,u_itx.u_column.c3[7]$_DFFE_PP_/D
u_itx.transpose1,256,u_itx,u_itx,42.4,63.6,u_itx.transpose1[52]$_DFFE_PP_/QN,149.5,no,no,132.9,160.9,88.4,132.7,M1 M2 M3 M4 M5 M6 M7,,190,0,0,0,,,41.7,u_itx.transpose1[48]$_DFFE_PP_/QN,u_itx.u_column.c3[7]$_DFFE_PP_/D
u_itx.transpose2,256,u_itx,u_itx,43.7,61.3,u_itx.transpose2[208]$_DFFE_PP_/QN,149.5,no,no,152.2,197.0,88.4,120.6,M1 M2 M3 M4 M5 M6 M7,,239,8,0,0,,,56.7,u_itx.transpose2[240]$_DFFE_PP_/QN,u_itx.u_row.s3[14]$_DFFE_PP_/D
u_lf.chroma,1536,u_lf,u_lf,11.0,104.6,u_lf.chroma[572]$_DFFE_PP_/QN,149.5,no,no,349.1,416.2,3.1,94.1,M1 M2 M3 M4 M5 M6 M7,,35,0,0,0,,,61.7,u_lf.chroma[561]$_DFFE_PP_/QN,u_lf.u_chroma_0.edge_sum_1[8]$_DFFE_PP_/D
u_lf.chroma_group,192,u_lf,u_lf,12.8,48.3,u_lf.chroma_group[191]$_DFFE_PP_/QN,149.5,no,no,349.5,394.5,6.1,93.3,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,593.0,u_lf.chroma_group[113]$_DFFE_PP_/QN,u_lf.mbbf_wdata[113]$_DFFE_PP_/D
u_lf.chroma_next,192,u_lf,u_lf,3.0,154.8,u_lf.chroma_next[8]$_DFFE_PP_/QN,149.5,yes,yes,268.6,355.6,96.5,177.0,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,163.8,u_lf.chroma_next[12]$_DFFE_PP_/QN,525.2,u_lf.chroma_next[12]$_DFFE_PP_/QN,u_lf.chroma_row[12]$_DFFE_PP_/D
u_lf.chroma_row,64,u_lf,u_lf,155.8,214.2,u_lf.chroma_row[55]$_DFFE_PP_/QN,149.5,yes,yes,277.6,410.3,70.3,176.4,M1 M2 M3 M4 M5 M6 M7,,35,0,0,0,270.3,u_lf.chroma_row[63]$_DFFE_PP_/QN,57.1,u_lf.chroma_row[9]$_DFFE_PP_/QN,u_lf.u_chroma_0.edge_sum_1[8]$_DFFE_PP_/D
u_lf.luma,2560,u_lf,u_lf,6.6,238.0,u_lf.luma[111]$_DFFE_PP_/QN,149.5,yes,yes,224.5,412.6,5.8,175.6,M1 M2 M3 M4 M5 M6 M7,,27,0,0,0,424.8,u_lf.luma[71]$_DFFE_PP_/QN,70.3,u_lf.luma[256]$_DFFE_PP_/QN,u_lf.u_luma_0.edge_sum_1[7]$_DFFE_PP_/D
u_lf.luma_next,128,u_lf,u_lf,4.3,129.2,u_lf.luma_next[0]$_DFFE_PP_/QN,149.5,no,no,268.0,329.5,99.2,177.0,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,571.4,u_lf.luma_next[0]$_DFFE_PP_/QN,u_lf.luma_row[0]$_DFFE_PP_/D
u_lf.luma_pair_low,128,u_lf,u_lf,22.2,69.9,u_lf.luma_pair_low[43]$_DFFE_PP_/QN,149.5,no,no,352.7,393.4,11.5,93.3,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,516.4,u_lf.luma_pair_low[123]$_DFFE_PP_/QN,u_lf.mbbf_wdata[123]$_DFFE_PP_/D
u_lf.luma_row,128,u_lf,u_lf,66.3,121.8,u_lf.luma_row[2]$_DFFE_PP_/QN,149.5,no,no,267.0,399.4,99.2,177.0,M1 M2 M3 M4 M5 M6 M7,,23,0,0,0,,,67.9,u_lf.luma_row[16]$_DFFE_PP_/QN,u_lf.u_luma_0.interior_ok_1$_DFFE_PP_/D
u_lf.mbbf_wdata,256,u_lf,u_ls_cf0 u_ls_cf1 u_ls_cf2 u_ls_cf3 u_ls_yf0 u_ls_yf1 u_ls_yf2 u_ls_yf3 u_mbb_f,207.0,280.3,u_lf.mbbf_wdata[100]$_DFFE_PP_/QN,149.5,yes,yes,167.9,413.0,14.4,157.5,M1 M2 M3 M4 M5 M6 M7,,12,0,0,0,510.1,u_lf.mbbf_wdata[24]$_DFFE_PP_/QN,302.3,u_lf.mbbf_wdata[217]$_DFFE_PP_/QN,u_ls_yf1.u_macro/wd_in[89]
u_lf.u_bottom,256,u_lf,u_ls_cf0 u_ls_cf1 u_ls_cf2 u_ls_cf3,93.2,178.7,u_lf.u_bottom[52]$_DFFE_PP_/QN,149.5,yes,yes,265.5,394.4,6.1,89.0,M1 M2 M3 M4 M5 M6 M7,,9,0,0,0,460.0,u_lf.u_bottom[90]$_DFFE_PP_/QN,324.2,u_lf.u_bottom[90]$_DFFE_PP_/QN,u_ls_cf1.u_macro/wd_in[26]
u_lf.u_chroma_0.line_1,96,u_lf,u_lf,2.4,8.3,u_lf.u_chroma_0.line_1[57]$_DFFE_PP_/QN,149.5,no,no,363.6,413.5,29.6,94.1,M1 M2 M3 M4 M5 M6,,2,0,0,0,,,726.6,u_lf.u_chroma_0.line_1[21]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_2[21]$_DFFE_PP_/D
u_lf.u_chroma_0.line_2,96,u_lf,u_lf,2.8,12.6,u_lf.u_chroma_0.line_2[84]$_DFFE_PP_/QN,149.5,no,no,363.3,413.5,27.4,94.4,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,721.8,u_lf.u_chroma_0.line_2[84]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_3[84]$_DFFE_PP_/D
u_lf.u_chroma_0.line_3,96,u_lf,u_lf,7.6,22.7,u_lf.u_chroma_0.line_3[65]$_DFFE_PP_/QN,149.5,no,no,361.8,414.1,26.6,94.4,M1 M2 M3 M4 M5,,8,0,0,0,,,212.7,u_lf.u_chroma_0.line_3[48]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_4[48]$_DFFE_PP_/D
u_lf.u_chroma_0.line_4,96,u_lf,u_lf,20.0,59.0,u_lf.u_chroma_0.line_4[12]$_DFFE_PP_/QN,149.5,no,no,350.3,414.0,4.5,93.3,M1 M2 M3 M4 M5 M6 M7,,25,0,0,0,,,30.8,u_lf.u_chroma_0.line_4[65]$_DFFE_PP_/QN,u_lf.u_chroma_4.edge_sum_1[8]$_DFFE_PP_/D
u_lf.u_chroma_4.line_1,64,u_lf,u_lf,4.2,16.4,u_lf.u_chroma_4.line_1[3]$_DFFE_PP_/QN,149.5,no,no,386.8,414.3,53.9,87.3,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,735.2,u_lf.u_chroma_4.line_1[9]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_2[9]$_DFFE_PP_/D
u_lf.u_chroma_4.line_2,64,u_lf,u_lf,3.3,24.3,u_lf.u_chroma_4.line_2[2]$_DFFE_PP_/QN,149.5,no,no,386.8,414.4,39.6,85.5,M1 M2 M3 M4 M5,,1,0,0,0,,,746.8,u_lf.u_chroma_4.line_2[11]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_3[11]$_DFFE_PP_/D
u_lf.u_chroma_4.line_3,64,u_lf,u_lf,28.9,55.5,u_lf.u_chroma_4.line_3[27]$_DFFE_PP_/QN,149.5,no,no,386.4,414.1,23.9,82.5,M1 M2 M3 M4 M5 M6,,10,0,0,0,,,190.6,u_lf.u_chroma_4.line_3[32]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_4[32]$_DFFE_PP_/D
u_lf.u_chroma_4.line_4,64,u_lf,u_lf,11.2,49.7,u_lf.u_chroma_4.line_4[58]$_DFFE_PP_/QN,149.5,no,no,377.5,415.2,15.5,68.7,M1 M2 M3 M4 M5 M6,,2,0,0,0,,,638.6,u_lf.u_chroma_4.line_4[40]$_DFFE_PP_/QN,u_lf.chroma[1272]$_DFFE_PP_/D
u_lf.u_luma_0.line_1,160,u_lf,u_lf,2.1,25.0,u_lf.u_luma_0.line_1[135]$_DFFE_PP_/QN,149.5,no,no,315.3,400.6,25.8,176.7,M1 M2 M3 M4 M5,,2,0,0,0,,,706.0,u_lf.u_luma_0.line_1[135]$_DFFE_PP_/QN,u_lf.u_luma_0.line_1[135]$_DFFE_PP_/D
u_lf.u_luma_0.line_2,160,u_lf,u_lf,2.4,20.6,u_lf.u_luma_0.line_2[147]$_DFFE_PP_/QN,149.5,no,no,326.8,400.6,24.7,177.0,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,709.4,u_lf.u_luma_0.line_2[42]$_DFFE_PP_/QN,u_lf.u_luma_0.line_3[42]$_DFFE_PP_/D
u_lf.u_luma_0.line_3,160,u_lf,u_lf,4.3,23.8,u_lf.u_luma_0.line_3[147]$_DFFE_PP_/QN,149.5,no,no,327.0,402.1,23.9,177.0,M1 M2 M3 M4 M5 M6,,9,0,0,0,,,190.9,u_lf.u_luma_0.line_3[40]$_DFFE_PP_/QN,u_lf.u_luma_0.line_4[40]$_DFFE_PP_/D
u_lf.u_luma_0.line_4,160,u_lf,u_lf,20.1,119.1,u_lf.u_luma_0.line_4[7]$_DFFE_PP_/QN,149.5,no,no,319.3,402.6,5.8,177.0,M1 M2 M3 M4 M5 M6 M7,,27,0,0,0,,,62.5,u_lf.u_luma_0.line_4[72]$_DFFE_PP_/QN,u_lf.u_luma_4.interior_ok_1$_DFFE_PP_/D
u_lf.u_luma_12.line_1,128,u_lf,u_lf,2.3,17.7,u_lf.u_luma_12.line_1[48]$_DFFE_PP_/QN,149.5,no,no,330.2,407.3,97.6,172.4,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,727.5,u_lf.u_luma_12.line_1[48]$_DFFE_PP_/QN,u_lf.u_luma_12.line_2[48]$_DFFE_PP_/D
u_lf.u_luma_12.line_2,128,u_lf,u_lf,2.5,9.2,u_lf.u_luma_12.line_2[68]$_DFFE_PP_/QN,149.5,no,no,331.5,407.3,96.0,172.1,M1 M2 M3 M4 M5,,1,0,0,0,,,734.5,u_lf.u_luma_12.line_2[117]$_DFFE_PP_/QN,u_lf.u_luma_12.line_3[117]$_DFFE_PP_/D
u_lf.u_luma_12.line_3,128,u_lf,u_lf,2.9,27.0,u_lf.u_luma_12.line_3[88]$_DFFE_PP_/QN,149.5,no,no,332.7,407.8,96.0,172.9,M1 M2 M3 M4 M5,,8,0,0,0,,,220.0,u_lf.u_luma_12.line_3[88]$_DFFE_PP_/QN,u_lf.u_luma_12.line_4[92]$_DFFE_PP_/D
u_lf.u_luma_12.line_4,128,u_lf,u_lf,7.4,45.6,u_lf.u_luma_12.line_4[2]$_DFFE_PP_/QN,149.5,no,no,334.6,408.9,82.2,174.3,M1 M2 M3 M4 M5,,1,0,0,0,,,615.6,u_lf.u_luma_12.line_4[4]$_DFFE_PP_/QN,u_lf.luma[2436]$_DFFE_PP_/D
u_lf.u_luma_4.line_1,128,u_lf,u_lf,3.4,19.2,u_lf.u_luma_4.line_1[94]$_DFFE_PP_/QN,149.5,no,no,333.7,403.9,107.6,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,729.4,u_lf.u_luma_4.line_1[94]$_DFFE_PP_/QN,u_lf.u_luma_4.line_2[94]$_DFFE_PP_/D
u_lf.u_luma_4.line_2,128,u_lf,u_lf,2.3,18.0,u_lf.u_luma_4.line_2[125]$_DFFE_PP_/QN,149.5,no,no,333.1,404.5,104.9,177.0,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,737.4,u_lf.u_luma_4.line_2[35]$_DFFE_PP_/QN,u_lf.u_luma_4.line_3[35]$_DFFE_PP_/D
u_lf.u_luma_4.line_3,128,u_lf,u_lf,4.8,24.6,u_lf.u_luma_4.line_3[29]$_DFFE_PP_/QN,149.5,no,no,332.1,405.2,103.3,177.0,M1 M2 M3 M4 M5,,7,0,0,0,,,165.3,u_lf.u_luma_4.line_3[32]$_DFFE_PP_/QN,u_lf.u_luma_4.line_4[32]$_DFFE_PP_/D
u_lf.u_luma_4.line_4,128,u_lf,u_lf,9.0,29.0,u_lf.u_luma_4.line_4[93]$_DFFE_PP_/QN,149.5,no,no,331.4,405.6,101.9,176.7,M1 M2 M3 M4 M5,,19,0,0,0,,,34.2,u_lf.u_luma_4.line_4[48]$_DFFE_PP_/QN,u_lf.u_luma_8.interior_ok_1$_DFFE_PP_/D
u_lf.u_luma_8.line_1,128,u_lf,u_lf,2.9,19.7,u_lf.u_luma_8.line_1[44]$_DFFE_PP_/QN,149.5,no,no,330.4,405.4,100.6,176.4,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,726.6,u_lf.u_luma_8.line_1[44]$_DFFE_PP_/QN,u_lf.u_luma_8.line_2[44]$_DFFE_PP_/D
u_lf.u_luma_8.line_2,128,u_lf,u_lf,3.0,19.6,u_lf.u_luma_8.line_2[116]$_DFFE_PP_/QN,149.5,no,no,329.4,406.2,100.0,175.1,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,726.7,u_lf.u_luma_8.line_2[108]$_DFFE_PP_/QN,u_lf.u_luma_8.line_3[108]$_DFFE_PP_/D
u_lf.u_luma_8.line_3,128,u_lf,u_lf,4.3,27.4,u_lf.u_luma_8.line_3[56]$_DFFE_PP_/QN,149.5,no,no,329.2,405.7,99.8,173.7,M1 M2 M3 M4 M5 M6,,9,0,0,0,,,182.5,u_lf.u_luma_8.line_3[64]$_DFFE_PP_/QN,u_lf.u_luma_8.line_4[64]$_DFFE_PP_/D
u_lf.u_luma_8.line_4,128,u_lf,u_lf,10.8,30.9,u_lf.u_luma_8.line_4[103]$_DFFE_PP_/QN,149.5,no,no,329.3,406.4,99.0,172.4,M1 M2 M3 M4 M5 M6,,29,0,0,0,,,53.1,u_lf.u_luma_8.line_4[104]$_DFFE_PP_/QN,u_lf.u_luma_12.edge_sum_1[7]$_DFFE_PP_/D
u_ls_cf0.u_macro/rd_out,128,u_ls_cf0,u_lf,117.0,155.5,u_ls_cf0.u_macro/rd_out[124],149.5,yes,yes,265.5,392.4,2.2,49.3,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,139.5,u_ls_cf0.u_macro/rd_out[87],263.6,u_ls_cf0.u_macro/rd_out[64],u_lf.chroma[64]$_DFFE_PP_/D
u_ls_cf1.u_macro/rd_out,128,u_ls_cf1,u_lf,96.7,136.7,u_ls_cf1.u_macro/rd_out[116],149.5,no,no,280.8,392.4,2.2,39.6,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,218.5,u_ls_cf1.u_macro/rd_out[14],u_lf.chroma[142]$_DFFE_PP_/D
u_ls_cf2.u_macro/rd_out,128,u_ls_cf2,u_lf,59.8,92.6,u_ls_cf2.u_macro/rd_out[116],149.5,no,no,314.4,388.1,2.2,46.0,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,296.7,u_ls_cf2.u_macro/rd_out[11],u_lf.chroma[267]$_DFFE_PP_/D
u_ls_cf3.u_macro/rd_out,128,u_ls_cf3,u_lf,54.3,77.5,u_ls_cf3.u_macro/rd_out[7],149.5,no,no,329.6,386.2,2.2,52.2,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,304.7,u_ls_cf3.u_macro/rd_out[70],u_lf.chroma[454]$_DFFE_PP_/D
u_ls_ci.u_macro/rd_out,128,u_ls_ci,u_rec,211.7,238.6,u_ls_ci.u_macro/rd_out[10],149.5,yes,yes,134.4,296.2,2.2,111.4,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,124.6,u_ls_ci.u_macro/rd_out[62],392.8,u_ls_ci.u_macro/rd_out[62],u_rec.u_intra.above_u[62]$_DFFE_PP_/D
u_ls_yf0.u_macro/rd_out,128,u_ls_yf0,u_lf,170.9,246.4,u_ls_yf0.u_macro/rd_out[1],149.5,yes,yes,167.9,378.8,2.2,101.7,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,235.7,u_ls_yf0.u_macro/rd_out[2],123.7,u_ls_yf0.u_macro/rd_out[2],u_lf.luma[2]$_DFFE_PP_/D
u_ls_yf1.u_macro/rd_out,128,u_ls_yf1,u_lf,151.2,239.6,u_ls_yf1.u_macro/rd_out[1],149.5,yes,yes,183.2,372.6,2.2,107.6,M1 M2 M3 M4 M5 M6 M7,,6,0,0,0,172.0,u_ls_yf1.u_macro/rd_out[98],226.4,u_ls_yf1.u_macro/rd_out[2],u_lf.luma[130]$_DFFE_PP_/D
u_ls_yf2.u_macro/rd_out,128,u_ls_yf2,u_lf,122.9,192.8,u_ls_yf2.u_macro/rd_out[6],149.5,yes,yes,216.7,371.0,2.2,107.3,M1 M2 M3 M4 M5 M6 M7,,6,0,0,0,322.4,u_ls_yf2.u_macro/rd_out[3],83.0,u_ls_yf2.u_macro/rd_out[3],u_lf.luma[259]$_DFFE_PP_/D
u_ls_yf3.u_macro/rd_out,128,u_ls_yf3,u_lf,128.9,188.0,u_ls_yf3.u_macro/rd_out[6],149.5,yes,yes,232.0,372.0,2.2,108.9,M1 M2 M3 M4 M5 M6 M7,,5,0,0,0,196.0,u_ls_yf3.u_macro/rd_out[101],181.5,u_ls_yf3.u_macro/rd_out[101],u_lf.luma[485]$_DFFE_PP_/D
u_ls_yi.u_macro/rd_out,128,u_ls_yi,u_rec,234.7,264.3,u_ls_yi.u_macro/rd_out[28],149.5,yes,yes,119.1,294.2,2.2,112.7,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,153.7,u_ls_yi.u_macro/rd_out[4],354.7,u_ls_yi.u_macro/rd_out[4],u_rec.u_intra.above[4]$_DFFE_PP_/D
u_mbb_f.u_macro/rd_out,256,u_mbb_f,u_egress,63.0,90.6,u_mbb_f.u_macro/rd_out[25],149.5,no,no,413.0,437.6,94.1,177.0,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,414.4,u_mbb_f.u_macro/rd_out[8],u_egress.out_data_q[8]$_DFFE_PP_/D
u_mbb_r.u_macro/rd_out,256,u_mbb_r,u_lf,103.7,235.7,u_mbb_r.u_macro/rd_out[8],149.5,yes,yes,200.0,355.6,96.5,177.0,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,197.9,u_mbb_r.u_macro/rd_out[12],204.0,u_mbb_r.u_macro/rd_out[12],u_lf.chroma_row[12]$_DFFE_PP_/D
u_mc.collect[0],128,u_mc,u_mc,4.3,26.0,u_mc.collect[0][6]$_DFFE_PP_/QN,149.5,no,no,303.1,314.1,102.2,160.8,M1 M2 M3 M4 M5,,2,0,0,0,,,633.9,u_mc.collect[0][38]$_DFFE_PP_/QN,u_mc.pred[6]$_DFFE_PP_/D
u_mc.collect[1],128,u_mc,u_mc,7.6,15.6,u_mc.collect[1][119]$_DFFE_PP_/QN,149.5,no,no,304.1,318.0,102.5,160.8,M1 M2 M3 M4 M5,,1,0,0,0,,,659.7,u_mc.collect[1][2]$_DFFE_PP_/QN,u_mc.pred[34]$_DFFE_PP_/D
u_mc.collect[2],128,u_mc,u_mc,7.1,15.5,u_mc.collect[2][97]$_DFFE_PP_/QN,149.5,no,no,307.1,324.2,102.7,160.0,M1 M2 M3 M4 M5,,1,0,0,0,,,654.3,u_mc.collect[2][1]$_DFFE_PP_/QN,u_mc.pred[65]$_DFFE_PP_/D
u_mc.collect[3],128,u_mc,u_mc,6.3,15.2,u_mc.collect[3][116]$_DFFE_PP_/QN,149.5,no,no,310.9,324.4,107.3,146.5,M1 M2 M3 M4 M5,,1,0,0,0,,,680.5,u_mc.collect[3][77]$_DFFE_PP_/QN,u_mc.pred[109]$_DFFE_PP_/D
u_mc.in_bytes,72,u_mc,u_mc,43.4,63.9,u_mc.in_bytes[38]$_DFFE_PP_/QN,149.5,no,no,12.8,62.0,50.6,87.6,M1 M2 M3 M4 M5 M6 M7,,237,0,0,0,,,49.7,u_mc.in_bytes[9]$_DFFE_PP_/QN,u_mc.g_horizontal[0].u_filter.right_q[10]$_DFFE_PP_/D
u_mc.pred,128,u_mc,u_rec,30.0,68.4,u_mc.pred[16]$_DFFE_PP_/QN,149.5,no,no,262.9,319.3,107.9,157.0,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,490.8,u_mc.pred[51]$_DFFE_PP_/QN,u_rec.s2_pred[51]$_DFFE_PP_/D
u_mc.row_bytes,136,u_mc,u_mc,33.5,75.0,u_mc.row_bytes[115]$_DFFE_PP_/QN,149.5,no,no,29.6,53.3,50.6,129.5,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,422.7,u_mc.row_bytes[78]$_DFFE_PP_/QN,u_mc.row_bytes[46]$_DFFE_PP_/D
u_port_ent.data_q,128,u_port_ent,u_ingress,140.0,166.5,u_port_ent.data_q[5]$_DFF_P_/QN,149.5,yes,yes,4.8,132.4,93.6,177.0,M1 M2 M3 M4 M5 M6 M7,,72,8,0,0,371.8,u_port_ent.data_q[101]$_DFF_P_/QN,99.5,u_port_ent.data_q[61]$_DFF_P_/QN,u_ingress.busy$_DFF_P_/D
u_port_ent.entry0_q,128,u_port_ent,u_ingress,78.3,97.1,u_port_ent.entry0_q[125]$_DFF_P_/QN,149.5,no,no,81.8,132.4,101.4,177.0,M1 M2 M3 M4 M5 M6 M7,,71,8,0,0,,,187.7,u_port_ent.entry0_q[122]$_DFF_P_/QN,u_ingress.busy$_DFF_P_/D
u_port_ent.entry1_q,128,u_port_ent,u_ingress,77.7,100.0,u_port_ent.entry1_q[89]$_DFF_P_/QN,149.5,no,no,81.7,132.4,100.8,177.0,M1 M2 M3 M4 M5 M6 M7,,71,8,0,0,,,181.6,u_port_ent.entry1_q[122]$_DFF_P_/QN,u_ingress.busy$_DFF_P_/D
u_port_r.data_q,259,u_port_r,u_refetch,18.6,64.7,u_port_r.data_q[2]$_DFF_P_/QN,149.5,no,no,3.0,68.2,66.8,128.1,M1 M2 M3 M4 M5 M6,,23,0,0,0,,,412.0,u_port_r.data_q[8]$_DFF_P_/QN,u_refetch.u_align.coarse_q[0][5]$_DFFE_PP_/D
u_port_r.entry0_q,259,u_port_r,u_refetch,12.1,60.1,u_port_r.entry0_q[1]$_DFF_P_/QN,149.5,no,no,7.0,68.2,66.8,127.6,M1 M2 M3 M4 M5 M6,,22,0,0,0,,,458.6,u_port_r.entry0_q[0]$_DFF_P_/QN,u_refetch.outstanding[4]$_DFF_P_/D
u_port_r.entry1_q,259,u_port_r,u_refetch,11.9,59.6,u_port_r.entry1_q[1]$_DFF_P_/QN,149.5,no,no,6.9,68.2,67.1,128.1,M1 M2 M3 M4 M5 M6,,22,0,0,0,,,430.9,u_port_r.entry1_q[5]$_DFF_P_/QN,u_refetch.u_align.coarse_q[3][2]$_DFFE_PP_/D
u_rec.fifo,864,u_rec,u_rec,13.0,37.3,u_rec.fifo[172]$_DFFE_PP_/QN,149.5,no,no,245.1,291.9,123.5,168.1,M1 M2 M3 M4 M5 M6,,6,0,0,0,,,228.2,u_rec.fifo[37]$_DFFE_PP_/QN,u_rec.recon[36]$_DFFE_PP_/D
u_rec.last_rows,64,u_rec,u_ls_yi u_mbb_r,108.6,137.9,u_rec.last_rows[33]$_DFFE_PP_/QN,149.5,no,no,119.1,250.9,69.0,155.7,M1 M2 M3 M4 M5 M6 M7,,8,0,0,0,,,444.9,u_rec.last_rows[18]$_DFFE_PP_/QN,u_mbb_r.u_macro/wd_in[114]
u_rec.left_u_px,64,u_rec,u_rec,44.6,74.5,u_rec.left_u_px[15]$_DFFE_PP_/QN,149.5,no,no,261.4,309.4,100.0,153.0,M1 M2 M3 M4 M5 M6 M7,,49,0,0,0,,,136.2,u_rec.left_u_px[42]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[3]$_DFFE_PP_/D
u_rec.left_v_px,64,u_rec,u_rec,44.4,72.5,u_rec.left_v_px[15]$_DFFE_PP_/QN,149.5,no,no,262.5,309.4,100.0,153.0,M1 M2 M3 M4 M5 M6 M7,,49,0,0,0,,,136.2,u_rec.left_v_px[3]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[3]$_DFFE_PP_/D
u_rec.left_y_px,128,u_rec,u_rec,52.9,81.6,u_rec.left_y_px[63]$_DFFE_PP_/QN,149.5,no,no,259.6,309.4,100.0,153.0,M1 M2 M3 M4 M5 M6 M7,,41,0,0,0,,,168.3,u_rec.left_y_px[120]$_DFFE_PP_/QN,u_rec.u_intra.edge_gradient[37]$_DFFE_PP_/D
u_rec.recon,128,u_rec,u_ls_ci u_mbb_r,94.1,199.9,u_rec.recon[122]$_DFFE_PP_/QN,149.5,yes,yes,134.4,309.4,69.0,160.5,M1 M2 M3 M4 M5 M6 M7,,26,0,0,0,444.0,u_rec.recon[124]$_DFFE_PP_/QN,154.8,u_rec.recon[58]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[3]$_DFFE_PP_/D
u_rec.row_blocks,384,u_rec,u_ls_ci u_ls_yi u_mbb_r,54.6,178.5,u_rec.row_blocks[119]$_DFFE_PP_/QN,149.5,yes,yes,119.1,256.3,41.4,160.5,M1 M2 M3 M4 M5 M6 M7,,11,0,0,0,302.6,u_rec.row_blocks[99]$_DFFE_PP_/QN,292.0,u_rec.row_blocks[103]$_DFFE_PP_/QN,u_mbb_r.u_macro/wd_in[135]
u_rec.s2_pred,128,u_rec,u_rec,29.9,55.9,u_rec.s2_pred[110]$_DFFE_PP_/QN,149.5,no,no,254.0,304.2,124.6,159.4,M1 M2 M3 M4 M5 M6,,6,0,0,0,,,258.7,u_rec.s2_pred[0]$_DFFE_PP_/QN,u_rec.recon[4]$_DFFE_PP_/D
u_rec.u_bottom,64,u_rec,u_ls_ci,118.4,144.8,u_rec.u_bottom[9]$_DFFE_PP_/QN,149.5,no,no,134.4,234.4,41.4,107.6,M1 M2 M3 M4 M5 M6 M7,,5,0,0,0,,,461.8,u_rec.u_bottom[5]$_DFFE_PP_/QN,u_ls_ci.u_macro/wd_in[5]
u_rec.u_intra.above,128,u_rec,u_rec,28.9,91.9,u_rec.u_intra.above[127]$_DFFE_PP_/QN,149.5,no,no,252.2,308.4,92.2,151.6,M1 M2 M3 M4 M5 M6 M7,,26,0,0,0,,,195.6,u_rec.u_intra.above[127]$_DFFE_PP_/QN,u_rec.u_intra.part_high[10]$_DFFE_PP_/D
u_rec.u_intra.above_u,64,u_rec,u_rec,49.0,112.8,u_rec.u_intra.above_u[39]$_DFFE_PP_/QN,149.5,no,no,222.7,303.9,89.0,151.6,M1 M2 M3 M4 M5 M6 M7,,46,0,0,0,,,138.4,u_rec.u_intra.above_u[37]$_DFFE_PP_/QN,u_rec.u_intra.part_high[8]$_DFFE_PP_/D
u_rec.u_intra.above_v,64,u_rec,u_rec,56.5,111.3,u_rec.u_intra.above_v[7]$_DFFE_PP_/QN,149.5,no,no,222.0,303.9,89.0,151.6,M1 M2 M3 M4 M5 M6 M7,,46,0,0,0,,,113.7,u_rec.u_intra.above_v[9]$_DFFE_PP_/QN,u_rec.u_intra.part_high[8]$_DFFE_PP_/D
u_rec.u_intra.edge_above,64,u_rec,u_rec,45.6,77.1,u_rec.u_intra.edge_above[37]$_DFFE_PP_/QN,149.5,no,no,258.4,303.9,99.2,156.7,M1 M2 M3 M4 M5 M6 M7,,68,0,0,0,,,57.8,u_rec.u_intra.edge_above[24]$_DFFE_PP_/QN,u_rec.s2_pred[29]$_DFFE_PP_/D
u_refetch.u_align.out_data,168,u_refetch,u_rw_c0 u_rw_c1 u_rw_y0 u_rw_y1,103.3,132.2,u_refetch.u_align.out_data[3]$_DFF_P_/QN,149.5,no,no,29.2,63.5,21.7,157.5,M1 M2 M3 M4 M5 M6 M7,,11,0,0,0,,,401.4,u_refetch.u_align.out_data[17]$_DFF_P_/QN,u_rw_c0.u_macro/wd_in[17]
u_rw_c0.u_macro/rd_out,256,u_rw_c0,u_mc,83.9,136.2,u_rw_c0.u_macro/rd_out[12],149.5,no,no,29.6,53.3,50.6,177.0,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,248.3,u_rw_c0.u_macro/rd_out[89],u_mc.row_bytes[57]$_DFFE_PP_/D
u_rw_c1.u_macro/rd_out,256,u_rw_c1,u_mc,102.3,155.1,u_rw_c1.u_macro/rd_out[31],149.5,yes,yes,29.6,63.5,50.6,177.0,M1 M2 M3 M4 M5 M6 M7,,1,0,88,0,107.2,u_rw_c1.u_macro/rd_out[89],242.4,u_rw_c1.u_macro/rd_out[89],u_mc.row_bytes[57]$_DFFE_PP_/D
u_rw_y0.u_macro/rd_out,256,u_rw_y0,u_mc,56.1,131.7,u_rw_y0.u_macro/rd_out[163],149.5,no,no,29.6,53.3,2.2,129.5,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,324.2,u_rw_y0.u_macro/rd_out[136],u_mc.row_bytes[104]$_DFFE_PP_/D
u_rw_y1.u_macro/rd_out,256,u_rw_y1,u_mc,74.7,147.2,u_rw_y1.u_macro/rd_out[153],149.5,no,no,29.6,63.5,2.2,129.5,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,284.0,u_rw_y1.u_macro/rd_out[39],u_mc.row_bytes[7]$_DFFE_PP_/D
u_seq.count_q,160,u_seq,u_ahb,18.2,38.6,u_seq.count_q[69]$_DFF_P_/QN,149.5,no,no,242.1,269.7,158.6,176.7,M1 M2 M3 M4 M5 M6 M7,,17,0,0,0,,,112.9,u_seq.count_q[128]$_DFF_P_/QN,u_seq.count_q[159]$_DFF_P_/D
u_seq.s1_mb,570,u_seq,u_cb0 u_cb1 u_itx u_ls_ci u_mbb_r u_mc u_rec u_refetch,37.7,247.2,u_seq.s1_mb[201]$_DFF_P_/QN,149.5,yes,yes,58.5,321.2,80.3,177.0,M1 M2 M3 M4 M5 M6 M7,,205,4,0,0,256.6,u_seq.s1_mb[594]$_DFF_P_/QN,73.8,u_seq.s1_mb[581]$_DFF_P_/QN,u_rec.u_intra.dc_y[7]$_DFFE_PP_/D
