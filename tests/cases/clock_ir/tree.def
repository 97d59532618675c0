VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_ir_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 10 ;
- clkbuf_0_clk sg13g2_buf_8 + PLACED ( 40000 50000 ) N ;
- clkbuf_1_0_0_clk sg13g2_buf_4 + PLACED ( 20000 30000 ) N ;
- clkbuf_1_1_0_clk sg13g2_buf_4 + PLACED ( 60000 70000 ) N ;
- u_gate sg13g2_slgcp_1 + PLACED ( 70000 70000 ) N ;
- u_count\[0\] sg13g2_dfrbpq_1 + PLACED ( 15000 25000 ) N ;
- u_count\[1\] sg13g2_dfrbpq_1 + PLACED ( 25000 25000 ) N ;
- u_count\[2\] sg13g2_dfrbpq_1 + PLACED ( 75000 75000 ) N ;
- u_count\[3\] sg13g2_dfrbpq_1 + PLACED ( 80000 75000 ) N ;
- u_data_buffer sg13g2_buf_2 + PLACED ( 30000 20000 ) N ;
- u_enable sg13g2_inv_1 + PLACED ( 65000 65000 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
- data + NET data + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 11 ;
- clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
- clknet_0_clk ( clkbuf_0_clk X ) ( clkbuf_1_0_0_clk A ) ( clkbuf_1_1_0_clk A ) + USE CLOCK ;
- clknet_1_0_0_clk ( clkbuf_1_0_0_clk X ) ( u_count\[0\] CLK ) ( u_count\[1\] CLK ) + USE CLOCK ;
- clknet_1_1_0_clk ( clkbuf_1_1_0_clk X ) ( u_gate CLK ) + USE CLOCK ;
- gated_clock ( u_gate GCLK ) ( u_count\[2\] CLK ) ( u_count\[3\] CLK ) + USE CLOCK ;
- rst_n ( PIN rst_n ) ( u_count\[0\] RESET_B ) ( u_count\[1\] RESET_B ) ( u_count\[2\] RESET_B ) ( u_count\[3\] RESET_B ) ;
- data ( PIN data ) ( u_data_buffer A ) ;
- buffered_data ( u_data_buffer X ) ( u_count\[0\] D ) ( u_count\[1\] D ) ( u_count\[2\] D ) ( u_count\[3\] D ) ;
- count_0 ( u_count\[0\] Q ) ( u_enable A ) ;
- enable ( u_enable Y ) ( u_gate GATE ) ;
- test_enable ( u_gate SCE ) ;
END NETS
END DESIGN
