# ------------------------------------------------------------------
# bad_slice.def  Slice floorplan that breaks the partition targets
# ------------------------------------------------------------------
#
# Each fault is deliberate:
#   partitions  three banks, one of them placed but not fixed
#   channels    banks far apart with no macro between them, so every
#               gap is a plain channel far over 12 um
#   tracks      M7 supply straps on three neighbouring tracks, one of
#               each phase, and an M7 blockage over the west half of
#               the die only
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wdir_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 700000 ) ;

TRACKS X 16 DO 12500 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 10937 STEP 64 LAYER M7 ;

COMPONENTS 3 ;
    - u_bank0 wdir_bank + FIXED ( 0 0 ) FN ;
    - u_bank1 wdir_bank + PLACED ( 400000 0 ) N ;
    - u_bank2 wdir_bank + FIXED ( 0 350000 ) S ;
END COMPONENTS

BLOCKAGES 1 ;
    - LAYER M7 RECT ( 0 0 ) ( 400000 700000 ) ;
END BLOCKAGES

SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M7 48 + SHAPE STRIPE ( 380048 0 ) ( 380048 700000 )
      NEW M7 48 + SHAPE STRIPE ( 380112 0 ) ( 380112 700000 )
      NEW M7 48 + SHAPE STRIPE ( 380176 0 ) ( 380176 700000 ) ;
END SPECIALNETS

END DESIGN
