# Lane cells over the SLVT share
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN visor_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4860 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 70 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 70 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 540 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 810 ) FS ;
    - u_acc_0 FAx1_ASAP7_75t_SL + PLACED ( 756 540 ) N ;
    - u_acc_1 FAx1_ASAP7_75t_SL + PLACED ( 1620 540 ) N ;
    - u_acc_2 FAx1_ASAP7_75t_SL + PLACED ( 756 810 ) FS ;
    - u_acc_3 FAx1_ASAP7_75t_SL + PLACED ( 1620 810 ) FS ;
    - u_sel_0 AO22x1_ASAP7_75t_R + PLACED ( 2484 540 ) N ;
    - u_sel_1 AO22x1_ASAP7_75t_R + PLACED ( 2484 810 ) FS ;
    - u_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2916 540 ) N ;
    - u_reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2916 810 ) FS ;
    - u_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 4104 540 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_L
      + PLACED ( 4104 810 ) FS ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4428 540 ) N ;
    - FILLER_1_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4428 810 ) FS ;
END COMPONENTS
END DESIGN
