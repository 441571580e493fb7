module rob_case (clk,
    rst_n,
    scan_en,
    test_mode,
    bist_sel,
    bist_addr,
    bist_ren,
    bist_expect,
    read_address,
    write_address,
    read_enable,
    read_data,
    bist_fail);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input bist_sel;
 input bist_addr;
 input bist_ren;
 input bist_expect;
 input read_address;
 input write_address;
 input read_enable;
 output read_data;
 output bist_fail;

 wire sel_d;
 wire sel_qn;
 wire sel;
 wire sel_n;
 wire collar_addr_n;
 wire collar_ren_n;
 wire expect_n;
 wire raddr_n;
 wire raddr_func;
 wire test_mode_n;
 wire raddr_tested;
 wire raddr;
 wire waddr_n;
 wire waddr_func;
 wire waddr_bist;
 wire waddr;
 wire ren_n;
 wire ren;
 wire rclk;
 wire [63:0] rdata;
 wire rdata_buffered;
 wire read_data_n;
 wire difference;
 wire mismatch;
 wire fail_n;

 AND2x2_ASAP7_75t_R u_sel_reset (.A(bist_sel),
    .B(rst_n),
    .Y(sel_d));
 SDFHx1_ASAP7_75t_R \collar_sel$_SDFF_PP0_  (.CLK(clk),
    .D(sel_d),
    .SE(scan_en),
    .QN(sel_qn));
 INVx1_ASAP7_75t_R u_sel (.A(sel_qn),
    .Y(sel));
 INVx1_ASAP7_75t_R u_sel_n (.A(sel),
    .Y(sel_n));
 SDFHx1_ASAP7_75t_R \collar_addr$_DFF_P_  (.CLK(clk),
    .D(bist_addr),
    .SE(scan_en),
    .QN(collar_addr_n));
 SDFHx1_ASAP7_75t_R \collar_ren$_DFF_P_  (.CLK(clk),
    .D(bist_ren),
    .SE(scan_en),
    .QN(collar_ren_n));
 SDFHx1_ASAP7_75t_R \collar_expect$_DFF_P_  (.CLK(clk),
    .D(bist_expect),
    .SE(scan_en),
    .QN(expect_n));
 SDFHx1_ASAP7_75t_R \read_address$_DFF_P_  (.CLK(clk),
    .D(read_address),
    .SE(scan_en),
    .QN(raddr_n));
 SDFHx1_ASAP7_75t_R \write_address$_DFF_P_  (.CLK(clk),
    .D(write_address),
    .SE(scan_en),
    .QN(waddr_n));
 SDFHx1_ASAP7_75t_R \read_enable$_DFF_P_  (.CLK(clk),
    .D(read_enable),
    .SE(scan_en),
    .QN(ren_n));
 INVx1_ASAP7_75t_R u_test_mode_n (.A(test_mode),
    .Y(test_mode_n));
 AO22x1_ASAP7_75t_R u_raddr_test (.A1(test_mode_n),
    .A2(raddr_n),
    .B1(test_mode),
    .B2(collar_addr_n),
    .Y(raddr_tested));
 AND2x2_ASAP7_75t_R u_raddr_func (.A(sel_n),
    .B(raddr_tested),
    .Y(raddr_func));
 AO21x1_ASAP7_75t_R u_raddr (.A1(sel),
    .A2(collar_addr_n),
    .B(raddr_func),
    .Y(raddr));
 NAND2x1_ASAP7_75t_R u_waddr_func (.A(sel_n),
    .B(waddr_n),
    .Y(waddr_func));
 NAND2x1_ASAP7_75t_R u_waddr_bist (.A(sel),
    .B(collar_addr_n),
    .Y(waddr_bist));
 NAND2x1_ASAP7_75t_R u_waddr (.A(waddr_func),
    .B(waddr_bist),
    .Y(waddr));
 AO22x1_ASAP7_75t_R u_ren (.A1(sel_n),
    .A2(ren_n),
    .B1(sel),
    .B2(collar_ren_n),
    .Y(ren));
 ICGx1_ASAP7_75t_R u_rclk_gate (.CLK(clk),
    .ENA(ren),
    .SE(scan_en),
    .GCLK(rclk));
 fakeregfile_64x64 u_macro (.rclk(rclk),
    .ren_in(ren),
    .raddr_in({5'b00000,
    raddr}),
    .waddr_in({5'b00000,
    waddr}),
    .rdata_out(rdata));
 BUFx2_ASAP7_75t_R u_read_buffer (.A(rdata[0]),
    .Y(rdata_buffered));
 SDFHx1_ASAP7_75t_R \read_data$_DFF_P_  (.CLK(clk),
    .D(rdata_buffered),
    .SE(scan_en),
    .QN(read_data_n));
 INVx1_ASAP7_75t_R u_read_data (.A(read_data_n),
    .Y(read_data));
 XOR2x1_ASAP7_75t_R u_compare (.A(rdata[1]),
    .B(expect_n),
    .Y(difference));
 AND2x2_ASAP7_75t_R u_compare_gate (.A(difference),
    .B(sel),
    .Y(mismatch));
 SDFHx1_ASAP7_75t_R \fail$_DFF_P_  (.CLK(clk),
    .D(mismatch),
    .SE(scan_en),
    .QN(fail_n));
 INVx1_ASAP7_75t_R u_bist_fail (.A(fail_n),
    .Y(bist_fail));
endmodule
