# Bad clock tree for the skew check: the clock port feeds one buffer, whose
# net clocks reg_early directly and reg_late through six more buffers.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gateway_ldpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - root_buffer BUFx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - reg_early SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - delay_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - delay_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - delay_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - delay_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - delay_buffer_4 BUFx2_ASAP7_75t_L + PLACED ( 9720 1080 ) N ;
    - delay_buffer_5 BUFx2_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
    - reg_late SDFHx1_ASAP7_75t_L + PLACED ( 12960 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -50 ) ( 12 50 ) + FIXED ( 1000 50 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( root_buffer A ) + USE CLOCK ;
    - clock_0 ( root_buffer Y ) ( reg_early CLK ) ( delay_buffer_0 A ) + USE CLOCK ;
    - clock_1 ( delay_buffer_0 Y ) ( delay_buffer_1 A ) + USE CLOCK ;
    - clock_2 ( delay_buffer_1 Y ) ( delay_buffer_2 A ) + USE CLOCK ;
    - clock_3 ( delay_buffer_2 Y ) ( delay_buffer_3 A ) + USE CLOCK ;
    - clock_4 ( delay_buffer_3 Y ) ( delay_buffer_4 A ) + USE CLOCK ;
    - clock_5 ( delay_buffer_4 Y ) ( delay_buffer_5 A ) + USE CLOCK ;
    - clock_6 ( delay_buffer_5 Y ) ( reg_late CLK ) + USE CLOCK ;
END NETS
END DESIGN
