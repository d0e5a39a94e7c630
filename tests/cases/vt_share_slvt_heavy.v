module slvt_heavy (a, b, c, y, z);
 input a;
 input b;
 input c;
 output y;
 output z;
 wire n1;
 wire n2;
 wire n3;

 NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u_inv0 (.A(n1), .Y(n2));
 AND2x2_ASAP7_75t_SL u_and (.A(n2), .B(c), .Y(n3));
 BUFx2_ASAP7_75t_L u_buf (.A(n3), .Y(y));
 INVx1_ASAP7_75t_R u_inv1 (.A(n3), .Y(z));
 TAPCELL_ASAP7_75t_L u_tap0 ();
 TAPCELL_ASAP7_75t_L u_tap1 ();
 TAPCELL_ASAP7_75t_L u_tap2 ();
 FILLERxp5_ASAP7_75t_R u_fill0 ();
 DECAPx2_ASAP7_75t_R u_decap0 ();
endmodule
