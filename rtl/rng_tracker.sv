module rng_tracker #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        code_sel,
  input  logic [9:0]  sample,
  input  logic [31:0] fraction,
  input  logic [4:0]  counter [rng_pkg::NUM_COMPONENTS],
  input  logic        track,
  input  logic        epoch,
  input  logic        restart,
  input  logic        arm,
  input  logic        clamp_set,
  input  logic        overrun_set,
  output logic        loop_start,
  output logic [39:0] early_sum,
  output logic [39:0] prompt_sum,
  output logic [39:0] late_sum,
  input  logic        loop_done,
  input  logic [31:0] discriminator,
  input  logic        lowprompt,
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

  typedef logic [4:0] counter_set_t [NUM_COMPONENTS];

  logic [2:0]   code_held;
  logic [9:0]   sample_held;
  logic [2:0]   turn;
  logic [2:0]   close;
  logic         restart_mark;
  logic [1:0]   selected;
  logic [39:0]  addend;
  logic [39:0]  correlated;
  logic [39:0]  correlation [3];
  logic [39:0]  closed [3];
  logic         record_clamp;
  logic         record_overrun;
  logic [7:0]   record_sequence;
  logic [39:0]  signed_sample;
  logic [21:0]  record_counter;
  logic [31:0]  record_fraction;
  logic         clamp_sticky;
  logic         overrun_sticky;
  logic [7:0]   sequence_number;
  logic         sending;
  logic [2:0]   word_index;
  counter_set_t counter_ahead;
  counter_set_t counter_behind;
`ifdef RNG_TIME_TAG
  logic [47:0]  record_time;
`endif

  // chip of one component, padded to 32 chips so no counter value reads past the table
  function automatic logic code_chip(input int component, input logic [4:0] position);
    logic [31:0] code;
    code = 32'(COMPONENT_CODE[component]);
    return code[position];
  endfunction

  // composite chip of a set of counters
  function automatic logic composite(input counter_set_t position, input logic two_bit);
    logic       clock_chip;
    logic [2:0] ones;
    clock_chip = code_chip(0, position[0]);
    ones = '0;
    for (int k = 1; k < NUM_COMPONENTS; k++)
      ones = ones + 3'(code_chip(k, position[k]));
    if (two_bit)
      return clock_chip ? ones >= 3'd2 : ones >= 3'd4;
    return clock_chip ? ones != 3'd0 : ones == 3'd5;
  endfunction

  always_comb begin
    for (int k = 0; k < NUM_COMPONENTS; k++) begin
      counter_ahead[k] = counter[k] == 5'(COMPONENT_LENGTH[k] - 1) ? 5'd0 : counter[k] + 5'd1;
      counter_behind[k] = counter[k] == 5'd0 ? 5'(COMPONENT_LENGTH[k] - 1) : counter[k] - 5'd1;
    end
  end

  // edge 1: codes half a chip either side of the phase
  always_ff @(posedge clk) begin
    if (track) begin
      code_held[0] <= fraction[31] ? composite(counter_ahead, code_sel) : composite(counter, code_sel);
      code_held[1] <= composite(counter, code_sel);
      code_held[2] <= fraction[31] ? composite(counter, code_sel) : composite(counter_behind, code_sel);
      sample_held <= sample;
    end
    if (epoch) begin
      record_counter <= {counter[5], counter[4], counter[3][3:0], counter[2][3:0], counter[1][2:0], counter[0][0]};
      record_fraction <= fraction;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
      close <= '0;
      restart_mark <= 1'b0;
      loop_start <= 1'b0;
    end else begin
      turn <= {turn[1:0], track};
      close <= {close[1:0], epoch};
      restart_mark <= restart;
      loop_start <= close[2];
    end
  end

  // edges 2, 3, 4: early, prompt and late take turns on one adder
  always_comb begin
    selected = turn[0] ? 2'd0 : turn[1] ? 2'd1 : 2'd2;
    addend = close[selected] ? '0 : correlation[selected];
    signed_sample = {{30{sample_held[9]}}, sample_held};
    correlated = code_held[selected] ? addend + signed_sample : addend - signed_sample;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (close[i])
        closed[i] <= correlation[i];
      if (restart_mark)
        correlation[i] <= '0;
      else if (turn[i])
        correlation[i] <= correlated;
      else if (close[i])
        correlation[i] <= '0;
    end
  end

  assign early_sum = closed[0];
  assign prompt_sum = closed[1];
  assign late_sum = closed[2];

  // record flags and handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_sticky <= 1'b0;
      overrun_sticky <= 1'b0;
      record_clamp <= 1'b0;
      record_overrun <= 1'b0;
      record_sequence <= '0;
      sequence_number <= '0;
      rec_req <= 1'b0;
      sending <= 1'b0;
      word_index <= '0;
    end else begin
      clamp_sticky <= !arm && (clamp_sticky || clamp_set);
      overrun_sticky <= !arm && (overrun_sticky || overrun_set);
      // flags of the samples before the strobe, and the number of the record
      // A strobe in the cycle after the epoch sample, where restart_mark clears the count, ends
      // the first epoch: it is numbered 0 and the count goes on from 1.
      if (epoch) begin
        record_clamp <= clamp_sticky || clamp_set;
        record_overrun <= overrun_sticky || overrun_set;
        record_sequence <= restart_mark ? 8'd0 : sequence_number;
      end
      if (arm)
        sequence_number <= '0;
      else if (epoch)
        sequence_number <= (restart_mark ? 8'd0 : sequence_number) + 8'd1;
      else if (restart_mark)
        sequence_number <= '0;
      if (loop_done)
        rec_req <= 1'b1;
      else if (rec_grant || rec_drop)
        rec_req <= 1'b0;
      if (rec_grant) begin
        sending <= 1'b1;
        word_index <= '0;
      end else if (sending) begin
        word_index <= word_index + 3'd1;
        if (word_index == 3'd4)
          sending <= 1'b0;
      end
    end
  end

`ifdef RNG_TIME_TAG
  // time tag: T of the strobe's cycle, latched with the chip counters and the fraction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_time <= '0;
    end else if (epoch) begin
      record_time <= time_count;
    end
  end
`endif

  assign rec_wvalid = sending;

  always_comb begin
    rec_word = '0;
    rec_word[63:60] = WORD_EPOCH;
    rec_word[59] = 1'(CHANNEL);
    rec_word[58:56] = word_index;
    case (word_index)
`ifdef RNG_TIME_TAG
      3'd0: begin
        rec_word[55:40] = record_time[15:0];
        rec_word[39:0] = early_sum;
      end
      3'd1: begin
        rec_word[55:40] = record_time[31:16];
        rec_word[39:0] = prompt_sum;
      end
      3'd2: begin
        rec_word[55:40] = record_time[47:32];
        rec_word[39:0] = late_sum;
      end
`else
      3'd0: rec_word[39:0] = early_sum;
      3'd1: rec_word[39:0] = prompt_sum;
      3'd2: rec_word[39:0] = late_sum;
`endif
      3'd3: begin
        rec_word[53:32] = record_counter;
        rec_word[31:0] = discriminator;
      end
      default: begin
        rec_word[55:48] = record_sequence;
        rec_word[42:40] = {lowprompt, record_clamp, record_overrun};
        rec_word[31:0] = record_fraction;
      end
    endcase
  end

endmodule
