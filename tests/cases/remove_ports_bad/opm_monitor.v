module opm_monitor (core_clk,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input [3:0] scan_in;
 input [3:0] scan_out;

 wire _0001_;
 wire _0002_;

 SDFHx1_ASAP7_75t_R \chain_head[0]$_DFF_P_  (.CLK(core_clk),
    .D(_0002_),
    .QN(_0001_),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R _1_ (.A(_0001_),
    .Y(_0002_));
endmodule
