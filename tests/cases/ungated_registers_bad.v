// ============================================================================
// ungated_registers_bad.v
// Flat netlist with ungated registers of every kind
// ============================================================================

// u_gated.entry is behind a clock gate. Of the ungated registers, the class
// list of this case calls u_data.word small, misses u_count.value and calls
// u_pipe.stage a pipeline, which its activity does not bear out.
module ungated_registers_bad (clk,
    scan_en,
    enable,
    data,
    q);
 input clk;
 input scan_en;
 input enable;
 input data;
 output q;

 wire clknet_0_clk;
 wire gated_clk;
 wire sync_middle;
 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_L \u_gate.u_icg  (.CLK(clknet_0_clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \u_gated.entry[0]$_DFFE_PP_  (.CLK(gated_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_gated.entry[1]$_DFFE_PP_  (.CLK(gated_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_gated.entry[2]$_DFFE_PP_  (.CLK(gated_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_gated.entry[3]$_DFFE_PP_  (.CLK(gated_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_data.word[0]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_data.word[1]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_data.word[2]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_data.word[3]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_data.word[4]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_data.word[5]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_data.word[6]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_data.word[7]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_data.word[8]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_data.word[9]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_count.value[0]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_count.value[1]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_count.value[2]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_count.value[3]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_count.value[4]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_count.value[5]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_count.value[6]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_count.value[7]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_pipe.stage[0]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_pipe.stage[1]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_pipe.stage[2]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_pipe.stage[3]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_pipe.stage[4]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_pipe.stage[5]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_pipe.stage[6]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_pipe.stage[7]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_pipe.stage[8]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_bus.value[0]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_bus.value[1]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_bus.value[2]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_bus.value[3]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_bus.value[4]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_bus.value[5]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_bus.value[6]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_bus.value[7]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_bus.value[8]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_bus.value[9]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_bus.value[10]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 SDFHx1_ASAP7_75t_L \u_bus.value[11]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
 DFFHQNx1_ASAP7_75t_L \u_sync.stage1$_DFF_P_  (.CLK(clknet_0_clk),
    .D(data),
    .QN(sync_middle));
 DFFHQNx1_ASAP7_75t_L \u_sync.stage2$_DFF_P_  (.CLK(clknet_0_clk),
    .D(sync_middle),
    .QN(q));
 SDFHx1_ASAP7_75t_L \u_flag$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN());
endmodule
