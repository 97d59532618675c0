module eisack (clk, rst_n, test_mode, scan_en, rx_clk, spi_sclk, spi_cs_n, spi_mosi, rx_data, tx_data, irq);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input rx_clk;
 input spi_sclk;
 input spi_cs_n;
 input spi_mosi;
 input [1:0] rx_data;
 output [1:0] tx_data;
 output irq;

 // PADS
 sg13g2_IOPadIn u_pad_clk (.p2c(clk_core), .pad(clk));
 sg13g2_IOPadIn u_pad_rst_n (.p2c(rst_core), .pad(rst_n));
 sg13g2_IOPadIn u_pad_test_mode (.p2c(test_core), .pad(test_mode));
 sg13g2_IOPadIn u_pad_scan_en (.p2c(scan_core), .pad(scan_en));
 sg13g2_IOPadIn u_pad_rx_clk (.p2c(rx_clk_core), .pad(rx_clk));
 sg13g2_IOPadIn u_pad_spi_sclk (.p2c(sclk_core), .pad(spi_sclk));
 sg13g2_IOPadIn u_pad_spi_cs_n (.p2c(cs_core), .pad(spi_cs_n));
 sg13g2_IOPadIn u_pad_spi_mosi (.p2c(mosi_core), .pad(spi_mosi));
 sg13g2_IOPadIn u_pad_rx_data_0 (.p2c(rx0), .pad(rx_data[0]));
 sg13g2_IOPadIn u_pad_rx_data_1 (.p2c(rx1), .pad(rx_data[1]));
 sg13g2_IOPadOut16mA u_pad_tx_data_0 (.c2p(tx0), .pad(tx_data[0]));
 sg13g2_IOPadOut16mA u_pad_tx_data_1 (.c2p(tx1), .pad(tx_data[1]));
 sg13g2_IOPadOut16mA u_pad_irq (.c2p(irq_core), .pad(irq));

 // CLOCKS AND TEST CONTROLS
 sg13g2_buf_2 clock_root (.A(clk_core), .X(clk_tree));
 sg13g2_inv_1 clock_invert (.A(clk_tree), .Y(clk_fall));
 sg13g2_mux2_1 \u_core.u_clock_reset.u_rx_clock_mux.u_cell (.A0(rx_clk_core), .A1(clk_tree), .S(test_core), .X(clk_rx));
 sg13g2_slgcp_1 \u_core.u_gate.u_cell (.CLK(clk_tree), .GATE(q1), .SCE(scan_buf), .GCLK(clk_gated));
 sg13g2_buf_1 reset_buffer (.A(rst_core), .X(reset_b));
 sg13g2_buf_1 scan_buffer (.A(scan_core), .X(scan_buf));
 sg13g2_tiehi tie_high (.L_HI(one));

 // CHAIN 0
 sg13g2_sdfrbpq_1 \u_core.f0 (.D(d0), .SCD(rx0), .SCE(scan_buf), .CLK(clk_tree), .RESET_B(reset_b), .Q(q0));
 sg13g2_sdfrbpq_1 \u_core.f1 (.D(d1), .SCD(q0), .SCE(scan_buf), .CLK(clk_tree), .RESET_B(reset_b), .Q(q1));
 sg13g2_sdfrbpq_1 \u_core.f2 (.D(d2), .SCD(q1), .SCE(scan_buf), .CLK(clk_tree), .RESET_B(reset_b), .Q(q2));
 sg13g2_mux2_1 \u_core.u_scan_mux.g0 (.A0(q1), .A1(q2), .S(scan_buf), .X(tx0));

 // CHAIN 1
 sg13g2_sdfrbpq_1 \u_core.f3 (.D(d3), .SCD(rx1), .SCE(scan_buf), .CLK(clk_rx), .RESET_B(reset_b), .Q(q3));
 sg13g2_inv_1 scan_invert (.A(q3), .Y(q3_n));
 sg13g2_sdfrbpq_1 \u_core.f4 (.D(d4), .SCD(q3_n), .SCE(scan_buf), .CLK(clk_fall), .RESET_B(reset_b), .Q(q4));
 sg13g2_sdfrbpq_1 \u_core.f5 (.D(d5), .SCD(q4), .SCE(scan_buf), .CLK(clk_gated), .RESET_B(reset_b), .Q(q5));
 sg13g2_mux2_1 \u_core.u_scan_mux.g1 (.A0(q4), .A1(q5), .S(scan_buf), .X(tx1));

 // MEMORY
 RM_IHPSG13_1P_256x32_c2_bm_bist \u_core.u_memory (.A_DIN({q0, q3}), .A_CLK(clk_tree), .A_DOUT({memory_1, memory_0}));

 // LOGIC
 sg13g2_nand2_1 g_d0 (.A(rx0), .B(q2), .Y(d0));
 sg13g2_xor2_1 g_d1 (.A(q0), .B(mosi_core), .X(d1));
 sg13g2_and2_1 g_d2 (.A(memory_0), .B(q1), .X(d2));
 sg13g2_nor2_1 g_d3 (.A(q1), .B(q5), .Y(d3));
 sg13g2_a21oi_1 g_d4 (.A1(q3), .A2(cs_core), .B1(q0), .Y(d4));
 sg13g2_and2_1 g_consensus (.A(q4), .B(q2), .X(both));
 sg13g2_or2_1 g_d5 (.A(q4), .B(both), .X(d5));
 sg13g2_nand2_1 g_irq (.A(q5), .B(one), .Y(irq_n));
 sg13g2_inv_1 irq_invert (.A(irq_n), .Y(irq_core));
 sg13g2_or2_1 g_memory (.A(memory_1), .B(q2), .X(memory_or));
 sg13g2_antennanp antenna (.A(q5));

 // SPARE CELLS
 sg13g2_tielo SPARE_00_tie (.L_LO(spare_low));
 sg13g2_sdfrbpq_1 SPARE_00_flop_0 (.D(spare_low), .SCD(spare_low), .SCE(spare_low), .CLK(clk_tree), .RESET_B(spare_low), .Q());
 sg13g2_sdfrbpq_1 SPARE_00_flop_1 (.D(spare_low), .SCD(spare_low), .SCE(spare_low), .CLK(spare_low), .RESET_B(spare_low), .Q());
 sg13g2_nand2_1 SPARE_00_nand_0 (.A(spare_low), .B(spare_low), .Y());
endmodule
