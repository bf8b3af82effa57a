# ------------------------------------------------------------------
# bad_bank.def  Bank layout that breaks every floorplan target
# ------------------------------------------------------------------
#
# Each fault is deliberate:
#   utilization  a core far larger than 54% needs
#   macros       all four SRAMs in R0 and out of their row, the first
#                with its pins against the core edge, the replacement
#                macro beside the row instead of over it
#   keep-out     a row and a cell inside the keep-out of an SRAM
#   taps         rows without any tap
#   pins         a request pin on the south edge on M5, the clock in
#                the south half, most ports missing
#   layers       VDD strap on M7, no VSS grid, scan_in[0] on M7
#   scan         a plain flop, and a chain that ends before scan_out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wdir_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 197570 N DO 3000 BY 1 STEP 54 0 ;

COMPONENTS 9 ;
    - ram_0 fakeram_256x128 + FIXED ( 2160 20000 ) N ;
    - ram_1 fakeram_256x128 + FIXED ( 40000 2160 ) N ;
    - ram_2 fakeram_256x128 + FIXED ( 60000 2160 ) N ;
    - ram_3 fakeram_256x128 + FIXED ( 100000 2160 ) N ;
    - recent fakeram7_256x32 + FIXED ( 140000 2160 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 170000 150000 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 172000 150000 ) N ;
    - plain DFFHQNx1_ASAP7_75t_R + PLACED ( 174000 150000 ) N ;
    - squeezed BUFx2_ASAP7_75t_R + PLACED ( 57500 30000 ) N ;
END COMPONENTS

PINS 4 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 80000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( 0 -16 ) ( 64 16 ) + PLACED ( 0 150000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 140000 ) N ;
END PINS

SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 288 + SHAPE STRIPE ( 0 100000 ) ( 200000 100000 ) ;
END SPECIALNETS

NETS 5 ;
    - in_valid ( PIN in_valid ) ( flop_0 D ) ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( plain CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) ;
    - chain_0 ( flop_0 QN ) ( flop_1 D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( plain QN ) ;
END NETS

END DESIGN
