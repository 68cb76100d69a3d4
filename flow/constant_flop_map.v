// Constant flop replacement
// A flop whose D input is tied holds that value after its first clock, so its QN is the opposite tie.
(* techmap_celltype = "DFFHQNx1_ASAP7_75t_L" *)
module constant_flop (input D, input CLK, output QN);
`ifdef TIED_HIGH
  TIELOx1_ASAP7_75t_L tie (.L(QN));
`else
  TIEHIx1_ASAP7_75t_L tie (.H(QN));
`endif
endmodule
