VERSION 5.8 ;
DESIGN zomba_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 65556 113040 ) ;
COMPONENTS 401 ;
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
    - reg_134 DFFHQNx1_ASAP7_75t_L + PLACED ( 16200 1890 ) N ;
    - reg_135 DFFHQNx1_ASAP7_75t_L + PLACED ( 17280 1890 ) N ;
    - reg_136 DFFHQNx1_ASAP7_75t_L + PLACED ( 18360 1890 ) N ;
    - reg_137 DFFHQNx1_ASAP7_75t_L + PLACED ( 19440 1890 ) N ;
    - reg_138 DFFHQNx1_ASAP7_75t_L + PLACED ( 20520 1890 ) N ;
    - reg_139 DFFHQNx1_ASAP7_75t_L + PLACED ( 21600 1890 ) N ;
    - reg_140 DFFHQNx1_ASAP7_75t_L + PLACED ( 22680 1890 ) N ;
    - reg_141 DFFHQNx1_ASAP7_75t_L + PLACED ( 23760 1890 ) N ;
    - reg_142 DFFHQNx1_ASAP7_75t_L + PLACED ( 24840 1890 ) N ;
    - reg_143 DFFHQNx1_ASAP7_75t_L + PLACED ( 25920 1890 ) N ;
    - reg_144 DFFHQNx1_ASAP7_75t_L + PLACED ( 27000 1890 ) N ;
    - reg_145 DFFHQNx1_ASAP7_75t_L + PLACED ( 28080 1890 ) N ;
    - reg_146 DFFHQNx1_ASAP7_75t_L + PLACED ( 29160 1890 ) N ;
    - reg_147 DFFHQNx1_ASAP7_75t_L + PLACED ( 30240 1890 ) N ;
    - reg_148 DFFHQNx1_ASAP7_75t_L + PLACED ( 31320 1890 ) N ;
    - reg_149 DFFHQNx1_ASAP7_75t_L + PLACED ( 32400 1890 ) N ;
    - reg_150 DFFHQNx1_ASAP7_75t_L + PLACED ( 33480 1890 ) N ;
    - reg_151 DFFHQNx1_ASAP7_75t_L + PLACED ( 34560 1890 ) N ;
    - reg_152 DFFHQNx1_ASAP7_75t_L + PLACED ( 35640 1890 ) N ;
    - reg_153 DFFHQNx1_ASAP7_75t_L + PLACED ( 36720 1890 ) N ;
    - reg_154 DFFHQNx1_ASAP7_75t_L + PLACED ( 37800 1890 ) N ;
    - reg_155 DFFHQNx1_ASAP7_75t_L + PLACED ( 38880 1890 ) N ;
    - reg_156 DFFHQNx1_ASAP7_75t_L + PLACED ( 39960 1890 ) N ;
    - reg_157 DFFHQNx1_ASAP7_75t_L + PLACED ( 41040 1890 ) N ;
    - reg_158 DFFHQNx1_ASAP7_75t_L + PLACED ( 42120 1890 ) N ;
    - reg_159 DFFHQNx1_ASAP7_75t_L + PLACED ( 43200 1890 ) N ;
    - reg_160 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - reg_161 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - reg_162 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
    - reg_163 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - reg_164 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
    - reg_165 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
    - reg_166 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 2160 ) N ;
    - reg_167 DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
    - reg_168 DFFHQNx1_ASAP7_75t_L + PLACED ( 9720 2160 ) N ;
    - reg_169 DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 2160 ) N ;
    - reg_170 DFFHQNx1_ASAP7_75t_L + PLACED ( 11880 2160 ) N ;
    - reg_171 DFFHQNx1_ASAP7_75t_L + PLACED ( 12960 2160 ) N ;
    - reg_172 DFFHQNx1_ASAP7_75t_L + PLACED ( 14040 2160 ) N ;
    - reg_173 DFFHQNx1_ASAP7_75t_L + PLACED ( 15120 2160 ) N ;
    - reg_174 DFFHQNx1_ASAP7_75t_L + PLACED ( 16200 2160 ) N ;
    - reg_175 DFFHQNx1_ASAP7_75t_L + PLACED ( 17280 2160 ) N ;
    - reg_176 DFFHQNx1_ASAP7_75t_L + PLACED ( 18360 2160 ) N ;
    - reg_177 DFFHQNx1_ASAP7_75t_L + PLACED ( 19440 2160 ) N ;
    - reg_178 DFFHQNx1_ASAP7_75t_L + PLACED ( 20520 2160 ) N ;
    - reg_179 DFFHQNx1_ASAP7_75t_L + PLACED ( 21600 2160 ) N ;
    - reg_180 DFFHQNx1_ASAP7_75t_L + PLACED ( 22680 2160 ) N ;
    - reg_181 DFFHQNx1_ASAP7_75t_L + PLACED ( 23760 2160 ) N ;
    - reg_182 DFFHQNx1_ASAP7_75t_L + PLACED ( 24840 2160 ) N ;
    - reg_183 DFFHQNx1_ASAP7_75t_L + PLACED ( 25920 2160 ) N ;
    - reg_184 DFFHQNx1_ASAP7_75t_L + PLACED ( 27000 2160 ) N ;
    - reg_185 DFFHQNx1_ASAP7_75t_L + PLACED ( 28080 2160 ) N ;
    - reg_186 DFFHQNx1_ASAP7_75t_L + PLACED ( 29160 2160 ) N ;
    - reg_187 DFFHQNx1_ASAP7_75t_L + PLACED ( 30240 2160 ) N ;
    - reg_188 DFFHQNx1_ASAP7_75t_L + PLACED ( 31320 2160 ) N ;
    - reg_189 DFFHQNx1_ASAP7_75t_L + PLACED ( 32400 2160 ) N ;
    - reg_190 DFFHQNx1_ASAP7_75t_L + PLACED ( 33480 2160 ) N ;
    - reg_191 DFFHQNx1_ASAP7_75t_L + PLACED ( 34560 2160 ) N ;
    - reg_192 DFFHQNx1_ASAP7_75t_L + PLACED ( 35640 2160 ) N ;
    - reg_193 DFFHQNx1_ASAP7_75t_L + PLACED ( 36720 2160 ) N ;
    - reg_194 DFFHQNx1_ASAP7_75t_L + PLACED ( 37800 2160 ) N ;
    - reg_195 DFFHQNx1_ASAP7_75t_L + PLACED ( 38880 2160 ) N ;
    - reg_196 DFFHQNx1_ASAP7_75t_L + PLACED ( 39960 2160 ) N ;
    - reg_197 DFFHQNx1_ASAP7_75t_L + PLACED ( 41040 2160 ) N ;
    - reg_198 DFFHQNx1_ASAP7_75t_L + PLACED ( 42120 2160 ) N ;
    - reg_199 DFFHQNx1_ASAP7_75t_L + PLACED ( 43200 2160 ) N ;
    - reg_200 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 2430 ) N ;
    - reg_201 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2430 ) N ;
    - reg_202 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 2430 ) N ;
    - reg_203 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2430 ) N ;
    - reg_204 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 2430 ) N ;
    - reg_205 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 2430 ) N ;
    - reg_206 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 2430 ) N ;
    - reg_207 DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 2430 ) N ;
    - reg_208 DFFHQNx1_ASAP7_75t_L + PLACED ( 9720 2430 ) N ;
    - reg_209 DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 2430 ) N ;
    - reg_210 DFFHQNx1_ASAP7_75t_L + PLACED ( 11880 2430 ) N ;
    - reg_211 DFFHQNx1_ASAP7_75t_L + PLACED ( 12960 2430 ) N ;
    - reg_212 DFFHQNx1_ASAP7_75t_L + PLACED ( 14040 2430 ) N ;
    - reg_213 DFFHQNx1_ASAP7_75t_L + PLACED ( 15120 2430 ) N ;
    - reg_214 DFFHQNx1_ASAP7_75t_L + PLACED ( 16200 2430 ) N ;
    - reg_215 DFFHQNx1_ASAP7_75t_L + PLACED ( 17280 2430 ) N ;
    - reg_216 DFFHQNx1_ASAP7_75t_L + PLACED ( 18360 2430 ) N ;
    - reg_217 DFFHQNx1_ASAP7_75t_L + PLACED ( 19440 2430 ) N ;
    - reg_218 DFFHQNx1_ASAP7_75t_L + PLACED ( 20520 2430 ) N ;
    - reg_219 DFFHQNx1_ASAP7_75t_L + PLACED ( 21600 2430 ) N ;
    - reg_220 DFFHQNx1_ASAP7_75t_L + PLACED ( 22680 2430 ) N ;
    - reg_221 DFFHQNx1_ASAP7_75t_L + PLACED ( 23760 2430 ) N ;
    - reg_222 DFFHQNx1_ASAP7_75t_L + PLACED ( 24840 2430 ) N ;
    - reg_223 DFFHQNx1_ASAP7_75t_L + PLACED ( 25920 2430 ) N ;
    - reg_224 DFFHQNx1_ASAP7_75t_L + PLACED ( 27000 2430 ) N ;
    - reg_225 DFFHQNx1_ASAP7_75t_L + PLACED ( 28080 2430 ) N ;
    - reg_226 DFFHQNx1_ASAP7_75t_L + PLACED ( 29160 2430 ) N ;
    - reg_227 DFFHQNx1_ASAP7_75t_L + PLACED ( 30240 2430 ) N ;
    - reg_228 DFFHQNx1_ASAP7_75t_L + PLACED ( 31320 2430 ) N ;
    - reg_229 DFFHQNx1_ASAP7_75t_L + PLACED ( 32400 2430 ) N ;
    - reg_230 DFFHQNx1_ASAP7_75t_L + PLACED ( 33480 2430 ) N ;
    - reg_231 DFFHQNx1_ASAP7_75t_L + PLACED ( 34560 2430 ) N ;
    - reg_232 DFFHQNx1_ASAP7_75t_L + PLACED ( 35640 2430 ) N ;
    - reg_233 DFFHQNx1_ASAP7_75t_L + PLACED ( 36720 2430 ) N ;
    - reg_234 DFFHQNx1_ASAP7_75t_L + PLACED ( 37800 2430 ) N ;
    - reg_235 DFFHQNx1_ASAP7_75t_L + PLACED ( 38880 2430 ) N ;
    - reg_236 DFFHQNx1_ASAP7_75t_L + PLACED ( 39960 2430 ) N ;
    - reg_237 DFFHQNx1_ASAP7_75t_L + PLACED ( 41040 2430 ) N ;
    - reg_238 DFFHQNx1_ASAP7_75t_L + PLACED ( 42120 2430 ) N ;
    - reg_239 DFFHQNx1_ASAP7_75t_L + PLACED ( 43200 2430 ) N ;
    - reg_240 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 2700 ) N ;
    - reg_241 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2700 ) N ;
    - reg_242 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 2700 ) N ;
    - reg_243 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2700 ) N ;
    - reg_244 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 2700 ) N ;
    - reg_245 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 2700 ) N ;
    - reg_246 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 2700 ) N ;
    - reg_247 DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 2700 ) N ;
    - reg_248 DFFHQNx1_ASAP7_75t_L + PLACED ( 9720 2700 ) N ;
    - reg_249 DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 2700 ) N ;
    - reg_250 DFFHQNx1_ASAP7_75t_L + PLACED ( 11880 2700 ) N ;
    - reg_251 DFFHQNx1_ASAP7_75t_L + PLACED ( 12960 2700 ) N ;
    - reg_252 DFFHQNx1_ASAP7_75t_L + PLACED ( 14040 2700 ) N ;
    - reg_253 DFFHQNx1_ASAP7_75t_L + PLACED ( 15120 2700 ) N ;
    - reg_254 DFFHQNx1_ASAP7_75t_L + PLACED ( 16200 2700 ) N ;
    - reg_255 DFFHQNx1_ASAP7_75t_L + PLACED ( 17280 2700 ) N ;
    - reg_256 DFFHQNx1_ASAP7_75t_L + PLACED ( 18360 2700 ) N ;
    - reg_257 DFFHQNx1_ASAP7_75t_L + PLACED ( 19440 2700 ) N ;
    - reg_258 DFFHQNx1_ASAP7_75t_L + PLACED ( 20520 2700 ) N ;
    - reg_259 DFFHQNx1_ASAP7_75t_L + PLACED ( 21600 2700 ) N ;
    - reg_260 DFFHQNx1_ASAP7_75t_L + PLACED ( 22680 2700 ) N ;
    - reg_261 DFFHQNx1_ASAP7_75t_L + PLACED ( 23760 2700 ) N ;
    - reg_262 DFFHQNx1_ASAP7_75t_L + PLACED ( 24840 2700 ) N ;
    - reg_263 DFFHQNx1_ASAP7_75t_L + PLACED ( 25920 2700 ) N ;
    - reg_264 DFFHQNx1_ASAP7_75t_L + PLACED ( 27000 2700 ) N ;
    - reg_265 DFFHQNx1_ASAP7_75t_L + PLACED ( 28080 2700 ) N ;
    - reg_266 DFFHQNx1_ASAP7_75t_L + PLACED ( 29160 2700 ) N ;
    - reg_267 DFFHQNx1_ASAP7_75t_L + PLACED ( 30240 2700 ) N ;
    - reg_268 DFFHQNx1_ASAP7_75t_L + PLACED ( 31320 2700 ) N ;
    - reg_269 DFFHQNx1_ASAP7_75t_L + PLACED ( 32400 2700 ) N ;
    - reg_270 DFFHQNx1_ASAP7_75t_L + PLACED ( 33480 2700 ) N ;
    - reg_271 DFFHQNx1_ASAP7_75t_L + PLACED ( 34560 2700 ) N ;
    - reg_272 DFFHQNx1_ASAP7_75t_L + PLACED ( 35640 2700 ) N ;
    - reg_273 DFFHQNx1_ASAP7_75t_L + PLACED ( 36720 2700 ) N ;
    - reg_274 DFFHQNx1_ASAP7_75t_L + PLACED ( 37800 2700 ) N ;
    - reg_275 DFFHQNx1_ASAP7_75t_L + PLACED ( 38880 2700 ) N ;
    - reg_276 DFFHQNx1_ASAP7_75t_L + PLACED ( 39960 2700 ) N ;
    - reg_277 DFFHQNx1_ASAP7_75t_L + PLACED ( 41040 2700 ) N ;
    - reg_278 DFFHQNx1_ASAP7_75t_L + PLACED ( 42120 2700 ) N ;
    - reg_279 DFFHQNx1_ASAP7_75t_L + PLACED ( 43200 2700 ) N ;
    - reg_280 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 2970 ) N ;
    - reg_281 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2970 ) N ;
    - reg_282 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 2970 ) N ;
    - reg_283 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2970 ) N ;
    - reg_284 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 2970 ) N ;
    - reg_285 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 2970 ) N ;
    - reg_286 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 2970 ) N ;
    - reg_287 DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 2970 ) N ;
    - reg_288 DFFHQNx1_ASAP7_75t_L + PLACED ( 9720 2970 ) N ;
    - reg_289 DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 2970 ) N ;
    - reg_290 DFFHQNx1_ASAP7_75t_L + PLACED ( 11880 2970 ) N ;
    - reg_291 DFFHQNx1_ASAP7_75t_L + PLACED ( 12960 2970 ) N ;
    - reg_292 DFFHQNx1_ASAP7_75t_L + PLACED ( 14040 2970 ) N ;
    - reg_293 DFFHQNx1_ASAP7_75t_L + PLACED ( 15120 2970 ) N ;
    - reg_294 DFFHQNx1_ASAP7_75t_L + PLACED ( 16200 2970 ) N ;
    - reg_295 DFFHQNx1_ASAP7_75t_L + PLACED ( 17280 2970 ) N ;
    - reg_296 DFFHQNx1_ASAP7_75t_L + PLACED ( 18360 2970 ) N ;
    - reg_297 DFFHQNx1_ASAP7_75t_L + PLACED ( 19440 2970 ) N ;
    - reg_298 DFFHQNx1_ASAP7_75t_L + PLACED ( 20520 2970 ) N ;
    - reg_299 DFFHQNx1_ASAP7_75t_L + PLACED ( 21600 2970 ) N ;
    - reg_300 DFFHQNx1_ASAP7_75t_L + PLACED ( 22680 2970 ) N ;
    - reg_301 DFFHQNx1_ASAP7_75t_L + PLACED ( 23760 2970 ) N ;
    - reg_302 DFFHQNx1_ASAP7_75t_L + PLACED ( 24840 2970 ) N ;
    - reg_303 DFFHQNx1_ASAP7_75t_L + PLACED ( 25920 2970 ) N ;
    - reg_304 DFFHQNx1_ASAP7_75t_L + PLACED ( 27000 2970 ) N ;
    - reg_305 DFFHQNx1_ASAP7_75t_L + PLACED ( 28080 2970 ) N ;
    - reg_306 DFFHQNx1_ASAP7_75t_L + PLACED ( 29160 2970 ) N ;
    - reg_307 DFFHQNx1_ASAP7_75t_L + PLACED ( 30240 2970 ) N ;
    - reg_308 DFFHQNx1_ASAP7_75t_L + PLACED ( 31320 2970 ) N ;
    - reg_309 DFFHQNx1_ASAP7_75t_L + PLACED ( 32400 2970 ) N ;
    - reg_310 DFFHQNx1_ASAP7_75t_L + PLACED ( 33480 2970 ) N ;
    - reg_311 DFFHQNx1_ASAP7_75t_L + PLACED ( 34560 2970 ) N ;
    - reg_312 DFFHQNx1_ASAP7_75t_L + PLACED ( 35640 2970 ) N ;
    - reg_313 DFFHQNx1_ASAP7_75t_L + PLACED ( 36720 2970 ) N ;
    - reg_314 DFFHQNx1_ASAP7_75t_L + PLACED ( 37800 2970 ) N ;
    - reg_315 DFFHQNx1_ASAP7_75t_L + PLACED ( 38880 2970 ) N ;
    - reg_316 DFFHQNx1_ASAP7_75t_L + PLACED ( 39960 2970 ) N ;
    - reg_317 DFFHQNx1_ASAP7_75t_L + PLACED ( 41040 2970 ) N ;
    - reg_318 DFFHQNx1_ASAP7_75t_L + PLACED ( 42120 2970 ) N ;
    - reg_319 DFFHQNx1_ASAP7_75t_L + PLACED ( 43200 2970 ) N ;
    - reg_320 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 3240 ) N ;
    - reg_321 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 3240 ) N ;
    - reg_322 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 3240 ) N ;
    - reg_323 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 3240 ) N ;
    - reg_324 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 3240 ) N ;
    - reg_325 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 3240 ) N ;
    - reg_326 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 3240 ) N ;
    - reg_327 DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 3240 ) N ;
    - reg_328 DFFHQNx1_ASAP7_75t_L + PLACED ( 9720 3240 ) N ;
    - reg_329 DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 3240 ) N ;
    - reg_330 DFFHQNx1_ASAP7_75t_L + PLACED ( 11880 3240 ) N ;
    - reg_331 DFFHQNx1_ASAP7_75t_L + PLACED ( 12960 3240 ) N ;
    - reg_332 DFFHQNx1_ASAP7_75t_L + PLACED ( 14040 3240 ) N ;
    - reg_333 DFFHQNx1_ASAP7_75t_L + PLACED ( 15120 3240 ) N ;
    - reg_334 DFFHQNx1_ASAP7_75t_L + PLACED ( 16200 3240 ) N ;
    - reg_335 DFFHQNx1_ASAP7_75t_L + PLACED ( 17280 3240 ) N ;
    - reg_336 DFFHQNx1_ASAP7_75t_L + PLACED ( 18360 3240 ) N ;
    - reg_337 DFFHQNx1_ASAP7_75t_L + PLACED ( 19440 3240 ) N ;
    - reg_338 DFFHQNx1_ASAP7_75t_L + PLACED ( 20520 3240 ) N ;
    - reg_339 DFFHQNx1_ASAP7_75t_L + PLACED ( 21600 3240 ) N ;
    - reg_340 DFFHQNx1_ASAP7_75t_L + PLACED ( 22680 3240 ) N ;
    - reg_341 DFFHQNx1_ASAP7_75t_L + PLACED ( 23760 3240 ) N ;
    - reg_342 DFFHQNx1_ASAP7_75t_L + PLACED ( 24840 3240 ) N ;
    - reg_343 DFFHQNx1_ASAP7_75t_L + PLACED ( 25920 3240 ) N ;
    - reg_344 DFFHQNx1_ASAP7_75t_L + PLACED ( 27000 3240 ) N ;
    - reg_345 DFFHQNx1_ASAP7_75t_L + PLACED ( 28080 3240 ) N ;
    - reg_346 DFFHQNx1_ASAP7_75t_L + PLACED ( 29160 3240 ) N ;
    - reg_347 DFFHQNx1_ASAP7_75t_L + PLACED ( 30240 3240 ) N ;
    - reg_348 DFFHQNx1_ASAP7_75t_L + PLACED ( 31320 3240 ) N ;
    - reg_349 DFFHQNx1_ASAP7_75t_L + PLACED ( 32400 3240 ) N ;
    - reg_350 DFFHQNx1_ASAP7_75t_L + PLACED ( 33480 3240 ) N ;
    - reg_351 DFFHQNx1_ASAP7_75t_L + PLACED ( 34560 3240 ) N ;
    - reg_352 DFFHQNx1_ASAP7_75t_L + PLACED ( 35640 3240 ) N ;
    - reg_353 DFFHQNx1_ASAP7_75t_L + PLACED ( 36720 3240 ) N ;
    - reg_354 DFFHQNx1_ASAP7_75t_L + PLACED ( 37800 3240 ) N ;
    - reg_355 DFFHQNx1_ASAP7_75t_L + PLACED ( 38880 3240 ) N ;
    - reg_356 DFFHQNx1_ASAP7_75t_L + PLACED ( 39960 3240 ) N ;
    - reg_357 DFFHQNx1_ASAP7_75t_L + PLACED ( 41040 3240 ) N ;
    - reg_358 DFFHQNx1_ASAP7_75t_L + PLACED ( 42120 3240 ) N ;
    - reg_359 DFFHQNx1_ASAP7_75t_L + PLACED ( 43200 3240 ) N ;
    - reg_360 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 3510 ) N ;
    - reg_361 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 3510 ) N ;
    - reg_362 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 3510 ) N ;
    - reg_363 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 3510 ) N ;
    - reg_364 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 3510 ) N ;
    - reg_365 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 3510 ) N ;
    - reg_366 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 3510 ) N ;
    - reg_367 DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 3510 ) N ;
    - reg_368 DFFHQNx1_ASAP7_75t_L + PLACED ( 9720 3510 ) N ;
    - reg_369 DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 3510 ) N ;
    - reg_370 DFFHQNx1_ASAP7_75t_L + PLACED ( 11880 3510 ) N ;
    - reg_371 DFFHQNx1_ASAP7_75t_L + PLACED ( 12960 3510 ) N ;
    - reg_372 DFFHQNx1_ASAP7_75t_L + PLACED ( 14040 3510 ) N ;
    - reg_373 DFFHQNx1_ASAP7_75t_L + PLACED ( 15120 3510 ) N ;
    - reg_374 DFFHQNx1_ASAP7_75t_L + PLACED ( 16200 3510 ) N ;
    - reg_375 DFFHQNx1_ASAP7_75t_L + PLACED ( 17280 3510 ) N ;
    - reg_376 DFFHQNx1_ASAP7_75t_L + PLACED ( 18360 3510 ) N ;
    - reg_377 DFFHQNx1_ASAP7_75t_L + PLACED ( 19440 3510 ) N ;
    - reg_378 DFFHQNx1_ASAP7_75t_L + PLACED ( 20520 3510 ) N ;
    - reg_379 DFFHQNx1_ASAP7_75t_L + PLACED ( 21600 3510 ) N ;
    - reg_380 DFFHQNx1_ASAP7_75t_L + PLACED ( 22680 3510 ) N ;
    - reg_381 DFFHQNx1_ASAP7_75t_L + PLACED ( 23760 3510 ) N ;
    - reg_382 DFFHQNx1_ASAP7_75t_L + PLACED ( 24840 3510 ) N ;
    - reg_383 DFFHQNx1_ASAP7_75t_L + PLACED ( 25920 3510 ) N ;
    - reg_384 DFFHQNx1_ASAP7_75t_L + PLACED ( 27000 3510 ) N ;
    - reg_385 DFFHQNx1_ASAP7_75t_L + PLACED ( 28080 3510 ) N ;
    - reg_386 DFFHQNx1_ASAP7_75t_L + PLACED ( 29160 3510 ) N ;
    - reg_387 DFFHQNx1_ASAP7_75t_L + PLACED ( 30240 3510 ) N ;
    - reg_388 DFFHQNx1_ASAP7_75t_L + PLACED ( 31320 3510 ) N ;
    - reg_389 DFFHQNx1_ASAP7_75t_L + PLACED ( 32400 3510 ) N ;
    - reg_390 DFFHQNx1_ASAP7_75t_L + PLACED ( 33480 3510 ) N ;
    - reg_391 DFFHQNx1_ASAP7_75t_L + PLACED ( 34560 3510 ) N ;
    - reg_392 DFFHQNx1_ASAP7_75t_L + PLACED ( 35640 3510 ) N ;
    - reg_393 DFFHQNx1_ASAP7_75t_L + PLACED ( 36720 3510 ) N ;
    - reg_394 DFFHQNx1_ASAP7_75t_L + PLACED ( 37800 3510 ) N ;
    - reg_395 DFFHQNx1_ASAP7_75t_L + PLACED ( 38880 3510 ) N ;
    - reg_396 DFFHQNx1_ASAP7_75t_L + PLACED ( 39960 3510 ) N ;
    - reg_397 DFFHQNx1_ASAP7_75t_L + PLACED ( 41040 3510 ) N ;
    - reg_398 DFFHQNx1_ASAP7_75t_L + PLACED ( 42120 3510 ) N ;
    - reg_399 DFFHQNx1_ASAP7_75t_L + PLACED ( 43200 3510 ) N ;
    - spare_g00_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 50000 50000 ) N ;
END COMPONENTS
NETS 1 ;
    - clk ( spare_g00_dff_0 CLK ) ( reg_0 CLK ) + USE CLOCK ;
END NETS
END DESIGN
