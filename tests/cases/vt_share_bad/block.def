VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u1 NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u2 INVx1_ASAP7_75t_SL + PLACED ( 0 270 ) N ;
    - u3 INVx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - t1 TAPCELL_ASAP7_75t_R + PLACED ( 0 810 ) N ;
END COMPONENTS
END DESIGN
