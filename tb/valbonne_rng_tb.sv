module valbonne_rng_tb;

  // clock and resets
  real period_ns = 8.51;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  longint cycle = 0;

  // west inputs
  logic [9:0] dm_sample0 = '0;
  logic [9:0] dm_sample1 = '0;
  logic dm_valid0 = 1'b0;
  logic dm_valid1 = 1'b0;
  logic [31:0] dm_rate0 = '0;
  logic [31:0] dm_rate1 = '0;
  logic dm_epoch = 1'b0;

  // result stream
  logic [63:0] res_data;
  logic res_valid;
  logic res_ready = 1'b0;
  logic axi_phase;

  // axi4-lite
  logic [15:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  // scan, held off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  valbonne_rng dut (
    .clk(clk),
    .rst_n(rst_n),
    .dm_sample0(dm_sample0),
    .dm_sample1(dm_sample1),
    .dm_valid0(dm_valid0),
    .dm_valid1(dm_valid1),
    .dm_rate0(dm_rate0),
    .dm_rate1(dm_rate1),
    .dm_epoch(dm_epoch),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .axi_phase(axi_phase),
    .axi_rst_n(axi_rst_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  longint cycle_limit = 400000;
  bit verbose = 1'b0;

  // failures and the end of a run
  int errors = 0;
  bit checking = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // expected result words, by type and channel
  logic [63:0] search_queue[2][$];
  logic [63:0] record_queue[2][$];
  int search_order[$];
  int search_seen[2] = '{0, 0};
  int record_seen[2] = '{0, 0};
  int words_seen = 0;
  int record_next = 0;
  int record_channel = 0;

  // discriminator of every record seen, by channel and sequence number
  int discriminator_seen[2][int];
  int discriminator_last[2] = '{0, 0};

  function automatic int words_left();
    return search_queue[0].size() + search_queue[1].size() + record_queue[0].size() + record_queue[1].size();
  endfunction

  task automatic finish_run();
    note($sformatf("%0d search results and %0d record words checked", search_seen[0] + search_seen[1],
                   record_seen[0] + record_seen[1]));
    if (words_left() != 0) fail($sformatf("%0d expected result words never arrived", words_left()));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // inputs change a quarter period after the rising edge
  task automatic step();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // reset bookkeeping, counted at falling edges
  int core_low = 0;
  int axi_low = 0;
  int axi_high = 0;
  logic phase_before = 1'b0;

  // READY may stay high for the two synchronizer edges and the next axi_clk edge after rst_n
  // falls, and res_valid until the core units follow one axi_clk edge later
  localparam int READY_LOW_AFTER = 4;
  localparam int CORE_QUIET_AFTER = 6;
  localparam int AXI_STOP_AFTER = 4;
  localparam int AXI_RUN_AFTER = 6;

  function automatic bit core_quiet();
    return !rst_n && core_low >= CORE_QUIET_AFTER;
  endfunction

  function automatic bit ready_quiet();
    return !rst_n && core_low >= READY_LOW_AFTER;
  endfunction

  always @(negedge clk) begin
    if (!rst_n) core_low <= core_low + 1;
    else core_low <= 0;
    if (!axi_rst_n) begin
      axi_low <= axi_low + 1;
      axi_high <= 0;
    end else begin
      axi_low <= 0;
      axi_high <= axi_high + 1;
    end
  end

  // the divided clock rises at the core edge that follows a high axi_phase
  always @(negedge clk) phase_before <= axi_phase;

  // port checks at every falling edge
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({res_valid, axi_phase, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("control output unknown");
      if (res_valid === 1'b1 && $isunknown(res_data)) fail("res_data unknown while valid");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) fail("bresp unknown while valid");
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata})) fail("read data unknown while valid");
      if (axi_high > AXI_RUN_AFTER && axi_phase === phase_before) fail("axi_phase did not toggle");
      if (axi_low > AXI_STOP_AFTER && axi_phase !== 1'b0) fail("axi_phase not low in AXI reset");
      if (axi_low > AXI_STOP_AFTER && (s_axi_bvalid || s_axi_rvalid)) fail("AXI response in AXI reset");
      if (axi_low > AXI_STOP_AFTER && (s_axi_awready || s_axi_wready || s_axi_arready)) fail("AXI ready in AXI reset");
      if (ready_quiet() && (s_axi_awready || s_axi_wready || s_axi_arready)) fail("AXI ready high in core reset");
      if (core_quiet() && res_valid) fail("res_valid high in core reset");
    end
  end

  // result stream
  logic [63:0] held_data = '0;
  bit held = 1'b0;
  bit search_timing = 1'b0;
  longint search_start = 0;
  longint search_longest = 0;

  function automatic string describe(logic [63:0] word);
    if (word[63:60] == 4'h1)
      return $sformatf("search ch%0d k%0d lag %0d peak %0d shift %0d", word[59], word[58:56], word[47:40],
                       $signed(word[31:0]), $signed(word[55:50]));
    if (word[63:60] == 4'h2)
      return $sformatf("record ch%0d word %0d %h", word[59], word[58:56], word[55:0]);
    return $sformatf("word %h", word);
  endfunction

  function automatic void take_word(logic [63:0] word);
    logic [63:0] expected;
    int channel = int'(word[59]);
    words_seen++;
    if (record_next != 0 && (word[63:60] != 4'h2 || int'(word[59]) != record_channel || int'(word[58:56]) != record_next))
      fail({describe(word), " inside an epoch record"});
    if (word[63:60] == 4'h2) begin
      record_channel = channel;
      record_next = word[58:56] == 3'd4 ? 0 : int'(word[58:56]) + 1;
    end
    if (word[63:60] == 4'h1) begin
      search_seen[channel]++;
      if (search_timing) begin
        if (cycle + 1 - search_start > search_longest) search_longest = cycle + 1 - search_start;
        search_start = cycle + 1;
      end
      if (search_queue[channel].size() == 0) begin
        fail({"unexpected ", describe(word)});
        return;
      end
      if (search_order.pop_front() != channel) fail({describe(word), " ahead of the other channel's search"});
      expected = search_queue[channel].pop_front();
    end else if (word[63:60] == 4'h2) begin
      record_seen[channel]++;
      if (record_queue[channel].size() == 0) begin
        fail({"unexpected ", describe(word)});
        return;
      end
      expected = record_queue[channel].pop_front();
    end else begin
      fail({"unknown ", describe(word)});
      return;
    end
    if (word !== expected) fail({describe(word), ", expected ", describe(expected)});
    if (word[63:60] == 4'h2 && word[58:56] == 3'd3) discriminator_last[channel] = $signed(word[31:0]);
    if (word[63:60] == 4'h2 && word[58:56] == 3'd4)
      discriminator_seen[channel][int'(word[55:48])] = discriminator_last[channel];
  endfunction

  function automatic real chips(int value);
    return real'(value) / 16777216.0;
  endfunction

  // one record's discriminator within bounds, in 2^-24 chip
  task automatic check_discriminator(input int channel, input int number, input int low, input int high);
    int value;
    if (!discriminator_seen[channel].exists(number)) begin
      fail($sformatf("channel %0d record %0d never seen", channel, number));
      return;
    end
    value = discriminator_seen[channel][number];
    note($sformatf("channel %0d record %0d: D %.4f chip, bounds %.4f to %.4f", channel, number, chips(value),
                   chips(low), chips(high)));
    if (value < low || value > high)
      fail($sformatf("channel %0d record %0d: D %.4f chip outside %.4f to %.4f", channel, number, chips(value),
                     chips(low), chips(high)));
  endtask

  // |D| below the limit from some record no later than latest, and up to last
  task automatic check_settling(input int channel, input int first, input int latest, input int last,
                                input int limit);
    string readings = "";
    int settled = last + 1;
    for (int number = first; number <= last; number++) begin
      if (!discriminator_seen[channel].exists(number)) begin
        fail($sformatf("channel %0d record %0d never seen", channel, number));
        return;
      end
      readings = {readings, $sformatf(" %.4f", chips(discriminator_seen[channel][number]))};
    end
    for (int number = last; number >= first; number--) begin
      int value = discriminator_seen[channel][number];
      if (value >= limit || value <= -limit) break;
      settled = number;
    end
    note($sformatf("channel %0d D by record, in chips:%s", channel, readings));
    if (settled > last)
      fail($sformatf("channel %0d: |D| not below %.4f chip at record %0d", channel, chips(limit), last));
    else if (settled > latest)
      fail($sformatf("channel %0d: |D| below %.4f chip only from record %0d, later than record %0d", channel,
                     chips(limit), settled, latest));
    else
      note($sformatf("channel %0d: |D| below %.4f chip from record %0d to %0d", channel, chips(limit), settled, last));
  endtask

  always @(negedge clk) begin
    if (checking && rst_n) begin
      if (held && !res_valid) fail("res_valid fell before the word was taken");
      if (held && res_valid && res_data !== held_data) fail("res_data changed while waiting for res_ready");
      if (res_valid && res_ready) take_word(res_data);
    end
    held <= checking && rst_n && res_valid && !res_ready;
    held_data <= res_data;
  end

  // res_ready low, high or three cycles in four
  int ready_mode = 1;
  logic [15:0] ready_lfsr = 16'hACE1;

  always @(posedge clk) begin
    #(period_ns / 4.0);
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    case (ready_mode)
      0: res_ready = 1'b0;
      1: res_ready = 1'b1;
      default: res_ready = ready_lfsr[1:0] != 2'b00;
    endcase
  end

  // axi checks before each axi_clk edge
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  bit b_held = 1'b0;
  bit r_held = 1'b0;
  bit write_open = 1'b0;
  bit write_data_open = 1'b0;
  bit read_open = 1'b0;
  logic [1:0] b_held_resp = '0;
  logic [33:0] r_held_value = '0;

  always @(negedge clk) begin
    if (!axi_rst_n) begin
      aw_count <= 0;
      w_count <= 0;
      b_count <= 0;
      ar_count <= 0;
      r_count <= 0;
      b_held <= 1'b0;
      r_held <= 1'b0;
      write_open <= 1'b0;
      write_data_open <= 1'b0;
      read_open <= 1'b0;
    end else if (checking && axi_phase === 1'b1 && axi_phase !== phase_before) begin
      if (b_held && !s_axi_bvalid) fail("bvalid fell before bready");
      if (b_held && s_axi_bvalid && s_axi_bresp !== b_held_resp) fail("bresp changed while waiting");
      if (r_held && !s_axi_rvalid) fail("rvalid fell before rready");
      if (r_held && s_axi_rvalid && {s_axi_rresp, s_axi_rdata} !== r_held_value) fail("read data changed while waiting");
      if (write_open && s_axi_awready) fail("AWREADY high before the write response was taken");
      if (write_data_open && s_axi_wready) fail("WREADY high before the write response was taken");
      if (read_open && s_axi_arready) fail("ARREADY high before the read data were taken");
      if (s_axi_bvalid && b_count >= aw_count) fail("write response without a write address");
      if (s_axi_bvalid && b_count >= w_count) fail("write response without write data");
      if (s_axi_rvalid && r_count >= ar_count) fail("read data without a read address");
      aw_count <= aw_count + int'(s_axi_awvalid && s_axi_awready);
      w_count <= w_count + int'(s_axi_wvalid && s_axi_wready);
      b_count <= b_count + int'(s_axi_bvalid && s_axi_bready);
      ar_count <= ar_count + int'(s_axi_arvalid && s_axi_arready);
      r_count <= r_count + int'(s_axi_rvalid && s_axi_rready);
      if (s_axi_awvalid && s_axi_awready) write_open <= 1'b1;
      if (s_axi_wvalid && s_axi_wready) write_data_open <= 1'b1;
      if (s_axi_bvalid && s_axi_bready) begin
        write_open <= 1'b0;
        write_data_open <= 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready) read_open <= 1'b1;
      if (s_axi_rvalid && s_axi_rready) read_open <= 1'b0;
      b_held <= s_axi_bvalid && !s_axi_bready;
      b_held_resp <= s_axi_bresp;
      r_held <= s_axi_rvalid && !s_axi_rready;
      r_held_value <= {s_axi_rresp, s_axi_rdata};
    end
  end

  // axi master
  localparam int AXI_TIMEOUT = 4000;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  task automatic axi_before_edge();
    do @(negedge clk); while (!(!axi_rst_n || (axi_phase === 1'b1 && phase_before === 1'b0)));
  endtask

  // handshake cycles for the reset rules
  longint write_began = 0;
  longint write_accepted = 0;
  longint write_answered = 0;
  longint read_accepted = 0;
  longint read_answered = 0;
  bit axi_aborted = 1'b0;

  task automatic axi_abort();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    axi_aborted = 1'b1;
  endtask

  task automatic axi_after_edge();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // order 0 sends address and data together, 1 the address first and 2 the data first
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int bready_delay, output logic [1:0] response,
                           input bit immediate = 1'b0);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_done = 1'b0;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    int gap = 0;
    int stall = 0;
    int waited = 0;
    response = 2'bxx;
    axi_aborted = 1'b0;
    if (!immediate) begin
      axi_before_edge();
      axi_after_edge();
    end
    s_axi_awaddr = address;
    s_axi_awprot = address[4:2];
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = order != 2;
    s_axi_wvalid = order != 1;
    s_axi_bready = bready_delay == 0;
    while (!response_done) begin
      axi_before_edge();
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      response_taken = s_axi_bvalid && s_axi_bready;
      if (!axi_rst_n) begin
        axi_abort();
        return;
      end
      if (response_taken) begin
        response = s_axi_bresp;
        write_answered = cycle + 1;
      end
      if ((address_taken || data_taken) && !address_done && !data_done) write_began = cycle + 1;
      if ((address_taken && (data_taken || data_done)) || (data_taken && address_done)) write_accepted = cycle + 1;
      if (s_axi_bvalid && !s_axi_bready) stall++;
      axi_after_edge();
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = ~address;
        address_done = 1'b1;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = ~data;
        data_done = 1'b1;
      end
      if (address_done != data_done) gap++;
      if (gap == 2 && !address_done && !s_axi_awvalid) s_axi_awvalid = 1'b1;
      if (gap == 2 && !data_done && !s_axi_wvalid) s_axi_wvalid = 1'b1;
      if (stall >= bready_delay) s_axi_bready = 1'b1;
      if (response_taken) begin
        s_axi_bready = 1'b0;
        response_done = 1'b1;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write %h: no response", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [15:0] address, input int rready_delay, output logic [31:0] data,
                          output logic [1:0] response, input bit immediate = 1'b0);
    bit address_taken;
    bit data_taken = 1'b0;
    int stall = 0;
    int waited = 0;
    data = 'x;
    response = 2'bxx;
    axi_aborted = 1'b0;
    if (!immediate) begin
      axi_before_edge();
      axi_after_edge();
    end
    s_axi_araddr = address;
    s_axi_arprot = address[4:2];
    s_axi_arvalid = 1'b1;
    s_axi_rready = rready_delay == 0;
    while (!data_taken) begin
      axi_before_edge();
      address_taken = s_axi_arvalid && s_axi_arready;
      data_taken = s_axi_rvalid && s_axi_rready;
      if (!axi_rst_n) begin
        axi_abort();
        return;
      end
      if (address_taken) read_accepted = cycle + 1;
      if (data_taken) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        read_answered = cycle + 1;
      end
      if (s_axi_rvalid && !s_axi_rready) stall++;
      axi_after_edge();
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr = ~address;
      end
      if (stall >= rready_delay) s_axi_rready = 1'b1;
      if (data_taken) s_axi_rready = 1'b0;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read %h: no response", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
  endtask

  // checked transfers
  task automatic write_check(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int expected, input int order, input int bready_delay,
                             input bit immediate = 1'b0);
    logic [1:0] response;
    axi_write(address, data, strobe, order, bready_delay, response, immediate);
    if (response !== 2'(expected))
      fail($sformatf("write %h = %h strobe %h: response %0d, expected %0d", address, data, strobe, response, expected));
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input int expected_response, input int rready_delay, input bit immediate = 1'b0);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, rready_delay, data, response, immediate);
    if (response !== 2'(expected_response))
      fail($sformatf("read %h: response %0d, expected %0d", address, response, expected_response));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read %h: %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  task automatic poll(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                      input int tries);
    logic [31:0] data;
    logic [1:0] response;
    for (int i = 0; i < tries; i++) begin
      axi_read(address, 0, data, response);
      if (response !== OKAY) fail($sformatf("poll %h: response %0d", address, response));
      if ((data & mask) === (expected & mask)) return;
    end
    fail($sformatf("poll %h: last read %h, waiting for %h under mask %h", address, data, expected, mask));
  endtask

  // west stimulus
  int sample_file = 0;
  bit feeding = 1'b0;
  longint first_capture[2] = '{0, 0};
  longint last_capture[2] = '{0, 0};
  int window_samples[2] = '{0, 0};
  int guard_limit[2] = '{-1, -1};
  logic [31:0] next_rate0 = '0;
  logic [31:0] next_rate1 = '0;

  task automatic feed(input int lines);
    string line;
    int gap;
    logic [2:0] flags;
    logic [9:0] sample0;
    logic [9:0] sample1;
    logic [31:0] rate0;
    logic [31:0] rate1;
    int fields;
    feeding = 1'b1;
    step();
    for (int i = 0; i < lines; i++) begin
      line = "";
      while (line == "" || line.substr(0, 0) == "#") begin
        if ($fgets(line, sample_file) == 0) begin
          fail("sample file ended early");
          feeding = 1'b0;
          return;
        end
        if (line == "\n") line = "";
      end
      fields = 0;
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] != " " && line[i] != "\n" && (i == 0 || line[i - 1] == " ")) fields++;
      end
      if (fields == 6) void'($sscanf(line, "%d %h %h %h %h %h", gap, flags, sample0, sample1, rate0, rate1));
      else void'($sscanf(line, "%d %h %h %h", gap, flags, sample0, sample1));
      if (fields == 6) begin
        next_rate0 = rate0;
        next_rate1 = rate1;
      end else if (fields != 4) begin
        fail({"bad sample line ", line});
      end
      dm_valid0 = 1'b0;
      dm_valid1 = 1'b0;
      dm_epoch = 1'b0;
      repeat (gap) step();
      dm_valid0 = flags[0];
      dm_valid1 = flags[1];
      dm_epoch = flags[2];
      dm_sample0 = sample0;
      dm_sample1 = sample1;
      dm_rate0 = next_rate0;
      dm_rate1 = next_rate1;
      for (int c = 0; c < 2; c++) begin
        if (flags[c]) begin
          if (window_samples[c] == 0) first_capture[c] = cycle + 1;
          last_capture[c] = cycle + 1;
          window_samples[c]++;
        end
      end
      for (int c = 0; c < 2; c++) begin
        if (flags[2] && guard_limit[c] >= 0 && search_seen[c] >= guard_limit[c])
          fail($sformatf("epoch strobe after search result %0d of channel %0d, so the lags may apply early",
                         search_seen[c], c));
      end
      step();
    end
    dm_valid0 = 1'b0;
    dm_valid1 = 1'b0;
    dm_epoch = 1'b0;
    feeding = 1'b0;
  endtask

  // resets
  longint reset_fall = 0;
  longint reset_rise = 0;

  task automatic pulse_reset(input string which, input int length);
    step();
    if (which != "axi") begin
      rst_n = 1'b0;
      record_next = 0;
    end
    if (which != "core") axi_rst_n = 1'b0;
    reset_fall = cycle + 1;
    repeat (length) step();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    reset_rise = cycle + 1;
  endtask

  task automatic delayed_reset(input string which, input int offset, input int length);
    repeat (offset) step();
    if (which == "core") begin
      rst_n = 1'b0;
      record_next = 0;
    end else begin
      axi_rst_n = 1'b0;
    end
    reset_fall = cycle + 1;
    repeat (length) step();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    reset_rise = cycle + 1;
  endtask

  // write overtaken by a core reset
  task automatic core_reset_write(input logic [15:0] address, input logic [31:0] data, input logic [31:0] reset_value,
                                  input int offset, input int length);
    logic [1:0] response;
    logic [31:0] expected = reset_value;
    write_began = 0;
    write_accepted = 0;
    write_answered = 0;
    fork
      axi_write(address, data, 4'hF, offset % 3, 0, response);
      delayed_reset("core", offset, length);
    join
    if (verbose)
      note($sformatf("reset %0d to %0d, write began %0d, accepted %0d, answered %0d with %0d", reset_fall, reset_rise,
                     write_began, write_accepted, write_answered, response));
    if (write_answered < reset_fall) begin
      if (response !== OKAY) fail($sformatf("write %h answered before the core reset: response %0d", address, response));
    end else if (write_began > reset_rise) begin
      if (response !== OKAY) fail($sformatf("write %h after the core reset: response %0d", address, response));
      expected = data;
    end else if (response !== OKAY && response !== SLVERR) begin
      fail($sformatf("write %h across the core reset: response %0d", address, response));
    end
    read_check(address, '1, expected, OKAY, 0);
  endtask

  task automatic core_reset_read(input logic [15:0] address, input logic [31:0] value, input logic [31:0] reset_value,
                                 input int offset, input int length);
    logic [31:0] data;
    logic [1:0] response;
    read_accepted = 0;
    read_answered = 0;
    fork
      axi_read(address, 0, data, response);
      delayed_reset("core", offset, length);
    join
    if (verbose)
      note($sformatf("reset %0d to %0d, read accepted %0d, answered %0d with %0d", reset_fall, reset_rise,
                     read_accepted, read_answered, response));
    if (read_answered < reset_fall) begin
      if (response !== OKAY || data !== value)
        fail($sformatf("read %h answered before the core reset: %h response %0d", address, data, response));
    end else if (read_accepted > reset_rise) begin
      if (response !== OKAY || data !== reset_value)
        fail($sformatf("read %h after the core reset: %h response %0d", address, data, response));
    end else if (!(response === OKAY && data === value) && !(response === SLVERR && data === 32'h0)) begin
      fail($sformatf("read %h across the core reset: %h response %0d", address, data, response));
    end
  endtask

  // write cut off by an AXI reset
  task automatic axi_reset_write(input logic [15:0] address, input logic [31:0] data, input logic [31:0] old_value,
                                 input int offset, input int length);
    logic [1:0] response;
    logic [31:0] value;
    write_answered = 0;
    fork
      axi_write(address, data, 4'hF, offset % 3, 0, response);
      delayed_reset("axi", offset, length);
    join
    axi_read(address, 0, value, response, 1'b1);
    if (response !== OKAY) fail($sformatf("read %h after the AXI reset: response %0d", address, response));
    if (write_answered != 0 && write_answered < reset_fall && value !== data)
      fail($sformatf("write %h completed before the AXI reset but reads %h", address, value));
    if (value !== data && value !== old_value)
      fail($sformatf("write %h cut by the AXI reset left %h, neither %h nor %h", address, value, old_value, data));
  endtask

  // read cut off by an AXI reset
  task automatic axi_reset_read(input logic [15:0] address, input logic [31:0] value, input int offset,
                                input int length);
    logic [31:0] data;
    logic [1:0] response;
    read_answered = 0;
    fork
      axi_read(address, 0, data, response);
      delayed_reset("axi", offset, length);
    join
    if (read_answered != 0 && read_answered < reset_fall && (response !== OKAY || data !== value))
      fail($sformatf("read %h answered before the AXI reset: %h response %0d", address, data, response));
    read_check(address, '1, value, OKAY, 0, 1'b1);
  endtask

  // read and write of one register together
  task automatic same_cycle(input logic [15:0] address, input logic [31:0] old_value, input logic [31:0] new_value);
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    fork
      axi_write(address, new_value, 4'hF, 0, 0, write_response);
      axi_read(address, 0, data, read_response);
    join
    if (write_response !== OKAY || read_response !== OKAY)
      fail($sformatf("read and write of %h together: responses %0d and %0d", address, read_response, write_response));
    if (data !== old_value && data !== new_value)
      fail($sformatf("read of %h during its write gave %h, neither %h nor %h", address, data, old_value, new_value));
    read_check(address, '1, new_value, OKAY, 0);
  endtask

  // scripts

  task automatic load_expected(input string path);
    int file;
    string line;
    logic [63:0] word;
    file = $fopen(path, "r");
    if (file == 0) return;
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#") continue;
      void'($sscanf(line, "%h", word));
      if (word[63:60] == 4'h1) begin
        search_queue[word[59]].push_back(word);
        search_order.push_back(int'(word[59]));
      end else begin
        record_queue[word[59]].push_back(word);
      end
    end
    $fclose(file);
  endtask

  task automatic run_script(input string stem);
    int file;
    string line;
    string command;
    string text;
    int a;
    int b;
    int c;
    int d;
    int e;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    file = $fopen({stem, ".cmd"}, "r");
    if (file == 0) begin
      fail({"no script ", stem, ".cmd"});
      return;
    end
    sample_file = $fopen({stem, ".smp"}, "r");
    load_expected({stem, ".exp"});
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#") continue;
      void'($sscanf(line, "%s", command));
      if (verbose) note(line.substr(0, line.len() - 2));
      case (command)
        "limit": void'($sscanf(line, "%s %d", command, cycle_limit));
        "reset": begin
          void'($sscanf(line, "%s %s %d", command, text, a));
          pulse_reset(text, a);
        end
        "check": begin
          void'($sscanf(line, "%s %d", command, a));
          repeat (a) step();
          checking = 1'b1;
        end
        "idle": begin
          void'($sscanf(line, "%s %d", command, a));
          repeat (a) step();
        end
        "ready": void'($sscanf(line, "%s %d", command, ready_mode));
        "write": begin
          void'($sscanf(line, "%s %h %h %h %d %d %d", command, x, y, z, a, b, c));
          write_check(x[15:0], y, z[3:0], a, b, c);
        end
        "read": begin
          void'($sscanf(line, "%s %h %h %h %d %d", command, x, y, z, a, b));
          read_check(x[15:0], y, z, a, b);
        end
        "writefirst": begin
          void'($sscanf(line, "%s %h %h %h %d", command, x, y, z, a));
          write_check(x[15:0], y, z[3:0], a, 0, 0, 1'b1);
        end
        "readfirst": begin
          void'($sscanf(line, "%s %h %h %h %d", command, x, y, z, a));
          read_check(x[15:0], y, z, a, 0, 1'b1);
        end
        "corewrite": begin
          void'($sscanf(line, "%s %h %h %h %d %d", command, x, y, z, a, b));
          core_reset_write(x[15:0], y, z, a, b);
        end
        "coreread": begin
          void'($sscanf(line, "%s %h %h %h %d %d", command, x, y, z, a, b));
          core_reset_read(x[15:0], y, z, a, b);
        end
        "axiread": begin
          void'($sscanf(line, "%s %h %h %d %d", command, x, y, a, b));
          axi_reset_read(x[15:0], y, a, b);
        end
        "axiwrite": begin
          void'($sscanf(line, "%s %h %h %h %d %d", command, x, y, z, a, b));
          axi_reset_write(x[15:0], y, z, a, b);
        end
        "together": begin
          void'($sscanf(line, "%s %h %h %h", command, x, y, z));
          same_cycle(x[15:0], y, z);
        end
        "forget": begin
          void'($sscanf(line, "%s %d %d", command, a, b));
          repeat (b) void'(record_queue[a].pop_front());
        end
        "waitwords": begin
          void'($sscanf(line, "%s %d", command, a));
          while (words_seen < a) step();
        end
        "join": while (feeding) step();
        "poll": begin
          void'($sscanf(line, "%s %h %h %h %d", command, x, y, z, a));
          poll(x[15:0], y, z, a);
        end
        "play": begin
          void'($sscanf(line, "%s %d", command, a));
          if (feeding) fail("play while the previous block still plays");
          feeding = 1'b1;
          fork
            feed(a);
          join_none
          #0;
        end
        "waitsearch": begin
          void'($sscanf(line, "%s %d %d", command, a, b));
          while (search_seen[a] < b) step();
        end
        "guard": begin
          void'($sscanf(line, "%s %d %d", command, a, b));
          guard_limit[a] = b;
        end
        "measure": begin
          window_samples = '{0, 0};
        end
        "searchstart": begin
          void'($sscanf(line, "%s %d", command, a));
          search_timing = 1'b1;
          search_start = last_capture[a] + 8;
        end
        "searchstop": search_timing = 1'b0;
        "discriminator": begin
          if ($sscanf(line, "%s %d %d %d %d", command, a, b, c, d) != 5 || a < 0 || a > 1)
            fail({"bad script line ", line});
          else
            check_discriminator(a, b, c, d);
        end
        "settle": begin
          if ($sscanf(line, "%s %d %d %d %d %d", command, a, b, c, d, e) != 6 || a < 0 || a > 1)
            fail({"bad script line ", line});
          else
            check_settling(a, b, c, d, e);
        end
        "figure": begin
          void'($sscanf(line, "%s %s", command, text));
          if (text == "cycles_per_sample") begin
            real worst = 0.0;
            for (int i = 0; i < 2; i++) begin
              real spacing;
              if (window_samples[i] < 2) continue;
              spacing = real'(last_capture[i] - first_capture[i]) / real'(window_samples[i] - 1);
              if (spacing > worst) worst = spacing;
            end
            $display("FIGURE cycles_per_sample %.3f", worst);
          end else if (text == "search_cycles") begin
            $display("FIGURE search_cycles %0d", search_longest);
          end
        end
        "note": note(line.substr(5, line.len() - 2));
        "end": return;
        default: fail({"unknown script line ", line});
      endcase
    end
  endtask

  // clock from +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.51;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // watchdog
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: no end after %0d cycles", cycle_limit));
      finish_run();
    end
  end

  initial begin
    string test_name;
    string folder;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("vectors=%s", folder)) folder = "tests/cases/bench";
    verbose = $test$plusargs("verbose");
    run_script({folder, "/", test_name});
    finish_run();
  end

endmodule
