VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skc_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 59940 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 19980 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20250 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 20520 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 20790 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 21060 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21330 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 21870 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 22140 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 22410 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 22680 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 22950 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 23220 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 23490 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 23760 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 24030 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 24300 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 24570 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 24840 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 25110 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 25380 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 25650 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 25920 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 26190 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 26460 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 26730 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 27000 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 27270 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 27540 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 27810 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 0 28080 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 0 28350 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 0 28620 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 0 28890 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 0 29160 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 0 29430 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 0 29700 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 0 29970 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 0 30240 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 0 30510 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 0 30780 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 0 31050 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 0 31320 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 0 31590 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 0 31860 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 0 32130 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 0 32400 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 0 32670 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 0 32940 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 0 33210 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 0 33480 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 0 33750 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 0 34020 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 0 34290 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 0 34560 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 0 34830 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 0 35100 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 0 35370 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 0 35640 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 0 35910 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 0 36180 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 0 36450 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 0 36720 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 0 36990 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 0 37260 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 0 37530 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 0 37800 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 0 38070 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 0 38340 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 0 38610 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 0 38880 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 0 39150 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 0 39420 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 0 39690 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 0 39960 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 0 40230 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 0 40500 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 0 40770 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 0 41040 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 0 41310 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 0 41580 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 0 41850 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 0 42120 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 0 42390 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 0 42660 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 0 42930 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 0 43200 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 0 43470 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 0 43740 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 0 44010 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 0 44280 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 0 44550 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 0 44820 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 0 45090 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 0 45360 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 0 45630 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 0 45900 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 0 46170 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 0 46440 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 0 46710 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 0 46980 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 0 47250 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 0 47520 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 0 47790 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 0 48060 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 0 48330 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 0 48600 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 0 48870 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 0 49140 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 0 49410 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 0 49680 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 0 49950 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 0 50220 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 0 50490 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 0 50760 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 0 51030 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 0 51300 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 0 51570 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 0 51840 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 0 52110 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 0 52380 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 0 52650 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 0 52920 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 0 53190 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 0 53460 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 0 53730 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 0 54000 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 0 54270 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 0 54540 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 0 54810 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 0 55080 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 0 55350 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 0 55620 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 0 55890 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 0 56160 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 0 56430 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 0 56700 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 0 56970 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 0 57240 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 0 57510 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 0 57780 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 0 58050 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 0 58320 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 0 58590 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 0 58860 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 0 59130 FS DO 3704 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 0 59400 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 0 59670 FS DO 3704 BY 1 STEP 54 0 ;
COMPONENTS 113 ;
    - spare_00_nand NAND2x1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - spare_00_inv INVx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - spare_00_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 10800 5400 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 29700 8100 ) N ;
    - u_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 48600 10800 ) N ;
    - u_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 67500 13500 ) N ;
    - u_flop4 SDFHx1_ASAP7_75t_R + PLACED ( 86400 16200 ) N ;
    - u_flop5 SDFHx1_ASAP7_75t_R + PLACED ( 105300 18900 ) N ;
    - u_flop6 SDFHx1_ASAP7_75t_R + PLACED ( 124200 21600 ) N ;
    - u_flop7 SDFHx1_ASAP7_75t_R + PLACED ( 143100 24300 ) N ;
    - u_flop8 SDFHx1_ASAP7_75t_R + PLACED ( 162000 27000 ) N ;
    - u_flop9 SDFHx1_ASAP7_75t_R + PLACED ( 180900 29700 ) N ;
    - u_logic0 NAND2x1_ASAP7_75t_R + PLACED ( 10800 1350 ) N ;
    - u_logic1 NAND2x1_ASAP7_75t_R + PLACED ( 11880 1350 ) N ;
    - u_logic2 NAND2x1_ASAP7_75t_R + PLACED ( 12960 1350 ) N ;
    - u_logic3 NAND2x1_ASAP7_75t_R + PLACED ( 14040 1350 ) N ;
    - u_logic4 NAND2x1_ASAP7_75t_R + PLACED ( 15120 1350 ) N ;
    - u_logic5 NAND2x1_ASAP7_75t_R + PLACED ( 16200 1350 ) N ;
    - u_logic6 NAND2x1_ASAP7_75t_R + PLACED ( 17280 1350 ) N ;
    - u_logic7 NAND2x1_ASAP7_75t_R + PLACED ( 18360 1350 ) N ;
    - u_logic8 NAND2x1_ASAP7_75t_R + PLACED ( 19440 1350 ) N ;
    - u_logic9 NAND2x1_ASAP7_75t_R + PLACED ( 20520 1350 ) N ;
    - u_logic10 NAND2x1_ASAP7_75t_R + PLACED ( 21600 1350 ) N ;
    - u_logic11 NAND2x1_ASAP7_75t_R + PLACED ( 22680 1350 ) N ;
    - u_logic12 NAND2x1_ASAP7_75t_R + PLACED ( 23760 1350 ) N ;
    - u_logic13 NAND2x1_ASAP7_75t_R + PLACED ( 24840 1350 ) N ;
    - u_logic14 NAND2x1_ASAP7_75t_R + PLACED ( 25920 1350 ) N ;
    - u_logic15 NAND2x1_ASAP7_75t_R + PLACED ( 27000 1350 ) N ;
    - u_logic16 NAND2x1_ASAP7_75t_R + PLACED ( 28080 1350 ) N ;
    - u_logic17 NAND2x1_ASAP7_75t_R + PLACED ( 29160 1350 ) N ;
    - u_logic18 NAND2x1_ASAP7_75t_R + PLACED ( 30240 1350 ) N ;
    - u_logic19 NAND2x1_ASAP7_75t_R + PLACED ( 31320 1350 ) N ;
    - u_logic20 NAND2x1_ASAP7_75t_R + PLACED ( 32400 1350 ) N ;
    - u_logic21 NAND2x1_ASAP7_75t_R + PLACED ( 33480 1350 ) N ;
    - u_logic22 NAND2x1_ASAP7_75t_R + PLACED ( 34560 1350 ) N ;
    - u_logic23 NAND2x1_ASAP7_75t_R + PLACED ( 35640 1350 ) N ;
    - u_logic24 NAND2x1_ASAP7_75t_R + PLACED ( 36720 1350 ) N ;
    - u_logic25 NAND2x1_ASAP7_75t_R + PLACED ( 37800 1350 ) N ;
    - u_logic26 NAND2x1_ASAP7_75t_R + PLACED ( 38880 1350 ) N ;
    - u_logic27 NAND2x1_ASAP7_75t_R + PLACED ( 39960 1350 ) N ;
    - u_logic28 NAND2x1_ASAP7_75t_R + PLACED ( 41040 1350 ) N ;
    - u_logic29 NAND2x1_ASAP7_75t_R + PLACED ( 42120 1350 ) N ;
    - u_logic30 NAND2x1_ASAP7_75t_R + PLACED ( 43200 1350 ) N ;
    - u_logic31 NAND2x1_ASAP7_75t_R + PLACED ( 44280 1350 ) N ;
    - u_logic32 NAND2x1_ASAP7_75t_R + PLACED ( 45360 1350 ) N ;
    - u_logic33 NAND2x1_ASAP7_75t_R + PLACED ( 46440 1350 ) N ;
    - u_logic34 NAND2x1_ASAP7_75t_R + PLACED ( 47520 1350 ) N ;
    - u_logic35 NAND2x1_ASAP7_75t_R + PLACED ( 48600 1350 ) N ;
    - u_logic36 NAND2x1_ASAP7_75t_R + PLACED ( 49680 1350 ) N ;
    - u_logic37 NAND2x1_ASAP7_75t_R + PLACED ( 50760 1350 ) N ;
    - u_logic38 NAND2x1_ASAP7_75t_R + PLACED ( 51840 1350 ) N ;
    - u_logic39 NAND2x1_ASAP7_75t_R + PLACED ( 52920 1350 ) N ;
    - u_logic40 NAND2x1_ASAP7_75t_R + PLACED ( 54000 1350 ) N ;
    - u_logic41 NAND2x1_ASAP7_75t_R + PLACED ( 55080 1350 ) N ;
    - u_logic42 NAND2x1_ASAP7_75t_R + PLACED ( 56160 1350 ) N ;
    - u_logic43 NAND2x1_ASAP7_75t_R + PLACED ( 57240 1350 ) N ;
    - u_logic44 NAND2x1_ASAP7_75t_R + PLACED ( 58320 1350 ) N ;
    - u_logic45 NAND2x1_ASAP7_75t_R + PLACED ( 59400 1350 ) N ;
    - u_logic46 NAND2x1_ASAP7_75t_R + PLACED ( 60480 1350 ) N ;
    - u_logic47 NAND2x1_ASAP7_75t_R + PLACED ( 61560 1350 ) N ;
    - u_logic48 NAND2x1_ASAP7_75t_R + PLACED ( 62640 1350 ) N ;
    - u_logic49 NAND2x1_ASAP7_75t_R + PLACED ( 63720 1350 ) N ;
    - u_logic50 NAND2x1_ASAP7_75t_R + PLACED ( 64800 1350 ) N ;
    - u_logic51 NAND2x1_ASAP7_75t_R + PLACED ( 65880 1350 ) N ;
    - u_logic52 NAND2x1_ASAP7_75t_R + PLACED ( 66960 1350 ) N ;
    - u_logic53 NAND2x1_ASAP7_75t_R + PLACED ( 68040 1350 ) N ;
    - u_logic54 NAND2x1_ASAP7_75t_R + PLACED ( 69120 1350 ) N ;
    - u_logic55 NAND2x1_ASAP7_75t_R + PLACED ( 70200 1350 ) N ;
    - u_logic56 NAND2x1_ASAP7_75t_R + PLACED ( 71280 1350 ) N ;
    - u_logic57 NAND2x1_ASAP7_75t_R + PLACED ( 72360 1350 ) N ;
    - u_logic58 NAND2x1_ASAP7_75t_R + PLACED ( 73440 1350 ) N ;
    - u_logic59 NAND2x1_ASAP7_75t_R + PLACED ( 74520 1350 ) N ;
    - u_logic60 NAND2x1_ASAP7_75t_R + PLACED ( 75600 1350 ) N ;
    - u_logic61 NAND2x1_ASAP7_75t_R + PLACED ( 76680 1350 ) N ;
    - u_logic62 NAND2x1_ASAP7_75t_R + PLACED ( 77760 1350 ) N ;
    - u_logic63 NAND2x1_ASAP7_75t_R + PLACED ( 78840 1350 ) N ;
    - u_logic64 NAND2x1_ASAP7_75t_R + PLACED ( 79920 1350 ) N ;
    - u_logic65 NAND2x1_ASAP7_75t_R + PLACED ( 81000 1350 ) N ;
    - u_logic66 NAND2x1_ASAP7_75t_R + PLACED ( 82080 1350 ) N ;
    - u_logic67 NAND2x1_ASAP7_75t_R + PLACED ( 83160 1350 ) N ;
    - u_logic68 NAND2x1_ASAP7_75t_R + PLACED ( 84240 1350 ) N ;
    - u_logic69 NAND2x1_ASAP7_75t_R + PLACED ( 85320 1350 ) N ;
    - u_logic70 NAND2x1_ASAP7_75t_R + PLACED ( 86400 1350 ) N ;
    - u_logic71 NAND2x1_ASAP7_75t_R + PLACED ( 87480 1350 ) N ;
    - u_logic72 NAND2x1_ASAP7_75t_R + PLACED ( 88560 1350 ) N ;
    - u_logic73 NAND2x1_ASAP7_75t_R + PLACED ( 89640 1350 ) N ;
    - u_logic74 NAND2x1_ASAP7_75t_R + PLACED ( 90720 1350 ) N ;
    - u_logic75 NAND2x1_ASAP7_75t_R + PLACED ( 91800 1350 ) N ;
    - u_logic76 NAND2x1_ASAP7_75t_R + PLACED ( 92880 1350 ) N ;
    - u_logic77 NAND2x1_ASAP7_75t_R + PLACED ( 93960 1350 ) N ;
    - u_logic78 NAND2x1_ASAP7_75t_R + PLACED ( 95040 1350 ) N ;
    - u_logic79 NAND2x1_ASAP7_75t_R + PLACED ( 96120 1350 ) N ;
    - u_logic80 NAND2x1_ASAP7_75t_R + PLACED ( 97200 1350 ) N ;
    - u_logic81 NAND2x1_ASAP7_75t_R + PLACED ( 98280 1350 ) N ;
    - u_logic82 NAND2x1_ASAP7_75t_R + PLACED ( 99360 1350 ) N ;
    - u_logic83 NAND2x1_ASAP7_75t_R + PLACED ( 100440 1350 ) N ;
    - u_logic84 NAND2x1_ASAP7_75t_R + PLACED ( 101520 1350 ) N ;
    - u_logic85 NAND2x1_ASAP7_75t_R + PLACED ( 102600 1350 ) N ;
    - u_logic86 NAND2x1_ASAP7_75t_R + PLACED ( 103680 1350 ) N ;
    - u_logic87 NAND2x1_ASAP7_75t_R + PLACED ( 104760 1350 ) N ;
    - u_logic88 NAND2x1_ASAP7_75t_R + PLACED ( 105840 1350 ) N ;
    - u_logic89 NAND2x1_ASAP7_75t_R + PLACED ( 106920 1350 ) N ;
    - u_logic90 NAND2x1_ASAP7_75t_R + PLACED ( 108000 1350 ) N ;
    - u_logic91 NAND2x1_ASAP7_75t_R + PLACED ( 109080 1350 ) N ;
    - u_logic92 NAND2x1_ASAP7_75t_R + PLACED ( 110160 1350 ) N ;
    - u_logic93 NAND2x1_ASAP7_75t_R + PLACED ( 111240 1350 ) N ;
    - u_logic94 NAND2x1_ASAP7_75t_R + PLACED ( 112320 1350 ) N ;
    - u_logic95 NAND2x1_ASAP7_75t_R + PLACED ( 113400 1350 ) N ;
    - u_logic96 NAND2x1_ASAP7_75t_R + PLACED ( 114480 1350 ) N ;
    - u_logic97 NAND2x1_ASAP7_75t_R + PLACED ( 115560 1350 ) N ;
    - u_logic98 NAND2x1_ASAP7_75t_R + PLACED ( 116640 1350 ) N ;
    - u_logic99 NAND2x1_ASAP7_75t_R + PLACED ( 117720 1350 ) N ;
END COMPONENTS
END DESIGN
