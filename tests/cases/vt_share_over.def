VERSION 5.8 ;
DESIGN vt_share_over ;
UNITS DISTANCES MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
- tap0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- fill0 FILLERxp5_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
- u0 INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
- u1 NAND2x1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
- u2 BUFx2_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
- u3 INVx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
- u4 INVx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
- u5 INVx1_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
- u6 INVx1_ASAP7_75t_L + PLACED ( 8000 0 ) N ;
- u7 INVx1_ASAP7_75t_L + PLACED ( 9000 0 ) N ;
- u8 DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 270 ) N ;
- u9 SDFHx1_ASAP7_75t_R + PLACED ( 3000 270 ) N ;
END COMPONENTS
END DESIGN
