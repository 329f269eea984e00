VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vlsu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 15120 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 360 BY 1 STEP 54 0 ;
TRACKS X 12 DO 800 STEP 54 LAYER M5 ;
GCELLGRID X 0 DO 40 STEP 540 ;
VIAS 1 ;
    - via5_6_case + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288 + LAYERS M5 V5 M6 + CUTSPACING 34 34 + ENCLOSURE 19 0 0 0 + ROWCOL 1 2 ;
END VIAS
COMPONENTS 47 ;
    - u_ram0 case_ram + FIXED ( 1080 3780 ) FN + HALO 1080 1080 1080 1080 ;
    - u_ram1 case_ram + FIXED ( 6480 3780 ) FN + HALO 1080 1080 1080 1080 ;
    - u_ram2 case_ram + FIXED ( 11880 3780 ) N + HALO 1080 1080 1080 1080 ;
    - u_ram3 case_ram + FIXED ( 17280 3780 ) N + HALO 1080 1080 1080 1080 ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 8640 1350 ) FS ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 10800 1350 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3780 1620 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 9720 1620 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 6480 1620 ) N ;
    - clkbuf_1 BUFx4_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 19440 1080 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 19440 1350 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + PLACED ( 1350 1080 ) N ;
    - spare_c00_dff1 DFFHQNx1_ASAP7_75t_R + FIXED ( 1620 2430 ) FS ;
    - spare_c00_dff2 DFFHQNx1_ASAP7_75t_R + FIXED ( 2700 2430 ) FS ;
    - spare_c00_nand1 NAND2x1_ASAP7_75t_R + FIXED ( 3780 2430 ) FS ;
    - spare_c00_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 4104 2430 ) FS ;
    - spare_c00_nor1 NOR2x1_ASAP7_75t_R + FIXED ( 4428 2430 ) FS ;
    - spare_c00_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 4752 2430 ) FS ;
    - spare_c00_aoi AOI22x1_ASAP7_75t_R + FIXED ( 5076 2430 ) FS ;
    - spare_c00_oai OAI22x1_ASAP7_75t_R + FIXED ( 5616 2430 ) FS ;
    - spare_c00_xor XOR2x1_ASAP7_75t_R + FIXED ( 6156 2430 ) FS ;
    - spare_c00_inv1 INVx2_ASAP7_75t_R + FIXED ( 6804 2430 ) FS ;
    - spare_c00_inv2 INVx2_ASAP7_75t_R + FIXED ( 7020 2430 ) FS ;
    - spare_c00_buf BUFx4_ASAP7_75t_R + FIXED ( 7236 2430 ) FS ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 7614 2430 ) FS ;
    - spare_c00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 7776 2430 ) FS ;
    - spare_c01_dff1 DFFHQNx1_ASAP7_75t_R + FIXED ( 8640 2430 ) FS ;
    - spare_c01_dff2 DFFHQNx1_ASAP7_75t_R + FIXED ( 9720 2430 ) FS ;
    - spare_c01_nand1 NAND2x1_ASAP7_75t_R + FIXED ( 10800 2430 ) FS ;
    - spare_c01_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 11124 2430 ) FS ;
    - spare_c01_nor1 NOR2x1_ASAP7_75t_R + FIXED ( 11448 2430 ) FS ;
    - spare_c01_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 11772 2430 ) FS ;
    - spare_c01_aoi AOI22x1_ASAP7_75t_R + FIXED ( 12096 2430 ) FS ;
    - spare_c01_oai OAI22x1_ASAP7_75t_R + FIXED ( 12636 2430 ) FS ;
    - spare_c01_xor XOR2x1_ASAP7_75t_R + FIXED ( 13176 2430 ) FS ;
    - spare_c01_inv1 INVx2_ASAP7_75t_R + FIXED ( 13824 2430 ) FS ;
    - spare_c01_inv2 INVx2_ASAP7_75t_R + FIXED ( 14040 2430 ) FS ;
    - spare_c01_buf BUFx4_ASAP7_75t_R + FIXED ( 14256 2430 ) FS ;
    - spare_c01_tielo TIELOx1_ASAP7_75t_R + FIXED ( 14634 2430 ) FS ;
    - spare_c01_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 14796 2430 ) FS ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -9720 -144 ) ( 9720 144 )
        + FIXED ( 10800 5400 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -9720 -144 ) ( 9720 144 )
        + FIXED ( 10800 10800 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 2160 144 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 4320 144 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 6480 144 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 8640 144 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 10800 144 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 12960 144 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 20520 1080 )
      NEW M6 288 + SHAPE STRIPE ( 1080 5400 ) ( 20520 5400 )
      NEW M5 0 + SHAPE STRIPE ( 5400 5400 ) via5_6_case ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 20520 1350 )
      NEW M6 288 + SHAPE STRIPE ( 1080 10800 ) ( 20520 10800 ) ;
END SPECIALNETS
NETS 17 ;
    - clk ( PIN clk ) ( clkbuf_1 A ) + USE CLOCK
      + ROUTED M5 ( 2160 144 ) ( * 2295 ) VIA45
      NEW M4 ( 2160 2295 ) ( 2268 * ) VIA34 ;
    - clknet_1 ( clkbuf_1 Y ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( spare_c00_dff1 CLK ) ( spare_c00_dff2 CLK ) ( spare_c01_dff1 CLK ) ( spare_c01_dff2 CLK ) + USE CLOCK
      + ROUTED M2 ( 2376 2295 ) ( 10908 * ) VIA23
      NEW M3 ( 2376 2295 ) ( * 1215 ) ;
    - scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( f2 SE ) ( f3 SE ) + USE SIGNAL
      + ROUTED M5 ( 4320 144 ) ( * 1600 ) VIA45
      NEW M4 ( 2300 1600 ) ( 11000 * ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL
      + ROUTED M5 ( 6480 144 ) ( * 1500 ) VIA45
      NEW M6 ( 6480 1500 ) ( 2400 * ) VIA56 ;
    - f0_qn ( f0 QN ) ( hold1 A ) ( u_and A ) + USE SIGNAL
      + ROUTED M2 ( 3300 1215 ) ( 3850 * ) VIA12 ;
    - hold1_y ( hold1 Y ) ( f1 SI ) + USE SIGNAL
      + ROUTED M2 ( 3900 1755 ) ( 4500 * ) ;
    - scan_out[0] ( f1 QN ) ( PIN scan_out[0] ) + USE SIGNAL
      + ROUTED M5 ( 10800 144 ) ( * 1215 ) VIA45
      NEW M4 ( 5500 1215 ) ( 10800 * ) RECT ( -9 -9 9 9 ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( f2 SI ) + USE SIGNAL
      + ROUTED M5 ( 8640 144 ) ( * 1485 ) ;
    - f2_qn ( f2 QN ) ( u_inv A ) + USE SIGNAL
      + ROUTED M2 ( 9800 1485 ) ( 9850 * ) ;
    - u_inv_y ( u_inv Y ) ( f3 SI ) + USE SIGNAL
      + ROUTED M3 ( 9900 1755 ) ( * 1485 ) VIA23 ;
    - scan_out[1] ( f3 QN ) ( PIN scan_out[1] ) + USE SIGNAL
      + ROUTED M5 ( 12960 144 ) ( * 1485 ) VIA45 ;
    - u_and_y ( u_and Y ) ( f0 D ) ( u_ram0 addr ) + USE SIGNAL
      + ROUTED M2 ( 6600 1755 ) ( 2300 * ) ;
    - ram_out ( u_ram1 dout ) ( f1 D ) ( f2 D ) ( f3 D ) ( u_and B ) + USE SIGNAL
      + ROUTED M4 ( 6480 7000 ) ( 4400 * )
      NEW M3 ( 4400 7000 ) ( * 1200 ) VIA34 ;
    - spare_c00_tie_low ( spare_c00_dff1 D ) ( spare_c00_dff2 D ) ( spare_c00_nor1 A ) ( spare_c00_nor1 B ) ( spare_c00_nor2 A ) ( spare_c00_nor2 B ) ( spare_c00_oai A1 ) ( spare_c00_oai A2 ) ( spare_c00_oai B1 ) ( spare_c00_oai B2 ) ( spare_c00_xor A ) ( spare_c00_xor B ) ( spare_c00_buf A ) ( spare_c00_tielo L ) + USE SIGNAL ;
    - spare_c00_tie_high ( spare_c00_nand1 A ) ( spare_c00_nand1 B ) ( spare_c00_nand2 A ) ( spare_c00_nand2 B ) ( spare_c00_aoi A1 ) ( spare_c00_aoi A2 ) ( spare_c00_aoi B1 ) ( spare_c00_aoi B2 ) ( spare_c00_inv1 A ) ( spare_c00_inv2 A ) ( spare_c00_tiehi H ) + USE SIGNAL ;
    - spare_c01_tie_low ( spare_c01_dff1 D ) ( spare_c01_dff2 D ) ( spare_c01_nor1 A ) ( spare_c01_nor1 B ) ( spare_c01_nor2 A ) ( spare_c01_nor2 B ) ( spare_c01_oai A1 ) ( spare_c01_oai A2 ) ( spare_c01_oai B1 ) ( spare_c01_oai B2 ) ( spare_c01_xor A ) ( spare_c01_xor B ) ( spare_c01_buf A ) ( spare_c01_tielo L ) + USE SIGNAL ;
    - spare_c01_tie_high ( spare_c01_nand1 A ) ( spare_c01_nand1 B ) ( spare_c01_nand2 A ) ( spare_c01_nand2 B ) ( spare_c01_aoi A1 ) ( spare_c01_aoi A2 ) ( spare_c01_aoi B1 ) ( spare_c01_aoi B2 ) ( spare_c01_inv1 A ) ( spare_c01_inv2 A ) ( spare_c01_tiehi H ) + USE SIGNAL ;
END NETS
END DESIGN
