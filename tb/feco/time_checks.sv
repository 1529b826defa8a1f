
  // time count from the ports
  localparam logic [15:0] ADDR_TIMEL = 16'h0044;
  localparam logic [15:0] ADDR_TIMEH = 16'h0048;

  logic [47:0] count_after[8];
  logic [7:0] reset_seen = '0;
  logic [3:0] epoch_seen = '0;
  logic [15:0] write_high = '0;
  logic [15:0] read_high = '0;
  bit bvalid_seen = 1'b0;
  bit rvalid_seen = 1'b0;
  logic [15:0] write_address_seen = '0;
  logic [31:0] write_data_seen = '0;
  logic [3:0] write_strobe_seen = '0;
  logic [15:0] read_address_seen = '0;
  longint write_taking = 0;
  longint read_taking = 0;
  int strobes = 0;
  logic [47:0] strobe_tag[int];
  longint strobe_cycle[int];
  int loads_on_strobe = 0;
  int loads_after_strobe = 0;
  int record_strobe[2][$];

  function automatic int slot(input longint edge_number);
    return int'(edge_number & 7);
  endfunction

  // At the falling edge after edge k (cycle = k) the outputs are those after edge k and the
  // inputs are those that edge k + 1 samples. The core reset follows rst_n five edges later, so
  // T after edge k is 0 unless rst_n was high at edges k - 5 and k - 6.
  always @(negedge clk) begin
    logic [47:0] value;
    reset_seen = {reset_seen[6:0], rst_n === 1'b1};
    epoch_seen = {epoch_seen[2:0], dm_epoch === 1'b1};
    if (cycle >= 1) count_after[slot(cycle)] = reset_seen[6] && reset_seen[7] ? count_after[slot(cycle - 1)] + 48'd1 : '0;

    // a response that rose at edge k was taken at edge k - 1
    if (s_axi_bvalid === 1'b1 && !bvalid_seen) begin
      write_taking = cycle - 1;
      if (s_axi_bresp === 2'b00 && write_strobe_seen == 4'hF) begin
        if (write_address_seen == ADDR_TIMEH) write_high = write_data_seen[15:0];
        if (write_address_seen == ADDR_TIMEL) begin
          value = {write_high, write_data_seen};
          count_after[slot(cycle - 1)] = value;
          count_after[slot(cycle)] = reset_seen[6] ? value + 48'd1 : '0;
          if (epoch_seen[2]) loads_on_strobe++;
          if (epoch_seen[3]) loads_after_strobe++;
          if (verbose) note($sformatf("TIMEL load of %h taken at cycle %0d", value, cycle - 1));
        end
      end
    end
    if (s_axi_rvalid === 1'b1 && !rvalid_seen) begin
      read_taking = cycle - 1;
      if (s_axi_rresp === 2'b00 && read_address_seen == ADDR_TIMEL) begin
        value = count_after[slot(cycle - 2)];
        if (s_axi_rdata !== value[31:0])
          fail($sformatf("TIMEL read taken at cycle %0d: %h, expected %h of T = %h", cycle - 1, s_axi_rdata,
                         value[31:0], value));
        read_high = value[47:32];
      end
      if (s_axi_rresp === 2'b00 && read_address_seen == ADDR_TIMEH && s_axi_rdata !== {16'h0000, read_high})
        fail($sformatf("TIMEH read taken at cycle %0d: %h, expected %h", cycle - 1, s_axi_rdata, {16'h0000, read_high}));
    end
    bvalid_seen = s_axi_bvalid === 1'b1;
    rvalid_seen = s_axi_rvalid === 1'b1;
    if (!reset_seen[6]) begin
      read_high = '0;
      write_high = '0;
    end

    // strobe sampled at edge k - 1, now that a load taken at that edge is known
    if (epoch_seen[2]) begin
      strobe_tag[strobes] = count_after[slot(cycle - 1)];
      strobe_cycle[strobes] = cycle - 1;
      strobes++;
    end

    // requests of the coming axi_clk edge
    if (axi_phase === 1'b1) begin
      if (s_axi_awvalid && s_axi_awready) write_address_seen = s_axi_awaddr;
      if (s_axi_wvalid && s_axi_wready) begin
        write_data_seen = s_axi_wdata;
        write_strobe_seen = s_axi_wstrb;
      end
      if (s_axi_arvalid && s_axi_arready) read_address_seen = s_axi_araddr;
    end
  end

  // record words 0 to 2 carry T of their strobe in bits 55:40
  function automatic logic [63:0] with_tag(input logic [63:0] word, input int strobe);
    logic [47:0] tag;
    if (word[63:60] != 4'h2 || word[58:56] > 3'd2) return word;
    if (!strobe_tag.exists(strobe)) begin
      fail($sformatf("record ch%0d word %0d: strobe %0d never seen", word[59], word[58:56], strobe));
      return word;
    end
    tag = strobe_tag[strobe];
    word[55:40] = tag[16 * word[58:56] +: 16];
    return word;
  endfunction

  // transfers started at a fixed cycle of a played block
  typedef struct {
    int start;
    int take;
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    int response;
  } timed_t;

  timed_t timed[$];
  int timed_open = 0;

  task automatic timed_transfer(input timed_t transfer, input longint block_start);
    logic [31:0] data;
    logic [1:0] response;
    longint taken;
    repeat (transfer.start) step();
    if (transfer.write) begin
      axi_write(transfer.address, transfer.data, transfer.mask[3:0], 0, 0, response, 1'b1);
      taken = write_taking;
    end else begin
      axi_read(transfer.address, 0, data, response, 1'b1);
      taken = read_taking;
      if (response === 2'b00 && (data & transfer.mask) !== (transfer.data & transfer.mask))
        fail($sformatf("read %h at block cycle %0d: %h, expected %h under mask %h", transfer.address, transfer.start, data,
                       transfer.data, transfer.mask));
    end
    if (response !== 2'(transfer.response))
      fail($sformatf("%s %h at block cycle %0d: response %0d, expected %0d", transfer.write ? "write" : "read",
                     transfer.address, transfer.start, response, transfer.response));
    else if (taken - block_start != transfer.take)
      fail($sformatf("%s %h started at block cycle %0d was taken at block cycle %0d, expected %0d",
                     transfer.write ? "write" : "read", transfer.address, transfer.start, taken - block_start,
                     transfer.take));
    timed_open--;
  endtask

  // Block cycle 1 is made an axi_clk edge, so that a transfer started at an even block cycle is
  // taken four cycles later.
  task automatic start_timed();
    longint block_start;
    if (timed.size() == 0) return;
    while (axi_phase !== 1'b1) step();
    block_start = cycle;
    while (timed.size() != 0) begin
      timed_t transfer = timed.pop_front();
      timed_open++;
      fork
        timed_transfer(transfer, block_start);
      join_none
    end
  endtask
