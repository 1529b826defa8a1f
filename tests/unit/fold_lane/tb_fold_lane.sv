module tb_fold_lane;

  import rng_pkg::*;

  localparam int MAX_EDGES = 1 << 16;
  localparam int USED_WORDS = 320;
  localparam logic [5:0] BASE0 = 6'(COMPONENT_BASE[5] / 8);
  localparam logic [5:0] BASE1 = 6'(COMPONENT_BASE[3] / 8);
  localparam logic [5:0] BASE2 = 6'(COMPONENT_BASE[0] / 8);

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [2:0][4:0] counter = '0;
  logic [2:0]  fraction = '0;
  logic [9:0]  sample = '0;
  logic [31:0] read_data;
  logic        read_enable;
  logic [8:0]  read_addr;
  logic        write_enable;
  logic [8:0]  write_addr;
  logic [31:0] write_data;

  always #4.255 clk = !clk;

  // lane of bank 0: 23-, 15- and 2-chip components in slots 0, 1 and 2
  rng_fold_lane #(
    .SLOT0_BASE (BASE0),
    .SLOT1_BASE (BASE1),
    .SLOT2_BASE (BASE2)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .counter0     (counter[0]),
    .counter1     (counter[1]),
    .counter2     (counter[2]),
    .fraction     (fraction),
    .sample       (sample),
    .read_data    (read_data),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  // the bench owns the ports only to clear and read back, while the lane is idle
  logic        bench_port = 1'b1;
  logic        bench_read = 1'b0;
  logic        bench_write = 1'b0;
  logic [8:0]  bench_addr = '0;
  logic        bank_read_enable;
  logic [8:0]  bank_read_addr;
  logic        bank_write_enable;
  logic [8:0]  bank_write_addr;
  logic [31:0] bank_write_data;
  logic [31:0] bank_read_data;

  assign bank_read_enable = bench_port ? bench_read : read_enable;
  assign bank_read_addr = bench_port ? bench_addr : read_addr;
  assign bank_write_enable = bench_port ? bench_write : write_enable;
  assign bank_write_addr = bench_port ? bench_addr : write_addr;
  assign bank_write_data = bench_port ? 32'd0 : write_data;

  rng_sram_fold u_bank (
    .clk          (clk),
    .write_enable (bank_write_enable),
    .write_addr   (bank_write_addr),
    .write_data   (bank_write_data),
    .read_enable  (bank_read_enable),
    .read_addr    (bank_read_addr),
    .read_data    (bank_read_data)
  );

  // capture beside the DOUT pins, loaded after a read as in the fold
  logic bank_read_done = 1'b0;

  always_ff @(posedge clk) begin
    bank_read_done <= bank_read_enable;
    if (bank_read_done) begin
      read_data <= bank_read_data;
    end
  end

  // expected port activity by edge
  int          edge_count = 0;
  bit          read_due [MAX_EDGES];
  logic [8:0]  read_addr_due [MAX_EDGES];
  bit          kept_due [MAX_EDGES];
  bit          write_due [MAX_EDGES];
  logic [8:0]  write_addr_due [MAX_EDGES];
  logic [31:0] write_data_due [MAX_EDGES];
  logic [31:0] reference [512];
  int          errors = 0;
  int          reads = 0;
  int          writes = 0;
  int          kept = 0;
  int          updates = 0;
  int          expected_reads = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, message);
  endtask

  always @(posedge clk) begin
    int now;
    now = edge_count + 1;
    edge_count <= now;
    if (rst_n && now < MAX_EDGES) begin
      if (read_enable) begin
        reads++;
      end
      if (kept_due[now]) begin
        kept++;
      end
      if (write_enable) begin
        writes++;
      end
      if (read_enable !== read_due[now]) begin
        fail($sformatf("read enable %b, expected %b (%s)", read_enable, read_due[now],
                       kept_due[now] ? "kept sum taken, read skipped" : "read of the bank due"));
      end else if (read_enable && read_addr !== read_addr_due[now]) begin
        fail($sformatf("read of %0d, expected %0d", read_addr, read_addr_due[now]));
      end
      if (write_due[now] && !write_enable) begin
        fail($sformatf("no write of %0d at read + 3", write_addr_due[now]));
      end else if (!write_due[now] && write_enable) begin
        fail($sformatf("write of %0d with no update due", write_addr));
      end else if (write_enable && (write_addr !== write_addr_due[now] || write_data !== write_data_due[now])) begin
        fail($sformatf("write of %0d to %0d, expected %0d to %0d", $signed(write_data), write_addr,
                       $signed(write_data_due[now]), write_addr_due[now]));
      end
    end
  end

  // one sample, given by its gap in edges to the previous one
  int          last_start = -100;
  logic [8:0]  last_addr [3];
  int          skip_edge = -1;
  bit          skip_request = 1'b0;

  function automatic logic [8:0] slot_address(input int slot, input logic [4:0] chip, input logic [2:0] eighth);
    logic [5:0] base;
    base = slot == 0 ? BASE0 : (slot == 1 ? BASE1 : BASE2);
    return {base + {1'b0, chip}, eighth};
  endfunction

  task automatic drive(input int gap, input logic [2:0][4:0] chips, input logic [2:0] eighth, input logic [9:0] value);
    int first;
    logic [8:0] address;
    repeat (gap - (edge_count - last_start)) @(posedge clk);
    #1;
    first = edge_count;
    if (first - last_start < 3) begin
      $fatal(1, "samples %0d edges apart", first - last_start);
    end
    start = 1'b1;
    counter = chips;
    fraction = eighth;
    sample = value;
    for (int slot = 0; slot < 3; slot++) begin
      int read_edge;
      bit forwarded;
      read_edge = first + 2 + slot;
      address = slot_address(slot, chips[slot], eighth);
      forwarded = first - last_start == 3 && last_addr[slot] == address;
      read_due[read_edge] = !forwarded;
      read_addr_due[read_edge] = address;
      kept_due[read_edge] = forwarded;
      reference[address] = reference[address] + {{22{value[9]}}, value};
      write_due[read_edge + 3] = 1'b1;
      write_addr_due[read_edge + 3] = address;
      write_data_due[read_edge + 3] = reference[address];
`ifdef SKIP_ONE_WRITE
      if (skip_request && slot == 2) begin
        skip_edge = read_edge + 3;
        skip_request = 1'b0;
        $display("write of edge %0d forced off", skip_edge);
      end
`endif
      last_addr[slot] = address;
      expected_reads += !forwarded;
    end
    updates += 3;
    last_start = first;
    @(posedge clk);
    #1;
    start = 1'b0;
  endtask

`ifdef SKIP_ONE_WRITE
  // bad input: the lane drops the write of one update
  always @(posedge clk) begin
    if (edge_count + 1 == skip_edge - 1) begin
      #1;
      force dut.write_enable = 1'b0;
      @(posedge clk);
      #1;
      release dut.write_enable;
    end
  end
`endif

  // bank contents against the reference, through port B
  int runs = 0;
  int run_reads = 0;
  int run_kept = 0;
  int run_writes = 0;
  int run_updates = 0;
  int run_expected_reads = 0;

  task automatic check_bank(input string name);
    repeat (10) @(posedge clk);
    #1;
    bench_port = 1'b1;
    for (int address = 0; address < USED_WORDS; address++) begin
      bench_read = 1'b1;
      bench_addr = 9'(address);
      @(posedge clk);
      #1;
      bench_read = 1'b0;
      @(posedge clk);
      #1;
      if (read_data !== reference[address]) begin
        fail($sformatf("%s: bin %0d holds %0d, expected %0d", name, address, $signed(read_data),
                       $signed(reference[address])));
      end
    end
    bench_port = 1'b0;
    $display("run %0d, %s: %0d updates, %0d reads of %0d due, %0d kept sums, %0d writes",
             runs, name, updates - run_updates, reads - run_reads, expected_reads - run_expected_reads,
             kept - run_kept, writes - run_writes);
    if (writes - run_writes != updates - run_updates) begin
      fail($sformatf("%s: %0d writes for %0d updates", name, writes - run_writes, updates - run_updates));
    end
    runs++;
    run_reads = reads;
    run_kept = kept;
    run_writes = writes;
    run_updates = updates;
    run_expected_reads = expected_reads;
  endtask

  // bins
  typedef struct packed {
    logic [2:0][4:0] chips;
    logic [2:0]      eighth;
  } bin_t;

  function automatic bin_t random_bin();
    bin_t bin;
    bin.chips[0] = 5'($urandom_range(22));
    bin.chips[1] = 5'($urandom_range(14));
    bin.chips[2] = 5'($urandom_range(1));
    bin.eighth = 3'($urandom_range(7));
    return bin;
  endfunction

  // another bin on all three slots
  function automatic bin_t other_bin(input bin_t bin);
    bin_t other;
    other = random_bin();
    other.chips[0] = 5'((bin.chips[0] + 1 + $urandom_range(21)) % 23);
    other.chips[1] = 5'((bin.chips[1] + 1 + $urandom_range(13)) % 15);
    other.chips[2] = 5'(!bin.chips[2][0]);
    return other;
  endfunction

  // another bin that shares only the given slot's address
  function automatic bin_t sharing_bin(input bin_t bin, input int slot);
    bin_t other;
    other = other_bin(bin);
    other.eighth = bin.eighth;
    other.chips[slot] = bin.chips[slot];
    return other;
  endfunction

  function automatic logic [9:0] random_sample();
    case ($urandom_range(9))
      0: return 10'h200;
      1: return 10'h1FF;
      default: return 10'($urandom);
    endcase
  endfunction

  task automatic drive_bin(input int gap, input bin_t bin);
    drive(gap, bin.chips, bin.eighth, random_sample());
  endtask

  // k samples in one bin at the given spacings, between samples in other bins
  task automatic run_in_bin(input int spacings [$]);
    bin_t bin;
    string name;
    bin = random_bin();
    name = "spacings";
    foreach (spacings[index]) begin
      name = $sformatf("%s %0d", name, spacings[index]);
    end
    drive_bin(3, other_bin(bin));
    drive_bin(3, bin);
    foreach (spacings[index]) begin
      drive_bin(spacings[index], bin);
    end
    drive_bin(3, other_bin(bin));
    drive_bin(4, other_bin(bin));
    check_bank(name);
  endtask

  initial begin
    int spacings [$];
    int seed;
    bin_t bin;
    bin_t pool [4];

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int address = 0; address < 512; address++) begin
      reference[address] = '0;
    end

    // reset and clear through port A
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int address = 0; address < USED_WORDS; address++) begin
      bench_write = 1'b1;
      bench_addr = 9'(address);
      @(posedge clk);
      #1;
    end
    bench_write = 1'b0;
    check_bank("clear");

    // runs of k = 2 to 6 samples in one bin at one spacing
    for (int spacing = 3; spacing <= 4; spacing++) begin
      for (int k = 2; k <= 6; k++) begin
        spacings = {};
        repeat (k - 1) spacings.push_back(spacing);
        run_in_bin(spacings);
      end
    end

    // mixed spacings, starting with samples at edges 0, 3 and 7
    run_in_bin({3, 4});
    run_in_bin({4, 3});
    run_in_bin({3, 3, 4});
    run_in_bin({4, 4, 3, 3});
    run_in_bin({3, 4, 3, 4, 3});
    run_in_bin({5, 3, 6, 3});

    // samples of one bin three edges apart with another bin between them
    bin = random_bin();
    drive_bin(3, bin);
    drive_bin(3, other_bin(bin));
    drive_bin(3, bin);
    drive_bin(3, other_bin(bin));
    drive_bin(4, bin);
    check_bank("one bin every other sample");

    // bins that share one slot's address
    for (int slot = 0; slot < 3; slot++) begin
      bin = random_bin();
      pool[0] = sharing_bin(bin, slot);
      drive_bin(3, bin);
      drive_bin(3, pool[0]);
      drive_bin(3, bin);
      drive_bin(4, pool[0]);
      drive_bin(3, bin);
      drive_bin(3, bin);
      drive_bin(3, pool[0]);
      check_bank($sformatf("slot %0d shared", slot));
    end

`ifdef SKIP_ONE_WRITE
    // the last update of a run of two at spacing 4 loses its write
    bin = random_bin();
    drive_bin(3, other_bin(bin));
    drive_bin(3, bin);
    skip_request = 1'b1;
    drive_bin(4, bin);
    drive_bin(3, other_bin(bin));
    check_bank("one write forced off");
`endif

    // random mix over four bins with shared slots
    pool[0] = random_bin();
    pool[1] = sharing_bin(pool[0], 2);
    pool[2] = sharing_bin(pool[0], 0);
    pool[3] = other_bin(pool[0]);
    for (int block = 0; block < 4; block++) begin
      for (int index = 0; index < 80; index++) begin
        int gaps [7] = '{3, 3, 3, 4, 4, 5, 7};
        drive_bin(gaps[$urandom_range(6)], pool[$urandom_range(3)]);
      end
      check_bank($sformatf("random block %0d", block));
    end

    $display("%0d runs: %0d updates, %0d reads of the bank, %0d kept sums, %0d writes",
             runs, updates, reads, kept, writes);
    if (reads + kept != updates || writes != updates) begin
      fail("reads and kept sums do not add up to the updates");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
      $fatal(1, "fold lane bench failed");
    end
    $finish;
  end

  initial begin
    #(8.51 * (MAX_EDGES - 16));
    $fatal(1, "timeout");
  end

endmodule
