`timescale 1ns/1ps

module hussar_feq_scan_tb;

  `include "scan_chains.vh"

  localparam real SHIFT_PERIOD = 40.0;

  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;

  wire [CHAINS-1:0] scan_out;
  wire bin_ready;
  wire llr_valid;
  wire llr_last;
  wire [119:0] llr_data;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  // both clocks at the shift period, with coincident edges
  initial forever begin
    #(SHIFT_PERIOD / 2);
    clk = 1'b1;
    cfg_clk = 1'b1;
    #(SHIFT_PERIOD / 2);
    clk = 1'b0;
    cfg_clk = 1'b0;
  end

  // The raw resets stay high, since test mode takes them past the
  // synchronizers straight to the flops.
  `SCAN_TOP dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bin_valid(1'b0),
    .bin_ready(bin_ready),
    .bin_i('0),
    .bin_q('0),
    .bin_index('0),
    .bin_sym_start(1'b0),
    .bin_pilot('0),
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

  integer longest;
  integer segment;
  integer bits;
  integer cycles;
  integer chain;
  integer cycle;
  integer position;
  integer failed;
  reg [30:0] lfsr;
  reg expected;
  string arrived;

  bit pattern [0:CHAINS-1][];
  integer mismatches [0:CHAINS-1];
  integer first_cycle [0:CHAINS-1];
  reg first_expected [0:CHAINS-1];
  reg first_seen [0:CHAINS-1];
  integer arrival [0:CHAINS-1];

  // Each chain gets a walking one, a walking zero, an alternating run and a
  // pseudo-random run of its own, each longer than the longest chain. The
  // random run tells chains of equal length apart, so that crossed or swapped
  // chains fail as well.
  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    segment = longest + 1;
    bits = 4 * segment;
    cycles = bits + longest;

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      pattern[chain] = new[bits];
      lfsr = 31'h1234567 + 31'd7919 * chain;
      for (position = 0; position < bits; position = position + 1) begin
        case (position / segment)
          0: pattern[chain][position] = position == 0;
          1: pattern[chain][position] = position != segment;
          2: pattern[chain][position] = position % 2 == 0;
          default: begin
            lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
            pattern[chain][position] = lfsr[0];
          end
        endcase
      end
      mismatches[chain] = 0;
      first_cycle[chain] = -1;
      arrival[chain] = -1;
    end

    // A bit driven before rising edge n leaves a chain of length L on the
    // falling edge after rising edge n + L - 1.
    for (chain = 0; chain < CHAINS; chain = chain + 1) scan_in[chain] = pattern[chain][0];
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (arrival[chain] < 0 && scan_out[chain] === 1'b1) arrival[chain] = cycle + 1;
        position = cycle - CHAIN_LENGTH[chain] + 1;
        if (position >= 0 && position < bits) begin
          expected = pattern[chain][position];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_cycle[chain] = cycle;
              first_expected[chain] = expected;
              first_seen[chain] = scan_out[chain];
            end
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
        scan_in[chain] = cycle + 1 < bits ? pattern[chain][cycle + 1] : 1'b0;
      end
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] == 0) begin
        $display("SCAN chain %0d on %0s: %0d flops, %0d bits shifted through", chain,
                 CHAIN_CLOCK[chain], CHAIN_LENGTH[chain], bits);
      end else begin
        failed = failed + 1;
        if (arrival[chain] < 0) arrived = "never came out";
        else arrived = $sformatf("came out after %0d shifts", arrival[chain]);
        $display("SCAN FAIL chain %0d on %0s: %0d of %0d bits wrong, first after %0d shifts (expected %b, got %b); %0d flops expected, the walking one %0s",
                 chain, CHAIN_CLOCK[chain], mismatches[chain], bits, first_cycle[chain] + 1,
                 first_expected[chain], first_seen[chain], CHAIN_LENGTH[chain], arrived);
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS %0d chains, %0d shift cycles at %0.0f ns", CHAINS, cycles, SHIFT_PERIOD);
    end
    $finish;
  end

endmodule
