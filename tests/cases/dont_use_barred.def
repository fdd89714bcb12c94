VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zomba_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - u_path_mac.sum_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 2160 ) N ;
    - u_path_mac.sum_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - u_path_mac.sum_q\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - load_slew12 HB1xp67_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - _00001_ NAND2x1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - _00002_ BUFx2_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
