bus,bits,from,to,span_um,max_span_um,longest_bit,third_um,held,planned,x_from_um,x_to_um,y_from_um,y_to_um,layers,stations,repeaters,cut_bits,unloaded_bits,untimed_bits,wire_ps,wire_bit,worst_slack_ps,worst_path_from,worst_path_to
axi_rdata,256,port,u_port_r,6.1,22.9,axi_rdata[42],118.8,no,no,0.0,7.2,81.4,128.1,M1 M2 M3 M4 M5 M6,,5,0,0,0,,,77.2,axi_rdata[88],u_port_r.data_q[91]$_DFF_P_/D
ent_data,128,port,u_port_ent,36.3,93.3,ent_data[121],118.8,no,no,0.0,87.5,92.0,127.3,M1 M2 M3 M4 M5 M6 M7,,5,0,0,0,,,214.3,ent_data[41],u_port_ent.data_q[41]$_DFF_P_/D
u_cb0.u_macro/rd_out,64,u_cb0,u_itx,57.8,73.5,u_cb0.u_macro/rd_out[0],118.8,no,yes,141.1,162.8,118.7,177.0,M1 M2 M3 M4 M5 M6 M7,,22,0,8,0,96.1,u_cb0.u_macro/rd_out[3],35.8,u_cb0.u_macro/rd_out[0],u_itx.high_b[10]$_DFFE_PP_/D
u_cb1.u_macro/rd_out,64,u_cb1,u_itx,49.4,62.4,u_cb1.u_macro/rd_out[0],118.8,no,yes,142.3,162.8,118.7,177.0,M1 M2 M3 M4 M5 M6 M7,,22,0,8,0,110.9,u_cb1.u_macro/rd_out[3],33.0,u_cb1.u_macro/rd_out[22],u_itx.low_b[31]$_DFFE_PP_/D
u_dq.factors,216,u_dq,u_itx,14.3,29.4,u_dq.factors[171]$_DFFE_PP_/QN,118.8,no,no,132.9,146.5,111.1,142.7,M1 M2 M3 M4 M5,,3,0,0,0,,,418.5,u_dq.factors[121]$_DFFE_PP_/QN,u_itx.first_factor_a[4]$_DFFE_PP_/D
u_egress.out_data_q,256,u_egress,port,31.0,39.2,u_egress.out_data_q[68]$_DFFE_PP_/QN,118.8,no,no,324.3,356.4,97.3,128.3,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,181.0,u_egress.out_data_q[79]$_DFFE_PP_/QN,pix_data[79]
u_ingress.coef_data,112,u_ingress,u_cb0 u_cb1,47.4,70.5,u_ingress.coef_data[1]$_DFFE_PP_/QN,118.8,no,no,112.0,156.4,128.9,177.0,M1 M2 M3 M4 M5 M6 M7,,6,0,0,0,,,278.2,u_ingress.coef_data[97]$_DFFE_PP_/QN,u_cb1.u_macro/wd_in[45]
u_ingress.frame,512,u_ingress,u_ahb u_dq u_egress u_lf u_mbb_f u_rec u_refetch u_seq,52.1,228.5,u_ingress.frame[564]$_DFFE_PP_/QN,118.8,yes,yes,64.5,329.9,52.8,177.0,M1 M2 M3 M4 M5 M6 M7,,27,0,0,0,238.3,u_ingress.frame[566]$_DFFE_PP_/QN,72.1,u_ingress.frame[554]$_DFFE_PP_/QN,u_lf.interior[0]$_DFFE_PP_/D
u_ingress.mb,592,u_ingress,u_cb0 u_cb1 u_refetch u_seq,27.9,83.3,u_ingress.mb[582]$_DFFE_PP_/QN,118.8,no,no,54.0,185.7,92.5,175.1,M1 M2 M3 M4 M5 M6 M7,,57,0,0,0,,,48.2,u_ingress.mb[566]$_DFFE_PP_/QN,u_refetch.hand_address[23]$_DFFE_PP_/D
u_itx.assembled,108,u_itx,u_itx,8.3,22.4,u_itx.assembled[58]$_DFFE_PP_/QN,118.8,no,no,133.3,155.9,88.4,114.3,M1 M2 M3 M4 M5,,2,0,0,0,,,550.6,u_itx.assembled[65]$_DFFE_PP_/QN,u_itx.res[65]$_DFFE_PP_/D
u_itx.dc_store,256,u_itx,u_itx,44.6,55.7,u_itx.dc_store[29]$_DFFE_PP_/QN,118.8,no,no,133.3,172.2,88.4,121.4,M1 M2 M3 M4 M5 M6,,37,0,0,0,,,176.9,u_itx.dc_store[50]$_DFFE_PP_/QN,u_itx.res[53]$_DFFE_PP_/D
u_itx.low_b,64,u_itx,u_itx,24.4,46.4,u_itx.low_b[24]$_DFFE_PP_/QN,118.8,no,no,143.8,175.9,114.1,145.9,M1 M2 M3 M4 M5 M6 M7,,23,0,0,0,,,116.2,u_itx.low_b[21]$_DFFE_PP_/QN,u_itx.transpose1[30]$_DFFE_PP_/D
u_itx.res,144,u_itx,u_rec,66.4,96.6,u_itx.res[24]$_DFFE_PP_/QN,118.8,no,no,69.4,217.2,72.2,125.4,M1 M2 M3 M4 M5 M6 M7,,4,0,0,0,,,372.1,u_itx.res[134]$_DFFE_PP_/QN,u_rec.fifo[710]$_DFFE_PP_/D
u_itx.second,144,u_itx,u_itx,1.8,4.7,u_itx.second[91]$_DFFE_PP_/QN,118.8,no,no,132.9,155.9,88.4,114.3,M1 M2 M3 M4 M5,,1,0,0,0,,,606.9,u_itx.second[142]$_DFFE_PP_/QN,u_itx.res[142]$_DFFE_PP_/D
u_itx.tokens,107,u_itx,u_itx,3.6,67.9,u_itx.tokens[62]$_DFFE_PP_/QN,118.8,no,no,131.9,198.6,88.4,146.7,M1 M2 M3 M4 M5 M6 M7,,220,8,0,0,,,21.6,u_itx.tokens[91]$_DFFE_PP_/QN,u_itx.u_row.s3[10]$_DFFE_PP_/D
u_itx.transpose1,256,u_itx,u_itx,41.5,61.3,u_itx.transpose1[122]$_DFFE_PP_/QN,118.8,no,no,160.3,197.2,114.1,145.9,M1 M2 M3 M4 M5 M6 M7,,201,0,0,0,,,35.2,u_itx.transpose1[22]$_DFFE_PP_/QN,u_itx.u_column.c1[13]$_DFFE_PP_/D
u_itx.transpose2,256,u_itx,u_itx,42.4,56.0,u_itx.transpose2[216]$_DFFE_PP_/QN,118.8,no,no,166.6,197.9,88.4,125.7,M1 M2 M3 M4 M5 M6 M7,,230,16,0,0,,,36.6,u_itx.transpose2[220]$_DFFE_PP_/QN,u_itx.u_row.c3[17]$_DFFE_PP_/D
u_lf.chroma,1536,u_lf,u_lf,6.2,62.9,u_lf.chroma[88]$_DFFE_PP_/QN,118.8,no,no,259.9,323.6,88.7,170.8,M1 M2 M3 M4 M5 M6 M7,,29,0,0,0,,,60.3,u_lf.chroma[256]$_DFFE_PP_/QN,u_lf.u_chroma_0.edge_sum_1[6]$_DFFE_PP_/D
u_lf.chroma_group,192,u_lf,u_lf,14.1,41.5,u_lf.chroma_group[154]$_DFFE_PP_/QN,118.8,no,no,257.9,317.8,88.4,114.6,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,,,546.2,u_lf.chroma_group[140]$_DFFE_PP_/QN,u_lf.chroma_group[76]$_DFFE_PP_/D
u_lf.chroma_next,192,u_lf,u_lf,3.0,111.6,u_lf.chroma_next[11]$_DFFE_PP_/QN,118.8,no,no,184.1,258.6,125.4,177.0,M1 M2 M3 M4 M5 M6 M7,,4,0,0,0,,,483.0,u_lf.chroma_next[15]$_DFFE_PP_/QN,u_lf.chroma_row[15]$_DFFE_PP_/D
u_lf.chroma_row,64,u_lf,u_lf,77.0,150.8,u_lf.chroma_row[18]$_DFFE_PP_/QN,118.8,yes,yes,193.2,306.2,114.9,175.9,M1 M2 M3 M4 M5 M6 M7,,29,0,0,0,188.8,u_lf.chroma_row[21]$_DFFE_PP_/QN,76.8,u_lf.chroma_row[8]$_DFFE_PP_/QN,u_lf.u_chroma_0.edge_sum_1[6]$_DFFE_PP_/D
u_lf.luma,2560,u_lf,u_lf,7.2,118.8,u_lf.luma[69]$_DFFE_PP_/QN,118.8,yes,yes,205.7,320.3,88.7,177.0,M1 M2 M3 M4 M5 M6 M7,,28,0,0,0,254.2,u_lf.luma[69]$_DFFE_PP_/QN,94.0,u_lf.luma[626]$_DFFE_PP_/QN,u_lf.u_luma_0.edge_sum_1[8]$_DFFE_PP_/D
u_lf.luma_next,128,u_lf,u_lf,4.5,66.9,u_lf.luma_next[18]$_DFFE_PP_/QN,118.8,no,no,184.2,243.8,124.3,177.0,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,,,538.3,u_lf.luma_next[3]$_DFFE_PP_/QN,u_lf.luma_row[3]$_DFFE_PP_/D
u_lf.luma_pair_low,128,u_lf,u_lf,4.0,36.8,u_lf.luma_pair_low[3]$_DFFE_PP_/QN,118.8,no,no,257.8,297.6,88.7,114.6,M1 M2 M3 M4 M5 M6,,2,0,0,0,,,492.8,u_lf.luma_pair_low[3]$_DFFE_PP_/QN,u_lf.mbbf_wdata[3]$_DFFE_PP_/D
u_lf.luma_row,128,u_lf,u_lf,34.8,90.4,u_lf.luma_row[2]$_DFFE_PP_/QN,118.8,no,no,184.9,262.0,113.0,177.0,M1 M2 M3 M4 M5 M6 M7,,24,0,0,0,,,90.1,u_lf.luma_row[1]$_DFFE_PP_/QN,u_lf.u_luma_0.edge_sum_1[8]$_DFFE_PP_/D
u_lf.mbbf_wdata,256,u_lf,u_ls_cf0 u_ls_cf1 u_ls_cf2 u_ls_cf3 u_ls_yf0 u_ls_yf1 u_ls_yf2 u_ls_yf3 u_mbb_f,156.9,190.0,u_lf.mbbf_wdata[131]$_DFFE_PP_/QN,118.8,yes,yes,167.9,329.6,41.4,157.5,M1 M2 M3 M4 M5 M6 M7,,9,0,0,0,383.8,u_lf.mbbf_wdata[207]$_DFFE_PP_/QN,196.5,u_lf.mbbf_wdata[223]$_DFFE_PP_/QN,u_ls_yf1.u_macro/wd_in[95]
u_lf.u_bottom,256,u_lf,u_ls_cf0 u_ls_cf1 u_ls_cf2 u_ls_cf3,51.7,98.5,u_lf.u_bottom[208]$_DFFE_PP_/QN,118.8,no,no,257.9,329.6,41.4,113.8,M1 M2 M3 M4 M5 M6 M7,,6,0,0,0,,,405.3,u_lf.u_bottom[181]$_DFFE_PP_/QN,u_ls_cf2.u_macro/wd_in[53]
u_lf.u_chroma_0.line_1,96,u_lf,u_lf,1.5,11.9,u_lf.u_chroma_0.line_1[70]$_DFFE_PP_/QN,118.8,no,no,275.4,308.9,106.8,165.1,M1 M2 M3 M4 M5,,2,0,0,0,,,625.1,u_lf.u_chroma_0.line_1[70]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_1[70]$_DFFE_PP_/D
u_lf.u_chroma_0.line_2,96,u_lf,u_lf,1.8,10.6,u_lf.u_chroma_0.line_2[86]$_DFFE_PP_/QN,118.8,no,no,280.2,309.9,105.4,159.4,M1 M2 M3 M4 M5,,1,0,0,0,,,634.2,u_lf.u_chroma_0.line_2[17]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_3[17]$_DFFE_PP_/D
u_lf.u_chroma_0.line_3,96,u_lf,u_lf,5.4,13.7,u_lf.u_chroma_0.line_3[16]$_DFFE_PP_/QN,118.8,no,no,281.5,311.6,104.6,159.2,M1 M2 M3 M4 M5,,6,0,0,0,,,238.3,u_lf.u_chroma_0.line_3[48]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_4[48]$_DFFE_PP_/D
u_lf.u_chroma_0.line_4,96,u_lf,u_lf,18.9,60.1,u_lf.u_chroma_0.line_4[2]$_DFFE_PP_/QN,118.8,no,no,266.2,322.4,89.0,160.5,M1 M2 M3 M4 M5 M6 M7,,39,0,0,0,,,50.5,u_lf.u_chroma_0.line_4[48]$_DFFE_PP_/QN,u_lf.u_chroma_4.edge_sum_1[8]$_DFFE_PP_/D
u_lf.u_chroma_4.line_1,64,u_lf,u_lf,1.4,13.9,u_lf.u_chroma_4.line_1[57]$_DFFE_PP_/QN,118.8,no,no,281.8,314.2,125.1,162.4,M1 M2 M3 M4 M5,,1,0,0,0,,,643.4,u_lf.u_chroma_4.line_1[12]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_2[12]$_DFFE_PP_/D
u_lf.u_chroma_4.line_2,64,u_lf,u_lf,1.8,12.8,u_lf.u_chroma_4.line_2[3]$_DFFE_PP_/QN,118.8,no,no,280.9,315.2,125.1,162.9,M1 M2 M3 M4 M5,,1,0,0,0,,,631.5,u_lf.u_chroma_4.line_2[52]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_3[52]$_DFFE_PP_/D
u_lf.u_chroma_4.line_3,64,u_lf,u_lf,4.7,11.7,u_lf.u_chroma_4.line_3[27]$_DFFE_PP_/QN,118.8,no,no,280.9,315.3,124.9,163.8,M1 M2 M3 M4,,6,0,0,0,,,163.7,u_lf.u_chroma_4.line_3[16]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_4[16]$_DFFE_PP_/D
u_lf.u_chroma_4.line_4,64,u_lf,u_lf,13.0,48.8,u_lf.u_chroma_4.line_4[30]$_DFFE_PP_/QN,118.8,no,no,277.5,316.9,111.9,170.0,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,497.3,u_lf.u_chroma_4.line_4[22]$_DFFE_PP_/QN,u_lf.chroma[894]$_DFFE_PP_/D
u_lf.u_luma_0.line_1,160,u_lf,u_lf,2.2,16.7,u_lf.u_luma_0.line_1[108]$_DFFE_PP_/QN,118.8,no,no,217.4,270.9,100.8,177.0,M1 M2 M3 M4 M5,,2,0,0,0,,,619.2,u_lf.u_luma_0.line_1[93]$_DFFE_PP_/QN,u_lf.u_luma_0.line_1[93]$_DFFE_PP_/D
u_lf.u_luma_0.line_2,160,u_lf,u_lf,2.3,15.3,u_lf.u_luma_0.line_2[62]$_DFFE_PP_/QN,118.8,no,no,217.6,274.4,100.8,177.0,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,608.9,u_lf.u_luma_0.line_2[53]$_DFFE_PP_/QN,u_lf.u_luma_0.line_3[53]$_DFFE_PP_/D
u_lf.u_luma_0.line_3,160,u_lf,u_lf,3.8,26.5,u_lf.u_luma_0.line_3[51]$_DFFE_PP_/QN,118.8,no,no,217.3,279.6,100.6,177.0,M1 M2 M3 M4 M5 M6,,6,0,0,0,,,195.9,u_lf.u_luma_0.line_3[40]$_DFFE_PP_/QN,u_lf.u_luma_0.line_4[40]$_DFFE_PP_/D
u_lf.u_luma_0.line_4,160,u_lf,u_lf,13.4,109.3,u_lf.u_luma_0.line_4[5]$_DFFE_PP_/QN,118.8,no,no,209.3,313.3,98.1,177.0,M1 M2 M3 M4 M5 M6 M7,,34,0,0,0,,,57.3,u_lf.u_luma_0.line_4[73]$_DFFE_PP_/QN,u_lf.u_luma_4.edge_sum_1[8]$_DFFE_PP_/D
u_lf.u_luma_12.line_1,128,u_lf,u_lf,1.4,11.7,u_lf.u_luma_12.line_1[2]$_DFFE_PP_/QN,118.8,no,no,238.1,317.7,93.8,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,640.6,u_lf.u_luma_12.line_1[12]$_DFFE_PP_/QN,u_lf.u_luma_12.line_2[12]$_DFFE_PP_/D
u_lf.u_luma_12.line_2,128,u_lf,u_lf,1.8,13.6,u_lf.u_luma_12.line_2[54]$_DFFE_PP_/QN,118.8,no,no,245.4,318.6,93.0,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,617.8,u_lf.u_luma_12.line_2[55]$_DFFE_PP_/QN,u_lf.u_luma_12.line_3[55]$_DFFE_PP_/D
u_lf.u_luma_12.line_3,128,u_lf,u_lf,2.1,12.7,u_lf.u_luma_12.line_3[100]$_DFFE_PP_/QN,118.8,no,no,245.5,318.6,93.0,177.0,M1 M2 M3 M4 M5,,6,0,0,0,,,138.9,u_lf.u_luma_12.line_3[88]$_DFFE_PP_/QN,u_lf.u_luma_12.line_4[88]$_DFFE_PP_/D
u_lf.u_luma_12.line_4,128,u_lf,u_lf,5.6,45.0,u_lf.u_luma_12.line_4[3]$_DFFE_PP_/QN,118.8,no,no,246.0,318.6,93.8,176.7,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,537.8,u_lf.u_luma_12.line_4[1]$_DFFE_PP_/QN,u_lf.luma[2433]$_DFFE_PP_/D
u_lf.u_luma_4.line_1,128,u_lf,u_lf,2.8,14.6,u_lf.u_luma_4.line_1[69]$_DFFE_PP_/QN,118.8,no,no,235.4,285.1,101.9,177.0,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,623.4,u_lf.u_luma_4.line_1[81]$_DFFE_PP_/QN,u_lf.u_luma_4.line_2[81]$_DFFE_PP_/D
u_lf.u_luma_4.line_2,128,u_lf,u_lf,2.3,11.3,u_lf.u_luma_4.line_2[6]$_DFFE_PP_/QN,118.8,no,no,235.4,295.3,97.6,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,634.8,u_lf.u_luma_4.line_2[85]$_DFFE_PP_/QN,u_lf.u_luma_4.line_3[85]$_DFFE_PP_/D
u_lf.u_luma_4.line_3,128,u_lf,u_lf,4.2,17.4,u_lf.u_luma_4.line_3[36]$_DFFE_PP_/QN,118.8,no,no,235.4,297.1,96.3,177.0,M1 M2 M3 M4 M5,,5,0,0,0,,,235.7,u_lf.u_luma_4.line_3[25]$_DFFE_PP_/QN,u_lf.u_luma_4.line_4[29]$_DFFE_PP_/D
u_lf.u_luma_4.line_4,128,u_lf,u_lf,10.2,26.3,u_lf.u_luma_4.line_4[75]$_DFFE_PP_/QN,118.8,no,no,235.4,299.2,95.7,177.0,M1 M2 M3 M4 M5,,28,0,0,0,,,86.9,u_lf.u_luma_4.line_4[72]$_DFFE_PP_/QN,u_lf.u_luma_8.interior_ok_1$_DFFE_PP_/D
u_lf.u_luma_8.line_1,128,u_lf,u_lf,3.2,14.9,u_lf.u_luma_8.line_1[26]$_DFFE_PP_/QN,118.8,no,no,235.8,299.8,95.4,177.0,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,631.0,u_lf.u_luma_8.line_1[54]$_DFFE_PP_/QN,u_lf.u_luma_8.line_2[54]$_DFFE_PP_/D
u_lf.u_luma_8.line_2,128,u_lf,u_lf,1.6,9.1,u_lf.u_luma_8.line_2[8]$_DFFE_PP_/QN,118.8,no,no,236.1,300.7,95.2,177.0,M1 M2 M3 M4 M5,,1,0,0,0,,,648.4,u_lf.u_luma_8.line_2[76]$_DFFE_PP_/QN,u_lf.u_luma_8.line_3[76]$_DFFE_PP_/D
u_lf.u_luma_8.line_3,128,u_lf,u_lf,3.8,12.0,u_lf.u_luma_8.line_3[72]$_DFFE_PP_/QN,118.8,no,no,237.1,301.6,94.9,177.0,M1 M2 M3 M4 M5 M6 M7,,5,0,0,0,,,125.3,u_lf.u_luma_8.line_3[56]$_DFFE_PP_/QN,u_lf.u_luma_8.line_4[56]$_DFFE_PP_/D
u_lf.u_luma_8.line_4,128,u_lf,u_lf,11.4,24.1,u_lf.u_luma_8.line_4[79]$_DFFE_PP_/QN,118.8,no,no,238.4,316.3,93.8,177.0,M1 M2 M3 M4 M5 M6,,31,0,0,0,,,118.3,u_lf.u_luma_8.line_4[80]$_DFFE_PP_/QN,u_lf.u_luma_12.high_1$_DFFE_PP_/D
u_ls_cf0.u_macro/rd_out,128,u_ls_cf0,u_lf,86.4,127.4,u_ls_cf0.u_macro/rd_out[3],118.8,yes,yes,263.8,294.7,2.2,111.4,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,44.3,u_ls_cf0.u_macro/rd_out[3],410.3,u_ls_cf0.u_macro/rd_out[25],u_lf.chroma[25]$_DFFE_PP_/D
u_ls_cf1.u_macro/rd_out,128,u_ls_cf1,u_lf,84.6,113.7,u_ls_cf1.u_macro/rd_out[3],118.8,no,no,270.8,296.6,2.2,111.6,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,388.9,u_ls_cf1.u_macro/rd_out[38],u_lf.chroma[166]$_DFFE_PP_/D
u_ls_cf2.u_macro/rd_out,128,u_ls_cf2,u_lf,89.6,138.9,u_ls_cf2.u_macro/rd_out[14],118.8,yes,yes,274.3,316.9,2.2,110.6,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,62.0,u_ls_cf2.u_macro/rd_out[16],351.0,u_ls_cf2.u_macro/rd_out[12],u_lf.chroma[268]$_DFFE_PP_/D
u_ls_cf3.u_macro/rd_out,128,u_ls_cf3,u_lf,102.1,154.5,u_ls_cf3.u_macro/rd_out[14],118.8,yes,yes,276.4,329.6,2.2,110.3,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,82.7,u_ls_cf3.u_macro/rd_out[78],338.8,u_ls_cf3.u_macro/rd_out[78],u_lf.chroma[462]$_DFFE_PP_/D
u_ls_ci.u_macro/rd_out,128,u_ls_ci,u_rec,81.5,104.8,u_ls_ci.u_macro/rd_out[59],118.8,no,no,65.8,134.4,2.2,76.5,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,437.3,u_ls_ci.u_macro/rd_out[41],u_rec.u_intra.above_u[41]$_DFFE_PP_/D
u_ls_yf0.u_macro/rd_out,128,u_ls_yf0,u_lf,122.6,172.7,u_ls_yf0.u_macro/rd_out[0],118.8,yes,yes,167.9,247.2,2.2,108.9,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,107.4,u_ls_yf0.u_macro/rd_out[8],339.8,u_ls_yf0.u_macro/rd_out[8],u_lf.luma[8]$_DFFE_PP_/D
u_ls_yf1.u_macro/rd_out,128,u_ls_yf1,u_lf,104.8,151.0,u_ls_yf1.u_macro/rd_out[0],118.8,yes,yes,183.2,241.2,2.2,108.7,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,95.8,u_ls_yf1.u_macro/rd_out[120],375.3,u_ls_yf1.u_macro/rd_out[120],u_lf.luma[248]$_DFFE_PP_/D
u_ls_yf2.u_macro/rd_out,128,u_ls_yf2,u_lf,78.1,111.8,u_ls_yf2.u_macro/rd_out[1],118.8,no,no,214.6,240.2,2.2,107.1,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,396.3,u_ls_yf2.u_macro/rd_out[2],u_lf.luma[258]$_DFFE_PP_/D
u_ls_yf3.u_macro/rd_out,128,u_ls_yf3,u_lf,79.0,105.3,u_ls_yf3.u_macro/rd_out[4],118.8,no,no,227.2,242.7,2.2,105.4,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,405.6,u_ls_yf3.u_macro/rd_out[21],u_lf.luma[405]$_DFFE_PP_/D
u_ls_yi.u_macro/rd_out,128,u_ls_yi,u_rec,71.2,110.6,u_ls_yi.u_macro/rd_out[12],118.8,no,no,64.9,119.1,2.2,75.2,M1 M2 M3 M4 M5 M6 M7,,1,0,0,0,,,451.7,u_ls_yi.u_macro/rd_out[21],u_rec.u_intra.above[21]$_DFFE_PP_/D
u_mbb_f.u_macro/rd_out,256,u_mbb_f,u_egress,62.9,89.6,u_mbb_f.u_macro/rd_out[79],118.8,no,no,321.0,339.5,97.3,177.0,M1 M2 M3 M4 M5 M6 M7,,0,0,0,0,,,330.7,u_mbb_f.u_macro/rd_out[9],u_egress.out_data_q[9]$_DFFE_PP_/D
u_mbb_r.u_macro/rd_out,256,u_mbb_r,u_lf,40.4,105.4,u_mbb_r.u_macro/rd_out[28],118.8,no,no,184.4,258.6,124.3,177.0,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,,,430.4,u_mbb_r.u_macro/rd_out[22],u_lf.chroma_row[22]$_DFFE_PP_/D
u_mc.collect[0],128,u_mc,u_mc,5.6,12.7,u_mc.collect[0][67]$_DFFE_PP_/QN,118.8,no,no,51.8,62.6,70.9,113.3,M1 M2 M3 M4 M5,,1,0,0,0,,,584.8,u_mc.collect[0][84]$_DFFE_PP_/QN,u_mc.pred[20]$_DFFE_PP_/D
u_mc.collect[1],128,u_mc,u_mc,8.3,15.2,u_mc.collect[1][112]$_DFFE_PP_/QN,118.8,no,no,49.5,62.5,74.4,109.2,M1 M2 M3 M4 M5,,1,0,0,0,,,547.9,u_mc.collect[1][81]$_DFFE_PP_/QN,u_mc.pred[49]$_DFFE_PP_/D
u_mc.collect[2],128,u_mc,u_mc,13.2,19.8,u_mc.collect[2][104]$_DFFE_PP_/QN,118.8,no,no,41.9,62.5,77.6,108.9,M1 M2 M3 M4 M5 M6,,1,0,0,0,,,537.0,u_mc.collect[2][80]$_DFFE_PP_/QN,u_mc.pred[80]$_DFFE_PP_/D
u_mc.collect[3],128,u_mc,u_mc,3.5,9.9,u_mc.collect[3][96]$_DFFE_PP_/QN,118.8,no,no,53.1,62.9,56.8,114.3,M1 M2 M3 M4 M5,,1,0,0,0,,,588.0,u_mc.collect[3][61]$_DFFE_PP_/QN,u_mc.pred[125]$_DFFE_PP_/D
u_mc.in_bytes,72,u_mc,u_mc,34.3,43.9,u_mc.in_bytes[8]$_DFFE_PP_/QN,118.8,no,no,23.9,60.7,49.5,80.1,M1 M2 M3 M4 M5 M6 M7,,266,0,0,0,,,26.5,u_mc.in_bytes[20]$_DFFE_PP_/QN,u_mc.g_horizontal[0].u_filter.right_q[13]$_DFFE_PP_/D
u_mc.pred,128,u_mc,u_rec,18.1,44.8,u_mc.pred[119]$_DFFE_PP_/QN,118.8,no,no,56.1,73.9,63.3,110.6,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,,,381.4,u_mc.pred[3]$_DFFE_PP_/QN,u_rec.s2_pred[3]$_DFFE_PP_/D
u_mc.row_bytes,136,u_mc,u_mc,19.0,75.6,u_mc.row_bytes[93]$_DFFE_PP_/QN,118.8,no,no,40.4,54.2,50.4,129.7,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,,,348.0,u_mc.row_bytes[61]$_DFFE_PP_/QN,u_mc.row_bytes[29]$_DFFE_PP_/D
u_port_ent.data_q,128,u_port_ent,u_ingress,132.7,171.3,u_port_ent.data_q[47]$_DFF_P_/QN,118.8,yes,yes,4.8,148.8,109.8,177.0,M1 M2 M3 M4 M5 M6 M7,,79,8,0,0,357.6,u_port_ent.data_q[11]$_DFF_P_/QN,124.5,u_port_ent.data_q[43]$_DFF_P_/QN,u_ingress.busy$_DFF_P_/D
u_port_ent.entry0_q,128,u_port_ent,u_ingress,75.1,99.2,u_port_ent.entry0_q[90]$_DFF_P_/QN,118.8,no,no,76.3,132.4,109.8,177.0,M1 M2 M3 M4 M5 M6 M7,,79,8,0,0,,,211.7,u_port_ent.entry0_q[121]$_DFF_P_/QN,u_port_ent.ready_q$_DFF_P_/D
u_port_ent.entry1_q,128,u_port_ent,u_ingress,75.4,99.3,u_port_ent.entry1_q[90]$_DFF_P_/QN,118.8,no,no,76.2,132.4,109.8,177.0,M1 M2 M3 M4 M5 M6 M7,,79,8,0,0,,,205.2,u_port_ent.entry1_q[126]$_DFF_P_/QN,u_port_ent.ready_q$_DFF_P_/D
u_port_r.data_q,259,u_port_r,u_refetch,17.7,59.6,u_port_r.data_q[0]$_DFF_P_/QN,118.8,no,no,3.6,61.5,80.6,128.1,M1 M2 M3 M4 M5 M6 M7,,8,0,0,0,,,409.8,u_port_r.data_q[6]$_DFF_P_/QN,u_refetch.u_align.coarse_q[20][3]$_DFFE_PP_/D
u_port_r.entry0_q,259,u_port_r,u_refetch,11.0,52.5,u_port_r.entry0_q[0]$_DFF_P_/QN,118.8,no,no,6.9,61.5,80.9,128.1,M1 M2 M3 M4 M5 M6 M7,,7,0,0,0,,,424.0,u_port_r.entry0_q[0]$_DFF_P_/QN,u_refetch.outstanding[4]$_DFF_P_/D
u_port_r.entry1_q,259,u_port_r,u_refetch,11.1,53.2,u_port_r.entry1_q[0]$_DFF_P_/QN,118.8,no,no,6.9,61.5,80.6,128.1,M1 M2 M3 M4 M5 M6 M7,,7,0,0,0,,,442.7,u_port_r.entry1_q[0]$_DFF_P_/QN,u_refetch.outstanding[4]$_DFF_P_/D
u_rec.fifo,864,u_rec,u_rec,11.0,133.8,u_rec.fifo[810]$_DFFE_PP_/QN,118.8,yes,yes,69.4,218.2,72.2,125.4,M1 M2 M3 M4 M5 M6 M7,,8,0,0,0,113.0,u_rec.fifo[810]$_DFFE_PP_/QN,117.3,u_rec.fifo[234]$_DFFE_PP_/QN,u_rec.recon[80]$_DFFE_PP_/D
u_rec.last_rows,64,u_rec,u_ls_yi u_mbb_r,127.0,143.0,u_rec.last_rows[52]$_DFFE_PP_/QN,118.8,yes,yes,112.1,209.3,69.0,152.9,M1 M2 M3 M4 M5 M6 M7,,2,0,0,0,201.9,u_rec.last_rows[33]$_DFFE_PP_/QN,292.6,u_rec.last_rows[44]$_DFFE_PP_/QN,u_mbb_r.u_macro/wd_in[236]
u_rec.left_u_px,64,u_rec,u_rec,43.5,62.3,u_rec.left_u_px[37]$_DFFE_PP_/QN,118.8,no,no,59.0,94.6,54.9,104.4,M1 M2 M3 M4 M5 M6 M7,,51,0,0,0,,,105.6,u_rec.left_u_px[23]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[5]$_DFFE_PP_/D
u_rec.left_v_px,64,u_rec,u_rec,44.8,63.0,u_rec.left_v_px[23]$_DFFE_PP_/QN,118.8,no,no,59.0,95.9,55.2,104.4,M1 M2 M3 M4 M5 M6 M7,,51,0,0,0,,,104.4,u_rec.left_v_px[47]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[5]$_DFFE_PP_/D
u_rec.left_y_px,128,u_rec,u_rec,44.1,64.5,u_rec.left_y_px[86]$_DFFE_PP_/QN,118.8,no,no,59.0,97.2,55.2,104.4,M1 M2 M3 M4 M5 M6 M7,,35,0,0,0,,,123.8,u_rec.left_y_px[88]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[4]$_DFFE_PP_/D
u_rec.recon,128,u_rec,u_ls_ci u_mbb_r,169.2,197.7,u_rec.recon[59]$_DFFE_PP_/QN,118.8,yes,yes,59.0,211.6,52.0,158.9,M1 M2 M3 M4 M5 M6 M7,,21,0,0,0,334.3,u_rec.recon[6]$_DFFE_PP_/QN,126.9,u_rec.recon[89]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[4]$_DFFE_PP_/D
u_rec.row_blocks,384,u_rec,u_ls_ci u_ls_yi u_mbb_r,40.6,174.2,u_rec.row_blocks[105]$_DFFE_PP_/QN,118.8,yes,yes,96.7,223.4,41.4,158.9,M1 M2 M3 M4 M5 M6 M7,,9,0,0,0,329.6,u_rec.row_blocks[243]$_DFFE_PP_/QN,188.5,u_rec.row_blocks[243]$_DFFE_PP_/QN,u_mbb_r.u_macro/wd_in[179]
u_rec.s2_pred,128,u_rec,u_rec,28.4,177.4,u_rec.s2_pred[9]$_DFFE_PP_/QN,118.8,yes,yes,64.0,210.7,76.8,120.8,M1 M2 M3 M4 M5 M6 M7,,9,0,0,0,287.5,u_rec.s2_pred[78]$_DFFE_PP_/QN,149.4,u_rec.s2_pred[8]$_DFFE_PP_/QN,u_rec.recon[14]$_DFFE_PP_/D
u_rec.u_bottom,64,u_rec,u_ls_ci,48.0,133.3,u_rec.u_bottom[13]$_DFFE_PP_/QN,118.8,yes,yes,96.7,224.3,41.4,96.0,M1 M2 M3 M4 M5 M6 M7,,5,0,0,0,216.5,u_rec.u_bottom[20]$_DFFE_PP_/QN,425.3,u_rec.u_bottom[27]$_DFFE_PP_/QN,u_ls_ci.u_macro/wd_in[27]
u_rec.u_intra.above,128,u_rec,u_rec,24.6,56.4,u_rec.u_intra.above[12]$_DFFE_PP_/QN,118.8,no,no,59.3,100.0,51.2,97.3,M1 M2 M3 M4 M5 M6 M7,,32,0,0,0,,,111.5,u_rec.u_intra.above[14]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[5]$_DFFE_PP_/D
u_rec.u_intra.above_u,64,u_rec,u_rec,42.0,64.1,u_rec.u_intra.above_u[36]$_DFFE_PP_/QN,118.8,no,no,60.8,100.0,51.4,91.9,M1 M2 M3 M4 M5 M6 M7,,51,0,0,0,,,89.4,u_rec.u_intra.above_u[30]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[5]$_DFFE_PP_/D
u_rec.u_intra.above_v,64,u_rec,u_rec,41.5,64.4,u_rec.u_intra.above_v[36]$_DFFE_PP_/QN,118.8,no,no,60.8,100.0,51.7,91.9,M1 M2 M3 M4 M5 M6 M7,,51,0,0,0,,,104.6,u_rec.u_intra.above_v[24]$_DFFE_PP_/QN,u_rec.u_intra.part_low[6]$_DFFE_PP_/D
u_rec.u_intra.edge_above,64,u_rec,u_rec,40.6,51.2,u_rec.u_intra.edge_above[43]$_DFFE_PP_/QN,118.8,no,no,60.8,76.0,57.6,110.0,M1 M2 M3 M4 M5 M6 M7,,75,0,0,0,,,54.4,u_rec.u_intra.edge_above[16]$_DFFE_PP_/QN,u_rec.s2_pred[22]$_DFFE_PP_/D
u_refetch.u_align.out_data,168,u_refetch,u_rw_c0 u_rw_c1 u_rw_y0 u_rw_y1,118.5,139.7,u_refetch.u_align.out_data[2]$_DFF_P_/QN,118.8,yes,yes,23.0,63.5,21.7,157.5,M1 M2 M3 M4 M5 M6 M7,,3,0,0,0,175.7,u_refetch.u_align.out_data[91]$_DFF_P_/QN,377.7,u_refetch.u_align.out_data[7]$_DFF_P_/QN,u_rw_c1.u_macro/wd_in[7]
u_rw_c0.u_macro/rd_out,256,u_rw_c0,u_mc,59.2,140.1,u_rw_c0.u_macro/rd_out[7],118.8,yes,yes,35.4,53.3,50.4,177.0,M1 M2 M3 M4 M5 M6 M7,,2,0,88,0,103.8,u_rw_c0.u_macro/rd_out[29],268.1,u_rw_c0.u_macro/rd_out[53],u_mc.row_bytes[21]$_DFFE_PP_/D
u_rw_c1.u_macro/rd_out,256,u_rw_c1,u_mc,65.1,142.2,u_rw_c1.u_macro/rd_out[93],118.8,yes,yes,40.4,63.5,50.4,177.0,M1 M2 M3 M4 M5 M6 M7,,2,0,88,0,104.7,u_rw_c1.u_macro/rd_out[29],274.2,u_rw_c1.u_macro/rd_out[53],u_mc.row_bytes[21]$_DFFE_PP_/D
u_rw_y0.u_macro/rd_out,256,u_rw_y0,u_mc,64.3,138.4,u_rw_y0.u_macro/rd_out[146],118.8,yes,yes,35.4,53.3,2.2,129.7,M1 M2 M3 M4 M5 M6 M7,,0,0,88,0,59.7,u_rw_y0.u_macro/rd_out[89],342.7,u_rw_y0.u_macro/rd_out[38],u_mc.row_bytes[6]$_DFFE_PP_/D
u_rw_y1.u_macro/rd_out,256,u_rw_y1,u_mc,69.8,143.1,u_rw_y1.u_macro/rd_out[156],118.8,yes,yes,40.4,63.5,2.2,129.7,M1 M2 M3 M4 M5 M6 M7,,0,0,88,0,41.7,u_rw_y1.u_macro/rd_out[104],345.5,u_rw_y1.u_macro/rd_out[160],u_mc.row_bytes[128]$_DFFE_PP_/D
u_seq.count_q,160,u_seq,u_ahb,17.7,32.2,u_seq.count_q[33]$_DFF_P_/QN,118.8,no,no,173.8,187.8,146.5,175.6,M1 M2 M3 M4 M5 M6 M7,,16,0,0,0,,,86.1,u_seq.count_q[64]$_DFF_P_/QN,u_seq.count_q[95]$_DFF_P_/D
u_seq.s1_mb,570,u_seq,u_cb0 u_cb1 u_itx u_ls_ci u_mbb_r u_mc u_rec u_refetch,38.7,161.0,u_seq.s1_mb[35]$_DFF_P_/QN,118.8,yes,yes,40.8,211.3,51.2,171.0,M1 M2 M3 M4 M5 M6 M7,,202,4,0,0,237.0,u_seq.s1_mb[584]$_DFF_P_/QN,32.6,u_seq.s1_mb[579]$_DFF_P_/QN,u_rec.u_intra.part_low[10]$_DFFE_PP_/D
