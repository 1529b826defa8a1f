module tb_search #(
  parameter int FFT_WIDTH = 18
);

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  queued = 2'b00;
  logic [1:0]  take;
  logic        fold_re;
  logic        fold_bank;
  logic [8:0]  fold_addr;
  logic [31:0] fold_rdata0 [2];
  logic [31:0] fold_rdata1 [2];
  logic [1:0]  lag_valid;
  logic [2:0]  lag_comp;
  logic [7:0]  lag_value;
  logic [1:0]  done;
  logic        tw_we = 1'b0;
  logic [7:0]  tw_addr = 8'd0;
  logic [31:0] tw_data = 32'd0;
  logic        busy;
  logic        srch_valid;
  logic [63:0] srch_word;
  logic        srch_ready = 1'b0;

  always #4.255 clk = !clk;

  rng_search #(
    .FFT_WIDTH(FFT_WIDTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .queued(queued),
    .take(take),
    .fold_re(fold_re),
    .fold_bank(fold_bank),
    .fold_addr(fold_addr),
    .fold_rdata0_ch0(fold_rdata0[0]),
    .fold_rdata1_ch0(fold_rdata1[0]),
    .fold_rdata0_ch1(fold_rdata0[1]),
    .fold_rdata1_ch1(fold_rdata1[1]),
    .lag_valid(lag_valid),
    .lag_comp(lag_comp),
    .lag_value(lag_value),
    .done(done),
    .tw_we(tw_we),
    .tw_addr(tw_addr),
    .tw_data(tw_data),
    .busy(busy),
    .srch_valid(srch_valid),
    .srch_word(srch_word),
    .srch_ready(srch_ready)
  );

  // fold banks of both channels behind their port b capture registers
  logic [31:0] fold_ch0_bank0 [512];
  logic [31:0] fold_ch0_bank1 [512];
  logic [31:0] fold_ch1_bank0 [512];
  logic [31:0] fold_ch1_bank1 [512];
  logic [1:0]  request = 2'b00;
  logic [1:0]  searching = 2'b00;
  logic [1:0]  read_q;
  logic [1:0]  bank_q;
  logic [8:0]  addr_q [2];

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      if (request[channel]) begin
        queued[channel] <= 1'b1;
      end
      if (take[channel]) begin
        searching[channel] <= 1'b1;
        queued[channel] <= 1'b0;
      end
      if (done[channel] || !rst_n) begin
        searching[channel] <= 1'b0;
        queued[channel] <= 1'b0;
      end
      read_q[channel] <= searching[channel] && fold_re;
      bank_q[channel] <= fold_bank;
      addr_q[channel] <= fold_addr;
      if (read_q[channel] && !bank_q[channel]) begin
        fold_rdata0[channel] <= channel == 0 ? fold_ch0_bank0[addr_q[channel]] : fold_ch1_bank0[addr_q[channel]];
      end
      if (read_q[channel] && bank_q[channel]) begin
        fold_rdata1[channel] <= channel == 0 ? fold_ch0_bank1[addr_q[channel]] : fold_ch1_bank1[addr_q[channel]];
      end
    end
  end

  // expected results and checks
  string       vectors;
  int          expect_channel [12];
  int          expect_component [12];
  int          expect_shift [12];
  int          expect_lag [12];
  longint      expect_peak [12];
  int          results = 0;
  int          lags = 0;
  int          errors = 0;
  int          quiet_errors = 0;
  int          dones = 0;
  longint      cycle = 0;
  longint      start_cycle = 0;
  longint      longest = 0;
  logic        valid_q = 1'b0;
  int          ready_seed = 7;

  // the third round repeats channel 1, whose second round was cut by a reset
  function automatic int entry(int count);
    return count < 12 ? count : count - 6;
  endfunction

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    srch_ready <= ($urandom(ready_seed) % 4) != 0;
    ready_seed <= ready_seed + 1;
    valid_q <= srch_valid;
  end

  always_ff @(posedge clk) begin
    if (take != 2'b00) begin
      start_cycle <= cycle;
    end
    if (srch_valid && !valid_q) begin
      $display("search %0d: %0d cycles", results, cycle - start_cycle);
      if (cycle - start_cycle > longest) begin
        longest <= cycle - start_cycle;
      end
      if (cycle - start_cycle > 16000) begin
        $error("search %0d took more than 16000 cycles", results);
        errors <= errors + 1;
      end
    end
    if (srch_valid && srch_ready) begin
      int index;
      logic [63:0] word;
      index = entry(results);
      word = {4'h1, 1'(expect_channel[index]), 3'(expect_component[index]), 6'(expect_shift[index]),
              2'b00, 8'(expect_lag[index]), 8'h00, 32'(expect_peak[index])};
      $display("search %0d: channel %0d component %0d shift %0d lag %0d peak %0d",
               results, srch_word[59], srch_word[58:56], $signed(srch_word[55:50]), srch_word[47:40],
               $signed(srch_word[31:0]));
      if (srch_word !== word) begin
        $error("search %0d: word %016x, expected %016x", results, srch_word, word);
        errors <= errors + 1;
      end
      results <= results + 1;
      start_cycle <= cycle;
    end
    if (lag_valid != 2'b00) begin
      if (lag_valid != (expect_channel[entry(lags)] == 1 ? 2'b10 : 2'b01)
          || lag_comp != 3'(expect_component[entry(lags)]) || lag_value != 8'(expect_lag[entry(lags)])) begin
        $error("lag %0d: valid %b component %0d value %0d", lags, lag_valid, lag_comp, lag_value);
        errors <= errors + 1;
      end
      lags <= lags + 1;
    end
    if (done != 2'b00) begin
      if (lags != 6 * (dones + 1) || done != (dones == 0 ? 2'b01 : 2'b10)) begin
        $error("done %b after %0d lags", done, lags);
        errors <= errors + 1;
      end
      dones <= dones + 1;
    end
  end

  // spectrum and twiddle accesses of each search, by pass
  localparam int PASSES = 14;
  localparam int EXTRA = PASSES - 1;

  logic [3:0] spectrum_men;
  logic [3:0] spectrum_wen;
  logic [3:0] spectrum_ren;
  logic [3:0] spectrum_read;
  logic [3:0] spectrum_write;
  logic       twiddle_read;

  assign spectrum_men = {dut.u_spec_b1.men, dut.u_spec_b0.men, dut.u_spec_a1.men, dut.u_spec_a0.men};
  assign spectrum_wen = {dut.u_spec_b1.wen, dut.u_spec_b0.wen, dut.u_spec_a1.wen, dut.u_spec_a0.wen};
  assign spectrum_ren = {dut.u_spec_b1.ren, dut.u_spec_b0.ren, dut.u_spec_a1.ren, dut.u_spec_a0.ren};
  assign spectrum_read = spectrum_men & spectrum_ren & ~spectrum_wen;
  assign spectrum_write = spectrum_men & spectrum_wen;
  assign spectrum_addr = '{dut.u_spec_a0.addr, dut.u_spec_a1.addr, dut.u_spec_b0.addr, dut.u_spec_b1.addr};
  assign twiddle_read = dut.u_twiddle.u_table.men && dut.u_twiddle.u_table.ren && !dut.u_twiddle.u_table.wen;

  string       macro_name [4] = '{"a0", "a1", "b0", "b1"};
  int          pass_reads [PASSES][4];
  int          pass_writes [PASSES][4];
  int          pass_twiddles [PASSES];
  int          current_pass = 0;
  int          passes_seen = 0;
  bit          pass_buffer;
  int          last_reader [2];
  int          waiting_twiddles [$];
  int          last_read_pass = 0;
  int          last_read_cycle = 0;
  int          access_cycles = 0;
  int          idle_enables = 0;
  int          read_write_cycles = 0;
  int          both_buffer_cycles = 0;
  // In the transform passes an idle bank's address pins keep their value from one idle cycle to
  // the next unless the engine writes in that cycle, so that idle macros' inputs stay still.
  logic [8:0]  spectrum_addr [4];
  logic [8:0]  spectrum_addr_last [4];
  logic [3:0]  spectrum_men_last = 4'd0;
  bit          transform_last = 1'b0;
  int          idle_address_moves = 0;
  int          searches_off = 0;
  int          idle_accesses = 0;
  int          searches_counted = 0;

  function automatic int sum(input int counts [4]);
    return counts[0] + counts[1] + counts[2] + counts[3];
  endfunction

  function automatic string pass_name(input int pass);
    if (pass == 0) return "load";
    if (pass <= 5) return $sformatf("forward %0d", pass - 1);
    if (pass == 6) return "multiply";
    if (pass <= 11) return $sformatf("inverse %0d", pass - 7);
    if (pass == 12) return "peak";
    return "extra";
  endfunction

  function automatic string access_line(input int reads [4], input int writes [4], input int twiddles);
    string line;
    line = "";
    for (int macro = 0; macro < 4; macro++) begin
      line = $sformatf("%s %s read %0d write %0d", line, macro_name[macro], reads[macro], writes[macro]);
    end
    return $sformatf("%s twiddle %0d", line, twiddles);
  endfunction

  // Each transform pass runs two radix-2 stages on groups of four held points and reads buffer A
  // when its number is even. The multiply and the peak are checked as totals over both banks. The
  // multiply pass reads the 513 pairs of k and 1024 - k for k from 0 to 512, so points 0 and 512,
  // each its own mirror, are read twice.
  function automatic string pass_fault(input int pass, input int points, input int reads [4], input int writes [4],
                                       input int twiddles);
    int expect_reads [4];
    int expect_writes [4];
    int expect_twiddles;
    int stage_pass;
    bit source;
    expect_reads = '{0, 0, 0, 0};
    expect_writes = '{0, 0, 0, 0};
    expect_twiddles = 0;
    if (pass == 0) begin
      expect_writes = '{512, 512, 0, 0};
    end else if (pass == 6) begin
      if (reads[0] + reads[1] != 0 || reads[2] + reads[3] != 1026 || writes[0] + writes[1] != 1024
          || writes[2] + writes[3] != 0 || twiddles != 0) begin
        return "expected 1026 reads of B, 1024 writes of A and no twiddle read";
      end
      return "";
    end else if (pass == 12) begin
      if (reads[0] + reads[1] != 0 || reads[2] + reads[3] != points || sum(writes) != 0 || twiddles != 0) begin
        return $sformatf("expected %0d reads of B and nothing else", points);
      end
      return "";
    end else if (pass != EXTRA) begin
      stage_pass = pass <= 5 ? pass - 1 : pass - 7;
      source = stage_pass % 2;
      for (int bank = 0; bank < 2; bank++) begin
        expect_reads[2 * source + bank] = 512;
        expect_writes[2 * !source + bank] = 512;
      end
      expect_twiddles = 3 * (1 << (2 * stage_pass));
    end
    if (reads != expect_reads || writes != expect_writes || twiddles != expect_twiddles) begin
      return $sformatf("expected%s", access_line(expect_reads, expect_writes, expect_twiddles));
    end
    return "";
  endfunction

  task automatic clear_accesses();
    for (int pass = 0; pass < PASSES; pass++) begin
      pass_reads[pass] = '{0, 0, 0, 0};
      pass_writes[pass] = '{0, 0, 0, 0};
      pass_twiddles[pass] = 0;
    end
    current_pass = 0;
    passes_seen = 0;
    last_reader = '{0, 0};
    waiting_twiddles = {};
    last_read_pass = 0;
    last_read_cycle = 0;
    access_cycles = 0;
    idle_enables = 0;
    read_write_cycles = 0;
    idle_address_moves = 0;
    both_buffer_cycles = 0;
  endtask

  task automatic close_search(input int index);
    int    total_reads [4];
    int    total_writes [4];
    int    total_twiddles;
    int    points;
    string fault;
    string faulty;
    bit    off;
    points = 8 * rng_pkg::COMPONENT_LENGTH[expect_component[entry(index)]];
    pass_twiddles[current_pass] += waiting_twiddles.size();
    total_reads = '{0, 0, 0, 0};
    total_writes = '{0, 0, 0, 0};
    total_twiddles = 0;
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int macro = 0; macro < 4; macro++) begin
        total_reads[macro] += pass_reads[pass][macro];
        total_writes[macro] += pass_writes[pass][macro];
      end
      total_twiddles += pass_twiddles[pass];
    end
    $display("ACCESS search %0d channel %0d component %0d%s", index, expect_channel[entry(index)],
             expect_component[entry(index)], access_line(total_reads, total_writes, total_twiddles));
    off = 1'b0;
    if (idle_enables + read_write_cycles + both_buffer_cycles != 0) begin
      $display("ERROR search %0d: %0d macro cycles enabled with neither read nor write, %0d with both, %0d cycles %s",
               index, idle_enables, read_write_cycles, both_buffer_cycles, "reading both buffers");
      off = 1'b1;
    end
    if (idle_address_moves != 0) begin
      $display("ERROR search %0d: %0d idle spectrum macro cycles in the transform passes with moved address pins %s",
               index, idle_address_moves, "and no write");
      off = 1'b1;
    end
    if (passes_seen != 12) begin
      $display("ERROR search %0d: %0d passes by the buffer they read, expected 12", index, passes_seen);
      off = 1'b1;
    end
    // every fault is listed for the first search that has one, and named for the others
    faulty = "";
    for (int pass = 0; pass < PASSES; pass++) begin
      fault = pass_fault(pass, points, pass_reads[pass], pass_writes[pass], pass_twiddles[pass]);
      if (index == 0 && pass != EXTRA) begin
        $display("ACCESS pass %s%s", pass_name(pass), access_line(pass_reads[pass], pass_writes[pass],
                                                                  pass_twiddles[pass]));
      end
      if (fault != "" && searches_off == 0) begin
        $display("ERROR search %0d, %s:%s, %s", index, pass_name(pass),
                 access_line(pass_reads[pass], pass_writes[pass], pass_twiddles[pass]), fault);
      end
      if (fault != "") begin
        faulty = {faulty, faulty == "" ? "" : ", ", pass_name(pass)};
      end
    end
    if (faulty != "" && searches_off != 0) begin
      $display("ERROR search %0d: off the schedule in %s", index, faulty);
    end
    if (faulty != "" || off) begin
      searches_off++;
    end
    searches_counted++;
    clear_accesses();
  endtask

  always @(posedge clk) begin
    bit buffer;
    if (!rst_n) begin
      if (access_cycles != 0) begin
        $display("search %0d cut by the reset, its accesses are not counted", results);
      end
      clear_accesses();
    end else begin
      if (take != 2'b00) begin
        if (current_pass != 0 || sum(pass_writes[0]) != 0 || pass_twiddles[0] + waiting_twiddles.size() != 0) begin
          $display("ERROR spectrum or twiddle accesses while the engine is idle");
          idle_accesses++;
        end
        clear_accesses();
      end
      access_cycles++;
      idle_enables += $countones(spectrum_men & ~spectrum_wen & ~spectrum_ren);
      read_write_cycles += $countones(spectrum_men & spectrum_wen & spectrum_ren);
      both_buffer_cycles += spectrum_read[1:0] != 2'b00 && spectrum_read[3:2] != 2'b00;
      if (dut.pass_transform && transform_last && spectrum_write == 4'd0) begin
        for (int macro = 0; macro < 4; macro++) begin
          if (!spectrum_men[macro] && !spectrum_men_last[macro] && spectrum_addr[macro] != spectrum_addr_last[macro]) begin
            idle_address_moves++;
          end
        end
      end
      transform_last = dut.pass_transform;
      spectrum_men_last = spectrum_men;
      spectrum_addr_last = spectrum_addr;

      // a pass begins where the other buffer is read
      if (spectrum_read != 4'd0) begin
        buffer = spectrum_read[3:2] != 2'b00;
        if (current_pass == 0 || buffer != pass_buffer) begin
          passes_seen++;
          current_pass = current_pass < EXTRA ? current_pass + 1 : EXTRA;
          pass_buffer = buffer;
        end
        last_reader[buffer] = current_pass;
        foreach (waiting_twiddles[index]) begin
          if (last_read_pass != 0
              && waiting_twiddles[index] - last_read_cycle <= access_cycles - waiting_twiddles[index]) begin
            pass_twiddles[last_read_pass]++;
          end else begin
            pass_twiddles[current_pass]++;
          end
        end
        waiting_twiddles = {};
        last_read_pass = current_pass;
        last_read_cycle = access_cycles;
      end

      // A twiddle read between two passes counts toward the nearer one, because the first
      // factors of a pass are read ahead of its points and the last ones after them. A write
      // counts toward the last pass that read the other buffer.
      for (int macro = 0; macro < 4; macro++) begin
        if (spectrum_read[macro]) begin
          pass_reads[current_pass][macro]++;
        end
        if (spectrum_write[macro]) begin
          pass_writes[last_reader[macro < 2]][macro]++;
        end
      end
      if (twiddle_read) begin
        if (spectrum_read != 4'd0) begin
          pass_twiddles[current_pass]++;
        end else begin
          waiting_twiddles.push_back(access_cycles);
        end
      end

      if (srch_valid && srch_ready) begin
        close_search(results);
      end
    end
  end

  initial begin
    int file;
    int code;
    logic [31:0] table_words [256];
    longint peak;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    $readmemh({vectors, "/twiddle.hex"}, table_words);
    $readmemh({vectors, "/fold_ch0_bank0.hex"}, fold_ch0_bank0);
    $readmemh({vectors, "/fold_ch0_bank1.hex"}, fold_ch0_bank1);
    $readmemh({vectors, "/fold_ch1_bank0.hex"}, fold_ch1_bank0);
    $readmemh({vectors, "/fold_ch1_bank1.hex"}, fold_ch1_bank1);
    file = $fopen({vectors, "/expected.txt"}, "r");
    for (int index = 0; index < 12; index++) begin
      code = $fscanf(file, "%d %d %d %d %d %*d\n", expect_channel[index], expect_component[index],
                     expect_shift[index], expect_lag[index], peak);
      expect_peak[index] = peak;
    end
    $fclose(file);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // twiddle table
    for (int index = 0; index < 256; index++) begin
      tw_we <= 1'b1;
      tw_addr <= 8'(index);
      tw_data <= table_words[index];
      @(posedge clk);
      tw_we <= 1'b0;
      @(posedge clk);
    end

    // both channels queued at once, channel 0 goes first
    request <= 2'b11;
    @(posedge clk);
    request <= 2'b00;
    wait (results == 12 && dones == 2);
    repeat (4) @(posedge clk);
    if (busy) begin
      $error("busy after both channels");
      quiet_errors++;
    end

    // reset in the middle of a search of channel 1
    request <= 2'b10;
    @(posedge clk);
    request <= 2'b00;
    repeat (3000) @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    #1;
    if (take !== 2'b00 || fold_re !== 1'b0 || lag_valid !== 2'b00 || done !== 2'b00 || busy !== 1'b0
        || srch_valid !== 1'b0) begin
      $error("outputs active in reset");
      quiet_errors++;
    end
    repeat (3) @(posedge clk);

    // queued again in the first cycle after the reset ends
    rst_n <= 1'b1;
    request <= 2'b10;
    @(posedge clk);
    request <= 2'b00;
    wait (results == 18 && dones == 3);
    repeat (4) @(posedge clk);

    $display("FIGURE search_cycles %0d", longest);
    if (searches_counted != results) begin
      $display("ERROR accesses counted for %0d of %0d searches", searches_counted, results);
      quiet_errors++;
    end
    $display("%0d passed, %0d failed", results - errors, errors + quiet_errors);
    $display("%0d of %0d searches off the access schedule", searches_off, searches_counted);
    if (errors + quiet_errors + searches_off + idle_accesses != 0) begin
      $fatal(1, "search bench failed");
    end
    $finish;
  end

  initial begin
    #(8.51 * 600000);
    $fatal(1, "timeout after %0d results", results);
  end

endmodule
