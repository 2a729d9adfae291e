VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_floorplan_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
  - u_first SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
  - u_second SDFHx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
  - u_plain DFFHQNx1_ASAP7_75t_L ;
END COMPONENTS

PINS 6 ;
  - clk + NET clk + DIRECTION INPUT + USE CLOCK
    + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 1500 0 ) N ;
  - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 2004 0 ) N ;
  - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -12 0 ) ( 12 240 ) + PLACED ( 6000 10560 ) N ;
  - d + NET d + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 2508 0 ) N ;
  - win_samples[0] + NET win_samples[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 3516 0 ) N ;
  - win_samples[1] + NET win_samples[1] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 3012 0 ) N ;
END PINS

NETS 7 ;
  - clk ( PIN clk ) ( u_first CLK ) ( u_second CLK ) ( u_plain CLK ) + USE CLOCK ;
  - scan_in ( PIN scan_in ) ( u_first SI ) ;
  - d ( PIN d ) ( u_first D ) ( u_second D ) ( u_plain D ) ;
  - first_q ( u_first QN ) ;
  - scan_out ( PIN scan_out ) ( u_second QN ) ;
  - win_samples[0] ( PIN win_samples[0] ) ;
  - win_samples[1] ( PIN win_samples[1] ) ;
END NETS

END DESIGN
