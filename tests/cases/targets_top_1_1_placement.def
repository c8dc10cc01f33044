# Release 1.1 top: its header, tracks and partition placements, cut from its final DEF (13_m6_eco.def) by make targets-tracks-case
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wmb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 700920 152820 ) ;
TRACKS X 116 DO 8760 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 1909 STEP 80 LAYER Pad ;
TRACKS X 116 DO 8760 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 1909 STEP 80 LAYER M9 ;
TRACKS X 116 DO 8760 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 1909 STEP 80 LAYER M8 ;
TRACKS X 16 DO 10952 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 2388 STEP 64 LAYER M7 ;
TRACKS X 60 DO 14601 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 2388 STEP 64 LAYER M6 ;
TRACKS X 12 DO 14603 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 3184 STEP 48 LAYER M5 ;
TRACKS X 45 DO 19469 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 3184 STEP 48 LAYER M4 ;
TRACKS X 9 DO 19470 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 4245 STEP 36 LAYER M3 ;
TRACKS X 9 DO 19470 STEP 36 LAYER M2 ;
TRACKS X 9 DO 19470 STEP 36 LAYER M2 ;
TRACKS X 9 DO 19470 STEP 36 LAYER M2 ;
TRACKS X 9 DO 19470 STEP 36 LAYER M2 ;
TRACKS X 9 DO 19470 STEP 36 LAYER M2 ;
TRACKS X 9 DO 19470 STEP 36 LAYER M2 ;
TRACKS X 9 DO 19470 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 566 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 566 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 566 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 566 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 566 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 566 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 565 STEP 270 LAYER M2 ;
TRACKS X 9 DO 19470 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 4245 STEP 36 LAYER M1 ;
GCELLGRID X 0 DO 1229 STEP 570 ;
GCELLGRID Y 0 DO 268 STEP 570 ;
VIAS 15 ;
    - via1_2_294084_18_1_8169_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 8169  ;
    - via1_2_698760_18_1_19410_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 19410  ;
    - via1_2_6912_18_1_192_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 192  ;
    - via1_2_10044_18_1_279_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 279  ;
    - via1_2_9612_18_1_267_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 267  ;
    - via1_2_280368_18_1_7788_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 7788  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
    - via6_7_544_288_4_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 4 7  ;
    - via7_8_544_1600_21_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 4  + ROWCOL 21 7  ;
    - via8_9_1600_1600_14_14_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 39 39 20  + ROWCOL 14 14  ;
    - via4_5_216_96_2_1_250_58 + VIARULE M5_M4widePWR0p864 + CUTSIZE 216 24  + LAYERS M4 V4 M5  + CUTSPACING 34 34  + ENCLOSURE 0 7 0 0  + ROWCOL 2 1  ;
    - via5_6_216_288_1_4_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 9 0 0 0  + ROWCOL 1 4  ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 2000
    ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - u_bank0 wmb_bank + FIXED ( 0 68040 ) N ;
    - u_bank1 wmb_bank + FIXED ( 177984 68040 ) N ;
    - u_bank2 wmb_bank + FIXED ( 355968 68040 ) N ;
    - u_bank3 wmb_bank + FIXED ( 533952 68040 ) N ;
END COMPONENTS
END DESIGN
