# One spare cluster at 52% of its core, input B of spare_0_nand2_0 left off the tie net
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN recon ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2376 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 44 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 44 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 44 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 44 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - spare_0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 162 0 ) N ;
    - spare_0_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 486 0 ) N ;
    - spare_0_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 810 0 ) N ;
    - spare_0_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 1134 0 ) N ;
    - spare_0_inv INVx1_ASAP7_75t_R + PLACED ( 1458 0 ) N ;
    - spare_0_buf BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - spare_0_aoi22 AOI22x1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - spare_0_oai22 OAI22x1_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - spare_0_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - spare_0_flop SDFHx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
END COMPONENTS
NETS 1 ;
    - spare_0_tie_lo ( spare_0_tie L ) ( spare_0_nand2_0 A ) ( spare_0_nand2_1 A ) ( spare_0_nand2_1 B ) ( spare_0_nor2_0 A ) ( spare_0_nor2_0 B )
      ( spare_0_nor2_1 A ) ( spare_0_nor2_1 B ) ( spare_0_inv A ) ( spare_0_buf A ) ( spare_0_aoi22 A1 ) ( spare_0_aoi22 A2 )
      ( spare_0_aoi22 B1 ) ( spare_0_aoi22 B2 ) ( spare_0_oai22 A1 ) ( spare_0_oai22 A2 ) ( spare_0_oai22 B1 ) ( spare_0_oai22 B2 )
      ( spare_0_xor2 A ) ( spare_0_xor2 B ) ( spare_0_flop CLK ) ( spare_0_flop D ) ( spare_0_flop SE ) ( spare_0_flop SI ) ;
END NETS
END DESIGN
