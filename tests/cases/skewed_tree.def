# Core clock straight into one flop and through ten buffers into another, register clock into a third
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ampdu_aggregator ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 3000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - near DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - far DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 540 ) N ;
    - register DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - delay_0 BUFx2_ASAP7_75t_L + PLACED ( 1620 810 ) FS ;
    - delay_1 BUFx2_ASAP7_75t_L + PLACED ( 2484 810 ) FS ;
    - delay_2 BUFx2_ASAP7_75t_L + PLACED ( 3348 810 ) FS ;
    - delay_3 BUFx2_ASAP7_75t_L + PLACED ( 4212 810 ) FS ;
    - delay_4 BUFx2_ASAP7_75t_L + PLACED ( 5076 810 ) FS ;
    - delay_5 BUFx2_ASAP7_75t_L + PLACED ( 5940 810 ) FS ;
    - delay_6 BUFx2_ASAP7_75t_L + PLACED ( 6804 810 ) FS ;
    - delay_7 BUFx2_ASAP7_75t_L + PLACED ( 7668 810 ) FS ;
    - delay_8 BUFx2_ASAP7_75t_L + PLACED ( 8532 810 ) FS ;
    - delay_9 BUFx2_ASAP7_75t_L + PLACED ( 9396 810 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 540 3000 ) S ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 1080 3000 ) S ;
END PINS
NETS 12 ;
    - clk_core ( PIN clk_core ) ( near CLK ) ( delay_0 A ) ;
    - clk_reg ( PIN clk_reg ) ( register CLK ) ;
    - delayed_0 ( delay_0 Y ) ( delay_1 A ) ;
    - delayed_1 ( delay_1 Y ) ( delay_2 A ) ;
    - delayed_2 ( delay_2 Y ) ( delay_3 A ) ;
    - delayed_3 ( delay_3 Y ) ( delay_4 A ) ;
    - delayed_4 ( delay_4 Y ) ( delay_5 A ) ;
    - delayed_5 ( delay_5 Y ) ( delay_6 A ) ;
    - delayed_6 ( delay_6 Y ) ( delay_7 A ) ;
    - delayed_7 ( delay_7 Y ) ( delay_8 A ) ;
    - delayed_8 ( delay_8 Y ) ( delay_9 A ) ;
    - delayed_9 ( delay_9 Y ) ( far CLK ) ;
END NETS
END DESIGN
