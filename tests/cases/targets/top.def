VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vlsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 93960 38880 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1700 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1700 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 1700 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 1700 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 1700 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 33210 FS DO 1700 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 33480 N DO 1700 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 33750 FS DO 1700 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 34020 N DO 1700 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 34290 FS DO 1700 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 34560 N DO 1700 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 34830 FS DO 1700 BY 1 STEP 54 0 ;
REGIONS 1 ;
    - west_ports ( 0 0 ) ( 2160 38880 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 73 ;
    - u_bank0 vlsu_bank + FIXED ( 2160 3780 ) N + HALO 1080 1080 1080 1080 ;
    - u_bank1 vlsu_bank + FIXED ( 24840 3780 ) N + HALO 1080 1080 1080 1080 ;
    - u_bank2 vlsu_bank + FIXED ( 47520 3780 ) N + HALO 1080 1080 1080 1080 ;
    - u_bank3 vlsu_bank + FIXED ( 70200 3780 ) N + HALO 1080 1080 1080 1080 ;
    - u_bank4 vlsu_bank + FIXED ( 2160 19980 ) FS + HALO 1080 1080 1080 1080 ;
    - u_bank5 vlsu_bank + FIXED ( 24840 19980 ) FS + HALO 1080 1080 1080 1080 ;
    - u_bank6 vlsu_bank + FIXED ( 47520 19980 ) FS + HALO 1080 1080 1080 1080 ;
    - u_bank7 vlsu_bank + FIXED ( 70200 19980 ) FS + HALO 1080 1080 1080 1080 ;
    - tf_0 SDFHx1_ASAP7_75t_R + PLACED ( 7020 2700 ) N ;
    - scan_lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 8370 2430 ) FS ;
    - tf_1 SDFHx1_ASAP7_75t_R + PLACED ( 9180 2700 ) N ;
    - scan_lockup_1 DLLx1_ASAP7_75t_R + PLACED ( 10530 2430 ) FS ;
    - tf_2 SDFHx1_ASAP7_75t_R + PLACED ( 29700 2700 ) N ;
    - scan_lockup_2 DLLx1_ASAP7_75t_R + PLACED ( 31050 2430 ) FS ;
    - tf_3 SDFHx1_ASAP7_75t_R + PLACED ( 31860 2700 ) N ;
    - scan_lockup_3 DLLx1_ASAP7_75t_R + PLACED ( 33210 2430 ) FS ;
    - tf_4 SDFHx1_ASAP7_75t_R + PLACED ( 52380 2700 ) N ;
    - scan_lockup_4 DLLx1_ASAP7_75t_R + PLACED ( 53730 2430 ) FS ;
    - tf_5 SDFHx1_ASAP7_75t_R + PLACED ( 54540 2700 ) N ;
    - scan_lockup_5 DLLx1_ASAP7_75t_R + PLACED ( 55890 2430 ) FS ;
    - tf_6 SDFHx1_ASAP7_75t_R + PLACED ( 75060 2700 ) N ;
    - scan_lockup_6 DLLx1_ASAP7_75t_R + PLACED ( 76410 2430 ) FS ;
    - tf_7 SDFHx1_ASAP7_75t_R + PLACED ( 77220 2700 ) N ;
    - scan_lockup_7 DLLx1_ASAP7_75t_R + PLACED ( 78570 2430 ) FS ;
    - tf_8 SDFHx1_ASAP7_75t_R + PLACED ( 7020 35910 ) N ;
    - scan_lockup_8 DLLx1_ASAP7_75t_R + PLACED ( 8370 36180 ) FS ;
    - tf_9 SDFHx1_ASAP7_75t_R + PLACED ( 9180 35910 ) N ;
    - scan_lockup_9 DLLx1_ASAP7_75t_R + PLACED ( 10530 36180 ) FS ;
    - tf_10 SDFHx1_ASAP7_75t_R + PLACED ( 29700 35910 ) N ;
    - scan_lockup_10 DLLx1_ASAP7_75t_R + PLACED ( 31050 36180 ) FS ;
    - tf_11 SDFHx1_ASAP7_75t_R + PLACED ( 31860 35910 ) N ;
    - scan_lockup_11 DLLx1_ASAP7_75t_R + PLACED ( 33210 36180 ) FS ;
    - tf_12 SDFHx1_ASAP7_75t_R + PLACED ( 52380 35910 ) N ;
    - scan_lockup_12 DLLx1_ASAP7_75t_R + PLACED ( 53730 36180 ) FS ;
    - tf_13 SDFHx1_ASAP7_75t_R + PLACED ( 54540 35910 ) N ;
    - scan_lockup_13 DLLx1_ASAP7_75t_R + PLACED ( 55890 36180 ) FS ;
    - tf_14 SDFHx1_ASAP7_75t_R + PLACED ( 75060 35910 ) N ;
    - scan_lockup_14 DLLx1_ASAP7_75t_R + PLACED ( 76410 36180 ) FS ;
    - tf_15 SDFHx1_ASAP7_75t_R + PLACED ( 77220 35910 ) N ;
    - scan_lockup_15 DLLx1_ASAP7_75t_R + PLACED ( 78570 36180 ) FS ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 1080 19440 ) N ;
    - hold7 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 30240 1620 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 1188 1080 ) N ;
    - spare_c00_dff1 DFFHQNx1_ASAP7_75t_R + FIXED ( 36720 2430 ) FS ;
    - spare_c00_dff2 DFFHQNx1_ASAP7_75t_R + FIXED ( 37800 2430 ) FS ;
    - spare_c00_nand1 NAND2x1_ASAP7_75t_R + FIXED ( 38880 2430 ) FS ;
    - spare_c00_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 39204 2430 ) FS ;
    - spare_c00_nor1 NOR2x1_ASAP7_75t_R + FIXED ( 39528 2430 ) FS ;
    - spare_c00_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 39852 2430 ) FS ;
    - spare_c00_aoi AOI22x1_ASAP7_75t_R + FIXED ( 40176 2430 ) FS ;
    - spare_c00_oai OAI22x1_ASAP7_75t_R + FIXED ( 40716 2430 ) FS ;
    - spare_c00_xor XOR2x1_ASAP7_75t_R + FIXED ( 41256 2430 ) FS ;
    - spare_c00_inv1 INVx2_ASAP7_75t_R + FIXED ( 41904 2430 ) FS ;
    - spare_c00_inv2 INVx2_ASAP7_75t_R + FIXED ( 42120 2430 ) FS ;
    - spare_c00_buf BUFx4_ASAP7_75t_R + FIXED ( 42336 2430 ) FS ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 42714 2430 ) FS ;
    - spare_c00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 42876 2430 ) FS ;
    - spare_c01_dff1 DFFHQNx1_ASAP7_75t_R + FIXED ( 36720 35910 ) N ;
    - spare_c01_dff2 DFFHQNx1_ASAP7_75t_R + FIXED ( 37800 35910 ) N ;
    - spare_c01_nand1 NAND2x1_ASAP7_75t_R + FIXED ( 38880 35910 ) N ;
    - spare_c01_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 39204 35910 ) N ;
    - spare_c01_nor1 NOR2x1_ASAP7_75t_R + FIXED ( 39528 35910 ) N ;
    - spare_c01_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 39852 35910 ) N ;
    - spare_c01_aoi AOI22x1_ASAP7_75t_R + FIXED ( 40176 35910 ) N ;
    - spare_c01_oai OAI22x1_ASAP7_75t_R + FIXED ( 40716 35910 ) N ;
    - spare_c01_xor XOR2x1_ASAP7_75t_R + FIXED ( 41256 35910 ) N ;
    - spare_c01_inv1 INVx2_ASAP7_75t_R + FIXED ( 41904 35910 ) N ;
    - spare_c01_inv2 INVx2_ASAP7_75t_R + FIXED ( 42120 35910 ) N ;
    - spare_c01_buf BUFx4_ASAP7_75t_R + FIXED ( 42336 35910 ) N ;
    - spare_c01_tielo TIELOx1_ASAP7_75t_R + FIXED ( 42714 35910 ) N ;
    - spare_c01_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 42876 35910 ) N ;
END COMPONENTS
PINS 36 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -800 -800 ) ( 800 800 ) + FIXED ( 25000 20000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M9 ( -800 -800 ) ( 800 800 ) + FIXED ( 50000 20000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 19440 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 1620 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 4320 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 4860 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 5400 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 5940 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 6480 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 7020 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 7560 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 8100 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 8640 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 9180 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 9720 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 10260 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 10800 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 11340 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 11880 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 12420 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 12960 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 13500 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 14040 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 14580 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 15120 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 15660 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 16200 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 16740 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 17280 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 17820 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 18360 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 18900 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 19440 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 19980 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 20520 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + FIXED ( 0 21060 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 25000 0 ) ( * 38880 )
      NEW M8 1600 + SHAPE STRIPE ( 0 20000 ) ( 93960 * )
      NEW M8 0 + SHAPE STRIPE ( 25000 20000 ) VIA89
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 92880 1080 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 50000 0 ) ( * 38880 )
      NEW M7 800 + SHAPE STRIPE ( 50000 2000 ) ( * 36000 ) ;
END SPECIALNETS
NETS 73 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK
      + ROUTED M4 ( 0 19440 ) ( 1100 * ) VIA34 ;
    - clknet_0 ( clkbuf_0 Y ) ( tf_0 CLK ) ( tf_1 CLK ) ( tf_2 CLK ) ( tf_3 CLK ) ( tf_4 CLK ) ( tf_5 CLK ) ( tf_6 CLK ) ( tf_7 CLK ) ( tf_8 CLK ) ( tf_9 CLK ) ( tf_10 CLK ) ( tf_11 CLK ) ( tf_12 CLK ) ( tf_13 CLK ) ( tf_14 CLK ) ( tf_15 CLK ) ( scan_lockup_0 CLK ) ( scan_lockup_1 CLK ) ( scan_lockup_2 CLK ) ( scan_lockup_3 CLK ) ( scan_lockup_4 CLK ) ( scan_lockup_5 CLK ) ( scan_lockup_6 CLK ) ( scan_lockup_7 CLK ) ( scan_lockup_8 CLK ) ( scan_lockup_9 CLK ) ( scan_lockup_10 CLK ) ( scan_lockup_11 CLK ) ( scan_lockup_12 CLK ) ( scan_lockup_13 CLK ) ( scan_lockup_14 CLK ) ( scan_lockup_15 CLK ) ( u_bank0 clk ) ( u_bank1 clk ) ( u_bank2 clk ) ( u_bank3 clk ) ( u_bank4 clk ) ( u_bank5 clk ) ( u_bank6 clk ) ( u_bank7 clk ) ( spare_c00_dff1 CLK ) ( spare_c00_dff2 CLK ) ( spare_c01_dff1 CLK ) ( spare_c01_dff2 CLK ) + USE CLOCK
      + ROUTED M7 ( 1300 19440 ) ( * 36000 ) VIA67
      NEW M6 ( 1300 19440 ) ( 80000 * ) VIA56
      NEW M5 ( 4320 19440 ) ( * 3780 ) VIA45 ;
    - scan_en ( PIN scan_en ) ( tf_0 SE ) ( tf_1 SE ) ( tf_2 SE ) ( tf_3 SE ) ( tf_4 SE ) ( tf_5 SE ) ( tf_6 SE ) ( tf_7 SE ) ( tf_8 SE ) ( tf_9 SE ) ( tf_10 SE ) ( tf_11 SE ) ( tf_12 SE ) ( tf_13 SE ) ( tf_14 SE ) ( tf_15 SE ) ( u_bank0 scan_en ) ( u_bank1 scan_en ) ( u_bank2 scan_en ) ( u_bank3 scan_en ) ( u_bank4 scan_en ) ( u_bank5 scan_en ) ( u_bank6 scan_en ) ( u_bank7 scan_en ) ( u_inv A ) + USE SIGNAL
      + ROUTED M4 ( 0 1620 ) ( 80000 * ) VIA34 ;
    - scan_in[0] ( PIN scan_in[0] ) ( tf_0 SI ) + USE SIGNAL
      + ROUTED M2 ( 0 3000 ) ( 6000 * ) VIA23
      NEW M3 ( 6000 3000 ) ( * 2800 ) ;
    - tf_0_qn ( tf_0 QN ) ( scan_lockup_0 D ) + USE SIGNAL
      + ROUTED M2 ( 9000 2800 ) ( 9300 * ) ;
    - scan_lockup_0_q ( scan_lockup_0 Q ) ( u_bank0 scan_in[0] ) + USE SIGNAL
      + ROUTED M5 ( 8640 2500 ) ( * 3780 ) ;
    - scan_out[0] ( u_bank0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL
      + ROUTED M5 ( 12960 3780 ) ( * 3200 ) VIA45
      NEW M4 ( 0 3200 ) ( 12960 * ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( tf_1 SI ) + USE SIGNAL
      + ROUTED M2 ( 0 3000 ) ( 6000 * ) VIA23
      NEW M3 ( 6000 3000 ) ( * 2800 ) ;
    - tf_1_qn ( tf_1 QN ) ( scan_lockup_1 D ) + USE SIGNAL
      + ROUTED M2 ( 9000 2800 ) ( 9300 * ) ;
    - scan_lockup_1_q ( scan_lockup_1 Q ) ( u_bank0 scan_in[1] ) + USE SIGNAL
      + ROUTED M5 ( 8640 2500 ) ( * 3780 ) ;
    - scan_out[1] ( u_bank0 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL
      + ROUTED M5 ( 12960 3780 ) ( * 3200 ) VIA45
      NEW M4 ( 0 3200 ) ( 12960 * ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( tf_2 SI ) + USE SIGNAL
      + ROUTED M2 ( 0 3000 ) ( 6000 * ) VIA23
      NEW M3 ( 6000 3000 ) ( * 2800 ) ;
    - tf_2_qn ( tf_2 QN ) ( hold7 A ) + USE SIGNAL
      + ROUTED M2 ( 30000 2800 ) ( 30300 * ) ;
    - hold7_y ( hold7 Y ) ( scan_lockup_2 D ) + USE SIGNAL
      + ROUTED M2 ( 30400 1700 ) ( 31000 * ) ;
    - scan_lockup_2_q ( scan_lockup_2 Q ) ( u_bank1 scan_in[0] ) + USE SIGNAL
      + ROUTED M5 ( 8640 2500 ) ( * 3780 ) ;
    - scan_out[2] ( u_bank1 scan_out[0] ) ( PIN scan_out[2] ) + USE SIGNAL
      + ROUTED M5 ( 12960 3780 ) ( * 3200 ) VIA45
      NEW M4 ( 0 3200 ) ( 12960 * ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( tf_3 SI ) + USE SIGNAL
      + ROUTED M2 ( 0 3000 ) ( 6000 * ) VIA23
      NEW M3 ( 6000 3000 ) ( * 2800 ) ;
    - tf_3_qn ( tf_3 QN ) ( scan_lockup_3 D ) + USE SIGNAL
      + ROUTED M2 ( 9000 2800 ) ( 9300 * ) ;
    - scan_lockup_3_q ( scan_lockup_3 Q ) ( u_bank1 scan_in[1] ) + USE SIGNAL
      + ROUTED M5 ( 8640 2500 ) ( * 3780 ) ;
    - scan_out[3] ( u_bank1 scan_out[1] ) ( PIN scan_out[3] ) + USE SIGNAL
      + ROUTED M5 ( 12960 3780 ) ( * 3200 ) VIA45
      NEW M4 ( 0 3200 ) ( 12960 * ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( tf_4 SI ) + USE SIGNAL
      + ROUTED M2 ( 0 3000 ) ( 6000 * ) VIA23
      NEW M3 ( 6000 3000 ) ( * 2800 ) ;
    - tf_4_qn ( tf_4 QN ) ( scan_lockup_4 D ) + USE SIGNAL
      + ROUTED M2 ( 9000 2800 ) ( 9300 * ) ;
    - scan_lockup_4_q ( scan_lockup_4 Q ) ( u_bank2 scan_in[0] ) + USE SIGNAL
      + ROUTED M5 ( 8640 2500 ) ( * 3780 ) ;
    - scan_out[4] ( u_bank2 scan_out[0] ) ( PIN scan_out[4] ) + USE SIGNAL
      + ROUTED M5 ( 12960 3780 ) ( * 3200 ) VIA45
      NEW M4 ( 0 3200 ) ( 12960 * ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( tf_5 SI ) + USE SIGNAL
      + ROUTED M2 ( 0 3000 ) ( 6000 * ) VIA23
      NEW M3 ( 6000 3000 ) ( * 2800 ) ;
    - tf_5_qn ( tf_5 QN ) ( scan_lockup_5 D ) + USE SIGNAL
      + ROUTED M2 ( 9000 2800 ) ( 9300 * ) ;
    - scan_lockup_5_q ( scan_lockup_5 Q ) ( u_bank2 scan_in[1] ) + USE SIGNAL
      + ROUTED M5 ( 8640 2500 ) ( * 3780 ) ;
    - scan_out[5] ( u_bank2 scan_out[1] ) ( PIN scan_out[5] ) + USE SIGNAL
      + ROUTED M5 ( 12960 3780 ) ( * 3200 ) VIA45
      NEW M4 ( 0 3200 ) ( 12960 * ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( tf_6 SI ) + USE SIGNAL
      + ROUTED M2 ( 0 3000 ) ( 6000 * ) VIA23
      NEW M3 ( 6000 3000 ) ( * 2800 ) ;
    - tf_6_qn ( tf_6 QN ) ( scan_lockup_6 D ) + USE SIGNAL
      + ROUTED M2 ( 9000 2800 ) ( 9300 * ) ;
    - scan_lockup_6_q ( scan_lockup_6 Q ) ( u_bank3 scan_in[0] ) + USE SIGNAL
      + ROUTED M5 ( 8640 2500 ) ( * 3780 ) ;
    - scan_out[6] ( u_bank3 scan_out[0] ) ( PIN scan_out[6] ) + USE SIGNAL
      + ROUTED M5 ( 12960 3780 ) ( * 3200 ) VIA45
      NEW M4 ( 0 3200 ) ( 12960 * ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( tf_7 SI ) + USE SIGNAL
      + ROUTED M2 ( 0 3000 ) ( 6000 * ) VIA23
      NEW M3 ( 6000 3000 ) ( * 2800 ) ;
    - tf_7_qn ( tf_7 QN ) ( scan_lockup_7 D ) + USE SIGNAL
      + ROUTED M2 ( 9000 2800 ) ( 9300 * ) ;
    - scan_lockup_7_q ( scan_lockup_7 Q ) ( u_bank3 scan_in[1] ) + USE SIGNAL
      + ROUTED M5 ( 8640 2500 ) ( * 3780 ) ;
    - scan_out[7] ( u_bank3 scan_out[1] ) ( PIN scan_out[7] ) + USE SIGNAL
      + ROUTED M5 ( 12960 3780 ) ( * 3200 ) VIA45
      NEW M4 ( 0 3200 ) ( 12960 * ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( tf_8 SI ) + USE SIGNAL
      + ROUTED M2 ( 0 3000 ) ( 6000 * ) VIA23
      NEW M3 ( 6000 3000 ) ( * 2800 ) ;
    - tf_8_qn ( tf_8 QN ) ( scan_lockup_8 D ) + USE SIGNAL
      + ROUTED M2 ( 9000 2800 ) ( 9300 * ) ;
    - scan_lockup_8_q ( scan_lockup_8 Q ) ( u_bank4 scan_in[0] ) + USE SIGNAL
      + ROUTED M5 ( 8640 2500 ) ( * 3780 ) ;
    - scan_out[8] ( u_bank4 scan_out[0] ) ( PIN scan_out[8] ) + USE SIGNAL
      + ROUTED M5 ( 12960 3780 ) ( * 3200 ) VIA45
      NEW M4 ( 0 3200 ) ( 12960 * ) ;
    - scan_in[9] ( PIN scan_in[9] ) ( tf_9 SI ) + USE SIGNAL
      + ROUTED M2 ( 0 3000 ) ( 6000 * ) VIA23
      NEW M3 ( 6000 3000 ) ( * 2800 ) ;
    - tf_9_qn ( tf_9 QN ) ( scan_lockup_9 D ) + USE SIGNAL
      + ROUTED M2 ( 9000 2800 ) ( 9300 * ) ;
    - scan_lockup_9_q ( scan_lockup_9 Q ) ( u_bank4 scan_in[1] ) + USE SIGNAL
      + ROUTED M5 ( 8640 2500 ) ( * 3780 ) ;
    - scan_out[9] ( u_bank4 scan_out[1] ) ( PIN scan_out[9] ) + USE SIGNAL
      + ROUTED M5 ( 12960 3780 ) ( * 3200 ) VIA45
      NEW M4 ( 0 3200 ) ( 12960 * ) ;
    - scan_in[10] ( PIN scan_in[10] ) ( tf_10 SI ) + USE SIGNAL
      + ROUTED M2 ( 0 3000 ) ( 6000 * ) VIA23
      NEW M3 ( 6000 3000 ) ( * 2800 ) ;
    - tf_10_qn ( tf_10 QN ) ( scan_lockup_10 D ) + USE SIGNAL
      + ROUTED M2 ( 9000 2800 ) ( 9300 * ) ;
    - scan_lockup_10_q ( scan_lockup_10 Q ) ( u_bank5 scan_in[0] ) + USE SIGNAL
      + ROUTED M5 ( 8640 2500 ) ( * 3780 ) ;
    - scan_out[10] ( u_bank5 scan_out[0] ) ( PIN scan_out[10] ) + USE SIGNAL
      + ROUTED M5 ( 12960 3780 ) ( * 3200 ) VIA45
      NEW M4 ( 0 3200 ) ( 12960 * ) ;
    - scan_in[11] ( PIN scan_in[11] ) ( tf_11 SI ) + USE SIGNAL
      + ROUTED M2 ( 0 3000 ) ( 6000 * ) VIA23
      NEW M3 ( 6000 3000 ) ( * 2800 ) ;
    - tf_11_qn ( tf_11 QN ) ( scan_lockup_11 D ) + USE SIGNAL
      + ROUTED M2 ( 9000 2800 ) ( 9300 * ) ;
    - scan_lockup_11_q ( scan_lockup_11 Q ) ( u_bank5 scan_in[1] ) + USE SIGNAL
      + ROUTED M5 ( 8640 2500 ) ( * 3780 ) ;
    - scan_out[11] ( u_bank5 scan_out[1] ) ( PIN scan_out[11] ) + USE SIGNAL
      + ROUTED M5 ( 12960 3780 ) ( * 3200 ) VIA45
      NEW M4 ( 0 3200 ) ( 12960 * ) ;
    - scan_in[12] ( PIN scan_in[12] ) ( tf_12 SI ) + USE SIGNAL
      + ROUTED M2 ( 0 3000 ) ( 6000 * ) VIA23
      NEW M3 ( 6000 3000 ) ( * 2800 ) ;
    - tf_12_qn ( tf_12 QN ) ( scan_lockup_12 D ) + USE SIGNAL
      + ROUTED M2 ( 9000 2800 ) ( 9300 * ) ;
    - scan_lockup_12_q ( scan_lockup_12 Q ) ( u_bank6 scan_in[0] ) + USE SIGNAL
      + ROUTED M5 ( 8640 2500 ) ( * 3780 ) ;
    - scan_out[12] ( u_bank6 scan_out[0] ) ( PIN scan_out[12] ) + USE SIGNAL
      + ROUTED M5 ( 12960 3780 ) ( * 3200 ) VIA45
      NEW M4 ( 0 3200 ) ( 12960 * ) ;
    - scan_in[13] ( PIN scan_in[13] ) ( tf_13 SI ) + USE SIGNAL
      + ROUTED M2 ( 0 3000 ) ( 6000 * ) VIA23
      NEW M3 ( 6000 3000 ) ( * 2800 ) ;
    - tf_13_qn ( tf_13 QN ) ( scan_lockup_13 D ) + USE SIGNAL
      + ROUTED M2 ( 9000 2800 ) ( 9300 * ) ;
    - scan_lockup_13_q ( scan_lockup_13 Q ) ( u_bank6 scan_in[1] ) + USE SIGNAL
      + ROUTED M5 ( 8640 2500 ) ( * 3780 ) ;
    - scan_out[13] ( u_bank6 scan_out[1] ) ( PIN scan_out[13] ) + USE SIGNAL
      + ROUTED M5 ( 12960 3780 ) ( * 3200 ) VIA45
      NEW M4 ( 0 3200 ) ( 12960 * ) ;
    - scan_in[14] ( PIN scan_in[14] ) ( tf_14 SI ) + USE SIGNAL
      + ROUTED M2 ( 0 3000 ) ( 6000 * ) VIA23
      NEW M3 ( 6000 3000 ) ( * 2800 ) ;
    - tf_14_qn ( tf_14 QN ) ( scan_lockup_14 D ) + USE SIGNAL
      + ROUTED M2 ( 9000 2800 ) ( 9300 * ) ;
    - scan_lockup_14_q ( scan_lockup_14 Q ) ( u_bank7 scan_in[0] ) + USE SIGNAL
      + ROUTED M5 ( 8640 2500 ) ( * 3780 ) ;
    - scan_out[14] ( u_bank7 scan_out[0] ) ( PIN scan_out[14] ) + USE SIGNAL
      + ROUTED M5 ( 12960 3780 ) ( * 3200 ) VIA45
      NEW M4 ( 0 3200 ) ( 12960 * ) ;
    - scan_in[15] ( PIN scan_in[15] ) ( tf_15 SI ) + USE SIGNAL
      + ROUTED M2 ( 0 3000 ) ( 6000 * ) VIA23
      NEW M3 ( 6000 3000 ) ( * 2800 ) ;
    - tf_15_qn ( tf_15 QN ) ( scan_lockup_15 D ) + USE SIGNAL
      + ROUTED M2 ( 9000 2800 ) ( 9300 * ) ;
    - scan_lockup_15_q ( scan_lockup_15 Q ) ( u_bank7 scan_in[1] ) + USE SIGNAL
      + ROUTED M5 ( 8640 2500 ) ( * 3780 ) ;
    - scan_out[15] ( u_bank7 scan_out[1] ) ( PIN scan_out[15] ) + USE SIGNAL
      + ROUTED M5 ( 12960 3780 ) ( * 3200 ) VIA45
      NEW M4 ( 0 3200 ) ( 12960 * ) ;
    - u_inv_y ( u_inv Y ) + USE SIGNAL
      + ROUTED M1 ( 1700 1100 ) ( * 1300 ) ;
    - spare_c00_tie_low ( spare_c00_dff1 D ) ( spare_c00_dff2 D ) ( spare_c00_nor1 A ) ( spare_c00_nor1 B ) ( spare_c00_nor2 A ) ( spare_c00_nor2 B ) ( spare_c00_oai A1 ) ( spare_c00_oai A2 ) ( spare_c00_oai B1 ) ( spare_c00_oai B2 ) ( spare_c00_xor A ) ( spare_c00_xor B ) ( spare_c00_buf A ) ( spare_c00_tielo L ) + USE SIGNAL ;
    - spare_c00_tie_high ( spare_c00_nand1 A ) ( spare_c00_nand1 B ) ( spare_c00_nand2 A ) ( spare_c00_nand2 B ) ( spare_c00_aoi A1 ) ( spare_c00_aoi A2 ) ( spare_c00_aoi B1 ) ( spare_c00_aoi B2 ) ( spare_c00_inv1 A ) ( spare_c00_inv2 A ) ( spare_c00_tiehi H ) + USE SIGNAL ;
    - spare_c01_tie_low ( spare_c01_dff1 D ) ( spare_c01_dff2 D ) ( spare_c01_nor1 A ) ( spare_c01_nor1 B ) ( spare_c01_nor2 A ) ( spare_c01_nor2 B ) ( spare_c01_oai A1 ) ( spare_c01_oai A2 ) ( spare_c01_oai B1 ) ( spare_c01_oai B2 ) ( spare_c01_xor A ) ( spare_c01_xor B ) ( spare_c01_buf A ) ( spare_c01_tielo L ) + USE SIGNAL ;
    - spare_c01_tie_high ( spare_c01_nand1 A ) ( spare_c01_nand1 B ) ( spare_c01_nand2 A ) ( spare_c01_nand2 B ) ( spare_c01_aoi A1 ) ( spare_c01_aoi A2 ) ( spare_c01_aoi B1 ) ( spare_c01_aoi B2 ) ( spare_c01_inv1 A ) ( spare_c01_inv2 A ) ( spare_c01_tiehi H ) + USE SIGNAL ;
END NETS
GROUPS 1 ;
    - west_ports clkbuf_0 + REGION west_ports ;
END GROUPS
END DESIGN
