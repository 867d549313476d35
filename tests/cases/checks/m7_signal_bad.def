# Bad layout for the M7 reservation: three bands keep a third of the M7 tracks,
# and one signal wire runs on M7 inside the first band.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gateway_ldpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 18432 10000 ) ;
TRACKS X 32 DO 288 STEP 64 LAYER M7 ;
COMPONENTS 2 ;
    - driver BUFx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - load BUFx2_ASAP7_75t_L + PLACED ( 1080 8640 ) N ;
END COMPONENTS
BLOCKAGES 3 ;
    - LAYER M7 RECT ( 16 0 ) ( 2064 10000 ) ;
    - LAYER M7 RECT ( 6160 0 ) ( 8208 10000 ) ;
    - LAYER M7 RECT ( 12304 0 ) ( 14352 10000 ) ;
END BLOCKAGES
NETS 1 ;
    - band_crossing ( driver Y ) ( load A )
      + ROUTED M7 ( 1000 1200 ) ( * 8700 ) ;
END NETS
END DESIGN
