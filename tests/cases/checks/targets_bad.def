# Bad layout for the Vt-mix, register-fanout and floorplan targets: one register
# drives 33 NAND inputs through a buffer, and the NANDs are SLVT (33 of 35 cells).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gateway_ldpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 35 ;
    - reg_q SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - fan_buffer BUFx2_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - sink_0 NAND2xp33_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
    - sink_1 NAND2xp33_ASAP7_75t_SL + PLACED ( 1350 1350 ) FS ;
    - sink_2 NAND2xp33_ASAP7_75t_SL + PLACED ( 1620 1350 ) FS ;
    - sink_3 NAND2xp33_ASAP7_75t_SL + PLACED ( 1890 1350 ) FS ;
    - sink_4 NAND2xp33_ASAP7_75t_SL + PLACED ( 2160 1350 ) FS ;
    - sink_5 NAND2xp33_ASAP7_75t_SL + PLACED ( 2430 1350 ) FS ;
    - sink_6 NAND2xp33_ASAP7_75t_SL + PLACED ( 2700 1350 ) FS ;
    - sink_7 NAND2xp33_ASAP7_75t_SL + PLACED ( 2970 1350 ) FS ;
    - sink_8 NAND2xp33_ASAP7_75t_SL + PLACED ( 3240 1350 ) FS ;
    - sink_9 NAND2xp33_ASAP7_75t_SL + PLACED ( 3510 1350 ) FS ;
    - sink_10 NAND2xp33_ASAP7_75t_SL + PLACED ( 3780 1350 ) FS ;
    - sink_11 NAND2xp33_ASAP7_75t_SL + PLACED ( 4050 1350 ) FS ;
    - sink_12 NAND2xp33_ASAP7_75t_SL + PLACED ( 4320 1350 ) FS ;
    - sink_13 NAND2xp33_ASAP7_75t_SL + PLACED ( 4590 1350 ) FS ;
    - sink_14 NAND2xp33_ASAP7_75t_SL + PLACED ( 4860 1350 ) FS ;
    - sink_15 NAND2xp33_ASAP7_75t_SL + PLACED ( 5130 1350 ) FS ;
    - sink_16 NAND2xp33_ASAP7_75t_SL + PLACED ( 5400 1350 ) FS ;
    - sink_17 NAND2xp33_ASAP7_75t_SL + PLACED ( 5670 1350 ) FS ;
    - sink_18 NAND2xp33_ASAP7_75t_SL + PLACED ( 5940 1350 ) FS ;
    - sink_19 NAND2xp33_ASAP7_75t_SL + PLACED ( 6210 1350 ) FS ;
    - sink_20 NAND2xp33_ASAP7_75t_SL + PLACED ( 6480 1350 ) FS ;
    - sink_21 NAND2xp33_ASAP7_75t_SL + PLACED ( 6750 1350 ) FS ;
    - sink_22 NAND2xp33_ASAP7_75t_SL + PLACED ( 7020 1350 ) FS ;
    - sink_23 NAND2xp33_ASAP7_75t_SL + PLACED ( 7290 1350 ) FS ;
    - sink_24 NAND2xp33_ASAP7_75t_SL + PLACED ( 7560 1350 ) FS ;
    - sink_25 NAND2xp33_ASAP7_75t_SL + PLACED ( 7830 1350 ) FS ;
    - sink_26 NAND2xp33_ASAP7_75t_SL + PLACED ( 8100 1350 ) FS ;
    - sink_27 NAND2xp33_ASAP7_75t_SL + PLACED ( 8370 1350 ) FS ;
    - sink_28 NAND2xp33_ASAP7_75t_SL + PLACED ( 8640 1350 ) FS ;
    - sink_29 NAND2xp33_ASAP7_75t_SL + PLACED ( 8910 1350 ) FS ;
    - sink_30 NAND2xp33_ASAP7_75t_SL + PLACED ( 9180 1350 ) FS ;
    - sink_31 NAND2xp33_ASAP7_75t_SL + PLACED ( 9450 1350 ) FS ;
    - sink_32 NAND2xp33_ASAP7_75t_SL + PLACED ( 9720 1350 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -50 ) ( 12 50 ) + FIXED ( 10000 50 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( reg_q CLK ) + USE SIGNAL ;
    - q ( reg_q QN ) ( fan_buffer A ) + USE SIGNAL ;
    - fan ( fan_buffer Y ) ( sink_0 A ) ( sink_1 A ) ( sink_2 A ) ( sink_3 A ) ( sink_4 A ) ( sink_5 A ) ( sink_6 A ) ( sink_7 A ) ( sink_8 A ) ( sink_9 A ) ( sink_10 A ) ( sink_11 A ) ( sink_12 A ) ( sink_13 A ) ( sink_14 A ) ( sink_15 A ) ( sink_16 A ) ( sink_17 A ) ( sink_18 A ) ( sink_19 A ) ( sink_20 A ) ( sink_21 A ) ( sink_22 A ) ( sink_23 A ) ( sink_24 A ) ( sink_25 A ) ( sink_26 A ) ( sink_27 A ) ( sink_28 A ) ( sink_29 A ) ( sink_30 A ) ( sink_31 A ) ( sink_32 A ) + USE SIGNAL ;
END NETS
END DESIGN
