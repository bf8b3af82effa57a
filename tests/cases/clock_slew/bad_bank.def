# ------------------------------------------------------------------
# bad_bank.def  Clock tree too weak for its limit
# ------------------------------------------------------------------
#
# One BUFx2 drives 24 flops spread over 200 um, and bad_bank.sdc limits
# the clock path to 20 ps, so the flops' clock pins are far over it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wdir_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;

COMPONENTS 25 ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 100000 100440 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 42000 2160 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 80000 2160 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 118000 2160 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 156000 2160 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 194000 2160 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 4000 50760 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 42000 50760 ) N ;
    - flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 80000 50760 ) N ;
    - flop_9 SDFHx1_ASAP7_75t_R + PLACED ( 118000 50760 ) N ;
    - flop_10 SDFHx1_ASAP7_75t_R + PLACED ( 156000 50760 ) N ;
    - flop_11 SDFHx1_ASAP7_75t_R + PLACED ( 194000 50760 ) N ;
    - flop_12 SDFHx1_ASAP7_75t_R + PLACED ( 4000 99360 ) N ;
    - flop_13 SDFHx1_ASAP7_75t_R + PLACED ( 42000 99360 ) N ;
    - flop_14 SDFHx1_ASAP7_75t_R + PLACED ( 80000 99360 ) N ;
    - flop_15 SDFHx1_ASAP7_75t_R + PLACED ( 118000 99360 ) N ;
    - flop_16 SDFHx1_ASAP7_75t_R + PLACED ( 156000 99360 ) N ;
    - flop_17 SDFHx1_ASAP7_75t_R + PLACED ( 194000 99360 ) N ;
    - flop_18 SDFHx1_ASAP7_75t_R + PLACED ( 4000 147960 ) N ;
    - flop_19 SDFHx1_ASAP7_75t_R + PLACED ( 42000 147960 ) N ;
    - flop_20 SDFHx1_ASAP7_75t_R + PLACED ( 80000 147960 ) N ;
    - flop_21 SDFHx1_ASAP7_75t_R + PLACED ( 118000 147960 ) N ;
    - flop_22 SDFHx1_ASAP7_75t_R + PLACED ( 156000 147960 ) N ;
    - flop_23 SDFHx1_ASAP7_75t_R + PLACED ( 194000 147960 ) N ;
END COMPONENTS

PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED
      ( 0 100000 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED
      ( 0 120000 ) N ;
END PINS

NETS 3 ;
    - clk ( PIN clk ) ( clock_buffer A ) ;
    - clock_tree ( clock_buffer Y ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK )
      ( flop_4 CLK ) ( flop_5 CLK ) ( flop_6 CLK ) ( flop_7 CLK ) ( flop_8 CLK ) ( flop_9 CLK )
      ( flop_10 CLK ) ( flop_11 CLK ) ( flop_12 CLK ) ( flop_13 CLK ) ( flop_14 CLK )
      ( flop_15 CLK ) ( flop_16 CLK ) ( flop_17 CLK ) ( flop_18 CLK ) ( flop_19 CLK )
      ( flop_20 CLK ) ( flop_21 CLK ) ( flop_22 CLK ) ( flop_23 CLK ) ;
    - data ( PIN data ) ( flop_0 D ) ( flop_0 SI ) ( flop_0 SE ) ( flop_1 D ) ( flop_1 SI )
      ( flop_1 SE ) ( flop_2 D ) ( flop_2 SI ) ( flop_2 SE ) ( flop_3 D ) ( flop_3 SI )
      ( flop_3 SE ) ( flop_4 D ) ( flop_4 SI ) ( flop_4 SE ) ( flop_5 D ) ( flop_5 SI )
      ( flop_5 SE ) ( flop_6 D ) ( flop_6 SI ) ( flop_6 SE ) ( flop_7 D ) ( flop_7 SI )
      ( flop_7 SE ) ( flop_8 D ) ( flop_8 SI ) ( flop_8 SE ) ( flop_9 D ) ( flop_9 SI )
      ( flop_9 SE ) ( flop_10 D ) ( flop_10 SI ) ( flop_10 SE ) ( flop_11 D ) ( flop_11 SI )
      ( flop_11 SE ) ( flop_12 D ) ( flop_12 SI ) ( flop_12 SE ) ( flop_13 D ) ( flop_13 SI )
      ( flop_13 SE ) ( flop_14 D ) ( flop_14 SI ) ( flop_14 SE ) ( flop_15 D ) ( flop_15 SI )
      ( flop_15 SE ) ( flop_16 D ) ( flop_16 SI ) ( flop_16 SE ) ( flop_17 D ) ( flop_17 SI )
      ( flop_17 SE ) ( flop_18 D ) ( flop_18 SI ) ( flop_18 SE ) ( flop_19 D ) ( flop_19 SI )
      ( flop_19 SE ) ( flop_20 D ) ( flop_20 SI ) ( flop_20 SE ) ( flop_21 D ) ( flop_21 SI )
      ( flop_21 SE ) ( flop_22 D ) ( flop_22 SI ) ( flop_22 SE ) ( flop_23 D ) ( flop_23 SI )
      ( flop_23 SE ) ;
END NETS

END DESIGN
