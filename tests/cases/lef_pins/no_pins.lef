VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO wdir_bank
  FOREIGN wdir_bank 0 0 ;
  CLASS BLOCK ;
  SYMMETRY X Y ;
  SIZE 158.976 BY 140.4 ;
  OBS
    LAYER M1 ;
     RECT  0 0 158.976 140.4 ;
  END
END wdir_bank
END LIBRARY
