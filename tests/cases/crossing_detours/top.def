# ------------------------------------------------------------------
# top.def  Two registers and a net that detours round the die
# ------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crossing_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
GCELLGRID X 0 DO 36 STEP 570 ;
GCELLGRID Y 0 DO 36 STEP 570 ;
COMPONENTS 2 ;
    - u_launch DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_capture DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 1215 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_launch CLK ) ( u_capture CLK ) + USE CLOCK
      + ROUTED M4 ( 0 1215 ) ( 5500 * )
      NEW M1 ( 1150 1215 ) VIA12
      NEW M1 ( 5470 1215 ) VIA12 ;
    - long_data ( u_launch QN ) ( u_capture D ) + USE SIGNAL
      + ROUTED M3 ( 1500 1215 ) ( * 9000 )
      NEW M4 ( 1500 9000 ) ( 5700 * )
      NEW M3 ( 5700 9000 ) ( * 1215 ) ;
    - back_data ( u_capture QN ) ( u_launch D ) + USE SIGNAL
      + ROUTED M2 ( 1300 1100 ) ( 6300 * ) ;
END NETS
END DESIGN
