bus,bits,from,to,span_um,max_span_um,third_um,held,x_from_um,x_to_um,y_from_um,y_to_um,layers,stations,repeaters,cut_bits,worst_slack_ps,worst_path_from,worst_path_to
axi_rdata,256,port,u_port_r,7.9,20.4,145.4,no,0.0,7.5,68.2,123.8,M1 M2 M3 M4 M5 M6 M7,,1356,0,156.6,axi_rdata[171],u_port_r.data_q[174]$_DFF_P_/D
ent_data,128,port,u_port_ent,46.7,100.0,145.4,no,0.0,84.1,90.1,126.0,M1 M2 M3 M4 M5 M6 M7,,466,0,302.9,ent_data[26],u_port_ent.data_q[26]$_DFF_P_/D
u_cb0.u_macro/rd_out,64,u_cb0,u_itx,156.3,174.4,145.4,no,119.1,278.4,158.6,174.9,M1 M2 M3 M4 M5 M6 M7,,281,0,42.4,u_cb0.u_macro/rd_out[34],u_itx.high_b[31]$_DFFE_PP_/D
u_cb1.u_macro/rd_out,64,u_cb1,u_itx,141.0,159.2,145.4,no,134.4,278.4,158.6,174.9,M1 M2 M3 M4 M5 M6 M7,,281,0,42.6,u_cb1.u_macro/rd_out[34],u_itx.high_b[31]$_DFFE_PP_/D
u_dq.factors,216,u_dq,u_itx,16.0,34.8,145.4,no,235.4,255.8,148.4,168.9,M1 M2 M3 M4 M5,,109,0,491.8,u_dq.factors[10]$_DFFE_PP_/QN,u_itx.first_factor_a[1]$_DFFE_PP_/D
u_egress.out_data_q,256,u_egress,port,8.7,35.0,145.4,no,414.1,436.3,101.1,126.1,M1 M2 M3 M4 M5 M6,,512,0,289.0,u_egress.out_data_q[42]$_DFFE_PP_/QN,pix_data[42]
u_ingress.coef_data,112,u_ingress,u_cb0 u_cb1,37.7,54.4,145.4,no,111.5,158.0,125.7,165.1,M1 M2 M3 M4 M5 M6 M7,,397,0,449.5,u_ingress.coef_data[24]$_DFFE_PP_/QN,u_cb0.u_macro/wd_in[26]
u_ingress.frame,512,u_ingress,u_ahb u_dq u_egress u_lf u_mbb_f u_rec u_refetch u_seq,41.2,342.7,145.4,no,79.6,432.3,14.7,160.8,M1 M2 M3 M4 M5 M6 M7,,759,0,87.3,u_ingress.frame[538]$_DFFE_PP_/QN,u_mbb_f.u_macro/ce_in
u_ingress.mb,592,u_ingress,u_cb0 u_cb1 u_refetch u_seq,1.6,96.9,145.4,no,79.6,179.2,93.8,155.4,M1 M2 M3 M4 M5 M6 M7,,938,0,65.7,u_ingress.mb[566]$_DFFE_PP_/QN,u_refetch.hand_address[29]$_DFFE_PP_/D
u_itx.assembled,108,u_itx,u_itx,7.7,27.6,145.4,no,285.9,306.0,112.5,146.7,M1 M2 M3 M4 M5,,98,0,665.4,u_itx.assembled[26]$_DFFE_PP_/QN,u_itx.res[26]$_DFFE_PP_/D
u_itx.dc_store,256,u_itx,u_itx,45.3,62.9,145.4,no,285.9,321.7,111.9,150.3,M1 M2 M3 M4 M5 M6,,284,0,244.4,u_itx.dc_store[227]$_DFFE_PP_/QN,u_itx.res[30]$_DFFE_PP_/D
u_itx.low_b,64,u_itx,u_itx,41.0,69.1,145.4,no,238.0,308.4,157.3,174.8,M1 M2 M3 M4 M5 M6,,139,0,215.4,u_itx.low_b[53]$_DFFE_PP_/QN,u_itx.transpose1[63]$_DFFE_PP_/D
u_itx.res,144,u_itx,u_rec,20.9,43.0,145.4,no,256.8,310.0,100.3,150.8,M1 M2 M3 M4 M5 M6,,148,0,634.8,u_itx.res[126]$_DFFE_PP_/QN,u_rec.fifo[270]$_DFFE_PP_/D
u_itx.second,144,u_itx,u_itx,1.8,6.8,145.4,no,285.9,305.9,112.5,146.7,M1 M2 M3 M4 M5,,142,0,702.5,u_itx.second[124]$_DFFE_PP_/QN,u_itx.res[124]$_DFFE_PP_/D
u_itx.tokens,107,u_itx,u_itx,4.3,95.8,145.4,no,244.4,349.0,111.9,174.8,M1 M2 M3 M4 M5 M6 M7,,1036,8,29.9,u_itx.tokens[91]$_DFFE_PP_/QN,u_itx.u_row.s1[10]$_DFFE_PP_/D
u_itx.transpose1,256,u_itx,u_itx,40.9,61.4,145.4,no,274.7,328.2,150.3,174.8,M1 M2 M3 M4 M5 M6 M7,,590,0,51.0,u_itx.transpose1[153]$_DFFE_PP_/QN,u_itx.u_column.c1[9]$_DFFE_PP_/D
u_itx.transpose2,256,u_itx,u_itx,47.8,65.4,145.4,no,314.8,349.3,115.4,160.5,M1 M2 M3 M4 M5 M6 M7,,653,0,40.2,u_itx.transpose2[66]$_DFFE_PP_/QN,u_itx.u_row.s1[10]$_DFFE_PP_/D
u_lf.chroma,1536,u_lf,u_lf,12.8,135.0,145.4,no,298.0,411.0,6.9,118.1,M1 M2 M3 M4 M5 M6 M7,,1853,0,106.1,u_lf.chroma[561]$_DFFE_PP_/QN,u_lf.u_chroma_0.interior_ok_1$_DFFE_PP_/D
u_lf.chroma_group,192,u_lf,u_lf,23.2,66.9,145.4,no,280.4,380.2,6.6,108.9,M1 M2 M3 M4 M5 M6 M7,,221,0,618.3,u_lf.chroma_group[146]$_DFFE_PP_/QN,u_lf.mbbf_wdata[146]$_DFFE_PP_/D
u_lf.chroma_next,192,u_lf,u_lf,2.6,114.3,145.4,no,254.9,357.8,107.6,174.6,M1 M2 M3 M4 M5 M6 M7,,157,0,540.0,u_lf.chroma_next[7]$_DFFE_PP_/QN,u_lf.chroma_row[7]$_DFFE_PP_/D
u_lf.chroma_row,64,u_lf,u_lf,98.3,202.3,145.4,no,261.1,382.0,64.1,174.0,M1 M2 M3 M4 M5 M6 M7,,194,0,141.2,u_lf.chroma_row[16]$_DFFE_PP_/QN,u_lf.u_chroma_0.interior_ok_1$_DFFE_PP_/D
u_lf.luma,2560,u_lf,u_lf,8.9,248.9,145.4,no,193.4,434.0,2.8,170.0,M1 M2 M3 M4 M5 M6 M7,,3443,0,102.3,u_lf.luma[768]$_DFFE_PP_/QN,u_lf.u_luma_0.interior_ok_1$_DFFE_PP_/D
u_lf.luma_next,128,u_lf,u_lf,4.0,118.8,145.4,no,255.7,357.8,99.5,173.7,M1 M2 M3 M4 M5 M6 M7,,131,0,603.8,u_lf.luma_next[31]$_DFFE_PP_/QN,u_lf.luma_row[31]$_DFFE_PP_/D
u_lf.luma_pair_low,128,u_lf,u_lf,36.3,82.0,145.4,no,298.0,380.7,9.6,103.8,M1 M2 M3 M4 M5 M6 M7,,202,0,516.0,u_lf.luma_pair_low[98]$_DFFE_PP_/QN,u_lf.mbbf_wdata[98]$_DFFE_PP_/D
u_lf.luma_row,128,u_lf,u_lf,77.5,283.6,145.4,no,260.3,407.0,12.0,173.5,M1 M2 M3 M4 M5 M6 M7,,355,0,103.8,u_lf.luma_row[16]$_DFFE_PP_/QN,u_lf.u_luma_0.interior_ok_1$_DFFE_PP_/D
u_lf.mbbf_wdata,256,u_lf,u_ls_cf0 u_ls_cf1 u_ls_cf2 u_ls_cf3 u_ls_yf0 u_ls_yf1 u_ls_yf2 u_ls_yf3 u_mbb_f,201.5,254.0,145.4,yes,167.9,400.9,26.6,155.4,M1 M2 M3 M4 M5 M6 M7,,1129,0,373.4,u_lf.mbbf_wdata[134]$_DFFE_PP_/QN,u_ls_yf1.u_macro/wd_in[6]
u_lf.u_bottom,256,u_lf,u_ls_cf0 u_ls_cf1 u_ls_cf2 u_ls_cf3,61.6,151.9,145.4,no,265.5,380.4,6.6,100.8,M1 M2 M3 M4 M5 M6 M7,,871,0,443.2,u_lf.u_bottom[64]$_DFFE_PP_/QN,u_ls_cf1.u_macro/wd_in[0]
u_lf.u_chroma_0.line_1,96,u_lf,u_lf,1.7,11.1,145.4,no,346.6,377.3,32.8,118.1,M1 M2 M3 M4 M5,,101,0,726.6,u_lf.u_chroma_0.line_1[70]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_1[70]$_DFFE_PP_/D
u_lf.u_chroma_0.line_2,96,u_lf,u_lf,2.4,22.5,145.4,no,347.9,378.2,31.7,114.9,M1 M2 M3 M4,,89,0,719.9,u_lf.u_chroma_0.line_2[70]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_3[70]$_DFFE_PP_/D
u_lf.u_chroma_0.line_3,96,u_lf,u_lf,7.9,58.7,145.4,no,342.8,381.7,29.6,112.5,M1 M2 M3 M4 M5 M6,,127,0,183.5,u_lf.u_chroma_0.line_3[40]$_DFFE_PP_/QN,u_lf.u_chroma_0.line_4[40]$_DFFE_PP_/D
u_lf.u_chroma_0.line_4,96,u_lf,u_lf,19.8,83.4,145.4,no,303.6,399.7,24.7,111.4,M1 M2 M3 M4 M5 M6 M7,,166,0,106.5,u_lf.u_chroma_0.line_4[48]$_DFFE_PP_/QN,u_lf.u_chroma_4.interior_ok_1$_DFFE_PP_/D
u_lf.u_chroma_4.line_1,64,u_lf,u_lf,5.2,33.2,145.4,no,351.7,400.8,48.7,111.6,M1 M2 M3 M4 M5 M6,,60,0,694.1,u_lf.u_chroma_4.line_1[55]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_2[55]$_DFFE_PP_/D
u_lf.u_chroma_4.line_2,64,u_lf,u_lf,3.7,11.9,145.4,no,352.5,402.9,47.7,111.6,M1 M2 M3 M4 M5,,58,0,741.3,u_lf.u_chroma_4.line_2[26]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_3[26]$_DFFE_PP_/D
u_lf.u_chroma_4.line_3,64,u_lf,u_lf,38.2,59.6,145.4,no,352.4,404.4,43.1,110.3,M1 M2 M3 M4 M5 M6,,70,0,211.5,u_lf.u_chroma_4.line_3[32]$_DFFE_PP_/QN,u_lf.u_chroma_4.line_4[38]$_DFFE_PP_/D
u_lf.u_chroma_4.line_4,64,u_lf,u_lf,12.1,54.0,145.4,no,348.1,407.7,39.0,109.8,M1 M2 M3 M4 M5 M6,,171,0,605.0,u_lf.u_chroma_4.line_4[31]$_DFFE_PP_/QN,u_lf.chroma[1439]$_DFFE_PP_/D
u_lf.u_luma_0.line_1,160,u_lf,u_lf,1.6,13.5,145.4,no,333.1,409.0,3.4,172.4,M1 M2 M3 M4 M5,,167,0,711.1,u_lf.u_luma_0.line_1[40]$_DFFE_PP_/QN,u_lf.u_luma_0.line_2[40]$_DFFE_PP_/D
u_lf.u_luma_0.line_2,160,u_lf,u_lf,1.5,10.0,145.4,no,334.9,410.0,3.4,173.2,M1 M2 M3 M4,,90,0,729.7,u_lf.u_luma_0.line_2[93]$_DFFE_PP_/QN,u_lf.u_luma_0.line_3[93]$_DFFE_PP_/D
u_lf.u_luma_0.line_3,160,u_lf,u_lf,2.5,60.5,145.4,no,337.4,410.8,2.8,173.2,M1 M2 M3 M4 M5 M6,,135,0,199.7,u_lf.u_luma_0.line_3[48]$_DFFE_PP_/QN,u_lf.u_luma_0.line_4[52]$_DFFE_PP_/D
u_lf.u_luma_0.line_4,160,u_lf,u_lf,22.9,280.1,145.4,no,194.8,413.0,2.8,173.2,M1 M2 M3 M4 M5 M6 M7,,262,0,100.8,u_lf.u_luma_0.line_4[48]$_DFFE_PP_/QN,u_lf.u_luma_4.edge_sum_1[8]$_DFFE_PP_/D
u_lf.u_luma_12.line_1,128,u_lf,u_lf,3.0,24.6,145.4,no,356.7,428.1,10.4,163.5,M1 M2 M3 M4 M5,,109,0,711.7,u_lf.u_luma_12.line_1[44]$_DFFE_PP_/QN,u_lf.u_luma_12.line_2[44]$_DFFE_PP_/D
u_lf.u_luma_12.line_2,128,u_lf,u_lf,4.2,38.0,145.4,no,355.7,428.1,11.7,163.5,M1 M2 M3 M4 M5 M6,,122,0,670.9,u_lf.u_luma_12.line_2[118]$_DFFE_PP_/QN,u_lf.u_luma_12.line_3[118]$_DFFE_PP_/D
u_lf.u_luma_12.line_3,128,u_lf,u_lf,5.5,45.2,145.4,no,352.7,427.8,13.1,163.5,M1 M2 M3 M4 M5 M6,,154,0,183.3,u_lf.u_luma_12.line_3[96]$_DFFE_PP_/QN,u_lf.u_luma_12.line_4[96]$_DFFE_PP_/D
u_lf.u_luma_12.line_4,128,u_lf,u_lf,15.2,120.9,145.4,no,349.6,431.4,14.2,162.4,M1 M2 M3 M4 M5 M6 M7,,131,0,566.0,u_lf.u_luma_12.line_4[5]$_DFFE_PP_/QN,u_lf.luma[2437]$_DFFE_PP_/D
u_lf.u_luma_4.line_1,128,u_lf,u_lf,1.5,28.2,145.4,no,354.3,417.3,10.1,172.9,M1 M2 M3 M4 M5,,83,0,708.3,u_lf.u_luma_4.line_1[7]$_DFFE_PP_/QN,u_lf.u_luma_4.line_2[7]$_DFFE_PP_/D
u_lf.u_luma_4.line_2,128,u_lf,u_lf,1.8,6.5,145.4,no,355.0,418.8,9.3,172.7,M1 M2 M3 M4,,84,0,736.7,u_lf.u_luma_4.line_2[42]$_DFFE_PP_/QN,u_lf.u_luma_4.line_3[42]$_DFFE_PP_/D
u_lf.u_luma_4.line_3,128,u_lf,u_lf,3.3,27.7,145.4,no,356.1,420.0,9.0,172.7,M1 M2 M3 M4 M5,,99,0,241.3,u_lf.u_luma_4.line_3[33]$_DFFE_PP_/QN,u_lf.u_luma_4.line_4[38]$_DFFE_PP_/D
u_lf.u_luma_4.line_4,128,u_lf,u_lf,13.9,46.1,145.4,no,356.9,422.6,9.0,170.5,M1 M2 M3 M4 M5 M6,,136,0,71.5,u_lf.u_luma_4.line_4[72]$_DFFE_PP_/QN,u_lf.u_luma_8.edge_sum_1[8]$_DFFE_PP_/D
u_lf.u_luma_8.line_1,128,u_lf,u_lf,1.9,34.4,145.4,no,357.7,424.2,9.0,169.4,M1 M2 M3 M4 M5,,76,0,697.2,u_lf.u_luma_8.line_1[17]$_DFFE_PP_/QN,u_lf.u_luma_8.line_2[17]$_DFFE_PP_/D
u_lf.u_luma_8.line_2,128,u_lf,u_lf,2.5,17.4,145.4,no,358.9,425.5,9.0,167.0,M1 M2 M3 M4 M5,,95,0,726.5,u_lf.u_luma_8.line_2[41]$_DFFE_PP_/QN,u_lf.u_luma_8.line_3[41]$_DFFE_PP_/D
u_lf.u_luma_8.line_3,128,u_lf,u_lf,3.9,39.6,145.4,no,358.1,427.0,9.0,165.4,M1 M2 M3 M4 M5,,107,0,205.2,u_lf.u_luma_8.line_3[56]$_DFFE_PP_/QN,u_lf.u_luma_8.line_4[56]$_DFFE_PP_/D
u_lf.u_luma_8.line_4,128,u_lf,u_lf,16.7,63.6,145.4,no,357.5,427.9,10.1,164.3,M1 M2 M3 M4 M5 M6,,158,0,90.4,u_lf.u_luma_8.line_4[105]$_DFFE_PP_/QN,u_lf.u_luma_12.interior_ok_1$_DFFE_PP_/D
u_ls_cf0.u_macro/rd_out,128,u_ls_cf0,u_lf,114.8,159.3,145.4,no,265.5,376.8,2.2,97.6,M1 M2 M3 M4 M5 M6 M7,,131,0,319.7,u_ls_cf0.u_macro/rd_out[63],u_lf.chroma[63]$_DFFE_PP_/D
u_ls_cf1.u_macro/rd_out,128,u_ls_cf1,u_lf,90.3,123.5,145.4,no,280.8,377.0,2.2,95.2,M1 M2 M3 M4 M5 M6 M7,,124,0,363.5,u_ls_cf1.u_macro/rd_out[93],u_lf.chroma[221]$_DFFE_PP_/D
u_ls_cf2.u_macro/rd_out,128,u_ls_cf2,u_lf,51.6,81.8,145.4,no,314.4,376.7,2.2,62.5,M1 M2 M3 M4 M5 M6 M7,,54,0,461.1,u_ls_cf2.u_macro/rd_out[73],u_lf.chroma[329]$_DFFE_PP_/D
u_ls_cf3.u_macro/rd_out,128,u_ls_cf3,u_lf,39.9,67.5,145.4,no,329.6,374.9,2.2,52.5,M1 M2 M3 M4 M5 M6 M7,,0,0,502.2,u_ls_cf3.u_macro/rd_out[49],u_lf.chroma[433]$_DFFE_PP_/D
u_ls_ci.u_macro/rd_out,128,u_ls_ci,u_rec,94.5,143.4,145.4,no,133.7,189.6,2.2,107.6,M1 M2 M3 M4 M5 M6 M7,,0,0,544.9,u_ls_ci.u_macro/rd_out[0],u_rec.u_intra.above_u[0]$_DFFE_PP_/D
u_ls_yf0.u_macro/rd_out,128,u_ls_yf0,u_lf,169.8,247.1,145.4,yes,167.9,384.0,2.2,100.0,M1 M2 M3 M4 M5 M6 M7,,10,0,316.8,u_ls_yf0.u_macro/rd_out[87],u_lf.luma[87]$_DFFE_PP_/D
u_ls_yf1.u_macro/rd_out,128,u_ls_yf1,u_lf,109.4,233.2,145.4,no,183.2,384.7,2.2,101.7,M1 M2 M3 M4 M5 M6 M7,,6,0,322.4,u_ls_yf1.u_macro/rd_out[17],u_lf.luma[145]$_DFFE_PP_/D
u_ls_yf2.u_macro/rd_out,128,u_ls_yf2,u_lf,89.5,201.8,145.4,no,216.7,386.5,2.2,99.8,M1 M2 M3 M4 M5 M6 M7,,6,0,299.7,u_ls_yf2.u_macro/rd_out[5],u_lf.luma[261]$_DFFE_PP_/D
u_ls_yf3.u_macro/rd_out,128,u_ls_yf3,u_lf,105.2,190.9,145.4,no,232.0,390.4,2.2,95.4,M1 M2 M3 M4 M5 M6 M7,,4,0,400.0,u_ls_yf3.u_macro/rd_out[43],u_lf.luma[427]$_DFFE_PP_/D
u_ls_yi.u_macro/rd_out,128,u_ls_yi,u_rec,118.0,155.8,145.4,no,119.1,186.4,2.2,107.6,M1 M2 M3 M4 M5 M6 M7,,0,0,492.1,u_ls_yi.u_macro/rd_out[70],u_rec.u_intra.above[70]$_DFFE_PP_/D
u_mbb_f.u_macro/rd_out,256,u_mbb_f,u_egress,78.7,102.4,145.4,no,400.9,433.3,101.1,174.9,M1 M2 M3 M4 M5 M6 M7,,0,0,487.1,u_mbb_f.u_macro/rd_out[11],u_egress.out_data_q[11]$_DFFE_PP_/D
u_mbb_r.u_macro/rd_out,256,u_mbb_r,u_lf,141.0,212.5,145.4,no,200.0,357.8,99.5,174.9,M1 M2 M3 M4 M5 M6 M7,,13,0,386.3,u_mbb_r.u_macro/rd_out[7],u_lf.chroma_row[7]$_DFFE_PP_/D
u_mc.collect[0],128,u_mc,u_mc,5.4,12.5,145.4,no,210.6,263.8,109.8,128.7,M1 M2 M3 M4 M5 M6,,128,0,630.4,u_mc.collect[0][3]$_DFFE_PP_/QN,u_mc.pred[3]$_DFFE_PP_/D
u_mc.collect[1],128,u_mc,u_mc,7.3,15.4,145.4,no,215.1,273.3,94.4,114.3,M1 M2 M3 M4,,128,0,661.7,u_mc.collect[1][2]$_DFFE_PP_/QN,u_mc.pred[34]$_DFFE_PP_/D
u_mc.collect[2],128,u_mc,u_mc,4.5,13.7,145.4,no,214.3,271.0,107.9,127.8,M1 M2 M3 M4,,128,0,663.8,u_mc.collect[2][1]$_DFFE_PP_/QN,u_mc.pred[65]$_DFFE_PP_/D
u_mc.collect[3],128,u_mc,u_mc,6.2,16.8,145.4,no,223.5,264.6,94.9,108.7,M1 M2 M3 M4 M5,,128,0,674.4,u_mc.collect[3][11]$_DFFE_PP_/QN,u_mc.pred[107]$_DFFE_PP_/D
u_mc.in_bytes,72,u_mc,u_mc,42.2,63.3,145.4,no,11.8,63.2,50.9,87.6,M1 M2 M3 M4 M5 M6 M7,,640,0,54.0,u_mc.in_bytes[50]$_DFFE_PP_/QN,u_mc.g_horizontal[3].u_filter.right_q[11]$_DFFE_PP_/D
u_mc.pred,128,u_mc,u_rec,25.2,52.6,145.4,no,214.6,272.1,100.0,135.7,M1 M2 M3 M4 M5 M6,,20,0,478.6,u_mc.pred[105]$_DFFE_PP_/QN,u_rec.s2_pred[105]$_DFFE_PP_/D
u_mc.row_bytes,136,u_mc,u_mc,14.1,80.7,145.4,no,29.3,51.5,50.9,127.8,M1 M2 M3 M4 M5 M6 M7,,153,0,454.4,u_mc.row_bytes[102]$_DFFE_PP_/QN,u_mc.row_bytes[70]$_DFFE_PP_/D
u_port_ent.data_q,128,u_port_ent,u_ingress,124.1,221.7,145.4,no,30.3,251.2,99.5,150.5,M1 M2 M3 M4 M5 M6 M7,,441,0,123.2,u_port_ent.data_q[85]$_DFF_P_/QN,u_ingress.busy$_DFF_P_/D
u_port_ent.entry0_q,128,u_port_ent,u_ingress,75.0,165.3,145.4,no,86.1,251.2,103.8,150.5,M1 M2 M3 M4 M5 M6 M7,,240,0,182.5,u_port_ent.entry0_q[121]$_DFF_P_/QN,u_ingress.busy$_DFF_P_/D
u_port_ent.entry1_q,128,u_port_ent,u_ingress,75.4,165.6,145.4,no,86.1,251.2,103.3,150.5,M1 M2 M3 M4 M5 M6 M7,,240,0,180.8,u_port_ent.entry1_q[122]$_DFF_P_/QN,u_ingress.busy$_DFF_P_/D
u_port_r.data_q,259,u_port_r,u_refetch,19.6,67.3,145.4,no,2.3,73.6,66.8,125.7,M1 M2 M3 M4 M5 M6,,514,0,357.6,u_port_r.data_q[0]$_DFF_P_/QN,u_refetch.outstanding[4]$_DFF_P_/D
u_port_r.entry0_q,259,u_port_r,u_refetch,13.0,52.4,145.4,no,6.6,73.6,67.1,125.7,M1 M2 M3 M4 M5 M6,,255,0,412.4,u_port_r.entry0_q[0]$_DFF_P_/QN,u_refetch.outstanding[4]$_DFF_P_/D
u_port_r.entry1_q,259,u_port_r,u_refetch,13.3,52.1,145.4,no,6.5,73.6,66.8,125.7,M1 M2 M3 M4 M5 M6,,255,0,417.1,u_port_r.entry1_q[0]$_DFF_P_/QN,u_refetch.outstanding[4]$_DFF_P_/D
u_rec.fifo,864,u_rec,u_rec,37.8,115.8,145.4,no,187.9,310.1,100.3,150.8,M1 M2 M3 M4 M5 M6 M7,,445,0,163.8,u_rec.fifo[747]$_DFFE_PP_/QN,u_rec.recon[28]$_DFFE_PP_/D
u_rec.last_rows,64,u_rec,u_ls_yi u_mbb_r,104.7,120.0,145.4,no,119.1,239.8,69.0,150.8,M1 M2 M3 M4 M5 M6 M7,,273,0,513.0,u_rec.last_rows[33]$_DFFE_PP_/QN,u_ls_yi.u_macro/wd_in[97]
u_rec.left_u_px,64,u_rec,u_rec,92.5,114.1,145.4,no,151.0,253.2,101.4,124.3,M1 M2 M3 M4 M5 M6 M7,,224,0,136.1,u_rec.left_u_px[17]$_DFFE_PP_/QN,u_rec.u_intra.part_low[8]$_DFFE_PP_/D
u_rec.left_v_px,64,u_rec,u_rec,92.9,113.3,145.4,no,152.3,253.2,100.3,124.3,M1 M2 M3 M4 M5 M6 M7,,223,0,128.7,u_rec.left_v_px[21]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[6]$_DFFE_PP_/D
u_rec.left_y_px,128,u_rec,u_rec,99.4,118.3,145.4,no,145.8,253.2,94.6,124.3,M1 M2 M3 M4 M5 M6 M7,,288,0,114.5,u_rec.left_y_px[32]$_DFFE_PP_/QN,u_rec.u_intra.part_low[8]$_DFFE_PP_/D
u_rec.recon,128,u_rec,u_ls_ci u_mbb_r,71.6,187.1,145.4,no,131.7,278.1,69.0,153.9,M1 M2 M3 M4 M5 M6 M7,,556,0,110.7,u_rec.recon[25]$_DFFE_PP_/QN,u_rec.u_intra.dc_value[3]$_DFFE_PP_/D
u_rec.row_blocks,384,u_rec,u_ls_ci u_ls_yi u_mbb_r,33.9,154.7,145.4,no,95.7,240.5,41.4,155.4,M1 M2 M3 M4 M5 M6 M7,,1105,0,357.6,u_rec.row_blocks[118]$_DFFE_PP_/QN,u_mbb_r.u_macro/wd_in[150]
u_rec.s2_pred,128,u_rec,u_rec,12.8,64.6,145.4,no,187.9,277.2,101.1,141.3,M1 M2 M3 M4 M5 M6 M7,,134,0,270.0,u_rec.s2_pred[24]$_DFFE_PP_/QN,u_rec.recon[28]$_DFFE_PP_/D
u_rec.u_bottom,64,u_rec,u_ls_ci,44.2,65.5,145.4,no,95.7,139.9,41.4,96.3,M1 M2 M3 M4 M5 M6 M7,,315,0,519.3,u_rec.u_bottom[60]$_DFFE_PP_/QN,u_rec.u_bottom[60]$_DFFE_PP_/D
u_rec.u_intra.above,128,u_rec,u_rec,49.5,124.7,145.4,no,143.0,249.1,88.7,124.3,M1 M2 M3 M4 M5 M6 M7,,284,0,121.0,u_rec.u_intra.above[8]$_DFFE_PP_/QN,u_rec.u_intra.part_low[8]$_DFFE_PP_/D
u_rec.u_intra.above_u,64,u_rec,u_rec,86.6,112.6,145.4,no,134.4,244.1,88.7,119.5,M1 M2 M3 M4 M5 M6 M7,,230,0,103.2,u_rec.u_intra.above_u[38]$_DFFE_PP_/QN,u_rec.u_intra.part_low[9]$_DFFE_PP_/D
u_rec.u_intra.above_v,64,u_rec,u_rec,86.3,113.5,145.4,no,133.7,244.1,88.7,119.5,M1 M2 M3 M4 M5 M6 M7,,222,0,110.3,u_rec.u_intra.above_v[38]$_DFFE_PP_/QN,u_rec.u_intra.part_low[9]$_DFFE_PP_/D
u_rec.u_intra.edge_above,64,u_rec,u_rec,63.1,101.6,145.4,no,181.1,272.1,96.0,135.7,M1 M2 M3 M4 M5 M6 M7,,299,0,93.3,u_rec.u_intra.edge_above[0]$_DFFE_PP_/QN,u_rec.s2_pred[97]$_DFFE_PP_/D
u_refetch.u_align.out_data,168,u_refetch,u_rw_c0 u_rw_c1 u_rw_y0 u_rw_y1,103.4,128.0,145.4,no,29.8,63.5,21.7,155.4,M1 M2 M3 M4 M5 M6 M7,,1086,0,498.7,u_refetch.u_align.out_data[53]$_DFF_P_/QN,u_rw_y1.u_macro/wd_in[53]
u_rw_c0.u_macro/rd_out,256,u_rw_c0,u_mc,75.1,131.3,145.4,no,29.3,50.5,50.9,174.9,M1 M2 M3 M4 M5 M6 M7,,15,0,321.2,u_rw_c0.u_macro/rd_out[120],u_mc.row_bytes[88]$_DFFE_PP_/D
u_rw_c1.u_macro/rd_out,256,u_rw_c1,u_mc,94.6,156.1,145.4,no,29.3,63.5,50.9,174.9,M1 M2 M3 M4 M5 M6 M7,,15,0,310.3,u_rw_c1.u_macro/rd_out[120],u_mc.row_bytes[88]$_DFFE_PP_/D
u_rw_y0.u_macro/rd_out,256,u_rw_y0,u_mc,55.4,133.8,145.4,no,29.3,50.5,2.2,127.8,M1 M2 M3 M4 M5 M6 M7,,32,0,376.4,u_rw_y0.u_macro/rd_out[166],u_mc.row_bytes[134]$_DFFE_PP_/D
u_rw_y1.u_macro/rd_out,256,u_rw_y1,u_mc,75.5,145.8,145.4,no,29.3,63.5,2.2,127.8,M1 M2 M3 M4 M5 M6 M7,,32,0,314.2,u_rw_y1.u_macro/rd_out[48],u_mc.row_bytes[16]$_DFFE_PP_/D
u_seq.count_q,160,u_seq,u_ahb,16.4,30.9,145.4,no,160.6,175.2,141.6,167.3,M1 M2 M3 M4 M5,,157,2,129.8,u_seq.count_q[32]$_DFF_P_/QN,u_seq.count_q[63]$_DFF_P_/D
u_seq.s1_mb,570,u_seq,u_cb0 u_cb1 u_itx u_ls_ci u_mbb_r u_mc u_rec u_refetch,52.4,142.2,145.4,no,72.6,288.8,74.9,174.3,M1 M2 M3 M4 M5 M6 M7,,999,4,32.6,u_seq.s1_mb[579]$_DFF_P_/QN,u_rec.u_intra.part_low[8]$_DFFE_PP_/D
