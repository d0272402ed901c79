// Two SLVT cells of seven (28.6 %), which only passes if the tap, fill and decap cells are counted
module slvt_over (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;

 NAND2xp5_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL u_invert (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_R u_buffer_1 (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_R u_buffer_2 (.A(n3),
    .Y(n4));
 INVx2_ASAP7_75t_L u_invert_2 (.A(n4),
    .Y(n5));
 INVx2_ASAP7_75t_R u_invert_3 (.A(n5),
    .Y(n6));
 BUFx4_ASAP7_75t_R u_output (.A(n6),
    .Y(y));
 TAPCELL_ASAP7_75t_R TAP_1 ();
 FILLER_ASAP7_75t_R FILLER_1 ();
 DECAPx2_ASAP7_75t_SL FILLER_2 ();
endmodule
