# Bad input for cell-mix: a square outline, three SLVT cells of four, and a nearly empty core.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fcj_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_1 asap7sc7p5t 1080 1080 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1350 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_one INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) FS ;
    - u_two NAND2x1_ASAP7_75t_SL + PLACED ( 2160 1080 ) FS ;
    - u_three BUFx2_ASAP7_75t_SL + PLACED ( 3240 1080 ) FS ;
    - u_four DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
END COMPONENTS
END DESIGN
