bus,bits,from,to,span_um,max_span_um,longest_bit,third_um,held,planned,x_from_um,x_to_um,y_from_um,y_to_um,layers,stations,repeaters,cut_bits,unloaded_bits,untimed_bits,wire_ps,wire_bit,worst_slack_ps,worst_path_from,worst_path_to
axi_rdata,256,port,u_port_r,7.3,22.9,axi_rdata[42],118.8,no,no,0.0,9.3,81.1,128.1,M1 M2 M3 M4 M5 M6 M7,,8,0,0,0,,,38.8,axi_rdata[69],u_port_r.data_q[72]$_DFF_P_/D
ent_data,128,port,u_port_ent,36.3,93.2,ent_data[121],118.8,no,no,0.0,87.5,92.0,127.3,M1 M2 M3 M4 M5 M6 M7,,4,0,0,0,,,241.0,ent_data[46],u_port_ent.data_q[46]$_DFF_P_/D
u_cb0.u_macro/rd_out,64,u_cb0,u_itx,58.1,73.5,u_cb0.u_macro/rd_out[0],118.8,no,yes,141.1,162.8,118.9,177.0,M1 M2 M3 M4 M5 M6 M7,,22,0,8,0,83.8,u_cb0.u_macro/rd_out[52],127.0,u_cb0.u_macro/rd_out[34],u_itx.high_b[29]$_DFFE_PP_/D
u_cb1.u_macro/rd_out,64,u_cb1,u_itx,49.7,62.3,u_cb1.u_macro/rd_out[0],118.8,no,yes,142.4,162.8,118.9,177.0,M1 M2 M3 M4 M5 M6 M7,,22,0,8,0,81.5,u_cb1.u_macro/rd_out[52],40.5,u_cb1.u_macro/rd_out[34],u_itx.high_b[29]$_DFFE_PP_/D
u_dq.factors,216,u_dq,u_itx,14.2,30.0,u_dq.factors[171]$_DFFE_PP_/QN,118.8,no,no,132.9,146.4,111.1,143.0,M1 M2 M3 M4 M5,,3,0,0,0,,,419.5,u_dq.factors[121]$_DFFE_PP_/QN,u_itx.first_factor_a[4]$_DFFE_PP_/D
u_egress.out_data_q,256,u_egress,port,30.6,40.5,u_egress.out_data_q[68]$_DFFE_PP_/QN,118.8,no,no,324.3,356.4,97.3,128.3,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,158.2,u_egress.out_data_q[45]$_DFFE_PP_/QN,pix_data[45]
u_ingress.coef_data,112,u_ingress,u_cb0 u_cb1,47.4,69.5,u_ingress.coef_data[1]$_DFFE_PP_/QN,118.8,no,no,112.5,156.4,129.5,177.0,M1 M2 M3 M4 M5 M6 M7,,11,0,0,0,,,229.6,u_ingress.coef_data[48]$_DFFE_PP_/QN,u_cb0.u_macro/wd_in[54]
u_ingress.frame,512,u_ingress,u_ahb u_dq u_egress u_lf u_mbb_f u_rec u_refetch u_seq,53.0,229.8,u_ingress.frame[566]$_DFFE_PP_/QN,118.8,yes,yes,64.5,331.8,52.8,177.0,M1 M2 M3 M4 M5 M6 M7,,29,0,0,0,337.0,u_ingress.frame[540]$_DFFE_PP_/QN,72.3,u_ingress.frame[541]$_DFFE_PP_/QN,u_mbb_f.u_macro/ce_in
u_ingress.mb,592,u_ingress,u_cb0 u_cb1 u_refetch u_seq,27.9,82.4,u_ingress.mb[164]$_DFFE_PP_/QN,118.8,no,no,54.1,186.3,92.5,175.6,M1 M2 M3 M4 M5 M6 M7,,67,0,0,0,,,70.3,u_ingress.mb[565]$_DFFE_PP_/QN,u_refetch.hand_address[17]$_DFFE_PP_/D
u_itx.assembled,108,u_itx,u_itx,7.9,22.4,u_itx.assembled[58]$_DFFE_PP_/QN,118.8,no,no,133.1,155.9,88.4,114.1,M1 M2 M3 M4 M5 M6,,2,0,0,0,,,547.9,u_itx.assembled[65]$_DFFE_PP_/QN,u_itx.res[65]$_DFFE_PP_/D
u_itx.dc_store,256,u_itx,u_itx,44.5,56.5,u_itx.dc_store[105]$_DFFE_PP_/QN,118.8,no,no,133.1,175.2,88.4,121.4,M1 M2 M3 M4 M5 M6,,37,0,0,0,,,189.5,u_itx.dc_store[233]$_DFFE_PP_/QN,u_itx.res[63]$_DFFE_PP_/D
u_itx.low_b,64,u_itx,u_itx,24.6,45.0,u_itx.low_b[27]$_DFFE_PP_/QN,118.8,no,no,142.9,175.9,114.1,145.9,M1 M2 M3 M4 M5 M6,,23,0,0,0,,,116.4,u_itx.low_b[37]$_DFFE_PP_/QN,u_itx.transpose1[46]$_DFFE_PP_/D
u_itx.res,144,u_itx,u_rec,66.4,96.6,u_itx.res[24]$_DFFE_PP_/QN,118.8,no,no,69.7,217.3,72.2,125.4,M1 M2 M3 M4 M5 M6 M7,,4,0,0,0,,,380.7,u_itx.res[134]$_DFFE_PP_/QN,u_rec.fifo[710]$_DFFE_PP_/D
u_itx.second,144,u_itx,u_itx,1.8,5.6,u_itx.second[48]$_DFFE_PP_/QN,118.8,no,no,132.9,155.9,88.4,114.1,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,607.1,u_itx.second[142]$_DFFE_PP_/QN,u_itx.res[142]$_DFFE_PP_/D
u_itx.tokens,107,u_itx,u_itx,3.3,66.8,u_itx.tokens[62]$_DFFE_PP_/QN,118.8,no,no,132.9,198.1,88.4,146.5,M1 M2 M3 M4 M5 M6 M7,,215,8,0,0,,,23.1,u_itx.tokens[45]$_DFFE_PP_/QN,u_itx.u_column.s3[10]$_DFFE_PP_/D
u_itx.transpose1,256,u_itx,u_itx,40.6,60.4,u_itx.transpose1[218]$_DFFE_PP_/QN,118.8,no,no,160.2,197.1,114.1,145.9,M1 M2 M3 M4 M5 M6 M7,,200,0,0,0,,,34.6,u_itx.transpose1[75]$_DFFE_PP_/QN,u_itx.u_column.s1[14]$_DFFE_PP_/D
u_itx.transpose2,256,u_itx,u_itx,42.9,55.3,u_itx.transpose2[200]$_DFFE_PP_/QN,118.8,no,no,166.7,197.9,88.4,125.7,M1 M2 M3 M4 M5 M6 M7,,218,16,0,0,,,45.7,u_itx.transpose2[114]$_DFFE_PP_/QN,u_itx.u_row.s1[15]$_DFFE_PP_/D
u_lf.chroma,1536,u_lf,u_lf,6.3,62.2,u_lf.chroma[88]$_DFFE_PP_/QN,118.8,no,no,259.9,323.9,88.4,170.8,M1 M2 M3 M4 M5 M6 M7,,27,0,0,0,,,65.7,u_lf.chroma[256]$_DFFE_PP_/QN,u_lf.u_chroma_0.edge_sum_1[8]$_DFFE_PP_/D
u_lf.chroma_group,192,u_lf,u_lf,13.8,41.9,u_lf.chroma_group[154]$_DFFE_PP_/QN,118.8,no,no,257.2,317.1,88.4,114.6,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,,,541.8,u_lf.chroma_group[140]$_DFFE_PP_/QN,u_lf.chroma_group[76]$_DFFE_PP_/D
u_lf.chroma_next,192,u_lf,u_lf,2.9,111.5,u_lf.chroma_next[11]$_DFFE_PP_/QN,118.8,no,no,184.1,258.6,125.4,177.0,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,470.1,u_lf.chroma_next[15]$_DFFE_PP_/QN,u_lf.chroma_row[15]$_DFFE_PP_/D
u_lf.chroma_row,64,u_lf,u_lf,77.3,151.0,u_lf.chroma_row[18]$_DFFE_PP_/QN,118.8,yes,yes,193.6,306.2,114.9,175.9,M1 M2 M3 M4 M5 M6 M7,,27,0,0,0,207.4,u_lf.chroma_row[60]$_DFFE_PP_/QN,92.5,u_lf.chroma_row[8]$_DFFE_PP_/QN,u_lf.u_chroma_0.edge_sum_1[8]$_DFFE_PP_/D
u_lf.luma,2560,u_lf,u_lf,7.2,118.4,u_lf.luma[69]$_DFFE_PP_/QN,118.8,no,no,205.7,320.1,88.4,177.0,M1 M2 M3 M4 M5 M6 M7,,28,0,0,0,,,86.6,u_lf.luma[257]$_DFFE_PP_/QN,u_lf.u_luma_0.edge_sum_1[8]$_DFFE_PP_/D
u_lf.luma_next,128,u_lf,u_lf,4.5,66.9,u_lf.luma_next[18]$_DFFE_PP_/QN,118.8,no,no,184.2,243.8,124.3,177.0,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,522.9,u_lf.luma_next[3]$_DFFE_PP_/QN,u_lf.luma_row[3]$_DFFE_PP_/D
u_lf.luma_pair_low,128,u_lf,u_lf,4.0,36.8,u_lf.luma_pair_low[3]$_DFFE_PP_/QN,118.8,no,no,256.6,297.6,88.7,114.6,M1 M2 M3 M4 M5 M6,,2,0,0,0,,,488.0,u_lf.luma_pair_low[3]$_DFFE_PP_/QN,u_lf.mbbf_wdata[3]$_DFFE_PP_/D
u_lf.luma_row,128,u_lf,u_lf,34.4,90.2,u_lf.luma_row[2]$_DFFE_PP_/QN,118.8,no,no,185.8,262.0,112.7,177.0,M1 M2 M3 M4 M5 M6 M7,,24,0,0,0,,,88.0,u_lf.luma_row[10]$_DFFE_PP_/QN,u_lf.u_luma_0.edge_sum_1[8]$_DFFE_PP_/D
u_lf.mbbf_wdata,256,u_lf,u_ls_cf0 u_ls_cf1 u_ls_cf2 u_ls_cf3 u_ls_yf0 u_ls_yf1 u_ls_yf2 u_ls_yf3 u_mbb_f,156.9,190.2,u_lf.mbbf_wdata[131]$_DFFE_PP_/QN,118.8,yes,yes,167.9,329.6,41.4,157.5,M1 M2 M3 M4 M5 M6 M7,,13,0,0,0,439.9,u_lf.mbbf_wdata[218]$_DFFE_PP_/QN,173.3,u_lf.mbbf_wdata[2]$_DFFE_PP_/QN,u_ls_yf0.u_macro/wd_in[2]
u_lf.u_bottom,256,u_lf,u_ls_cf0 u_ls_cf1 u_ls_cf2 u_ls_cf3,52.1,98.2,u_lf.u_bottom[208]$_DFFE_PP_/QN,118.8,no,no,257.0,329.6,41.4,113.8,M1 M2 M3 M4 M5 M6 M7,,7,0,0,0,,,367.0,u_lf.u_bottom[254]$_DFFE_PP_/QN,u_lf.u_bottom[254]$_DFFE_PP_/D
u_lf.u_chroma_0.line_1,96,u_lf,u_lf,1.5,12.0,u_lf.u_chroma_0.line_1[70]$_DFFE_PP_/QN,118.8,no,no,275.4,308.9,106.8,164.8,M1 M2 M3 M4 M5 M6,,2,0,0,0,,,626.1,u_lf.u_chroma_0.line_1[70]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_1[70]$_DFFE_PP_/D
u_lf.u_chroma_0.line_2,96,u_lf,u_lf,1.8,10.6,u_lf.u_chroma_0.line_2[86]$_DFFE_PP_/QN,118.8,no,no,280.1,309.9,105.4,159.4,M1 M2 M3 M4 M5,,1,0,0,0,,,632.4,u_lf.u_chroma_0.line_2[86]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_3[86]$_DFFE_PP_/D
u_lf.u_chroma_0.line_3,96,u_lf,u_lf,5.5,13.3,u_lf.u_chroma_0.line_3[16]$_DFFE_PP_/QN,118.8,no,no,281.5,311.6,104.6,159.2,M1 M2 M3 M4 M5 M6,,6,0,0,0,,,218.1,u_lf.u_chroma_0.line_3[48]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_4[50]$_DFFE_PP_/D
u_lf.u_chroma_0.line_4,96,u_lf,u_lf,19.0,58.5,u_lf.u_chroma_0.line_4[2]$_DFFE_PP_/QN,118.8,no,no,266.6,323.0,89.0,160.5,M1 M2 M3 M4 M5 M6 M7,,34,0,0,0,,,82.7,u_lf.u_chroma_0.line_4[50]$_DFFE_PP_/QN,u_lf.u_chroma_4.edge_sum_1[8]$_DFFE_PP_/D
u_lf.u_chroma_4.line_1,64,u_lf,u_lf,1.3,14.2,u_lf.u_chroma_4.line_1[57]$_DFFE_PP_/QN,118.8,no,no,281.9,314.1,125.1,162.1,M1 M2 M3 M4 M5,,1,0,0,0,,,644.6,u_lf.u_chroma_4.line_1[49]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_2[49]$_DFFE_PP_/D
u_lf.u_chroma_4.line_2,64,u_lf,u_lf,1.9,12.7,u_lf.u_chroma_4.line_2[3]$_DFFE_PP_/QN,118.8,no,no,281.0,314.9,125.1,162.9,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,631.2,u_lf.u_chroma_4.line_2[52]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_3[52]$_DFFE_PP_/D
u_lf.u_chroma_4.line_3,64,u_lf,u_lf,4.7,12.1,u_lf.u_chroma_4.line_3[35]$_DFFE_PP_/QN,118.8,no,no,281.1,315.2,124.9,163.8,M1 M2 M3 M4,,6,0,0,0,,,187.1,u_lf.u_chroma_4.line_3[32]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_4[32]$_DFFE_PP_/D
u_lf.u_chroma_4.line_4,64,u_lf,u_lf,12.9,48.7,u_lf.u_chroma_4.line_4[30]$_DFFE_PP_/QN,118.8,no,no,277.5,316.9,111.9,170.0,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,487.8,u_lf.u_chroma_4.line_4[22]$_DFFE_PP_/QN,u_lf.chroma[894]$_DFFE_PP_/D
u_lf.u_luma_0.line_1,160,u_lf,u_lf,2.3,16.6,u_lf.u_luma_0.line_1[108]$_DFFE_PP_/QN,118.8,no,no,217.4,270.6,100.8,177.0,M1 M2 M3 M4 M5 M6,,2,0,0,0,,,610.7,u_lf.u_luma_0.line_1[108]$_DFFE_PP_/QN,u_lf.u_luma_0.line_1[108]$_DFFE_PP_/D
u_lf.u_luma_0.line_2,160,u_lf,u_lf,2.3,15.7,u_lf.u_luma_0.line_2[62]$_DFFE_PP_/QN,118.8,no,no,217.7,274.5,100.8,177.0,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,611.9,u_lf.u_luma_0.line_2[46]$_DFFE_PP_/QN,u_lf.u_luma_0.line_3[46]$_DFFE_PP_/D
u_lf.u_luma_0.line_3,160,u_lf,u_lf,3.5,25.6,u_lf.u_luma_0.line_3[51]$_DFFE_PP_/QN,118.8,no,no,217.2,279.6,100.6,177.0,M1 M2 M3 M4 M5 M6,,6,0,0,0,,,142.6,u_lf.u_luma_0.line_3[32]$_DFFE_PP_/QN,u_lf.u_luma_0.line_4[32]$_DFFE_PP_/D
u_lf.u_luma_0.line_4,160,u_lf,u_lf,13.7,109.2,u_lf.u_luma_0.line_4[5]$_DFFE_PP_/QN,118.8,no,no,209.3,313.5,98.4,177.0,M1 M2 M3 M4 M5 M6 M7,,35,0,0,0,,,40.1,u_lf.u_luma_0.line_4[73]$_DFFE_PP_/QN,u_lf.u_luma_4.edge_sum_1[8]$_DFFE_PP_/D
u_lf.u_luma_12.line_1,128,u_lf,u_lf,1.4,11.9,u_lf.u_luma_12.line_1[2]$_DFFE_PP_/QN,118.8,no,no,238.1,317.7,93.6,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,644.9,u_lf.u_luma_12.line_1[2]$_DFFE_PP_/QN,u_lf.u_luma_12.line_2[2]$_DFFE_PP_/D
u_lf.u_luma_12.line_2,128,u_lf,u_lf,1.7,13.6,u_lf.u_luma_12.line_2[54]$_DFFE_PP_/QN,118.8,no,no,245.0,318.6,93.0,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,621.5,u_lf.u_luma_12.line_2[55]$_DFFE_PP_/QN,u_lf.u_luma_12.line_3[55]$_DFFE_PP_/D
u_lf.u_luma_12.line_3,128,u_lf,u_lf,2.0,12.7,u_lf.u_luma_12.line_3[100]$_DFFE_PP_/QN,118.8,no,no,245.5,318.6,93.0,177.0,M1 M2 M3 M4 M5,,6,0,0,0,,,200.4,u_lf.u_luma_12.line_3[96]$_DFFE_PP_/QN,u_lf.u_luma_12.line_4[98]$_DFFE_PP_/D
u_lf.u_luma_12.line_4,128,u_lf,u_lf,5.6,44.5,u_lf.u_luma_12.line_4[3]$_DFFE_PP_/QN,118.8,no,no,246.0,318.6,93.8,177.0,M1 M2 M3 M4 M5 M6,,2,0,0,0,,,541.4,u_lf.u_luma_12.line_4[1]$_DFFE_PP_/QN,u_lf.luma[2433]$_DFFE_PP_/D
u_lf.u_luma_4.line_1,128,u_lf,u_lf,2.8,14.2,u_lf.u_luma_4.line_1[69]$_DFFE_PP_/QN,118.8,no,no,235.4,285.2,101.9,177.0,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,623.4,u_lf.u_luma_4.line_1[81]$_DFFE_PP_/QN,u_lf.u_luma_4.line_2[81]$_DFFE_PP_/D
u_lf.u_luma_4.line_2,128,u_lf,u_lf,2.4,12.3,u_lf.u_luma_4.line_2[123]$_DFFE_PP_/QN,118.8,no,no,235.4,295.2,97.6,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,634.3,u_lf.u_luma_4.line_2[85]$_DFFE_PP_/QN,u_lf.u_luma_4.line_3[85]$_DFFE_PP_/D
u_lf.u_luma_4.line_3,128,u_lf,u_lf,4.1,18.1,u_lf.u_luma_4.line_3[118]$_DFFE_PP_/QN,118.8,no,no,235.4,297.1,96.3,177.0,M1 M2 M3 M4 M5,,5,0,0,0,,,251.9,u_lf.u_luma_4.line_3[33]$_DFFE_PP_/QN,u_lf.u_luma_4.line_4[32]$_DFFE_PP_/D
u_lf.u_luma_4.line_4,128,u_lf,u_lf,9.6,25.1,u_lf.u_luma_4.line_4[74]$_DFFE_PP_/QN,118.8,no,no,235.4,299.2,95.7,177.0,M1 M2 M3 M4 M5,,28,0,0,0,,,52.1,u_lf.u_luma_4.line_4[73]$_DFFE_PP_/QN,u_lf.u_luma_8.edge_sum_1[8]$_DFFE_PP_/D
u_lf.u_luma_8.line_1,128,u_lf,u_lf,3.2,14.8,u_lf.u_luma_8.line_1[26]$_DFFE_PP_/QN,118.8,no,no,235.8,299.8,95.4,177.0,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,630.9,u_lf.u_luma_8.line_1[26]$_DFFE_PP_/QN,u_lf.u_luma_8.line_2[26]$_DFFE_PP_/D
u_lf.u_luma_8.line_2,128,u_lf,u_lf,1.5,9.0,u_lf.u_luma_8.line_2[8]$_DFFE_PP_/QN,118.8,no,no,236.1,300.7,95.2,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,644.3,u_lf.u_luma_8.line_2[76]$_DFFE_PP_/QN,u_lf.u_luma_8.line_3[76]$_DFFE_PP_/D
u_lf.u_luma_8.line_3,128,u_lf,u_lf,3.5,12.0,u_lf.u_luma_8.line_3[72]$_DFFE_PP_/QN,118.8,no,no,237.1,301.6,95.2,177.0,M1 M2 M3 M4 M5 M6,,5,0,0,0,,,197.5,u_lf.u_luma_8.line_3[56]$_DFFE_PP_/QN,u_lf.u_luma_8.line_4[59]$_DFFE_PP_/D
u_lf.u_luma_8.line_4,128,u_lf,u_lf,11.2,26.4,u_lf.u_luma_8.line_4[111]$_DFFE_PP_/QN,118.8,no,no,238.5,316.3,93.8,177.0,M1 M2 M3 M4 M5,,28,0,0,0,,,56.6,u_lf.u_luma_8.line_4[89]$_DFFE_PP_/QN,u_lf.u_luma_12.edge_sum_1[8]$_DFFE_PP_/D
u_ls_cf0.u_macro/rd_out,128,u_ls_cf0,u_lf,86.4,127.4,u_ls_cf0.u_macro/rd_out[3],118.8,yes,yes,263.3,295.1,2.2,111.4,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,38.2,u_ls_cf0.u_macro/rd_out[46],347.4,u_ls_cf0.u_macro/rd_out[25],u_lf.chroma[25]$_DFFE_PP_/D
u_ls_cf1.u_macro/rd_out,128,u_ls_cf1,u_lf,84.9,113.5,u_ls_cf1.u_macro/rd_out[3],118.8,no,no,270.8,296.6,2.2,111.6,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,331.9,u_ls_cf1.u_macro/rd_out[38],u_lf.chroma[166]$_DFFE_PP_/D
u_ls_cf2.u_macro/rd_out,128,u_ls_cf2,u_lf,89.7,138.8,u_ls_cf2.u_macro/rd_out[22],118.8,yes,yes,274.3,316.1,2.2,110.6,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,64.0,u_ls_cf2.u_macro/rd_out[16],289.4,u_ls_cf2.u_macro/rd_out[12],u_lf.chroma[268]$_DFFE_PP_/D
u_ls_cf3.u_macro/rd_out,128,u_ls_cf3,u_lf,103.6,154.5,u_ls_cf3.u_macro/rd_out[14],118.8,yes,yes,276.4,329.6,2.2,110.3,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,90.8,u_ls_cf3.u_macro/rd_out[78],276.5,u_ls_cf3.u_macro/rd_out[78],u_lf.chroma[462]$_DFFE_PP_/D
u_ls_ci.u_macro/rd_out,128,u_ls_ci,u_rec,81.5,106.7,u_ls_ci.u_macro/rd_out[58],118.8,no,no,62.1,134.4,2.2,76.5,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,459.9,u_ls_ci.u_macro/rd_out[1],u_rec.u_intra.above_u[1]$_DFFE_PP_/D
u_ls_yf0.u_macro/rd_out,128,u_ls_yf0,u_lf,122.6,172.7,u_ls_yf0.u_macro/rd_out[0],118.8,yes,yes,167.9,247.1,2.2,108.9,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,116.5,u_ls_yf0.u_macro/rd_out[8],263.0,u_ls_yf0.u_macro/rd_out[8],u_lf.luma[8]$_DFFE_PP_/D
u_ls_yf1.u_macro/rd_out,128,u_ls_yf1,u_lf,104.8,151.0,u_ls_yf1.u_macro/rd_out[0],118.8,yes,yes,183.2,241.3,2.2,108.7,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,90.8,u_ls_yf1.u_macro/rd_out[8],314.1,u_ls_yf1.u_macro/rd_out[8],u_lf.luma[136]$_DFFE_PP_/D
u_ls_yf2.u_macro/rd_out,128,u_ls_yf2,u_lf,78.0,111.8,u_ls_yf2.u_macro/rd_out[1],118.8,no,no,214.5,240.2,2.2,107.1,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,360.7,u_ls_yf2.u_macro/rd_out[2],u_lf.luma[258]$_DFFE_PP_/D
u_ls_yf3.u_macro/rd_out,128,u_ls_yf3,u_lf,79.1,105.1,u_ls_yf3.u_macro/rd_out[4],118.8,no,no,227.2,242.6,2.2,105.4,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,345.5,u_ls_yf3.u_macro/rd_out[21],u_lf.luma[405]$_DFFE_PP_/D
u_ls_yi.u_macro/rd_out,128,u_ls_yi,u_rec,71.2,110.6,u_ls_yi.u_macro/rd_out[12],118.8,no,no,64.8,119.1,2.2,75.2,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,352.8,u_ls_yi.u_macro/rd_out[73],u_rec.u_intra.above[73]$_DFFE_PP_/D
u_mbb_f.u_macro/rd_out,256,u_mbb_f,u_egress,63.0,89.6,u_mbb_f.u_macro/rd_out[79],118.8,no,no,321.0,345.3,97.3,177.0,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,274.5,u_mbb_f.u_macro/rd_out[9],u_egress.out_data_q[9]$_DFFE_PP_/D
u_mbb_r.u_macro/rd_out,256,u_mbb_r,u_lf,40.4,105.8,u_mbb_r.u_macro/rd_out[28],118.8,no,no,184.5,258.6,124.3,177.0,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,376.0,u_mbb_r.u_macro/rd_out[22],u_lf.chroma_row[22]$_DFFE_PP_/D
u_mc.collect[0],128,u_mc,u_mc,5.6,14.1,u_mc.collect[0][112]$_DFFE_PP_/QN,118.8,no,no,47.2,62.9,70.9,113.3,M1 M2 M3 M4 M5,,1,0,0,0,,,586.8,u_mc.collect[0][84]$_DFFE_PP_/QN,u_mc.pred[20]$_DFFE_PP_/D
u_mc.collect[1],128,u_mc,u_mc,8.2,14.8,u_mc.collect[1][112]$_DFFE_PP_/QN,118.8,no,no,49.3,62.5,74.7,109.5,M1 M2 M3 M4 M5,,1,0,0,0,,,544.1,u_mc.collect[1][81]$_DFFE_PP_/QN,u_mc.pred[49]$_DFFE_PP_/D
u_mc.collect[2],128,u_mc,u_mc,13.2,19.8,u_mc.collect[2][104]$_DFFE_PP_/QN,118.8,no,no,41.9,62.6,77.6,108.9,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,534.4,u_mc.collect[2][80]$_DFFE_PP_/QN,u_mc.pred[80]$_DFFE_PP_/D
u_mc.collect[3],128,u_mc,u_mc,3.5,9.9,u_mc.collect[3][96]$_DFFE_PP_/QN,118.8,no,no,53.1,62.9,56.8,114.3,M1 M2 M3 M4 M5,,1,0,0,0,,,584.5,u_mc.collect[3][73]$_DFFE_PP_/QN,u_mc.pred[105]$_DFFE_PP_/D
u_mc.in_bytes,72,u_mc,u_mc,34.1,42.8,u_mc.in_bytes[8]$_DFFE_PP_/QN,118.8,no,no,23.2,60.1,49.3,80.1,M1 M2 M3 M4 M5 M6 M7,,263,0,0,0,,,30.7,u_mc.in_bytes[8]$_DFFE_PP_/QN,u_mc.g_horizontal[0].u_filter.right_q[14]$_DFFE_PP_/D
u_mc.pred,128,u_mc,u_rec,17.6,44.8,u_mc.pred[119]$_DFFE_PP_/QN,118.8,no,no,56.1,73.9,63.6,110.6,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,360.3,u_mc.pred[81]$_DFFE_PP_/QN,u_rec.s2_pred[81]$_DFFE_PP_/D
u_mc.row_bytes,136,u_mc,u_mc,19.6,75.6,u_mc.row_bytes[93]$_DFFE_PP_/QN,118.8,no,no,40.4,54.2,50.4,129.7,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,,,297.4,u_mc.row_bytes[61]$_DFFE_PP_/QN,u_mc.row_bytes[29]$_DFFE_PP_/D
u_port_ent.data_q,128,u_port_ent,u_ingress,132.5,172.6,u_port_ent.data_q[47]$_DFF_P_/QN,118.8,yes,yes,4.2,132.4,110.0,177.0,M1 M2 M3 M4 M5 M6 M7,,76,8,0,0,367.2,u_port_ent.data_q[27]$_DFF_P_/QN,114.1,u_port_ent.data_q[13]$_DFF_P_/QN,u_ingress.busy$_DFF_P_/D
u_port_ent.entry0_q,128,u_port_ent,u_ingress,74.8,98.0,u_port_ent.entry0_q[90]$_DFF_P_/QN,118.8,no,no,76.3,132.4,110.3,177.0,M1 M2 M3 M4 M5 M6 M7,,75,8,0,0,,,256.2,u_port_ent.entry0_q[98]$_DFF_P_/QN,u_ingress.busy$_DFF_P_/D
u_port_ent.entry1_q,128,u_port_ent,u_ingress,74.8,98.1,u_port_ent.entry1_q[93]$_DFF_P_/QN,118.8,no,no,76.5,132.4,110.3,177.0,M1 M2 M3 M4 M5 M6 M7,,75,8,0,0,,,238.2,u_port_ent.entry1_q[126]$_DFF_P_/QN,u_port_ent.ready_q$_DFF_P_/D
u_port_r.data_q,259,u_port_r,u_refetch,16.9,59.2,u_port_r.data_q[0]$_DFF_P_/QN,118.8,no,no,3.6,61.5,80.6,128.1,M1 M2 M3 M4 M5 M6 M7,,8,0,0,0,,,262.3,u_port_r.data_q[0]$_DFF_P_/QN,u_refetch.outstanding[4]$_DFF_P_/D
u_port_r.entry0_q,259,u_port_r,u_refetch,10.3,51.6,u_port_r.entry0_q[0]$_DFF_P_/QN,118.8,no,no,7.2,61.5,80.9,128.1,M1 M2 M3 M4 M5 M6,,7,0,0,0,,,261.2,u_port_r.entry0_q[0]$_DFF_P_/QN,u_refetch.outstanding[4]$_DFF_P_/D
u_port_r.entry1_q,259,u_port_r,u_refetch,10.2,52.4,u_port_r.entry1_q[0]$_DFF_P_/QN,118.8,no,no,7.0,61.5,80.6,128.1,M1 M2 M3 M4 M5 M6,,7,0,0,0,,,282.3,u_port_r.entry1_q[0]$_DFF_P_/QN,u_refetch.outstanding[4]$_DFF_P_/D
u_rec.fifo,864,u_rec,u_rec,11.0,134.6,u_rec.fifo[90]$_DFFE_PP_/QN,118.8,yes,yes,69.5,218.3,72.2,125.4,M1 M2 M3 M4 M5 M6 M7,,8,0,0,0,128.5,u_rec.fifo[90]$_DFFE_PP_/QN,184.9,u_rec.fifo[810]$_DFFE_PP_/QN,u_rec.recon[80]$_DFFE_PP_/D
u_rec.last_rows,64,u_rec,u_ls_yi u_mbb_r,126.7,143.1,u_rec.last_rows[52]$_DFFE_PP_/QN,118.8,yes,yes,112.5,209.3,69.0,152.9,M1 M2 M3 M4 M5 M6 M7,,7,0,0,0,334.6,u_rec.last_rows[33]$_DFFE_PP_/QN,227.3,u_rec.last_rows[59]$_DFFE_PP_/QN,u_mbb_r.u_macro/wd_in[251]
u_rec.left_u_px,64,u_rec,u_rec,43.4,62.1,u_rec.left_u_px[37]$_DFFE_PP_/QN,118.8,no,no,59.2,94.6,54.9,104.4,M1 M2 M3 M4 M5 M6 M7,,48,0,0,0,,,95.6,u_rec.left_u_px[3]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[4]$_DFFE_PP_/D
u_rec.left_v_px,64,u_rec,u_rec,45.0,63.2,u_rec.left_v_px[23]$_DFFE_PP_/QN,118.8,no,no,59.2,95.9,55.2,104.4,M1 M2 M3 M4 M5 M6 M7,,48,0,0,0,,,104.9,u_rec.left_v_px[4]$_DFFE_PP_/QN,u_rec.u_intra.part_low[8]$_DFFE_PP_/D
u_rec.left_y_px,128,u_rec,u_rec,43.7,64.4,u_rec.left_y_px[86]$_DFFE_PP_/QN,118.8,no,no,59.2,97.2,55.2,104.4,M1 M2 M3 M4 M5 M6 M7,,33,0,0,0,,,114.0,u_rec.left_y_px[41]$_DFFE_PP_/QN,u_rec.u_intra.part_low[6]$_DFFE_PP_/D
u_rec.recon,128,u_rec,u_ls_ci u_mbb_r,169.2,197.6,u_rec.recon[59]$_DFFE_PP_/QN,118.8,yes,yes,59.2,212.0,52.0,158.9,M1 M2 M3 M4 M5 M6 M7,,22,0,0,0,409.2,u_rec.recon[49]$_DFFE_PP_/QN,100.5,u_rec.recon[94]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[6]$_DFFE_PP_/D
u_rec.row_blocks,384,u_rec,u_ls_ci u_ls_yi u_mbb_r,40.7,174.2,u_rec.row_blocks[105]$_DFFE_PP_/QN,118.8,yes,yes,96.0,223.3,41.4,158.9,M1 M2 M3 M4 M5 M6 M7,,15,0,0,0,479.0,u_rec.row_blocks[247]$_DFFE_PP_/QN,120.1,u_rec.row_blocks[245]$_DFFE_PP_/QN,u_mbb_r.u_macro/wd_in[181]
u_rec.s2_pred,128,u_rec,u_rec,28.8,178.0,u_rec.s2_pred[9]$_DFFE_PP_/QN,118.8,yes,yes,62.1,211.0,76.8,120.8,M1 M2 M3 M4 M5 M6 M7,,9,0,0,0,308.8,u_rec.s2_pred[75]$_DFFE_PP_/QN,143.5,u_rec.s2_pred[73]$_DFFE_PP_/QN,u_rec.recon[78]$_DFFE_PP_/D
u_rec.u_bottom,64,u_rec,u_ls_ci,48.0,133.2,u_rec.u_bottom[13]$_DFFE_PP_/QN,118.8,yes,yes,96.0,224.3,41.4,96.0,M1 M2 M3 M4 M5 M6 M7,,5,0,0,0,247.1,u_rec.u_bottom[54]$_DFFE_PP_/QN,376.8,u_rec.u_bottom[54]$_DFFE_PP_/QN,u_ls_ci.u_macro/wd_in[54]
u_rec.u_intra.above,128,u_rec,u_rec,24.8,56.4,u_rec.u_intra.above[12]$_DFFE_PP_/QN,118.8,no,no,59.3,100.1,51.2,97.3,M1 M2 M3 M4 M5 M6 M7,,31,0,0,0,,,107.2,u_rec.u_intra.above[108]$_DFFE_PP_/QN,u_rec.u_intra.part_high[6]$_DFFE_PP_/D
u_rec.u_intra.above_u,64,u_rec,u_rec,42.6,63.7,u_rec.u_intra.above_u[36]$_DFFE_PP_/QN,118.8,no,no,60.8,100.0,51.4,92.2,M1 M2 M3 M4 M5 M6 M7,,48,0,0,0,,,93.0,u_rec.u_intra.above_u[44]$_DFFE_PP_/QN,u_rec.u_intra.part_high[6]$_DFFE_PP_/D
u_rec.u_intra.above_v,64,u_rec,u_rec,43.1,64.4,u_rec.u_intra.above_v[36]$_DFFE_PP_/QN,118.8,no,no,60.8,100.2,51.7,92.2,M1 M2 M3 M4 M5 M6 M7,,48,0,0,0,,,86.7,u_rec.u_intra.above_v[24]$_DFFE_PP_/QN,u_rec.u_intra.part_low[6]$_DFFE_PP_/D
u_rec.u_intra.edge_above,64,u_rec,u_rec,40.4,51.0,u_rec.u_intra.edge_above[43]$_DFFE_PP_/QN,118.8,no,no,60.8,76.2,57.9,110.0,M1 M2 M3 M4 M5 M6 M7,,74,0,0,0,,,101.7,u_rec.u_intra.edge_above[10]$_DFFE_PP_/QN,u_rec.s2_pred[102]$_DFFE_PP_/D
u_refetch.u_align.out_data,168,u_refetch,u_rw_c0 u_rw_c1 u_rw_y0 u_rw_y1,118.5,139.8,u_refetch.u_align.out_data[2]$_DFF_P_/QN,118.8,yes,yes,22.9,63.5,21.7,157.5,M1 M2 M3 M4 M5 M6 M7,,11,0,0,0,270.1,u_refetch.u_align.out_data[32]$_DFF_P_/QN,305.8,u_refetch.u_align.out_data[91]$_DFF_P_/QN,u_rw_c1.u_macro/wd_in[91]
u_rw_c0.u_macro/rd_out,256,u_rw_c0,u_mc,58.8,140.5,u_rw_c0.u_macro/rd_out[2],118.8,yes,yes,35.4,53.3,50.4,177.0,M1 M2 M3 M4 M5 M6 M7,,2,0,88,0,110.8,u_rw_c0.u_macro/rd_out[29],212.7,u_rw_c0.u_macro/rd_out[61],u_mc.row_bytes[29]$_DFFE_PP_/D
u_rw_c1.u_macro/rd_out,256,u_rw_c1,u_mc,65.1,142.1,u_rw_c1.u_macro/rd_out[93],118.8,yes,yes,40.4,63.5,50.4,177.0,M1 M2 M3 M4 M5 M6 M7,,2,0,88,0,110.5,u_rw_c1.u_macro/rd_out[29],214.8,u_rw_c1.u_macro/rd_out[61],u_mc.row_bytes[29]$_DFFE_PP_/D
u_rw_y0.u_macro/rd_out,256,u_rw_y0,u_mc,64.9,138.4,u_rw_y0.u_macro/rd_out[146],118.8,yes,yes,35.4,53.3,2.2,129.7,M1 M2 M3 M4 M5 M6 M7,,0,0,88,0,51.1,u_rw_y0.u_macro/rd_out[89],323.4,u_rw_y0.u_macro/rd_out[32],u_mc.row_bytes[0]$_DFFE_PP_/D
u_rw_y1.u_macro/rd_out,256,u_rw_y1,u_mc,69.7,143.0,u_rw_y1.u_macro/rd_out[156],118.8,yes,yes,40.4,63.5,2.2,129.7,M1 M2 M3 M4 M5 M6 M7,,0,0,88,0,48.6,u_rw_y1.u_macro/rd_out[116],345.7,u_rw_y1.u_macro/rd_out[61],u_mc.row_bytes[29]$_DFFE_PP_/D
u_seq.count_q,160,u_seq,u_ahb,18.0,32.2,u_seq.count_q[32]$_DFF_P_/QN,118.8,no,no,173.8,188.0,146.7,175.6,M1 M2 M3 M4 M5 M6 M7,,16,0,0,0,,,69.8,u_seq.count_q[96]$_DFF_P_/QN,u_seq.count_q[127]$_DFF_P_/D
u_seq.s1_mb,570,u_seq,u_cb0 u_cb1 u_itx u_ls_ci u_mbb_r u_mc u_rec u_refetch,38.6,161.6,u_seq.s1_mb[35]$_DFF_P_/QN,118.8,yes,yes,41.4,211.4,51.2,171.0,M1 M2 M3 M4 M5 M6 M7,,212,4,0,0,235.7,u_seq.s1_mb[584]$_DFF_P_/QN,36.7,u_seq.s1_mb[579]$_DFF_P_/QN,u_rec.u_intra.part_low[6]$_DFFE_PP_/D
