VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN andernach_tpl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 234144 147150 ) ;
ROW ROW_1_2 asap7sc7p5t 9990 1350 FS DO 263 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - FILLER_0_1000 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 55080 1080 ) N ;
    - FILLER_0_1002 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 55188 1080 ) N ;
    - FILLER_0_1012 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 55728 1080 ) N ;
    - FILLER_101_1001 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 55134 28350 ) FS ;
    - PHY_EDGE_ROW_0_2_Left_417 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9990 1080 ) N ;
    - PHY_EDGE_ROW_0_2_Right_835 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 24084 1080 ) FN ;
    - TAP_TAPCELL_ROW_0_7_4247 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 117666 1080 ) N ;
    - _058715_ INVx1_ASAP7_75t_R + PLACED ( 126900 23220 ) FN ;
    - _058716_ INVx1_ASAP7_75t_R + PLACED ( 147960 114480 ) N ;
    - clkbuf_0__015433_ BUFx24_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 223830 9450 ) FS ;
    - g_slice\[0\].u_slice.u_sram.u_macro fakeregfile_64x64 + FIXED ( 1080 1104 ) FN ;
    - g_slice\[3\].u_slice.held_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 52596 2970 ) FS ;
    - g_slice\[3\].u_slice.held_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_R
      + PLACED ( 51678 1620 ) N ;
    - hold13429 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 22086 47520 ) FN ;
    - spare_109_032_dff_0 SDFHx1_ASAP7_75t_R + FIXED ( 109296 32400 ) N ;
    - spare_109_032_icg_0 ICGx1_ASAP7_75t_R + FIXED ( 109404 32130 ) FS ;
    - spare_109_032_inv_0 INVx1_ASAP7_75t_R + FIXED ( 108756 32130 ) FS ;
    - spare_109_032_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 107460 32130 ) FS ;
    - spare_109_032_tiehi_0 TIEHIx1_ASAP7_75t_R + FIXED ( 109242 32130 ) FS ;
    - spare_109_032_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 109080 32130 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
