VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tl_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 9 ;
    - clkbuf_0_clk_core BUFx4_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - state_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - state_1 SDFHx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - logic_0 NAND2xp5_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - logic_1 AO22x1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2000 1350 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 3000 1350 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - rebuffer3 BUFx2_ASAP7_75t_R + PLACED ( 4000 1350 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK ;
    - clknet_0_clk_core ( clkbuf_0_clk_core Y ) ( state_0 CLK ) ( state_1 CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( logic_0 B ) ( logic_1 A1 ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( state_0 SE ) ( state_1 SE ) + USE SIGNAL ;
    - state_0_q ( state_0 QN ) ( hold1 A ) ( logic_1 B1 ) + USE SIGNAL ;
    - state_0_held ( hold1 Y ) ( state_1 SI ) + USE SIGNAL ;
    - state_1_q ( state_1 QN ) ( logic_0 A ) ( rebuffer3 A ) + USE SIGNAL ;
    - logic_0_y ( logic_0 Y ) ( hold2 A ) + USE SIGNAL ;
    - logic_0_held ( hold2 Y ) ( state_0 D ) + USE SIGNAL ;
    - data_out ( rebuffer3 Y ) ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
