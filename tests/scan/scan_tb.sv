module scan_tb;

  localparam int CHAINS = `CHAINS;
  localparam int CYCLES = `CYCLES;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [63:0] state = 64'h9e37_79b9_7f4a_7c15;
  int dump;

`ifdef TOP_LEVEL
  towhee_ptg dut (
    .pclk0(clk), .pclk1(clk), .pclk2(clk), .pclk3(clk), .cclk(clk),
    .prst_n0(1'b1), .prst_n1(1'b1), .prst_n2(1'b1), .prst_n3(1'b1),
    .crst_n(1'b1), .s_axil_aresetn(1'b1),
    .test_mode(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  ptg_pipe dut (
    .pclk(clk), .cclk(clk),
    .prst_n(1'b1), .crst_n(1'b1),
    .test_mode(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  // drive on the low phase and sample just before the rising edge
  initial begin
    dump = $fopen(`DUMP, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      scan_in = state[CHAINS-1:0];
      #5;
      $fwrite(dump, "%0d %h %h\n", cycle, scan_in, scan_out);
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end
    $fclose(dump);
    $finish;
  end

endmodule
