VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5000 ) ;
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -2000 ) ( 272 2000 )
        + FIXED ( 10000 2500 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 4958 ) S ;
    - core0_in_data[0] + NET core0_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 1000 19 ) N ;
    - core0_in_data[1] + NET core0_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1500 42 ) N ;
    - core0_in_tag[0] + NET core0_in_tag[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 2000 19 ) N ;
    - core0_in_valid + NET core0_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 2500 19 ) N ;
    - core1_in_data[0] + NET core1_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 11000 19 ) N ;
    - core1_in_data[1] + NET core1_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 11500 42 ) N ;
    - core1_in_tag[0] + NET core1_in_tag[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 12000 19 ) N ;
    - core1_in_valid + NET core1_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 12500 19 ) N ;
END PINS
END DESIGN
