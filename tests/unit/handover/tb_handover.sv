module tb_handover;

  import rng_pkg::*;

  localparam real PERIOD = 8.51;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int MAX_SAMPLES = 4096;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [9:0]  dm_sample0 = '0;
  logic        dm_valid0 = 1'b0;
  logic        dm_epoch = 1'b0;
  logic [63:0] res_data;
  logic        res_valid;
  logic        axi_phase;
  logic [15:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [15:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [7:0]  scan_out;

  always #(PERIOD / 2.0) clk = !clk;

  valbonne_rng dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .dm_sample0    (dm_sample0),
    .dm_sample1    (10'd0),
    .dm_valid0     (dm_valid0),
    .dm_valid1     (1'b0),
    .dm_rate0      (32'd0),
    .dm_rate1      (32'd0),
    .dm_epoch      (dm_epoch),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .axi_phase     (axi_phase),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // inputs change a quarter period after the rising edge
  task automatic step();
    @(posedge clk);
    #(PERIOD / 4.0);
  endtask

  task automatic cycles(input int count);
    repeat (count) step();
  endtask

  // axi master: decide at the falling edge before each axi_clk edge
  logic phase_before = 1'b0;

  always @(negedge clk) phase_before <= axi_phase;

  task automatic axi_before_edge();
    do @(negedge clk); while (!(axi_phase === 1'b1 && phase_before === 1'b0));
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int waited = 0;
    axi_before_edge();
    step();
    awaddr = address;
    wdata = data;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;
    forever begin
      axi_before_edge();
      if (awvalid && awready) address_done = 1'b1;
      if (wvalid && wready) data_done = 1'b1;
      if (bvalid) begin
        response = bresp;
        step();
        bready = 1'b0;
        return;
      end
      step();
      if (address_done) awvalid = 1'b0;
      if (data_done) wvalid = 1'b0;
      waited++;
      if (waited > 100) $fatal(1, "write %h: no response", address);
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited = 0;
    axi_before_edge();
    step();
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    forever begin
      axi_before_edge();
      if (arvalid && arready) begin
        step();
        arvalid = 1'b0;
        continue;
      end
      if (rvalid) begin
        data = rdata;
        if (rresp !== OKAY) fail($sformatf("read %h: response %b", address, rresp));
        step();
        rready = 1'b0;
        return;
      end
      step();
      waited++;
      if (waited > 100) $fatal(1, "read %h: no response", address);
    end
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== expected) fail($sformatf("write %h = %h: response %b, expected %b", address, data, response, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    axi_read(ADDR_STATUS, status);
  endtask

  task automatic wait_state(input logic [2:0] state);
    logic [31:0] status;
    for (int tries = 0; tries < 100000; tries++) begin
      read_status(status);
      if (status[2:0] == state) return;
    end
    $fatal(1, "channel 0 never reached state %0d", state);
  endtask

  // twiddle table, seen inside the macro model
  logic [31:0] standard [256];

  function automatic logic [31:0] table_entry(input int index);
    return dut.u_search.u_twiddle.u_table.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[index];
  endfunction

  task automatic check_table(input string name, input bit zero);
    int wrong = 0;
    for (int index = 0; index < 256; index++) begin
      if (table_entry(index) !== (zero ? 32'd0 : standard[index])) wrong++;
    end
    if (wrong != 0) fail($sformatf("%s: %0d twiddle entries differ from what was written", name, wrong));
    else $display("%s: all 256 twiddle entries hold what was written", name);
  endtask

  task automatic load_table(input bit zero, input int spaced);
    for (int index = 0; index < 256; index++) begin
      if (index < spaced) cycles(40);
      write_expect(ADDR_TWIDDLE + 16'(4 * index), zero ? 32'd0 : standard[index], OKAY);
    end
  endtask

  // Every write cycle at the table's pins must end in an edge of the search clock, or the write
  // is lost with the gate closed.
  int table_writes = 0;
  int lost_writes = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_search.u_twiddle.u_table.men && dut.u_search.u_twiddle.u_table.wen) begin
      #0.1;
      if (dut.clk_search === 1'b1) begin
        table_writes++;
      end else begin
        lost_writes++;
        if (lost_writes <= 4) fail("twiddle write presented while the search clock is stopped");
      end
    end
  end

  int search_edges = 0;

  always @(posedge dut.clk_search) search_edges++;

  // the done pulse lasts one cycle for each channel's sixth result
  int done_cycles = 0;

  always @(posedge clk) begin
    if (dut.search_done != 2'b00) done_cycles++;
  end

  // result stream
  logic [63:0] words [$];

  always @(posedge clk) begin
    if (rst_n && res_valid) words.push_back(res_data);
  end

  task automatic wait_words(input int count);
    for (int waited = 0; words.size() < count; waited++) begin
      step();
      if (waited > 200000) $fatal(1, "%0d result words of %0d", words.size(), count);
    end
  endtask

  // samples: the first with the epoch strobe, then one every third cycle
  logic [9:0]  samples [MAX_SAMPLES];
  logic [31:0] config_words [2];
  int          window;
  int          played = 0;

  task automatic play(input int count, input bit strobe);
    for (int index = 0; index < count; index++) begin
      dm_valid0 = 1'b1;
      dm_epoch = strobe && index == 0;
      dm_sample0 = samples[played];
      played++;
      step();
      dm_valid0 = 1'b0;
      dm_epoch = 1'b0;
      cycles(2);
    end
  endtask

  // a twiddle write while the engine is busy is refused and changes nothing
  task automatic refused_write(input int index, input logic [31:0] data);
    logic [31:0] status;
    logic [31:0] previous;
    read_status(status);
    while (!status[8]) read_status(status);
    previous = table_entry(index);
    write_expect(ADDR_TWIDDLE + 16'(4 * index), data, SLVERR);
    read_status(status);
    if (!status[8]) fail("the engine was idle again before the refused write could be judged");
    if (table_entry(index) !== previous) fail($sformatf("refused write changed entry %0d to %h", index, table_entry(index)));
    else $display("twiddle write to entry %0d while the engine is busy: SLVERR, entry unchanged", index);
  endtask

  task automatic compare_words(input string name, input int first, input logic [63:0] expected [18], input int offset);
    for (int index = 0; index < 6; index++) begin
      if (words[first + index] !== expected[offset + index]) begin
        fail($sformatf("%s, word %0d: %016x, expected %016x", name, index, words[first + index], expected[offset + index]));
      end
    end
  endtask

  logic [63:0] expected [18];
  string       waiting_for = "reset";

  initial begin
    string vectors;
    logic [31:0] status;
    int edges;

    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors=DIR given");
    $readmemh({vectors, "/config.hex"}, config_words);
    $readmemh({vectors, "/samples.hex"}, samples);
    $readmemh({vectors, "/twiddle.hex"}, standard);
    $readmemh({vectors, "/expected.hex"}, expected);
    window = config_words[0];

    cycles(10);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    cycles(20);

    // wrong table, first window
    waiting_for = "the zero table";
    write_expect(ADDR_WINDOW, config_words[0], OKAY);
    write_expect(ADDR_NOMINAL0, config_words[1], OKAY);
    write_expect(ADDR_CTRL, 32'h1, OKAY);
    load_table(1'b1, 0);
    check_table("zero table", 1'b1);
    waiting_for = "the first search";
    write_expect(ADDR_ARM, 32'h1, OKAY);
    wait_state(STATE_WAIT_EPOCH);
    play(window, 1'b1);
    refused_write(5, 32'h1234_5678);
    wait_words(6);
    compare_words("first search, zero table", 0, expected, 0);
    for (int index = 0; index < 6; index++) begin
      if (words[index] === expected[6 + index]) fail($sformatf("first search, word %0d equals the standard table's", index));
    end

    // the strobe applies the lags, then the engine idles with its gate closed
    waiting_for = "the lags";
    wait_state(STATE_LAGS_PENDING);
    play(1, 1'b1);
    wait_state(STATE_TRACKING);
    read_status(status);
    if (status[8]) fail("search busy after the lags were applied");
    cycles(20);
    edges = search_edges;
    cycles(20);
    if (search_edges != edges) fail("search clock still running 40 cycles after the engine went idle");
    else $display("search clock stopped before the table is written");

    // correct table while idle, the first entries with the gate closed before each write
    waiting_for = "the standard table";
    load_table(1'b0, 8);
    check_table("standard table", 1'b0);

    // second window
    waiting_for = "the second search";
    write_expect(ADDR_ARM, 32'h1, OKAY);
    wait_state(STATE_WAIT_EPOCH);
    play(window, 1'b1);
    refused_write(7, ~standard[7]);
    wait_words(12);
    compare_words("second search, standard table", 6, expected, 12);
    wait_state(STATE_LAGS_PENDING);
    cycles(100);

    if (words.size() != 12) fail($sformatf("%0d result words, expected 12", words.size()));
    if (lost_writes != 0) fail($sformatf("%0d twiddle writes lost", lost_writes));
    if (table_writes != 512) fail($sformatf("%0d twiddle writes reached the table, expected 512", table_writes));
    if (done_cycles != 2) fail($sformatf("done high for %0d cycles over two channel searches, expected 2", done_cycles));
    $display("%0d result words, %0d twiddle writes at the table, done high for %0d cycles",
             words.size(), table_writes, done_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
      $fatal(1, "handover bench failed");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 400000);
    $fatal(1, "timeout while waiting for %s, %0d twiddle writes lost", waiting_for, lost_writes);
  end

endmodule
