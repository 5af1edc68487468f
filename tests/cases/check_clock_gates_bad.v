// ============================================================================
// check_clock_gates_bad.v
// Flat netlist with one good clock gate and five bad ones
// ============================================================================

// u_good_gate is wired as the flow wires a gate. u_tied_gate has its SE tied
// low, u_mode_gate has it on scan_mode, u_inverted_gate behind one inverter
// of the scan_en tree, u_data_gate takes its CLK from a data net, and
// u_empty_gate clocks no flop.
module check_clock_gates_bad (clk,
    scan_en,
    scan_mode,
    enable,
    data,
    q);
 input clk;
 input scan_en;
 input scan_mode;
 input enable;
 input data;
 output [4:0] q;

 wire clknet_0_clk;
 wire clknet_1_clk;
 wire scan_en_buffered;
 wire scan_en_inverted;
 wire tie_low;
 wire data_clock;
 wire good_clk;
 wire tied_clk;
 wire mode_clk;
 wire inverted_clk;
 wire data_clk;
 wire empty_clk;
 wire empty_leaf;

 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx4_ASAP7_75t_L clkbuf_1_clk (.A(clknet_0_clk),
    .Y(clknet_1_clk));
 BUFx2_ASAP7_75t_L scan_en_buffer (.A(scan_en),
    .Y(scan_en_buffered));
 INVx1_ASAP7_75t_L scan_en_inverter (.A(scan_en_buffered),
    .Y(scan_en_inverted));
 TIELOx1_ASAP7_75t_L tie_cell (.L(tie_low));
 AND2x2_ASAP7_75t_L data_and (.A(data),
    .B(enable),
    .Y(data_clock));

 ICGx1_ASAP7_75t_L \u_good_gate.u_icg  (.CLK(clknet_1_clk),
    .ENA(enable),
    .SE(scan_en_buffered),
    .GCLK(good_clk));
 ICGx1_ASAP7_75t_L \u_tied_gate.u_icg  (.CLK(clknet_1_clk),
    .ENA(enable),
    .SE(tie_low),
    .GCLK(tied_clk));
 ICGx1_ASAP7_75t_L \u_mode_gate.u_icg  (.CLK(clknet_1_clk),
    .ENA(enable),
    .SE(scan_mode),
    .GCLK(mode_clk));
 ICGx1_ASAP7_75t_L \u_inverted_gate.u_icg  (.CLK(clknet_1_clk),
    .ENA(enable),
    .SE(scan_en_inverted),
    .GCLK(inverted_clk));
 ICGx1_ASAP7_75t_L \u_data_gate.u_icg  (.CLK(data_clock),
    .ENA(enable),
    .SE(scan_en_buffered),
    .GCLK(data_clk));
 ICGx1_ASAP7_75t_L \u_empty_gate.u_icg  (.CLK(clknet_1_clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(empty_clk));
 BUFx2_ASAP7_75t_L clkbuf_empty (.A(empty_clk),
    .Y(empty_leaf));

 SDFHx1_ASAP7_75t_L \good_reg$_DFFE_PP_  (.CLK(good_clk),
    .D(data),
    .SE(scan_en_buffered),
    .SI(data),
    .QN(q[0]));
 SDFHx1_ASAP7_75t_L \tied_reg$_DFFE_PP_  (.CLK(tied_clk),
    .D(data),
    .SE(scan_en_buffered),
    .SI(data),
    .QN(q[1]));
 SDFHx1_ASAP7_75t_L \mode_reg$_DFFE_PP_  (.CLK(mode_clk),
    .D(data),
    .SE(scan_en_buffered),
    .SI(data),
    .QN(q[2]));
 SDFHx1_ASAP7_75t_L \inverted_reg$_DFFE_PP_  (.CLK(inverted_clk),
    .D(data),
    .SE(scan_en_buffered),
    .SI(data),
    .QN(q[3]));
 SDFHx1_ASAP7_75t_L \data_reg$_DFFE_PP_  (.CLK(data_clk),
    .D(data),
    .SE(scan_en_buffered),
    .SI(data),
    .QN(q[4]));
endmodule
