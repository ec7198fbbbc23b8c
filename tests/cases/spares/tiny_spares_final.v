module tiny (clk,
    load);
 input clk;
 input load;

 wire n0;
 wire n1;
 wire gclk;

 sg13g2_buf_8 b0 (.A(clk),
    .X(n0));
 sg13g2_buf_8 b1 (.A(n0),
    .X(n1));
 sg13g2_dfrbpq_1 \count[0]$_DFF_PN0_  (.CLK(n0),
    .D(x0),
    .Q(\count[0] ),
    .RESET_B(rst));
 sg13g2_dfrbpq_1 \count[1]$_DFF_PN0_  (.CLK(n1),
    .D(x1),
    .Q(\count[1] ),
    .RESET_B(rst));
 sg13g2_slgcp_1 \u_gate.u_cell  (.GATE(load),
    .SCE(tm),
    .CLK(n1),
    .GCLK(gclk));
 sg13g2_dfrbpq_1 \held[0]$_DFF_P_  (.CLK(gclk),
    .D(d0),
    .Q(\held[0] ),
    .RESET_B(one));
 sg13g2_nand2_1 g0 (.A(x0),
    .B(x1),
    .Y(x2));
 sg13g2_tielo spare_g00_tielo0 (.L_LO(spare_g00_tielo0_net));
 sg13g2_sdfrbpq_1 spare_g00_sdf0 (.CLK(spare_g00_tielo0_net),
    .D(spare_g00_tielo0_net),
    .SCD(spare_g00_tielo0_net),
    .SCE(spare_g00_tielo0_net),
    .RESET_B(spare_g00_tielo0_net));
 sg13g2_sdfrbpq_1 spare_g00_sdf1 (.CLK(spare_g00_tielo0_net),
    .D(spare_g00_tielo0_net),
    .SCD(spare_g00_tielo0_net),
    .SCE(spare_g00_tielo0_net),
    .RESET_B(spare_g00_tielo0_net));
 sg13g2_nand2_1 spare_g00_nand0 (.A(spare_g00_tielo0_net),
    .B(spare_g00_tielo0_net));
endmodule
