// Logic that the functional ECO adds to the metal revision's database. Its ports are nets of that
// database, and each clock port is a clock net that the ECO builds. The register names follow the
// RTL with RNG_TIME_TAG, so that the proof matches them.

module feco_time (
  input  logic        clk,
  input  logic        clk_read,
  input  logic        clk_write,
  input  logic        rst_n,
  input  logic        read_now,
  input  logic        write_taken,
  input  logic [13:0] read_address,
  input  logic [13:0] write_address,
  input  logic [31:0] write_data,
  output logic        read_timel,
  output logic        write_timeh,
  output logic [31:0] read_term,
  output logic [47:0] time_count
);

  import rng_pkg::*;

  logic        write_timel;
  logic        read_id;
  logic        read_timeh;
  logic [15:0] time_read_high;
  logic [15:0] time_write_high;

  assign read_timel = read_now & (read_address == ADDR_TIMEL[15:2]);
  assign read_timeh = read_now & (read_address == ADDR_TIMEH[15:2]);
  assign read_id = read_now & (read_address == ADDR_ID[15:2]);
  assign write_timel = write_taken & (write_address == ADDR_TIMEL[15:2]);
  assign write_timeh = write_taken & (write_address == ADDR_TIMEH[15:2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_count <= '0;
    end else if (write_timel) begin
      time_count <= {time_write_high, write_data};
    end else begin
      time_count <= time_count + 48'd1;
    end
  end

  // the two gated registers load at every edge of their gated clocks
  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      time_read_high <= '0;
    end else begin
      time_read_high <= time_count[47:32];
    end
  end

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      time_write_high <= '0;
    end else begin
      time_write_high <= write_data[15:0];
    end
  end

  // The ECO ORs this into the read data register's input, which holds the metal revision's value, 0
  // for these addresses, while read_now and the register's own value otherwise. Bit 1 of the
  // address-0 term raises the mask revision from 1 to 3.
  always_comb begin
    read_term = '0;
    if (read_timel) begin
      read_term = time_count[31:0];
    end
    if (read_timeh) begin
      read_term[15:0] = time_read_high;
    end
    read_term[1] = read_term[1] | read_id;
  end

endmodule

// The tag latch loads at the strobe through its input mux, on a leaf of the channel's clock: a gate
// of its own could not be matched to the register window there.
module feco_tag (
  input  logic        clk_tag,
  input  logic        rst_n,
  input  logic        strobe,
  input  logic [47:0] time_count,
  output logic [47:0] record_time
);

  always_ff @(posedge clk_tag or negedge rst_n) begin
    if (!rst_n) begin
      record_time <= '0;
    end else if (strobe) begin
      record_time <= time_count;
    end
  end

endmodule

module feco_channel (
  input  logic        clk_tag,
  input  logic        rst_n,
  input  logic        strobe,
  input  logic [47:0] time_count,
  input  logic [2:0]  word_index,
  output logic [15:0] tag
);

  logic [47:0] record_time;

  feco_tag u_tracker (
    .clk_tag     (clk_tag),
    .rst_n       (rst_n),
    .strobe      (strobe),
    .time_count  (time_count),
    .record_time (record_time)
  );

  always_comb begin
    case (word_index)
      3'd0: tag = record_time[15:0];
      3'd1: tag = record_time[31:16];
      3'd2: tag = record_time[47:32];
      default: tag = '0;
    endcase
  end

endmodule

module feco_patch (
  input  logic        clk,
  input  logic        clk_read,
  input  logic        clk_write,
  input  logic        clk_tag0,
  input  logic        clk_tag1,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        axi_phase,
  input  logic        read_request,
  input  logic        write_request,
  input  logic [13:0] read_address,
  input  logic [13:0] write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic [31:0] read_term,
  output logic        read_timel,
  output logic        write_timeh,
  input  logic        strobe0,
  input  logic        strobe1,
  input  logic [1:0]  sending,
  input  logic [2:0]  word_index0,
  input  logic [2:0]  word_index1,
  input  logic [2:0]  record_words_due,
  output logic [15:0] push_term
);

  logic        slot;
  logic        read_now;
  logic        write_taken;
  logic [47:0] time_count;
  logic [15:0] tag0;
  logic [15:0] tag1;
  logic        record_word_in;

  assign slot = !axi_phase & axi_rst_n;
  assign read_now = read_request & slot;
  assign write_taken = write_request & slot & (write_strobe == 4'hF);

  feco_time u_regs (
    .clk           (clk),
    .clk_read      (clk_read),
    .clk_write     (clk_write),
    .rst_n         (rst_n),
    .read_now      (read_now),
    .write_taken   (write_taken),
    .read_address  (read_address),
    .write_address (write_address),
    .write_data    (write_data),
    .read_timel    (read_timel),
    .write_timeh   (write_timeh),
    .read_term     (read_term),
    .time_count    (time_count)
  );

  feco_channel u_ch0 (
    .clk_tag    (clk_tag0),
    .rst_n      (rst_n),
    .strobe     (strobe0),
    .time_count (time_count),
    .word_index (word_index0),
    .tag        (tag0)
  );

  feco_channel u_ch1 (
    .clk_tag    (clk_tag1),
    .rst_n      (rst_n),
    .strobe     (strobe1),
    .time_count (time_count),
    .word_index (word_index1),
    .tag        (tag1)
  );

  // record words 0 to 2 hold 0 in bits 55:40, so the ECO ORs the tag into the FIFO's write word
  assign record_word_in = |sending & (record_words_due != '0);
  assign push_term = record_word_in ? (sending[0] ? tag0 : tag1) : 16'd0;

endmodule
