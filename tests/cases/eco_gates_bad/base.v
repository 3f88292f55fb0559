module pbe_part (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire low;
 wire s0;
 wire s1;
 wire s2;
 wire s3;
 wire s4;
 wire s5;
 wire s6;
 wire s7;
 wire s8;
 wire s9;
 wire s10;
 wire s11;
 wire s12;
 wire s13;
 wire s14;
 wire s15;
 wire s16;
 wire s17;
 wire s18;
 wire s19;
 wire s20;
 wire s21;
 wire s22;
 wire s23;
 wire s24;
 wire s25;
 wire s26;
 wire s27;
 wire s28;
 wire s29;
 wire s30;
 wire s31;

 TIELOx1_ASAP7_75t_R spare_grid0_tie (.L(low));
 NAND2x1_ASAP7_75t_R u_logic (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_R u_out (.A(n1),
    .Y(y));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_0 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_1 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_2 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_3 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_4 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_5 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_6 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_7 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_8 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_9 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_10 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_11 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_12 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_13 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_14 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_15 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_16 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_17 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_18 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_19 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_20 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_21 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_22 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_23 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_24 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_25 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_26 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_27 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_28 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_29 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_30 (.A(low),
    .B(low));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_31 (.A(low),
    .B(low));
endmodule
