VERSION 5.8 ;
DESIGN hxu_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - u_port0 hxu_port + PLACED ( 0 0 ) N ;
    - port_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 100 100 ) N ;
    - _001_ AND2x2_ASAP7_75t_R + PLACED ( 200 100 ) N ;
END COMPONENTS
PINS 4 ;
    - core0_in_data[0] + NET core0_in_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - core0_in_data[1] + NET core0_in_data[1] + DIRECTION INPUT + USE SIGNAL ;
    - core0_out_data[0] + NET core0_out_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - west_in_valid + NET west_in_valid + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - core0_in_data[0] ( PIN core0_in_data[0] ) ( u_port0 in_data[0] ) + USE SIGNAL
      + ROUTED M3 ( 10 0 ) ( * 500 ) ;
    - core0_in_data[1] ( PIN core0_in_data[1] )
      ( u_port0 in_data[1] ) + USE SIGNAL ;
    - core0_out_data[0] ( PIN core0_out_data[0] ) ( u_port0 out_data[0] ) + USE SIGNAL ;
    - west_in_valid ( PIN west_in_valid ) ( port_buffer1 A ) + USE SIGNAL ;
END NETS
END DESIGN
