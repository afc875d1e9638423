bus,bits,from,to,span_um,max_span_um,longest_bit,third_um,held,planned,x_from_um,x_to_um,y_from_um,y_to_um,layers,stations,repeaters,cut_bits,unloaded_bits,untimed_bits,wire_ps,wire_bit,worst_slack_ps,worst_path_from,worst_path_to
axi_rdata,256,port,u_port_r,9.6,22.9,axi_rdata[50],149.5,no,no,0.0,7.5,68.4,125.7,M1 M2 M3 M4 M5 M6 M7,,8,0,0,0,,,148.1,axi_rdata[169],u_port_r.data_q[172]$_DFF_P_/D
ent_data,128,port,u_port_ent,38.6,71.0,ent_data[36],149.5,no,no,0.0,66.5,92.0,127.3,M1 M2 M3 M4 M5 M6 M7,,7,0,0,0,,,305.9,ent_data[54],u_port_ent.data_q[54]$_DFF_P_/D
u_cb0.u_macro/rd_out,64,u_cb0,u_itx,65.0,68.8,u_cb0.u_macro/rd_out[32],149.5,no,yes,141.1,172.8,125.1,177.0,M1 M2 M3 M4 M5 M6 M7,,23,0,8,0,83.4,u_cb0.u_macro/rd_out[56],94.0,u_cb0.u_macro/rd_out[17],u_itx.low_b[31]$_DFFE_PP_/D
u_cb1.u_macro/rd_out,64,u_cb1,u_itx,50.2,57.6,u_cb1.u_macro/rd_out[16],149.5,no,yes,142.4,172.8,125.1,177.0,M1 M2 M3 M4 M5 M6 M7,,23,0,8,0,87.9,u_cb1.u_macro/rd_out[18],97.4,u_cb1.u_macro/rd_out[33],u_itx.low_b[47]$_DFFE_PP_/D
u_dq.factors,216,u_dq,u_itx,18.0,32.5,u_dq.factors[105]$_DFFE_PP_/QN,149.5,no,no,132.8,161.3,131.9,153.2,M1 M2 M3 M4 M5 M6,,3,0,0,0,,,421.1,u_dq.factors[178]$_DFFE_PP_/QN,u_itx.first_factor_a[7]$_DFFE_PP_/D
u_egress.out_data_q,256,u_egress,port,29.3,39.3,u_egress.out_data_q[79]$_DFFE_PP_/QN,149.5,no,no,416.3,448.4,97.6,128.3,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,223.1,u_egress.out_data_q[143]$_DFFE_PP_/QN,pix_data[143]
u_ingress.coef_data,112,u_ingress,u_cb0 u_cb1,53.5,93.6,u_ingress.coef_data[1]$_DFFE_PP_/QN,149.5,no,no,100.9,156.4,113.8,177.0,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,362.6,u_ingress.coef_data[41]$_DFFE_PP_/QN,u_cb1.u_macro/wd_in[45]
u_ingress.frame,512,u_ingress,u_ahb u_dq u_egress u_lf u_mbb_f u_rec u_refetch u_seq,78.6,313.0,u_ingress.frame[535]$_DFFE_PP_/QN,149.5,yes,yes,66.9,422.2,90.0,177.0,M1 M2 M3 M4 M5 M6 M7,,35,0,0,0,420.4,u_ingress.frame[539]$_DFFE_PP_/QN,117.9,u_ingress.frame[536]$_DFFE_PP_/QN,u_mbb_f.u_macro/ce_in
u_ingress.mb,592,u_ingress,u_cb0 u_cb1 u_refetch u_seq,29.5,140.4,u_ingress.mb[550]$_DFFE_PP_/QN,149.5,no,no,61.3,250.4,88.2,176.7,M1 M2 M3 M4 M5 M6 M7,,55,0,0,0,,,140.8,u_ingress.mb[566]$_DFFE_PP_/QN,u_refetch.hand_address[29]$_DFFE_PP_/D
u_itx.assembled,108,u_itx,u_itx,9.6,43.9,u_itx.assembled[40]$_DFFE_PP_/QN,149.5,no,no,177.8,197.4,107.3,175.1,M1 M2 M3 M4 M5 M6,,2,0,0,0,,,632.0,u_itx.assembled[63]$_DFFE_PP_/QN,u_itx.res[63]$_DFFE_PP_/D
u_itx.dc_store,256,u_itx,u_itx,51.1,72.6,u_itx.dc_store[222]$_DFFE_PP_/QN,149.5,no,no,166.2,197.4,107.3,175.1,M1 M2 M3 M4 M5 M6 M7,,49,0,0,0,,,224.9,u_itx.dc_store[156]$_DFFE_PP_/QN,u_itx.res[25]$_DFFE_PP_/D
u_itx.low_b,64,u_itx,u_itx,29.1,55.9,u_itx.low_b[6]$_DFFE_PP_/QN,149.5,no,no,133.1,173.3,111.9,146.5,M1 M2 M3 M4 M5 M6 M7,,18,0,0,0,,,134.8,u_itx.low_b[37]$_DFFE_PP_/QN,u_itx.transpose1[47]$_DFFE_PP_/D
u_itx.res,144,u_itx,u_rec,94.8,135.6,u_itx.res[139]$_DFFE_PP_/QN,149.5,no,no,177.8,293.6,107.6,175.1,M1 M2 M3 M4 M5 M6 M7,,6,0,0,0,,,439.6,u_itx.res[107]$_DFFE_PP_/QN,u_rec.fifo[539]$_DFFE_PP_/D
u_itx.second,144,u_itx,u_itx,1.4,4.5,u_itx.second[14]$_DFFE_PP_/QN,149.5,no,no,177.4,197.8,107.3,175.1,M1 M2 M3 M4 M5 M6,,2,0,0,0,,,711.9,u_itx.second[68]$_DFFE_PP_/QN,u_itx.res[68]$_DFFE_PP_/D
u_itx.tokens,107,u_itx,u_itx,5.3,76.1,u_itx.tokens[17]$_DFFE_PP_/QN,149.5,no,no,131.6,200.3,88.4,177.0,M1 M2 M3 M4 M5 M6 M7,,260,8,0,0,,,70.2,u_itx.tokens[45]$_DFFE_PP_/QN,u_itx.u_column.s3[11]$_DFFE_PP_/D
u_itx.transpose1,256,u_itx,u_itx,40.7,60.7,u_itx.transpose1[223]$_DFFE_PP_/QN,149.5,no,no,132.9,163.6,88.7,129.7,M1 M2 M3 M4 M5 M6 M7,,179,0,0,0,,,65.3,u_itx.transpose1[181]$_DFFE_PP_/QN,u_itx.u_column.s3[11]$_DFFE_PP_/D
u_itx.transpose2,256,u_itx,u_itx,39.3,64.4,u_itx.transpose2[226]$_DFFE_PP_/QN,149.5,no,no,150.5,197.2,88.4,118.4,M1 M2 M3 M4 M5 M6 M7,,213,0,0,0,,,85.9,u_itx.transpose2[72]$_DFFE_PP_/QN,u_itx.u_row.c1[17]$_DFFE_PP_/D
u_lf.chroma,1536,u_lf,u_lf,9.6,100.0,u_lf.chroma[637]$_DFFE_PP_/QN,149.5,no,no,349.0,416.2,3.4,98.7,M1 M2 M3 M4 M5 M6 M7,,32,0,0,0,,,113.4,u_lf.chroma[257]$_DFFE_PP_/QN,u_lf.u_chroma_0.edge_sum_1[8]$_DFFE_PP_/D
u_lf.chroma_group,192,u_lf,u_lf,14.1,49.8,u_lf.chroma_group[191]$_DFFE_PP_/QN,149.5,no,no,325.2,397.5,3.4,92.2,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,599.5,u_lf.chroma_group[191]$_DFFE_PP_/QN,u_lf.mbbf_wdata[191]$_DFFE_PP_/D
u_lf.chroma_next,192,u_lf,u_lf,2.7,151.3,u_lf.chroma_next[14]$_DFFE_PP_/QN,149.5,yes,yes,265.7,352.0,88.7,177.0,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,128.6,u_lf.chroma_next[14]$_DFFE_PP_/QN,542.2,u_lf.chroma_next[14]$_DFFE_PP_/QN,u_lf.chroma_row[14]$_DFFE_PP_/D
u_lf.chroma_row,64,u_lf,u_lf,167.6,196.1,u_lf.chroma_row[58]$_DFFE_PP_/QN,149.5,yes,yes,273.3,409.8,78.2,175.1,M1 M2 M3 M4 M5 M6 M7,,33,0,0,0,208.2,u_lf.chroma_row[23]$_DFFE_PP_/QN,134.0,u_lf.chroma_row[8]$_DFFE_PP_/QN,u_lf.u_chroma_0.interior_ok_1$_DFFE_PP_/D
u_lf.luma,2560,u_lf,u_lf,6.6,247.9,u_lf.luma[63]$_DFFE_PP_/QN,149.5,yes,yes,219.4,412.7,4.5,175.6,M1 M2 M3 M4 M5 M6 M7,,30,0,0,0,422.4,u_lf.luma[87]$_DFFE_PP_/QN,120.5,u_lf.luma[128]$_DFFE_PP_/QN,u_lf.u_luma_0.interior_ok_1$_DFFE_PP_/D
u_lf.luma_next,128,u_lf,u_lf,3.5,123.4,u_lf.luma_next[6]$_DFFE_PP_/QN,149.5,no,no,266.5,318.4,99.2,177.0,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,601.4,u_lf.luma_next[6]$_DFFE_PP_/QN,u_lf.luma_row[6]$_DFFE_PP_/D
u_lf.luma_pair_low,128,u_lf,u_lf,29.8,70.9,u_lf.luma_pair_low[43]$_DFFE_PP_/QN,149.5,no,no,353.3,396.4,13.4,92.2,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,521.7,u_lf.luma_pair_low[49]$_DFFE_PP_/QN,u_lf.mbbf_wdata[49]$_DFFE_PP_/D
u_lf.luma_row,128,u_lf,u_lf,74.2,138.0,u_lf.luma_row[3]$_DFFE_PP_/QN,149.5,no,no,267.8,401.3,97.6,177.0,M1 M2 M3 M4 M5 M6 M7,,30,0,0,0,,,170.7,u_lf.luma_row[5]$_DFFE_PP_/QN,u_lf.u_luma_0.edge_sum_1[8]$_DFFE_PP_/D
u_lf.mbbf_wdata,256,u_lf,u_ls_cf0 u_ls_cf1 u_ls_cf2 u_ls_cf3 u_ls_yf0 u_ls_yf1 u_ls_yf2 u_ls_yf3 u_mbb_f,206.6,282.7,u_lf.mbbf_wdata[111]$_DFFE_PP_/QN,149.5,yes,yes,167.9,413.0,15.8,157.5,M1 M2 M3 M4 M5 M6 M7,,13,0,0,0,510.6,u_lf.mbbf_wdata[197]$_DFFE_PP_/QN,179.2,u_lf.mbbf_wdata[197]$_DFFE_PP_/QN,u_ls_yf1.u_macro/wd_in[69]
u_lf.u_bottom,256,u_lf,u_ls_cf0 u_ls_cf1 u_ls_cf2 u_ls_cf3,86.6,180.0,u_lf.u_bottom[55]$_DFFE_PP_/QN,149.5,yes,yes,265.5,397.5,3.4,91.9,M1 M2 M3 M4 M5 M6 M7,,8,0,0,0,387.3,u_lf.u_bottom[53]$_DFFE_PP_/QN,359.3,u_lf.u_bottom[53]$_DFFE_PP_/QN,u_ls_cf0.u_macro/wd_in[53]
u_lf.u_chroma_0.line_1,96,u_lf,u_lf,1.9,23.4,u_lf.u_chroma_0.line_1[40]$_DFFE_PP_/QN,149.5,no,no,362.4,410.8,42.3,98.7,M1 M2 M3 M4 M5,,2,0,0,0,,,707.0,u_lf.u_chroma_0.line_1[40]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_2[40]$_DFFE_PP_/D
u_lf.u_chroma_0.line_2,96,u_lf,u_lf,2.7,19.9,u_lf.u_chroma_0.line_2[32]$_DFFE_PP_/QN,149.5,no,no,362.4,411.9,42.0,97.3,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,715.1,u_lf.u_chroma_0.line_2[32]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_3[32]$_DFFE_PP_/D
u_lf.u_chroma_0.line_3,96,u_lf,u_lf,7.5,21.5,u_lf.u_chroma_0.line_3[51]$_DFFE_PP_/QN,149.5,no,no,361.7,413.0,41.7,96.8,M1 M2 M3 M4 M5 M6,,9,0,0,0,,,164.4,u_lf.u_chroma_0.line_3[8]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_4[8]$_DFFE_PP_/D
u_lf.u_chroma_0.line_4,96,u_lf,u_lf,19.6,66.2,u_lf.u_chroma_0.line_4[7]$_DFFE_PP_/QN,149.5,no,no,349.0,414.0,5.0,93.6,M1 M2 M3 M4 M5 M6 M7,,23,0,0,0,,,102.4,u_lf.u_chroma_0.line_4[72]$_DFFE_PP_/QN,u_lf.u_chroma_4.edge_sum_1[8]$_DFFE_PP_/D
u_lf.u_chroma_4.line_1,64,u_lf,u_lf,3.9,22.5,u_lf.u_chroma_4.line_1[6]$_DFFE_PP_/QN,149.5,no,no,388.7,414.7,49.3,88.7,M1 M2 M3 M4 M5,,1,0,0,0,,,728.0,u_lf.u_chroma_4.line_1[6]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_2[6]$_DFFE_PP_/D
u_lf.u_chroma_4.line_2,64,u_lf,u_lf,3.4,10.1,u_lf.u_chroma_4.line_2[46]$_DFFE_PP_/QN,149.5,no,no,388.7,415.0,46.6,87.9,M1 M2 M3 M4 M5,,1,0,0,0,,,747.9,u_lf.u_chroma_4.line_2[33]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_3[33]$_DFFE_PP_/D
u_lf.u_chroma_4.line_3,64,u_lf,u_lf,17.2,33.7,u_lf.u_chroma_4.line_3[39]$_DFFE_PP_/QN,149.5,no,no,389.6,415.2,45.8,83.0,M1 M2 M3 M4 M5,,8,0,0,0,,,135.8,u_lf.u_chroma_4.line_3[24]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_4[24]$_DFFE_PP_/D
u_lf.u_chroma_4.line_4,64,u_lf,u_lf,15.7,52.9,u_lf.u_chroma_4.line_4[53]$_DFFE_PP_/QN,149.5,no,no,387.6,415.9,15.8,76.0,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,,,587.1,u_lf.u_chroma_4.line_4[21]$_DFFE_PP_/QN,u_lf.chroma[893]$_DFFE_PP_/D
u_lf.u_luma_0.line_1,160,u_lf,u_lf,2.2,10.9,u_lf.u_luma_0.line_1[142]$_DFFE_PP_/QN,149.5,no,no,319.1,403.0,44.7,175.9,M1 M2 M3 M4 M5,,2,0,0,0,,,723.7,u_lf.u_luma_0.line_1[150]$_DFFE_PP_/QN,u_lf.u_luma_0.line_1[150]$_DFFE_PP_/D
u_lf.u_luma_0.line_2,160,u_lf,u_lf,2.4,21.4,u_lf.u_luma_0.line_2[72]$_DFFE_PP_/QN,149.5,no,no,322.2,405.7,43.9,177.0,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,724.5,u_lf.u_luma_0.line_2[72]$_DFFE_PP_/QN,u_lf.u_luma_0.line_3[72]$_DFFE_PP_/D
u_lf.u_luma_0.line_3,160,u_lf,u_lf,4.8,33.7,u_lf.u_luma_0.line_3[120]$_DFFE_PP_/QN,149.5,no,no,298.9,406.9,43.3,177.0,M1 M2 M3 M4 M5,,11,0,0,0,,,200.2,u_lf.u_luma_0.line_3[8]$_DFFE_PP_/QN,u_lf.u_luma_0.line_4[8]$_DFFE_PP_/D
u_lf.u_luma_0.line_4,160,u_lf,u_lf,18.1,98.9,u_lf.u_luma_0.line_4[18]$_DFFE_PP_/QN,149.5,no,no,297.9,408.4,5.8,177.0,M1 M2 M3 M4 M5 M6 M7,,20,0,0,0,,,160.2,u_lf.u_luma_0.line_4[48]$_DFFE_PP_/QN,u_lf.u_luma_4.high_1$_DFFE_PP_/D
u_lf.u_luma_12.line_1,128,u_lf,u_lf,2.4,10.1,u_lf.u_luma_12.line_1[23]$_DFFE_PP_/QN,149.5,no,no,330.5,407.2,100.8,173.2,M1 M2 M3 M4 M5,,1,0,0,0,,,732.2,u_lf.u_luma_12.line_1[39]$_DFFE_PP_/QN,u_lf.u_luma_12.line_2[39]$_DFFE_PP_/D
u_lf.u_luma_12.line_2,128,u_lf,u_lf,2.2,14.6,u_lf.u_luma_12.line_2[73]$_DFFE_PP_/QN,149.5,no,no,330.7,407.7,100.8,173.2,M1 M2 M3 M4 M5,,1,0,0,0,,,728.7,u_lf.u_luma_12.line_2[34]$_DFFE_PP_/QN,u_lf.u_luma_12.line_3[34]$_DFFE_PP_/D
u_lf.u_luma_12.line_3,128,u_lf,u_lf,3.8,19.6,u_lf.u_luma_12.line_3[99]$_DFFE_PP_/QN,149.5,no,no,331.4,408.2,101.4,173.2,M1 M2 M3 M4 M5 M6,,9,0,0,0,,,134.0,u_lf.u_luma_12.line_3[96]$_DFFE_PP_/QN,u_lf.u_luma_12.line_4[96]$_DFFE_PP_/D
u_lf.u_luma_12.line_4,128,u_lf,u_lf,4.6,32.7,u_lf.u_luma_12.line_4[2]$_DFFE_PP_/QN,149.5,no,no,331.1,408.9,98.4,174.6,M1 M2 M3 M4 M5 M6,,2,0,0,0,,,665.4,u_lf.u_luma_12.line_4[98]$_DFFE_PP_/QN,u_lf.luma[2170]$_DFFE_PP_/D
u_lf.u_luma_4.line_1,128,u_lf,u_lf,2.8,21.8,u_lf.u_luma_4.line_1[72]$_DFFE_PP_/QN,149.5,no,no,330.9,408.4,104.4,177.0,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,721.5,u_lf.u_luma_4.line_1[72]$_DFFE_PP_/QN,u_lf.u_luma_4.line_2[72]$_DFFE_PP_/D
u_lf.u_luma_4.line_2,128,u_lf,u_lf,2.1,16.4,u_lf.u_luma_4.line_2[107]$_DFFE_PP_/QN,149.5,no,no,333.6,409.0,103.3,176.7,M1 M2 M3 M4 M5,,1,0,0,0,,,736.0,u_lf.u_luma_4.line_2[78]$_DFFE_PP_/QN,u_lf.u_luma_4.line_3[78]$_DFFE_PP_/D
u_lf.u_luma_4.line_3,128,u_lf,u_lf,4.4,30.7,u_lf.u_luma_4.line_3[29]$_DFFE_PP_/QN,149.5,no,no,332.1,408.9,101.9,176.7,M1 M2 M3 M4 M5,,6,0,0,0,,,209.4,u_lf.u_luma_4.line_3[24]$_DFFE_PP_/QN,u_lf.u_luma_4.line_4[30]$_DFFE_PP_/D
u_lf.u_luma_4.line_4,128,u_lf,u_lf,11.0,38.0,u_lf.u_luma_4.line_4[74]$_DFFE_PP_/QN,149.5,no,no,330.7,409.3,101.4,176.7,M1 M2 M3 M4 M5,,24,0,0,0,,,111.7,u_lf.u_luma_4.line_4[64]$_DFFE_PP_/QN,u_lf.u_luma_8.edge_sum_1[8]$_DFFE_PP_/D
u_lf.u_luma_8.line_1,128,u_lf,u_lf,2.9,23.2,u_lf.u_luma_8.line_1[39]$_DFFE_PP_/QN,149.5,no,no,329.7,409.1,101.4,176.2,M1 M2 M3 M4 M5,,1,0,0,0,,,722.3,u_lf.u_luma_8.line_1[39]$_DFFE_PP_/QN,u_lf.u_luma_8.line_2[39]$_DFFE_PP_/D
u_lf.u_luma_8.line_2,128,u_lf,u_lf,3.0,36.1,u_lf.u_luma_8.line_2[101]$_DFFE_PP_/QN,149.5,no,no,328.9,408.0,100.3,175.9,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,704.4,u_lf.u_luma_8.line_2[101]$_DFFE_PP_/QN,u_lf.u_luma_8.line_3[101]$_DFFE_PP_/D
u_lf.u_luma_8.line_3,128,u_lf,u_lf,5.1,49.2,u_lf.u_luma_8.line_3[101]$_DFFE_PP_/QN,149.5,no,no,328.9,408.0,100.3,175.9,M1 M2 M3 M4 M5 M6,,8,0,0,0,,,192.4,u_lf.u_luma_8.line_3[56]$_DFFE_PP_/QN,u_lf.u_luma_8.line_4[56]$_DFFE_PP_/D
u_lf.u_luma_8.line_4,128,u_lf,u_lf,11.3,38.9,u_lf.u_luma_8.line_4[121]$_DFFE_PP_/QN,149.5,no,no,329.4,406.8,100.8,173.7,M1 M2 M3 M4 M5 M6 M7,,27,0,0,0,,,95.3,u_lf.u_luma_8.line_4[107]$_DFFE_PP_/QN,u_lf.u_luma_12.edge_sum_1[8]$_DFFE_PP_/D
u_ls_cf0.u_macro/rd_out,128,u_ls_cf0,u_lf,118.9,158.9,u_ls_cf0.u_macro/rd_out[127],149.5,yes,yes,265.5,395.6,2.2,43.9,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,186.1,u_ls_cf0.u_macro/rd_out[28],242.3,u_ls_cf0.u_macro/rd_out[28],u_lf.chroma[28]$_DFFE_PP_/D
u_ls_cf1.u_macro/rd_out,128,u_ls_cf1,u_lf,98.1,140.2,u_ls_cf1.u_macro/rd_out[103],149.5,no,no,280.8,395.3,2.2,39.3,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,374.4,u_ls_cf1.u_macro/rd_out[29],u_lf.chroma[157]$_DFFE_PP_/D
u_ls_cf2.u_macro/rd_out,128,u_ls_cf2,u_lf,61.2,90.7,u_ls_cf2.u_macro/rd_out[119],149.5,no,no,314.4,392.0,2.2,40.6,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,451.0,u_ls_cf2.u_macro/rd_out[40],u_lf.chroma[296]$_DFFE_PP_/D
u_ls_cf3.u_macro/rd_out,128,u_ls_cf3,u_lf,56.3,82.2,u_ls_cf3.u_macro/rd_out[7],149.5,no,no,329.6,388.0,2.2,54.1,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,268.3,u_ls_cf3.u_macro/rd_out[15],u_lf.chroma[399]$_DFFE_PP_/D
u_ls_ci.u_macro/rd_out,128,u_ls_ci,u_rec,204.8,235.8,u_ls_ci.u_macro/rd_out[60],149.5,yes,yes,134.4,294.6,2.2,109.2,M1 M2 M3 M4 M5 M6 M7,,5,0,0,0,207.5,u_ls_ci.u_macro/rd_out[42],503.1,u_ls_ci.u_macro/rd_out[42],u_rec.u_intra.above_u[42]$_DFFE_PP_/D
u_ls_yf0.u_macro/rd_out,128,u_ls_yf0,u_lf,189.2,241.7,u_ls_yf0.u_macro/rd_out[17],149.5,yes,yes,167.9,381.8,2.2,100.3,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,283.8,u_ls_yf0.u_macro/rd_out[18],285.5,u_ls_yf0.u_macro/rd_out[82],u_lf.luma[82]$_DFFE_PP_/D
u_ls_yf1.u_macro/rd_out,128,u_ls_yf1,u_lf,173.8,237.5,u_ls_yf1.u_macro/rd_out[9],149.5,yes,yes,183.2,385.5,2.2,100.3,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,240.4,u_ls_yf1.u_macro/rd_out[99],307.2,u_ls_yf1.u_macro/rd_out[99],u_lf.luma[227]$_DFFE_PP_/D
u_ls_yf2.u_macro/rd_out,128,u_ls_yf2,u_lf,135.7,207.1,u_ls_yf2.u_macro/rd_out[5],149.5,yes,yes,216.7,380.2,2.2,100.6,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,207.5,u_ls_yf2.u_macro/rd_out[114],386.1,u_ls_yf2.u_macro/rd_out[114],u_lf.luma[370]$_DFFE_PP_/D
u_ls_yf3.u_macro/rd_out,128,u_ls_yf3,u_lf,132.6,182.0,u_ls_yf3.u_macro/rd_out[5],149.5,yes,yes,232.0,377.0,2.2,106.0,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,209.8,u_ls_yf3.u_macro/rd_out[100],332.6,u_ls_yf3.u_macro/rd_out[100],u_lf.luma[484]$_DFFE_PP_/D
u_ls_yi.u_macro/rd_out,128,u_ls_yi,u_rec,230.4,260.9,u_ls_yi.u_macro/rd_out[7],149.5,yes,yes,119.1,292.0,2.2,104.6,M1 M2 M3 M4 M5 M6 M7,,4,0,0,0,175.0,u_ls_yi.u_macro/rd_out[125],509.8,u_ls_yi.u_macro/rd_out[65],u_rec.u_intra.above[65]$_DFFE_PP_/D
u_mbb_f.u_macro/rd_out,256,u_mbb_f,u_egress,62.7,97.6,u_mbb_f.u_macro/rd_out[57],149.5,no,no,413.0,440.7,97.6,177.0,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,395.4,u_mbb_f.u_macro/rd_out[8],u_egress.out_data_q[8]$_DFFE_PP_/D
u_mbb_r.u_macro/rd_out,256,u_mbb_r,u_lf,96.5,232.6,u_mbb_r.u_macro/rd_out[15],149.5,yes,yes,200.0,352.0,88.7,177.0,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,143.4,u_mbb_r.u_macro/rd_out[15],345.8,u_mbb_r.u_macro/rd_out[14],u_lf.chroma_row[14]$_DFFE_PP_/D
u_mc.collect[0],128,u_mc,u_mc,7.3,22.5,u_mc.collect[0][50]$_DFFE_PP_/QN,149.5,no,no,297.0,323.1,132.2,159.4,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,661.6,u_mc.collect[0][9]$_DFFE_PP_/QN,u_mc.pred[9]$_DFFE_PP_/D
u_mc.collect[1],128,u_mc,u_mc,5.2,11.9,u_mc.collect[1][50]$_DFFE_PP_/QN,149.5,no,no,297.0,315.1,133.8,159.4,M1 M2 M3 M4 M5,,1,0,0,0,,,662.5,u_mc.collect[1][67]$_DFFE_PP_/QN,u_mc.pred[35]$_DFFE_PP_/D
u_mc.collect[2],128,u_mc,u_mc,6.1,20.2,u_mc.collect[2][21]$_DFFE_PP_/QN,149.5,no,no,309.2,325.1,117.6,134.6,M1 M2 M3 M4 M5,,1,0,0,0,,,658.5,u_mc.collect[2][81]$_DFFE_PP_/QN,u_mc.pred[81]$_DFFE_PP_/D
u_mc.collect[3],128,u_mc,u_mc,7.0,13.5,u_mc.collect[3][49]$_DFFE_PP_/QN,149.5,no,no,304.3,319.7,101.1,121.1,M1 M2 M3 M4 M5,,1,0,0,0,,,649.9,u_mc.collect[3][18]$_DFFE_PP_/QN,u_mc.pred[114]$_DFFE_PP_/D
u_mc.in_bytes,72,u_mc,u_mc,41.6,58.5,u_mc.in_bytes[30]$_DFFE_PP_/QN,149.5,no,no,11.2,68.5,49.8,82.2,M1 M2 M3 M4 M5 M6 M7,,230,0,0,0,,,61.5,u_mc.in_bytes[42]$_DFFE_PP_/QN,u_mc.g_horizontal[3].u_filter.right_q[15]$_DFFE_PP_/D
u_mc.pred,128,u_mc,u_rec,29.6,49.1,u_mc.pred[74]$_DFFE_PP_/QN,149.5,no,no,278.3,319.3,108.9,154.8,M1 M2 M3 M4 M5 M6,,2,0,0,0,,,501.9,u_mc.pred[84]$_DFFE_PP_/QN,u_rec.s2_pred[84]$_DFFE_PP_/D
u_mc.row_bytes,136,u_mc,u_mc,18.7,56.0,u_mc.row_bytes[52]$_DFFE_PP_/QN,149.5,no,no,26.5,51.7,50.6,115.4,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,507.4,u_mc.row_bytes[66]$_DFFE_PP_/QN,u_mc.row_bytes[34]$_DFFE_PP_/D
u_port_ent.data_q,128,u_port_ent,u_ingress,123.9,160.9,u_port_ent.data_q[107]$_DFF_P_/QN,149.5,yes,yes,7.4,132.4,98.1,177.0,M1 M2 M3 M4 M5 M6 M7,,35,0,0,0,290.7,u_port_ent.data_q[118]$_DFF_P_/QN,177.1,u_port_ent.data_q[104]$_DFF_P_/QN,u_ingress.busy$_DFF_P_/D
u_port_ent.entry0_q,128,u_port_ent,u_ingress,76.9,99.5,u_port_ent.entry0_q[107]$_DFF_P_/QN,149.5,no,no,78.0,132.4,104.9,177.0,M1 M2 M3 M4 M5 M6 M7,,33,0,0,0,,,234.0,u_port_ent.entry0_q[106]$_DFF_P_/QN,u_ingress.busy$_DFF_P_/D
u_port_ent.entry1_q,128,u_port_ent,u_ingress,78.0,99.6,u_port_ent.entry1_q[107]$_DFF_P_/QN,149.5,no,no,72.4,132.4,104.6,177.0,M1 M2 M3 M4 M5 M6 M7,,33,0,0,0,,,217.6,u_port_ent.entry1_q[126]$_DFF_P_/QN,u_port_ent.ready_q$_DFF_P_/D
u_port_r.data_q,259,u_port_r,u_refetch,17.4,122.9,u_port_r.data_q[1]$_DFF_P_/QN,149.5,no,no,2.4,118.8,66.3,127.8,M1 M2 M3 M4 M5 M6 M7,,28,0,0,0,,,374.7,u_port_r.data_q[8]$_DFF_P_/QN,u_refetch.u_align.coarse_q[5][5]$_DFFE_PP_/D
u_port_r.entry0_q,259,u_port_r,u_refetch,11.7,120.0,u_port_r.entry0_q[2]$_DFF_P_/QN,149.5,no,no,6.6,118.8,66.6,127.8,M1 M2 M3 M4 M5 M6 M7,,27,0,0,0,,,417.5,u_port_r.entry0_q[5]$_DFF_P_/QN,u_refetch.u_align.coarse_q[20][2]$_DFFE_PP_/D
u_port_r.entry1_q,259,u_port_r,u_refetch,11.5,119.5,u_port_r.entry1_q[2]$_DFF_P_/QN,149.5,no,no,6.8,118.8,66.3,127.6,M1 M2 M3 M4 M5 M6 M7,,27,0,0,0,,,404.6,u_port_r.entry1_q[8]$_DFF_P_/QN,u_refetch.u_align.coarse_q[5][5]$_DFFE_PP_/D
u_rec.fifo,864,u_rec,u_rec,13.6,41.8,u_rec.fifo[200]$_DFFE_PP_/QN,149.5,no,no,243.0,293.6,121.1,167.5,M1 M2 M3 M4 M5 M6,,5,0,0,0,,,194.3,u_rec.fifo[567]$_DFFE_PP_/QN,u_rec.recon[121]$_DFFE_PP_/D
u_rec.last_rows,64,u_rec,u_ls_yi u_mbb_r,114.1,141.3,u_rec.last_rows[38]$_DFFE_PP_/QN,149.5,no,no,119.1,254.1,69.0,157.0,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,365.3,u_rec.last_rows[39]$_DFFE_PP_/QN,u_ls_yi.u_macro/wd_in[103]
u_rec.left_u_px,64,u_rec,u_rec,40.0,56.2,u_rec.left_u_px[0]$_DFFE_PP_/QN,149.5,no,no,257.4,306.5,99.8,143.2,M1 M2 M3 M4 M5 M6,,33,0,0,0,,,144.7,u_rec.left_u_px[58]$_DFFE_PP_/QN,u_rec.u_intra.part_low[10]$_DFFE_PP_/D
u_rec.left_v_px,64,u_rec,u_rec,40.9,55.9,u_rec.left_v_px[19]$_DFFE_PP_/QN,149.5,no,no,257.1,306.5,99.8,143.2,M1 M2 M3 M4 M5 M6,,33,0,0,0,,,126.5,u_rec.left_v_px[58]$_DFFE_PP_/QN,u_rec.u_intra.part_low[10]$_DFFE_PP_/D
u_rec.left_y_px,128,u_rec,u_rec,39.6,64.0,u_rec.left_y_px[32]$_DFFE_PP_/QN,149.5,no,no,255.5,306.5,99.8,143.2,M1 M2 M3 M4 M5 M6,,26,0,0,0,,,137.3,u_rec.left_y_px[58]$_DFFE_PP_/QN,u_rec.u_intra.part_low[10]$_DFFE_PP_/D
u_rec.recon,128,u_rec,u_ls_ci u_mbb_r,91.5,202.0,u_rec.recon[120]$_DFFE_PP_/QN,149.5,yes,yes,134.4,306.5,69.0,158.9,M1 M2 M3 M4 M5 M6 M7,,20,0,0,0,363.2,u_rec.recon[123]$_DFFE_PP_/QN,149.2,u_rec.recon[60]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[7]$_DFFE_PP_/D
u_rec.row_blocks,384,u_rec,u_ls_ci u_ls_yi u_mbb_r,54.6,195.6,u_rec.row_blocks[99]$_DFFE_PP_/QN,149.5,yes,yes,119.1,257.3,41.4,158.9,M1 M2 M3 M4 M5 M6 M7,,5,0,0,0,346.5,u_rec.row_blocks[108]$_DFFE_PP_/QN,251.4,u_rec.row_blocks[108]$_DFFE_PP_/QN,u_ls_yi.u_macro/wd_in[12]
u_rec.s2_pred,128,u_rec,u_rec,33.0,59.8,u_rec.s2_pred[46]$_DFFE_PP_/QN,149.5,no,no,249.8,308.2,121.1,156.7,M1 M2 M3 M4 M5 M6,,5,0,0,0,,,252.8,u_rec.s2_pred[120]$_DFFE_PP_/QN,u_rec.recon[121]$_DFFE_PP_/D
u_rec.u_bottom,64,u_rec,u_ls_ci,114.9,155.7,u_rec.u_bottom[2]$_DFFE_PP_/QN,149.5,yes,yes,134.4,243.6,41.4,101.7,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,217.2,u_rec.u_bottom[8]$_DFFE_PP_/QN,367.1,u_rec.u_bottom[14]$_DFFE_PP_/QN,u_ls_ci.u_macro/wd_in[14]
u_rec.u_intra.above,128,u_rec,u_rec,28.6,60.2,u_rec.u_intra.above[9]$_DFFE_PP_/QN,149.5,no,no,253.5,306.4,91.1,143.2,M1 M2 M3 M4 M5 M6 M7,,23,0,0,0,,,153.2,u_rec.u_intra.above[58]$_DFFE_PP_/QN,u_rec.u_intra.part_low[10]$_DFFE_PP_/D
u_rec.u_intra.above_u,64,u_rec,u_rec,49.3,93.8,u_rec.u_intra.above_u[42]$_DFFE_PP_/QN,149.5,no,no,221.6,303.5,88.7,132.2,M1 M2 M3 M4 M5 M6 M7,,34,0,0,0,,,127.2,u_rec.u_intra.above_u[8]$_DFFE_PP_/QN,u_rec.u_intra.part_low[10]$_DFFE_PP_/D
u_rec.u_intra.above_v,64,u_rec,u_rec,53.8,94.2,u_rec.u_intra.above_v[42]$_DFFE_PP_/QN,149.5,no,no,220.9,303.5,88.4,132.2,M1 M2 M3 M4 M5 M6 M7,,34,0,0,0,,,129.5,u_rec.u_intra.above_v[25]$_DFFE_PP_/QN,u_rec.u_intra.part_high[7]$_DFFE_PP_/D
u_rec.u_intra.edge_above,64,u_rec,u_rec,45.2,72.2,u_rec.u_intra.edge_above[35]$_DFFE_PP_/QN,149.5,no,no,264.3,307.2,102.5,150.5,M1 M2 M3 M4 M5 M6,,74,0,0,0,,,120.0,u_rec.u_intra.edge_above[0]$_DFFE_PP_/QN,u_rec.s2_pred[78]$_DFFE_PP_/D
u_refetch.u_align.out_data,168,u_refetch,u_rw_c0 u_rw_c1 u_rw_y0 u_rw_y1,104.7,130.5,u_refetch.u_align.out_data[2]$_DFF_P_/QN,149.5,no,no,27.8,63.5,21.7,157.5,M1 M2 M3 M4 M5 M6 M7,,6,0,0,0,,,435.1,u_refetch.u_align.out_data[19]$_DFF_P_/QN,u_rw_y0.u_macro/wd_in[19]
u_rw_c0.u_macro/rd_out,256,u_rw_c0,u_mc,86.8,130.5,u_rw_c0.u_macro/rd_out[0],149.5,no,no,26.5,51.7,50.6,177.0,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,327.2,u_rw_c0.u_macro/rd_out[69],u_mc.row_bytes[37]$_DFFE_PP_/D
u_rw_c1.u_macro/rd_out,256,u_rw_c1,u_mc,106.9,156.6,u_rw_c1.u_macro/rd_out[67],149.5,yes,yes,26.5,63.5,50.6,177.0,M1 M2 M3 M4 M5 M6 M7,,0,0,88,0,57.1,u_rw_c1.u_macro/rd_out[76],273.5,u_rw_c1.u_macro/rd_out[69],u_mc.row_bytes[37]$_DFFE_PP_/D
u_rw_y0.u_macro/rd_out,256,u_rw_y0,u_mc,57.3,114.5,u_rw_y0.u_macro/rd_out[84],149.5,no,no,26.5,51.7,2.2,115.4,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,432.6,u_rw_y0.u_macro/rd_out[41],u_mc.row_bytes[9]$_DFFE_PP_/D
u_rw_y1.u_macro/rd_out,256,u_rw_y1,u_mc,77.9,131.2,u_rw_y1.u_macro/rd_out[83],149.5,no,no,26.5,63.5,2.2,115.4,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,311.4,u_rw_y1.u_macro/rd_out[55],u_mc.row_bytes[23]$_DFFE_PP_/D
u_seq.count_q,160,u_seq,u_ahb,17.7,40.9,u_seq.count_q[132]$_DFF_P_/QN,149.5,no,no,238.3,266.3,136.2,176.7,M1 M2 M3 M4 M5 M6,,16,7,0,0,,,120.5,u_seq.count_q[96]$_DFF_P_/QN,u_seq.count_q[127]$_DFF_P_/D
u_seq.s1_mb,570,u_seq,u_cb0 u_cb1 u_itx u_ls_ci u_mbb_r u_mc u_rec u_refetch,37.4,237.3,u_seq.s1_mb[316]$_DFF_P_/QN,149.5,yes,yes,62.2,319.3,80.6,176.7,M1 M2 M3 M4 M5 M6 M7,,327,4,0,0,228.3,u_seq.s1_mb[92]$_DFF_P_/QN,41.4,u_seq.s1_mb[579]$_DFF_P_/QN,u_rec.u_intra.part_low[10]$_DFFE_PP_/D
