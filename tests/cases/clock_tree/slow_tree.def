# ----------------------------------------------------------------------------
# slow_tree.def  Clock tree with one sink behind sixteen hold buffers
# ----------------------------------------------------------------------------
# early_flop takes clk straight from the port, and late_flop through a chain
# of sixteen weak hold buffers, so both the insertion and the skew exceed
# their limits. No port of the block reaches a register.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slow_tree ;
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
COMPONENTS 18 ;
    - early_flop SDFHx1_ASAP7_75t_R + PLACED ( 9720 8640 ) N ;
    - hold_buffer_0 HB1xp67_ASAP7_75t_R + PLACED ( 9720 5130 ) N ;
    - hold_buffer_1 HB1xp67_ASAP7_75t_R + PLACED ( 10098 5130 ) N ;
    - hold_buffer_2 HB1xp67_ASAP7_75t_R + PLACED ( 10476 5130 ) N ;
    - hold_buffer_3 HB1xp67_ASAP7_75t_R + PLACED ( 10854 5130 ) N ;
    - hold_buffer_4 HB1xp67_ASAP7_75t_R + PLACED ( 11232 5130 ) N ;
    - hold_buffer_5 HB1xp67_ASAP7_75t_R + PLACED ( 11610 5130 ) N ;
    - hold_buffer_6 HB1xp67_ASAP7_75t_R + PLACED ( 11988 5130 ) N ;
    - hold_buffer_7 HB1xp67_ASAP7_75t_R + PLACED ( 12366 5130 ) N ;
    - hold_buffer_8 HB1xp67_ASAP7_75t_R + PLACED ( 12744 5130 ) N ;
    - hold_buffer_9 HB1xp67_ASAP7_75t_R + PLACED ( 13122 5130 ) N ;
    - hold_buffer_10 HB1xp67_ASAP7_75t_R + PLACED ( 13500 5130 ) N ;
    - hold_buffer_11 HB1xp67_ASAP7_75t_R + PLACED ( 13878 5130 ) N ;
    - hold_buffer_12 HB1xp67_ASAP7_75t_R + PLACED ( 14256 5130 ) N ;
    - hold_buffer_13 HB1xp67_ASAP7_75t_R + PLACED ( 14634 5130 ) N ;
    - hold_buffer_14 HB1xp67_ASAP7_75t_R + PLACED ( 15012 5130 ) N ;
    - hold_buffer_15 HB1xp67_ASAP7_75t_R + PLACED ( 15390 5130 ) N ;
    - late_flop SDFHx1_ASAP7_75t_R + PLACED ( 16200 5130 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 10000 9965 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 17 ;
    - clk ( PIN clk ) ( early_flop CLK ) ( hold_buffer_0 A ) + USE CLOCK ;
    - delayed_0 ( hold_buffer_0 Y ) ( hold_buffer_1 A ) + USE CLOCK ;
    - delayed_1 ( hold_buffer_1 Y ) ( hold_buffer_2 A ) + USE CLOCK ;
    - delayed_2 ( hold_buffer_2 Y ) ( hold_buffer_3 A ) + USE CLOCK ;
    - delayed_3 ( hold_buffer_3 Y ) ( hold_buffer_4 A ) + USE CLOCK ;
    - delayed_4 ( hold_buffer_4 Y ) ( hold_buffer_5 A ) + USE CLOCK ;
    - delayed_5 ( hold_buffer_5 Y ) ( hold_buffer_6 A ) + USE CLOCK ;
    - delayed_6 ( hold_buffer_6 Y ) ( hold_buffer_7 A ) + USE CLOCK ;
    - delayed_7 ( hold_buffer_7 Y ) ( hold_buffer_8 A ) + USE CLOCK ;
    - delayed_8 ( hold_buffer_8 Y ) ( hold_buffer_9 A ) + USE CLOCK ;
    - delayed_9 ( hold_buffer_9 Y ) ( hold_buffer_10 A ) + USE CLOCK ;
    - delayed_10 ( hold_buffer_10 Y ) ( hold_buffer_11 A ) + USE CLOCK ;
    - delayed_11 ( hold_buffer_11 Y ) ( hold_buffer_12 A ) + USE CLOCK ;
    - delayed_12 ( hold_buffer_12 Y ) ( hold_buffer_13 A ) + USE CLOCK ;
    - delayed_13 ( hold_buffer_13 Y ) ( hold_buffer_14 A ) + USE CLOCK ;
    - delayed_14 ( hold_buffer_14 Y ) ( hold_buffer_15 A ) + USE CLOCK ;
    - late_clock ( hold_buffer_15 Y ) ( late_flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
