# ==============================================================================
# placed.def  Faulty placed chip for the floorplan check
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nfe_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2601000 2601000 ) ;
ROW ROW_0 CoreSite 381120 378000 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 381120 381780 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 381120 385560 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 381120 389340 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 381120 393120 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 381120 396900 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 381120 400680 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 381120 404460 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 381120 408240 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 381120 412020 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 381120 415800 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 381120 419580 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 381120 423360 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 381120 427140 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 381120 430920 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 381120 434700 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 381120 438480 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 381120 442260 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 381120 446040 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 381120 449820 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 381120 453600 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 381120 457380 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 381120 461160 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 381120 464940 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 381120 468720 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 381120 472500 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 381120 476280 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 381120 480060 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 381120 483840 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 381120 487620 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 381120 491400 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 381120 495180 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 381120 498960 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 381120 502740 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 381120 506520 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 381120 510300 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 381120 514080 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 381120 517860 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 381120 521640 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 381120 525420 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 381120 529200 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 381120 532980 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 381120 536760 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 381120 540540 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 381120 544320 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 381120 548100 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 381120 551880 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 381120 555660 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 381120 559440 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 381120 563220 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 381120 567000 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 381120 570780 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 381120 574560 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 381120 578340 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 381120 582120 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 381120 585900 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 381120 589680 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 381120 593460 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 381120 597240 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 381120 601020 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 381120 604800 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 381120 608580 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 381120 612360 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 381120 616140 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 381120 619920 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 381120 623700 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 381120 627480 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 381120 631260 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 381120 635040 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 381120 638820 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 381120 642600 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 381120 646380 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 381120 650160 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 381120 653940 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 381120 657720 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 381120 661500 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 381120 665280 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 381120 669060 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 381120 672840 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 381120 676620 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 381120 680400 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 381120 684180 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 381120 687960 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 381120 691740 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 381120 695520 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 381120 699300 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 381120 703080 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 381120 706860 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 381120 710640 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 381120 714420 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 381120 718200 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 381120 721980 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 381120 725760 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 381120 729540 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 381120 733320 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 381120 737100 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 381120 740880 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 381120 744660 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 381120 748440 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 381120 752220 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 381120 756000 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 381120 759780 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 381120 763560 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 381120 767340 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 381120 771120 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 381120 774900 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 381120 778680 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 381120 782460 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 381120 786240 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 381120 790020 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 381120 793800 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 381120 797580 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 381120 801360 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 381120 805140 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 381120 808920 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 381120 812700 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 381120 816480 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 381120 820260 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 381120 824040 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 381120 827820 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 381120 831600 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 381120 835380 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 381120 839160 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 381120 842940 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 381120 846720 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 381120 850500 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 381120 854280 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 381120 858060 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 381120 861840 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 381120 865620 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 381120 869400 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 381120 873180 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 381120 876960 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 381120 880740 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 381120 884520 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 381120 888300 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 381120 892080 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 381120 895860 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 381120 899640 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 381120 903420 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 381120 907200 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 381120 910980 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 381120 914760 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 381120 918540 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 381120 922320 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 381120 926100 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 381120 929880 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 381120 933660 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 381120 937440 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 381120 941220 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 381120 945000 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 381120 948780 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 381120 952560 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_153 CoreSite 381120 956340 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_154 CoreSite 381120 960120 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_155 CoreSite 381120 963900 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_156 CoreSite 381120 967680 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 381120 971460 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_158 CoreSite 381120 975240 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_159 CoreSite 381120 979020 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_160 CoreSite 381120 982800 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_161 CoreSite 381120 986580 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_162 CoreSite 381120 990360 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_163 CoreSite 381120 994140 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_164 CoreSite 381120 997920 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_165 CoreSite 381120 1001700 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_166 CoreSite 381120 1005480 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_167 CoreSite 381120 1009260 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_168 CoreSite 381120 1013040 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_169 CoreSite 381120 1016820 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_170 CoreSite 381120 1020600 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_171 CoreSite 381120 1024380 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_172 CoreSite 381120 1028160 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_173 CoreSite 381120 1031940 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_174 CoreSite 381120 1035720 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_175 CoreSite 381120 1039500 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_176 CoreSite 381120 1043280 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_177 CoreSite 381120 1047060 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_178 CoreSite 381120 1050840 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_179 CoreSite 381120 1054620 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_180 CoreSite 381120 1058400 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_181 CoreSite 381120 1062180 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_182 CoreSite 381120 1065960 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_183 CoreSite 381120 1069740 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_184 CoreSite 381120 1073520 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_185 CoreSite 381120 1077300 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_186 CoreSite 381120 1081080 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_187 CoreSite 381120 1084860 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_188 CoreSite 381120 1088640 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_189 CoreSite 381120 1092420 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_190 CoreSite 381120 1096200 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_191 CoreSite 381120 1099980 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_192 CoreSite 381120 1103760 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_193 CoreSite 381120 1107540 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_194 CoreSite 381120 1111320 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_195 CoreSite 381120 1115100 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_196 CoreSite 381120 1118880 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_197 CoreSite 381120 1122660 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_198 CoreSite 381120 1126440 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_199 CoreSite 381120 1130220 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 381120 1134000 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_201 CoreSite 381120 1137780 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_202 CoreSite 381120 1141560 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_203 CoreSite 381120 1145340 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_204 CoreSite 381120 1149120 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_205 CoreSite 381120 1152900 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_206 CoreSite 381120 1156680 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_207 CoreSite 381120 1160460 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_208 CoreSite 381120 1164240 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_209 CoreSite 381120 1168020 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_210 CoreSite 381120 1171800 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_211 CoreSite 381120 1175580 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_212 CoreSite 381120 1179360 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_213 CoreSite 381120 1183140 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_214 CoreSite 381120 1186920 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_215 CoreSite 381120 1190700 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_216 CoreSite 381120 1194480 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_217 CoreSite 381120 1198260 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_218 CoreSite 381120 1202040 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_219 CoreSite 381120 1205820 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_220 CoreSite 381120 1209600 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_221 CoreSite 381120 1213380 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_222 CoreSite 381120 1217160 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_223 CoreSite 381120 1220940 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_224 CoreSite 381120 1224720 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_225 CoreSite 381120 1228500 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_226 CoreSite 381120 1232280 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_227 CoreSite 381120 1236060 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_228 CoreSite 381120 1239840 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_229 CoreSite 381120 1243620 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_230 CoreSite 381120 1247400 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_231 CoreSite 381120 1251180 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_232 CoreSite 381120 1254960 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_233 CoreSite 381120 1258740 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_234 CoreSite 381120 1262520 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_235 CoreSite 381120 1266300 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_236 CoreSite 381120 1270080 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_237 CoreSite 381120 1273860 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_238 CoreSite 381120 1277640 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_239 CoreSite 381120 1281420 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_240 CoreSite 381120 1285200 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_241 CoreSite 381120 1288980 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_242 CoreSite 381120 1292760 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_243 CoreSite 381120 1296540 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_244 CoreSite 381120 1300320 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_245 CoreSite 381120 1304100 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_246 CoreSite 381120 1307880 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_247 CoreSite 381120 1311660 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_248 CoreSite 381120 1315440 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_249 CoreSite 381120 1319220 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_250 CoreSite 381120 1323000 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_251 CoreSite 381120 1326780 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_252 CoreSite 381120 1330560 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_253 CoreSite 381120 1334340 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_254 CoreSite 381120 1338120 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_255 CoreSite 381120 1341900 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_256 CoreSite 381120 1345680 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_257 CoreSite 381120 1349460 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_258 CoreSite 381120 1353240 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_259 CoreSite 381120 1357020 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_260 CoreSite 381120 1360800 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_261 CoreSite 381120 1364580 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_262 CoreSite 381120 1368360 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_263 CoreSite 381120 1372140 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_264 CoreSite 381120 1375920 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_265 CoreSite 381120 1379700 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_266 CoreSite 381120 1383480 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_267 CoreSite 381120 1387260 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_268 CoreSite 381120 1391040 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_269 CoreSite 381120 1394820 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_270 CoreSite 381120 1398600 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_271 CoreSite 381120 1402380 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_272 CoreSite 381120 1406160 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_273 CoreSite 381120 1409940 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_274 CoreSite 381120 1413720 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_275 CoreSite 381120 1417500 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_276 CoreSite 381120 1421280 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_277 CoreSite 381120 1425060 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_278 CoreSite 381120 1428840 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_279 CoreSite 381120 1432620 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_280 CoreSite 381120 1436400 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_281 CoreSite 381120 1440180 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_282 CoreSite 381120 1443960 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_283 CoreSite 381120 1447740 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_284 CoreSite 381120 1451520 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_285 CoreSite 381120 1455300 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_286 CoreSite 381120 1459080 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_287 CoreSite 381120 1462860 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_288 CoreSite 381120 1466640 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_289 CoreSite 381120 1470420 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_290 CoreSite 381120 1474200 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_291 CoreSite 381120 1477980 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_292 CoreSite 381120 1481760 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_293 CoreSite 381120 1485540 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_294 CoreSite 381120 1489320 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_295 CoreSite 381120 1493100 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_296 CoreSite 381120 1496880 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_297 CoreSite 381120 1500660 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_298 CoreSite 381120 1504440 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_299 CoreSite 381120 1508220 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_300 CoreSite 381120 1512000 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_301 CoreSite 381120 1515780 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_302 CoreSite 381120 1519560 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_303 CoreSite 381120 1523340 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_304 CoreSite 381120 1527120 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_305 CoreSite 381120 1530900 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_306 CoreSite 381120 1534680 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_307 CoreSite 381120 1538460 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_308 CoreSite 381120 1542240 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_309 CoreSite 381120 1546020 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_310 CoreSite 381120 1549800 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_311 CoreSite 381120 1553580 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_312 CoreSite 381120 1557360 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_313 CoreSite 381120 1561140 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_314 CoreSite 381120 1564920 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_315 CoreSite 381120 1568700 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_316 CoreSite 381120 1572480 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_317 CoreSite 381120 1576260 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_318 CoreSite 381120 1580040 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_319 CoreSite 381120 1583820 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_320 CoreSite 381120 1587600 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_321 CoreSite 381120 1591380 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_322 CoreSite 381120 1595160 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_323 CoreSite 381120 1598940 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_324 CoreSite 381120 1602720 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_325 CoreSite 381120 1606500 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_326 CoreSite 381120 1610280 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_327 CoreSite 381120 1614060 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_328 CoreSite 381120 1617840 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_329 CoreSite 381120 1621620 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_330 CoreSite 381120 1625400 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_331 CoreSite 381120 1629180 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_332 CoreSite 381120 1632960 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_333 CoreSite 381120 1636740 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_334 CoreSite 381120 1640520 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_335 CoreSite 381120 1644300 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_336 CoreSite 381120 1648080 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_337 CoreSite 381120 1651860 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_338 CoreSite 381120 1655640 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_339 CoreSite 381120 1659420 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_340 CoreSite 381120 1663200 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_341 CoreSite 381120 1666980 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_342 CoreSite 381120 1670760 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_343 CoreSite 381120 1674540 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_344 CoreSite 381120 1678320 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_345 CoreSite 381120 1682100 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_346 CoreSite 381120 1685880 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_347 CoreSite 381120 1689660 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_348 CoreSite 381120 1693440 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_349 CoreSite 381120 1697220 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_350 CoreSite 381120 1701000 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_351 CoreSite 381120 1704780 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_352 CoreSite 381120 1708560 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_353 CoreSite 381120 1712340 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_354 CoreSite 381120 1716120 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_355 CoreSite 381120 1719900 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_356 CoreSite 381120 1723680 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_357 CoreSite 381120 1727460 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_358 CoreSite 381120 1731240 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_359 CoreSite 381120 1735020 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_360 CoreSite 381120 1738800 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_361 CoreSite 381120 1742580 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_362 CoreSite 381120 1746360 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_363 CoreSite 381120 1750140 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_364 CoreSite 381120 1753920 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_365 CoreSite 381120 1757700 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_366 CoreSite 381120 1761480 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_367 CoreSite 381120 1765260 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_368 CoreSite 381120 1769040 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_369 CoreSite 381120 1772820 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_370 CoreSite 381120 1776600 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_371 CoreSite 381120 1780380 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_372 CoreSite 381120 1784160 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_373 CoreSite 381120 1787940 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_374 CoreSite 381120 1791720 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_375 CoreSite 381120 1795500 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_376 CoreSite 381120 1799280 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_377 CoreSite 381120 1803060 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_378 CoreSite 381120 1806840 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_379 CoreSite 381120 1810620 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_380 CoreSite 381120 1814400 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_381 CoreSite 381120 1818180 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_382 CoreSite 381120 1821960 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_383 CoreSite 381120 1825740 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_384 CoreSite 381120 1829520 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_385 CoreSite 381120 1833300 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_386 CoreSite 381120 1837080 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_387 CoreSite 381120 1840860 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_388 CoreSite 381120 1844640 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_389 CoreSite 381120 1848420 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_390 CoreSite 381120 1852200 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_391 CoreSite 381120 1855980 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_392 CoreSite 381120 1859760 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_393 CoreSite 381120 1863540 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_394 CoreSite 381120 1867320 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_395 CoreSite 381120 1871100 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_396 CoreSite 381120 1874880 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_397 CoreSite 381120 1878660 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_398 CoreSite 381120 1882440 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_399 CoreSite 381120 1886220 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_400 CoreSite 381120 1890000 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_401 CoreSite 381120 1893780 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_402 CoreSite 381120 1897560 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_403 CoreSite 381120 1901340 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_404 CoreSite 381120 1905120 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_405 CoreSite 381120 1908900 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_406 CoreSite 381120 1912680 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_407 CoreSite 381120 1916460 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_408 CoreSite 381120 1920240 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_409 CoreSite 381120 1924020 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_410 CoreSite 381120 1927800 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_411 CoreSite 381120 1931580 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_412 CoreSite 381120 1935360 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_413 CoreSite 381120 1939140 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_414 CoreSite 381120 1942920 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_415 CoreSite 381120 1946700 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_416 CoreSite 381120 1950480 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_417 CoreSite 381120 1954260 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_418 CoreSite 381120 1958040 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_419 CoreSite 381120 1961820 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_420 CoreSite 381120 1965600 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_421 CoreSite 381120 1969380 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_422 CoreSite 381120 1973160 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_423 CoreSite 381120 1976940 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_424 CoreSite 381120 1980720 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_425 CoreSite 381120 1984500 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_426 CoreSite 381120 1988280 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_427 CoreSite 381120 1992060 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_428 CoreSite 381120 1995840 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_429 CoreSite 381120 1999620 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_430 CoreSite 381120 2003400 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_431 CoreSite 381120 2007180 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_432 CoreSite 381120 2010960 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_433 CoreSite 381120 2014740 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_434 CoreSite 381120 2018520 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_435 CoreSite 381120 2022300 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_436 CoreSite 381120 2026080 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_437 CoreSite 381120 2029860 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_438 CoreSite 381120 2033640 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_439 CoreSite 381120 2037420 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_440 CoreSite 381120 2041200 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_441 CoreSite 381120 2044980 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_442 CoreSite 381120 2048760 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_443 CoreSite 381120 2052540 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_444 CoreSite 381120 2056320 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_445 CoreSite 381120 2060100 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_446 CoreSite 381120 2063880 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_447 CoreSite 381120 2067660 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_448 CoreSite 381120 2071440 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_449 CoreSite 381120 2075220 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_450 CoreSite 381120 2079000 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_451 CoreSite 381120 2082780 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_452 CoreSite 381120 2086560 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_453 CoreSite 381120 2090340 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_454 CoreSite 381120 2094120 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_455 CoreSite 381120 2097900 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_456 CoreSite 381120 2101680 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_457 CoreSite 381120 2105460 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_458 CoreSite 381120 2109240 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_459 CoreSite 381120 2113020 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_460 CoreSite 381120 2116800 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_461 CoreSite 381120 2120580 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_462 CoreSite 381120 2124360 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_463 CoreSite 381120 2128140 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_464 CoreSite 381120 2131920 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_465 CoreSite 381120 2135700 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_466 CoreSite 381120 2139480 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_467 CoreSite 381120 2143260 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_468 CoreSite 381120 2147040 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_469 CoreSite 381120 2150820 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_470 CoreSite 381120 2154600 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_471 CoreSite 381120 2158380 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_472 CoreSite 381120 2162160 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_473 CoreSite 381120 2165940 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_474 CoreSite 381120 2169720 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_475 CoreSite 381120 2173500 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_476 CoreSite 381120 2177280 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_477 CoreSite 381120 2181060 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_478 CoreSite 381120 2184840 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_479 CoreSite 381120 2188620 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_480 CoreSite 381120 2192400 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_481 CoreSite 381120 2196180 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_482 CoreSite 381120 2199960 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_483 CoreSite 381120 2203740 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_484 CoreSite 381120 2207520 N DO 3830 BY 1 STEP 480 0 ;
ROW ROW_485 CoreSite 381120 2211300 FS DO 3830 BY 1 STEP 480 0 ;
ROW ROW_486 CoreSite 381120 2215080 N DO 3830 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_core.u_page_store.g_bank\[0\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 800000 400000 ) W ;
    - u_flop sg13g2_sdfrbpq_1 + PLACED ( 1500000 1500000 ) N ;
    - u_pad_onfi_clk sg13g2_IOPadIn + PLACED ( 1200000 2281000 ) FS ;
    - u_spare sg13g2_inv_1 + PLACED ( 420000 2150000 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
