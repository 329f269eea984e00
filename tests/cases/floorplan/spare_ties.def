# A spare NAND input moved from its tie net onto a logic net
# expect: spare_ties
# settings: toy.tcl spare_settings.tcl
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN toy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70200 50220 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1260 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1260 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 1080 48600 N DO 1260 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 1080 48870 FS DO 1260 BY 1 STEP 54 0 ;
COMPONENTS 27 ;
    - u_sram fakeram7_256x34 + FIXED ( 1080 7020 ) FN + HALO 2000 2000 2000 2000 ;
    - chain0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 13500 10000 ) N ;
    - chain0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 15000 10000 ) N ;
    - chain0_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 16500 10000 ) N ;
    - chain0_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 18000 10000 ) N ;
    - chain1_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 13500 12700 ) N ;
    - chain1_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 15000 12700 ) N ;
    - chain1_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 16500 12700 ) N ;
    - chain1_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 18000 12700 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 13500 30000 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 15000 30000 ) N ;
    - logic_inv_0 INVx1_ASAP7_75t_R + PLACED ( 16500 30000 ) N ;
    - logic_inv_1 INVx1_ASAP7_75t_R + PLACED ( 18000 30000 ) N ;
    - spare_c00_dff1 DFFHQNx1_ASAP7_75t_R + FIXED ( 13500 20000 ) N ;
    - spare_c00_dff2 DFFHQNx1_ASAP7_75t_R + FIXED ( 14580 20000 ) N ;
    - spare_c00_nand1 NAND2x1_ASAP7_75t_R + FIXED ( 15660 20000 ) N ;
    - spare_c00_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 15984 20000 ) N ;
    - spare_c00_nor1 NOR2x1_ASAP7_75t_R + FIXED ( 16308 20000 ) N ;
    - spare_c00_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 16632 20000 ) N ;
    - spare_c00_aoi AOI22x1_ASAP7_75t_R + FIXED ( 16956 20000 ) N ;
    - spare_c00_oai OAI22x1_ASAP7_75t_R + FIXED ( 17496 20000 ) N ;
    - spare_c00_xor XOR2x1_ASAP7_75t_R + FIXED ( 18036 20000 ) N ;
    - spare_c00_inv1 INVx2_ASAP7_75t_R + FIXED ( 18684 20000 ) N ;
    - spare_c00_inv2 INVx2_ASAP7_75t_R + FIXED ( 18900 20000 ) N ;
    - spare_c00_buf BUFx4_ASAP7_75t_R + FIXED ( 19116 20000 ) N ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 19494 20000 ) N ;
    - spare_c00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 19656 20000 ) N ;
END COMPONENTS
PINS 8 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 20012 250 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 20348 250 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 20684 250 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 21020 250 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 21356 250 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 21692 250 ) N ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -34020 -144 ) ( 34020 144 )
        + FIXED ( 35100 25000 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -34020 -144 ) ( 34020 144 )
        + FIXED ( 35100 30400 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 25000 ) ( 69120 25000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 30400 ) ( 69120 30400 ) ;
END SPECIALNETS
NETS 16 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop0 SI ) + USE SIGNAL ;
    - n1 ( chain0_flop0 QN ) ( chain0_flop1 SI ) ( spare_c00_nand1 A ) + USE SIGNAL ;
    - n2 ( chain0_flop1 QN ) ( chain0_flop2 SI ) + USE SIGNAL ;
    - n3 ( chain0_flop2 QN ) ( chain0_flop3 SI ) + USE SIGNAL ;
    - n4 ( chain0_flop3 QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop0 SI ) + USE SIGNAL ;
    - n7 ( chain1_flop0 QN ) ( chain1_flop1 SI ) + USE SIGNAL ;
    - n8 ( chain1_flop1 QN ) ( chain1_flop2 SI ) + USE SIGNAL ;
    - n9 ( chain1_flop2 QN ) ( chain1_flop3 SI ) + USE SIGNAL ;
    - n10 ( chain1_flop3 QN ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( scan_out_buffer_1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_flop0 SE ) ( chain0_flop1 SE ) ( chain0_flop2 SE ) ( chain0_flop3 SE ) ( chain1_flop0 SE ) ( chain1_flop1 SE ) ( chain1_flop2 SE ) ( chain1_flop3 SE ) + USE SIGNAL ;
    - clk ( PIN clk ) ( chain0_flop0 CLK ) ( chain0_flop1 CLK ) ( chain0_flop2 CLK ) ( chain0_flop3 CLK ) ( chain1_flop0 CLK ) ( chain1_flop1 CLK ) ( chain1_flop2 CLK ) ( chain1_flop3 CLK ) ( spare_c00_dff1 CLK ) ( spare_c00_dff2 CLK )
      + ROUTED M3 ( 14000 12000 ) ( 14000 15000 ) + USE SIGNAL ;
    - spare_c00_tie_low ( spare_c00_dff1 D ) ( spare_c00_dff2 D ) ( spare_c00_nor1 A ) ( spare_c00_nor1 B ) ( spare_c00_nor2 A ) ( spare_c00_nor2 B ) ( spare_c00_oai A1 ) ( spare_c00_oai A2 ) ( spare_c00_oai B1 ) ( spare_c00_oai B2 ) ( spare_c00_xor A ) ( spare_c00_xor B ) ( spare_c00_buf A ) ( spare_c00_tielo L ) + USE SIGNAL ;
    - spare_c00_tie_high ( spare_c00_nand1 B ) ( spare_c00_nand2 A ) ( spare_c00_nand2 B ) ( spare_c00_aoi A1 ) ( spare_c00_aoi A2 ) ( spare_c00_aoi B1 ) ( spare_c00_aoi B2 ) ( spare_c00_inv1 A ) ( spare_c00_inv2 A ) ( spare_c00_tiehi H ) + USE SIGNAL ;
END NETS
END DESIGN
