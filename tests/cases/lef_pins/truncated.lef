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
  PIN ack_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 96.96 0.07 96.992 ;
    END
  END ack_data[0]
  PIN ack_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 95.488 0.07
