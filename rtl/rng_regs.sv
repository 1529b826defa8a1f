module rng_regs
  import rng_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        axi_phase,
  input  logic        write_request,
  input  logic [13:0] write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic        write_error,
  input  logic        read_request,
  input  logic [13:0] read_address,
  output logic [31:0] read_data,
  output logic [1:0]  ch_enable,
  output logic        code_sel,
  output logic [31:0] nominal0,
  output logic [31:0] nominal1,
  output logic [22:0] window,
  output logic [15:0] k1,
  output logic [15:0] k2,
  output logic [31:0] pthresh,
  output logic [1:0]  arm,
  input  logic [1:0]  ch_busy,
  input  logic [1:0]  ch_queued,
  input  logic [2:0]  state0,
  input  logic [2:0]  state1,
  input  logic [1:0]  clamp_set,
  input  logic [1:0]  overrun_set,
  input  logic [1:0]  lowprompt_set,
  input  logic [31:0] overrun_count0,
  input  logic [31:0] overrun_count1,
  input  logic        search_busy,
  output logic        twiddle_write,
  output logic        tw_we,
  output logic [7:0]  tw_addr,
  output logic [31:0] tw_data,
  input  logic        reclost_set,
  input  logic [31:0] reclost_count,
  input  logic        fifo_full
`ifdef RNG_TIME_TAG
  ,
  output logic [47:0] time_count
`endif
);

  logic        slot;
  logic        write_now;
  logic        read_now;
  logic        strobe_full;
  logic        write_ctrl;
  logic        write_flags;
  logic        write_arm;
  logic        write_window;
  logic        write_loop;
  logic        write_pthresh;
  logic        write_nominal0;
  logic        write_nominal1;
  logic        write_twiddle;
  logic [1:0]  arm_blocked;
  logic        arm_refused;
  logic        window_refused;
  logic        twiddle_refused;
  logic        refused;
  logic        write_taken;
  logic [6:0]  flags;
  logic [6:0]  flags_set;
  logic [6:0]  flags_clear;
  logic [31:0] read_value;
`ifdef RNG_TIME_TAG
  logic        read_timel;
  logic        write_timel;
  logic        write_timeh;
  logic [15:0] time_read_high;
  logic [15:0] time_write_high;
`endif

  // The request from rng_axi is held for a whole axi_clk cycle. It is taken
  // only at the core edge inside that cycle, when axi_phase is low, so it is
  // seen once and the response is settled at the next axi_clk edge.
  assign slot = !axi_phase & axi_rst_n;
  assign write_now = write_request & slot;
  assign read_now = read_request & slot;

  // write decode
  assign strobe_full = write_strobe == 4'hF;
  assign write_ctrl = write_address == ADDR_CTRL[15:2];
  assign write_flags = write_address == ADDR_FLAGS[15:2];
  assign write_arm = write_address == ADDR_ARM[15:2];
  assign write_window = write_address == ADDR_WINDOW[15:2];
  assign write_loop = write_address == ADDR_LOOP[15:2];
  assign write_pthresh = write_address == ADDR_PTHRESH[15:2];
  assign write_nominal0 = write_address == ADDR_NOMINAL0[15:2];
  assign write_nominal1 = write_address == ADDR_NOMINAL1[15:2];
  assign write_twiddle = write_address[13:8] == ADDR_TWIDDLE[15:10];

  // refusals
  assign arm_blocked = ch_busy | ~ch_enable;
  assign arm_refused = write_arm & |(write_data[1:0] & arm_blocked);
  assign window_refused = write_window & ((write_data == '0) | (write_data > WINDOW_MAX));
  assign twiddle_refused = write_twiddle & (search_busy | ch_queued[0] | ch_queued[1]);
  assign refused = !strobe_full | arm_refused | window_refused | twiddle_refused;

  // Each enable carries only its own register's refusal, which keeps the
  // window range check off the other registers' enables.
  assign write_taken = write_now & strobe_full;
  assign twiddle_write = write_taken & write_twiddle & !twiddle_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_error <= 1'b0;
    end else if (write_now) begin
      write_error <= refused;
    end
  end

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_enable <= '0;
      code_sel <= 1'b0;
      window <= WINDOW_RESET;
      k1 <= '0;
      k2 <= '0;
      pthresh <= '0;
      nominal0 <= '0;
      nominal1 <= '0;
    end else if (write_taken) begin
      if (write_ctrl) begin
        ch_enable <= write_data[1:0];
        code_sel <= write_data[4];
      end
      if (write_window && !window_refused) begin
        window <= write_data[22:0];
      end
      if (write_loop) begin
        k1 <= write_data[15:0];
        k2 <= write_data[31:16];
      end
      if (write_pthresh) begin
        pthresh <= write_data;
      end
      if (write_nominal0) begin
        nominal0 <= write_data;
      end
      if (write_nominal1) begin
        nominal1 <= write_data;
      end
    end
  end

  // pulses to the channels and the search engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm <= '0;
      tw_we <= 1'b0;
    end else begin
      arm <= (write_taken & write_arm & !arm_refused) ? write_data[1:0] : 2'b00;
      tw_we <= twiddle_write;
    end
  end

  always_ff @(posedge clk) begin
    if (twiddle_write) begin
      tw_addr <= write_address[7:0];
      tw_data <= write_data;
    end
  end

  // sticky flags, a set wins over a clear in the same cycle
  assign flags_set = {reclost_set, lowprompt_set, overrun_set, clamp_set};
  assign flags_clear = (write_taken & write_flags) ? write_data[6:0] : 7'h00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flags_clear) | flags_set;
    end
  end

  // read
  always_comb begin
    case ({read_address, 2'b00})
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CTRL: read_value = {27'd0, code_sel, 2'b00, ch_enable};
      ADDR_STATUS: read_value = {22'd0, fifo_full, search_busy, 1'b0, state1, 1'b0, state0};
      ADDR_FLAGS: read_value = {25'd0, flags};
      ADDR_WINDOW: read_value = {9'd0, window};
      ADDR_LOOP: read_value = {k2, k1};
      ADDR_PTHRESH: read_value = pthresh;
      ADDR_NOMINAL0: read_value = nominal0;
      ADDR_NOMINAL1: read_value = nominal1;
      ADDR_OVERRUN0: read_value = overrun_count0;
      ADDR_OVERRUN1: read_value = overrun_count1;
      ADDR_RECLOST: read_value = reclost_count;
`ifdef RNG_TIME_TAG
      ADDR_TIMEL: read_value = time_count[31:0];
      ADDR_TIMEH: read_value = {16'd0, time_read_high};
`endif
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_now) begin
      read_data <= read_value;
    end
  end

`ifdef RNG_TIME_TAG
  // time count: T counts core edges from the release of the core reset and wraps at 2^48. A TIMEL
  // write taken at an edge loads {write register, written value} at that edge; a TIMEL read taken
  // at an edge returns T as it was before that edge, and its bits 47:32 go into the read latch at
  // the same edge. TIMEH reads return the read latch, TIMEH writes set the write register, so a
  // read never disturbs a load in progress.
  assign read_timel = read_now & (read_address == ADDR_TIMEL[15:2]);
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_read_high <= '0;
    end else if (read_timel) begin
      time_read_high <= time_count[47:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_write_high <= '0;
    end else if (write_timeh) begin
      time_write_high <= write_data[15:0];
    end
  end
`endif

endmodule
