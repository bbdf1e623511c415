# ----------------------------------------------------------------------------
# util_overfull.def  Deliberately bad input: cells fill 83% of the core
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bgc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1728 1080 ) ;
ROW ROW_0 asap7sc7p5t 216 270 FS DO 24 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 216 540 N DO 24 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- u_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 216 270 ) FS ;
- u_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 486 270 ) FS ;
- u_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 756 270 ) FS ;
- u_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 1026 270 ) FS ;
- u_buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 216 540 ) N ;
- u_buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 486 540 ) N ;
- u_buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 756 540 ) N ;
- u_buffer_7 BUFx2_ASAP7_75t_R + PLACED ( 1026 540 ) N ;
END COMPONENTS
END DESIGN
