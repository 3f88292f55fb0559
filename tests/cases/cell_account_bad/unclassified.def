VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_account_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
COMPONENTS 7 ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - _101_ NAND2x1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - u_core.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
    - hold3 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2916 1080 ) N ;
    - hold7 NAND2x1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3240 1080 ) N ;
    - debug_probe0 BUFx2_ASAP7_75t_R + PLACED ( 3564 1080 ) N ;
    - FILLER_0_4 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3888 1080 ) N ;
END COMPONENTS
END DESIGN
