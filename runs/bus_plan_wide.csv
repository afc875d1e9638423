bus,bits,from,to,span_um,max_span_um,longest_bit,third_um,held,planned,x_from_um,x_to_um,y_from_um,y_to_um,layers,stations,repeaters,cut_bits,unloaded_bits,untimed_bits,wire_ps,wire_bit,worst_slack_ps,worst_path_from,worst_path_to
axi_rdata,256,port,u_port_r,6.0,24.8,axi_rdata[59],149.5,no,no,0.0,6.0,78.2,128.1,M1 M2 M3 M4 M5 M6 M7,,5,0,0,0,,,54.7,axi_rdata[106],u_port_r.data_q[109]$_DFF_P_/D
ent_data,128,port,u_port_ent,33.5,65.3,ent_data[9],149.5,no,no,0.0,58.9,92.0,127.3,M1 M2 M3 M4 M5 M6 M7,,4,0,0,0,,,208.0,ent_data[110],u_port_ent.data_q[110]$_DFF_P_/D
u_cb0.u_macro/rd_out,64,u_cb0,u_itx,39.4,84.4,u_cb0.u_macro/rd_out[0],149.5,no,yes,133.1,162.9,110.8,177.0,M1 M2 M3 M4 M5 M6 M7,,18,0,8,0,117.2,u_cb0.u_macro/rd_out[52],20.3,u_cb0.u_macro/rd_out[18],u_itx.high_b[20]$_DFFE_PP_/D
u_cb1.u_macro/rd_out,64,u_cb1,u_itx,53.2,69.1,u_cb1.u_macro/rd_out[0],149.5,no,yes,133.1,162.9,110.8,177.0,M1 M2 M3 M4 M5 M6 M7,,18,0,8,0,122.8,u_cb1.u_macro/rd_out[52],20.9,u_cb1.u_macro/rd_out[18],u_itx.high_b[20]$_DFFE_PP_/D
u_dq.factors,216,u_dq,u_itx,15.1,32.2,u_dq.factors[70]$_DFFE_PP_/QN,149.5,no,no,135.1,152.4,109.5,135.4,M1 M2 M3 M4 M5,,3,0,0,0,,,393.6,u_dq.factors[112]$_DFFE_PP_/QN,u_itx.first_factor_a[4]$_DFFE_PP_/D
u_egress.out_data_q,256,u_egress,port,31.5,46.2,u_egress.out_data_q[0]$_DFFE_PP_/QN,149.5,no,no,416.3,448.4,93.6,128.3,M1 M2 M3 M4 M5 M6 M7,,6,0,0,0,,,178.6,u_egress.out_data_q[0]$_DFFE_PP_/QN,pix_data[0]
u_ingress.coef_data,112,u_ingress,u_cb0 u_cb1,46.8,74.8,u_ingress.coef_data[0]$_DFFE_PP_/QN,149.5,no,no,100.6,156.4,125.4,177.0,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,368.1,u_ingress.coef_data[41]$_DFFE_PP_/QN,u_cb1.u_macro/wd_in[47]
u_ingress.frame,515,u_ingress,u_ahb u_dq u_egress u_lf u_ls_ci u_mbb_f u_rec u_refetch u_seq,70.0,309.3,u_ingress.frame[542]$_DFFE_PP_/QN,149.5,yes,yes,54.0,423.5,62.8,177.0,M1 M2 M3 M4 M5 M6 M7,,48,0,0,0,365.4,u_ingress.frame[569]$_DFFE_PP_/QN,47.3,u_ingress.frame[531]$_DFFE_PP_/QN,u_refetch.product[21]$_DFFE_PP_/D
u_ingress.mb,594,u_ingress,u_cb0 u_cb1 u_refetch u_seq,32.0,72.0,u_ingress.mb[593]$_DFFE_PP_/QN,149.5,no,no,60.8,157.9,95.4,166.5,M1 M2 M3 M4 M5 M6 M7,,61,0,0,0,,,49.4,u_ingress.mb[565]$_DFFE_PP_/QN,u_refetch.hand_address[17]$_DFFE_PP_/D
u_itx.assembled,108,u_itx,u_itx,16.9,40.9,u_itx.assembled[94]$_DFFE_PP_/QN,149.5,no,no,169.0,234.3,109.5,144.9,M1 M2 M3 M4 M5 M6,,2,0,0,0,,,535.2,u_itx.assembled[72]$_DFFE_PP_/QN,u_itx.res[72]$_DFFE_PP_/D
u_itx.dc_store,256,u_itx,u_itx,66.7,90.3,u_itx.dc_store[143]$_DFFE_PP_/QN,149.5,no,no,164.8,234.3,109.5,144.9,M1 M2 M3 M4 M5 M6 M7,,125,0,0,0,,,145.2,u_itx.dc_store[147]$_DFFE_PP_/QN,u_itx.res[52]$_DFFE_PP_/D
u_itx.low_b,64,u_itx,u_itx,39.4,59.7,u_itx.low_b[61]$_DFFE_PP_/QN,149.5,no,no,132.8,170.6,116.0,153.2,M1 M2 M3 M4 M5 M6 M7,,23,0,0,0,,,122.8,u_itx.low_b[53]$_DFFE_PP_/QN,u_itx.transpose1[63]$_DFFE_PP_/D
u_itx.res,144,u_itx,u_rec,54.2,101.3,u_itx.res[17]$_DFFE_PP_/QN,149.5,no,no,150.4,293.9,91.7,158.4,M1 M2 M3 M4 M5 M6 M7,,5,0,0,0,,,341.7,u_itx.res[82]$_DFFE_PP_/QN,u_rec.fifo[514]$_DFFE_PP_/D
u_itx.second,144,u_itx,u_itx,1.6,6.6,u_itx.second[96]$_DFFE_PP_/QN,149.5,no,no,169.0,234.6,109.5,144.9,M1 M2 M3 M4 M5,,1,0,0,0,,,616.3,u_itx.second[22]$_DFFE_PP_/QN,u_itx.res[22]$_DFFE_PP_/D
u_itx.tokens,107,u_itx,u_itx,3.7,91.0,u_itx.tokens[106]$_DFFE_PP_/QN,149.5,no,no,150.5,234.3,109.5,176.7,M1 M2 M3 M4 M5 M6 M7,,219,8,0,0,,,29.8,u_itx.tokens[46]$_DFFE_PP_/QN,u_itx.u_column.c3[12]$_DFFE_PP_/D
u_itx.transpose1,256,u_itx,u_itx,51.2,77.5,u_itx.transpose1[165]$_DFFE_PP_/QN,149.5,no,no,150.8,180.7,120.8,176.7,M1 M2 M3 M4 M5 M6 M7,,153,0,0,0,,,26.8,u_itx.transpose1[208]$_DFFE_PP_/QN,u_itx.u_column.c3[12]$_DFFE_PP_/D
u_itx.transpose2,256,u_itx,u_itx,48.0,69.2,u_itx.transpose2[222]$_DFFE_PP_/QN,149.5,no,no,181.1,233.8,119.5,145.9,M1 M2 M3 M4 M5 M6 M7,,193,1,0,0,,,34.2,u_itx.transpose2[81]$_DFFE_PP_/QN,u_itx.u_row.s1[13]$_DFFE_PP_/D
u_lf.chroma,1536,u_lf,u_lf,10.0,79.1,u_lf.chroma[292]$_DFFE_PP_/QN,149.5,no,no,325.1,410.8,91.7,177.0,M1 M2 M3 M4 M5 M6 M7,,30,0,0,0,,,90.1,u_lf.chroma[256]$_DFFE_PP_/QN,u_lf.u_chroma_0.edge_sum_1[8]$_DFFE_PP_/D
u_lf.chroma_group,192,u_lf,u_lf,9.3,59.3,u_lf.chroma_group[181]$_DFFE_PP_/QN,149.5,no,no,325.1,394.2,91.7,122.4,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,562.3,u_lf.chroma_group[107]$_DFFE_PP_/QN,u_lf.u_bottom[107]$_DFFE_PP_/D
u_lf.chroma_next,192,u_lf,u_lf,2.9,136.6,u_lf.chroma_next[5]$_DFFE_PP_/QN,149.5,no,no,272.1,372.6,128.4,177.0,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,,,509.4,u_lf.chroma_next[3]$_DFFE_PP_/QN,u_lf.chroma_row[3]$_DFFE_PP_/D
u_lf.chroma_row,64,u_lf,u_lf,103.4,134.1,u_lf.chroma_row[13]$_DFFE_PP_/QN,149.5,no,no,279.2,390.0,118.9,176.7,M1 M2 M3 M4 M5 M6 M7,,29,0,0,0,,,92.3,u_lf.chroma_row[9]$_DFFE_PP_/QN,u_lf.u_chroma_0.interior_ok_1$_DFFE_PP_/D
u_lf.luma,2560,u_lf,u_lf,6.8,206.4,u_lf.luma[70]$_DFFE_PP_/QN,149.5,yes,yes,181.5,383.4,2.3,177.0,M1 M2 M3 M4 M5 M6 M7,,27,0,0,0,378.2,u_lf.luma[123]$_DFFE_PP_/QN,55.8,u_lf.luma[260]$_DFFE_PP_/QN,u_lf.u_luma_0.edge_sum_1[8]$_DFFE_PP_/D
u_lf.luma_next,128,u_lf,u_lf,3.3,42.8,u_lf.luma_next[5]$_DFFE_PP_/QN,149.5,no,no,272.2,301.1,151.1,176.4,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,514.7,u_lf.luma_next[5]$_DFFE_PP_/QN,u_lf.luma_row[5]$_DFFE_PP_/D
u_lf.luma_pair_low,128,u_lf,u_lf,8.1,37.1,u_lf.luma_pair_low[39]$_DFFE_PP_/QN,149.5,no,no,323.0,373.8,93.3,122.2,M1 M2 M3 M4 M5,,1,0,0,0,,,493.7,u_lf.luma_pair_low[49]$_DFFE_PP_/QN,u_lf.mbbf_wdata[49]$_DFFE_PP_/D
u_lf.luma_row,128,u_lf,u_lf,40.5,74.1,u_lf.luma_row[3]$_DFFE_PP_/QN,149.5,no,no,275.9,352.2,119.5,177.0,M1 M2 M3 M4 M5 M6 M7,,23,0,0,0,,,92.5,u_lf.luma_row[10]$_DFFE_PP_/QN,u_lf.u_luma_0.edge_sum_1[8]$_DFFE_PP_/D
u_lf.mbbf_wdata,256,u_lf,u_ls_cf0 u_ls_cf1 u_ls_cf2 u_ls_cf3 u_ls_yf0 u_ls_yf1 u_ls_yf2 u_ls_yf3 u_mbb_f,216.1,242.6,u_lf.mbbf_wdata[5]$_DFFE_PP_/QN,149.5,yes,yes,166.2,415.1,44.9,157.5,M1 M2 M3 M4 M5 M6 M7,,13,0,0,0,490.0,u_lf.mbbf_wdata[89]$_DFFE_PP_/QN,56.9,u_lf.mbbf_wdata[13]$_DFFE_PP_/QN,u_ls_yf0.u_macro.u_macro/wd_in[13]
u_lf.u_bottom,256,u_lf,u_ls_cf0 u_ls_cf1 u_ls_cf2 u_ls_cf3,77.8,100.6,u_lf.u_bottom[5]$_DFFE_PP_/QN,149.5,no,no,324.9,415.3,44.9,121.9,M1 M2 M3 M4 M5 M6 M7,,5,0,0,0,,,256.7,u_lf.u_bottom[12]$_DFFE_PP_/QN,u_ls_cf0.u_macro.u_macro/wd_in[12]
u_lf.u_chroma_0.line_1,96,u_lf,u_lf,1.2,6.0,u_lf.u_chroma_0.line_1[39]$_DFFE_PP_/QN,149.5,no,no,373.4,390.9,111.6,177.0,M1 M2 M3 M4 M5,,2,0,0,0,,,631.3,u_lf.u_chroma_0.line_1[32]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_2[32]$_DFFE_PP_/D
u_lf.u_chroma_0.line_2,96,u_lf,u_lf,1.3,4.3,u_lf.u_chroma_0.line_2[26]$_DFFE_PP_/QN,149.5,no,no,372.5,391.6,111.6,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,638.4,u_lf.u_chroma_0.line_2[51]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_3[51]$_DFFE_PP_/D
u_lf.u_chroma_0.line_3,96,u_lf,u_lf,4.7,13.0,u_lf.u_chroma_0.line_3[16]$_DFFE_PP_/QN,149.5,no,no,372.8,392.4,111.1,176.4,M1 M2 M3 M4 M5 M6,,6,0,0,0,,,182.4,u_lf.u_chroma_0.line_3[17]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_4[22]$_DFFE_PP_/D
u_lf.u_chroma_0.line_4,96,u_lf,u_lf,19.0,68.0,u_lf.u_chroma_0.line_4[24]$_DFFE_PP_/QN,149.5,no,no,327.7,401.6,91.7,177.0,M1 M2 M3 M4 M5 M6 M7,,19,0,0,0,,,68.3,u_lf.u_chroma_0.line_4[56]$_DFFE_PP_/QN,u_lf.u_chroma_4.edge_sum_1[9]$_DFFE_PP_/D
u_lf.u_chroma_4.line_1,64,u_lf,u_lf,1.6,16.2,u_lf.u_chroma_4.line_1[55]$_DFFE_PP_/QN,149.5,no,no,383.9,398.9,135.7,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,631.7,u_lf.u_chroma_4.line_1[55]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_2[55]$_DFFE_PP_/D
u_lf.u_chroma_4.line_2,64,u_lf,u_lf,2.5,29.3,u_lf.u_chroma_4.line_2[10]$_DFFE_PP_/QN,149.5,no,no,384.8,399.9,134.6,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,612.7,u_lf.u_chroma_4.line_2[10]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_3[10]$_DFFE_PP_/D
u_lf.u_chroma_4.line_3,64,u_lf,u_lf,9.2,19.6,u_lf.u_chroma_4.line_3[45]$_DFFE_PP_/QN,149.5,no,no,385.5,400.9,133.5,177.0,M1 M2 M3 M4 M5 M6,,5,0,0,0,,,134.2,u_lf.u_chroma_4.line_3[32]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_4[34]$_DFFE_PP_/D
u_lf.u_chroma_4.line_4,64,u_lf,u_lf,12.1,26.6,u_lf.u_chroma_4.line_4[33]$_DFFE_PP_/QN,149.5,no,no,386.8,405.8,125.4,176.7,M1 M2 M3 M4 M5,,2,0,0,0,,,564.5,u_lf.u_chroma_4.line_4[45]$_DFFE_PP_/QN,u_lf.chroma[1453]$_DFFE_PP_/D
u_lf.u_luma_0.line_1,160,u_lf,u_lf,1.6,29.9,u_lf.u_luma_0.line_1[155]$_DFFE_PP_/QN,149.5,no,no,298.1,379.1,97.3,177.0,M1 M2 M3 M4 M5,,2,0,0,0,,,603.4,u_lf.u_luma_0.line_1[155]$_DFFE_PP_/QN,u_lf.u_luma_0.line_1[155]$_DFFE_PP_/D
u_lf.u_luma_0.line_2,160,u_lf,u_lf,1.8,10.8,u_lf.u_luma_0.line_2[151]$_DFFE_PP_/QN,149.5,no,no,299.1,380.1,97.1,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,617.0,u_lf.u_luma_0.line_2[14]$_DFFE_PP_/QN,u_lf.u_luma_0.line_3[14]$_DFFE_PP_/D
u_lf.u_luma_0.line_3,160,u_lf,u_lf,4.3,18.8,u_lf.u_luma_0.line_3[143]$_DFFE_PP_/QN,149.5,no,no,303.0,380.6,97.1,177.0,M1 M2 M3 M4 M5 M6,,6,0,0,0,,,160.5,u_lf.u_luma_0.line_3[48]$_DFFE_PP_/QN,u_lf.u_luma_0.line_4[53]$_DFFE_PP_/D
u_lf.u_luma_0.line_4,160,u_lf,u_lf,15.0,124.1,u_lf.u_luma_0.line_4[6]$_DFFE_PP_/QN,149.5,no,no,189.1,381.0,95.4,177.0,M1 M2 M3 M4 M5 M6 M7,,21,0,0,0,,,67.9,u_lf.u_luma_0.line_4[72]$_DFFE_PP_/QN,u_lf.u_luma_4.edge_sum_1[8]$_DFFE_PP_/D
u_lf.u_luma_12.line_1,128,u_lf,u_lf,1.6,7.5,u_lf.u_luma_12.line_1[76]$_DFFE_PP_/QN,149.5,no,no,309.0,380.6,121.4,176.7,M1 M2 M3 M4 M5,,1,0,0,0,,,644.1,u_lf.u_luma_12.line_1[72]$_DFFE_PP_/QN,u_lf.u_luma_12.line_2[72]$_DFFE_PP_/D
u_lf.u_luma_12.line_2,128,u_lf,u_lf,1.7,9.9,u_lf.u_luma_12.line_2[117]$_DFFE_PP_/QN,149.5,no,no,309.3,380.6,121.6,177.0,M1 M2 M3 M4,,1,0,0,0,,,644.8,u_lf.u_luma_12.line_2[91]$_DFFE_PP_/QN,u_lf.u_luma_12.line_3[91]$_DFFE_PP_/D
u_lf.u_luma_12.line_3,128,u_lf,u_lf,2.3,22.5,u_lf.u_luma_12.line_3[90]$_DFFE_PP_/QN,149.5,no,no,308.7,380.6,121.9,177.0,M1 M2 M3 M4 M5 M6 M7,,4,0,0,0,,,149.7,u_lf.u_luma_12.line_3[88]$_DFFE_PP_/QN,u_lf.u_luma_12.line_4[91]$_DFFE_PP_/D
u_lf.u_luma_12.line_4,128,u_lf,u_lf,4.9,34.2,u_lf.u_luma_12.line_4[3]$_DFFE_PP_/QN,149.5,no,no,308.3,380.6,118.9,177.0,M1 M2 M3 M4 M5 M6,,3,0,0,0,,,560.4,u_lf.u_luma_12.line_4[3]$_DFFE_PP_/QN,u_lf.luma[2435]$_DFFE_PP_/D
u_lf.u_luma_4.line_1,128,u_lf,u_lf,3.6,16.8,u_lf.u_luma_4.line_1[85]$_DFFE_PP_/QN,149.5,no,no,312.8,382.0,124.1,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,614.3,u_lf.u_luma_4.line_1[85]$_DFFE_PP_/QN,u_lf.u_luma_4.line_2[85]$_DFFE_PP_/D
u_lf.u_luma_4.line_2,128,u_lf,u_lf,1.6,8.4,u_lf.u_luma_4.line_2[103]$_DFFE_PP_/QN,149.5,no,no,311.9,382.5,122.7,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,626.8,u_lf.u_luma_4.line_2[26]$_DFFE_PP_/QN,u_lf.u_luma_4.line_3[26]$_DFFE_PP_/D
u_lf.u_luma_4.line_3,128,u_lf,u_lf,5.1,22.4,u_lf.u_luma_4.line_3[26]$_DFFE_PP_/QN,149.5,no,no,310.6,384.3,120.8,177.0,M1 M2 M3 M4 M5 M6,,6,0,0,0,,,147.8,u_lf.u_luma_4.line_3[32]$_DFFE_PP_/QN,u_lf.u_luma_4.line_4[36]$_DFFE_PP_/D
u_lf.u_luma_4.line_4,128,u_lf,u_lf,7.8,33.8,u_lf.u_luma_4.line_4[66]$_DFFE_PP_/QN,149.5,no,no,309.7,384.3,120.3,177.0,M1 M2 M3 M4 M5 M6,,16,0,0,0,,,71.2,u_lf.u_luma_4.line_4[75]$_DFFE_PP_/QN,u_lf.u_luma_8.edge_sum_1[8]$_DFFE_PP_/D
u_lf.u_luma_8.line_1,128,u_lf,u_lf,2.9,27.2,u_lf.u_luma_8.line_1[46]$_DFFE_PP_/QN,149.5,no,no,309.3,383.6,120.3,177.0,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,625.0,u_lf.u_luma_8.line_1[46]$_DFFE_PP_/QN,u_lf.u_luma_8.line_2[46]$_DFFE_PP_/D
u_lf.u_luma_8.line_2,128,u_lf,u_lf,2.6,20.7,u_lf.u_luma_8.line_2[101]$_DFFE_PP_/QN,149.5,no,no,310.1,382.9,120.8,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,634.4,u_lf.u_luma_8.line_2[93]$_DFFE_PP_/QN,u_lf.u_luma_8.line_3[93]$_DFFE_PP_/D
u_lf.u_luma_8.line_3,128,u_lf,u_lf,4.5,17.7,u_lf.u_luma_8.line_3[57]$_DFFE_PP_/QN,149.5,no,no,309.9,381.6,120.8,177.0,M1 M2 M3 M4 M5 M6,,5,0,0,0,,,165.8,u_lf.u_luma_8.line_3[56]$_DFFE_PP_/QN,u_lf.u_luma_8.line_4[59]$_DFFE_PP_/D
u_lf.u_luma_8.line_4,128,u_lf,u_lf,8.3,76.9,u_lf.u_luma_8.line_4[103]$_DFFE_PP_/QN,149.5,no,no,309.9,381.6,121.4,176.7,M1 M2 M3 M4 M5 M6 M7,,26,0,0,0,,,56.5,u_lf.u_luma_8.line_4[81]$_DFFE_PP_/QN,u_lf.u_luma_12.edge_sum_1[8]$_DFFE_PP_/D
u_ls_cf0.pending_q,128,u_ls_cf0,u_ls_cf0,52.7,71.0,u_ls_cf0.pending_q[5]$_DFFE_PP_/QN,149.5,no,no,320.8,341.7,44.9,117.0,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,371.1,u_ls_cf0.pending_q[2]$_DFFE_PP_/QN,u_ls_cf0.u_macro.u_macro/wd_in[2]
u_ls_cf0.u_macro.u_macro/rd_out,256,u_ls_cf0,u_lf,90.0,129.7,u_ls_cf0.u_macro.u_macro/rd_out[0],149.5,no,no,331.1,371.7,5.2,111.4,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,315.6,u_ls_cf0.u_macro.u_macro/rd_out[43],u_lf.chroma[43]$_DFFE_PP_/D
u_ls_cf1.pending_q,128,u_ls_cf1,u_ls_cf1,59.7,78.3,u_ls_cf1.pending_q[2]$_DFFE_PP_/QN,149.5,no,no,338.8,356.4,44.9,122.2,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,,,350.2,u_ls_cf1.pending_q[113]$_DFFE_PP_/QN,u_ls_cf1.u_macro.u_macro/wd_in[113]
u_ls_cf1.u_macro.u_macro/rd_out,256,u_ls_cf1,u_lf,87.8,122.9,u_ls_cf1.u_macro.u_macro/rd_out[1],149.5,no,no,330.9,368.0,5.2,111.6,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,352.4,u_ls_cf1.u_macro.u_macro/rd_out[38],u_lf.chroma[166]$_DFFE_PP_/D
u_ls_cf2.pending_q,128,u_ls_cf2,u_ls_cf2,64.7,76.3,u_ls_cf2.pending_q[72]$_DFFE_PP_/QN,149.5,no,no,401.9,410.7,44.9,130.8,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,,,342.1,u_ls_cf2.pending_q[31]$_DFFE_PP_/QN,u_ls_cf2.u_macro.u_macro/wd_in[31]
u_ls_cf2.u_macro.u_macro/rd_out,256,u_ls_cf2,u_lf,95.0,125.0,u_ls_cf2.u_macro.u_macro/rd_out[3],149.5,no,no,384.7,409.9,5.2,113.5,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,325.6,u_ls_cf2.u_macro.u_macro/rd_out[70],u_lf.chroma[326]$_DFFE_PP_/D
u_ls_cf3.pending_q,128,u_ls_cf3,u_ls_cf3,53.8,72.0,u_ls_cf3.pending_q[80]$_DFFE_PP_/QN,149.5,no,no,394.8,416.2,44.9,122.4,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,,,386.5,u_ls_cf3.pending_q[13]$_DFFE_PP_/QN,u_ls_cf3.u_macro.u_macro/wd_in[13]
u_ls_cf3.u_macro.u_macro/rd_out,256,u_ls_cf3,u_lf,97.8,126.5,u_ls_cf3.u_macro.u_macro/rd_out[3],149.5,no,no,385.9,413.0,5.2,114.3,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,310.6,u_ls_cf3.u_macro.u_macro/rd_out[43],u_lf.chroma[427]$_DFFE_PP_/D
u_ls_ci.pending_q,128,u_ls_ci,u_ls_ci,72.0,93.4,u_ls_ci.pending_q[29]$_DFFE_PP_/QN,149.5,no,no,83.4,133.1,44.9,96.5,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,,,308.2,u_ls_ci.pending_q[74]$_DFFE_PP_/QN,u_ls_ci.u_macro.u_macro/wd_in[74]
u_ls_ci.u_macro.u_macro/rd_out,256,u_ls_ci,u_rec,91.2,147.5,u_ls_ci.u_macro.u_macro/rd_out[62],149.5,no,no,66.3,133.1,5.2,96.0,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,304.8,u_ls_ci.u_macro.u_macro/rd_out[242],u_rec.u_intra.above_v[50]$_DFFE_PP_/D
u_ls_yf0.pending_q,128,u_ls_yf0,u_ls_yf0,67.7,80.9,u_ls_yf0.pending_q[18]$_DFFE_PP_/QN,149.5,no,no,165.6,200.0,44.9,102.7,M1 M2 M3 M4 M5 M6 M7,,4,0,0,0,,,383.9,u_ls_yf0.pending_q[13]$_DFFE_PP_/QN,u_ls_yf0.u_macro.u_macro/wd_in[13]
u_ls_yf0.u_macro.u_macro/rd_out,256,u_ls_yf0,u_lf,84.8,143.5,u_ls_yf0.u_macro.u_macro/rd_out[5],149.5,no,no,182.0,242.2,5.2,107.6,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,329.3,u_ls_yf0.u_macro.u_macro/rd_out[21],u_lf.luma[21]$_DFFE_PP_/D
u_ls_yf1.pending_q,128,u_ls_yf1,u_ls_yf1,76.7,105.6,u_ls_yf1.pending_q[0]$_DFFE_PP_/QN,149.5,no,no,182.5,254.6,44.9,106.8,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,279.8,u_ls_yf1.pending_q[32]$_DFFE_PP_/QN,u_ls_yf1.u_macro.u_macro/wd_in[32]
u_ls_yf1.u_macro.u_macro/rd_out,256,u_ls_yf1,u_lf,89.6,149.4,u_ls_yf1.u_macro.u_macro/rd_out[65],149.5,no,no,189.7,239.7,2.3,146.7,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,376.6,u_ls_yf1.u_macro.u_macro/rd_out[32],u_lf.luma[160]$_DFFE_PP_/D
u_ls_yf2.pending_q,128,u_ls_yf2,u_ls_yf2,68.8,87.9,u_ls_yf2.pending_q[3]$_DFFE_PP_/QN,149.5,no,no,264.6,301.9,44.9,113.5,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,321.8,u_ls_yf2.pending_q[8]$_DFFE_PP_/QN,u_ls_yf2.u_macro.u_macro/wd_in[8]
u_ls_yf2.u_macro.u_macro/rd_out,256,u_ls_yf2,u_lf,85.5,122.5,u_ls_yf2.u_macro.u_macro/rd_out[5],149.5,no,no,260.2,287.4,5.2,113.3,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,377.6,u_ls_yf2.u_macro.u_macro/rd_out[5],u_lf.luma[261]$_DFFE_PP_/D
u_ls_yf3.pending_q,128,u_ls_yf3,u_ls_yf3,79.2,93.1,u_ls_yf3.pending_q[1]$_DFFE_PP_/QN,149.5,no,no,273.0,316.4,44.9,110.6,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,349.6,u_ls_yf3.pending_q[3]$_DFFE_PP_/QN,u_ls_yf3.u_macro.u_macro/wd_in[3]
u_ls_yf3.u_macro.u_macro/rd_out,256,u_ls_yf3,u_lf,99.7,121.9,u_ls_yf3.u_macro.u_macro/rd_out[1],149.5,no,no,273.0,299.8,5.2,117.6,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,383.4,u_ls_yf3.u_macro.u_macro/rd_out[51],u_lf.luma[435]$_DFFE_PP_/D
u_ls_yi.pending_q,128,u_ls_yi,u_ls_yi,59.9,83.1,u_ls_yi.pending_q[28]$_DFFE_PP_/QN,149.5,no,no,86.0,130.4,44.9,96.5,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,,,340.1,u_ls_yi.pending_q[90]$_DFFE_PP_/QN,u_ls_yi.u_macro.u_macro/wd_in[90]
u_ls_yi.u_macro.u_macro/rd_out,256,u_ls_yi,u_rec,89.2,135.2,u_ls_yi.u_macro.u_macro/rd_out[126],149.5,no,no,67.1,130.4,5.2,97.3,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,332.9,u_ls_yi.u_macro.u_macro/rd_out[127],u_rec.u_intra.above[127]$_DFFE_PP_/D
u_mbb_f.u_macro/rd_out,256,u_mbb_f,u_egress,63.4,85.9,u_mbb_f.u_macro/rd_out[5],149.5,no,no,413.0,429.3,93.6,177.0,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,320.4,u_mbb_f.u_macro/rd_out[0],u_egress.out_data_q[0]$_DFFE_PP_/D
u_mbb_r.u_macro/rd_out,256,u_mbb_r,u_lf,56.2,184.0,u_mbb_r.u_macro/rd_out[5],149.5,yes,yes,236.8,372.6,128.4,177.0,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,89.1,u_mbb_r.u_macro/rd_out[3],369.8,u_mbb_r.u_macro/rd_out[3],u_lf.chroma_row[3]$_DFFE_PP_/D
u_mc.collect[0],128,u_mc,u_mc,6.3,16.6,u_mc.collect[0][100]$_DFFE_PP_/QN,149.5,no,no,285.5,304.4,120.3,145.4,M1 M2 M3 M4 M5,,2,0,0,0,,,487.3,u_mc.collect[0][113]$_DFFE_PP_/QN,u_mc.pred[17]$_DFFE_PP_/D
u_mc.collect[1],128,u_mc,u_mc,6.0,19.7,u_mc.collect[1][109]$_DFFE_PP_/QN,149.5,no,no,283.3,306.4,120.8,147.6,M1 M2 M3 M4 M5,,1,0,0,0,,,587.4,u_mc.collect[1][94]$_DFFE_PP_/QN,u_mc.pred[62]$_DFFE_PP_/D
u_mc.collect[2],128,u_mc,u_mc,4.4,11.6,u_mc.collect[2][83]$_DFFE_PP_/QN,149.5,no,no,285.0,306.3,113.0,127.6,M1 M2 M3 M4 M5,,2,0,0,0,,,504.0,u_mc.collect[2][13]$_DFFE_PP_/QN,u_mc.pred[77]$_DFFE_PP_/D
u_mc.collect[3],128,u_mc,u_mc,4.5,11.3,u_mc.collect[3][106]$_DFFE_PP_/QN,149.5,no,no,247.2,305.4,109.8,121.6,M1 M2 M3 M4 M5,,2,0,0,0,,,506.4,u_mc.collect[3][3]$_DFFE_PP_/QN,u_mc.pred[99]$_DFFE_PP_/D
u_mc.in_bytes,72,u_mc,u_mc,33.7,46.2,u_mc.in_bytes[26]$_DFFE_PP_/QN,149.5,no,no,15.3,53.9,49.8,83.0,M1 M2 M3 M4 M5 M6 M7,,249,0,0,0,,,32.4,u_mc.in_bytes[32]$_DFFE_PP_/QN,u_mc.g_horizontal[2].u_filter.left_q[10]$_DFFE_PP_/D
u_mc.pred,128,u_mc,u_rec,27.1,65.0,u_mc.pred[27]$_DFFE_PP_/QN,149.5,no,no,246.3,302.4,110.3,140.5,M1 M2 M3 M4 M5 M6,,2,0,0,0,,,325.5,u_mc.pred[81]$_DFFE_PP_/QN,u_rec.s2_pred[81]$_DFFE_PP_/D
u_mc.row_bytes,136,u_mc,u_mc,20.1,74.0,u_mc.row_bytes[106]$_DFFE_PP_/QN,149.5,no,no,29.4,43.4,51.4,129.5,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,366.5,u_mc.row_bytes[7]$_DFFE_PP_/QN,u_mc.in_bytes[7]$_DFFE_PP_/D
u_port_ent.data_q,128,u_port_ent,u_ingress,132.7,172.0,u_port_ent.data_q[52]$_DFF_P_/QN,149.5,yes,yes,5.4,132.4,108.9,177.0,M1 M2 M3 M4 M5 M6 M7,,40,0,0,0,385.5,u_port_ent.data_q[116]$_DFF_P_/QN,148.0,u_port_ent.data_q[105]$_DFF_P_/QN,u_ingress.remaining[12]$_DFFE_PP_/D
u_port_ent.entry0_q,128,u_port_ent,u_ingress,81.3,105.8,u_port_ent.entry0_q[91]$_DFF_P_/QN,149.5,no,no,70.2,132.4,108.9,177.0,M1 M2 M3 M4 M5 M6 M7,,38,0,0,0,,,256.6,u_port_ent.entry0_q[14]$_DFF_P_/QN,u_ingress.busy$_DFF_P_/D
u_port_ent.entry1_q,128,u_port_ent,u_ingress,81.2,106.0,u_port_ent.entry1_q[91]$_DFF_P_/QN,149.5,no,no,70.2,132.4,109.2,177.0,M1 M2 M3 M4 M5 M6 M7,,38,0,0,0,,,251.8,u_port_ent.entry1_q[105]$_DFF_P_/QN,u_ingress.remaining[12]$_DFFE_PP_/D
u_port_r.data_q,259,u_port_r,u_refetch,15.4,51.8,u_port_r.data_q[0]$_DFF_P_/QN,149.5,no,no,3.6,53.7,74.1,128.1,M1 M2 M3 M4 M5 M6,,11,0,0,0,,,345.9,u_port_r.data_q[0]$_DFF_P_/QN,u_refetch.outstanding[4]$_DFF_P_/D
u_port_r.entry0_q,259,u_port_r,u_refetch,10.2,46.4,u_port_r.entry0_q[0]$_DFF_P_/QN,149.5,no,no,6.7,53.7,74.1,128.1,M1 M2 M3 M4 M5 M6,,10,0,0,0,,,360.8,u_port_r.entry0_q[0]$_DFF_P_/QN,u_refetch.outstanding[4]$_DFF_P_/D
u_port_r.entry1_q,259,u_port_r,u_refetch,10.1,47.4,u_port_r.entry1_q[0]$_DFF_P_/QN,149.5,no,no,6.6,53.7,74.4,128.1,M1 M2 M3 M4 M5 M6,,10,0,0,0,,,348.9,u_port_r.entry1_q[0]$_DFF_P_/QN,u_refetch.outstanding[4]$_DFF_P_/D
u_rec.fifo,864,u_rec,u_rec,17.4,171.0,u_rec.fifo[539]$_DFFE_PP_/QN,149.5,yes,yes,143.6,293.9,91.7,158.4,M1 M2 M3 M4 M5 M6 M7,,7,0,0,0,86.7,u_rec.fifo[827]$_DFFE_PP_/QN,150.9,u_rec.fifo[550]$_DFFE_PP_/QN,u_rec.recon[107]$_DFFE_PP_/D
u_rec.last_rows,64,u_rec,u_ls_yi u_mbb_r,142.1,199.6,u_rec.last_rows[33]$_DFFE_PP_/QN,149.5,yes,yes,86.8,240.5,58.7,161.6,M1 M2 M3 M4 M5 M6 M7,,8,0,0,0,300.7,u_rec.last_rows[38]$_DFFE_PP_/QN,140.7,u_rec.last_rows[38]$_DFFE_PP_/QN,u_ls_yi.u_macro.u_macro/wd_in[102]
u_rec.left_u_px,64,u_rec,u_rec,223.9,243.0,u_rec.left_u_px[52]$_DFFE_PP_/QN,149.5,yes,yes,66.6,267.3,60.6,122.2,M1 M2 M3 M4 M5 M6 M7,,51,0,0,0,219.2,u_rec.left_u_px[45]$_DFFE_PP_/QN,95.6,u_rec.left_u_px[45]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[6]$_DFFE_PP_/D
u_rec.left_v_px,64,u_rec,u_rec,224.4,242.2,u_rec.left_v_px[52]$_DFFE_PP_/QN,149.5,yes,yes,66.5,267.3,60.3,122.2,M1 M2 M3 M4 M5 M6 M7,,51,0,0,0,216.3,u_rec.left_v_px[37]$_DFFE_PP_/QN,88.6,u_rec.left_v_px[45]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[6]$_DFFE_PP_/D
u_rec.left_y_px,128,u_rec,u_rec,217.5,243.5,u_rec.left_y_px[124]$_DFFE_PP_/QN,149.5,yes,yes,66.6,267.3,56.3,122.2,M1 M2 M3 M4 M5 M6 M7,,40,0,0,0,224.2,u_rec.left_y_px[126]$_DFFE_PP_/QN,99.9,u_rec.left_y_px[40]$_DFFE_PP_/QN,u_rec.u_intra.part_low[8]$_DFFE_PP_/D
u_rec.recon,128,u_rec,u_ls_ci u_mbb_r,76.4,227.3,u_rec.recon[112]$_DFFE_PP_/QN,149.5,yes,yes,66.9,282.2,55.2,177.0,M1 M2 M3 M4 M5 M6 M7,,29,0,0,0,423.1,u_rec.recon[112]$_DFFE_PP_/QN,107.1,u_rec.recon[25]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[3]$_DFFE_PP_/D
u_rec.row_blocks,384,u_rec,u_ls_ci u_ls_yi u_mbb_r,21.5,209.0,u_rec.row_blocks[119]$_DFFE_PP_/QN,149.5,yes,yes,84.5,236.8,44.9,177.0,M1 M2 M3 M4 M5 M6 M7,,10,0,0,0,347.0,u_rec.row_blocks[242]$_DFFE_PP_/QN,145.3,u_rec.row_blocks[242]$_DFFE_PP_/QN,u_mbb_r.u_macro/wd_in[178]
u_rec.s2_pred,128,u_rec,u_rec,29.0,153.0,u_rec.s2_pred[126]$_DFFE_PP_/QN,149.5,yes,yes,143.6,282.6,92.5,157.5,M1 M2 M3 M4 M5 M6 M7,,8,0,0,0,290.0,u_rec.s2_pred[60]$_DFFE_PP_/QN,161.0,u_rec.s2_pred[88]$_DFFE_PP_/QN,u_rec.recon[88]$_DFFE_PP_/D
u_rec.u_bottom,64,u_rec,u_ls_ci,80.5,94.8,u_rec.u_bottom[15]$_DFFE_PP_/QN,149.5,no,no,83.9,133.1,44.9,96.5,M1 M2 M3 M4 M5 M6 M7,,6,0,0,0,,,280.3,u_rec.u_bottom[9]$_DFFE_PP_/QN,u_ls_ci.u_macro.u_macro/wd_in[9]
u_rec.u_intra.above,128,u_rec,u_rec,44.7,236.0,u_rec.u_intra.above[123]$_DFFE_PP_/QN,149.5,yes,yes,66.6,266.5,54.1,120.3,M1 M2 M3 M4 M5 M6 M7,,29,0,0,0,314.4,u_rec.u_intra.above[40]$_DFFE_PP_/QN,74.3,u_rec.u_intra.above[9]$_DFFE_PP_/QN,u_rec.u_intra.part_low[8]$_DFFE_PP_/D
u_rec.u_intra.above_u,64,u_rec,u_rec,221.7,249.7,u_rec.u_intra.above_u[10]$_DFFE_PP_/QN,149.5,yes,yes,66.6,263.9,51.4,120.3,M1 M2 M3 M4 M5 M6 M7,,49,0,0,0,192.1,u_rec.u_intra.above_u[54]$_DFFE_PP_/QN,88.6,u_rec.u_intra.above_u[48]$_DFFE_PP_/QN,u_rec.u_intra.part_low[8]$_DFFE_PP_/D
u_rec.u_intra.above_v,64,u_rec,u_rec,217.9,240.4,u_rec.u_intra.above_v[60]$_DFFE_PP_/QN,149.5,yes,yes,66.6,263.9,52.5,120.3,M1 M2 M3 M4 M5 M6 M7,,49,0,0,0,191.7,u_rec.u_intra.above_v[54]$_DFFE_PP_/QN,59.7,u_rec.u_intra.above_v[48]$_DFFE_PP_/QN,u_rec.u_intra.part_low[8]$_DFFE_PP_/D
u_rec.u_intra.edge_above,64,u_rec,u_rec,57.6,244.5,u_rec.u_intra.edge_above[39]$_DFFE_PP_/QN,149.5,yes,yes,82.5,281.7,83.5,140.5,M1 M2 M3 M4 M5 M6 M7,,105,0,0,0,224.4,u_rec.u_intra.edge_above[61]$_DFFE_PP_/QN,82.2,u_rec.u_intra.edge_above[24]$_DFFE_PP_/QN,u_rec.s2_pred[94]$_DFFE_PP_/D
u_refetch.u_align.out_data,168,u_refetch,u_rw_c0 u_rw_c1 u_rw_y0 u_rw_y1,116.0,136.2,u_refetch.u_align.out_data[3]$_DFF_P_/QN,149.5,no,no,23.9,63.5,21.7,157.5,M1 M2 M3 M4 M5 M6 M7,,6,0,0,0,,,350.6,u_refetch.u_align.out_data[19]$_DFF_P_/QN,u_rw_y1.u_macro/wd_in[19]
u_rw_c0.u_macro/rd_out,256,u_rw_c0,u_mc,67.7,130.3,u_rw_c0.u_macro/rd_out[7],149.5,no,no,29.5,43.2,51.4,177.0,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,,,262.8,u_rw_c0.u_macro/rd_out[104],u_mc.row_bytes[72]$_DFFE_PP_/D
u_rw_c1.u_macro/rd_out,256,u_rw_c1,u_mc,88.6,158.5,u_rw_c1.u_macro/rd_out[7],149.5,yes,yes,29.5,63.5,51.4,177.0,M1 M2 M3 M4 M5 M6 M7,,3,0,88,0,62.7,u_rw_c1.u_macro/rd_out[157],280.1,u_rw_c1.u_macro/rd_out[104],u_mc.row_bytes[72]$_DFFE_PP_/D
u_rw_y0.u_macro/rd_out,256,u_rw_y0,u_mc,60.1,128.2,u_rw_y0.u_macro/rd_out[142],149.5,no,no,29.5,43.2,2.2,129.5,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,,,274.5,u_rw_y0.u_macro/rd_out[149],u_mc.row_bytes[117]$_DFFE_PP_/D
u_rw_y1.u_macro/rd_out,256,u_rw_y1,u_mc,85.4,143.6,u_rw_y1.u_macro/rd_out[157],149.5,no,no,29.5,63.5,2.2,129.5,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,,,280.2,u_rw_y1.u_macro/rd_out[149],u_mc.row_bytes[117]$_DFFE_PP_/D
u_seq.count_q,160,u_seq,u_ahb,99.1,199.6,u_seq.count_q[131]$_DFF_P_/QN,149.5,yes,yes,105.2,227.2,92.7,177.0,M1 M2 M3 M4 M5 M6 M7,,7,0,0,0,80.6,u_seq.count_q[15]$_DFF_P_/QN,112.5,u_seq.count_q[0]$_DFF_P_/QN,u_seq.count_q[31]$_DFF_P_/D
u_seq.s1_mb,572,u_seq,u_cb0 u_cb1 u_itx u_ls_ci u_mbb_r u_mc u_rec u_refetch,37.8,252.1,u_seq.s1_mb[569]$_DFF_P_/QN,149.5,yes,yes,40.7,302.4,44.9,155.9,M1 M2 M3 M4 M5 M6 M7,,361,5,0,0,330.3,u_seq.s1_mb[571]$_DFF_P_/QN,39.3,u_seq.s1_mb[579]$_DFF_P_/QN,u_rec.u_intra.part_low[8]$_DFFE_PP_/D
