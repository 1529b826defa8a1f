module rng_channel #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  dm_sample,
  input  logic        dm_valid,
  input  logic [31:0] dm_rate,
  input  logic        dm_epoch,
  input  logic        enable,
  input  logic        code_sel,
  input  logic [31:0] nominal,
  input  logic [22:0] window,
  input  logic [15:0] k1,
  input  logic [15:0] k2,
  input  logic [31:0] pthresh,
  input  logic        arm,
  output logic        busy,
  output logic [2:0]  state,
  output logic        clamp_set,
  output logic        overrun_set,
  output logic        lowprompt_set,
  output logic [31:0] overrun_count,
  output logic        search_queued,
  input  logic        search_take,
  input  logic        fold_re,
  input  logic        fold_bank,
  input  logic [8:0]  fold_addr,
  output logic [31:0] fold_rdata0,
  output logic [31:0] fold_rdata1,
  input  logic        lag_valid,
  input  logic [2:0]  lag_comp,
  input  logic [7:0]  lag_value,
  input  logic        search_done,
  output logic        rec_req,
  input  logic        rec_grant,
  input  logic        rec_drop,
  output logic        rec_wvalid,
  output logic [63:0] rec_word
`ifdef RNG_TIME_TAG
  ,
  input  logic [47:0] time_count
`endif
);

  import rng_pkg::*;

  logic [9:0]  in_sample;
  logic [31:0] in_rate;
  logic        in_valid;
  logic        in_epoch;
  logic [1:0]  holdoff;
  logic        accept;
  logic        drop;
  logic        align_pending;
  logic        arm_accept;
  logic        align;
  logic        in_window;
  logic        last_sample;
  logic        fold_start;
  logic        clear_last;
  logic        draining;
  logic [2:0]  drain_count;
  logic [22:0] window_left;
  logic        under_search;
  logic [7:0]  lag [NUM_COMPONENTS];
  logic [4:0]  align_counter [NUM_COMPONENTS];
  logic [31:0] fraction;
  logic [4:0]  counter [NUM_COMPONENTS];
  logic [31:0] correction;
  logic        loop_start;
  logic        loop_done;
  logic [39:0] early_sum;
  logic [39:0] prompt_sum;
  logic [39:0] late_sum;
  logic [31:0] discriminator;
  logic        lowprompt;

  // west input registers
  always_ff @(posedge clk) begin
    in_sample <= dm_sample;
    in_rate <= dm_rate;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_epoch <= 1'b0;
    end else begin
      in_valid <= dm_valid && enable;
      in_epoch <= dm_epoch;
    end
  end

  // overrun: a sample less than three cycles after the last accepted one
  assign accept = in_valid && holdoff == 2'd0;
  assign drop = in_valid && holdoff != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '0;
      overrun_count <= '0;
      overrun_set <= 1'b0;
    end else begin
      if (accept)
        holdoff <= 2'd2;
      else if (holdoff != 2'd0)
        holdoff <= holdoff - 2'd1;
      overrun_set <= drop;
      if (drop && overrun_count != 32'hFFFF_FFFF)
        overrun_count <= overrun_count + 32'd1;
    end
  end

  // sequence
  assign arm_accept = arm && (state == STATE_IDLE || state == STATE_TRACKING);
  assign busy = state != STATE_IDLE && state != STATE_TRACKING;
  assign in_window = in_valid && ((state == STATE_WAIT_EPOCH && in_epoch) || (state == STATE_FOLDING && !draining));
  assign last_sample = window_left == 23'd1;
  assign fold_start = in_window && accept;

  // lags are applied on the valid sample with the strobe, or the first one after it
  assign align = state == STATE_LAGS_PENDING && in_valid && (in_epoch || align_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      align_pending <= 1'b0;
    else
      align_pending <= state == STATE_LAGS_PENDING && (in_epoch || align_pending) && !in_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      window_left <= '0;
      draining <= 1'b0;
      drain_count <= '0;
      search_queued <= 1'b0;
      under_search <= 1'b0;
    end else begin
      if (in_window) begin
        window_left <= window_left - 23'd1;
        draining <= last_sample;
        drain_count <= 3'd1;
      end
      case (state)
        STATE_CLEARING: begin
          if (clear_last)
            state <= STATE_WAIT_EPOCH;
        end
        STATE_WAIT_EPOCH: begin
          if (in_epoch)
            state <= STATE_FOLDING;
        end
        STATE_FOLDING: begin
          if (draining) begin
            drain_count <= drain_count + 3'd1;
            // every update of the last sample has landed by edge 8
            if (drain_count == 3'd7) begin
              draining <= 1'b0;
              search_queued <= 1'b1;
              state <= STATE_SEARCH;
            end
          end
        end
        STATE_SEARCH: begin
          if (search_take) begin
            search_queued <= 1'b0;
            under_search <= 1'b1;
          end
          if (search_done) begin
            under_search <= 1'b0;
            state <= STATE_LAGS_PENDING;
          end
        end
        STATE_LAGS_PENDING: begin
          if (align)
            state <= STATE_TRACKING;
        end
        default: begin
          if (arm_accept) begin
            state <= STATE_CLEARING;
            window_left <= window;
          end
        end
      endcase
    end
  end

  // lags from the search, and the counter offsets they give
  always_ff @(posedge clk) begin
    if (lag_valid)
      lag[lag_comp] <= lag_value;
  end

  // The offsets are registered from the lags, which settle before the search ends, to
  // keep them out of the NCO update path.
  always_ff @(posedge clk) begin
    logic signed [9:0] rounded;
    for (int k = 0; k < NUM_COMPONENTS; k++) begin
      rounded = ($signed({2'b00, lag[k]}) - $signed({7'd0, lag[0][2:0]}) + 10'sd4) >>> 3;
      if (rounded < 0)
        align_counter[k] <= 5'(COMPONENT_LENGTH[k] - 1);
      else if (rounded == 10'(COMPONENT_LENGTH[k]))
        align_counter[k] <= 5'd0;
      else
        align_counter[k] <= 5'(rounded);
    end
  end

  rng_nco u_nco (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_valid  (in_valid),
    .rate          (in_rate),
    .nominal       (nominal),
    .correction    (correction),
    .align         (align),
    .align_phase   (lag[0][2:0]),
    .align_counter (align_counter),
    .fraction      (fraction),
    .counter       (counter),
    .clamp_set     (clamp_set)
  );

  rng_fold u_fold (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear_start   (arm_accept),
    .clear_last    (clear_last),
    .start         (fold_start),
    .counter       (counter),
    .fraction      (fraction[31:29]),
    .sample        (in_sample),
    .search_active (under_search),
    .fold_re       (fold_re),
    .fold_bank     (fold_bank),
    .fold_addr     (fold_addr),
    .fold_rdata0   (fold_rdata0),
    .fold_rdata1   (fold_rdata1)
  );

  rng_tracker #(
    .CHANNEL (CHANNEL)
  ) u_tracker (
    .clk           (clk),
    .rst_n         (rst_n),
    .code_sel      (code_sel),
    .sample        (in_sample),
    .fraction      (fraction),
    .counter       (counter),
    .track         (accept && state == STATE_TRACKING),
    .epoch         (in_epoch && state == STATE_TRACKING),
    .restart       (align),
    .arm           (arm_accept),
    .clamp_set     (clamp_set),
    .overrun_set   (overrun_set),
    .loop_start    (loop_start),
    .early_sum     (early_sum),
    .prompt_sum    (prompt_sum),
    .late_sum      (late_sum),
    .loop_done     (loop_done),
    .discriminator (discriminator),
    .lowprompt     (lowprompt),
    .rec_req       (rec_req),
    .rec_grant     (rec_grant),
    .rec_drop      (rec_drop),
    .rec_wvalid    (rec_wvalid),
    .rec_word      (rec_word)
`ifdef RNG_TIME_TAG
    ,
    .time_count    (time_count)
`endif
  );

  rng_code_loop u_loop (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (align || arm_accept),
    .epoch         (in_epoch && state == STATE_TRACKING),
    .start         (loop_start),
    .code_sel      (code_sel),
    .k1            (k1),
    .k2            (k2),
    .pthresh       (pthresh),
    .early_sum     (early_sum),
    .prompt_sum    (prompt_sum),
    .late_sum      (late_sum),
    .done          (loop_done),
    .discriminator (discriminator),
    .lowprompt     (lowprompt),
    .lowprompt_set (lowprompt_set),
    .correction    (correction)
  );

endmodule
