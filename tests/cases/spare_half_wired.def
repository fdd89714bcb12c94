VERSION 5.8 ;
DESIGN zomba_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 65556 113040 ) ;
COMPONENTS 140 ;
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
    - reg_40 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - reg_41 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1350 ) N ;
    - reg_42 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1350 ) N ;
    - reg_43 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1350 ) N ;
    - reg_44 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1350 ) N ;
    - reg_45 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 1350 ) N ;
    - reg_46 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 1350 ) N ;
    - reg_47 DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 1350 ) N ;
    - reg_48 DFFHQNx1_ASAP7_75t_L + PLACED ( 9720 1350 ) N ;
    - reg_49 DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 1350 ) N ;
    - reg_50 DFFHQNx1_ASAP7_75t_L + PLACED ( 11880 1350 ) N ;
    - reg_51 DFFHQNx1_ASAP7_75t_L + PLACED ( 12960 1350 ) N ;
    - reg_52 DFFHQNx1_ASAP7_75t_L + PLACED ( 14040 1350 ) N ;
    - reg_53 DFFHQNx1_ASAP7_75t_L + PLACED ( 15120 1350 ) N ;
    - reg_54 DFFHQNx1_ASAP7_75t_L + PLACED ( 16200 1350 ) N ;
    - reg_55 DFFHQNx1_ASAP7_75t_L + PLACED ( 17280 1350 ) N ;
    - reg_56 DFFHQNx1_ASAP7_75t_L + PLACED ( 18360 1350 ) N ;
    - reg_57 DFFHQNx1_ASAP7_75t_L + PLACED ( 19440 1350 ) N ;
    - reg_58 DFFHQNx1_ASAP7_75t_L + PLACED ( 20520 1350 ) N ;
    - reg_59 DFFHQNx1_ASAP7_75t_L + PLACED ( 21600 1350 ) N ;
    - reg_60 DFFHQNx1_ASAP7_75t_L + PLACED ( 22680 1350 ) N ;
    - reg_61 DFFHQNx1_ASAP7_75t_L + PLACED ( 23760 1350 ) N ;
    - reg_62 DFFHQNx1_ASAP7_75t_L + PLACED ( 24840 1350 ) N ;
    - reg_63 DFFHQNx1_ASAP7_75t_L + PLACED ( 25920 1350 ) N ;
    - reg_64 DFFHQNx1_ASAP7_75t_L + PLACED ( 27000 1350 ) N ;
    - reg_65 DFFHQNx1_ASAP7_75t_L + PLACED ( 28080 1350 ) N ;
    - reg_66 DFFHQNx1_ASAP7_75t_L + PLACED ( 29160 1350 ) N ;
    - reg_67 DFFHQNx1_ASAP7_75t_L + PLACED ( 30240 1350 ) N ;
    - reg_68 DFFHQNx1_ASAP7_75t_L + PLACED ( 31320 1350 ) N ;
    - reg_69 DFFHQNx1_ASAP7_75t_L + PLACED ( 32400 1350 ) N ;
    - reg_70 DFFHQNx1_ASAP7_75t_L + PLACED ( 33480 1350 ) N ;
    - reg_71 DFFHQNx1_ASAP7_75t_L + PLACED ( 34560 1350 ) N ;
    - reg_72 DFFHQNx1_ASAP7_75t_L + PLACED ( 35640 1350 ) N ;
    - reg_73 DFFHQNx1_ASAP7_75t_L + PLACED ( 36720 1350 ) N ;
    - reg_74 DFFHQNx1_ASAP7_75t_L + PLACED ( 37800 1350 ) N ;
    - reg_75 DFFHQNx1_ASAP7_75t_L + PLACED ( 38880 1350 ) N ;
    - reg_76 DFFHQNx1_ASAP7_75t_L + PLACED ( 39960 1350 ) N ;
    - reg_77 DFFHQNx1_ASAP7_75t_L + PLACED ( 41040 1350 ) N ;
    - reg_78 DFFHQNx1_ASAP7_75t_L + PLACED ( 42120 1350 ) N ;
    - reg_79 DFFHQNx1_ASAP7_75t_L + PLACED ( 43200 1350 ) N ;
    - reg_80 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - reg_81 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1620 ) N ;
    - reg_82 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1620 ) N ;
    - reg_83 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1620 ) N ;
    - reg_84 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1620 ) N ;
    - reg_85 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 1620 ) N ;
    - reg_86 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 1620 ) N ;
    - reg_87 DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 1620 ) N ;
    - reg_88 DFFHQNx1_ASAP7_75t_L + PLACED ( 9720 1620 ) N ;
    - reg_89 DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 1620 ) N ;
    - reg_90 DFFHQNx1_ASAP7_75t_L + PLACED ( 11880 1620 ) N ;
    - reg_91 DFFHQNx1_ASAP7_75t_L + PLACED ( 12960 1620 ) N ;
    - reg_92 DFFHQNx1_ASAP7_75t_L + PLACED ( 14040 1620 ) N ;
    - reg_93 DFFHQNx1_ASAP7_75t_L + PLACED ( 15120 1620 ) N ;
    - reg_94 DFFHQNx1_ASAP7_75t_L + PLACED ( 16200 1620 ) N ;
    - reg_95 DFFHQNx1_ASAP7_75t_L + PLACED ( 17280 1620 ) N ;
    - reg_96 DFFHQNx1_ASAP7_75t_L + PLACED ( 18360 1620 ) N ;
    - reg_97 DFFHQNx1_ASAP7_75t_L + PLACED ( 19440 1620 ) N ;
    - reg_98 DFFHQNx1_ASAP7_75t_L + PLACED ( 20520 1620 ) N ;
    - reg_99 DFFHQNx1_ASAP7_75t_L + PLACED ( 21600 1620 ) N ;
    - reg_100 DFFHQNx1_ASAP7_75t_L + PLACED ( 22680 1620 ) N ;
    - reg_101 DFFHQNx1_ASAP7_75t_L + PLACED ( 23760 1620 ) N ;
    - reg_102 DFFHQNx1_ASAP7_75t_L + PLACED ( 24840 1620 ) N ;
    - reg_103 DFFHQNx1_ASAP7_75t_L + PLACED ( 25920 1620 ) N ;
    - reg_104 DFFHQNx1_ASAP7_75t_L + PLACED ( 27000 1620 ) N ;
    - reg_105 DFFHQNx1_ASAP7_75t_L + PLACED ( 28080 1620 ) N ;
    - reg_106 DFFHQNx1_ASAP7_75t_L + PLACED ( 29160 1620 ) N ;
    - reg_107 DFFHQNx1_ASAP7_75t_L + PLACED ( 30240 1620 ) N ;
    - reg_108 DFFHQNx1_ASAP7_75t_L + PLACED ( 31320 1620 ) N ;
    - reg_109 DFFHQNx1_ASAP7_75t_L + PLACED ( 32400 1620 ) N ;
    - reg_110 DFFHQNx1_ASAP7_75t_L + PLACED ( 33480 1620 ) N ;
    - reg_111 DFFHQNx1_ASAP7_75t_L + PLACED ( 34560 1620 ) N ;
    - reg_112 DFFHQNx1_ASAP7_75t_L + PLACED ( 35640 1620 ) N ;
    - reg_113 DFFHQNx1_ASAP7_75t_L + PLACED ( 36720 1620 ) N ;
    - reg_114 DFFHQNx1_ASAP7_75t_L + PLACED ( 37800 1620 ) N ;
    - reg_115 DFFHQNx1_ASAP7_75t_L + PLACED ( 38880 1620 ) N ;
    - reg_116 DFFHQNx1_ASAP7_75t_L + PLACED ( 39960 1620 ) N ;
    - reg_117 DFFHQNx1_ASAP7_75t_L + PLACED ( 41040 1620 ) N ;
    - reg_118 DFFHQNx1_ASAP7_75t_L + PLACED ( 42120 1620 ) N ;
    - reg_119 DFFHQNx1_ASAP7_75t_L + PLACED ( 43200 1620 ) N ;
    - reg_120 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1890 ) N ;
    - reg_121 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1890 ) N ;
    - reg_122 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1890 ) N ;
    - reg_123 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1890 ) N ;
    - reg_124 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1890 ) N ;
    - reg_125 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 1890 ) N ;
    - reg_126 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 1890 ) N ;
    - reg_127 DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 1890 ) N ;
    - reg_128 DFFHQNx1_ASAP7_75t_L + PLACED ( 9720 1890 ) N ;
    - reg_129 DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 1890 ) N ;
    - reg_130 DFFHQNx1_ASAP7_75t_L + PLACED ( 11880 1890 ) N ;
    - reg_131 DFFHQNx1_ASAP7_75t_L + PLACED ( 12960 1890 ) N ;
    - reg_132 DFFHQNx1_ASAP7_75t_L + PLACED ( 14040 1890 ) N ;
    - reg_133 DFFHQNx1_ASAP7_75t_L + PLACED ( 15120 1890 ) N ;
    - spare_g00_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 50000 50000 ) N ;
    - spare_g00_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 50324 50000 ) N ;
    - spare_g00_inv_0 INVx1_ASAP7_75t_L + PLACED ( 50648 50000 ) N ;
    - spare_g00_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 50000 50270 ) N ;
    - spare_g00_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 51080 50270 ) N ;
    - spare_g00_tielo_1 TIELOx1_ASAP7_75t_L + PLACED ( 51242 50270 ) N ;
END COMPONENTS
NETS 7 ;
    - clk ( reg_0 CLK ) ( reg_1 CLK ) ( reg_2 CLK ) ( reg_3 CLK ) ( reg_4 CLK )
      ( spare_g00_dff_0 CLK ) + USE CLOCK ;
    - spare_g00_lo_0 ( spare_g00_nand2_1 A ) ( spare_g00_dff_0 D ) ( spare_g00_tielo_0 L ) + USE SIGNAL ;
    - spare_g00_lo_1 ( spare_g00_nand2_0 B ) ( spare_g00_nand2_1 B ) ( spare_g00_tielo_1 L ) + USE SIGNAL ;
    - flag_q ( reg_1 QN ) ( spare_g00_nand2_0 A ) + USE SIGNAL ;
    - flag_next ( spare_g00_nand2_0 Y ) ( reg_2 D ) + USE SIGNAL
      + ROUTED M2 ( 50100 50135 ) ( 2700 * ) ;
    - count_q ( reg_3 QN ) ( spare_g00_inv_0 A ) + USE SIGNAL ;
    - count_next ( spare_g00_inv_0 Y ) ( reg_4 D ) + USE SIGNAL ;
END NETS
END DESIGN
