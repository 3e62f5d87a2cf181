VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xgtc_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 14 ;
    - root BUFx4_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - late_0 BUFx2_ASAP7_75t_R + PLACED ( 11000 10000 ) N ;
    - late_1 BUFx2_ASAP7_75t_R + PLACED ( 12000 10000 ) N ;
    - late_2 BUFx2_ASAP7_75t_R + PLACED ( 13000 10000 ) N ;
    - late_3 BUFx2_ASAP7_75t_R + PLACED ( 14000 10000 ) N ;
    - late_4 BUFx2_ASAP7_75t_R + PLACED ( 15000 10000 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 12000 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 12000 ) N ;
    - flop_late DFFHQNx1_ASAP7_75t_R + PLACED ( 16000 10000 ) N ;
    - gate ICGx1_ASAP7_75t_R + PLACED ( 10000 14000 ) N ;
    - flop_gated DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 14000 ) N ;
    - memory fakeram7_128x64 + PLACED ( 20000 2000 ) N ;
    - ring_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 30000 ) N ;
    - ring_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 30000 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( root A ) ;
    - clock_tree ( root Y ) ( flop_0 CLK ) ( flop_1 CLK ) ( gate CLK ) ( memory clk ) ( late_0 A ) ;
    - late_net_0 ( late_0 Y ) ( late_1 A ) ;
    - late_net_1 ( late_1 Y ) ( late_2 A ) ;
    - late_net_2 ( late_2 Y ) ( late_3 A ) ;
    - late_net_3 ( late_3 Y ) ( late_4 A ) ;
    - late_net_4 ( late_4 Y ) ( flop_late CLK ) ;
    - gated_clock ( gate GCLK ) ( flop_gated CLK ) ;
    - ring_clk ( PIN ring_clk ) ( ring_0 CLK ) ( ring_1 CLK ) ;
END NETS
END DESIGN
