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
    .B(s30),
    .Y(n1));
 INVx1_ASAP7_75t_R u_out (.A(n1),
    .Y(y));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_0 (.A(a),
    .B(b),
    .Y(s0));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_1 (.A(s0),
    .B(b),
    .Y(s1));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_2 (.A(s1),
    .B(b),
    .Y(s2));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_3 (.A(s2),
    .B(b),
    .Y(s3));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_4 (.A(s3),
    .B(b),
    .Y(s4));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_5 (.A(s4),
    .B(b),
    .Y(s5));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_6 (.A(s5),
    .B(b),
    .Y(s6));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_7 (.A(s6),
    .B(b),
    .Y(s7));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_8 (.A(s7),
    .B(b),
    .Y(s8));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_9 (.A(s8),
    .B(b),
    .Y(s9));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_10 (.A(s9),
    .B(b),
    .Y(s10));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_11 (.A(s10),
    .B(b),
    .Y(s11));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_12 (.A(s11),
    .B(b),
    .Y(s12));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_13 (.A(s12),
    .B(b),
    .Y(s13));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_14 (.A(s13),
    .B(b),
    .Y(s14));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_15 (.A(s14),
    .B(b),
    .Y(s15));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_16 (.A(s15),
    .B(b),
    .Y(s16));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_17 (.A(s16),
    .B(b),
    .Y(s17));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_18 (.A(s17),
    .B(b),
    .Y(s18));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_19 (.A(s18),
    .B(b),
    .Y(s19));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_20 (.A(s19),
    .B(b),
    .Y(s20));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_21 (.A(s20),
    .B(b),
    .Y(s21));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_22 (.A(s21),
    .B(b),
    .Y(s22));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_23 (.A(s22),
    .B(b),
    .Y(s23));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_24 (.A(s23),
    .B(b),
    .Y(s24));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_25 (.A(s24),
    .B(b),
    .Y(s25));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_26 (.A(s25),
    .B(b),
    .Y(s26));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_27 (.A(s26),
    .B(b),
    .Y(s27));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_28 (.A(s27),
    .B(b),
    .Y(s28));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_29 (.A(s28),
    .B(b),
    .Y(s29));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_30 (.A(s29),
    .B(b),
    .Y(s30));
 NAND2x1_ASAP7_75t_R spare_grid0_nand2x1_31 (.A(low),
    .B(low));
endmodule
