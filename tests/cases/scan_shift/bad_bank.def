# ------------------------------------------------------------------
# bad_bank.def  Bank scan chains that cannot shift
# ------------------------------------------------------------------
#
# The four chains trace cleanly from scan_in to scan_out. Chains 0
# and 3 shift, and the other two are broken where only a simulation
# sees it:
#   chain 1  flop_11 takes scan_en from a tie cell, so it reloads its
#            own output
#   chain 2  flop_21 is clocked through a gate that nothing opens
# Chain 0 passes an inverter and chain 3 a buffer, so the polarity
# differs between them.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wdir_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;

COMPONENTS 16 ;
    - flop_00 SDFHx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - flop_01 SDFHx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - flop_02 SDFHx1_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
    - invert_0 INVx1_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
    - flop_10 SDFHx1_ASAP7_75t_R + PLACED ( 2000 10260 ) N ;
    - flop_11 SDFHx1_ASAP7_75t_R + PLACED ( 6000 10260 ) N ;
    - flop_12 SDFHx1_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
    - tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 14000 10260 ) N ;
    - flop_20 SDFHx1_ASAP7_75t_R + PLACED ( 2000 18360 ) N ;
    - flop_21 SDFHx1_ASAP7_75t_R + PLACED ( 6000 18360 ) N ;
    - flop_22 SDFHx1_ASAP7_75t_R + PLACED ( 10000 18360 ) N ;
    - gate_2 ICGx1_ASAP7_75t_R + PLACED ( 14000 18360 ) N ;
    - tie_2 TIELOx1_ASAP7_75t_R + PLACED ( 20000 18360 ) N ;
    - flop_30 SDFHx1_ASAP7_75t_R + PLACED ( 2000 26460 ) N ;
    - flop_31 SDFHx1_ASAP7_75t_R + PLACED ( 6000 26460 ) N ;
    - buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 10000 26460 ) N ;
END COMPONENTS

PINS 12 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 22 ;
    - clk ( PIN clk ) ( flop_00 CLK ) ( flop_01 CLK ) ( flop_02 CLK )
      ( flop_10 CLK ) ( flop_11 CLK ) ( flop_12 CLK ) ( flop_20 CLK ) ( gate_2 CLK )
      ( flop_22 CLK ) ( flop_30 CLK ) ( flop_31 CLK ) ;
    - rst_n ( PIN rst_n ) ;
    - test_mode ( PIN test_mode ) ;
    - scan_en ( PIN scan_en ) ( flop_00 SE ) ( flop_01 SE ) ( flop_02 SE ) ( flop_10 SE )
      ( flop_12 SE ) ( flop_20 SE ) ( flop_21 SE ) ( flop_22 SE ) ( flop_30 SE ) ( flop_31 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_00 SI ) ;
    - chain_00 ( flop_00 QN ) ( flop_01 SI ) ( flop_00 D ) ;
    - chain_01 ( flop_01 QN ) ( invert_0 A ) ( flop_01 D ) ;
    - chain_01_inverted ( invert_0 Y ) ( flop_02 SI ) ( flop_02 D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_02 QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_10 SI ) ;
    - chain_10 ( flop_10 QN ) ( flop_11 SI ) ( flop_10 D ) ;
    - scan_en_tied ( tie_1 L ) ( flop_11 SE ) ;
    - chain_11 ( flop_11 QN ) ( flop_12 SI ) ( flop_11 D ) ( flop_12 D ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop_12 QN ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop_20 SI ) ;
    - chain_20 ( flop_20 QN ) ( flop_21 SI ) ( flop_20 D ) ( flop_21 D ) ;
    - gate_closed ( tie_2 L ) ( gate_2 ENA ) ( gate_2 SE ) ;
    - gated_clk ( gate_2 GCLK ) ( flop_21 CLK ) ;
    - chain_21 ( flop_21 QN ) ( flop_22 SI ) ( flop_22 D ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( flop_22 QN ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop_30 SI ) ;
    - chain_30 ( flop_30 QN ) ( flop_31 SI ) ( flop_30 D ) ( flop_31 D ) ;
    - chain_31 ( flop_31 QN ) ( buffer_3 A ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( buffer_3 Y ) ;
END NETS

END DESIGN
