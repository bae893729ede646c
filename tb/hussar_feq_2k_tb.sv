module hussar_feq_2k_tb;

  localparam int STIM_DEPTH = 1 << 15;
  localparam int EXP_DEPTH = 1 << 15;
  localparam longint SWEEP_CYCLES = 1024;
  localparam longint SWEEP_SLACK = 76;
  localparam longint SYNC_CYCLES = 3;
  localparam longint IDLE_LIMIT = 8000;
  localparam longint CYCLE_LIMIT = 3000000;
  localparam longint AXI_TIMEOUT = 6000;
  localparam int BEAT_RING = 4096;
  // the requirements' bound on a carrier at 12 bits in a gap-free stream
  localparam longint LATENCY_BOUND = 14;

  localparam logic [3:0] STREAM = 4'd0;
  localparam logic [3:0] WRITE = 4'd1;
  localparam logic [3:0] READ = 4'd2;
  localparam logic [3:0] CONTROL = 4'd3;
  localparam logic [3:0] ALL = 4'd15;

  localparam logic [3:0] OP_BEAT = 4'd1;
  localparam logic [3:0] OP_RUN = 4'd2;
  localparam logic [3:0] OP_SELECT = 4'd3;
  localparam logic [3:0] OP_DRAIN = 4'd4;
  localparam logic [3:0] OP_MODE = 4'd5;
  localparam logic [3:0] OP_AXI = 4'd1;
  localparam logic [3:0] OP_POLL = 4'd2;
  localparam logic [3:0] OP_RESET = 4'd1;
  localparam logic [3:0] OP_WAIT_BEATS = 4'd13;
  localparam logic [3:0] OP_WAIT = 4'd14;
  localparam logic [3:0] OP_END = 4'd0;

  localparam logic [3:0] E_WORD = 4'd1;
  localparam logic [3:0] E_CUT = 4'd2;
  localparam logic [3:0] E_SWITCH = 4'd3;
  localparam logic [3:0] E_OUTCOMES = 4'd4;
  localparam logic [3:0] E_WINDOW = 4'd5;
  localparam logic [3:0] E_END = 4'd15;

  localparam int BLOCK_NONE = 0;
  localparam int BLOCK_SWITCH = 1;
  localparam int BLOCK_OUTCOMES = 2;
  localparam int BLOCK_WINDOW = 3;

  // ports
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic test_mode;
  logic scan_en;
  logic [4:0] scan_in;
  logic [4:0] scan_out;
  logic bin_valid;
  logic bin_ready;
  logic [11:0] bin_i;
  logic [11:0] bin_q;
  logic [10:0] bin_index;
  logic bin_sym_start;
  logic bin_pilot;
  logic bin_header;
  logic llr_valid;
  logic llr_ready;
  logic [119:0] llr_data;
  logic llr_last;
  logic hdr_valid;
  logic [1:0] hdr_table;
  logic [9:0] hdr_symbols;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  hussar_feq_2k dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bin_valid(bin_valid),
    .bin_ready(bin_ready),
    .bin_i(bin_i),
    .bin_q(bin_q),
    .bin_index(bin_index),
    .bin_sym_start(bin_sym_start),
    .bin_pilot(bin_pilot),
    .bin_header(bin_header),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .hdr_valid(hdr_valid),
    .hdr_table(hdr_table),
    .hdr_symbols(hdr_symbols),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // vectors
  logic [127:0] stim [0:STIM_DEPTH-1];
  logic [159:0] expected [0:EXP_DEPTH-1];
  string test_name;
  string cases_dir;
  int unsigned seed;
  real period_ns;

  // shared state
  longint cycle;
  bit started;
  bit released;
  bit stream_done;
  bit write_done;
  bit read_done;
  bit control_done;

  // the bench threads start once both resets are released; one initial block
  // each, because forked threads in the main block break split simulator builds
  initial begin wait (released); response_channels(); end
  initial begin wait (released); channel_monitor(); end
  initial begin wait (released); stream_thread(); stream_done = 1'b1; end
  initial begin wait (released); write_thread(); write_done = 1'b1; end
  initial begin wait (released); read_thread(); read_done = 1'b1; end
  initial begin wait (released); control_thread(); control_done = 1'b1; end
  bit failed;
  int arrivals [4];
  int generation;
  bit done [4];
  int core_epoch;
  int cfg_epoch;
  bit in_core_reset;
  bit in_cfg_reset;
  longint core_reset_cycle;
  longint core_release_cycle;
  longint cfg_reset_cycle;
  longint last_progress;
  int beats_total;
  int beats_in_symbol;
  int beat_base;
  int aw_starts;
  logic [54:0] write_queue [$];
  logic [82:0] read_queue [$];
  int writes_issued;
  int writes_answered;
  int reads_issued;
  int reads_answered;
  logic [31:0] read_data;
  logic [1:0] read_response;
  int ar_starts;
  int aw_base;
  int ar_base;
  longint beat_cycle [0:BEAT_RING-1];
  logic [10:0] beat_carrier [0:BEAT_RING-1];
  int tag_base;
  logic [31:0] random_state [4];

  // stream settings
  int gap_percent;
  int gap_max;
  int ready_mode;
  int ready_low_percent;
  int ready_burst_max;
  bit measure;

  // output checking
  int expected_line;
  int block;
  int block_first;
  int block_index;
  int block_words;
  int outcome_b_words;
  bit [1:0] outcome_alive;
  int switch_base;
  int switch_per_beat;
  int window_beats;
  int window_taken;
  int words_seen;
  bit prev_valid;
  bit prev_ready;
  logic [119:0] prev_data;
  logic prev_last;
  int ready_burst;
  bit ready_dropped;

  // figures
  int latency_max;
  int latency_even_max;
  int latency_odd_max;
  int measured_words;
  int bounded_words;
  longint bounded_latency_max;
  // +bound_survey reads every flagged word before the run fails on a miss
  bit bound_survey;
  int bound_misses;
  int bound_worst_carrier;
  longint first_word_cycle;
  longint first_beat_cycle;
  longint last_word_cycle;

  // software sweep watch
  bit sweep_armed;
  int sweep_count;
  bit sweep_known;
  int sweep_beats;
  bit sweep_low;
  longint sweep_low_cycle;
  int sweep_low_beats;

  // marked register write
  bit mark_known;
  longint mark_edge;
  int mark_first;

  // failure

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
      $error("%s", reason);
      $finish;
    end
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned random_below(input int which, input int unsigned limit);
    random_state[which] = xorshift(random_state[which]);
    return limit == 0 ? 0 : random_state[which] % limit;
  endfunction

  function automatic bit chance(input int which, input int percent);
    return random_below(which, 100) < percent;
  endfunction

  function automatic logic [31:0] random_word(input int which);
    random_state[which] = xorshift(random_state[which]);
    return random_state[which];
  endfunction

  // clocks

  initial begin
    period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns * 0.5 * 1ns);
      clk = 1'b0;
    end
  end

  initial cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic core_step();
    @(negedge clk);
  endtask

  // axi inputs change after a cfg_clk rising edge and are sampled before the next
  task automatic cfg_drive_point();
    @(negedge clk);
    while (cfg_clk !== 1'b1) @(negedge clk);
  endtask

  task automatic cfg_sample_point();
    @(negedge clk);
    while (cfg_clk !== 1'b0) @(negedge clk);
  endtask

  // barriers

  task automatic barrier(input int id);
    arrivals[id] = arrivals[id] + 1;
    if (arrivals[0] >= arrivals[id] && arrivals[1] >= arrivals[id]
        && arrivals[2] >= arrivals[id] && arrivals[3] >= arrivals[id]) begin
      beat_base = beats_total;
      aw_base = aw_starts;
      ar_base = ar_starts;
      generation = arrivals[id];
    end
    while (generation < arrivals[id]) @(negedge clk);
  endtask

  // stream thread

  task automatic drive_select(input logic [1:0] table_number, input logic [9:0] symbols);
    hdr_valid = 1'b1;
    hdr_table = table_number;
    hdr_symbols = symbols;
  endtask

  // inputs whose valid is low carry random values
  task automatic stream_step();
    logic [31:0] junk;
    @(negedge clk);
    junk = random_word(0);
    hdr_valid = 1'b0;
    hdr_table = junk[1:0];
    hdr_symbols = junk[11:2];
  endtask

  task automatic idle_beat();
    logic [31:0] junk;
    junk = random_word(0);
    bin_valid = 1'b0;
    bin_i = junk[11:0];
    bin_q = junk[23:12];
    bin_index = junk[26:16];
    bin_sym_start = junk[28];
    bin_header = junk[29];
    bin_pilot = junk[31];
  endtask

  task automatic send_beat(input logic [11:0] i, input logic [11:0] q, input logic [10:0] index,
                           input logic start, input logic header, input logic pilot,
                           input logic [1:0] sel_mode, input logic [1:0] sel_table,
                           input logic [9:0] sel_symbols, input int epoch, output bit abandoned);
    int gap;
    bit fired;
    abandoned = 1'b0;
    fired = sel_mode == 2'd0;
    gap = 0;
    if (gap_percent > 0 && chance(0, gap_percent)) gap = 1 + random_below(0, gap_max);
    // with gaps allowed, most window selects get a gap of their own to land in
    if (sel_mode == 2'd1 && gap_percent > 0 && gap == 0 && chance(0, 70)) gap = 1 + random_below(0, 3);
    // beats go on until bin_ready falls, so a core reset meets a full pipeline
    for (int step = 0; step < gap; step++) begin
      idle_beat();
      if (sel_mode == 2'd1 && !fired && chance(0, 50)) begin
        drive_select(sel_table, sel_symbols);
        fired = 1'b1;
      end
      stream_step();
      if (core_epoch != epoch && bin_ready !== 1'b1) begin
        abandoned = 1'b1;
        return;
      end
    end
    bin_i = i;
    bin_q = q;
    bin_index = index;
    bin_sym_start = start;
    bin_header = header;
    bin_pilot = pilot;
    bin_valid = 1'b1;
    forever begin
      if (bin_ready === 1'b1) begin
        if (!fired) begin
          drive_select(sel_table, sel_symbols);
          fired = 1'b1;
        end
        beats_total = beats_total + 1;
        beat_cycle[(beats_total - 1) % BEAT_RING] = cycle + 1;
        beat_carrier[(beats_total - 1) % BEAT_RING] = index;
        beats_in_symbol = start ? 1 : beats_in_symbol + 1;
        last_progress = cycle;
        stream_step();
        idle_beat();
        return;
      end
      if (sel_mode == 2'd1 && !fired && chance(0, 35)) begin
        drive_select(sel_table, sel_symbols);
        fired = 1'b1;
      end
      stream_step();
      if (core_epoch != epoch && bin_ready !== 1'b1) begin
        idle_beat();
        abandoned = 1'b1;
        return;
      end
    end
  endtask

  task automatic stream_thread();
    int pc;
    int epoch;
    bit skipping;
    bit abandoned;
    logic [127:0] line;
    logic [31:0] state;
    logic [11:0] value_i;
    logic [11:0] value_q;
    int count;
    int waited;
    pc = 0;
    skipping = 1'b0;
    epoch = core_epoch;
    stream_step();
    forever begin
      if (pc >= STIM_DEPTH) fail("stimulus has no end line");
      line = stim[pc];
      pc = pc + 1;
      if (line[127:124] == ALL) begin
        if (line[123:120] == OP_END) break;
        barrier(0);
        skipping = 1'b0;
        epoch = core_epoch;
        continue;
      end
      if (line[127:124] != STREAM || skipping) continue;
      case (line[123:120])
        OP_BEAT: begin
          if (line[95:72] != 0 || line[71] || line[57])
            fail($sformatf("stimulus line %0d has a second lane or an index above 2,047: %h",
                           pc - 1, line));
          send_beat(line[119:108], line[107:96], line[70:60], line[59], line[58], line[56],
                    line[55:54], line[53:52], line[51:42], epoch, abandoned);
          skipping = abandoned;
        end
        OP_RUN: begin
          state = line[31:0];
          count = int'(line[119:104]);
          for (int number = 0; number < count && !skipping; number++) begin
            state = xorshift(state);
            value_i = 12'($signed(state[11:0]) >>> state[31:30]);
            value_q = 12'($signed(state[23:12]) >>> state[31:30]);
            send_beat(value_i, value_q, 11'(line[102:92] + number), line[91] && number == 0,
                      line[90], line[89] && state[29:26] == 4'd0, 2'd0, 2'd0, 10'd0, epoch,
                      abandoned);
            skipping = abandoned;
          end
        end
        OP_SELECT: begin
          drive_select(line[53:52], line[51:42]);
          stream_step();
        end
        OP_DRAIN: begin
          waited = 0;
          while (expected_line < int'(line[119:100]) && core_epoch == epoch) begin
            stream_step();
            waited++;
            if (line[31:0] != 0 && waited > int'(line[31:0]))
              fail($sformatf("segment end not out within %0d cycles of the last beat", line[31:0]));
          end
          skipping = core_epoch != epoch;
        end
        OP_MODE: begin
          gap_percent = int'(line[7:0]);
          gap_max = line[15:8] == 0 ? 1 : int'(line[15:8]);
          ready_low_percent = int'(line[23:16]);
          ready_burst_max = line[31:24] == 0 ? 1 : int'(line[31:24]);
          ready_mode = int'(line[33:32]);
          measure = line[34];
        end
        OP_WAIT: begin
          for (int step = 0; step < int'(line[31:0]) && core_epoch == epoch; step++) stream_step();
          skipping = core_epoch != epoch;
        end
        default: fail($sformatf("bad stimulus line %0d: %h", pc - 1, line));
      endcase
    end
    done[0] = 1'b1;
  endtask

  // axi threads

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input logic [1:0] response, input bit sweep_check, input bit unchecked,
                           input bit overlap, input bit mark, input int epoch, output bit abandoned);
    int aw_delay;
    int w_delay;
    int number;
    bit aw_done;
    bit w_done;
    longint start_cycle;
    abandoned = 1'b0;
    aw_delay = random_below(1, 3);
    w_delay = random_below(1, 3);
    // some writes hold one channel back for several cycles, in either order
    if (chance(1, 25)) begin
      if (chance(1, 50)) aw_delay = aw_delay + 3 + random_below(1, 6);
      else w_delay = w_delay + 3 + random_below(1, 6);
    end
    aw_done = 1'b0;
    w_done = 1'b0;
    cfg_drive_point();
    start_cycle = cycle;
    aw_starts = aw_starts + 1;
    if (sweep_check) begin
      if (sweep_armed && sweep_count != 1) fail("software sweep did not run exactly once");
      sweep_armed = 1'b1;
      sweep_count = 0;
      sweep_known = 1'b0;
      sweep_low = 1'b0;
    end
    if (mark) mark_known = 1'b0;
    for (int step = 0; !(aw_done && w_done); step++) begin
      if (step == aw_delay) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = addr;
      end
      if (step == w_delay) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strb;
      end
      cfg_sample_point();
      if (cfg_epoch != epoch) begin
        abandoned = 1'b1;
        break;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1'b1;
      if (aw_done && w_done) begin
        write_queue.push_back({unchecked, response, strb, data, addr});
        writes_issued++;
        // the beats up to this edge are counted from their cycles once all have
        // transferred, because the stream thread may take this edge's beat later
        if (mark) begin
          mark_known = 1'b1;
          mark_edge = cycle + 1;
          mark_first = beats_total - beats_in_symbol;
        end
      end
      cfg_drive_point();
      if (aw_done && s_axi_awvalid) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 16'(random_word(1));
      end
      if (w_done && s_axi_wvalid) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = random_word(1);
        s_axi_wstrb = 4'(random_word(1));
      end
      if (cycle - start_cycle > AXI_TIMEOUT) fail($sformatf("write to %h not accepted", addr));
    end
    number = writes_issued;
    while (!abandoned && !overlap && writes_answered < number) begin
      core_step();
      if (cfg_epoch != epoch) abandoned = 1'b1;
      if (cycle - start_cycle > AXI_TIMEOUT) fail($sformatf("write to %h got no response", addr));
    end
    if (abandoned) idle_write();
    last_progress = cycle;
  endtask

  task automatic idle_write();
    logic [31:0] junk;
    junk = random_word(1);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = junk[15:0];
    s_axi_wstrb = junk[19:16];
    s_axi_wdata = random_word(1);
  endtask

  task automatic idle_read();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 16'(random_word(2));
  endtask

  task automatic axi_read(input logic [15:0] addr, input logic [31:0] want, input logic [31:0] mask,
                          input logic [1:0] response, input bit check, input bit overlap,
                          input int epoch, output bit abandoned);
    int number;
    longint start_cycle;
    abandoned = 1'b0;
    cfg_drive_point();
    start_cycle = cycle;
    ar_starts = ar_starts + 1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    forever begin
      cfg_sample_point();
      if (cfg_epoch != epoch) begin
        abandoned = 1'b1;
        break;
      end
      if (s_axi_arready === 1'b1) begin
        read_queue.push_back({check, response, mask, want, addr});
        reads_issued++;
        cfg_drive_point();
        idle_read();
        break;
      end
      cfg_drive_point();
      if (cycle - start_cycle > AXI_TIMEOUT) fail($sformatf("read of %h not accepted", addr));
    end
    number = reads_issued;
    while (!abandoned && !overlap && reads_answered < number) begin
      core_step();
      if (cfg_epoch != epoch) abandoned = 1'b1;
      if (cycle - start_cycle > AXI_TIMEOUT) fail($sformatf("read of %h got no data", addr));
    end
    if (abandoned) idle_read();
    last_progress = cycle;
  endtask

  // responses are taken in order, with random ready delays
  task automatic response_channels();
    logic [54:0] write_entry;
    logic [82:0] read_entry;
    forever begin
      cfg_drive_point();
      s_axi_bready = write_queue.size() > 0 && chance(1, 60);
      s_axi_rready = read_queue.size() > 0 && chance(2, 60);
      cfg_sample_point();
      if (in_cfg_reset) begin
        write_queue.delete();
        read_queue.delete();
        writes_answered = writes_issued;
        reads_answered = reads_issued;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        continue;
      end
      if (s_axi_bready && s_axi_bvalid === 1'b1) begin
        write_entry = write_queue.pop_front();
        if (!write_entry[54] && s_axi_bresp !== write_entry[53:52])
          fail($sformatf("write to %h with data %h strobe %h: response %0d, expected %0d",
                         write_entry[15:0], write_entry[47:16], write_entry[51:48], s_axi_bresp,
                         write_entry[53:52]));
        writes_answered++;
      end
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        read_entry = read_queue.pop_front();
        read_data = s_axi_rdata;
        read_response = s_axi_rresp;
        if (read_entry[82] && ((s_axi_rdata & read_entry[79:48]) !== read_entry[47:16]
                               || s_axi_rresp !== read_entry[81:80]))
          fail($sformatf("read of %h: data %h response %0d, expected %h under mask %h response %0d",
                         read_entry[15:0], s_axi_rdata, s_axi_rresp, read_entry[47:16],
                         read_entry[79:48], read_entry[81:80]));
        reads_answered++;
      end
    end
  endtask

  // the slave holds at most one write and one read
  task automatic channel_monitor();
    int writes;
    int reads;
    forever begin
      cfg_sample_point();
      if (in_cfg_reset) begin
        writes = 0;
        reads = 0;
        continue;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1 && !(s_axi_wvalid && s_axi_wready === 1'b1))
        fail("write address taken without its data");
      if (s_axi_wvalid && s_axi_wready === 1'b1 && !(s_axi_awvalid && s_axi_awready === 1'b1))
        fail("write data taken without its address");
      if (s_axi_awvalid && s_axi_awready === 1'b1) writes++;
      if (s_axi_bready && s_axi_bvalid === 1'b1) writes--;
      if (s_axi_arvalid && s_axi_arready === 1'b1) reads++;
      if (s_axi_rready && s_axi_rvalid === 1'b1) reads--;
      if (writes > 1) fail("a second write taken before the first was answered");
      if (reads > 1) fail("a second read taken before the first was answered");
      if (writes < 0) fail("write response without a write");
      if (reads < 0) fail("read data without a read");
    end
  endtask

  task automatic write_thread();
    int pc;
    int epoch;
    bit skipping;
    bit abandoned;
    logic [127:0] line;
    pc = 0;
    skipping = 1'b0;
    epoch = cfg_epoch;
    forever begin
      if (pc >= STIM_DEPTH) fail("stimulus has no end line");
      line = stim[pc];
      pc = pc + 1;
      if (line[127:124] == ALL) begin
        if (line[123:120] == OP_END) break;
        while (writes_answered < writes_issued && cfg_epoch == epoch) core_step();
        barrier(1);
        skipping = 1'b0;
        epoch = cfg_epoch;
        continue;
      end
      if (line[127:124] != WRITE || skipping) continue;
      case (line[123:120])
        OP_AXI: begin
          axi_write(line[119:104], line[103:72], line[71:68], line[67:66], line[65], line[64],
                    line[63], line[62], epoch, abandoned);
          skipping = abandoned;
        end
        OP_WAIT: for (int step = 0; step < int'(line[31:0]); step++) core_step();
        OP_WAIT_BEATS: while (beats_total - beat_base < int'(line[31:0])) core_step();
        default: fail($sformatf("bad stimulus line %0d: %h", pc - 1, line));
      endcase
    end
    done[1] = 1'b1;
  endtask

  task automatic read_thread();
    int pc;
    int epoch;
    bit skipping;
    bit abandoned;
    logic [127:0] line;
    longint start_cycle;
    pc = 0;
    skipping = 1'b0;
    epoch = cfg_epoch;
    forever begin
      if (pc >= STIM_DEPTH) fail("stimulus has no end line");
      line = stim[pc];
      pc = pc + 1;
      if (line[127:124] == ALL) begin
        if (line[123:120] == OP_END) break;
        while (reads_answered < reads_issued && cfg_epoch == epoch) core_step();
        barrier(2);
        skipping = 1'b0;
        epoch = cfg_epoch;
        continue;
      end
      if (line[127:124] != READ || skipping) continue;
      case (line[123:120])
        OP_AXI: begin
          axi_read(line[119:104], line[103:72], line[71:40], line[39:38], 1'b1, line[37], epoch,
                   abandoned);
          skipping = abandoned;
        end
        OP_POLL: begin
          start_cycle = cycle;
          forever begin
            axi_read(line[119:104], '0, '0, '0, 1'b0, 1'b0, epoch, abandoned);
            if (abandoned || (read_data & line[71:40]) == line[103:72]) break;
            if (cycle - start_cycle > longint'(line[31:0]))
              fail($sformatf("register %h stayed at %h, waiting for %h under mask %h",
                             line[119:104], read_data, line[103:72], line[71:40]));
          end
          skipping = abandoned;
        end
        OP_WAIT: for (int step = 0; step < int'(line[31:0]); step++) core_step();
        OP_WAIT_BEATS: while (beats_total - beat_base < int'(line[31:0])) core_step();
        default: fail($sformatf("bad stimulus line %0d: %h", pc - 1, line));
      endcase
    end
    done[2] = 1'b1;
  endtask

  // control thread

  task automatic apply_reset(input bit core, input bit cfg, input int core_cycles,
                             input int cfg_cycles);
    int core_left;
    int cfg_left;
    core_left = core ? core_cycles : 0;
    cfg_left = cfg ? 2 * cfg_cycles : 0;
    if (core) begin
      rst_n = 1'b0;
      in_core_reset = 1'b1;
      core_epoch = core_epoch + 1;
      core_reset_cycle = cycle;
    end
    if (cfg) begin
      cfg_rst_n = 1'b0;
      in_cfg_reset = 1'b1;
      cfg_epoch = cfg_epoch + 1;
      cfg_reset_cycle = cycle;
    end
    while (core_left > 0 || cfg_left > 0) begin
      core_step();
      if (core_left > 0) begin
        core_left--;
        if (core_left == 0) release_core();
      end
      if (cfg_left > 0) begin
        cfg_left--;
        if (cfg_left == 0) begin
          cfg_rst_n = 1'b1;
          in_cfg_reset = 1'b0;
        end
      end
    end
    last_progress = cycle;
  endtask

  task automatic release_core();
    int position;
    rst_n = 1'b1;
    in_core_reset = 1'b0;
    core_release_cycle = cycle;
    tag_base = beats_total;
    if (block != BLOCK_NONE) fail("core reset inside a block of alternatives");
    position = expected_line;
    while (position < EXP_DEPTH && expected[position][159:156] != E_CUT
           && expected[position][159:156] != E_END)
      position++;
    if (position >= EXP_DEPTH || expected[position][159:156] != E_CUT)
      fail("core reset with no cut in the expected stream");
    expected_line = position + 1;
    prev_valid = 1'b0;
  endtask

  task automatic control_thread();
    int pc;
    logic [127:0] line;
    int delay;
    pc = 0;
    forever begin
      if (pc >= STIM_DEPTH) fail("stimulus has no end line");
      line = stim[pc];
      pc = pc + 1;
      if (line[127:124] == ALL) begin
        if (line[123:120] == OP_END) break;
        barrier(3);
        continue;
      end
      if (line[127:124] != CONTROL) continue;
      case (line[123:120])
        OP_RESET: begin
          delay = int'(line[115:100]);
          case (line[117:116])
            2'd1: while (aw_starts == aw_base) core_step();
            2'd2: while (ar_starts == ar_base) core_step();
            2'd3: begin
              while (beats_total - beat_base < delay) core_step();
              delay = 0;
            end
            default: ;
          endcase
          for (int step = 0; step < delay; step++) core_step();
          apply_reset(line[119], line[118], int'(line[99:84]), int'(line[83:68]));
        end
        OP_WAIT: for (int step = 0; step < int'(line[31:0]); step++) core_step();
        OP_WAIT_BEATS: while (beats_total - beat_base < int'(line[31:0])) core_step();
        default: fail($sformatf("bad stimulus line %0d: %h", pc - 1, line));
      endcase
    end
    done[3] = 1'b1;
  endtask

  // output words

  function automatic string word_text(input logic last, input logic [119:0] data);
    return $sformatf("last %0d data %h", last, data);
  endfunction

  function automatic int first_difference(input logic [119:0] got, input logic [119:0] want);
    for (int slot = 0; slot < 24; slot++)
      if (got[5 * slot +: 5] !== want[5 * slot +: 5]) return slot;
    return -1;
  endfunction

  task automatic word_mismatch(input string what, input logic last, input logic [119:0] data,
                               input logic [159:0] want);
    $display("  got      %s", word_text(last, data));
    $display("  expected %s", word_text(want[120], want[119:0]));
    $display("  first differing llr %0d, expected line %0d, word %0d of the run",
             first_difference(data, want[119:0]), expected_line, words_seen);
    fail(what);
  endtask

  function automatic int ring(input int tag);
    return (tag_base + tag) % BEAT_RING;
  endfunction

  task automatic note_carrier(input int tag, input longint when);
    int latency;
    latency = int'(when - beat_cycle[ring(tag)]);
    if (latency > latency_max) latency_max = latency;
    if (beat_carrier[ring(tag)][0] && latency > latency_odd_max) latency_odd_max = latency;
    if (!beat_carrier[ring(tag)][0] && latency > latency_even_max) latency_even_max = latency;
  endtask

  // a word line gives the offset of the latest carrier whose last llr is in the word,
  // in timed stretches the latency that bounds its first carrier, and in bounded
  // stretches the flag that holds each of its carriers to the bound
  task automatic note_latency(input logic [159:0] entry, input longint when);
    int first;
    int latest;
    longint latency;
    first = int'(entry[154:136]);
    latest = first + int'(entry[127:121]);
    if (entry[135] && entry[155]) begin
      bounded_words++;
      for (int tag = first; tag <= latest; tag++) begin
        latency = when - beat_cycle[ring(tag)];
        if (latency > bounded_latency_max) begin
          bounded_latency_max = latency;
          bound_worst_carrier = beat_carrier[ring(tag)];
        end
        if (latency > LATENCY_BOUND && bound_survey) begin
          bound_misses++;
          if (bound_misses <= 20)
            $display("BOUND MISS carrier %0d beat %0d left %0d cycles after its bin", beat_carrier[ring(tag)],
                     tag, latency);
        end else if (latency > LATENCY_BOUND)
          fail($sformatf("carrier %0d left %0d cycles after its bin, bound %0d, in word %s",
                         beat_carrier[ring(tag)], latency, LATENCY_BOUND,
                         word_text(entry[120], entry[119:0])));
      end
    end
    if (entry[135] && entry[134:128] != 0 && when - beat_cycle[ring(first)] > entry[134:128])
      fail($sformatf("word of carrier %0d left %0d cycles after its bin, bound %0d",
                     beat_carrier[ring(first)], when - beat_cycle[ring(first)],
                     entry[134:128]));
    if (!measure) return;
    if (measured_words == 0) begin
      first_word_cycle = when;
      first_beat_cycle = beat_cycle[ring(first)];
    end
    last_word_cycle = when;
    measured_words++;
    if (!entry[135]) return;
    note_carrier(first, when);
    if (latest != first) note_carrier(latest, when);
  endtask

  task automatic take_word(input logic last, input logic [119:0] data, input longint when);
    logic [159:0] entry;
    logic [159:0] old_word;
    logic [159:0] new_word;
    logic [119:0] want;
    int position;
    int beat;
    logic [4:0] got_llr;
    bit mismatch;
    bit match_a;
    bit match_b;
    words_seen++;
    last_progress = cycle;
    if (block == BLOCK_NONE) begin
      entry = expected[expected_line];
      case (entry[159:156])
        E_WORD: begin
          if (last !== entry[120] || data !== entry[119:0])
            word_mismatch("output word differs from the model", last, data, entry);
          note_latency(entry, when);
          expected_line++;
          return;
        end
        E_SWITCH: begin
          block = BLOCK_SWITCH;
          block_first = expected_line + 1;
          block_words = int'(entry[119:100]);
          switch_base = int'(entry[99:92]);
          switch_per_beat = int'(entry[91:84]);
          block_index = 0;
          sweep_known = 1'b0;
        end
        E_WINDOW: begin
          if (!mark_known) fail("marked write not accepted before its window");
          block = BLOCK_WINDOW;
          block_first = expected_line + 1;
          block_words = int'(entry[119:100]);
          switch_base = int'(entry[99:92]);
          switch_per_beat = int'(entry[91:84]);
          window_beats = int'(entry[83:76]);
          block_index = 0;
          window_taken = 0;
          while (mark_first + window_taken < beats_total
                 && beat_cycle[(mark_first + window_taken) % BEAT_RING] <= mark_edge)
            window_taken++;
          $display("marked write accepted after %0d beats of its symbol", window_taken);
        end
        E_OUTCOMES: begin
          block = BLOCK_OUTCOMES;
          block_first = expected_line + 1;
          block_words = int'(entry[119:100]);
          outcome_b_words = int'(entry[99:80]);
          outcome_alive = 2'b11;
          block_index = 0;
        end
        E_CUT: fail($sformatf("word %s where a reset was due", word_text(last, data)));
        E_END: fail($sformatf("word %s after the last expected word", word_text(last, data)));
        default: fail($sformatf("bad expected line %0d", expected_line));
      endcase
    end
    if (block == BLOCK_SWITCH) begin
      old_word = expected[block_first + 2 * block_index];
      new_word = expected[block_first + 2 * block_index + 1];
      for (int slot = 0; slot < 24; slot++) begin
        position = 24 * block_index + slot;
        if (sweep_known && position >= switch_base + sweep_beats * switch_per_beat)
          want[5 * slot +: 5] = new_word[5 * slot +: 5];
        else
          want[5 * slot +: 5] = old_word[5 * slot +: 5];
      end
      if (last !== old_word[120] || data !== want) begin
        $display("  sweep after %0d beats (known %0d), old %h, new %h", sweep_beats, sweep_known,
                 old_word[119:0], new_word[119:0]);
        word_mismatch("output word around the software sweep differs from the model", last, data,
                      {old_word[159:121], old_word[120], want});
      end
      block_index++;
      if (block_index == block_words) begin
        expected_line = block_first + 2 * block_words;
        block = BLOCK_NONE;
      end
      return;
    end
    if (block == BLOCK_WINDOW) begin
      old_word = expected[block_first + 2 * block_index];
      new_word = expected[block_first + 2 * block_index + 1];
      mismatch = last !== old_word[120];
      for (int slot = 0; slot < 24; slot++) begin
        position = 24 * block_index + slot;
        beat = position < switch_base ? -1 : (position - switch_base) / switch_per_beat;
        got_llr = data[5 * slot +: 5];
        if (beat >= window_taken) begin
          want[5 * slot +: 5] = new_word[5 * slot +: 5];
          mismatch |= got_llr !== new_word[5 * slot +: 5];
        end else if (beat < window_taken - window_beats) begin
          want[5 * slot +: 5] = old_word[5 * slot +: 5];
          mismatch |= got_llr !== old_word[5 * slot +: 5];
        end else begin
          want[5 * slot +: 5] = got_llr === new_word[5 * slot +: 5] ? new_word[5 * slot +: 5]
                                                                   : old_word[5 * slot +: 5];
          mismatch |= got_llr !== old_word[5 * slot +: 5] && got_llr !== new_word[5 * slot +: 5];
        end
      end
      if (mismatch) begin
        $display("  write accepted after %0d beats, window of %0d, old %h, new %h", window_taken,
                 window_beats, old_word[119:0], new_word[119:0]);
        word_mismatch("output word around the marked write differs from the model", last, data,
                      {old_word[159:121], old_word[120], want});
      end
      block_index++;
      if (block_index == block_words) begin
        expected_line = block_first + 2 * block_words;
        block = BLOCK_NONE;
      end
      return;
    end
    match_a = outcome_alive[0] && block_index < block_words
              && expected[block_first + block_index][120] === last
              && expected[block_first + block_index][119:0] === data;
    match_b = outcome_alive[1] && block_index < outcome_b_words
              && expected[block_first + block_words + block_index][120] === last
              && expected[block_first + block_words + block_index][119:0] === data;
    if (!match_a && !match_b)
      word_mismatch("output word matches neither outcome of the reset", last, data,
                    expected[block_first + (outcome_alive[0] ? 0 : block_words) + block_index]);
    outcome_alive = {match_b, match_a};
    block_index++;
    if ((match_a && block_index == block_words) || (!match_a && block_index == outcome_b_words)) begin
      expected_line = block_first + block_words + outcome_b_words;
      block = BLOCK_NONE;
    end
  endtask

  // ready pattern and monitor

  task automatic drive_ready();
    case (ready_mode)
      1: begin
        if (ready_burst > 0) begin
          ready_burst--;
          llr_ready = 1'b0;
        end else if (chance(3, ready_low_percent)) begin
          ready_burst = random_below(3, ready_burst_max);
          llr_ready = 1'b0;
        end else begin
          llr_ready = 1'b1;
        end
      end
      2: begin
        ready_dropped = !ready_dropped && chance(3, ready_low_percent);
        llr_ready = !ready_dropped;
      end
      default: llr_ready = 1'b1;
    endcase
  endtask

  task automatic monitor_step();
    bit core_quiet;
    drive_ready();
    core_quiet = in_core_reset && cycle - core_reset_cycle >= SYNC_CYCLES;
    if (core_quiet && (llr_valid !== 1'b0 || bin_ready !== 1'b0))
      fail("llr_valid or bin_ready high during the core reset");
    if (!in_core_reset && cycle < core_release_cycle + SWEEP_CYCLES
        && (llr_valid !== 1'b0 || bin_ready !== 1'b0))
      fail("llr_valid or bin_ready high during the initialization sweep");
    if (in_cfg_reset && cycle - cfg_reset_cycle >= 2 * SYNC_CYCLES
        && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0
            || s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0))
      fail("AXI ready or valid high during the configuration reset");
    if (!in_core_reset && core_reset_cycle < cycle - 1 && prev_valid && !prev_ready
        && (llr_valid !== 1'b1 || llr_data !== prev_data || llr_last !== prev_last))
      fail("output word changed while llr_ready was low");
    if (sweep_armed) begin
      if (bin_ready === 1'b0 && !sweep_low) begin
        sweep_low = 1'b1;
        sweep_low_cycle = cycle;
        sweep_low_beats = beats_in_symbol;
      end
      if (bin_ready === 1'b1 && sweep_low) begin
        sweep_low = 1'b0;
        if (cycle - sweep_low_cycle >= SWEEP_CYCLES - 24) begin
          if (cycle - sweep_low_cycle > SWEEP_CYCLES + SWEEP_SLACK)
            fail($sformatf("software sweep held bin_ready low for %0d cycles",
                           cycle - sweep_low_cycle));
          sweep_count++;
          sweep_known = 1'b1;
          sweep_beats = sweep_low_beats;
        end
      end
      if (sweep_low && cycle - sweep_low_cycle > SWEEP_CYCLES + SWEEP_SLACK)
        fail("software sweep held bin_ready low too long");
    end
    if (released && !core_quiet && llr_valid === 1'b1 && llr_ready)
      take_word(llr_last, llr_data, cycle + 1);
    prev_valid = llr_valid === 1'b1 && !core_quiet;
    prev_ready = llr_ready;
    prev_data = llr_data;
    prev_last = llr_last;
    if (cycle - last_progress > IDLE_LIMIT) fail("watchdog: no progress");
    if (cycle > CYCLE_LIMIT) fail("watchdog: cycle limit");
  endtask

  always @(negedge clk) begin
    if (started && !failed) monitor_step();
  end

  // run

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    in_core_reset = 1'b1;
    in_cfg_reset = 1'b1;
    core_reset_cycle = 0;
    cfg_reset_cycle = 0;
    core_release_cycle = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 5'd0;
    bin_valid = 1'b0;
    bin_i = '0;
    bin_q = '0;
    bin_index = '0;
    bin_sym_start = 1'b0;
    bin_pilot = '0;
    bin_header = 1'b0;
    llr_ready = 1'b0;
    hdr_valid = 1'b0;
    hdr_table = '0;
    hdr_symbols = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    started = 1'b0;
    released = 1'b0;
    failed = 1'b0;
    generation = 0;
    core_epoch = 0;
    cfg_epoch = 0;
    beats_total = 0;
    beats_in_symbol = 0;
    beat_base = 0;
    aw_starts = 0;
    writes_issued = 0;
    writes_answered = 0;
    reads_issued = 0;
    reads_answered = 0;
    read_data = '0;
    read_response = '0;
    ar_starts = 0;
    aw_base = 0;
    ar_base = 0;
    last_progress = 0;
    gap_percent = 0;
    gap_max = 1;
    ready_mode = 0;
    ready_low_percent = 0;
    ready_burst_max = 1;
    ready_burst = 0;
    ready_dropped = 1'b0;
    measure = 1'b0;
    expected_line = 0;
    block = BLOCK_NONE;
    block_first = 0;
    block_index = 0;
    block_words = 0;
    outcome_b_words = 0;
    outcome_alive = 2'b00;
    switch_base = 0;
    switch_per_beat = 0;
    words_seen = 0;
    prev_valid = 1'b0;
    prev_ready = 1'b0;
    prev_data = '0;
    prev_last = 1'b0;
    latency_max = 0;
    latency_even_max = 0;
    latency_odd_max = 0;
    tag_base = 0;
    measured_words = 0;
    bounded_words = 0;
    bounded_latency_max = 0;
    bound_misses = 0;
    bound_worst_carrier = 0;
    bound_survey = $test$plusargs("bound_survey");
    first_word_cycle = 0;
    first_beat_cycle = 0;
    last_word_cycle = 0;
    sweep_armed = 1'b0;
    sweep_count = 0;
    sweep_known = 1'b0;
    sweep_beats = 0;
    sweep_low = 1'b0;
    sweep_low_cycle = 0;
    sweep_low_beats = 0;
    window_beats = 0;
    window_taken = 0;
    mark_known = 1'b0;
    mark_edge = 0;
    mark_first = 0;
    for (int id = 0; id < 4; id++) begin
      arrivals[id] = 0;
      done[id] = 1'b0;
    end
    for (int beat = 0; beat < BEAT_RING; beat++) begin
      beat_cycle[beat] = 0;
      beat_carrier[beat] = '0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $error("no test");
      $finish;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int id = 0; id < 4; id++) random_state[id] = 32'h9E3779B9 ^ (seed * 32'd2654435761) ^ id;
    for (int id = 0; id < 4; id++) random_state[id] = xorshift(random_state[id] | 32'd1);
    cases_dir = "tests/cases_2k";
    void'($value$plusargs("cases=%s", cases_dir));
    $readmemh($sformatf("%s/%s.stim.hex", cases_dir, test_name), stim);
    $readmemh($sformatf("%s/%s.exp.hex", cases_dir, test_name), expected);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    started = 1'b1;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    in_core_reset = 1'b0;
    in_cfg_reset = 1'b0;
    core_release_cycle = cycle;
    last_progress = cycle;
    released = 1'b1;
    wait (stream_done && write_done && read_done && control_done);

    repeat (64) @(negedge clk);
    if (block != BLOCK_NONE || expected[expected_line][159:156] != E_END)
      fail($sformatf("stream ended at expected line %0d before the last word", expected_line));
    if (sweep_armed && sweep_count != 1)
      fail($sformatf("software sweep ran %0d times", sweep_count));
    if (measure) begin
      $display("FIGURE words_per_100_cycles %0d",
               (100 * measured_words) / (last_word_cycle - first_word_cycle + 1));
      $display("FIGURE llr_latency_max %0d", latency_max);
      $display("FIGURE llr_latency_even_max %0d", latency_even_max);
      $display("FIGURE llr_latency_odd_max %0d", latency_odd_max);
      $display("FIGURE traffic_start_ns %0d", longint'(first_beat_cycle * period_ns));
      $display("FIGURE traffic_end_ns %0d", longint'(last_word_cycle * period_ns));
    end
    $display("FIGURE cycles %0d", cycle);
    if (bounded_words > 0)
      $display("%0d words held to the bound of %0d, worst carrier %0d cycles", bounded_words,
               LATENCY_BOUND, bounded_latency_max);
    if (bound_survey)
      $display("BOUND %0d words, %0d carrier latencies over %0d, worst %0d cycles (carrier %0d)",
               bounded_words, bound_misses, LATENCY_BOUND, bounded_latency_max, bound_worst_carrier);
    if (bound_misses > 0)
      fail($sformatf("%0d carrier latencies over the bound of %0d", bound_misses, LATENCY_BOUND));
    $display("%0d words, %0d beats", words_seen, beats_total);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
