VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zomba_fe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 633016 241020 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 11682 BY 1 STEP 54 0 ;
ROW ROW_893 asap7sc7p5t 1080 239940 N DO 11682 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_lane_0 zomba_lane + FIXED ( 13932 31050 ) N ;
    - u_lane_1 zomba_lane + FIXED ( 91488 31050 ) N ;
    - u_lane_2 zomba_lane + FIXED ( 169044 31050 ) N ;
    - u_lane_3 zomba_lane + FIXED ( 246650 31050 ) N ;
    - u_lane_4 zomba_lane + FIXED ( 324206 31050 ) N ;
    - u_lane_5 zomba_lane + FIXED ( 401762 31050 ) N ;
    - u_lane_6 zomba_lane + FIXED ( 479318 31050 ) N ;
    - u_lane_7 zomba_lane + FIXED ( 556874 31050 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
