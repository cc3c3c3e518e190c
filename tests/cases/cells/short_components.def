VERSION 5.8 ;
DESIGN ptg_pipe ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_b TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) N ;
END COMPONENTS
END DESIGN
