`timescale 1ns/1ps

module hussar_feq_2k_xcheck_tb;

  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;

  wire bin_ready;
  wire llr_valid;
  wire llr_last;
  wire [119:0] llr_data;
  wire [4:0] scan_out;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  integer cycle;
  integer errors = 0;

  // cfg_clk changes with every rising edge of clk, so it rises on every other one
  initial forever begin
    #5;
    clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #5;
    clk = 1'b0;
  end

  hussar_feq_2k dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out),
    .bin_valid(1'b0),
    .bin_ready(bin_ready),
    .bin_i(12'd0),
    .bin_q(12'd0),
    .bin_index(11'd0),
    .bin_sym_start(1'b0),
    .bin_pilot(1'b0),
    .bin_header(1'b0),
    .llr_valid(llr_valid),
    .llr_ready(1'b1),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .hdr_valid(1'b0),
    .hdr_table(2'd0),
    .hdr_symbols(10'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(16'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(16'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // control outputs, checked in every cycle after both resets have acted
  wire [12:0] control = {bin_ready, llr_valid, llr_last, s_axi_awready, s_axi_wready,
                         s_axi_bvalid, s_axi_arready, s_axi_rvalid, scan_out};

  // both resets are held for 12 clk cycles; from the sixth, when both
  // synchronizers have asserted, every control output must be known
  initial begin
    for (cycle = 0; cycle < 1300; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle == 12) begin
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
      end
      if (cycle >= 6 && $isunknown(control)) begin
        errors = errors + 1;
        if (errors <= 10) $display("XCHECK unknown control output %b in cycle %0d", control, cycle);
      end
    end
    if (errors != 0) begin
      $display("XCHECK FAIL %0d cycles with an unknown control output", errors);
      $error("unknown control output after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
