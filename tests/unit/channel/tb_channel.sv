`timescale 1ns / 1ps

module tb_channel;

  localparam int MAX_CYCLES = 65536;
  localparam int DROP_RECORD = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] stimulus [MAX_CYCLES];
  logic [31:0] config_word [32];
  logic [31:0] fold_expected [4 * 617];
  logic [63:0] record_expected [5 * 64];
  string       vectors;
  string       name;
  int          cycle = 0;
  int          errors = 0;
  int          checks = 0;

  logic [63:0] row;
  logic        arm;
  logic        search_take = 1'b0;
  logic        fold_re = 1'b0;
  logic        fold_bank = 1'b0;
  logic [8:0]  fold_addr = '0;
  logic        lag_valid;
  logic [2:0]  lag_comp;
  logic [7:0]  lag_value;
  logic        rec_grant = 1'b0;
  logic        rec_drop = 1'b0;
  logic        epoch_held = 1'b0;

  logic        busy;
  logic [2:0]  state;
  logic        clamp_set;
  logic        overrun_set;
  logic        lowprompt_set;
  logic [31:0] overrun_count;
  logic        search_queued;
  logic [31:0] fold_rdata0;
  logic [31:0] fold_rdata1;
  logic        search_done;
  logic        rec_req;
  logic        rec_wvalid;
  logic [63:0] rec_word;

  always #4.255 clk = ~clk;

  assign row = cycle < MAX_CYCLES ? stimulus[cycle] : '0;
  assign arm = row[63];
  assign search_done = row[62];

  // lags for components 5 to 0 in the six cycles before done
  always_comb begin
    lag_valid = 1'b0;
    lag_comp = '0;
    lag_value = '0;
    for (int m = 0; m < 6; m++) begin
      if (cycle + 6 - m < MAX_CYCLES && stimulus[cycle + 6 - m][62]) begin
        lag_valid = 1'b1;
        lag_comp = 3'(5 - m);
        lag_value = 8'(config_word[6 + 5 - m]);
      end
    end
  end

  rng_channel #(
    .CHANNEL (0)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .dm_sample     (row[57:48]),
    .dm_valid      (row[60]),
    .dm_rate       (row[31:0]),
    .dm_epoch      (row[61] | epoch_held),
    .enable        (1'b1),
    .code_sel      (config_word[5][0]),
    .nominal       (config_word[0]),
    .window        (config_word[1][22:0]),
    .k1            (config_word[2][15:0]),
    .k2            (config_word[3][15:0]),
    .pthresh       (config_word[4]),
    .arm           (arm),
    .busy          (busy),
    .state         (state),
    .clamp_set     (clamp_set),
    .overrun_set   (overrun_set),
    .lowprompt_set (lowprompt_set),
    .overrun_count (overrun_count),
    .search_queued (search_queued),
    .search_take   (search_take),
    .fold_re       (fold_re),
    .fold_bank     (fold_bank),
    .fold_addr     (fold_addr),
    .fold_rdata0   (fold_rdata0),
    .fold_rdata1   (fold_rdata1),
    .lag_valid     (lag_valid),
    .lag_comp      (lag_comp),
    .lag_value     (lag_value),
    .search_done   (search_done),
    .rec_req       (rec_req),
    .rec_grant     (rec_grant),
    .rec_drop      (rec_drop),
    .rec_wvalid    (rec_wvalid),
    .rec_word      (rec_word)
  );

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      if (errors <= 20)
        $display("%s cycle %0d: %s is %h, expected %h", name, cycle, what, seen, wanted);
    end
  endtask

  always_ff @(posedge clk) begin
    if (rst_n)
      cycle <= cycle + 1;
  end

  // channel state against the model's, every cycle
  always @(negedge clk) begin
    if (rst_n && cycle > 0 && cycle <= int'(config_word[12]))
      check("state", 64'(state), 64'(stimulus[cycle - 1][34:32]));
  end

  // search engine stand-in: read both banks through the fold port, checking each word two
  // cycles after its address
  int window_number = 0;

  task automatic check_word(input int index);
    int base;
    base = (window_number - 1) * 617 + 1;
    if (index < 320)
      check($sformatf("bank 0 word %0d", index), 64'(fold_rdata0), 64'(fold_expected[base + index]));
    else
      check($sformatf("bank 1 word %0d", index - 320), 64'(fold_rdata1), 64'(fold_expected[base + index]));
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (search_queued) begin
        check("queued cycle", 64'(cycle - 1), 64'(fold_expected[window_number * 617]));
        window_number++;
        search_take <= 1'b1;
        @(negedge clk);
        search_take <= 1'b0;
        for (int i = 0; i < 618; i++) begin
          fold_re <= i < 616;
          fold_bank <= i >= 320;
          fold_addr <= 9'(i >= 320 ? i - 320 : i);
          if (i >= 2)
            check_word(i - 2);
          @(negedge clk);
        end
        fold_re <= 1'b0;
        while (state == 3'd4)
          @(negedge clk);
      end
    end
  end

  // results stand-in: grant every record but one
  int record_number = 0;
  int record_received = 0;
  int word_number = 0;

  always @(posedge clk) begin
    rec_grant <= 1'b0;
    rec_drop <= 1'b0;
    if (rec_req && !rec_grant && !rec_drop) begin
      if (record_number == DROP_RECORD)
        rec_drop <= 1'b1;
      else
        rec_grant <= 1'b1;
      record_number <= record_number + 1;
    end
    if (rec_wvalid) begin
      check($sformatf("record %0d word %0d", record_received, word_number), rec_word, record_expected[record_received * 5 + word_number]);
      if (word_number == 4) begin
        word_number <= 0;
        record_received <= record_received + 1 == DROP_RECORD ? record_received + 2 : record_received + 1;
      end else begin
        word_number <= word_number + 1;
      end
    end
  end

  int clamps = 0;
  int overruns = 0;
  int lowprompts = 0;

  always @(posedge clk) begin
    clamps <= clamps + int'(clamp_set);
    overruns <= overruns + int'(overrun_set);
    lowprompts <= lowprompts + int'(lowprompt_set);
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = ".";
    if (!$value$plusargs("name=%s", name))
      name = "fold";
    for (int i = 0; i < MAX_CYCLES; i++)
      stimulus[i] = '0;
    $readmemh({vectors, "/", name, "_stimulus.memh"}, stimulus);
    $readmemh({vectors, "/", name, "_config.memh"}, config_word);
    $readmemh({vectors, "/", name, "_fold.memh"}, fold_expected);
    $readmemh({vectors, "/", name, "_records.memh"}, record_expected);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    wait (cycle == int'(config_word[12]) + 4);
    @(posedge clk);
    check("windows", 64'(window_number), 64'(config_word[13]));
    check("records", 64'(record_number), 64'(config_word[14]));
    check("overrun count", 64'(overrun_count), 64'(config_word[15]));
    check("clamp pulses", 64'(clamps), 64'(config_word[16]));
    check("overrun pulses", 64'(overruns), 64'(config_word[17]));
    check("lowprompt pulses", 64'(lowprompts), 64'(config_word[18]));
    check("state", 64'(state), 64'(config_word[19]));
    // A core reset clears the west input registers that have a reset, with the epoch strobe held
    // high across it, as every register returns to its reset value (specification, Resets).
    epoch_held <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    #1;
    check("epoch register in reset", 64'(dut.in_epoch), 64'd0);
    check("valid register in reset", 64'(dut.in_valid), 64'd0);
    $display("%s: %0d checks, %0d errors", name, checks, errors);
    if (errors != 0)
      $error("%s failed", name);
    $finish;
  end

endmodule
