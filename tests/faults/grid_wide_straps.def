# ----------------------------------------------------------------------------
# grid_wide_straps.def  Deliberately bad input: supply straps over M6 and M7
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bgc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1728 1080 ) ;
ROW ROW_0 asap7sc7p5t 216 270 FS DO 24 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 216 540 N DO 24 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 17 STEP 64 LAYER M6 ;
TRACKS X 16 DO 27 STEP 64 LAYER M7 ;
NETS 0 ;
END NETS
SPECIALNETS 1 ;
- VDD + USE POWER
  + ROUTED M7 800 + SHAPE STRIPE ( 400 0 ) ( 400 1080 )
    NEW M6 288 + SHAPE STRIPE ( 0 540 ) ( 1728 540 ) ;
END SPECIALNETS
END DESIGN
