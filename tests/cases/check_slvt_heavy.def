# Slice with three of four logic cells in SLVT

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- u_buffer0 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- u_buffer1 BUFx2_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
- u_inverter INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
- u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- u_fill FILLER_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
END COMPONENTS

END DESIGN
