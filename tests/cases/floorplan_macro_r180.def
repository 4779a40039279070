VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcie_rxtl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62000 42000 ) ;
ROW ROW_0 asap7sc7p5t 1026 1080 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1026 1350 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1026 1620 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1026 1890 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1026 2160 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1026 2430 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1026 2700 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1026 2970 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1026 3240 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1026 3510 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1026 3780 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1026 4050 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1026 4320 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1026 4590 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1026 4860 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1026 5130 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1026 5400 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1026 5670 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1026 5940 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1026 6210 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1026 6480 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1026 6750 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1026 7020 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1026 7290 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1026 7560 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1026 7830 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1026 8100 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1026 8370 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1026 8640 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1026 8910 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1026 9180 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1026 9450 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1026 9720 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1026 9990 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1026 10260 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1026 10530 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1026 10800 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1026 11070 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1026 11340 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1026 11610 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1026 11880 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1026 12150 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1026 12420 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1026 12690 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1026 12960 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1026 13230 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1026 13500 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1026 13770 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1026 14040 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1026 14310 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1026 14580 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1026 14850 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1026 15120 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1026 15390 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1026 15660 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1026 15930 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1026 16200 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1026 16470 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1026 16740 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1026 17010 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1026 17280 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1026 17550 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1026 17820 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1026 18090 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1026 18360 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1026 18630 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1026 18900 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1026 19170 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1026 19440 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1026 19710 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1026 19980 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1026 20250 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1026 20520 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1026 20790 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1026 21060 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1026 21330 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1026 21600 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1026 21870 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1026 22140 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1026 22410 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1026 22680 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1026 22950 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1026 23220 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1026 23490 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1026 23760 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1026 24030 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1026 24300 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1026 24570 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1026 24840 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1026 25110 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1026 25380 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1026 25650 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1026 25920 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1026 26190 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1026 26460 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1026 26730 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1026 27000 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1026 27270 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1026 27540 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1026 27810 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1026 28080 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1026 28350 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1026 28620 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1026 28890 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1026 29160 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1026 29430 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1026 29700 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1026 29970 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1026 30240 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1026 30510 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1026 30780 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1026 31050 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1026 31320 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1026 31590 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1026 31860 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 1026 32130 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 1026 32400 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 1026 32670 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 1026 32940 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1026 33210 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 1026 33480 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1026 33750 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 1026 34020 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 1026 34290 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 1026 34560 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 1026 34830 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 1026 35100 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 1026 35370 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 1026 35640 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1026 35910 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 1026 36180 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 1026 36450 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 1026 36720 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 1026 36990 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 1026 37260 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1026 37530 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1026 37800 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 1026 38070 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1026 38340 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1026 38610 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 1026 38880 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 1026 39150 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 1026 39420 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 1026 39690 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 1026 39960 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1026 40230 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 1026 40500 N DO 1110 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_macro fakeregfile_64x64 + FIXED ( 10000 5000 ) S ;
END COMPONENTS
PINS 1 ;
    - wclk + NET wclk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 1 ;
    - wclk ( PIN wclk ) ( u_macro wclk ) + USE SIGNAL ;
END NETS
END DESIGN
