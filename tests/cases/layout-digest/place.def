VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN andernach_tpl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48600 16200 ) ;
ROW ROW_0_1 asap7sc7p5t 24840 1080 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1_1 asap7sc7p5t 24840 1350 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 24840 1620 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_3_1 asap7sc7p5t 24840 1890 FS DO 400 BY 1 STEP 54 0 ;
TRACKS X 116 DO 607 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 201 STEP 80 LAYER M9 ;
TRACKS X 60 DO 1012 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 253 STEP 64 LAYER M6 ;
TRACKS X 12 DO 1012 STEP 48 LAYER M5 ;
TRACKS X 45 DO 1349 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 337 STEP 48 LAYER M4 ;
TRACKS Y 45 DO 60 STEP 270 LAYER M2 ;
TRACKS X 9 DO 1350 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 450 STEP 36 LAYER M1 ;
VIAS 3 ;
    - via1_2_21600_18_1_400_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 400  ;
    - VIA23_1_2_114_114 + RECT M2 ( -71 -9 ) ( 71 9 ) + RECT M3 ( -66 -14 ) ( 66 14 ) + RECT V2 ( 48 -9 ) ( 66 9 ) + RECT V2 ( -66 -9 ) ( -48 9 ) ;
    - via8_9_800_80_1_2_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 0 323 20  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 20 ;
    - PHY_EDGE_ROW_0_1_Left_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 24840 1080 ) N ;
    - PHY_EDGE_ROW_0_1_Right_4 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 46386 1080 ) FN ;
    - PHY_EDGE_ROW_1_1_Left_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 24840 1350 ) FS ;
    - PHY_EDGE_ROW_1_1_Right_5 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 46386 1350 ) S ;
    - PHY_EDGE_ROW_2_1_Left_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 24840 1620 ) N ;
    - PHY_EDGE_ROW_2_1_Right_6 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 46386 1620 ) FN ;
    - PHY_EDGE_ROW_3_1_Left_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 24840 1890 ) FS ;
    - PHY_EDGE_ROW_3_1_Right_7 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 46386 1890 ) S ;
    - TAP_TAPCELL_ROW_0_1_8 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 35640 1080 ) N ;
    - TAP_TAPCELL_ROW_2_1_9 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 35640 1620 ) N ;
    - _000101_ INVx1_ASAP7_75t_R + PLACED ( 26028 1350 ) FS ;
    - _000102_ NAND2x1_ASAP7_75t_R + PLACED ( 27000 1080 ) N ;
    - _000103_ NAND2x1_ASAP7_75t_R + PLACED ( 27162 1620 ) N ;
    - g_slice\[0\].u_slice.held_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 28080 1890 ) FS ;
    - g_slice\[0\].u_slice.u_sram.u_macro fakeregfile_64x64 + FIXED ( 1080 1104 ) FN ;
    - hold1 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 31320 1350 ) FS ;
    - spare_030_002_inv_0 INVx1_ASAP7_75t_R + FIXED ( 29970 1620 ) N ;
    - spare_030_002_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 30132 1620 ) N ;
    - spare_030_002_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 30402 1620 ) N ;
    - u_rst_sync_main.u_first DFFASRHQNx1_ASAP7_75t_L + PLACED ( 30240 1080 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -400 -7019 ) ( 400 7020 )
        + LAYER M9 ( 11600 -7019 ) ( 12400 7020 )
        + FIXED ( 26740 8090 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -400 -7019 ) ( 400 7020 )
        + LAYER M9 ( 11600 -7019 ) ( 12400 7020 )
        + FIXED ( 32740 8090 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 28048 35 ) N ;
    - lane_data[2] + NET lane_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 48565 3472 ) N ;
    - lane_data[3] + NET lane_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 48558 3660 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30060 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 31020 42 ) N ;
    - slice_data[0] + NET slice_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 1164 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M8 40 + SHAPE DRCFILL ( 26542 1350 ) ( 26938 1350 )
      NEW M8 0 + SHAPE STRIPE ( 26740 1350 ) via8_9_800_80_1_2_114_114
      NEW M9 800 + SHAPE STRIPE ( 26740 1071 ) ( 26740 15110 )
      NEW M9 800 + SHAPE STRIPE ( 38740 1071 ) ( 38740 15110 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 24840 1350 ) ( 46440 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 24840 1890 ) ( 46440 1890 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 24840 1350 ) ( 46440 1350 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 24840 1890 ) ( 46440 1890 )
      NEW M2 0 + SHAPE FOLLOWPIN ( 35640 1350 ) via1_2_21600_18_1_400_36_36
      NEW M2 0 + SHAPE STRIPE ( 38740 1890 ) VIA23_1_2_114_114 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 800 + SHAPE STRIPE ( 32740 1071 ) ( 32740 15110 )
      NEW M9 800 + SHAPE STRIPE ( 44740 1071 ) ( 44740 15110 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 24840 1080 ) ( 46440 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 24840 1620 ) ( 46440 1620 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 24840 2160 ) ( 46440 2160 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 24840 1080 ) ( 46440 1080 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 24840 1620 ) ( 46440 1620 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 24840 2160 ) ( 46440 2160 )
      NEW M2 0 + SHAPE FOLLOWPIN ( 35640 1620 ) via1_2_21600_18_1_400_36_36 ;
END SPECIALNETS
NETS 3 ;
    - hold_net1 ( hold1 Y ) ( u_rst_sync_main.u_first D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( g_slice\[0\].u_slice.held_q\[0\]$_DFF_P_ CLK ) ( g_slice\[0\].u_slice.u_sram.u_macro wclk ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_rst_sync_main.u_first RESETN ) + USE SIGNAL ;
END NETS
END DESIGN
