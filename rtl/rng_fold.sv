module rng_fold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_start,
  output logic        clear_last,
  input  logic        start,
  input  logic [4:0]  counter [rng_pkg::NUM_COMPONENTS],
  input  logic [2:0]  fraction,
  input  logic [9:0]  sample,
  input  logic        search_active,
  input  logic        fold_re,
  input  logic        fold_bank,
  input  logic [8:0]  fold_addr,
  output logic [31:0] fold_rdata0,
  output logic [31:0] fold_rdata1
);

  import rng_pkg::*;

  function automatic int component_at(input int bank, input int slot);
    int found;
    found = 0;
    for (int k = 0; k < NUM_COMPONENTS; k++) begin
      if (COMPONENT_BANK[k] == bank && COMPONENT_SLOT[k] == slot)
        found = k;
    end
    return found;
  endfunction

  function automatic int last_addr(input int bank);
    int top;
    top = 0;
    for (int k = 0; k < NUM_COMPONENTS; k++) begin
      if (COMPONENT_BANK[k] == bank && COMPONENT_BASE[k] + 8 * COMPONENT_LENGTH[k] - 1 > top)
        top = COMPONENT_BASE[k] + 8 * COMPONENT_LENGTH[k] - 1;
    end
    return top;
  endfunction

  localparam int LAST_ADDR0 = last_addr(0);
  localparam int LAST_ADDR1 = last_addr(1);

  localparam int LANE0_SLOT0 = component_at(0, 0);
  localparam int LANE0_SLOT1 = component_at(0, 1);
  localparam int LANE0_SLOT2 = component_at(0, 2);
  localparam int LANE1_SLOT0 = component_at(1, 0);
  localparam int LANE1_SLOT1 = component_at(1, 1);
  localparam int LANE1_SLOT2 = component_at(1, 2);

  logic        clearing;
  logic [8:0]  clear_addr;
  logic        lane_read_enable [2];
  logic [8:0]  lane_read_addr [2];
  logic        lane_write_enable [2];
  logic [8:0]  lane_write_addr [2];
  logic [31:0] lane_write_data [2];
  logic        bank_read_enable [2];
  logic [8:0]  bank_read_addr [2];
  logic        bank_write_enable [2];
  logic [8:0]  bank_write_addr [2];
  logic [31:0] bank_write_data [2];
  logic [31:0] bank_read_data [2];
  logic [1:0]  bank_read_done;

  // clear on arm, both banks through port A
  assign clear_last = clearing && clear_addr == 9'(LAST_ADDR0 > LAST_ADDR1 ? LAST_ADDR0 : LAST_ADDR1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_addr <= '0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 9'd1;
      if (clear_last)
        clearing <= 1'b0;
    end
  end

  rng_fold_lane #(
    .SLOT0_BASE (6'(COMPONENT_BASE[LANE0_SLOT0] / 8)),
    .SLOT1_BASE (6'(COMPONENT_BASE[LANE0_SLOT1] / 8)),
    .SLOT2_BASE (6'(COMPONENT_BASE[LANE0_SLOT2] / 8))
  ) u_lane0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .counter0     (counter[LANE0_SLOT0]),
    .counter1     (counter[LANE0_SLOT1]),
    .counter2     (counter[LANE0_SLOT2]),
    .fraction     (fraction),
    .sample       (sample),
    .read_data    (fold_rdata0),
    .read_enable  (lane_read_enable[0]),
    .read_addr    (lane_read_addr[0]),
    .write_enable (lane_write_enable[0]),
    .write_addr   (lane_write_addr[0]),
    .write_data   (lane_write_data[0])
  );

  rng_fold_lane #(
    .SLOT0_BASE (6'(COMPONENT_BASE[LANE1_SLOT0] / 8)),
    .SLOT1_BASE (6'(COMPONENT_BASE[LANE1_SLOT1] / 8)),
    .SLOT2_BASE (6'(COMPONENT_BASE[LANE1_SLOT2] / 8))
  ) u_lane1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .counter0     (counter[LANE1_SLOT0]),
    .counter1     (counter[LANE1_SLOT1]),
    .counter2     (counter[LANE1_SLOT2]),
    .fraction     (fraction),
    .sample       (sample),
    .read_data    (fold_rdata1),
    .read_enable  (lane_read_enable[1]),
    .read_addr    (lane_read_addr[1]),
    .write_enable (lane_write_enable[1]),
    .write_addr   (lane_write_addr[1]),
    .write_data   (lane_write_data[1])
  );

  // pin muxes, kept between the registers and the macro pins for hold
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (search_active) begin
        bank_read_enable[b] = fold_re && fold_bank == 1'(b);
        bank_read_addr[b] = fold_addr;
      end else begin
        bank_read_enable[b] = lane_read_enable[b];
        bank_read_addr[b] = lane_read_addr[b];
      end
    end
    bank_write_enable[0] = (clearing && clear_addr <= 9'(LAST_ADDR0)) || lane_write_enable[0];
    bank_write_enable[1] = (clearing && clear_addr <= 9'(LAST_ADDR1)) || lane_write_enable[1];
    for (int b = 0; b < 2; b++) begin
      bank_write_addr[b] = clearing ? clear_addr : lane_write_addr[b];
      bank_write_data[b] = clearing ? 32'd0 : lane_write_data[b];
    end
  end

  rng_sram_fold u_bank0 (
    .clk          (clk),
    .write_enable (bank_write_enable[0]),
    .write_addr   (bank_write_addr[0]),
    .write_data   (bank_write_data[0]),
    .read_enable  (bank_read_enable[0]),
    .read_addr    (bank_read_addr[0]),
    .read_data    (bank_read_data[0])
  );

  rng_sram_fold u_bank1 (
    .clk          (clk),
    .write_enable (bank_write_enable[1]),
    .write_addr   (bank_write_addr[1]),
    .write_data   (bank_write_data[1]),
    .read_enable  (bank_read_enable[1]),
    .read_addr    (bank_read_addr[1]),
    .read_data    (bank_read_data[1])
  );

  // read capture beside the DOUT pins, loaded only after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bank_read_done <= 2'b00;
    else
      bank_read_done <= {bank_read_enable[1], bank_read_enable[0]};
  end

  always_ff @(posedge clk) begin
    if (bank_read_done[0])
      fold_rdata0 <= bank_read_data[0];
    if (bank_read_done[1])
      fold_rdata1 <= bank_read_data[1];
  end

endmodule
