// Two scan chains of three flip-flops, the second through a buffer and
// an inverter pair, for the chain order check
module chains (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 sg13g2_sdfrbpq_1 a0 (.CLK(clk), .D(d0), .RESET_B(high), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0));
 sg13g2_sdfrbpq_1 a1 (.CLK(clk), .D(d1), .RESET_B(high), .SCD(q0), .SCE(scan_en), .Q(q1));
 sg13g2_sdfrbpq_1 a2 (.CLK(clk), .D(d2), .RESET_B(high), .SCD(q1), .SCE(scan_en), .Q(scan_out[0]));
 sg13g2_buf_1 in1 (.A(scan_in[1]), .X(s1));
 sg13g2_sdfrbpq_1 b0 (.CLK(clk), .D(d3), .RESET_B(high), .SCD(s1), .SCE(scan_en), .Q(r0));
 sg13g2_inv_1 pair0 (.A(r0), .Y(r0_n));
 sg13g2_inv_1 pair1 (.A(r0_n), .Y(r0_p));
 sg13g2_sdfrbpq_1 b1 (.CLK(clk), .D(d4), .RESET_B(high), .SCD(r0_p), .SCE(scan_en), .Q(r1));
 sg13g2_sdfrbpq_1 b2 (.CLK(clk), .D(d5), .RESET_B(high), .SCD(r1), .SCE(scan_en), .Q(scan_out[1]));
endmodule
