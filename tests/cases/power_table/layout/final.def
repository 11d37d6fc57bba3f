# ----------------------------------------------------------------------------
# final.def  Five cells that sign-off's power_mw overstates by 1 mW
# ----------------------------------------------------------------------------
# The instances sum to 2.873 mW and the bank's allowance is 3 mW, but
# report.json gives power_mw as 6.873 mW. Every other figure agrees with
# the instances, and clkbuf_0_clk is the one cell of the clock tree.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN verdict_engine ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 5 ;
    - u_bank.u_macro fakeram_256x64 + FIXED ( 2000 2000 ) N ;
    - clkbuf_0_clk BUFx24_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;
    - data_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 30000 31080 ) FS ;
    - _100_ NAND2xp5_ASAP7_75t_R + PLACED ( 32000 30000 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + PLACED ( 34000 30000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_bank.u_macro clk )
      ( data_q_reg CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( _100_ A ) + USE SIGNAL ;
    - _001_ ( _100_ Y ) ( data_q_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
