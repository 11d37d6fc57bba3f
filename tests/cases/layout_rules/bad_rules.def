# ----------------------------------------------------------------------------
# bad_rules.def  Small layout breaking each manufacturability rule once
# ----------------------------------------------------------------------------
# clknet_trunk runs 5.9 um on M2 between the root and leaf buffers, flop1 has
# an inverter abutting it, n1 runs on the reserved M6 track at y 4.496 and a
# VDD via stack stands on the reserved M7 track at x 10.128. The leaf nets of
# clk and pclk, the fill and tap cells beside flop0 and the inverter one site
# from it are legal.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_rules ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 N DO 330 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M6 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
COMPONENTS 10 ;
    - clkroot BUFx4_ASAP7_75t_R + PLACED ( 9936 5130 ) N ;
    - clkleaf BUFx2_ASAP7_75t_R + PLACED ( 4050 5130 ) N ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 3024 3780 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 3024 3240 ) N ;
    - abutting INVx1_ASAP7_75t_R + PLACED ( 4374 3240 ) N ;
    - fill0 FILLERxp5_ASAP7_75t_R + PLACED ( 4374 3780 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 2916 3780 ) N ;
    - spaced INVx1_ASAP7_75t_R + PLACED ( 4428 3780 ) N ;
    - driver INVx1_ASAP7_75t_R + PLACED ( 5022 3780 ) N ;
    - apb_flop SDFHx1_ASAP7_75t_R + PLACED ( 3024 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 10000 9965 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 3500 12 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 18900 * )
      NEW M7 0 + SHAPE STRIPE ( 10064 7000 ) VIA78
      NEW M7 0 + SHAPE STRIPE ( 10128 7000 ) VIA78 ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( clkroot A ) + USE CLOCK
      + ROUTED M7 ( 10000 9930 ) ( * 5200 ) VIA67
      NEW M6 ( 10000 5200 ) VIA56
      NEW M5 ( 10000 5200 ) VIA45
      NEW M4 ( 10000 5200 ) VIA34
      NEW M3 ( 10000 5200 ) VIA23
      NEW M2 ( 10000 5200 ) VIA12 ;
    - clknet_trunk ( clkroot Y ) ( clkleaf A ) + USE CLOCK
      + ROUTED M2 ( 4104 5300 ) ( 9990 * ) ;
    - clknet_leaf ( clkleaf Y ) ( flop0 CLK ) ( flop1 CLK ) + USE CLOCK
      + ROUTED M3 ( 4104 3300 ) ( * 5250 ) ;
    - n1 ( flop0 QN ) ( flop1 SI ) ( driver A ) + USE SIGNAL
      + ROUTED M6 ( 2000 4496 ) ( 8000 * ) ;
    - pclk ( PIN pclk ) ( apb_flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
