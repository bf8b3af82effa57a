# ------------------------------------------------------------------
# bad_bank.def  Bank grid of bare M1 rails, fed from one end
# ------------------------------------------------------------------
#
# Three cells at the east end of a 40 um row draw their current along
# the M1 rails alone from the pins at the west end, so the drop is far
# over the bank's share on both rails.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wdir_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 2160 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 740 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 36000 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_R + PLACED ( 37026 0 ) N ;
    - inverter_2 INVx1_ASAP7_75t_R + PLACED ( 38052 0 ) N ;
END COMPONENTS

PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M1 ( 0 -9 ) ( 500 9 ) + FIXED ( 0 270 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + LAYER M1 ( 0 -9 ) ( 500 9 ) + FIXED ( 0 0 ) N ;
END PINS

SPECIALNETS 2 ;
    - VDD ( * VDD ) ( PIN VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 40000 270 ) ;
    - VSS ( * VSS ) ( PIN VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 40000 0 ) ;
END SPECIALNETS

END DESIGN
