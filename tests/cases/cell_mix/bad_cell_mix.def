# ----------------------------------------------------------------------------
# bad_cell_mix.def  Mostly SLVT cells in a layout without rows
# ----------------------------------------------------------------------------
# Three of the five logic cells are SLVT. The RVT tap and fill cells are not
# counted, so the share is 60%. Without rows the core, and so the
# utilisation, cannot be measured.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_cell_mix ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - slow0 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - slow1 NAND2xp5_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - fast0 INVx1_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - fast1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1728 1080 ) N ;
    - fast2 SDFHx1_ASAP7_75t_SL + PLACED ( 1944 1080 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 3348 1080 ) N ;
    - fill0 FILLERxp5_ASAP7_75t_R + PLACED ( 3456 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
