VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wmb_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1620 ) ;
ROW ROW_0 asap7sc7p5t 270 270 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 270 540 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 270 810 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 270 1080 FS DO 30 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - r0 SDFHx1_ASAP7_75t_R + PLACED ( 270 270 ) N ;
    - r1 SDFHx1_ASAP7_75t_R + PLACED ( 270 1080 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 270 540 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 540 540 ) FS ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 810 540 ) FS ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 1080 540 ) FS ;
    - hold5 BUFx2_ASAP7_75t_R + PLACED ( 1350 540 ) FS ;
    - hold6 BUFx2_ASAP7_75t_R + PLACED ( 1620 540 ) FS ;
    - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 270 810 ) N ;
    - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 432 810 ) N ;
    - u_inv2 INVx1_ASAP7_75t_SL + PLACED ( 594 810 ) N ;
    - u_inv3 INVx1_ASAP7_75t_SL + PLACED ( 756 810 ) N ;
    - u_inv4 INVx1_ASAP7_75t_SL + PLACED ( 918 810 ) N ;
    - u_inv5 INVx1_ASAP7_75t_SL + PLACED ( 1080 810 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 1080 12 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( r0 CLK ) ( r1 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
