# written by scripts/gen_lpf.py from constraints/pins.csv and constraints/clocks.csv

# clocks
FREQUENCY PORT "fe_clk" 40.92 MHZ;
FREQUENCY PORT "osc_clk" 25 MHZ;
FREQUENCY NET "corr_clk" 75 MHZ;
FREQUENCY NET "sram_clk" 120 MHZ;
FREQUENCY NET "ctrl_clk" 50 MHZ;

# pins
LOCATE COMP "fe_clk" SITE "A12";
IOBUF PORT "fe_clk" IO_TYPE=LVCMOS18;
LOCATE COMP "pps" SITE "A2";
IOBUF PORT "pps" IO_TYPE=LVCMOS18;
LOCATE COMP "fe_i[0]" SITE "A3";
IOBUF PORT "fe_i[0]" IO_TYPE=LVCMOS18;
LOCATE COMP "fe_i[1]" SITE "B4";
IOBUF PORT "fe_i[1]" IO_TYPE=LVCMOS18;
LOCATE COMP "fe_i[2]" SITE "A4";
IOBUF PORT "fe_i[2]" IO_TYPE=LVCMOS18;
LOCATE COMP "fe_q[0]" SITE "D5";
IOBUF PORT "fe_q[0]" IO_TYPE=LVCMOS18;
LOCATE COMP "fe_q[1]" SITE "C5";
IOBUF PORT "fe_q[1]" IO_TYPE=LVCMOS18;
LOCATE COMP "fe_q[2]" SITE "E6";
IOBUF PORT "fe_q[2]" IO_TYPE=LVCMOS18;
LOCATE COMP "osc_clk" SITE "C2";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_clk" SITE "C1";
IOBUF PORT "sram_a_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_addr[0]" SITE "C4";
IOBUF PORT "sram_a_addr[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_addr[1]" SITE "C3";
IOBUF PORT "sram_a_addr[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_addr[2]" SITE "D4";
IOBUF PORT "sram_a_addr[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_addr[3]" SITE "D3";
IOBUF PORT "sram_a_addr[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_addr[4]" SITE "B1";
IOBUF PORT "sram_a_addr[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_addr[5]" SITE "B3";
IOBUF PORT "sram_a_addr[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_addr[6]" SITE "D2";
IOBUF PORT "sram_a_addr[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_addr[7]" SITE "E1";
IOBUF PORT "sram_a_addr[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_addr[8]" SITE "E3";
IOBUF PORT "sram_a_addr[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_addr[9]" SITE "D1";
IOBUF PORT "sram_a_addr[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_addr[10]" SITE "F2";
IOBUF PORT "sram_a_addr[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_addr[11]" SITE "F1";
IOBUF PORT "sram_a_addr[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_addr[12]" SITE "E4";
IOBUF PORT "sram_a_addr[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_addr[13]" SITE "F3";
IOBUF PORT "sram_a_addr[13]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_addr[14]" SITE "F5";
IOBUF PORT "sram_a_addr[14]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_addr[15]" SITE "F4";
IOBUF PORT "sram_a_addr[15]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_addr[16]" SITE "H5";
IOBUF PORT "sram_a_addr[16]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_addr[17]" SITE "H6";
IOBUF PORT "sram_a_addr[17]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_addr[18]" SITE "J6";
IOBUF PORT "sram_a_addr[18]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_addr[19]" SITE "K6";
IOBUF PORT "sram_a_addr[19]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_addr[20]" SITE "H4";
IOBUF PORT "sram_a_addr[20]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[0]" SITE "L5";
IOBUF PORT "sram_a_dq[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[1]" SITE "K5";
IOBUF PORT "sram_a_dq[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[2]" SITE "J4";
IOBUF PORT "sram_a_dq[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[3]" SITE "M6";
IOBUF PORT "sram_a_dq[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[4]" SITE "M4";
IOBUF PORT "sram_a_dq[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[5]" SITE "K4";
IOBUF PORT "sram_a_dq[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[6]" SITE "L4";
IOBUF PORT "sram_a_dq[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[7]" SITE "N6";
IOBUF PORT "sram_a_dq[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[8]" SITE "N5";
IOBUF PORT "sram_a_dq[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[9]" SITE "H3";
IOBUF PORT "sram_a_dq[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[10]" SITE "J3";
IOBUF PORT "sram_a_dq[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[11]" SITE "H2";
IOBUF PORT "sram_a_dq[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[12]" SITE "H1";
IOBUF PORT "sram_a_dq[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[13]" SITE "K2";
IOBUF PORT "sram_a_dq[13]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[14]" SITE "J1";
IOBUF PORT "sram_a_dq[14]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[15]" SITE "K3";
IOBUF PORT "sram_a_dq[15]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[16]" SITE "L3";
IOBUF PORT "sram_a_dq[16]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[17]" SITE "L2";
IOBUF PORT "sram_a_dq[17]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[18]" SITE "M1";
IOBUF PORT "sram_a_dq[18]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[19]" SITE "K1";
IOBUF PORT "sram_a_dq[19]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[20]" SITE "L1";
IOBUF PORT "sram_a_dq[20]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[21]" SITE "N1";
IOBUF PORT "sram_a_dq[21]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[22]" SITE "N2";
IOBUF PORT "sram_a_dq[22]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[23]" SITE "N3";
IOBUF PORT "sram_a_dq[23]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[24]" SITE "M3";
IOBUF PORT "sram_a_dq[24]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[25]" SITE "P4";
IOBUF PORT "sram_a_dq[25]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[26]" SITE "P5";
IOBUF PORT "sram_a_dq[26]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[27]" SITE "P6";
IOBUF PORT "sram_a_dq[27]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[28]" SITE "N4";
IOBUF PORT "sram_a_dq[28]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[29]" SITE "R4";
IOBUF PORT "sram_a_dq[29]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[30]" SITE "T5";
IOBUF PORT "sram_a_dq[30]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[31]" SITE "R6";
IOBUF PORT "sram_a_dq[31]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[32]" SITE "T4";
IOBUF PORT "sram_a_dq[32]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[33]" SITE "V4";
IOBUF PORT "sram_a_dq[33]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[34]" SITE "U5";
IOBUF PORT "sram_a_dq[34]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_dq[35]" SITE "U6";
IOBUF PORT "sram_a_dq[35]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_ce_n" SITE "U4";
IOBUF PORT "sram_a_ce_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_we_n" SITE "W4";
IOBUF PORT "sram_a_we_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_adv_ld_n" SITE "V6";
IOBUF PORT "sram_a_adv_ld_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_oe_n" SITE "W5";
IOBUF PORT "sram_a_oe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_bw_n[0]" SITE "W6";
IOBUF PORT "sram_a_bw_n[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_bw_n[1]" SITE "T3";
IOBUF PORT "sram_a_bw_n[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_bw_n[2]" SITE "U3";
IOBUF PORT "sram_a_bw_n[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_bw_n[3]" SITE "R3";
IOBUF PORT "sram_a_bw_n[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_clk" SITE "C25";
IOBUF PORT "sram_b_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_addr[0]" SITE "C26";
IOBUF PORT "sram_b_addr[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_addr[1]" SITE "C23";
IOBUF PORT "sram_b_addr[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_addr[2]" SITE "C24";
IOBUF PORT "sram_b_addr[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_addr[3]" SITE "D23";
IOBUF PORT "sram_b_addr[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_addr[4]" SITE "D24";
IOBUF PORT "sram_b_addr[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_addr[5]" SITE "B26";
IOBUF PORT "sram_b_addr[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_addr[6]" SITE "B24";
IOBUF PORT "sram_b_addr[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_addr[7]" SITE "D25";
IOBUF PORT "sram_b_addr[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_addr[8]" SITE "E26";
IOBUF PORT "sram_b_addr[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_addr[9]" SITE "E24";
IOBUF PORT "sram_b_addr[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_addr[10]" SITE "D26";
IOBUF PORT "sram_b_addr[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_addr[11]" SITE "F25";
IOBUF PORT "sram_b_addr[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_addr[12]" SITE "F26";
IOBUF PORT "sram_b_addr[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_addr[13]" SITE "E23";
IOBUF PORT "sram_b_addr[13]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_addr[14]" SITE "F24";
IOBUF PORT "sram_b_addr[14]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_addr[15]" SITE "F22";
IOBUF PORT "sram_b_addr[15]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_addr[16]" SITE "F23";
IOBUF PORT "sram_b_addr[16]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_addr[17]" SITE "H22";
IOBUF PORT "sram_b_addr[17]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_addr[18]" SITE "H21";
IOBUF PORT "sram_b_addr[18]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_addr[19]" SITE "J21";
IOBUF PORT "sram_b_addr[19]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_addr[20]" SITE "K21";
IOBUF PORT "sram_b_addr[20]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[0]" SITE "H23";
IOBUF PORT "sram_b_dq[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[1]" SITE "L22";
IOBUF PORT "sram_b_dq[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[2]" SITE "K22";
IOBUF PORT "sram_b_dq[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[3]" SITE "J23";
IOBUF PORT "sram_b_dq[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[4]" SITE "M21";
IOBUF PORT "sram_b_dq[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[5]" SITE "M23";
IOBUF PORT "sram_b_dq[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[6]" SITE "K23";
IOBUF PORT "sram_b_dq[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[7]" SITE "L23";
IOBUF PORT "sram_b_dq[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[8]" SITE "N21";
IOBUF PORT "sram_b_dq[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[9]" SITE "N22";
IOBUF PORT "sram_b_dq[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[10]" SITE "H24";
IOBUF PORT "sram_b_dq[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[11]" SITE "J24";
IOBUF PORT "sram_b_dq[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[12]" SITE "H25";
IOBUF PORT "sram_b_dq[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[13]" SITE "H26";
IOBUF PORT "sram_b_dq[13]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[14]" SITE "K25";
IOBUF PORT "sram_b_dq[14]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[15]" SITE "J26";
IOBUF PORT "sram_b_dq[15]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[16]" SITE "K24";
IOBUF PORT "sram_b_dq[16]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[17]" SITE "L24";
IOBUF PORT "sram_b_dq[17]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[18]" SITE "L25";
IOBUF PORT "sram_b_dq[18]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[19]" SITE "M26";
IOBUF PORT "sram_b_dq[19]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[20]" SITE "K26";
IOBUF PORT "sram_b_dq[20]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[21]" SITE "L26";
IOBUF PORT "sram_b_dq[21]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[22]" SITE "N26";
IOBUF PORT "sram_b_dq[22]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[23]" SITE "N25";
IOBUF PORT "sram_b_dq[23]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[24]" SITE "N24";
IOBUF PORT "sram_b_dq[24]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[25]" SITE "M24";
IOBUF PORT "sram_b_dq[25]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[26]" SITE "P23";
IOBUF PORT "sram_b_dq[26]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[27]" SITE "P22";
IOBUF PORT "sram_b_dq[27]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[28]" SITE "P21";
IOBUF PORT "sram_b_dq[28]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[29]" SITE "N23";
IOBUF PORT "sram_b_dq[29]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[30]" SITE "R23";
IOBUF PORT "sram_b_dq[30]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[31]" SITE "T22";
IOBUF PORT "sram_b_dq[31]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[32]" SITE "R21";
IOBUF PORT "sram_b_dq[32]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[33]" SITE "T23";
IOBUF PORT "sram_b_dq[33]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[34]" SITE "V23";
IOBUF PORT "sram_b_dq[34]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_dq[35]" SITE "U22";
IOBUF PORT "sram_b_dq[35]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_ce_n" SITE "U21";
IOBUF PORT "sram_b_ce_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_we_n" SITE "U23";
IOBUF PORT "sram_b_we_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_adv_ld_n" SITE "W23";
IOBUF PORT "sram_b_adv_ld_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_oe_n" SITE "V21";
IOBUF PORT "sram_b_oe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_bw_n[0]" SITE "W22";
IOBUF PORT "sram_b_bw_n[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_bw_n[1]" SITE "W21";
IOBUF PORT "sram_b_bw_n[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_bw_n[2]" SITE "T24";
IOBUF PORT "sram_b_bw_n[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_b_bw_n[3]" SITE "U24";
IOBUF PORT "sram_b_bw_n[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_a_sck" SITE "AA22";
IOBUF PORT "spi_a_sck" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_a_cs_n" SITE "AA23";
IOBUF PORT "spi_a_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_a_mosi" SITE "AB24";
IOBUF PORT "spi_a_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_a_miso" SITE "AA24";
IOBUF PORT "spi_a_miso" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_b_sck" SITE "AB25";
IOBUF PORT "spi_b_sck" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_b_cs_n" SITE "AA25";
IOBUF PORT "spi_b_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_b_mosi" SITE "AE25";
IOBUF PORT "spi_b_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_b_miso" SITE "AD25";
IOBUF PORT "spi_b_miso" IO_TYPE=LVCMOS33;
LOCATE COMP "irq_a" SITE "AF25";
IOBUF PORT "irq_a" IO_TYPE=LVCMOS33;
LOCATE COMP "irq_b" SITE "AE26";
IOBUF PORT "irq_b" IO_TYPE=LVCMOS33;
LOCATE COMP "reset_n" SITE "AD26";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33;
