VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hxu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 100000 ) ;
COMPONENTS 29 ;
    - u_port0 hxu_port + FIXED ( 10000 3000 ) N ;
    - u_port1 hxu_port + FIXED ( 120000 3000 ) N ;
    - strip_buffer0 BUFx2_ASAP7_75t_R + FIXED ( 11000 540 ) N ;
    - strip_buffer1 BUFx2_ASAP7_75t_R + FIXED ( 12000 810 ) FS ;
    - strip_buffer2 BUFx4f_ASAP7_75t_R + FIXED ( 13000 1080 ) N ;
    - fab_clock_root BUFx4f_ASAP7_75t_R + FIRM ( 150000 99000 ) N ;
    - u_fab_clock_mux/_02_ INVx1_ASAP7_75t_R + FIRM ( 149000 99000 ) N ;
    - u_fab_clock_mux/_03_ OA222x2_ASAP7_75t_R + FIRM ( 148000 99000 ) N ;
    - trunk_0_0 BUFx4f_ASAP7_75t_R + FIRM ( 100000 97000 ) N ;
    - u_gate_bank0/u_cell ICGx2_ASAP7_75t_R + FIRM ( 60000 96000 ) N ;
    - port0_fab_driver BUFx4f_ASAP7_75t_R + FIRM ( 40000 70000 ) N ;
    - clkbuf_leaf_0_bank0 BUFx4f_ASAP7_75t_R + PLACED ( 60000 80000 ) N ;
    - u_bank0/state_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 61000 80000 ) N ;
    - u_bank0/_10_ AND2x2_ASAP7_75t_R + PLACED ( 62000 65000 ) N ;
    - u_bank0/_12_ AND2x2_ASAP7_75t_R + PLACED ( 63000 65000 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 90000 63000 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 70000 63000 ) N ;
    - rebuffer2 BUFx2_ASAP7_75t_R + PLACED ( 80000 63000 ) N ;
    - rebuffer3 BUFx2_ASAP7_75t_R + PLACED ( 5000 63000 ) N ;
    - u_west_skid/_20_ AND2x2_ASAP7_75t_R + PLACED ( 2000 20000 ) N ;
    - scan_enable_1 BUFx2_ASAP7_75t_R + PLACED ( 140000 62000 ) N ;
    - scan_enable_2 BUFx2_ASAP7_75t_R + PLACED ( 70000 62000 ) N ;
    - _30_ AND2x2_ASAP7_75t_R + PLACED ( 64000 66000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 540 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 20000 540 ) N ;
    - DECAP_1 DECAPx1_ASAP7_75t_R + PLACED ( 21000 540 ) N ;
END COMPONENTS
PINS 8 ;
    - clk_fab + NET clk_fab + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 72 )
        + PLACED ( 150000 100000 ) S ;
    - clk_scan + NET clk_scan + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 72 )
        + PLACED ( 151000 100000 ) S ;
    - clk_core0 + NET clk_core0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 72 )
        + PLACED ( 13000 0 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 72 )
        + PLACED ( 115000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 72 )
        + PLACED ( 116000 0 ) N ;
    - core0_in_data\[0\] + NET core0_in_data\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 72 )
        + PLACED ( 11000 0 ) N ;
    - core0_out_data\[0\] + NET core0_out_data\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 72 )
        + PLACED ( 12000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 300000 * ) ;
END SPECIALNETS
NETS 25 ;
    - clk_fab ( PIN clk_fab ) ( fab_clock_root A ) + USE CLOCK ;
    - fab_clock_root ( fab_clock_root Y ) ( u_fab_clock_mux/_03_ A1 ) + USE CLOCK
      + ROUTED M2 ( 150000 99000 ) ( 148500 * ) ;
    - clk_scan ( PIN clk_scan ) ( u_fab_clock_mux/_03_ B1 ) + USE CLOCK ;
    - scan_mode ( PIN scan_mode ) ( u_fab_clock_mux/_02_ A ) ( u_fab_clock_mux/_03_ B2 )
      ( u_gate_bank0/u_cell SE ) + USE SIGNAL ;
    - u_fab_clock_mux/select_n ( u_fab_clock_mux/_02_ Y ) ( u_fab_clock_mux/_03_ A2 ) + USE SIGNAL ;
    - fab_root ( u_fab_clock_mux/_03_ Y ) ( trunk_0_0 A ) + USE CLOCK ;
    - trunk_0_0 ( trunk_0_0 Y ) ( u_gate_bank0/u_cell CLK ) ( port0_fab_driver A ) + USE CLOCK ;
    - port0_fab ( port0_fab_driver Y ) ( u_port0 clk_fab ) + USE CLOCK ;
    - bank0_clock ( u_gate_bank0/u_cell GCLK ) ( clkbuf_leaf_0_bank0 A ) + USE CLOCK ;
    - clknet_leaf_0 ( clkbuf_leaf_0_bank0 Y ) ( u_bank0/state_q\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - clk_core0 ( PIN clk_core0 ) ( strip_buffer2 A ) + USE CLOCK ;
    - strip_wire2 ( strip_buffer2 Y ) ( u_port0 clk_core ) + USE CLOCK ;
    - core0_in_data\[0\] ( PIN core0_in_data\[0\] ) ( strip_buffer0 A ) + USE SIGNAL ;
    - strip_wire0 ( strip_buffer0 Y ) ( u_port0 in_data\[0\] ) + USE SIGNAL ;
    - port0_out_data\[0\] ( u_port0 out_data\[0\] ) ( strip_buffer1 A ) + USE SIGNAL ;
    - core0_out_data\[0\] ( PIN core0_out_data\[0\] ) ( strip_buffer1 Y ) + USE SIGNAL
      + ROUTED M3 ( 12000 0 ) ( * 810 ) ;
    - port1_to_west_data\[0\] ( u_port1 to_west_data\[0\] ) ( rebuffer1 A ) + USE SIGNAL ;
    - rebuffer1_net ( rebuffer1 Y ) ( hold1 A ) + USE SIGNAL ;
    - hold1_net ( hold1 Y ) ( u_bank0/_10_ A ) + USE SIGNAL ;
    - u_bank0/grant_west ( u_bank0/_12_ Y ) ( rebuffer2 A ) + USE SIGNAL ;
    - port1_to_west_ready ( rebuffer2 Y ) ( u_port1 to_west_ready ) + USE SIGNAL ;
    - port0_to_west_data\[0\] ( u_port0 to_west_data\[0\] ) ( rebuffer3 A ) + USE SIGNAL ;
    - rebuffer3_net ( rebuffer3 Y ) ( u_west_skid/_20_ A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_enable_1 A ) + USE SIGNAL ;
    - scan_enable_1_net ( scan_enable_1 Y ) ( scan_enable_2 A ) ( u_port0 scan_en ) + USE SIGNAL ;
    - scan_enable_2_net ( scan_enable_2 Y ) ( u_bank0/state_q\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
    - u_bank0/state_n ( _30_ Y ) ( u_bank0/state_q\[0\]$_DFF_P_ D ) ( u_bank0/_10_ B ) ( u_bank0/_12_ A ) + USE SIGNAL ;
    - u_bank0/state ( u_bank0/state_q\[0\]$_DFF_P_ QN ) ( _30_ A ) ( _30_ B ) ( u_bank0/_12_ B )
      ( u_west_skid/_20_ B ) ( u_gate_bank0/u_cell ENA ) + USE SIGNAL ;
END NETS
END DESIGN
