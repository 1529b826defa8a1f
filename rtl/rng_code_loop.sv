module rng_code_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        epoch,
  input  logic        start,
  input  logic        code_sel,
  input  logic [15:0] k1,
  input  logic [15:0] k2,
  input  logic [31:0] pthresh,
  input  logic [39:0] early_sum,
  input  logic [39:0] prompt_sum,
  input  logic [39:0] late_sum,
  output logic        done,
  output logic [31:0] discriminator,
  output logic        lowprompt,
  output logic        lowprompt_set,
  output logic [31:0] correction
);

  import rng_pkg::*;

  // schedule, in cycles after start
  localparam logic [6:0] MAGNITUDE = 7'd1;
  localparam logic [6:0] AMPLITUDE = 7'd2;
  localparam logic [6:0] DEVIATION = 7'd3;
  localparam logic [6:0] AVERAGE = 7'd4;
  localparam logic [6:0] GAIN_LAST = 7'd20;
  localparam logic [6:0] THRESHOLD = 7'd21;
  localparam logic [6:0] DIVIDE_SETUP = 7'd22;
  localparam logic [6:0] DIVIDE_LAST = 7'd53;
  localparam logic [6:0] RESULT = 7'd54;
  localparam logic [6:0] K2_LAST = 7'd70;
  localparam logic [6:0] RATE = 7'd71;
  localparam logic [6:0] K1_LAST = 7'd87;
  localparam logic [6:0] CORRECTION = 7'd88;
  // The new correction is released exactly 101 edges after the epoch strobe was
  // captured, so every sample from then on uses it and none before does.
  localparam logic [6:0] RELEASE = 7'd96;

  typedef enum logic [3:0] {
    OP_WAIT,
    OP_MAGNITUDE,
    OP_AMPLITUDE,
    OP_DEVIATION,
    OP_AVERAGE,
    OP_MULTIPLY_GAIN,
    OP_THRESHOLD,
    OP_DIVIDE_SETUP,
    OP_DIVIDE,
    OP_RESULT,
    OP_MULTIPLY_K,
    OP_SUM
  } operation_t;

  logic        running;
  logic        pending;
  logic        discard;
  logic [6:0]  step;
  logic [6:0]  step_next;
  operation_t  operation;
  logic [15:0] multiplier;
  logic [40:0] average;
  logic [31:0] rate;
  logic [41:0] high;
  logic [15:0] low;
  logic [40:0] operand;
  logic        negative;
  logic        saturate;
  logic [15:0] gain;
  logic [41:0] alu_a;
  logic [41:0] alu_b;
  logic        subtract;
  logic [41:0] alu_sum;
  logic        in_range;
  logic [31:0] limited;

  // the step after this one, decoded a cycle ahead so the adder inputs come from a register
  function automatic operation_t decode(input logic [6:0] value);
    if (value == MAGNITUDE)
      return OP_MAGNITUDE;
    if (value == AMPLITUDE)
      return OP_AMPLITUDE;
    if (value == DEVIATION)
      return OP_DEVIATION;
    if (value == AVERAGE)
      return OP_AVERAGE;
    if (value > AVERAGE && value <= GAIN_LAST)
      return OP_MULTIPLY_GAIN;
    if (value == THRESHOLD)
      return OP_THRESHOLD;
    if (value == DIVIDE_SETUP)
      return OP_DIVIDE_SETUP;
    if (value > DIVIDE_SETUP && value <= DIVIDE_LAST)
      return OP_DIVIDE;
    if (value == RESULT)
      return OP_RESULT;
    if ((value > RESULT && value <= K2_LAST) || (value > RATE && value <= K1_LAST))
      return OP_MULTIPLY_K;
    if (value == RATE || value == CORRECTION)
      return OP_SUM;
    return OP_WAIT;
  endfunction

  assign step_next = start ? MAGNITUDE : step + 7'd1;
  assign gain = code_sel ? DISCRIMINATOR_GAIN_T2B : DISCRIMINATOR_GAIN_T4B;

  // one adder serves every step
  always_comb begin
    alu_a = '0;
    alu_b = '0;
    subtract = 1'b0;
    if (start) begin
      alu_a = 42'($signed(early_sum));
      alu_b = 42'($signed(late_sum));
      subtract = 1'b1;
    end else begin
      case (operation)
        OP_MAGNITUDE: begin
          alu_b = 42'($signed(operand));
          subtract = operand[40];
        end
        // half of |E - L| taken with the prompt's sign
        OP_AMPLITUDE: begin
          alu_a = 42'($signed(prompt_sum));
          alu_b = {2'd0, operand[40:1]};
          subtract = prompt_sum[39];
        end
        OP_DEVIATION: begin
          alu_a = high;
          alu_b = 42'($signed(average));
          subtract = 1'b1;
        end
        OP_AVERAGE: begin
          alu_a = 42'($signed(average));
          alu_b = $signed(high) >>> 2;
        end
        OP_MULTIPLY_GAIN: begin
          alu_a = high;
          alu_b = multiplier[0] ? 42'($signed(operand)) : '0;
        end
        OP_MULTIPLY_K: begin
          alu_a = high;
          alu_b = multiplier[0] ? 42'($signed(discriminator)) : '0;
        end
        OP_THRESHOLD: begin
          alu_a = 42'($signed(average));
          alu_b = {2'd0, pthresh, 8'd0};
          subtract = !average[40];
        end
        OP_DIVIDE_SETUP: begin
          alu_a = {9'd0, high[39:7]};
          alu_b = 42'($signed(average));
          subtract = !average[40];
        end
        OP_DIVIDE: begin
          alu_a = {1'b0, operand[39:0], high[30]};
          alu_b = 42'($signed(average));
          subtract = !average[40];
        end
        OP_RESULT: begin
          alu_b = {11'd0, high[30:0]};
          subtract = negative;
        end
        default: begin
          alu_a = 42'($signed(rate));
          alu_b = high;
        end
      endcase
    end
  end

  assign alu_sum = alu_a + (subtract ? ~alu_b : alu_b) + 42'(subtract);
  assign in_range = alu_sum[41:31] == '0 || alu_sum[41:31] == '1;
  assign limited = in_range ? alu_sum[31:0] : {alu_sum[41], {31{!alu_sum[41]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pending <= 1'b0;
      discard <= 1'b0;
      step <= '0;
      operation <= OP_WAIT;
      average <= '0;
      rate <= '0;
      correction <= '0;
      discriminator <= '0;
      lowprompt <= 1'b0;
      lowprompt_set <= 1'b0;
      done <= 1'b0;
    end else begin
      lowprompt_set <= 1'b0;
      done <= 1'b0;
      operation <= running || start ? decode(step_next) : OP_WAIT;
      pending <= (pending || epoch) && !start;

      // A restart drops the correction at once. An epoch already closed still gets its
      // record, so the average and rate are cleared only when that computation ends.
      if (restart) begin
        correction <= '0;
        if (running || pending || epoch || start) begin
          discard <= 1'b1;
        end else begin
          average <= '0;
          rate <= '0;
        end
      end

      if (start) begin
        running <= 1'b1;
        step <= step_next;
      end else if (running) begin
        step <= step_next;
        // an average of zero, as after a restart, takes S as it is
        if (operation == OP_AVERAGE)
          average <= average == '0 ? high[40:0] : alu_sum[40:0];
        // |average| below the threshold, or zero
        if (operation == OP_THRESHOLD)
          lowprompt <= average == '0 || (average[40] ? !alu_sum[41] && alu_sum != '0 : alu_sum[41]);
        if (operation == OP_RESULT) begin
          done <= 1'b1;
          lowprompt_set <= lowprompt;
          if (lowprompt)
            discriminator <= '0;
          else if (saturate)
            discriminator <= {negative, {31{!negative}}};
          else
            discriminator <= alu_sum[31:0];
        end
        if (step == RATE)
          rate <= limited;
        if (step == RELEASE) begin
          running <= 1'b0;
          if (discard || restart) begin
            discard <= 1'b0;
            average <= '0;
            rate <= '0;
          end else begin
            correction <= high[31:0];
          end
        end
      end
    end
  end

  // datapath: products are built low bit first, so high holds the product over 2^16
  always_ff @(posedge clk) begin
    if (operation == OP_AVERAGE)
      multiplier <= gain;
    else if (operation == OP_RESULT)
      multiplier <= k2;
    else if (operation == OP_SUM)
      multiplier <= k1;
    else
      multiplier <= {1'b0, multiplier[15:1]};
    if (start)
      operand <= alu_sum[40:0];
    else begin
      case (operation)
        OP_MAGNITUDE: begin
          operand <= alu_sum[40:0];
          negative <= operand[40];
        end
        OP_AMPLITUDE, OP_DEVIATION:
          high <= alu_sum;
        OP_AVERAGE:
          high <= '0;
        OP_MULTIPLY_GAIN, OP_MULTIPLY_K: begin
          high <= {alu_sum[41], alu_sum[41:1]};
          low <= {alu_sum[0], low[15:1]};
        end
        OP_THRESHOLD:
          negative <= negative ^ average[40];
        OP_DIVIDE_SETUP: begin
          saturate <= !alu_sum[41];
          operand <= {8'd0, high[39:7]};
          high <= {11'd0, high[6:0], low, 8'd0};
        end
        OP_DIVIDE: begin
          high <= {high[40:0], !alu_sum[41]};
          operand <= alu_sum[41] ? {operand[39:0], high[30]} : alu_sum[40:0];
        end
        OP_RESULT:
          high <= '0;
        OP_SUM:
          high <= step == RATE ? '0 : 42'($signed(limited));
        default: ;
      endcase
    end
  end

endmodule
