VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eisack ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2243520 2759400 ) ;
COMPONENTS 122 ;
    - IO_BOND_u_pad_clk bondpad_70x70 + FIXED ( 1367000 2619000 ) FS ;
    - IO_BOND_u_pad_iovdd_east bondpad_70x70 + FIXED ( 2103000 1235000 ) W ;
    - IO_BOND_u_pad_iovdd_north bondpad_70x70 + FIXED ( 806000 2619000 ) FS ;
    - IO_BOND_u_pad_iovdd_south bondpad_70x70 + FIXED ( 805000 70000 ) N ;
    - IO_BOND_u_pad_iovdd_west bondpad_70x70 + FIXED ( 70000 2324000 ) FW ;
    - IO_BOND_u_pad_iovss_east bondpad_70x70 + FIXED ( 2103000 1136000 ) W ;
    - IO_BOND_u_pad_iovss_south_0 bondpad_70x70 + FIXED ( 665000 70000 ) N ;
    - IO_BOND_u_pad_iovss_south_1 bondpad_70x70 + FIXED ( 945000 70000 ) N ;
    - IO_BOND_u_pad_iovss_west bondpad_70x70 + FIXED ( 70000 344000 ) FW ;
    - IO_BOND_u_pad_irq bondpad_70x70 + FIXED ( 1741000 2619000 ) FS ;
    - IO_BOND_u_pad_rst_n bondpad_70x70 + FIXED ( 1554000 2619000 ) FS ;
    - IO_BOND_u_pad_rx_clk bondpad_70x70 + FIXED ( 70000 1136000 ) FW ;
    - IO_BOND_u_pad_rx_data_0 bondpad_70x70 + FIXED ( 70000 443000 ) FW ;
    - IO_BOND_u_pad_rx_data_1 bondpad_70x70 + FIXED ( 70000 542000 ) FW ;
    - IO_BOND_u_pad_rx_data_10 bondpad_70x70 + FIXED ( 70000 1730000 ) FW ;
    - IO_BOND_u_pad_rx_data_11 bondpad_70x70 + FIXED ( 70000 1829000 ) FW ;
    - IO_BOND_u_pad_rx_data_12 bondpad_70x70 + FIXED ( 70000 1928000 ) FW ;
    - IO_BOND_u_pad_rx_data_13 bondpad_70x70 + FIXED ( 70000 2027000 ) FW ;
    - IO_BOND_u_pad_rx_data_14 bondpad_70x70 + FIXED ( 70000 2126000 ) FW ;
    - IO_BOND_u_pad_rx_data_15 bondpad_70x70 + FIXED ( 70000 2225000 ) FW ;
    - IO_BOND_u_pad_rx_data_2 bondpad_70x70 + FIXED ( 70000 641000 ) FW ;
    - IO_BOND_u_pad_rx_data_3 bondpad_70x70 + FIXED ( 70000 740000 ) FW ;
    - IO_BOND_u_pad_rx_data_4 bondpad_70x70 + FIXED ( 70000 839000 ) FW ;
    - IO_BOND_u_pad_rx_data_5 bondpad_70x70 + FIXED ( 70000 938000 ) FW ;
    - IO_BOND_u_pad_rx_data_6 bondpad_70x70 + FIXED ( 70000 1037000 ) FW ;
    - IO_BOND_u_pad_rx_data_7 bondpad_70x70 + FIXED ( 70000 1235000 ) FW ;
    - IO_BOND_u_pad_rx_data_8 bondpad_70x70 + FIXED ( 70000 1532000 ) FW ;
    - IO_BOND_u_pad_rx_data_9 bondpad_70x70 + FIXED ( 70000 1631000 ) FW ;
    - IO_BOND_u_pad_scan_en bondpad_70x70 + FIXED ( 1085000 70000 ) N ;
    - IO_BOND_u_pad_spi_cs_n bondpad_70x70 + FIXED ( 1505000 70000 ) N ;
    - IO_BOND_u_pad_spi_miso bondpad_70x70 + FIXED ( 1785000 70000 ) N ;
    - IO_BOND_u_pad_spi_mosi bondpad_70x70 + FIXED ( 1645000 70000 ) N ;
    - IO_BOND_u_pad_spi_sclk bondpad_70x70 + FIXED ( 1365000 70000 ) N ;
    - IO_BOND_u_pad_test_mode bondpad_70x70 + FIXED ( 1225000 70000 ) N ;
    - IO_BOND_u_pad_tx_clk bondpad_70x70 + FIXED ( 2103000 1532000 ) W ;
    - IO_BOND_u_pad_tx_data_0 bondpad_70x70 + FIXED ( 2103000 344000 ) W ;
    - IO_BOND_u_pad_tx_data_1 bondpad_70x70 + FIXED ( 2103000 443000 ) W ;
    - IO_BOND_u_pad_tx_data_10 bondpad_70x70 + FIXED ( 2103000 1829000 ) W ;
    - IO_BOND_u_pad_tx_data_11 bondpad_70x70 + FIXED ( 2103000 1928000 ) W ;
    - IO_BOND_u_pad_tx_data_12 bondpad_70x70 + FIXED ( 2103000 2027000 ) W ;
    - IO_BOND_u_pad_tx_data_13 bondpad_70x70 + FIXED ( 2103000 2126000 ) W ;
    - IO_BOND_u_pad_tx_data_14 bondpad_70x70 + FIXED ( 2103000 2225000 ) W ;
    - IO_BOND_u_pad_tx_data_15 bondpad_70x70 + FIXED ( 2103000 2324000 ) W ;
    - IO_BOND_u_pad_tx_data_2 bondpad_70x70 + FIXED ( 2103000 542000 ) W ;
    - IO_BOND_u_pad_tx_data_3 bondpad_70x70 + FIXED ( 2103000 641000 ) W ;
    - IO_BOND_u_pad_tx_data_4 bondpad_70x70 + FIXED ( 2103000 740000 ) W ;
    - IO_BOND_u_pad_tx_data_5 bondpad_70x70 + FIXED ( 2103000 839000 ) W ;
    - IO_BOND_u_pad_tx_data_6 bondpad_70x70 + FIXED ( 2103000 938000 ) W ;
    - IO_BOND_u_pad_tx_data_7 bondpad_70x70 + FIXED ( 2103000 1037000 ) W ;
    - IO_BOND_u_pad_tx_data_8 bondpad_70x70 + FIXED ( 2103000 1631000 ) W ;
    - IO_BOND_u_pad_tx_data_9 bondpad_70x70 + FIXED ( 2103000 1730000 ) W ;
    - IO_BOND_u_pad_vdd_east bondpad_70x70 + FIXED ( 2103000 1433000 ) W ;
    - IO_BOND_u_pad_vdd_north_0 bondpad_70x70 + FIXED ( 432000 2619000 ) FS ;
    - IO_BOND_u_pad_vdd_north_1 bondpad_70x70 + FIXED ( 993000 2619000 ) FS ;
    - IO_BOND_u_pad_vdd_south bondpad_70x70 + FIXED ( 385000 70000 ) N ;
    - IO_BOND_u_pad_vdd_west bondpad_70x70 + FIXED ( 70000 1433000 ) FW ;
    - IO_BOND_u_pad_vss_east bondpad_70x70 + FIXED ( 2103000 1334000 ) W ;
    - IO_BOND_u_pad_vss_north_0 bondpad_70x70 + FIXED ( 619000 2619000 ) FS ;
    - IO_BOND_u_pad_vss_north_1 bondpad_70x70 + FIXED ( 1180000 2619000 ) FS ;
    - IO_BOND_u_pad_vss_south bondpad_70x70 + FIXED ( 525000 70000 ) N ;
    - IO_BOND_u_pad_vss_west bondpad_70x70 + FIXED ( 70000 1334000 ) FW ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 1362000 2439000 ) FS ;
    - u_pad_iovdd_east sg13g2_IOPadIOVdd + FIXED ( 1923000 1230000 ) W ;
    - u_pad_iovdd_north sg13g2_IOPadIOVdd + FIXED ( 801000 2439000 ) FS ;
    - u_pad_iovdd_south sg13g2_IOPadIOVdd + FIXED ( 800000 140000 ) N ;
    - u_pad_iovdd_west sg13g2_IOPadIOVdd + FIXED ( 140000 2319000 ) FW ;
    - u_pad_iovss_east sg13g2_IOPadIOVss + FIXED ( 1923000 1131000 ) W ;
    - u_pad_iovss_south_0 sg13g2_IOPadIOVss + FIXED ( 660000 140000 ) N ;
    - u_pad_iovss_south_1 sg13g2_IOPadIOVss + FIXED ( 940000 140000 ) N ;
    - u_pad_iovss_west sg13g2_IOPadIOVss + FIXED ( 140000 339000 ) FW ;
    - u_pad_irq sg13g2_IOPadOut16mA + FIXED ( 1736000 2439000 ) FS ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 1549000 2439000 ) FS ;
    - u_pad_rx_clk sg13g2_IOPadIn + FIXED ( 140000 1131000 ) FW ;
    - u_pad_rx_data_0 sg13g2_IOPadIn + FIXED ( 140000 438000 ) FW ;
    - u_pad_rx_data_1 sg13g2_IOPadIn + FIXED ( 140000 537000 ) FW ;
    - u_pad_rx_data_10 sg13g2_IOPadIn + FIXED ( 140000 1725000 ) FW ;
    - u_pad_rx_data_11 sg13g2_IOPadIn + FIXED ( 140000 1824000 ) FW ;
    - u_pad_rx_data_12 sg13g2_IOPadIn + FIXED ( 140000 1923000 ) FW ;
    - u_pad_rx_data_13 sg13g2_IOPadIn + FIXED ( 140000 2022000 ) FW ;
    - u_pad_rx_data_14 sg13g2_IOPadIn + FIXED ( 140000 2121000 ) FW ;
    - u_pad_rx_data_15 sg13g2_IOPadIn + FIXED ( 140000 2220000 ) FW ;
    - u_pad_rx_data_2 sg13g2_IOPadIn + FIXED ( 140000 636000 ) FW ;
    - u_pad_rx_data_3 sg13g2_IOPadIn + FIXED ( 140000 735000 ) FW ;
    - u_pad_rx_data_4 sg13g2_IOPadIn + FIXED ( 140000 834000 ) FW ;
    - u_pad_rx_data_5 sg13g2_IOPadIn + FIXED ( 140000 933000 ) FW ;
    - u_pad_rx_data_6 sg13g2_IOPadIn + FIXED ( 140000 1032000 ) FW ;
    - u_pad_rx_data_7 sg13g2_IOPadIn + FIXED ( 140000 1230000 ) FW ;
    - u_pad_rx_data_8 sg13g2_IOPadIn + FIXED ( 140000 1527000 ) FW ;
    - u_pad_rx_data_9 sg13g2_IOPadIn + FIXED ( 140000 1626000 ) FW ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 1080000 140000 ) N ;
    - u_pad_spi_cs_n sg13g2_IOPadIn + FIXED ( 1500000 140000 ) N ;
    - u_pad_spi_miso sg13g2_IOPadOut16mA + FIXED ( 1780000 140000 ) N ;
    - u_pad_spi_mosi sg13g2_IOPadIn + FIXED ( 1640000 140000 ) N ;
    - u_pad_spi_sclk sg13g2_IOPadIn + FIXED ( 1360000 140000 ) N ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 1220000 140000 ) N ;
    - u_pad_tx_clk sg13g2_IOPadOut30mA + FIXED ( 1923000 1527000 ) W ;
    - u_pad_tx_data_0 sg13g2_IOPadOut30mA + FIXED ( 1923000 339000 ) W ;
    - u_pad_tx_data_1 sg13g2_IOPadOut30mA + FIXED ( 1923000 438000 ) W ;
    - u_pad_tx_data_10 sg13g2_IOPadOut30mA + FIXED ( 1923000 1824000 ) W ;
    - u_pad_tx_data_11 sg13g2_IOPadOut30mA + FIXED ( 1923000 1923000 ) W ;
    - u_pad_tx_data_12 sg13g2_IOPadOut30mA + FIXED ( 1923000 2022000 ) W ;
    - u_pad_tx_data_13 sg13g2_IOPadOut30mA + FIXED ( 1923000 2121000 ) W ;
    - u_pad_tx_data_14 sg13g2_IOPadOut30mA + FIXED ( 1923000 2220000 ) W ;
    - u_pad_tx_data_15 sg13g2_IOPadOut30mA + FIXED ( 1923000 2319000 ) W ;
    - u_pad_tx_data_2 sg13g2_IOPadOut30mA + FIXED ( 1923000 537000 ) W ;
    - u_pad_tx_data_3 sg13g2_IOPadOut30mA + FIXED ( 1923000 636000 ) W ;
    - u_pad_tx_data_4 sg13g2_IOPadOut30mA + FIXED ( 1923000 735000 ) W ;
    - u_pad_tx_data_5 sg13g2_IOPadOut30mA + FIXED ( 1923000 834000 ) W ;
    - u_pad_tx_data_6 sg13g2_IOPadOut30mA + FIXED ( 1923000 933000 ) W ;
    - u_pad_tx_data_7 sg13g2_IOPadOut30mA + FIXED ( 1923000 1032000 ) W ;
    - u_pad_tx_data_8 sg13g2_IOPadOut30mA + FIXED ( 1923000 1626000 ) W ;
    - u_pad_tx_data_9 sg13g2_IOPadOut30mA + FIXED ( 1923000 1725000 ) W ;
    - u_pad_vdd_east sg13g2_IOPadVdd + FIXED ( 1923000 1428000 ) W ;
    - u_pad_vdd_north_0 sg13g2_IOPadVdd + FIXED ( 427000 2439000 ) FS ;
    - u_pad_vdd_north_1 sg13g2_IOPadVdd + FIXED ( 988000 2439000 ) FS ;
    - u_pad_vdd_south sg13g2_IOPadVdd + FIXED ( 380000 140000 ) N ;
    - u_pad_vdd_west sg13g2_IOPadVdd + FIXED ( 140000 1428000 ) FW ;
    - u_pad_vss_east sg13g2_IOPadVss + FIXED ( 1923000 1329000 ) W ;
    - u_pad_vss_north_0 sg13g2_IOPadVss + FIXED ( 614000 2439000 ) FS ;
    - u_pad_vss_north_1 sg13g2_IOPadVss + FIXED ( 1175000 2439000 ) FS ;
    - u_pad_vss_south sg13g2_IOPadVss + FIXED ( 520000 140000 ) N ;
    - u_pad_vss_west sg13g2_IOPadVss + FIXED ( 140000 1329000 ) FW ;
END COMPONENTS
SPECIALNETS 47 ;
    - IOVDD ( IO_BOND_u_pad_iovdd_east pad ) ( IO_BOND_u_pad_iovdd_north pad ) ( IO_BOND_u_pad_iovdd_south pad ) ( IO_BOND_u_pad_iovdd_west pad ) ;
    - IOVSS ( IO_BOND_u_pad_iovss_east pad ) ( IO_BOND_u_pad_iovss_south_0 pad ) ( IO_BOND_u_pad_iovss_south_1 pad ) ( IO_BOND_u_pad_iovss_west pad ) ;
    - VDD ( IO_BOND_u_pad_vdd_east pad ) ( IO_BOND_u_pad_vdd_north_0 pad ) ( IO_BOND_u_pad_vdd_north_1 pad ) ( IO_BOND_u_pad_vdd_south pad ) ( IO_BOND_u_pad_vdd_west pad ) ;
    - VSS ( IO_BOND_u_pad_vss_east pad ) ( IO_BOND_u_pad_vss_north_0 pad ) ( IO_BOND_u_pad_vss_north_1 pad ) ( IO_BOND_u_pad_vss_south pad ) ( IO_BOND_u_pad_vss_west pad ) ;
    - clk ( IO_BOND_u_pad_clk pad ) ( u_pad_clk pad ) ;
    - irq ( IO_BOND_u_pad_irq pad ) ( u_pad_irq pad ) ;
    - rst_n ( IO_BOND_u_pad_rst_n pad ) ( u_pad_rst_n pad ) ;
    - rx_clk ( IO_BOND_u_pad_rx_clk pad ) ( u_pad_rx_clk pad ) ;
    - rx_data[0] ( IO_BOND_u_pad_rx_data_0 pad ) ( u_pad_rx_data_0 pad ) ;
    - rx_data[10] ( IO_BOND_u_pad_rx_data_10 pad ) ( u_pad_rx_data_10 pad ) ;
    - rx_data[11] ( IO_BOND_u_pad_rx_data_11 pad ) ( u_pad_rx_data_11 pad ) ;
    - rx_data[12] ( IO_BOND_u_pad_rx_data_12 pad ) ( u_pad_rx_data_12 pad ) ;
    - rx_data[13] ( IO_BOND_u_pad_rx_data_13 pad ) ( u_pad_rx_data_13 pad ) ;
    - rx_data[14] ( IO_BOND_u_pad_rx_data_14 pad ) ( u_pad_rx_data_14 pad ) ;
    - rx_data[15] ( IO_BOND_u_pad_rx_data_15 pad ) ( u_pad_rx_data_15 pad ) ;
    - rx_data[1] ( IO_BOND_u_pad_rx_data_1 pad ) ( u_pad_rx_data_1 pad ) ;
    - rx_data[2] ( IO_BOND_u_pad_rx_data_2 pad ) ( u_pad_rx_data_2 pad ) ;
    - rx_data[3] ( IO_BOND_u_pad_rx_data_3 pad ) ( u_pad_rx_data_3 pad ) ;
    - rx_data[4] ( IO_BOND_u_pad_rx_data_4 pad ) ( u_pad_rx_data_4 pad ) ;
    - rx_data[5] ( IO_BOND_u_pad_rx_data_5 pad ) ( u_pad_rx_data_5 pad ) ;
    - rx_data[6] ( IO_BOND_u_pad_rx_data_6 pad ) ( u_pad_rx_data_6 pad ) ;
    - rx_data[7] ( IO_BOND_u_pad_rx_data_7 pad ) ( u_pad_rx_data_7 pad ) ;
    - rx_data[8] ( IO_BOND_u_pad_rx_data_8 pad ) ( u_pad_rx_data_8 pad ) ;
    - rx_data[9] ( IO_BOND_u_pad_rx_data_9 pad ) ( u_pad_rx_data_9 pad ) ;
    - scan_en ( IO_BOND_u_pad_scan_en pad ) ( u_pad_scan_en pad ) ;
    - spi_cs_n ( IO_BOND_u_pad_spi_cs_n pad ) ( u_pad_spi_cs_n pad ) ;
    - spi_miso ( IO_BOND_u_pad_spi_miso pad ) ( u_pad_spi_miso pad ) ;
    - spi_mosi ( IO_BOND_u_pad_spi_mosi pad ) ( u_pad_spi_mosi pad ) ;
    - spi_sclk ( IO_BOND_u_pad_spi_sclk pad ) ( u_pad_spi_sclk pad ) ;
    - test_mode ( IO_BOND_u_pad_test_mode pad ) ( u_pad_test_mode pad ) ;
    - tx_clk ( IO_BOND_u_pad_tx_clk pad ) ( u_pad_tx_clk pad ) ;
    - tx_data[0] ( IO_BOND_u_pad_tx_data_0 pad ) ( u_pad_tx_data_0 pad ) ;
    - tx_data[10] ( IO_BOND_u_pad_tx_data_10 pad ) ( u_pad_tx_data_10 pad ) ;
    - tx_data[11] ( IO_BOND_u_pad_tx_data_11 pad ) ( u_pad_tx_data_11 pad ) ;
    - tx_data[12] ( IO_BOND_u_pad_tx_data_12 pad ) ( u_pad_tx_data_12 pad ) ;
    - tx_data[13] ( IO_BOND_u_pad_tx_data_13 pad ) ( u_pad_tx_data_13 pad ) ;
    - tx_data[14] ( IO_BOND_u_pad_tx_data_14 pad ) ( u_pad_tx_data_14 pad ) ;
    - tx_data[15] ( IO_BOND_u_pad_tx_data_15 pad ) ( u_pad_tx_data_15 pad ) ;
    - tx_data[1] ( IO_BOND_u_pad_tx_data_1 pad ) ( u_pad_tx_data_1 pad ) ;
    - tx_data[2] ( IO_BOND_u_pad_tx_data_2 pad ) ( u_pad_tx_data_2 pad ) ;
    - tx_data[3] ( IO_BOND_u_pad_tx_data_3 pad ) ( u_pad_tx_data_3 pad ) ;
    - tx_data[4] ( IO_BOND_u_pad_tx_data_4 pad ) ( u_pad_tx_data_4 pad ) ;
    - tx_data[5] ( IO_BOND_u_pad_tx_data_5 pad ) ( u_pad_tx_data_5 pad ) ;
    - tx_data[6] ( IO_BOND_u_pad_tx_data_6 pad ) ( u_pad_tx_data_6 pad ) ;
    - tx_data[7] ( IO_BOND_u_pad_tx_data_7 pad ) ( u_pad_tx_data_7 pad ) ;
    - tx_data[8] ( IO_BOND_u_pad_tx_data_8 pad ) ( u_pad_tx_data_8 pad ) ;
    - tx_data[9] ( IO_BOND_u_pad_tx_data_9 pad ) ( u_pad_tx_data_9 pad ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
