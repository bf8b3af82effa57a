# ------------------------------------------------------------------
# bad_bank.def  Bank cells with too many SLVT
# ------------------------------------------------------------------
#
# Four of seven logic cells are SLVT (57%). The tap and the SRAM are
# not counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wdir_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

COMPONENTS 9 ;
    - ram_0 fakeram_256x128 + FIXED ( 2160 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 60000 2160 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 60000 2430 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 62000 2430 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 64000 2430 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 66000 2430 ) N ;
    - inverter_0 INVx1_ASAP7_75t_L + PLACED ( 60000 2700 ) N ;
    - inverter_1 INVx1_ASAP7_75t_L + PLACED ( 62000 2700 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 64000 2700 ) N ;
END COMPONENTS

END DESIGN
