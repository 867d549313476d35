# Bad abstract for the M7 bands: the outline of gateway_ldpc, one obstruction
# and one pin shape on M7 between the bands, and one of each inside the band
# at x = 18.416 to 20.464 um.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO gateway_ldpc
  FOREIGN gateway_ldpc 0 0 ;
  CLASS BLOCK ;
  SIZE 263.52 BY 131.76 ;
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.8 0.1 64.824 ;
      LAYER M7 ;
        RECT  3.056 64.8 3.088 64.9 ;
    END
  END in_valid
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  19.44 130.0 19.472 131.76 ;
    END
  END out_valid
  OBS
    LAYER M6 ;
     RECT  18.0 40.0 21.0 40.5 ;
    LAYER M7 ;
     RECT  9.2 10.0 9.232 30.0 ;
     RECT  18.8 40.0 18.832 60.0 ;
  END
END gateway_ldpc

END LIBRARY
