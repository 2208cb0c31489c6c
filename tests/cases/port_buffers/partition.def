VERSION 5.8 ;
DESIGN hxu_port ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - input2 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_egress.read_data\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _100_ AO32x1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 3 ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - in_data[1] + NET in_data[1] + DIRECTION INPUT + USE SIGNAL ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - in_data[0] ( PIN in_data[0] ) ( input1 A ) + USE SIGNAL ;
    - in_data[1] ( PIN in_data[1] ) ( input2 A ) + USE SIGNAL ;
    - out_data[0] ( PIN out_data[0] ) ( output1 Y ) ( _100_ B1 ) + USE SIGNAL ;
END NETS
END DESIGN
