VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skewed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 15000 0 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 12960 ) N ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30000 10800 ) N ;
END PINS
COMPONENTS 12 ;
    - clkbuf_root BUFx4_ASAP7_75t_L + PLACED ( 10000 10800 ) N ;
    - r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 10800 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 10800 ) N ;
    - r2 DFFHQNx1_ASAP7_75t_R + PLACED ( 16000 10800 ) N ;
    - r3 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 10800 ) N ;
    - delay0 BUFx2_ASAP7_75t_R + PLACED ( 2000 12960 ) N ;
    - delay1 BUFx2_ASAP7_75t_R + PLACED ( 3000 12960 ) N ;
    - delay2 BUFx2_ASAP7_75t_R + PLACED ( 4000 12960 ) N ;
    - delay3 BUFx2_ASAP7_75t_R + PLACED ( 5000 12960 ) N ;
    - delay4 BUFx2_ASAP7_75t_R + PLACED ( 6000 12960 ) N ;
    - delay5 BUFx2_ASAP7_75t_R + PLACED ( 7000 12960 ) N ;
    - r_in DFFHQNx1_ASAP7_75t_R + PLACED ( 9000 12960 ) N ;
END COMPONENTS
NETS 14 ;
    - clk ( PIN clk ) ( clkbuf_root A ) + USE CLOCK ;
    - clk_leaf ( clkbuf_root Y ) ( r0 CLK ) ( r1 CLK ) ( r2 CLK ) ( r3 CLK ) ( delay0 A ) + USE CLOCK ;
    - clk_delay0 ( delay0 Y ) ( delay1 A ) + USE CLOCK ;
    - clk_delay1 ( delay1 Y ) ( delay2 A ) + USE CLOCK ;
    - clk_delay2 ( delay2 Y ) ( delay3 A ) + USE CLOCK ;
    - clk_delay3 ( delay3 Y ) ( delay4 A ) + USE CLOCK ;
    - clk_delay4 ( delay4 Y ) ( delay5 A ) + USE CLOCK ;
    - clk_late ( delay5 Y ) ( r_in CLK ) + USE CLOCK ;
    - d_in ( PIN d_in ) ( r_in D ) ;
    - n0 ( r_in QN ) ( r0 D ) ;
    - n1 ( r0 QN ) ( r1 D ) ;
    - n2 ( r1 QN ) ( r2 D ) ;
    - n3 ( r2 QN ) ( r3 D ) ;
    - q_out ( r3 QN ) ( PIN q_out ) ;
END NETS
END DESIGN
