# Slice with two logic cells and enough decap to reach 53% if decap counted

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 22680 49950 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 19980 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20250 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 20520 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 20790 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 21060 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21330 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 21870 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 22140 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 22410 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 22680 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 22950 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 23220 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 23490 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 23760 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 24030 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 24300 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 24570 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 24840 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 25110 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 25380 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 25650 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 25920 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 26190 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 26460 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 26730 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 27000 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 27270 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 27540 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 27810 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 0 28080 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 0 28350 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 0 28620 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 0 28890 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 0 29160 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 0 29430 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 0 29700 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 0 29970 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 0 30240 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 0 30510 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 0 30780 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 0 31050 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 0 31320 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 0 31590 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 0 31860 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 0 32130 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 0 32400 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 0 32670 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 0 32940 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 0 33210 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 0 33480 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 0 33750 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 0 34020 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 0 34290 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 0 34560 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 0 34830 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 0 35100 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 0 35370 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 0 35640 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 0 35910 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 0 36180 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 0 36450 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 0 36720 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 0 36990 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 0 37260 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 0 37530 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 0 37800 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 0 38070 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 0 38340 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 0 38610 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 0 38880 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 0 39150 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 0 39420 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 0 39690 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 0 39960 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 0 40230 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 0 40500 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 0 40770 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 0 41040 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 0 41310 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 0 41580 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 0 41850 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 0 42120 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 0 42390 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 0 42660 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 0 42930 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 0 43200 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 0 43470 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 0 43740 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 0 44010 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 0 44280 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 0 44550 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 0 44820 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 0 45090 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 0 45360 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 0 45630 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 0 45900 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 0 46170 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 0 46440 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 0 46710 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 0 46980 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 0 47250 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 0 47520 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 0 47790 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 0 48060 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 0 48330 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 0 48600 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 0 48870 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 0 49140 N DO 420 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 0 49410 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 0 49680 N DO 420 BY 1 STEP 54 0 ;
COMPONENTS 318 ;
- u_ram fakeram_256x64 + PLACED ( 2000 2000 ) N ;
- u_buffer BUFx2_ASAP7_75t_R + PLACED ( 21060 270 ) N ;
- u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 21060 540 ) FS ;
- decap_0 DECAPx10_ASAP7_75t_R + PLACED ( 0 45900 ) N ;
- decap_1 DECAPx10_ASAP7_75t_R + PLACED ( 0 46170 ) FS ;
- decap_2 DECAPx10_ASAP7_75t_R + PLACED ( 0 46440 ) N ;
- decap_3 DECAPx10_ASAP7_75t_R + PLACED ( 0 46710 ) FS ;
- decap_4 DECAPx10_ASAP7_75t_R + PLACED ( 0 46980 ) N ;
- decap_5 DECAPx10_ASAP7_75t_R + PLACED ( 0 47250 ) FS ;
- decap_6 DECAPx10_ASAP7_75t_R + PLACED ( 0 47520 ) N ;
- decap_7 DECAPx10_ASAP7_75t_R + PLACED ( 0 47790 ) FS ;
- decap_8 DECAPx10_ASAP7_75t_R + PLACED ( 0 48060 ) N ;
- decap_9 DECAPx10_ASAP7_75t_R + PLACED ( 0 48330 ) FS ;
- decap_10 DECAPx10_ASAP7_75t_R + PLACED ( 0 48600 ) N ;
- decap_11 DECAPx10_ASAP7_75t_R + PLACED ( 0 48870 ) FS ;
- decap_12 DECAPx10_ASAP7_75t_R + PLACED ( 0 49140 ) N ;
- decap_13 DECAPx10_ASAP7_75t_R + PLACED ( 0 49410 ) FS ;
- decap_14 DECAPx10_ASAP7_75t_R + PLACED ( 0 49680 ) N ;
- decap_15 DECAPx10_ASAP7_75t_R + PLACED ( 1080 45900 ) N ;
- decap_16 DECAPx10_ASAP7_75t_R + PLACED ( 1080 46170 ) FS ;
- decap_17 DECAPx10_ASAP7_75t_R + PLACED ( 1080 46440 ) N ;
- decap_18 DECAPx10_ASAP7_75t_R + PLACED ( 1080 46710 ) FS ;
- decap_19 DECAPx10_ASAP7_75t_R + PLACED ( 1080 46980 ) N ;
- decap_20 DECAPx10_ASAP7_75t_R + PLACED ( 1080 47250 ) FS ;
- decap_21 DECAPx10_ASAP7_75t_R + PLACED ( 1080 47520 ) N ;
- decap_22 DECAPx10_ASAP7_75t_R + PLACED ( 1080 47790 ) FS ;
- decap_23 DECAPx10_ASAP7_75t_R + PLACED ( 1080 48060 ) N ;
- decap_24 DECAPx10_ASAP7_75t_R + PLACED ( 1080 48330 ) FS ;
- decap_25 DECAPx10_ASAP7_75t_R + PLACED ( 1080 48600 ) N ;
- decap_26 DECAPx10_ASAP7_75t_R + PLACED ( 1080 48870 ) FS ;
- decap_27 DECAPx10_ASAP7_75t_R + PLACED ( 1080 49140 ) N ;
- decap_28 DECAPx10_ASAP7_75t_R + PLACED ( 1080 49410 ) FS ;
- decap_29 DECAPx10_ASAP7_75t_R + PLACED ( 1080 49680 ) N ;
- decap_30 DECAPx10_ASAP7_75t_R + PLACED ( 2160 45900 ) N ;
- decap_31 DECAPx10_ASAP7_75t_R + PLACED ( 2160 46170 ) FS ;
- decap_32 DECAPx10_ASAP7_75t_R + PLACED ( 2160 46440 ) N ;
- decap_33 DECAPx10_ASAP7_75t_R + PLACED ( 2160 46710 ) FS ;
- decap_34 DECAPx10_ASAP7_75t_R + PLACED ( 2160 46980 ) N ;
- decap_35 DECAPx10_ASAP7_75t_R + PLACED ( 2160 47250 ) FS ;
- decap_36 DECAPx10_ASAP7_75t_R + PLACED ( 2160 47520 ) N ;
- decap_37 DECAPx10_ASAP7_75t_R + PLACED ( 2160 47790 ) FS ;
- decap_38 DECAPx10_ASAP7_75t_R + PLACED ( 2160 48060 ) N ;
- decap_39 DECAPx10_ASAP7_75t_R + PLACED ( 2160 48330 ) FS ;
- decap_40 DECAPx10_ASAP7_75t_R + PLACED ( 2160 48600 ) N ;
- decap_41 DECAPx10_ASAP7_75t_R + PLACED ( 2160 48870 ) FS ;
- decap_42 DECAPx10_ASAP7_75t_R + PLACED ( 2160 49140 ) N ;
- decap_43 DECAPx10_ASAP7_75t_R + PLACED ( 2160 49410 ) FS ;
- decap_44 DECAPx10_ASAP7_75t_R + PLACED ( 2160 49680 ) N ;
- decap_45 DECAPx10_ASAP7_75t_R + PLACED ( 3240 45900 ) N ;
- decap_46 DECAPx10_ASAP7_75t_R + PLACED ( 3240 46170 ) FS ;
- decap_47 DECAPx10_ASAP7_75t_R + PLACED ( 3240 46440 ) N ;
- decap_48 DECAPx10_ASAP7_75t_R + PLACED ( 3240 46710 ) FS ;
- decap_49 DECAPx10_ASAP7_75t_R + PLACED ( 3240 46980 ) N ;
- decap_50 DECAPx10_ASAP7_75t_R + PLACED ( 3240 47250 ) FS ;
- decap_51 DECAPx10_ASAP7_75t_R + PLACED ( 3240 47520 ) N ;
- decap_52 DECAPx10_ASAP7_75t_R + PLACED ( 3240 47790 ) FS ;
- decap_53 DECAPx10_ASAP7_75t_R + PLACED ( 3240 48060 ) N ;
- decap_54 DECAPx10_ASAP7_75t_R + PLACED ( 3240 48330 ) FS ;
- decap_55 DECAPx10_ASAP7_75t_R + PLACED ( 3240 48600 ) N ;
- decap_56 DECAPx10_ASAP7_75t_R + PLACED ( 3240 48870 ) FS ;
- decap_57 DECAPx10_ASAP7_75t_R + PLACED ( 3240 49140 ) N ;
- decap_58 DECAPx10_ASAP7_75t_R + PLACED ( 3240 49410 ) FS ;
- decap_59 DECAPx10_ASAP7_75t_R + PLACED ( 3240 49680 ) N ;
- decap_60 DECAPx10_ASAP7_75t_R + PLACED ( 4320 45900 ) N ;
- decap_61 DECAPx10_ASAP7_75t_R + PLACED ( 4320 46170 ) FS ;
- decap_62 DECAPx10_ASAP7_75t_R + PLACED ( 4320 46440 ) N ;
- decap_63 DECAPx10_ASAP7_75t_R + PLACED ( 4320 46710 ) FS ;
- decap_64 DECAPx10_ASAP7_75t_R + PLACED ( 4320 46980 ) N ;
- decap_65 DECAPx10_ASAP7_75t_R + PLACED ( 4320 47250 ) FS ;
- decap_66 DECAPx10_ASAP7_75t_R + PLACED ( 4320 47520 ) N ;
- decap_67 DECAPx10_ASAP7_75t_R + PLACED ( 4320 47790 ) FS ;
- decap_68 DECAPx10_ASAP7_75t_R + PLACED ( 4320 48060 ) N ;
- decap_69 DECAPx10_ASAP7_75t_R + PLACED ( 4320 48330 ) FS ;
- decap_70 DECAPx10_ASAP7_75t_R + PLACED ( 4320 48600 ) N ;
- decap_71 DECAPx10_ASAP7_75t_R + PLACED ( 4320 48870 ) FS ;
- decap_72 DECAPx10_ASAP7_75t_R + PLACED ( 4320 49140 ) N ;
- decap_73 DECAPx10_ASAP7_75t_R + PLACED ( 4320 49410 ) FS ;
- decap_74 DECAPx10_ASAP7_75t_R + PLACED ( 4320 49680 ) N ;
- decap_75 DECAPx10_ASAP7_75t_R + PLACED ( 5400 45900 ) N ;
- decap_76 DECAPx10_ASAP7_75t_R + PLACED ( 5400 46170 ) FS ;
- decap_77 DECAPx10_ASAP7_75t_R + PLACED ( 5400 46440 ) N ;
- decap_78 DECAPx10_ASAP7_75t_R + PLACED ( 5400 46710 ) FS ;
- decap_79 DECAPx10_ASAP7_75t_R + PLACED ( 5400 46980 ) N ;
- decap_80 DECAPx10_ASAP7_75t_R + PLACED ( 5400 47250 ) FS ;
- decap_81 DECAPx10_ASAP7_75t_R + PLACED ( 5400 47520 ) N ;
- decap_82 DECAPx10_ASAP7_75t_R + PLACED ( 5400 47790 ) FS ;
- decap_83 DECAPx10_ASAP7_75t_R + PLACED ( 5400 48060 ) N ;
- decap_84 DECAPx10_ASAP7_75t_R + PLACED ( 5400 48330 ) FS ;
- decap_85 DECAPx10_ASAP7_75t_R + PLACED ( 5400 48600 ) N ;
- decap_86 DECAPx10_ASAP7_75t_R + PLACED ( 5400 48870 ) FS ;
- decap_87 DECAPx10_ASAP7_75t_R + PLACED ( 5400 49140 ) N ;
- decap_88 DECAPx10_ASAP7_75t_R + PLACED ( 5400 49410 ) FS ;
- decap_89 DECAPx10_ASAP7_75t_R + PLACED ( 5400 49680 ) N ;
- decap_90 DECAPx10_ASAP7_75t_R + PLACED ( 6480 45900 ) N ;
- decap_91 DECAPx10_ASAP7_75t_R + PLACED ( 6480 46170 ) FS ;
- decap_92 DECAPx10_ASAP7_75t_R + PLACED ( 6480 46440 ) N ;
- decap_93 DECAPx10_ASAP7_75t_R + PLACED ( 6480 46710 ) FS ;
- decap_94 DECAPx10_ASAP7_75t_R + PLACED ( 6480 46980 ) N ;
- decap_95 DECAPx10_ASAP7_75t_R + PLACED ( 6480 47250 ) FS ;
- decap_96 DECAPx10_ASAP7_75t_R + PLACED ( 6480 47520 ) N ;
- decap_97 DECAPx10_ASAP7_75t_R + PLACED ( 6480 47790 ) FS ;
- decap_98 DECAPx10_ASAP7_75t_R + PLACED ( 6480 48060 ) N ;
- decap_99 DECAPx10_ASAP7_75t_R + PLACED ( 6480 48330 ) FS ;
- decap_100 DECAPx10_ASAP7_75t_R + PLACED ( 6480 48600 ) N ;
- decap_101 DECAPx10_ASAP7_75t_R + PLACED ( 6480 48870 ) FS ;
- decap_102 DECAPx10_ASAP7_75t_R + PLACED ( 6480 49140 ) N ;
- decap_103 DECAPx10_ASAP7_75t_R + PLACED ( 6480 49410 ) FS ;
- decap_104 DECAPx10_ASAP7_75t_R + PLACED ( 6480 49680 ) N ;
- decap_105 DECAPx10_ASAP7_75t_R + PLACED ( 7560 45900 ) N ;
- decap_106 DECAPx10_ASAP7_75t_R + PLACED ( 7560 46170 ) FS ;
- decap_107 DECAPx10_ASAP7_75t_R + PLACED ( 7560 46440 ) N ;
- decap_108 DECAPx10_ASAP7_75t_R + PLACED ( 7560 46710 ) FS ;
- decap_109 DECAPx10_ASAP7_75t_R + PLACED ( 7560 46980 ) N ;
- decap_110 DECAPx10_ASAP7_75t_R + PLACED ( 7560 47250 ) FS ;
- decap_111 DECAPx10_ASAP7_75t_R + PLACED ( 7560 47520 ) N ;
- decap_112 DECAPx10_ASAP7_75t_R + PLACED ( 7560 47790 ) FS ;
- decap_113 DECAPx10_ASAP7_75t_R + PLACED ( 7560 48060 ) N ;
- decap_114 DECAPx10_ASAP7_75t_R + PLACED ( 7560 48330 ) FS ;
- decap_115 DECAPx10_ASAP7_75t_R + PLACED ( 7560 48600 ) N ;
- decap_116 DECAPx10_ASAP7_75t_R + PLACED ( 7560 48870 ) FS ;
- decap_117 DECAPx10_ASAP7_75t_R + PLACED ( 7560 49140 ) N ;
- decap_118 DECAPx10_ASAP7_75t_R + PLACED ( 7560 49410 ) FS ;
- decap_119 DECAPx10_ASAP7_75t_R + PLACED ( 7560 49680 ) N ;
- decap_120 DECAPx10_ASAP7_75t_R + PLACED ( 8640 45900 ) N ;
- decap_121 DECAPx10_ASAP7_75t_R + PLACED ( 8640 46170 ) FS ;
- decap_122 DECAPx10_ASAP7_75t_R + PLACED ( 8640 46440 ) N ;
- decap_123 DECAPx10_ASAP7_75t_R + PLACED ( 8640 46710 ) FS ;
- decap_124 DECAPx10_ASAP7_75t_R + PLACED ( 8640 46980 ) N ;
- decap_125 DECAPx10_ASAP7_75t_R + PLACED ( 8640 47250 ) FS ;
- decap_126 DECAPx10_ASAP7_75t_R + PLACED ( 8640 47520 ) N ;
- decap_127 DECAPx10_ASAP7_75t_R + PLACED ( 8640 47790 ) FS ;
- decap_128 DECAPx10_ASAP7_75t_R + PLACED ( 8640 48060 ) N ;
- decap_129 DECAPx10_ASAP7_75t_R + PLACED ( 8640 48330 ) FS ;
- decap_130 DECAPx10_ASAP7_75t_R + PLACED ( 8640 48600 ) N ;
- decap_131 DECAPx10_ASAP7_75t_R + PLACED ( 8640 48870 ) FS ;
- decap_132 DECAPx10_ASAP7_75t_R + PLACED ( 8640 49140 ) N ;
- decap_133 DECAPx10_ASAP7_75t_R + PLACED ( 8640 49410 ) FS ;
- decap_134 DECAPx10_ASAP7_75t_R + PLACED ( 8640 49680 ) N ;
- decap_135 DECAPx10_ASAP7_75t_R + PLACED ( 9720 45900 ) N ;
- decap_136 DECAPx10_ASAP7_75t_R + PLACED ( 9720 46170 ) FS ;
- decap_137 DECAPx10_ASAP7_75t_R + PLACED ( 9720 46440 ) N ;
- decap_138 DECAPx10_ASAP7_75t_R + PLACED ( 9720 46710 ) FS ;
- decap_139 DECAPx10_ASAP7_75t_R + PLACED ( 9720 46980 ) N ;
- decap_140 DECAPx10_ASAP7_75t_R + PLACED ( 9720 47250 ) FS ;
- decap_141 DECAPx10_ASAP7_75t_R + PLACED ( 9720 47520 ) N ;
- decap_142 DECAPx10_ASAP7_75t_R + PLACED ( 9720 47790 ) FS ;
- decap_143 DECAPx10_ASAP7_75t_R + PLACED ( 9720 48060 ) N ;
- decap_144 DECAPx10_ASAP7_75t_R + PLACED ( 9720 48330 ) FS ;
- decap_145 DECAPx10_ASAP7_75t_R + PLACED ( 9720 48600 ) N ;
- decap_146 DECAPx10_ASAP7_75t_R + PLACED ( 9720 48870 ) FS ;
- decap_147 DECAPx10_ASAP7_75t_R + PLACED ( 9720 49140 ) N ;
- decap_148 DECAPx10_ASAP7_75t_R + PLACED ( 9720 49410 ) FS ;
- decap_149 DECAPx10_ASAP7_75t_R + PLACED ( 9720 49680 ) N ;
- decap_150 DECAPx10_ASAP7_75t_R + PLACED ( 10800 45900 ) N ;
- decap_151 DECAPx10_ASAP7_75t_R + PLACED ( 10800 46170 ) FS ;
- decap_152 DECAPx10_ASAP7_75t_R + PLACED ( 10800 46440 ) N ;
- decap_153 DECAPx10_ASAP7_75t_R + PLACED ( 10800 46710 ) FS ;
- decap_154 DECAPx10_ASAP7_75t_R + PLACED ( 10800 46980 ) N ;
- decap_155 DECAPx10_ASAP7_75t_R + PLACED ( 10800 47250 ) FS ;
- decap_156 DECAPx10_ASAP7_75t_R + PLACED ( 10800 47520 ) N ;
- decap_157 DECAPx10_ASAP7_75t_R + PLACED ( 10800 47790 ) FS ;
- decap_158 DECAPx10_ASAP7_75t_R + PLACED ( 10800 48060 ) N ;
- decap_159 DECAPx10_ASAP7_75t_R + PLACED ( 10800 48330 ) FS ;
- decap_160 DECAPx10_ASAP7_75t_R + PLACED ( 10800 48600 ) N ;
- decap_161 DECAPx10_ASAP7_75t_R + PLACED ( 10800 48870 ) FS ;
- decap_162 DECAPx10_ASAP7_75t_R + PLACED ( 10800 49140 ) N ;
- decap_163 DECAPx10_ASAP7_75t_R + PLACED ( 10800 49410 ) FS ;
- decap_164 DECAPx10_ASAP7_75t_R + PLACED ( 10800 49680 ) N ;
- decap_165 DECAPx10_ASAP7_75t_R + PLACED ( 11880 45900 ) N ;
- decap_166 DECAPx10_ASAP7_75t_R + PLACED ( 11880 46170 ) FS ;
- decap_167 DECAPx10_ASAP7_75t_R + PLACED ( 11880 46440 ) N ;
- decap_168 DECAPx10_ASAP7_75t_R + PLACED ( 11880 46710 ) FS ;
- decap_169 DECAPx10_ASAP7_75t_R + PLACED ( 11880 46980 ) N ;
- decap_170 DECAPx10_ASAP7_75t_R + PLACED ( 11880 47250 ) FS ;
- decap_171 DECAPx10_ASAP7_75t_R + PLACED ( 11880 47520 ) N ;
- decap_172 DECAPx10_ASAP7_75t_R + PLACED ( 11880 47790 ) FS ;
- decap_173 DECAPx10_ASAP7_75t_R + PLACED ( 11880 48060 ) N ;
- decap_174 DECAPx10_ASAP7_75t_R + PLACED ( 11880 48330 ) FS ;
- decap_175 DECAPx10_ASAP7_75t_R + PLACED ( 11880 48600 ) N ;
- decap_176 DECAPx10_ASAP7_75t_R + PLACED ( 11880 48870 ) FS ;
- decap_177 DECAPx10_ASAP7_75t_R + PLACED ( 11880 49140 ) N ;
- decap_178 DECAPx10_ASAP7_75t_R + PLACED ( 11880 49410 ) FS ;
- decap_179 DECAPx10_ASAP7_75t_R + PLACED ( 11880 49680 ) N ;
- decap_180 DECAPx10_ASAP7_75t_R + PLACED ( 12960 45900 ) N ;
- decap_181 DECAPx10_ASAP7_75t_R + PLACED ( 12960 46170 ) FS ;
- decap_182 DECAPx10_ASAP7_75t_R + PLACED ( 12960 46440 ) N ;
- decap_183 DECAPx10_ASAP7_75t_R + PLACED ( 12960 46710 ) FS ;
- decap_184 DECAPx10_ASAP7_75t_R + PLACED ( 12960 46980 ) N ;
- decap_185 DECAPx10_ASAP7_75t_R + PLACED ( 12960 47250 ) FS ;
- decap_186 DECAPx10_ASAP7_75t_R + PLACED ( 12960 47520 ) N ;
- decap_187 DECAPx10_ASAP7_75t_R + PLACED ( 12960 47790 ) FS ;
- decap_188 DECAPx10_ASAP7_75t_R + PLACED ( 12960 48060 ) N ;
- decap_189 DECAPx10_ASAP7_75t_R + PLACED ( 12960 48330 ) FS ;
- decap_190 DECAPx10_ASAP7_75t_R + PLACED ( 12960 48600 ) N ;
- decap_191 DECAPx10_ASAP7_75t_R + PLACED ( 12960 48870 ) FS ;
- decap_192 DECAPx10_ASAP7_75t_R + PLACED ( 12960 49140 ) N ;
- decap_193 DECAPx10_ASAP7_75t_R + PLACED ( 12960 49410 ) FS ;
- decap_194 DECAPx10_ASAP7_75t_R + PLACED ( 12960 49680 ) N ;
- decap_195 DECAPx10_ASAP7_75t_R + PLACED ( 14040 45900 ) N ;
- decap_196 DECAPx10_ASAP7_75t_R + PLACED ( 14040 46170 ) FS ;
- decap_197 DECAPx10_ASAP7_75t_R + PLACED ( 14040 46440 ) N ;
- decap_198 DECAPx10_ASAP7_75t_R + PLACED ( 14040 46710 ) FS ;
- decap_199 DECAPx10_ASAP7_75t_R + PLACED ( 14040 46980 ) N ;
- decap_200 DECAPx10_ASAP7_75t_R + PLACED ( 14040 47250 ) FS ;
- decap_201 DECAPx10_ASAP7_75t_R + PLACED ( 14040 47520 ) N ;
- decap_202 DECAPx10_ASAP7_75t_R + PLACED ( 14040 47790 ) FS ;
- decap_203 DECAPx10_ASAP7_75t_R + PLACED ( 14040 48060 ) N ;
- decap_204 DECAPx10_ASAP7_75t_R + PLACED ( 14040 48330 ) FS ;
- decap_205 DECAPx10_ASAP7_75t_R + PLACED ( 14040 48600 ) N ;
- decap_206 DECAPx10_ASAP7_75t_R + PLACED ( 14040 48870 ) FS ;
- decap_207 DECAPx10_ASAP7_75t_R + PLACED ( 14040 49140 ) N ;
- decap_208 DECAPx10_ASAP7_75t_R + PLACED ( 14040 49410 ) FS ;
- decap_209 DECAPx10_ASAP7_75t_R + PLACED ( 14040 49680 ) N ;
- decap_210 DECAPx10_ASAP7_75t_R + PLACED ( 15120 45900 ) N ;
- decap_211 DECAPx10_ASAP7_75t_R + PLACED ( 15120 46170 ) FS ;
- decap_212 DECAPx10_ASAP7_75t_R + PLACED ( 15120 46440 ) N ;
- decap_213 DECAPx10_ASAP7_75t_R + PLACED ( 15120 46710 ) FS ;
- decap_214 DECAPx10_ASAP7_75t_R + PLACED ( 15120 46980 ) N ;
- decap_215 DECAPx10_ASAP7_75t_R + PLACED ( 15120 47250 ) FS ;
- decap_216 DECAPx10_ASAP7_75t_R + PLACED ( 15120 47520 ) N ;
- decap_217 DECAPx10_ASAP7_75t_R + PLACED ( 15120 47790 ) FS ;
- decap_218 DECAPx10_ASAP7_75t_R + PLACED ( 15120 48060 ) N ;
- decap_219 DECAPx10_ASAP7_75t_R + PLACED ( 15120 48330 ) FS ;
- decap_220 DECAPx10_ASAP7_75t_R + PLACED ( 15120 48600 ) N ;
- decap_221 DECAPx10_ASAP7_75t_R + PLACED ( 15120 48870 ) FS ;
- decap_222 DECAPx10_ASAP7_75t_R + PLACED ( 15120 49140 ) N ;
- decap_223 DECAPx10_ASAP7_75t_R + PLACED ( 15120 49410 ) FS ;
- decap_224 DECAPx10_ASAP7_75t_R + PLACED ( 15120 49680 ) N ;
- decap_225 DECAPx10_ASAP7_75t_R + PLACED ( 16200 45900 ) N ;
- decap_226 DECAPx10_ASAP7_75t_R + PLACED ( 16200 46170 ) FS ;
- decap_227 DECAPx10_ASAP7_75t_R + PLACED ( 16200 46440 ) N ;
- decap_228 DECAPx10_ASAP7_75t_R + PLACED ( 16200 46710 ) FS ;
- decap_229 DECAPx10_ASAP7_75t_R + PLACED ( 16200 46980 ) N ;
- decap_230 DECAPx10_ASAP7_75t_R + PLACED ( 16200 47250 ) FS ;
- decap_231 DECAPx10_ASAP7_75t_R + PLACED ( 16200 47520 ) N ;
- decap_232 DECAPx10_ASAP7_75t_R + PLACED ( 16200 47790 ) FS ;
- decap_233 DECAPx10_ASAP7_75t_R + PLACED ( 16200 48060 ) N ;
- decap_234 DECAPx10_ASAP7_75t_R + PLACED ( 16200 48330 ) FS ;
- decap_235 DECAPx10_ASAP7_75t_R + PLACED ( 16200 48600 ) N ;
- decap_236 DECAPx10_ASAP7_75t_R + PLACED ( 16200 48870 ) FS ;
- decap_237 DECAPx10_ASAP7_75t_R + PLACED ( 16200 49140 ) N ;
- decap_238 DECAPx10_ASAP7_75t_R + PLACED ( 16200 49410 ) FS ;
- decap_239 DECAPx10_ASAP7_75t_R + PLACED ( 16200 49680 ) N ;
- decap_240 DECAPx10_ASAP7_75t_R + PLACED ( 17280 45900 ) N ;
- decap_241 DECAPx10_ASAP7_75t_R + PLACED ( 17280 46170 ) FS ;
- decap_242 DECAPx10_ASAP7_75t_R + PLACED ( 17280 46440 ) N ;
- decap_243 DECAPx10_ASAP7_75t_R + PLACED ( 17280 46710 ) FS ;
- decap_244 DECAPx10_ASAP7_75t_R + PLACED ( 17280 46980 ) N ;
- decap_245 DECAPx10_ASAP7_75t_R + PLACED ( 17280 47250 ) FS ;
- decap_246 DECAPx10_ASAP7_75t_R + PLACED ( 17280 47520 ) N ;
- decap_247 DECAPx10_ASAP7_75t_R + PLACED ( 17280 47790 ) FS ;
- decap_248 DECAPx10_ASAP7_75t_R + PLACED ( 17280 48060 ) N ;
- decap_249 DECAPx10_ASAP7_75t_R + PLACED ( 17280 48330 ) FS ;
- decap_250 DECAPx10_ASAP7_75t_R + PLACED ( 17280 48600 ) N ;
- decap_251 DECAPx10_ASAP7_75t_R + PLACED ( 17280 48870 ) FS ;
- decap_252 DECAPx10_ASAP7_75t_R + PLACED ( 17280 49140 ) N ;
- decap_253 DECAPx10_ASAP7_75t_R + PLACED ( 17280 49410 ) FS ;
- decap_254 DECAPx10_ASAP7_75t_R + PLACED ( 17280 49680 ) N ;
- decap_255 DECAPx10_ASAP7_75t_R + PLACED ( 18360 45900 ) N ;
- decap_256 DECAPx10_ASAP7_75t_R + PLACED ( 18360 46170 ) FS ;
- decap_257 DECAPx10_ASAP7_75t_R + PLACED ( 18360 46440 ) N ;
- decap_258 DECAPx10_ASAP7_75t_R + PLACED ( 18360 46710 ) FS ;
- decap_259 DECAPx10_ASAP7_75t_R + PLACED ( 18360 46980 ) N ;
- decap_260 DECAPx10_ASAP7_75t_R + PLACED ( 18360 47250 ) FS ;
- decap_261 DECAPx10_ASAP7_75t_R + PLACED ( 18360 47520 ) N ;
- decap_262 DECAPx10_ASAP7_75t_R + PLACED ( 18360 47790 ) FS ;
- decap_263 DECAPx10_ASAP7_75t_R + PLACED ( 18360 48060 ) N ;
- decap_264 DECAPx10_ASAP7_75t_R + PLACED ( 18360 48330 ) FS ;
- decap_265 DECAPx10_ASAP7_75t_R + PLACED ( 18360 48600 ) N ;
- decap_266 DECAPx10_ASAP7_75t_R + PLACED ( 18360 48870 ) FS ;
- decap_267 DECAPx10_ASAP7_75t_R + PLACED ( 18360 49140 ) N ;
- decap_268 DECAPx10_ASAP7_75t_R + PLACED ( 18360 49410 ) FS ;
- decap_269 DECAPx10_ASAP7_75t_R + PLACED ( 18360 49680 ) N ;
- decap_270 DECAPx10_ASAP7_75t_R + PLACED ( 19440 45900 ) N ;
- decap_271 DECAPx10_ASAP7_75t_R + PLACED ( 19440 46170 ) FS ;
- decap_272 DECAPx10_ASAP7_75t_R + PLACED ( 19440 46440 ) N ;
- decap_273 DECAPx10_ASAP7_75t_R + PLACED ( 19440 46710 ) FS ;
- decap_274 DECAPx10_ASAP7_75t_R + PLACED ( 19440 46980 ) N ;
- decap_275 DECAPx10_ASAP7_75t_R + PLACED ( 19440 47250 ) FS ;
- decap_276 DECAPx10_ASAP7_75t_R + PLACED ( 19440 47520 ) N ;
- decap_277 DECAPx10_ASAP7_75t_R + PLACED ( 19440 47790 ) FS ;
- decap_278 DECAPx10_ASAP7_75t_R + PLACED ( 19440 48060 ) N ;
- decap_279 DECAPx10_ASAP7_75t_R + PLACED ( 19440 48330 ) FS ;
- decap_280 DECAPx10_ASAP7_75t_R + PLACED ( 19440 48600 ) N ;
- decap_281 DECAPx10_ASAP7_75t_R + PLACED ( 19440 48870 ) FS ;
- decap_282 DECAPx10_ASAP7_75t_R + PLACED ( 19440 49140 ) N ;
- decap_283 DECAPx10_ASAP7_75t_R + PLACED ( 19440 49410 ) FS ;
- decap_284 DECAPx10_ASAP7_75t_R + PLACED ( 19440 49680 ) N ;
- decap_285 DECAPx10_ASAP7_75t_R + PLACED ( 20520 45900 ) N ;
- decap_286 DECAPx10_ASAP7_75t_R + PLACED ( 20520 46170 ) FS ;
- decap_287 DECAPx10_ASAP7_75t_R + PLACED ( 20520 46440 ) N ;
- decap_288 DECAPx10_ASAP7_75t_R + PLACED ( 20520 46710 ) FS ;
- decap_289 DECAPx10_ASAP7_75t_R + PLACED ( 20520 46980 ) N ;
- decap_290 DECAPx10_ASAP7_75t_R + PLACED ( 20520 47250 ) FS ;
- decap_291 DECAPx10_ASAP7_75t_R + PLACED ( 20520 47520 ) N ;
- decap_292 DECAPx10_ASAP7_75t_R + PLACED ( 20520 47790 ) FS ;
- decap_293 DECAPx10_ASAP7_75t_R + PLACED ( 20520 48060 ) N ;
- decap_294 DECAPx10_ASAP7_75t_R + PLACED ( 20520 48330 ) FS ;
- decap_295 DECAPx10_ASAP7_75t_R + PLACED ( 20520 48600 ) N ;
- decap_296 DECAPx10_ASAP7_75t_R + PLACED ( 20520 48870 ) FS ;
- decap_297 DECAPx10_ASAP7_75t_R + PLACED ( 20520 49140 ) N ;
- decap_298 DECAPx10_ASAP7_75t_R + PLACED ( 20520 49410 ) FS ;
- decap_299 DECAPx10_ASAP7_75t_R + PLACED ( 20520 49680 ) N ;
- tap_170 TAPCELL_ASAP7_75t_R + PLACED ( 22032 45900 ) N ;
- tap_171 TAPCELL_ASAP7_75t_R + PLACED ( 22032 46170 ) FS ;
- tap_172 TAPCELL_ASAP7_75t_R + PLACED ( 22032 46440 ) N ;
- tap_173 TAPCELL_ASAP7_75t_R + PLACED ( 22032 46710 ) FS ;
- tap_174 TAPCELL_ASAP7_75t_R + PLACED ( 22032 46980 ) N ;
- tap_175 TAPCELL_ASAP7_75t_R + PLACED ( 22032 47250 ) FS ;
- tap_176 TAPCELL_ASAP7_75t_R + PLACED ( 22032 47520 ) N ;
- tap_177 TAPCELL_ASAP7_75t_R + PLACED ( 22032 47790 ) FS ;
- tap_178 TAPCELL_ASAP7_75t_R + PLACED ( 22032 48060 ) N ;
- tap_179 TAPCELL_ASAP7_75t_R + PLACED ( 22032 48330 ) FS ;
- tap_180 TAPCELL_ASAP7_75t_R + PLACED ( 22032 48600 ) N ;
- tap_181 TAPCELL_ASAP7_75t_R + PLACED ( 22032 48870 ) FS ;
- tap_182 TAPCELL_ASAP7_75t_R + PLACED ( 22032 49140 ) N ;
- tap_183 TAPCELL_ASAP7_75t_R + PLACED ( 22032 49410 ) FS ;
- tap_184 TAPCELL_ASAP7_75t_R + PLACED ( 22032 49680 ) N ;
END COMPONENTS

END DESIGN
