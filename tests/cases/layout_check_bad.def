# Bad layout for scripts/check_layout.py: square outline, a macro in MX, an input
# pin on the east edge, no M7 bands, one flop left without scan and one chain.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gateway_ldpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 38650 FS DO 700 BY 1 STEP 54 0 ;
TRACKS X 16 DO 625 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
    - u_posterior_0.u_macro fakeregfile_64x64 + FIXED ( 5000 5000 ) FS ;
    - reg_a SDFHx1_ASAP7_75t_L + PLACED ( 20000 1080 ) FS ;
    - reg_b DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 1080 ) FS ;
    - reg_c SDFHx1_ASAP7_75t_L + PLACED ( 24000 1350 ) N ;
END COMPONENTS
PINS 4 ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -50 -12 ) ( 50 12 ) + FIXED ( 39950 20000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -50 ) ( 12 50 ) + FIXED ( 20000 50 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -50 ) ( 12 50 ) + FIXED ( 10000 50 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -50 ) ( 12 50 ) + FIXED ( 12000 50 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( reg_a SI ) + USE SIGNAL ;
    - chain_a ( reg_a QN ) ( reg_c SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( reg_c QN ) + USE SIGNAL ;
    - clk ( PIN clk ) ( reg_a CLK ) ( reg_b CLK ) ( reg_c CLK ) + USE SIGNAL ;
END NETS
END DESIGN
