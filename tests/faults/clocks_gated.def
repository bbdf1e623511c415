# ----------------------------------------------------------------------------
# clocks_gated.def  Deliberately bad input: a gated flip-flop behind six buffers
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bgc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 540 270 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 810 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1080 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1350 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1620 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 1890 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2160 N DO 180 BY 1 STEP 54 0 ;
TRACKS X 9 DO 300 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 75 STEP 36 LAYER M1 ;
TRACKS X 9 DO 300 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 10 STEP 270 LAYER M2 ;
TRACKS X 9 DO 300 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 75 STEP 36 LAYER M3 ;
TRACKS X 9 DO 300 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 56 STEP 48 LAYER M4 ;
TRACKS X 12 DO 225 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 56 STEP 48 LAYER M5 ;
TRACKS X 12 DO 225 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 42 STEP 64 LAYER M6 ;
TRACKS X 16 DO 168 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 42 STEP 64 LAYER M7 ;
COMPONENTS 9 ;
- u_first DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
- u_second DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 270 ) FS ;
- u_gate ICGx1_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
- u_clock_0 BUFx2_ASAP7_75t_R + PLACED ( 2880 540 ) N ;
- u_clock_1 BUFx2_ASAP7_75t_R + PLACED ( 3780 540 ) N ;
- u_clock_2 BUFx2_ASAP7_75t_R + PLACED ( 4680 540 ) N ;
- u_clock_3 BUFx2_ASAP7_75t_R + PLACED ( 5580 540 ) N ;
- u_clock_4 BUFx2_ASAP7_75t_R + PLACED ( 6480 540 ) N ;
- u_clock_5 BUFx2_ASAP7_75t_R + PLACED ( 7380 540 ) N ;
END COMPONENTS
PINS 5 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -120 ) ( 12 120 ) + PLACED ( 0 1350 ) N ;
- d + NET d + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -120 ) ( 12 120 ) + PLACED ( 0 600 ) N ;
- enable + NET enable + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -120 ) ( 12 120 ) + PLACED ( 0 1800 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -120 ) ( 12 120 ) + PLACED ( 0 2100 ) N ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -120 ) ( 12 120 ) + PLACED ( 10800 600 ) N ;
END PINS
NETS 13 ;
- clk_core ( PIN clk_core ) ( u_first CLK ) ( u_gate CLK ) ;
- enable ( PIN enable ) ( u_gate ENA ) ;
- scan_en ( PIN scan_en ) ( u_gate SE ) ;
- gated ( u_gate GCLK ) ( u_clock_0 A ) ;
- clock_0 ( u_clock_0 Y ) ( u_clock_1 A ) ;
- clock_1 ( u_clock_1 Y ) ( u_clock_2 A ) ;
- clock_2 ( u_clock_2 Y ) ( u_clock_3 A ) ;
- clock_3 ( u_clock_3 Y ) ( u_clock_4 A ) ;
- clock_4 ( u_clock_4 Y ) ( u_clock_5 A ) ;
- clock_5 ( u_clock_5 Y ) ( u_second CLK ) ;
- d ( PIN d ) ( u_first D ) ;
- middle ( u_first QN ) ( u_second D ) ;
- q ( PIN q ) ( u_second QN ) ;
END NETS
END DESIGN
