module \$_DFF_P_ (input D, input C, output Q);
  sky130_fd_sc_hd__sdfxtp_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .Q(Q), .SCD(Q), .SCE());
endmodule

module \$_DFF_N_ (input D, input C, output Q);
  sky130_fd_sc_hd__sdfrtn_1 _TECHMAP_REPLACE_ (.CLK_N(C), .D(D), .RESET_B(1'b1), .Q(Q), .SCD(Q), .SCE());
endmodule

module \$_DFF_PN0_ (input D, input C, input R, output Q);
  sky130_fd_sc_hd__sdfrtp_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .RESET_B(R), .Q(Q), .SCD(Q), .SCE());
endmodule

module \$_DFF_PN1_ (input D, input C, input R, output Q);
  sky130_fd_sc_hd__sdfstp_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .SET_B(R), .Q(Q), .SCD(Q), .SCE());
endmodule

module \$_DFF_NN0_ (input D, input C, input R, output Q);
  sky130_fd_sc_hd__sdfrtn_1 _TECHMAP_REPLACE_ (.CLK_N(C), .D(D), .RESET_B(R), .Q(Q), .SCD(Q), .SCE());
endmodule

module \$_DFFSR_PNN_ (input D, input C, input S, input R, output Q);
  sky130_fd_sc_hd__sdfbbp_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .SET_B(S), .RESET_B(R), .Q(Q), .Q_N(), .SCD(Q),
                                               .SCE());
endmodule

module \$_DFFSR_NNN_ (input D, input C, input S, input R, output Q);
  sky130_fd_sc_hd__sdfbbn_1 _TECHMAP_REPLACE_ (.CLK_N(C), .D(D), .SET_B(S), .RESET_B(R), .Q(Q), .Q_N(), .SCD(Q),
                                               .SCE());
endmodule
