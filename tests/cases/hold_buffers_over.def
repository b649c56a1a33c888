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
END DESIGN
