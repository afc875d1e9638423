bus,bits,from,to,span_um,max_span_um,third_um,held,x_from_um,x_to_um,y_from_um,y_to_um,layers,stations,repeaters,cut_bits,worst_slack_ps,worst_path_from,worst_path_to
axi_rdata,256,port,u_port_r,7.0,27.6,149.5,no,0.0,7.6,77.1,125.7,M1 M2 M3 M4 M5 M6,,1293,0,154.9,axi_rdata[34],u_port_r.data_q[37]$_DFF_P_/D
ent_data,128,port,u_port_ent,62.7,98.6,149.5,no,0.0,77.5,92.0,127.8,M1 M2 M3 M4 M5 M6 M7,,468,0,303.3,ent_data[55],u_port_ent.data_q[55]$_DFF_P_/D
u_cb0.u_macro/rd_out,64,u_cb0,u_itx,138.6,154.4,149.5,no,119.1,269.3,141.1,177.0,M1 M2 M3 M4 M5 M6 M7,,242,0,15.5,u_cb0.u_macro/rd_out[33],u_itx.low_b[46]$_DFFE_PP_/D
u_cb1.u_macro/rd_out,64,u_cb1,u_itx,123.3,139.1,149.5,no,134.4,269.3,141.1,177.0,M1 M2 M3 M4 M5 M6 M7,,242,0,34.0,u_cb1.u_macro/rd_out[17],u_itx.low_b[31]$_DFFE_PP_/D
u_dq.factors,216,u_dq,u_itx,17.6,33.6,149.5,no,235.5,261.2,142.7,165.6,M1 M2 M3 M4 M5 M6,,109,0,463.5,u_dq.factors[120]$_DFFE_PP_/QN,u_itx.first_factor_a[3]$_DFFE_PP_/D
u_egress.out_data_q,256,u_egress,port,28.3,36.1,149.5,no,416.3,448.4,100.6,128.3,M1 M2 M3 M4 M5 M6 M7,,512,0,255.7,u_egress.out_data_q[147]$_DFFE_PP_/QN,pix_data[147]
u_ingress.coef_data,112,u_ingress,u_cb0 u_cb1,39.8,72.6,149.5,no,103.7,145.2,108.4,167.3,M1 M2 M3 M4 M5 M6 M7,,301,0,501.3,u_ingress.coef_data[69]$_DFFE_PP_/QN,u_cb0.u_macro/wd_in[13]
u_ingress.frame,512,u_ingress,u_ahb u_dq u_egress u_lf u_mbb_f u_rec u_refetch u_seq,40.7,315.3,149.5,no,76.4,445.4,89.2,163.5,M1 M2 M3 M4 M5 M6 M7,,766,0,107.4,u_ingress.frame[526]$_DFFE_PP_/QN,u_refetch.product[19]$_DFFE_PP_/D
u_ingress.mb,592,u_ingress,u_cb0 u_cb1 u_refetch u_seq,1.5,122.5,149.5,no,76.4,237.2,91.4,170.5,M1 M2 M3 M4 M5 M6 M7,,717,0,80.9,u_ingress.mb[566]$_DFFE_PP_/QN,u_refetch.hand_address[29]$_DFFE_PP_/D
u_itx.assembled,108,u_itx,u_itx,13.0,24.6,149.5,no,271.5,295.5,105.2,140.5,M1 M2 M3 M4 M5 M6 M7,,98,0,669.2,u_itx.assembled[83]$_DFFE_PP_/QN,u_itx.res[83]$_DFFE_PP_/D
u_itx.dc_store,256,u_itx,u_itx,46.0,59.0,149.5,no,271.5,311.2,105.2,145.7,M1 M2 M3 M4 M5 M6 M7,,276,0,212.3,u_itx.dc_store[56]$_DFFE_PP_/QN,u_itx.res[18]$_DFFE_PP_/D
u_itx.low_b,64,u_itx,u_itx,34.7,63.8,149.5,no,239.0,293.7,156.5,177.0,M1 M2 M3 M4 M5 M6 M7,,136,0,206.8,u_itx.low_b[54]$_DFFE_PP_/QN,u_itx.transpose1[126]$_DFFE_PP_/D
u_itx.res,144,u_itx,u_rec,21.6,54.5,149.5,no,243.3,293.7,96.5,142.4,M1 M2 M3 M4 M5 M6,,142,0,611.5,u_itx.res[135]$_DFFE_PP_/QN,u_rec.fifo[711]$_DFFE_PP_/D
u_itx.second,144,u_itx,u_itx,1.7,3.3,149.5,no,271.0,295.2,105.2,140.5,M1 M2 M3 M4 M5,,142,0,696.9,u_itx.second[124]$_DFFE_PP_/QN,u_itx.res[124]$_DFFE_PP_/D
u_itx.tokens,107,u_itx,u_itx,4.1,86.9,149.5,no,236.5,331.3,105.2,177.0,M1 M2 M3 M4 M5 M6 M7,,1029,8,25.5,u_itx.tokens[94]$_DFFE_PP_/QN,u_itx.u_row.s3[14]$_DFFE_PP_/D
u_itx.transpose1,256,u_itx,u_itx,42.0,57.4,149.5,no,261.9,311.5,150.5,177.0,M1 M2 M3 M4 M5 M6 M7,,592,0,34.7,u_itx.transpose1[232]$_DFFE_PP_/QN,u_itx.u_column.s3[11]$_DFFE_PP_/D
u_itx.transpose2,256,u_itx,u_itx,45.8,60.6,149.5,no,294.0,331.6,116.5,159.4,M1 M2 M3 M4 M5 M6 M7,,638,19,33.0,u_itx.transpose2[247]$_DFFE_PP_/QN,u_itx.u_row.s3[10]$_DFFE_PP_/D
u_lf.chroma,1536,u_lf,u_lf,10.0,106.7,149.5,no,318.6,416.2,5.8,96.0,M1 M2 M3 M4 M5 M6 M7,,1781,0,91.0,u_lf.chroma[256]$_DFFE_PP_/QN,u_lf.u_chroma_0.edge_sum_1[6]$_DFFE_PP_/D
u_lf.chroma_group,192,u_lf,u_lf,22.7,78.8,149.5,no,288.2,387.5,3.9,103.0,M1 M2 M3 M4 M5 M6 M7,,223,0,588.5,u_lf.chroma_group[17]$_DFFE_PP_/QN,u_lf.u_bottom[17]$_DFFE_PP_/D
u_lf.chroma_next,192,u_lf,u_lf,2.7,112.4,149.5,no,253.8,337.4,103.8,176.4,M1 M2 M3 M4 M5 M6 M7,,152,0,619.1,u_lf.chroma_next[14]$_DFFE_PP_/QN,u_lf.chroma_row[14]$_DFFE_PP_/D
u_lf.chroma_row,64,u_lf,u_lf,147.7,208.8,149.5,no,259.5,407.7,68.4,175.6,M1 M2 M3 M4 M5 M6 M7,,203,0,108.0,u_lf.chroma_row[0]$_DFFE_PP_/QN,u_lf.u_chroma_0.interior_ok_1$_DFFE_PP_/D
u_lf.luma,2560,u_lf,u_lf,6.7,258.6,149.5,no,196.8,414.2,3.1,175.6,M1 M2 M3 M4 M5 M6 M7,,3333,0,91.7,u_lf.luma[384]$_DFFE_PP_/QN,u_lf.u_luma_0.edge_sum_1[8]$_DFFE_PP_/D
u_lf.luma_next,128,u_lf,u_lf,3.6,94.3,149.5,no,253.9,337.9,103.3,176.7,M1 M2 M3 M4 M5 M6 M7,,128,0,649.9,u_lf.luma_next[23]$_DFFE_PP_/QN,u_lf.luma_row[23]$_DFFE_PP_/D
u_lf.luma_pair_low,128,u_lf,u_lf,40.1,94.2,149.5,no,318.6,386.3,8.0,96.0,M1 M2 M3 M4 M5 M6 M7,,202,0,523.5,u_lf.luma_pair_low[109]$_DFFE_PP_/QN,u_lf.mbbf_wdata[109]$_DFFE_PP_/D
u_lf.luma_row,128,u_lf,u_lf,61.5,177.5,149.5,no,258.3,397.7,89.8,175.6,M1 M2 M3 M4 M5 M6 M7,,276,0,113.6,u_lf.luma_row[8]$_DFFE_PP_/QN,u_lf.u_luma_0.interior_ok_1$_DFFE_PP_/D
u_lf.mbbf_wdata,256,u_lf,u_ls_cf0 u_ls_cf1 u_ls_cf2 u_ls_cf3 u_ls_yf0 u_ls_yf1 u_ls_yf2 u_ls_yf3 u_mbb_f,198.7,256.2,149.5,yes,167.9,413.0,25.0,157.5,M1 M2 M3 M4 M5 M6 M7,,1141,0,348.4,u_lf.mbbf_wdata[220]$_DFFE_PP_/QN,u_ls_yf1.u_macro/wd_in[92]
u_lf.u_bottom,256,u_lf,u_ls_cf0 u_ls_cf1 u_ls_cf2 u_ls_cf3,65.5,169.8,149.5,no,265.5,387.6,3.9,103.0,M1 M2 M3 M4 M5 M6 M7,,1018,0,427.6,u_lf.u_bottom[66]$_DFFE_PP_/QN,u_ls_cf1.u_macro/wd_in[2]
u_lf.u_chroma_0.line_1,96,u_lf,u_lf,2.3,12.3,149.5,no,357.7,408.9,50.9,93.3,M1 M2 M3 M4 M5,,101,0,728.9,u_lf.u_chroma_0.line_1[94]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_1[94]$_DFFE_PP_/D
u_lf.u_chroma_0.line_2,96,u_lf,u_lf,2.9,17.2,149.5,no,350.4,410.2,50.9,97.9,M1 M2 M3 M4 M5,,89,0,721.5,u_lf.u_chroma_0.line_2[7]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_3[7]$_DFFE_PP_/D
u_lf.u_chroma_0.line_3,96,u_lf,u_lf,10.7,29.7,149.5,no,338.4,411.2,50.9,97.9,M1 M2 M3 M4 M5,,137,0,189.1,u_lf.u_chroma_0.line_3[48]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_4[48]$_DFFE_PP_/D
u_lf.u_chroma_0.line_4,96,u_lf,u_lf,19.9,64.7,149.5,no,327.6,414.8,15.8,95.7,M1 M2 M3 M4 M5 M6 M7,,156,0,71.6,u_lf.u_chroma_0.line_4[48]$_DFFE_PP_/QN,u_lf.u_chroma_4.interior_ok_1$_DFFE_PP_/D
u_lf.u_chroma_4.line_1,64,u_lf,u_lf,4.3,46.1,149.5,no,395.5,415.8,16.9,88.2,M1 M2 M3 M4 M5 M6,,60,0,685.6,u_lf.u_chroma_4.line_1[3]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_2[3]$_DFFE_PP_/D
u_lf.u_chroma_4.line_2,64,u_lf,u_lf,3.6,14.2,149.5,no,394.6,416.2,15.8,87.1,M1 M2 M3 M4 M5,,60,0,732.9,u_lf.u_chroma_4.line_2[36]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_3[36]$_DFFE_PP_/D
u_lf.u_chroma_4.line_3,64,u_lf,u_lf,22.3,59.0,149.5,no,394.6,415.4,14.7,86.5,M1 M2 M3 M4 M5,,74,0,162.3,u_lf.u_chroma_4.line_3[24]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_4[26]$_DFFE_PP_/D
u_lf.u_chroma_4.line_4,64,u_lf,u_lf,12.1,60.2,149.5,no,389.7,415.2,9.9,77.6,M1 M2 M3 M4 M5 M6 M7,,170,0,605.9,u_lf.u_chroma_4.line_4[24]$_DFFE_PP_/QN,u_lf.chroma[1016]$_DFFE_PP_/D
u_lf.u_luma_0.line_1,160,u_lf,u_lf,2.1,27.4,149.5,no,315.9,399.0,49.8,175.6,M1 M2 M3 M4 M5 M6,,174,0,676.6,u_lf.u_luma_0.line_1[131]$_DFFE_PP_/QN,u_lf.u_luma_0.line_1[131]$_DFFE_PP_/D
u_lf.u_luma_0.line_2,160,u_lf,u_lf,1.7,25.4,149.5,no,316.6,400.0,49.5,175.9,M1 M2 M3 M4 M5 M6,,102,0,701.5,u_lf.u_luma_0.line_2[82]$_DFFE_PP_/QN,u_lf.u_luma_0.line_3[82]$_DFFE_PP_/D
u_lf.u_luma_0.line_3,160,u_lf,u_lf,3.2,34.3,149.5,no,318.1,400.5,49.5,176.7,M1 M2 M3 M4 M5 M6,,143,0,180.9,u_lf.u_luma_0.line_3[40]$_DFFE_PP_/QN,u_lf.u_luma_0.line_4[40]$_DFFE_PP_/D
u_lf.u_luma_0.line_4,160,u_lf,u_lf,16.4,206.4,149.5,no,199.2,399.7,4.5,177.0,M1 M2 M3 M4 M5 M6 M7,,201,0,89.8,u_lf.u_luma_0.line_4[56]$_DFFE_PP_/QN,u_lf.u_luma_4.edge_sum_1[8]$_DFFE_PP_/D
u_lf.u_luma_12.line_1,128,u_lf,u_lf,2.1,27.6,149.5,no,337.6,407.2,94.9,172.1,M1 M2 M3 M4 M5,,109,0,705.5,u_lf.u_luma_12.line_1[48]$_DFFE_PP_/QN,u_lf.u_luma_12.line_2[48]$_DFFE_PP_/D
u_lf.u_luma_12.line_2,128,u_lf,u_lf,2.1,16.3,149.5,no,336.6,407.2,95.4,172.1,M1 M2 M3 M4 M5 M6,,122,0,731.7,u_lf.u_luma_12.line_2[85]$_DFFE_PP_/QN,u_lf.u_luma_12.line_3[85]$_DFFE_PP_/D
u_lf.u_luma_12.line_3,128,u_lf,u_lf,2.8,30.0,149.5,no,336.0,407.7,95.7,171.9,M1 M2 M3 M4 M5,,155,0,198.5,u_lf.u_luma_12.line_3[89]$_DFFE_PP_/QN,u_lf.u_luma_12.line_4[94]$_DFFE_PP_/D
u_lf.u_luma_12.line_4,128,u_lf,u_lf,5.2,59.8,149.5,no,333.2,410.2,59.5,171.9,M1 M2 M3 M4 M5 M6,,129,0,588.0,u_lf.u_luma_12.line_4[4]$_DFFE_PP_/QN,u_lf.luma[636]$_DFFE_PP_/D
u_lf.u_luma_4.line_1,128,u_lf,u_lf,2.2,17.3,149.5,no,335.9,399.7,97.1,177.0,M1 M2 M3 M4 M5,,84,0,732.8,u_lf.u_luma_4.line_1[59]$_DFFE_PP_/QN,u_lf.u_luma_4.line_2[59]$_DFFE_PP_/D
u_lf.u_luma_4.line_2,128,u_lf,u_lf,1.8,9.8,149.5,no,340.0,400.8,96.3,176.7,M1 M2 M3 M4 M5,,84,0,742.8,u_lf.u_luma_4.line_2[59]$_DFFE_PP_/QN,u_lf.u_luma_4.line_3[59]$_DFFE_PP_/D
u_lf.u_luma_4.line_3,128,u_lf,u_lf,4.0,24.5,149.5,no,341.3,401.8,94.6,177.0,M1 M2 M3 M4 M5,,98,0,182.7,u_lf.u_luma_4.line_3[24]$_DFFE_PP_/QN,u_lf.u_luma_4.line_4[28]$_DFFE_PP_/D
u_lf.u_luma_4.line_4,128,u_lf,u_lf,11.9,32.5,149.5,no,342.3,402.6,94.4,177.0,M1 M2 M3 M4 M5 M6,,127,0,134.3,u_lf.u_luma_4.line_4[56]$_DFFE_PP_/QN,u_lf.u_luma_8.high_1$_DFFE_PP_/D
u_lf.u_luma_8.line_1,128,u_lf,u_lf,2.4,27.1,149.5,no,341.6,403.5,94.1,177.0,M1 M2 M3 M4 M5,,76,0,717.8,u_lf.u_luma_8.line_1[38]$_DFFE_PP_/QN,u_lf.u_luma_8.line_2[38]$_DFFE_PP_/D
u_lf.u_luma_8.line_2,128,u_lf,u_lf,2.7,24.2,149.5,no,340.5,404.6,93.8,175.9,M1 M2 M3 M4 M5 M6,,95,0,723.5,u_lf.u_luma_8.line_2[111]$_DFFE_PP_/QN,u_lf.u_luma_8.line_3[111]$_DFFE_PP_/D
u_lf.u_luma_8.line_3,128,u_lf,u_lf,3.1,27.6,149.5,no,339.6,406.3,93.8,173.5,M1 M2 M3 M4 M5,,110,0,190.7,u_lf.u_luma_8.line_3[56]$_DFFE_PP_/QN,u_lf.u_luma_8.line_4[56]$_DFFE_PP_/D
u_lf.u_luma_8.line_4,128,u_lf,u_lf,11.4,32.9,149.5,no,339.2,406.3,93.8,172.1,M1 M2 M3 M4 M5 M6,,136,0,131.0,u_lf.u_luma_8.line_4[80]$_DFFE_PP_/QN,u_lf.u_luma_12.interior_ok_1$_DFFE_PP_/D
u_ls_cf0.u_macro/rd_out,128,u_ls_cf0,u_lf,117.5,150.7,149.5,no,265.5,385.0,2.2,93.0,M1 M2 M3 M4 M5 M6 M7,,129,0,270.1,u_ls_cf0.u_macro/rd_out[71],u_lf.chroma[71]$_DFFE_PP_/D
u_ls_cf1.u_macro/rd_out,128,u_ls_cf1,u_lf,96.0,121.3,149.5,no,280.8,384.9,2.2,90.6,M1 M2 M3 M4 M5 M6 M7,,125,0,351.5,u_ls_cf1.u_macro/rd_out[50],u_lf.chroma[178]$_DFFE_PP_/D
u_ls_cf2.u_macro/rd_out,128,u_ls_cf2,u_lf,52.5,84.2,149.5,no,314.4,383.6,2.2,53.9,M1 M2 M3 M4 M5 M6 M7,,54,0,365.8,u_ls_cf2.u_macro/rd_out[14],u_lf.chroma[270]$_DFFE_PP_/D
u_ls_cf3.u_macro/rd_out,128,u_ls_cf3,u_lf,44.3,74.3,149.5,no,329.6,380.6,2.2,47.9,M1 M2 M3 M4 M5 M6 M7,,0,0,439.6,u_ls_cf3.u_macro/rd_out[35],u_lf.chroma[419]$_DFFE_PP_/D
u_ls_ci.u_macro/rd_out,128,u_ls_ci,u_rec,96.2,134.9,149.5,no,134.4,178.7,2.2,115.7,M1 M2 M3 M4 M5 M6 M7,,0,0,554.2,u_ls_ci.u_macro/rd_out[16],u_rec.u_intra.above_u[16]$_DFFE_PP_/D
u_ls_yf0.u_macro/rd_out,128,u_ls_yf0,u_lf,188.9,251.6,149.5,yes,167.9,382.6,2.2,103.3,M1 M2 M3 M4 M5 M6 M7,,17,0,298.8,u_ls_yf0.u_macro/rd_out[63],u_lf.luma[63]$_DFFE_PP_/D
u_ls_yf1.u_macro/rd_out,128,u_ls_yf1,u_lf,120.0,222.0,149.5,no,183.2,384.1,2.2,94.6,M1 M2 M3 M4 M5 M6 M7,,0,0,447.8,u_ls_yf1.u_macro/rd_out[52],u_lf.luma[180]$_DFFE_PP_/D
u_ls_yf2.u_macro/rd_out,128,u_ls_yf2,u_lf,110.3,194.3,149.5,no,216.7,383.7,2.2,104.1,M1 M2 M3 M4 M5 M6 M7,,7,0,312.3,u_ls_yf2.u_macro/rd_out[6],u_lf.luma[262]$_DFFE_PP_/D
u_ls_yf3.u_macro/rd_out,128,u_ls_yf3,u_lf,117.4,176.5,149.5,no,232.0,378.5,2.2,97.9,M1 M2 M3 M4 M5 M6 M7,,3,0,350.7,u_ls_yf3.u_macro/rd_out[56],u_lf.luma[440]$_DFFE_PP_/D
u_ls_yi.u_macro/rd_out,128,u_ls_yi,u_rec,110.8,153.1,149.5,no,119.1,183.3,2.2,115.7,M1 M2 M3 M4 M5 M6 M7,,0,0,520.9,u_ls_yi.u_macro/rd_out[89],u_rec.u_intra.above[89]$_DFFE_PP_/D
u_mbb_f.u_macro/rd_out,256,u_mbb_f,u_egress,62.4,100.5,149.5,no,413.0,445.4,100.6,177.0,M1 M2 M3 M4 M5 M6 M7,,0,0,499.6,u_mbb_f.u_macro/rd_out[8],u_egress.out_data_q[8]$_DFFE_PP_/D
u_mbb_r.u_macro/rd_out,256,u_mbb_r,u_lf,122.6,205.6,149.5,no,200.0,337.9,103.3,177.0,M1 M2 M3 M4 M5 M6 M7,,5,0,451.0,u_mbb_r.u_macro/rd_out[5],u_lf.chroma_row[5]$_DFFE_PP_/D
u_mc.collect[0],128,u_mc,u_mc,6.6,20.9,149.5,no,178.9,242.4,106.8,127.3,M1 M2 M3 M4 M5,,128,0,627.2,u_mc.collect[0][3]$_DFFE_PP_/QN,u_mc.pred[3]$_DFFE_PP_/D
u_mc.collect[1],128,u_mc,u_mc,6.2,14.0,149.5,no,186.7,252.4,98.1,123.5,M1 M2 M3 M4 M5 M6,,128,0,654.0,u_mc.collect[1][15]$_DFFE_PP_/QN,u_mc.pred[47]$_DFFE_PP_/D
u_mc.collect[2],128,u_mc,u_mc,6.1,17.4,149.5,no,182.9,251.4,106.2,126.5,M1 M2 M3 M4 M5 M6,,128,0,641.4,u_mc.collect[2][65]$_DFFE_PP_/QN,u_mc.pred[65]$_DFFE_PP_/D
u_mc.collect[3],128,u_mc,u_mc,3.9,16.1,149.5,no,188.6,246.3,92.2,106.2,M1 M2 M3 M4 M5,,128,0,684.5,u_mc.collect[3][56]$_DFFE_PP_/QN,u_mc.pred[120]$_DFFE_PP_/D
u_mc.in_bytes,72,u_mc,u_mc,36.4,51.0,149.5,no,9.1,61.8,51.4,86.8,M1 M2 M3 M4 M5 M6 M7,,646,0,36.1,u_mc.in_bytes[42]$_DFFE_PP_/QN,u_mc.g_horizontal[2].u_filter.right_q[15]$_DFFE_PP_/D
u_mc.pred,128,u_mc,u_rec,19.9,47.7,149.5,no,183.4,246.0,96.0,124.3,M1 M2 M3 M4 M5 M6,,20,0,491.1,u_mc.pred[83]$_DFFE_PP_/QN,u_rec.s2_pred[83]$_DFFE_PP_/D
u_mc.row_bytes,136,u_mc,u_mc,19.9,82.8,149.5,no,27.6,49.6,50.9,129.5,M1 M2 M3 M4 M5 M6 M7,,138,0,470.6,u_mc.row_bytes[81]$_DFFE_PP_/QN,u_mc.row_bytes[49]$_DFFE_PP_/D
u_port_ent.data_q,128,u_port_ent,u_ingress,99.1,164.2,149.5,no,33.1,162.0,95.2,153.0,M1 M2 M3 M4 M5 M6 M7,,381,0,180.3,u_port_ent.data_q[91]$_DFF_P_/QN,u_ingress.busy$_DFF_P_/D
u_port_ent.entry0_q,128,u_port_ent,u_ingress,63.2,97.4,149.5,no,79.6,162.0,103.3,153.0,M1 M2 M3 M4 M5 M6 M7,,227,0,238.4,u_port_ent.entry0_q[87]$_DFF_P_/QN,u_ingress.busy$_DFF_P_/D
u_port_ent.entry1_q,128,u_port_ent,u_ingress,64.5,97.2,149.5,no,79.3,162.0,103.3,153.0,M1 M2 M3 M4 M5 M6 M7,,227,0,236.0,u_port_ent.entry1_q[121]$_DFF_P_/QN,u_ingress.busy$_DFF_P_/D
u_port_r.data_q,259,u_port_r,u_refetch,21.0,75.1,149.5,no,3.6,80.0,74.9,127.8,M1 M2 M3 M4 M5 M6 M7,,517,0,341.7,u_port_r.data_q[0]$_DFF_P_/QN,u_refetch.outstanding[4]$_DFF_P_/D
u_port_r.entry0_q,259,u_port_r,u_refetch,14.6,71.8,149.5,no,7.7,80.0,74.9,127.8,M1 M2 M3 M4 M5 M6 M7,,254,0,381.9,u_port_r.entry0_q[0]$_DFF_P_/QN,u_refetch.outstanding[3]$_DFF_P_/D
u_port_r.entry1_q,259,u_port_r,u_refetch,14.7,72.2,149.5,no,7.7,80.0,75.2,127.8,M1 M2 M3 M4 M5 M6 M7,,254,0,370.1,u_port_r.entry1_q[0]$_DFF_P_/QN,u_refetch.outstanding[3]$_DFF_P_/D
u_rec.fifo,864,u_rec,u_rec,40.3,79.0,149.5,no,210.6,293.4,96.5,142.4,M1 M2 M3 M4 M5 M6 M7,,416,0,198.8,u_rec.fifo[63]$_DFFE_PP_/QN,u_rec.recon[62]$_DFFE_PP_/D
u_rec.last_rows,64,u_rec,u_ls_yi u_mbb_r,100.4,125.1,149.5,no,119.1,202.7,69.0,153.5,M1 M2 M3 M4 M5 M6 M7,,341,0,456.7,u_rec.last_rows[48]$_DFFE_PP_/QN,u_mbb_r.u_macro/wd_in[240]
u_rec.left_u_px,64,u_rec,u_rec,59.7,84.3,149.5,no,148.6,221.8,97.3,120.3,M1 M2 M3 M4 M5 M6 M7,,206,0,119.6,u_rec.left_u_px[30]$_DFFE_PP_/QN,u_rec.u_intra.part_low[9]$_DFFE_PP_/D
u_rec.left_v_px,64,u_rec,u_rec,57.1,82.5,149.5,no,149.0,221.8,99.2,120.3,M1 M2 M3 M4 M5 M6 M7,,206,0,134.7,u_rec.left_v_px[34]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[7]$_DFFE_PP_/D
u_rec.left_y_px,128,u_rec,u_rec,60.2,87.5,149.5,no,144.7,221.8,95.7,120.3,M1 M2 M3 M4 M5 M6 M7,,270,0,112.0,u_rec.left_y_px[22]$_DFFE_PP_/QN,u_rec.u_intra.part_low[9]$_DFFE_PP_/D
u_rec.recon,128,u_rec,u_ls_ci u_mbb_r,73.3,160.7,149.5,no,129.7,255.2,69.0,156.7,M1 M2 M3 M4 M5 M6 M7,,711,0,99.1,u_rec.recon[93]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[6]$_DFFE_PP_/D
u_rec.row_blocks,384,u_rec,u_ls_ci u_ls_yi u_mbb_r,31.3,157.6,149.5,no,96.8,207.8,41.4,157.5,M1 M2 M3 M4 M5 M6 M7,,1250,0,393.2,u_rec.row_blocks[100]$_DFFE_PP_/QN,u_rec.u_bottom[4]$_DFFE_PP_/D
u_rec.s2_pred,128,u_rec,u_rec,24.1,50.7,149.5,no,203.3,254.2,98.7,131.4,M1 M2 M3 M4 M5 M6 M7,,103,0,230.5,u_rec.s2_pred[56]$_DFFE_PP_/QN,u_rec.recon[56]$_DFFE_PP_/D
u_rec.u_bottom,64,u_rec,u_ls_ci,44.0,58.4,149.5,no,96.4,142.8,41.4,94.1,M1 M2 M3 M4 M5 M6 M7,,285,0,533.9,u_rec.u_bottom[40]$_DFFE_PP_/QN,u_ls_ci.u_macro/wd_in[40]
u_rec.u_intra.above,128,u_rec,u_rec,44.5,95.7,149.5,no,130.5,219.0,88.7,120.3,M1 M2 M3 M4 M5 M6 M7,,259,0,122.8,u_rec.u_intra.above[54]$_DFFE_PP_/QN,u_rec.u_intra.part_low[9]$_DFFE_PP_/D
u_rec.u_intra.above_u,64,u_rec,u_rec,47.8,73.3,149.5,no,140.2,212.7,89.0,113.3,M1 M2 M3 M4 M5 M6 M7,,177,0,122.1,u_rec.u_intra.above_u[38]$_DFFE_PP_/QN,u_rec.u_intra.part_low[9]$_DFFE_PP_/D
u_rec.u_intra.above_v,64,u_rec,u_rec,49.1,72.9,149.5,no,140.7,212.7,89.0,113.3,M1 M2 M3 M4 M5 M6 M7,,177,0,119.9,u_rec.u_intra.above_v[54]$_DFFE_PP_/QN,u_rec.u_intra.part_low[9]$_DFFE_PP_/D
u_rec.u_intra.edge_above,64,u_rec,u_rec,51.2,70.7,149.5,no,181.5,230.6,93.6,124.3,M1 M2 M3 M4 M5 M6 M7,,293,0,66.0,u_rec.u_intra.edge_above[17]$_DFFE_PP_/QN,u_rec.s2_pred[48]$_DFFE_PP_/D
u_refetch.u_align.out_data,168,u_refetch,u_rw_c0 u_rw_c1 u_rw_y0 u_rw_y1,105.2,130.1,149.5,no,30.4,63.9,21.7,157.5,M1 M2 M3 M4 M5 M6 M7,,850,0,498.3,u_refetch.u_align.out_data[68]$_DFF_P_/QN,u_rw_c1.u_macro/wd_in[68]
u_rw_c0.u_macro/rd_out,256,u_rw_c0,u_mc,87.9,130.8,149.5,no,27.6,48.7,50.9,177.0,M1 M2 M3 M4 M5 M6 M7,,1,0,371.7,u_rw_c0.u_macro/rd_out[130],u_mc.row_bytes[98]$_DFFE_PP_/D
u_rw_c1.u_macro/rd_out,256,u_rw_c1,u_mc,111.3,158.4,149.5,no,27.6,63.5,50.9,177.0,M1 M2 M3 M4 M5 M6 M7,,1,0,355.6,u_rw_c1.u_macro/rd_out[130],u_mc.row_bytes[98]$_DFFE_PP_/D
u_rw_y0.u_macro/rd_out,256,u_rw_y0,u_mc,56.1,132.9,149.5,no,27.6,48.7,2.2,129.5,M1 M2 M3 M4 M5 M6 M7,,20,0,375.9,u_rw_y0.u_macro/rd_out[155],u_mc.row_bytes[123]$_DFFE_PP_/D
u_rw_y1.u_macro/rd_out,256,u_rw_y1,u_mc,82.1,145.9,149.5,no,27.6,63.5,2.2,129.5,M1 M2 M3 M4 M5 M6 M7,,20,0,373.4,u_rw_y1.u_macro/rd_out[155],u_mc.row_bytes[123]$_DFFE_PP_/D
u_seq.count_q,160,u_seq,u_ahb,17.9,34.7,149.5,no,156.1,179.6,145.1,176.2,M1 M2 M3 M4 M5 M6,,153,2,116.5,u_seq.count_q[96]$_DFF_P_/QN,u_seq.count_q[127]$_DFF_P_/D
u_seq.s1_mb,570,u_seq,u_cb0 u_cb1 u_itx u_ls_ci u_mbb_r u_mc u_rec u_refetch,57.3,219.4,149.5,no,76.4,325.2,80.6,177.0,M1 M2 M3 M4 M5 M6 M7,,886,4,23.7,u_seq.s1_mb[583]$_DFF_P_/QN,u_rec.u_intra.part_low[9]$_DFFE_PP_/D
