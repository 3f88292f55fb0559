VERSION 5.8 ;
DESIGN pbe_part ;
UNITS DISTANCES MICRONS 1000 ;
COMPONENTS 35 ;
    - spare_grid0_tie TIELOx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - u_logic NAND2x1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_out INVx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - spare_grid0_nand2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - spare_grid0_nand2x1_1 NAND2x1_ASAP7_75t_R + PLACED ( 2430 1080 ) N ;
    - spare_grid0_nand2x1_2 NAND2x1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - spare_grid0_nand2x1_3 NAND2x1_ASAP7_75t_R + PLACED ( 2970 1080 ) N ;
    - spare_grid0_nand2x1_4 NAND2x1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - spare_grid0_nand2x1_5 NAND2x1_ASAP7_75t_R + PLACED ( 3510 1080 ) N ;
    - spare_grid0_nand2x1_6 NAND2x1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - spare_grid0_nand2x1_7 NAND2x1_ASAP7_75t_R + PLACED ( 4050 1080 ) N ;
    - spare_grid0_nand2x1_8 NAND2x1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - spare_grid0_nand2x1_9 NAND2x1_ASAP7_75t_R + PLACED ( 4590 1080 ) N ;
    - spare_grid0_nand2x1_10 NAND2x1_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - spare_grid0_nand2x1_11 NAND2x1_ASAP7_75t_R + PLACED ( 5130 1080 ) N ;
    - spare_grid0_nand2x1_12 NAND2x1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - spare_grid0_nand2x1_13 NAND2x1_ASAP7_75t_R + PLACED ( 5670 1080 ) N ;
    - spare_grid0_nand2x1_14 NAND2x1_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
    - spare_grid0_nand2x1_15 NAND2x1_ASAP7_75t_R + PLACED ( 6210 1080 ) N ;
    - spare_grid0_nand2x1_16 NAND2x1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - spare_grid0_nand2x1_17 NAND2x1_ASAP7_75t_R + PLACED ( 6750 1080 ) N ;
    - spare_grid0_nand2x1_18 NAND2x1_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
    - spare_grid0_nand2x1_19 NAND2x1_ASAP7_75t_R + PLACED ( 7290 1080 ) N ;
    - spare_grid0_nand2x1_20 NAND2x1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - spare_grid0_nand2x1_21 NAND2x1_ASAP7_75t_R + PLACED ( 7830 1080 ) N ;
    - spare_grid0_nand2x1_22 NAND2x1_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - spare_grid0_nand2x1_23 NAND2x1_ASAP7_75t_R + PLACED ( 8370 1080 ) N ;
    - spare_grid0_nand2x1_24 NAND2x1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - spare_grid0_nand2x1_25 NAND2x1_ASAP7_75t_R + PLACED ( 8910 1080 ) N ;
    - spare_grid0_nand2x1_26 NAND2x1_ASAP7_75t_R + PLACED ( 9180 1080 ) N ;
    - spare_grid0_nand2x1_27 NAND2x1_ASAP7_75t_R + PLACED ( 9450 1080 ) N ;
    - spare_grid0_nand2x1_28 NAND2x1_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - spare_grid0_nand2x1_29 NAND2x1_ASAP7_75t_R + PLACED ( 9990 1080 ) N ;
    - spare_grid0_nand2x1_30 NAND2x1_ASAP7_75t_R + PLACED ( 10260 1080 ) N ;
    - spare_grid0_nand2x1_31 NAND2x1_ASAP7_75t_R + PLACED ( 10530 1080 ) N ;
END COMPONENTS
END DESIGN
