bus,bits,from,to,span_um,max_span_um,longest_bit,third_um,held,planned,x_from_um,x_to_um,y_from_um,y_to_um,layers,stations,repeaters,cut_bits,unloaded_bits,untimed_bits,wire_ps,wire_bit,worst_slack_ps,worst_path_from,worst_path_to
axi_rdata,256,port,u_port_r,6.0,21.9,axi_rdata[58],149.5,no,no,0.0,6.3,77.1,126.8,M1 M2 M3 M4 M5 M6,,6,0,0,0,,,26.9,axi_rdata[91],u_port_r.data_q[94]$_DFF_P_/D
ent_data,128,port,u_port_ent,44.8,97.0,ent_data[118],149.5,no,no,0.0,90.4,92.0,127.6,M1 M2 M3 M4 M5 M6 M7,,5,0,0,0,,,194.4,ent_data[23],u_port_ent.data_q[23]$_DFF_P_/D
u_cb0.u_macro/rd_out,64,u_cb0,u_itx,44.2,90.9,u_cb0.u_macro/rd_out[0],149.5,no,yes,133.1,171.6,106.8,177.0,M1 M2 M3 M4 M5 M6 M7,,23,0,8,0,84.8,u_cb0.u_macro/rd_out[4],27.1,u_cb0.u_macro/rd_out[34],u_itx.high_b[31]$_DFFE_PP_/D
u_cb1.u_macro/rd_out,64,u_cb1,u_itx,54.1,75.7,u_cb1.u_macro/rd_out[0],149.5,no,yes,133.1,171.6,106.8,177.0,M1 M2 M3 M4 M5 M6 M7,,23,0,8,0,83.9,u_cb1.u_macro/rd_out[36],26.3,u_cb1.u_macro/rd_out[34],u_itx.high_b[31]$_DFFE_PP_/D
u_dq.factors,216,u_dq,u_itx,16.4,34.1,u_dq.factors[172]$_DFFE_PP_/QN,149.5,no,no,135.6,156.2,106.5,137.8,M1 M2 M3 M4 M5,,3,0,0,0,,,287.5,u_dq.factors[113]$_DFFE_PP_/QN,u_itx.first_factor_a[5]$_DFFE_PP_/D
u_egress.out_data_q,256,u_egress,port,31.8,44.9,u_egress.out_data_q[72]$_DFFE_PP_/QN,149.5,no,no,416.3,448.4,92.5,128.3,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,,,229.8,u_egress.out_data_q[47]$_DFFE_PP_/QN,pix_data[47]
u_ingress.coef_data,112,u_ingress,u_cb0 u_cb1,54.4,85.8,u_ingress.coef_data[0]$_DFFE_PP_/QN,149.5,no,no,101.2,156.4,117.6,177.0,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,329.9,u_ingress.coef_data[42]$_DFFE_PP_/QN,u_cb0.u_macro/wd_in[48]
u_ingress.frame,515,u_ingress,u_ahb u_dq u_egress u_lf u_ls_ci u_mbb_f u_rec u_refetch u_seq,67.4,323.9,u_ingress.frame[569]$_DFFE_PP_/QN,149.5,yes,yes,57.3,421.7,60.9,176.7,M1 M2 M3 M4 M5 M6 M7,,38,0,0,0,352.4,u_ingress.frame[568]$_DFFE_PP_/QN,64.8,u_ingress.frame[519]$_DFFE_PP_/QN,u_refetch.product[21]$_DFFE_PP_/D
u_ingress.mb,594,u_ingress,u_cb0 u_cb1 u_refetch u_seq,37.8,110.8,u_ingress.mb[557]$_DFFE_PP_/QN,149.5,no,no,56.0,223.6,80.6,177.0,M1 M2 M3 M4 M5 M6 M7,,46,0,0,0,,,57.1,u_ingress.mb[565]$_DFFE_PP_/QN,u_refetch.hand_address[17]$_DFFE_PP_/D
u_itx.assembled,108,u_itx,u_itx,12.8,32.7,u_itx.assembled[21]$_DFFE_PP_/QN,149.5,no,no,218.0,233.7,106.5,145.9,M1 M2 M3 M4 M5 M6,,3,0,0,0,,,524.9,u_itx.assembled[25]$_DFFE_PP_/QN,u_itx.res[25]$_DFFE_PP_/D
u_itx.dc_store,256,u_itx,u_itx,58.9,86.0,u_itx.dc_store[82]$_DFFE_PP_/QN,149.5,no,no,166.8,233.7,106.5,145.9,M1 M2 M3 M4 M5 M6 M7,,130,0,0,0,,,199.2,u_itx.dc_store[146]$_DFFE_PP_/QN,u_itx.res[78]$_DFFE_PP_/D
u_itx.low_b,64,u_itx,u_itx,31.9,43.1,u_itx.low_b[10]$_DFFE_PP_/QN,149.5,no,no,133.3,172.0,107.9,153.0,M1 M2 M3 M4 M5 M6,,22,0,0,0,,,105.2,u_itx.low_b[5]$_DFFE_PP_/QN,u_itx.transpose1[142]$_DFFE_PP_/D
u_itx.res,144,u_itx,u_rec,62.5,92.4,u_itx.res[130]$_DFFE_PP_/QN,149.5,no,no,218.9,299.9,106.5,152.4,M1 M2 M3 M4 M5 M6 M7,,5,0,0,0,,,382.9,u_itx.res[130]$_DFFE_PP_/QN,u_rec.fifo[130]$_DFFE_PP_/D
u_itx.second,144,u_itx,u_itx,1.6,4.3,u_itx.second[8]$_DFFE_PP_/QN,149.5,no,no,218.1,234.5,106.5,145.9,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,600.2,u_itx.second[0]$_DFFE_PP_/QN,u_itx.res[0]$_DFFE_PP_/D
u_itx.tokens,107,u_itx,u_itx,3.4,97.7,u_itx.tokens[107]$_DFFE_PP_/QN,149.5,no,no,149.7,233.7,106.5,177.0,M1 M2 M3 M4 M5 M6 M7,,208,8,0,0,,,24.6,u_itx.tokens[46]$_DFFE_PP_/QN,u_itx.u_column.s1[13]$_DFFE_PP_/D
u_itx.transpose1,256,u_itx,u_itx,41.8,80.8,u_itx.transpose1[63]$_DFFE_PP_/QN,149.5,no,no,149.5,179.9,112.2,177.0,M1 M2 M3 M4 M5 M6 M7,,148,0,0,0,,,39.8,u_itx.transpose1[112]$_DFFE_PP_/QN,u_itx.u_column.c1[9]$_DFFE_PP_/D
u_itx.transpose2,256,u_itx,u_itx,50.6,87.3,u_itx.transpose2[209]$_DFFE_PP_/QN,149.5,no,no,175.3,224.9,107.3,174.8,M1 M2 M3 M4 M5 M6 M7,,192,13,0,0,,,36.1,u_itx.transpose2[215]$_DFFE_PP_/QN,u_itx.u_row.c3[17]$_DFFE_PP_/D
u_lf.chroma,1536,u_lf,u_lf,9.3,76.6,u_lf.chroma[638]$_DFFE_PP_/QN,149.5,no,no,327.2,410.8,88.7,177.0,M1 M2 M3 M4 M5 M6 M7,,33,0,0,0,,,68.1,u_lf.chroma[627]$_DFFE_PP_/QN,u_lf.u_chroma_0.edge_sum_1[8]$_DFFE_PP_/D
u_lf.chroma_group,192,u_lf,u_lf,11.0,60.4,u_lf.chroma_group[164]$_DFFE_PP_/QN,149.5,no,no,326.2,392.4,88.7,121.4,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,520.0,u_lf.chroma_group[169]$_DFFE_PP_/QN,u_lf.mbbf_wdata[169]$_DFFE_PP_/D
u_lf.chroma_next,192,u_lf,u_lf,2.9,119.9,u_lf.chroma_next[2]$_DFFE_PP_/QN,149.5,no,no,274.7,370.8,128.9,177.0,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,545.8,u_lf.chroma_next[2]$_DFFE_PP_/QN,u_lf.chroma_row[2]$_DFFE_PP_/D
u_lf.chroma_row,64,u_lf,u_lf,99.6,131.0,u_lf.chroma_row[19]$_DFFE_PP_/QN,149.5,no,no,283.9,390.2,117.0,177.0,M1 M2 M3 M4 M5 M6 M7,,32,0,0,0,,,103.2,u_lf.chroma_row[16]$_DFFE_PP_/QN,u_lf.u_chroma_0.interior_ok_1$_DFFE_PP_/D
u_lf.luma,2560,u_lf,u_lf,6.5,136.5,u_lf.luma[85]$_DFFE_PP_/QN,149.5,no,no,250.8,382.6,89.5,177.0,M1 M2 M3 M4 M5 M6 M7,,23,0,0,0,,,60.1,u_lf.luma[257]$_DFFE_PP_/QN,u_lf.u_luma_0.edge_sum_1[6]$_DFFE_PP_/D
u_lf.luma_next,128,u_lf,u_lf,4.3,30.2,u_lf.luma_next[19]$_DFFE_PP_/QN,149.5,no,no,275.6,302.0,145.1,175.9,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,529.4,u_lf.luma_next[27]$_DFFE_PP_/QN,u_lf.luma_row[27]$_DFFE_PP_/D
u_lf.luma_pair_low,128,u_lf,u_lf,10.3,35.7,u_lf.luma_pair_low[96]$_DFFE_PP_/QN,149.5,no,no,322.4,373.5,91.1,121.1,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,510.4,u_lf.luma_pair_low[70]$_DFFE_PP_/QN,u_lf.mbbf_wdata[70]$_DFFE_PP_/D
u_lf.luma_row,128,u_lf,u_lf,36.1,61.2,u_lf.luma_row[18]$_DFFE_PP_/QN,149.5,no,no,281.5,343.7,113.0,177.0,M1 M2 M3 M4 M5 M6 M7,,23,0,0,0,,,95.8,u_lf.luma_row[9]$_DFFE_PP_/QN,u_lf.u_luma_0.edge_sum_1[8]$_DFFE_PP_/D
u_lf.mbbf_wdata,256,u_lf,u_ls_cf0 u_ls_cf1 u_ls_cf2 u_ls_cf3 u_ls_yf0 u_ls_yf1 u_ls_yf2 u_ls_yf3 u_mbb_f,215.4,242.7,u_lf.mbbf_wdata[2]$_DFFE_PP_/QN,149.5,yes,yes,200.0,414.6,41.9,157.5,M1 M2 M3 M4 M5 M6 M7,,12,0,0,0,420.6,u_lf.mbbf_wdata[82]$_DFFE_PP_/QN,121.9,u_lf.mbbf_wdata[30]$_DFFE_PP_/QN,u_ls_yf0.u_macro.u_macro/wd_in[30]
u_lf.u_bottom,256,u_lf,u_ls_cf0 u_ls_cf1 u_ls_cf2 u_ls_cf3,78.9,103.1,u_lf.u_bottom[130]$_DFFE_PP_/QN,149.5,no,no,326.2,415.9,41.9,121.1,M1 M2 M3 M4 M5 M6 M7,,4,0,0,0,,,268.5,u_lf.u_bottom[4]$_DFFE_PP_/QN,u_ls_cf0.u_macro.u_macro/wd_in[4]
u_lf.u_chroma_0.line_1,96,u_lf,u_lf,1.8,6.7,u_lf.u_chroma_0.line_1[42]$_DFFE_PP_/QN,149.5,no,no,372.0,391.2,108.4,176.7,M1 M2 M3 M4 M5,,2,0,0,0,,,632.6,u_lf.u_chroma_0.line_1[60]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_2[60]$_DFFE_PP_/D
u_lf.u_chroma_0.line_2,96,u_lf,u_lf,1.5,22.1,u_lf.u_chroma_0.line_2[16]$_DFFE_PP_/QN,149.5,no,no,372.3,391.8,107.6,177.0,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,618.6,u_lf.u_chroma_0.line_2[16]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_3[16]$_DFFE_PP_/D
u_lf.u_chroma_0.line_3,96,u_lf,u_lf,4.6,15.1,u_lf.u_chroma_0.line_3[31]$_DFFE_PP_/QN,149.5,no,no,372.8,391.7,106.8,177.0,M1 M2 M3 M4 M5,,6,0,0,0,,,111.1,u_lf.u_chroma_0.line_3[8]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_4[11]$_DFFE_PP_/D
u_lf.u_chroma_0.line_4,96,u_lf,u_lf,20.5,59.6,u_lf.u_chroma_0.line_4[1]$_DFFE_PP_/QN,149.5,no,no,333.2,402.9,88.7,176.7,M1 M2 M3 M4 M5 M6 M7,,20,0,0,0,,,57.5,u_lf.u_chroma_0.line_4[57]$_DFFE_PP_/QN,u_lf.u_chroma_4.edge_sum_1[8]$_DFFE_PP_/D
u_lf.u_chroma_4.line_1,64,u_lf,u_lf,1.4,19.9,u_lf.u_chroma_4.line_1[14]$_DFFE_PP_/QN,149.5,no,no,380.9,395.1,131.9,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,640.7,u_lf.u_chroma_4.line_1[14]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_2[14]$_DFFE_PP_/D
u_lf.u_chroma_4.line_2,64,u_lf,u_lf,2.5,20.9,u_lf.u_chroma_4.line_2[6]$_DFFE_PP_/QN,149.5,no,no,381.0,395.5,131.4,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,611.0,u_lf.u_chroma_4.line_2[6]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_3[6]$_DFFE_PP_/D
u_lf.u_chroma_4.line_3,64,u_lf,u_lf,4.7,23.7,u_lf.u_chroma_4.line_3[31]$_DFFE_PP_/QN,149.5,no,no,384.3,396.7,131.4,176.7,M1 M2 M3 M4 M5,,5,0,0,0,,,161.2,u_lf.u_chroma_4.line_3[32]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_4[36]$_DFFE_PP_/D
u_lf.u_chroma_4.line_4,64,u_lf,u_lf,12.9,35.4,u_lf.u_chroma_4.line_4[40]$_DFFE_PP_/QN,149.5,no,no,386.1,406.7,124.6,177.0,M1 M2 M3 M4 M5 M6,,2,0,0,0,,,562.6,u_lf.u_chroma_4.line_4[32]$_DFFE_PP_/QN,u_lf.chroma[1504]$_DFFE_PP_/D
u_lf.u_luma_0.line_1,160,u_lf,u_lf,2.5,27.7,u_lf.u_luma_0.line_1[157]$_DFFE_PP_/QN,149.5,no,no,300.4,366.1,92.2,177.0,M1 M2 M3 M4 M5,,2,0,0,0,,,608.0,u_lf.u_luma_0.line_1[157]$_DFFE_PP_/QN,u_lf.u_luma_0.line_1[157]$_DFFE_PP_/D
u_lf.u_luma_0.line_2,160,u_lf,u_lf,1.9,18.6,u_lf.u_luma_0.line_2[48]$_DFFE_PP_/QN,149.5,no,no,301.3,378.6,92.2,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,639.9,u_lf.u_luma_0.line_2[48]$_DFFE_PP_/QN,u_lf.u_luma_0.line_3[48]$_DFFE_PP_/D
u_lf.u_luma_0.line_3,160,u_lf,u_lf,4.2,29.1,u_lf.u_luma_0.line_3[48]$_DFFE_PP_/QN,149.5,no,no,301.5,380.7,92.7,177.0,M1 M2 M3 M4 M5 M6,,7,0,0,0,,,148.3,u_lf.u_luma_0.line_3[40]$_DFFE_PP_/QN,u_lf.u_luma_0.line_4[45]$_DFFE_PP_/D
u_lf.u_luma_0.line_4,160,u_lf,u_lf,13.2,87.3,u_lf.u_luma_0.line_4[8]$_DFFE_PP_/QN,149.5,no,no,263.6,381.7,93.6,177.0,M1 M2 M3 M4 M5 M6 M7,,20,0,0,0,,,96.1,u_lf.u_luma_0.line_4[72]$_DFFE_PP_/QN,u_lf.u_luma_4.edge_sum_1[9]$_DFFE_PP_/D
u_lf.u_luma_12.line_1,128,u_lf,u_lf,1.8,12.4,u_lf.u_luma_12.line_1[72]$_DFFE_PP_/QN,149.5,no,no,310.4,381.3,118.7,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,629.8,u_lf.u_luma_12.line_1[72]$_DFFE_PP_/QN,u_lf.u_luma_12.line_2[72]$_DFFE_PP_/D
u_lf.u_luma_12.line_2,128,u_lf,u_lf,1.9,11.0,u_lf.u_luma_12.line_2[102]$_DFFE_PP_/QN,149.5,no,no,310.9,381.3,120.8,177.0,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,638.2,u_lf.u_luma_12.line_2[102]$_DFFE_PP_/QN,u_lf.u_luma_12.line_3[102]$_DFFE_PP_/D
u_lf.u_luma_12.line_3,128,u_lf,u_lf,2.2,18.6,u_lf.u_luma_12.line_3[88]$_DFFE_PP_/QN,149.5,no,no,311.1,381.0,121.1,176.7,M1 M2 M3 M4 M5,,4,0,0,0,,,151.8,u_lf.u_luma_12.line_3[96]$_DFFE_PP_/QN,u_lf.u_luma_12.line_4[98]$_DFFE_PP_/D
u_lf.u_luma_12.line_4,128,u_lf,u_lf,5.3,27.2,u_lf.u_luma_12.line_4[80]$_DFFE_PP_/QN,149.5,no,no,310.9,380.8,119.2,175.4,M1 M2 M3 M4 M5 M6,,3,0,0,0,,,561.1,u_lf.u_luma_12.line_4[26]$_DFFE_PP_/QN,u_lf.luma[1018]$_DFFE_PP_/D
u_lf.u_luma_4.line_1,128,u_lf,u_lf,3.5,16.8,u_lf.u_luma_4.line_1[82]$_DFFE_PP_/QN,149.5,no,no,310.0,382.5,116.0,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,615.5,u_lf.u_luma_4.line_1[35]$_DFFE_PP_/QN,u_lf.u_luma_4.line_2[35]$_DFFE_PP_/D
u_lf.u_luma_4.line_2,128,u_lf,u_lf,1.8,7.5,u_lf.u_luma_4.line_2[44]$_DFFE_PP_/QN,149.5,no,no,309.1,383.5,115.7,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,640.4,u_lf.u_luma_4.line_2[43]$_DFFE_PP_/QN,u_lf.u_luma_4.line_3[43]$_DFFE_PP_/D
u_lf.u_luma_4.line_3,128,u_lf,u_lf,4.1,22.2,u_lf.u_luma_4.line_3[28]$_DFFE_PP_/QN,149.5,no,no,308.9,384.3,115.4,177.0,M1 M2 M3 M4 M5,,5,0,0,0,,,153.4,u_lf.u_luma_4.line_3[24]$_DFFE_PP_/QN,u_lf.u_luma_4.line_4[26]$_DFFE_PP_/D
u_lf.u_luma_4.line_4,128,u_lf,u_lf,8.2,30.9,u_lf.u_luma_4.line_4[72]$_DFFE_PP_/QN,149.5,no,no,308.1,384.9,115.4,177.0,M1 M2 M3 M4 M5 M6,,18,0,0,0,,,118.9,u_lf.u_luma_4.line_4[48]$_DFFE_PP_/QN,u_lf.u_luma_8.edge_sum_1[8]$_DFFE_PP_/D
u_lf.u_luma_8.line_1,128,u_lf,u_lf,3.0,20.2,u_lf.u_luma_8.line_1[40]$_DFFE_PP_/QN,149.5,no,no,308.6,384.3,115.7,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,608.6,u_lf.u_luma_8.line_1[40]$_DFFE_PP_/QN,u_lf.u_luma_8.line_2[40]$_DFFE_PP_/D
u_lf.u_luma_8.line_2,128,u_lf,u_lf,2.1,20.9,u_lf.u_luma_8.line_2[6]$_DFFE_PP_/QN,149.5,no,no,308.7,384.0,116.2,177.0,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,641.7,u_lf.u_luma_8.line_2[6]$_DFFE_PP_/QN,u_lf.u_luma_8.line_3[6]$_DFFE_PP_/D
u_lf.u_luma_8.line_3,128,u_lf,u_lf,3.3,20.1,u_lf.u_luma_8.line_3[63]$_DFFE_PP_/QN,149.5,no,no,309.7,382.3,117.6,176.7,M1 M2 M3 M4 M5,,5,0,0,0,,,145.6,u_lf.u_luma_8.line_3[64]$_DFFE_PP_/QN,u_lf.u_luma_8.line_4[66]$_DFFE_PP_/D
u_lf.u_luma_8.line_4,128,u_lf,u_lf,8.0,33.8,u_lf.u_luma_8.line_4[117]$_DFFE_PP_/QN,149.5,no,no,310.4,381.6,117.6,177.0,M1 M2 M3 M4 M5 M6,,22,0,0,0,,,93.7,u_lf.u_luma_8.line_4[96]$_DFFE_PP_/QN,u_lf.u_luma_12.interior_ok_1$_DFFE_PP_/D
u_ls_cf0.pending_q,128,u_ls_cf0,u_ls_cf0,54.8,74.1,u_ls_cf0.pending_q[2]$_DFFE_PP_/QN,149.5,no,no,318.9,341.2,41.9,115.7,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,366.8,u_ls_cf0.pending_q[24]$_DFFE_PP_/QN,u_ls_cf0.u_macro.u_macro/wd_in[24]
u_ls_cf0.u_macro.u_macro/rd_out,256,u_ls_cf0,u_lf,91.3,132.0,u_ls_cf0.u_macro.u_macro/rd_out[1],149.5,no,no,329.3,372.9,2.2,107.3,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,361.3,u_ls_cf0.u_macro.u_macro/rd_out[27],u_lf.chroma[27]$_DFFE_PP_/D
u_ls_cf1.pending_q,128,u_ls_cf1,u_ls_cf1,59.2,76.2,u_ls_cf1.pending_q[2]$_DFFE_PP_/QN,149.5,no,no,335.2,353.8,41.9,118.7,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,342.0,u_ls_cf1.pending_q[79]$_DFFE_PP_/QN,u_ls_cf1.u_macro.u_macro/wd_in[79]
u_ls_cf1.u_macro.u_macro/rd_out,256,u_ls_cf1,u_lf,90.7,121.1,u_ls_cf1.u_macro.u_macro/rd_out[7],149.5,no,no,329.9,367.1,2.2,108.7,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,375.4,u_ls_cf1.u_macro.u_macro/rd_out[6],u_lf.chroma[134]$_DFFE_PP_/D
u_ls_cf2.pending_q,128,u_ls_cf2,u_ls_cf2,65.2,77.4,u_ls_cf2.pending_q[2]$_DFFE_PP_/QN,149.5,no,no,402.2,410.4,41.9,129.5,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,,,356.2,u_ls_cf2.pending_q[114]$_DFFE_PP_/QN,u_ls_cf2.u_macro.u_macro/wd_in[114]
u_ls_cf2.u_macro.u_macro/rd_out,256,u_ls_cf2,u_lf,96.3,127.3,u_ls_cf2.u_macro.u_macro/rd_out[0],149.5,no,no,377.5,409.9,2.2,109.5,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,363.5,u_ls_cf2.u_macro.u_macro/rd_out[0],u_lf.chroma[256]$_DFFE_PP_/D
u_ls_cf3.pending_q,128,u_ls_cf3,u_ls_cf3,55.1,71.9,u_ls_cf3.pending_q[76]$_DFFE_PP_/QN,149.5,no,no,400.6,416.2,41.9,121.9,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,389.2,u_ls_cf3.pending_q[112]$_DFFE_PP_/QN,u_ls_cf3.u_macro.u_macro/wd_in[112]
u_ls_cf3.u_macro.u_macro/rd_out,256,u_ls_cf3,u_lf,99.5,127.8,u_ls_cf3.u_macro.u_macro/rd_out[7],149.5,no,no,384.8,413.0,2.2,110.8,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,355.0,u_ls_cf3.u_macro.u_macro/rd_out[81],u_lf.chroma[465]$_DFFE_PP_/D
u_ls_ci.pending_q,128,u_ls_ci,u_ls_ci,52.2,75.9,u_ls_ci.pending_q[16]$_DFFE_PP_/QN,149.5,no,no,90.5,146.6,41.9,99.0,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,381.0,u_ls_ci.pending_q[47]$_DFFE_PP_/QN,u_ls_ci.u_macro.u_macro/wd_in[47]
u_ls_ci.u_macro.u_macro/rd_out,256,u_ls_ci,u_rec,99.5,157.8,u_ls_ci.u_macro.u_macro/rd_out[62],149.5,yes,yes,133.1,199.8,2.2,102.7,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,88.7,u_ls_ci.u_macro.u_macro/rd_out[65],358.0,u_ls_ci.u_macro.u_macro/rd_out[121],u_rec.u_intra.above_v[57]$_DFFE_PP_/D
u_ls_yf0.pending_q,128,u_ls_yf0,u_ls_yf0,86.1,103.3,u_ls_yf0.pending_q[17]$_DFFE_PP_/QN,149.5,no,no,200.0,254.4,41.9,102.7,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,,,313.7,u_ls_yf0.pending_q[105]$_DFFE_PP_/QN,u_ls_yf0.u_macro.u_macro/wd_in[105]
u_ls_yf0.u_macro.u_macro/rd_out,256,u_ls_yf0,u_lf,144.7,177.6,u_ls_yf0.u_macro.u_macro/rd_out[2],149.5,yes,yes,200.0,269.3,2.2,114.1,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,85.5,u_ls_yf0.u_macro.u_macro/rd_out[156],330.9,u_ls_yf0.u_macro.u_macro/rd_out[76],u_lf.luma[76]$_DFFE_PP_/D
u_ls_yf1.pending_q,128,u_ls_yf1,u_ls_yf1,99.4,136.5,u_ls_yf1.pending_q[22]$_DFFE_PP_/QN,149.5,no,no,203.1,269.3,41.9,115.4,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,359.4,u_ls_yf1.pending_q[78]$_DFFE_PP_/QN,u_ls_yf1.u_macro.u_macro/wd_in[78]
u_ls_yf1.u_macro.u_macro/rd_out,256,u_ls_yf1,u_lf,139.6,175.3,u_ls_yf1.u_macro.u_macro/rd_out[2],149.5,yes,yes,203.1,269.6,2.2,114.3,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,93.0,u_ls_yf1.u_macro.u_macro/rd_out[130],350.2,u_ls_yf1.u_macro.u_macro/rd_out[5],u_lf.luma[133]$_DFFE_PP_/D
u_ls_yf2.pending_q,128,u_ls_yf2,u_ls_yf2,62.0,86.1,u_ls_yf2.pending_q[20]$_DFFE_PP_/QN,149.5,no,no,269.6,295.5,41.9,113.0,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,363.9,u_ls_yf2.pending_q[100]$_DFFE_PP_/QN,u_ls_yf2.u_macro.u_macro/wd_in[100]
u_ls_yf2.u_macro.u_macro/rd_out,256,u_ls_yf2,u_lf,89.9,117.5,u_ls_yf2.u_macro.u_macro/rd_out[6],149.5,no,no,269.7,284.2,2.2,114.3,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,398.3,u_ls_yf2.u_macro.u_macro/rd_out[108],u_lf.luma[364]$_DFFE_PP_/D
u_ls_yf3.pending_q,128,u_ls_yf3,u_ls_yf3,72.8,86.6,u_ls_yf3.pending_q[2]$_DFFE_PP_/QN,149.5,no,no,273.0,314.0,41.9,106.0,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,365.0,u_ls_yf3.pending_q[49]$_DFFE_PP_/QN,u_ls_yf3.u_macro.u_macro/wd_in[49]
u_ls_yf3.u_macro.u_macro/rd_out,256,u_ls_yf3,u_lf,97.8,122.2,u_ls_yf3.u_macro.u_macro/rd_out[0],149.5,no,no,273.0,295.6,2.2,109.5,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,396.8,u_ls_yf3.u_macro.u_macro/rd_out[3],u_lf.luma[387]$_DFFE_PP_/D
u_ls_yi.pending_q,128,u_ls_yi,u_ls_yi,50.9,69.0,u_ls_yi.pending_q[13]$_DFFE_PP_/QN,149.5,no,no,92.0,131.0,41.9,98.4,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,394.9,u_ls_yi.pending_q[96]$_DFFE_PP_/QN,u_ls_yi.u_macro.u_macro/wd_in[96]
u_ls_yi.u_macro.u_macro/rd_out,256,u_ls_yi,u_rec,124.8,151.0,u_ls_yi.u_macro.u_macro/rd_out[66],149.5,yes,yes,130.4,204.4,2.2,105.4,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,101.3,u_ls_yi.u_macro.u_macro/rd_out[75],305.1,u_ls_yi.u_macro.u_macro/rd_out[28],u_rec.u_intra.above[28]$_DFFE_PP_/D
u_mbb_f.u_macro/rd_out,256,u_mbb_f,u_egress,63.7,95.7,u_mbb_f.u_macro/rd_out[4],149.5,no,no,413.0,432.4,92.5,177.0,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,394.3,u_mbb_f.u_macro/rd_out[26],u_egress.out_data_q[26]$_DFFE_PP_/D
u_mbb_r.u_macro/rd_out,256,u_mbb_r,u_lf,63.9,182.1,u_mbb_r.u_macro/rd_out[2],149.5,yes,yes,236.8,370.8,128.9,177.0,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,33.7,u_mbb_r.u_macro/rd_out[2],395.9,u_mbb_r.u_macro/rd_out[2],u_lf.chroma_row[2]$_DFFE_PP_/D
u_mc.collect[0],128,u_mc,u_mc,5.8,18.7,u_mc.collect[0][61]$_DFFE_PP_/QN,149.5,no,no,60.7,86.7,62.0,107.1,M1 M2 M3 M4 M5,,2,0,0,0,,,494.6,u_mc.collect[0][18]$_DFFE_PP_/QN,u_mc.pred[18]$_DFFE_PP_/D
u_mc.collect[1],128,u_mc,u_mc,12.2,23.3,u_mc.collect[1][87]$_DFFE_PP_/QN,149.5,no,no,55.8,75.4,73.0,101.7,M1 M2 M3 M4 M5 M6,,2,0,0,0,,,566.3,u_mc.collect[1][84]$_DFFE_PP_/QN,u_mc.pred[52]$_DFFE_PP_/D
u_mc.collect[2],128,u_mc,u_mc,6.5,18.4,u_mc.collect[2][80]$_DFFE_PP_/QN,149.5,no,no,59.7,90.8,63.6,99.0,M1 M2 M3 M4 M5,,2,0,0,0,,,497.1,u_mc.collect[2][7]$_DFFE_PP_/QN,u_mc.pred[71]$_DFFE_PP_/D
u_mc.collect[3],128,u_mc,u_mc,8.6,19.1,u_mc.collect[3][56]$_DFFE_PP_/QN,149.5,no,no,58.8,84.0,69.3,111.4,M1 M2 M3 M4 M5 M6,,2,0,0,0,,,500.4,u_mc.collect[3][4]$_DFFE_PP_/QN,u_mc.pred[100]$_DFFE_PP_/D
u_mc.in_bytes,72,u_mc,u_mc,35.3,50.0,u_mc.in_bytes[29]$_DFFE_PP_/QN,149.5,no,no,3.3,38.2,51.2,87.3,M1 M2 M3 M4 M5 M6 M7,,268,0,0,0,,,31.7,u_mc.in_bytes[19]$_DFFE_PP_/QN,u_mc.g_horizontal[1].u_filter.right_q[13]$_DFFE_PP_/D
u_mc.pred,128,u_mc,u_rec,25.5,175.4,u_mc.pred[112]$_DFFE_PP_/QN,149.5,yes,yes,59.5,233.6,67.4,108.4,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,89.3,u_mc.pred[106]$_DFFE_PP_/QN,368.4,u_mc.pred[81]$_DFFE_PP_/QN,u_rec.s2_pred[81]$_DFFE_PP_/D
u_mc.row_bytes,136,u_mc,u_mc,26.7,82.1,u_mc.row_bytes[131]$_DFFE_PP_/QN,149.5,no,no,10.1,48.4,50.9,129.5,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,,,315.0,u_mc.row_bytes[101]$_DFFE_PP_/QN,u_mc.row_bytes[69]$_DFFE_PP_/D
u_port_ent.data_q,128,u_port_ent,u_ingress,125.1,168.1,u_port_ent.data_q[36]$_DFF_P_/QN,149.5,yes,yes,5.6,131.7,93.6,177.0,M1 M2 M3 M4 M5 M6 M7,,28,0,0,0,367.3,u_port_ent.data_q[16]$_DFF_P_/QN,110.0,u_port_ent.data_q[110]$_DFF_P_/QN,u_ingress.busy$_DFF_P_/D
u_port_ent.entry0_q,128,u_port_ent,u_ingress,80.3,95.7,u_port_ent.entry0_q[92]$_DFF_P_/QN,149.5,no,no,81.2,131.7,93.8,177.0,M1 M2 M3 M4 M5 M6 M7,,26,0,0,0,,,184.7,u_port_ent.entry0_q[102]$_DFF_P_/QN,u_ingress.busy$_DFF_P_/D
u_port_ent.entry1_q,128,u_port_ent,u_ingress,81.2,96.8,u_port_ent.entry1_q[92]$_DFF_P_/QN,149.5,no,no,82.2,131.7,93.6,177.0,M1 M2 M3 M4 M5 M6 M7,,26,0,0,0,,,205.4,u_port_ent.entry1_q[124]$_DFF_P_/QN,u_port_ent.ready_q$_DFF_P_/D
u_port_r.data_q,259,u_port_r,u_refetch,16.9,47.2,u_port_r.data_q[0]$_DFF_P_/QN,149.5,no,no,3.6,52.7,76.8,128.1,M1 M2 M3 M4 M5 M6,,9,0,0,0,,,231.2,u_port_r.data_q[0]$_DFF_P_/QN,u_refetch.outstanding[4]$_DFF_P_/D
u_port_r.entry0_q,259,u_port_r,u_refetch,11.3,43.9,u_port_r.entry0_q[0]$_DFF_P_/QN,149.5,no,no,6.8,52.7,77.1,128.1,M1 M2 M3 M4 M5,,8,0,0,0,,,251.8,u_port_r.entry0_q[0]$_DFF_P_/QN,u_refetch.outstanding[4]$_DFF_P_/D
u_port_r.entry1_q,259,u_port_r,u_refetch,11.3,43.4,u_port_r.entry1_q[0]$_DFF_P_/QN,149.5,no,no,6.8,52.7,76.8,128.1,M1 M2 M3 M4 M5 M6,,8,0,0,0,,,271.3,u_port_r.entry1_q[0]$_DFF_P_/QN,u_refetch.outstanding[4]$_DFF_P_/D
u_rec.fifo,864,u_rec,u_rec,24.2,58.6,u_rec.fifo[464]$_DFFE_PP_/QN,149.5,no,no,252.6,300.6,107.9,152.4,M1 M2 M3 M4 M5 M6 M7,,6,0,0,0,,,209.5,u_rec.fifo[379]$_DFFE_PP_/QN,u_rec.recon[82]$_DFFE_PP_/D
u_rec.last_rows,64,u_rec,u_ls_yi u_mbb_r,166.0,187.6,u_rec.last_rows[33]$_DFFE_PP_/QN,149.5,yes,yes,112.4,267.8,55.7,161.3,M1 M2 M3 M4 M5 M6 M7,,4,0,0,0,313.4,u_rec.last_rows[54]$_DFFE_PP_/QN,148.0,u_rec.last_rows[41]$_DFFE_PP_/QN,u_ls_yi.u_macro.u_macro/wd_in[105]
u_rec.left_u_px,64,u_rec,u_rec,170.6,197.6,u_rec.left_u_px[21]$_DFFE_PP_/QN,149.5,yes,yes,72.1,244.8,71.1,116.5,M1 M2 M3 M4 M5 M6 M7,,35,0,0,0,234.6,u_rec.left_u_px[47]$_DFFE_PP_/QN,99.9,u_rec.left_u_px[0]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[5]$_DFFE_PP_/D
u_rec.left_v_px,64,u_rec,u_rec,175.4,199.3,u_rec.left_v_px[34]$_DFFE_PP_/QN,149.5,yes,yes,72.1,244.7,71.1,115.7,M1 M2 M3 M4 M5 M6 M7,,35,0,0,0,240.1,u_rec.left_v_px[15]$_DFFE_PP_/QN,109.4,u_rec.left_v_px[44]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[5]$_DFFE_PP_/D
u_rec.left_y_px,128,u_rec,u_rec,166.2,193.7,u_rec.left_y_px[48]$_DFFE_PP_/QN,149.5,yes,yes,72.1,243.3,71.1,108.4,M1 M2 M3 M4 M5 M6 M7,,29,0,0,0,233.6,u_rec.left_y_px[47]$_DFFE_PP_/QN,92.8,u_rec.left_y_px[58]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[6]$_DFFE_PP_/D
u_rec.recon,128,u_rec,u_ls_ci u_mbb_r,81.5,230.8,u_rec.recon[56]$_DFFE_PP_/QN,149.5,yes,yes,72.1,281.5,55.7,174.6,M1 M2 M3 M4 M5 M6 M7,,20,0,0,0,309.4,u_rec.recon[63]$_DFFE_PP_/QN,91.9,u_rec.recon[28]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[5]$_DFFE_PP_/D
u_rec.row_blocks,384,u_rec,u_ls_ci u_ls_yi u_mbb_r,40.6,229.9,u_rec.row_blocks[116]$_DFFE_PP_/QN,149.5,yes,yes,90.4,277.6,41.9,174.6,M1 M2 M3 M4 M5 M6 M7,,9,0,0,0,368.7,u_rec.row_blocks[124]$_DFFE_PP_/QN,142.3,u_rec.row_blocks[228]$_DFFE_PP_/QN,u_ls_yi.u_macro.u_macro/wd_in[36]
u_rec.s2_pred,128,u_rec,u_rec,206.7,252.5,u_rec.s2_pred[1]$_DFFE_PP_/QN,149.5,yes,yes,72.4,280.9,70.6,148.4,M1 M2 M3 M4 M5 M6 M7,,9,0,0,0,355.0,u_rec.s2_pred[95]$_DFFE_PP_/QN,136.4,u_rec.s2_pred[80]$_DFFE_PP_/QN,u_rec.recon[82]$_DFFE_PP_/D
u_rec.u_bottom,64,u_rec,u_ls_ci,59.5,76.9,u_rec.u_bottom[11]$_DFFE_PP_/QN,149.5,no,no,89.5,144.4,41.9,98.7,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,,,282.6,u_rec.u_bottom[23]$_DFFE_PP_/QN,u_ls_ci.u_macro.u_macro/wd_in[23]
u_rec.u_intra.above,128,u_rec,u_rec,62.7,130.4,u_rec.u_intra.above[122]$_DFFE_PP_/QN,149.5,no,no,72.7,231.1,70.6,105.4,M1 M2 M3 M4 M5 M6 M7,,27,0,0,0,,,107.5,u_rec.u_intra.above[32]$_DFFE_PP_/QN,u_rec.u_intra.part_low[9]$_DFFE_PP_/D
u_rec.u_intra.above_u,64,u_rec,u_rec,84.3,129.9,u_rec.u_intra.above_u[59]$_DFFE_PP_/QN,149.5,no,no,79.1,231.1,70.9,104.4,M1 M2 M3 M4 M5 M6 M7,,35,0,0,0,,,94.3,u_rec.u_intra.above_u[13]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[5]$_DFFE_PP_/D
u_rec.u_intra.above_v,64,u_rec,u_rec,83.9,127.8,u_rec.u_intra.above_v[58]$_DFFE_PP_/QN,149.5,no,no,79.1,231.1,70.9,104.4,M1 M2 M3 M4 M5 M6 M7,,35,0,0,0,,,84.1,u_rec.u_intra.above_v[31]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[6]$_DFFE_PP_/D
u_rec.u_intra.edge_above,64,u_rec,u_rec,157.9,170.2,u_rec.u_intra.edge_above[24]$_DFFE_PP_/QN,149.5,yes,yes,72.9,233.6,70.6,108.4,M1 M2 M3 M4 M5 M6 M7,,114,0,0,0,221.0,u_rec.u_intra.edge_above[7]$_DFFE_PP_/QN,106.8,u_rec.u_intra.edge_above[24]$_DFFE_PP_/QN,u_rec.s2_pred[30]$_DFFE_PP_/D
u_refetch.u_align.out_data,168,u_refetch,u_rw_c0 u_rw_c1 u_rw_y0 u_rw_y1,110.5,137.0,u_refetch.u_align.out_data[3]$_DFF_P_/QN,149.5,no,no,25.8,63.5,21.7,157.5,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,263.7,u_refetch.u_align.out_data[34]$_DFF_P_/QN,u_rw_y1.u_macro/wd_in[34]
u_rw_c0.u_macro/rd_out,256,u_rw_c0,u_mc,70.2,142.9,u_rw_c0.u_macro/rd_out[4],149.5,no,no,10.1,47.7,50.9,177.0,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,227.8,u_rw_c0.u_macro/rd_out[101],u_mc.row_bytes[69]$_DFFE_PP_/D
u_rw_c1.u_macro/rd_out,256,u_rw_c1,u_mc,93.0,171.0,u_rw_c1.u_macro/rd_out[4],149.5,yes,yes,10.1,63.5,50.9,177.0,M1 M2 M3 M4 M5 M6 M7,,2,0,88,0,156.0,u_rw_c1.u_macro/rd_out[101],227.8,u_rw_c1.u_macro/rd_out[101],u_mc.row_bytes[69]$_DFFE_PP_/D
u_rw_y0.u_macro/rd_out,256,u_rw_y0,u_mc,61.8,132.4,u_rw_y0.u_macro/rd_out[139],149.5,no,no,10.1,47.7,2.2,129.5,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,309.7,u_rw_y0.u_macro/rd_out[152],u_mc.row_bytes[120]$_DFFE_PP_/D
u_rw_y1.u_macro/rd_out,256,u_rw_y1,u_mc,85.7,144.3,u_rw_y1.u_macro/rd_out[158],149.5,no,no,10.1,63.5,2.2,129.5,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,333.1,u_rw_y1.u_macro/rd_out[143],u_mc.row_bytes[111]$_DFFE_PP_/D
u_seq.count_q,160,u_seq,u_ahb,17.7,72.6,u_seq.count_q[4]$_DFF_P_/QN,149.5,no,no,224.2,284.7,158.1,177.0,M1 M2 M3 M4 M5 M6 M7,,7,0,0,0,,,57.3,u_seq.count_q[97]$_DFF_P_/QN,u_seq.count_q[127]$_DFF_P_/D
u_seq.s1_mb,572,u_seq,u_cb0 u_cb1 u_itx u_ls_ci u_mbb_r u_mc u_rec u_refetch,50.0,206.8,u_seq.s1_mb[276]$_DFF_P_/QN,149.5,yes,yes,55.3,254.8,41.9,175.4,M1 M2 M3 M4 M5 M6 M7,,274,5,0,0,251.4,u_seq.s1_mb[576]$_DFF_P_/QN,56.8,u_seq.s1_mb[579]$_DFF_P_/QN,u_rec.u_intra.part_low[7]$_DFFE_PP_/D
