# Twenty cells, twelve of them SLVT, on a 70 um2 core, so the SLVT share and the utilization are both out of limits.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10260 ) ;
ROW row_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 1080 1620 N DO 160 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 1080 1890 FS DO 160 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 1080 2160 N DO 160 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 1080 2430 FS DO 160 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 1080 2700 N DO 160 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 1080 2970 FS DO 160 BY 1 STEP 54 0 ;
ROW row_8 asap7sc7p5t 1080 3240 N DO 160 BY 1 STEP 54 0 ;
ROW row_9 asap7sc7p5t 1080 3510 FS DO 160 BY 1 STEP 54 0 ;
ROW row_10 asap7sc7p5t 1080 3780 N DO 160 BY 1 STEP 54 0 ;
ROW row_11 asap7sc7p5t 1080 4050 FS DO 160 BY 1 STEP 54 0 ;
ROW row_12 asap7sc7p5t 1080 4320 N DO 160 BY 1 STEP 54 0 ;
ROW row_13 asap7sc7p5t 1080 4590 FS DO 160 BY 1 STEP 54 0 ;
ROW row_14 asap7sc7p5t 1080 4860 N DO 160 BY 1 STEP 54 0 ;
ROW row_15 asap7sc7p5t 1080 5130 FS DO 160 BY 1 STEP 54 0 ;
ROW row_16 asap7sc7p5t 1080 5400 N DO 160 BY 1 STEP 54 0 ;
ROW row_17 asap7sc7p5t 1080 5670 FS DO 160 BY 1 STEP 54 0 ;
ROW row_18 asap7sc7p5t 1080 5940 N DO 160 BY 1 STEP 54 0 ;
ROW row_19 asap7sc7p5t 1080 6210 FS DO 160 BY 1 STEP 54 0 ;
ROW row_20 asap7sc7p5t 1080 6480 N DO 160 BY 1 STEP 54 0 ;
ROW row_21 asap7sc7p5t 1080 6750 FS DO 160 BY 1 STEP 54 0 ;
ROW row_22 asap7sc7p5t 1080 7020 N DO 160 BY 1 STEP 54 0 ;
ROW row_23 asap7sc7p5t 1080 7290 FS DO 160 BY 1 STEP 54 0 ;
ROW row_24 asap7sc7p5t 1080 7560 N DO 160 BY 1 STEP 54 0 ;
ROW row_25 asap7sc7p5t 1080 7830 FS DO 160 BY 1 STEP 54 0 ;
ROW row_26 asap7sc7p5t 1080 8100 N DO 160 BY 1 STEP 54 0 ;
ROW row_27 asap7sc7p5t 1080 8370 FS DO 160 BY 1 STEP 54 0 ;
ROW row_28 asap7sc7p5t 1080 8640 N DO 160 BY 1 STEP 54 0 ;
ROW row_29 asap7sc7p5t 1080 8910 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
- cell_0 AND2x2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- cell_1 AND2x2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- cell_2 AND2x2_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
- cell_3 AND2x2_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
- cell_4 AND2x2_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
- cell_5 AND2x2_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
- cell_6 NAND2x1_ASAP7_75t_SL + PLACED ( 7560 1080 ) N ;
- cell_7 NAND2x1_ASAP7_75t_SL + PLACED ( 8640 1080 ) N ;
- cell_8 NAND2x1_ASAP7_75t_SL + PLACED ( 1080 1620 ) N ;
- cell_9 NAND2x1_ASAP7_75t_SL + PLACED ( 2160 1620 ) N ;
- cell_10 NAND2x1_ASAP7_75t_SL + PLACED ( 3240 1620 ) N ;
- cell_11 NAND2x1_ASAP7_75t_SL + PLACED ( 4320 1620 ) N ;
- cell_12 INVx1_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
- cell_13 INVx1_ASAP7_75t_R + PLACED ( 6480 1620 ) N ;
- cell_14 INVx1_ASAP7_75t_R + PLACED ( 7560 1620 ) N ;
- cell_15 INVx1_ASAP7_75t_R + PLACED ( 8640 1620 ) N ;
- cell_16 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
- cell_17 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
- cell_18 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
- cell_19 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
END COMPONENTS
END DESIGN
