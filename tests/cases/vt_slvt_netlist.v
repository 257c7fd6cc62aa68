module vt_case (input a, input b, output y, output z);
  wire n1;
  NAND2xp5_ASAP7_75t_SL u_slvt (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(y));
  INVx1_ASAP7_75t_L u_lvt (.A(b), .Y(z));
endmodule
