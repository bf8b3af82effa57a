# ------------------------------------------------------------------
# bad_bank.def  Bank floorplan off its utilization and outline
# ------------------------------------------------------------------
#
# Each fault is deliberate:
#   utilization  one SRAM in a core that 54% would make far smaller
#   outline      an L-shaped die
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wdir_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 0 ) ( 200000 100000 ) ( 100000 100000 ) ( 100000 200000 ) ( 0 200000 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 197570 N DO 1700 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
    - ram_0 fakeram_256x128 + FIXED ( 10000 10000 ) N ;
    - buffer BUFx2_ASAP7_75t_R + PLACED ( 150000 2160 ) N ;
END COMPONENTS

END DESIGN
