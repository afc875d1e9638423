# One spare cluster after a bad metal-only ECO, against spares_eco2_bad.csv:
# spare_0_nor2_1 is gone, spare_0_inv moved 216 nm, spare_0_buf resized to
# BUFx3, input B of spare_0_nand2_1 left on net n_in, and spare_0_aoi22 used
# as eco2_bad at another place, spare_0_oai22 used as eco2_float with input
# B2 on no net; spare_0_xor2, used as eco2_good, is right.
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
PINS 4 ;
    - in_a + NET n_in + DIRECTION INPUT + USE SIGNAL ;
    - out_a + NET n_out + DIRECTION OUTPUT + USE SIGNAL ;
    - out_b + NET n_bad + DIRECTION OUTPUT + USE SIGNAL ;
    - out_c + NET n_float + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
COMPONENTS 10 ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - spare_0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 162 0 ) N ;
    - spare_0_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 486 0 ) N ;
    - spare_0_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 810 0 ) N ;
    - spare_0_inv INVx1_ASAP7_75t_R + PLACED ( 1674 0 ) N ;
    - spare_0_buf BUFx3_ASAP7_75t_R + PLACED ( 1620 270 ) FS ;
    - eco2_bad AOI22x1_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
    - eco2_float OAI22x1_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - eco2_good XOR2x1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - spare_0_flop SDFHx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
END COMPONENTS
NETS 5 ;
    - spare_0_tie_lo ( spare_0_tie L ) ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B ) ( spare_0_nand2_1 A ) ( spare_0_nor2_0 A ) ( spare_0_nor2_0 B )
      ( spare_0_inv A ) ( spare_0_buf A )
      ( spare_0_flop CLK ) ( spare_0_flop D ) ( spare_0_flop SE ) ( spare_0_flop SI ) ;
    - n_in ( PIN in_a ) ( spare_0_nand2_1 B ) ( eco2_good A ) ( eco2_good B ) ( eco2_bad A1 ) ( eco2_bad A2 ) ( eco2_bad B1 ) ( eco2_bad B2 )
      ( eco2_float A1 ) ( eco2_float A2 ) ( eco2_float B1 ) ;
    - n_out ( eco2_good Y ) ( PIN out_a ) ;
    - n_float ( eco2_float Y ) ( PIN out_c ) ;
    - n_bad ( eco2_bad Y ) ( PIN out_b ) ;
END NETS
END DESIGN
