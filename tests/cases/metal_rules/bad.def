VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
PINS 2 ;
- clk_wide + NET clk_wide + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M7 ( -32 0 ) ( 32 600 ) + FIXED ( 1016 0 ) N ;
- clk_thin + NET clk_thin + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M7 ( -16 0 ) ( 16 600 ) + FIXED ( 3016 0 ) N ;
END PINS
COMPONENTS 1 ;
- kit_flop SDFHx1_ASAP7_75t_R + PLACED ( 16000 16000 ) N ;
END COMPONENTS
SPECIALNETS 17 ;
- m2_tip_to_side
  + RECT M2 ( 0 10000 ) ( 2020 10018 )
  + RECT M2 ( 2040 9900 ) ( 2100 10100 ) + USE SIGNAL ;
- m2_tip_to_side_kept
  + RECT M2 ( 0 12000 ) ( 2020 12018 )
  + RECT M2 ( 2046 11900 ) ( 2100 12100 ) + USE SIGNAL ;
- m2_long_sides_kept
  + RECT M2 ( 0 13000 ) ( 2000 13018 )
  + RECT M2 ( 0 13036 ) ( 2000 13054 ) + USE SIGNAL ;
- m3_mid_mid
  + RECT M3 ( 5000 5000 ) ( 5030 5030 )
  + RECT M3 ( 5056 5000 ) ( 5086 5030 ) + USE SIGNAL ;
- m2_tip_to_tip
  + RECT M2 ( 6000 6000 ) ( 6040 6018 )
  + RECT M2 ( 6068 6000 ) ( 6108 6018 ) + USE SIGNAL ;
- m2_corner
  + RECT M2 ( 7000 7000 ) ( 7050 7050 )
  + RECT M2 ( 7060 7060 ) ( 7110 7110 ) + USE SIGNAL ;
- m8_tip_to_side
  + RECT M8 ( 8000 14000 ) ( 10000 16000 )
  + RECT M8 ( 10042 14500 ) ( 11000 14560 ) + USE SIGNAL ;
- m6_double
  + RECT M6 ( 12000 1000 ) ( 14000 1064 ) + USE SIGNAL ;
- m4_double
  + RECT M4 ( 12000 2000 ) ( 14000 2048 ) + USE SIGNAL ;
- m5_triple_kept
  + RECT M5 ( 12000 3000 ) ( 12072 5000 ) + USE SIGNAL ;
- m2_abutting_kept_a
  + RECT M2 ( 9000 9000 ) ( 9100 9018 ) + USE SIGNAL ;
- m2_abutting_kept_b
  + RECT M2 ( 9100 9000 ) ( 9200 9018 ) + USE SIGNAL ;
- m7_wide_kept
  + RECT M7 ( 15000 3000 ) ( 15544 9000 ) + USE SIGNAL ;
- m2_pads_on_kit_pin_kept
  + RECT M2 ( 16300 16108 ) ( 16328 16126 )
  + RECT M2 ( 16336 16108 ) ( 16364 16126 ) + USE SIGNAL ;
- m2_tip_to_kit_pin
  + RECT M2 ( 16456 16108 ) ( 17000 16126 ) + USE SIGNAL ;
- m2_tip_to_kit_pin_kept
  + RECT M2 ( 15000 16108 ) ( 16253 16126 ) + USE SIGNAL ;
END SPECIALNETS
END DESIGN
