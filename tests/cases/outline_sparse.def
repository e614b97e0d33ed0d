# Core of 8.1 x 5.4 um with ten flops in it, far below the planned utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ampdu_aggregator ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9180 6480 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 FS DO 150 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 540 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 3780 540 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 540 ) N ;
    - flop_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 7020 540 ) N ;
    - flop_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
    - flop_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - flop_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 3780 1080 ) N ;
    - flop_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - flop_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 7020 1080 ) N ;
END COMPONENTS
END DESIGN
