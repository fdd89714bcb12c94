VERSION 5.8 ;
DESIGN zomba_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 65556 113040 ) ;
COMPONENTS 42 ;
    - reg_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - reg_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - reg_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - reg_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - reg_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - reg_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - reg_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - reg_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - reg_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 9720 1080 ) N ;
    - reg_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
    - reg_10 DFFHQNx1_ASAP7_75t_L + PLACED ( 11880 1080 ) N ;
    - reg_11 DFFHQNx1_ASAP7_75t_L + PLACED ( 12960 1080 ) N ;
    - reg_12 DFFHQNx1_ASAP7_75t_L + PLACED ( 14040 1080 ) N ;
    - reg_13 DFFHQNx1_ASAP7_75t_L + PLACED ( 15120 1080 ) N ;
    - reg_14 DFFHQNx1_ASAP7_75t_L + PLACED ( 16200 1080 ) N ;
    - reg_15 DFFHQNx1_ASAP7_75t_L + PLACED ( 17280 1080 ) N ;
    - reg_16 DFFHQNx1_ASAP7_75t_L + PLACED ( 18360 1080 ) N ;
    - reg_17 DFFHQNx1_ASAP7_75t_L + PLACED ( 19440 1080 ) N ;
    - reg_18 DFFHQNx1_ASAP7_75t_L + PLACED ( 20520 1080 ) N ;
    - reg_19 DFFHQNx1_ASAP7_75t_L + PLACED ( 21600 1080 ) N ;
    - reg_20 DFFHQNx1_ASAP7_75t_L + PLACED ( 22680 1080 ) N ;
    - reg_21 DFFHQNx1_ASAP7_75t_L + PLACED ( 23760 1080 ) N ;
    - reg_22 DFFHQNx1_ASAP7_75t_L + PLACED ( 24840 1080 ) N ;
    - reg_23 DFFHQNx1_ASAP7_75t_L + PLACED ( 25920 1080 ) N ;
    - reg_24 DFFHQNx1_ASAP7_75t_L + PLACED ( 27000 1080 ) N ;
    - reg_25 DFFHQNx1_ASAP7_75t_L + PLACED ( 28080 1080 ) N ;
    - reg_26 DFFHQNx1_ASAP7_75t_L + PLACED ( 29160 1080 ) N ;
    - reg_27 DFFHQNx1_ASAP7_75t_L + PLACED ( 30240 1080 ) N ;
    - reg_28 DFFHQNx1_ASAP7_75t_L + PLACED ( 31320 1080 ) N ;
    - reg_29 DFFHQNx1_ASAP7_75t_L + PLACED ( 32400 1080 ) N ;
    - reg_30 DFFHQNx1_ASAP7_75t_L + PLACED ( 33480 1080 ) N ;
    - reg_31 DFFHQNx1_ASAP7_75t_L + PLACED ( 34560 1080 ) N ;
    - reg_32 DFFHQNx1_ASAP7_75t_L + PLACED ( 35640 1080 ) N ;
    - reg_33 DFFHQNx1_ASAP7_75t_L + PLACED ( 36720 1080 ) N ;
    - reg_34 DFFHQNx1_ASAP7_75t_L + PLACED ( 37800 1080 ) N ;
    - reg_35 DFFHQNx1_ASAP7_75t_L + PLACED ( 38880 1080 ) N ;
    - reg_36 DFFHQNx1_ASAP7_75t_L + PLACED ( 39960 1080 ) N ;
    - reg_37 DFFHQNx1_ASAP7_75t_L + PLACED ( 41040 1080 ) N ;
    - reg_38 DFFHQNx1_ASAP7_75t_L + PLACED ( 42120 1080 ) N ;
    - reg_39 DFFHQNx1_ASAP7_75t_L + PLACED ( 43200 1080 ) N ;
    - spare_g00_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 50000 50000 ) N ;
    - spare_g00_inv1 INVx1_ASAP7_75t_L + PLACED ( 51000 50000 ) N ;
END COMPONENTS
NETS 1 ;
    - clk ( spare_g00_dff_0 CLK ) ( reg_0 CLK ) + USE CLOCK ;
END NETS
END DESIGN
