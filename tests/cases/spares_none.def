# The cells of one spare cluster at 52% of the core, under ordinary names: no spares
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
    - u_core.tie TIELOx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_core.nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 162 0 ) N ;
    - u_core.nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 486 0 ) N ;
    - u_core.nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 810 0 ) N ;
    - u_core.nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 1134 0 ) N ;
    - u_core.inv INVx1_ASAP7_75t_R + PLACED ( 1458 0 ) N ;
    - u_core.buf BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - u_core.aoi22 AOI22x1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - u_core.oai22 OAI22x1_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - u_core.xor2 XOR2x1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - u_core.flop SDFHx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
