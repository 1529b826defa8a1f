module rng_search #(
  parameter int FFT_WIDTH = 18
) (
  input  logic        clk,            // gated search clock
  input  logic        rst_n,
  input  logic [1:0]  queued,         // channel c's search_queued
  output logic [1:0]  take,           // one-cycle pulse to channel c
  output logic        fold_re,        // fold read port, shared by both channels
  output logic        fold_bank,
  output logic [8:0]  fold_addr,
  input  logic [31:0] fold_rdata0_ch0,
  input  logic [31:0] fold_rdata1_ch0,
  input  logic [31:0] fold_rdata0_ch1,
  input  logic [31:0] fold_rdata1_ch1,
  output logic [1:0]  lag_valid,      // one-cycle pulse to channel c
  output logic [2:0]  lag_comp,
  output logic [7:0]  lag_value,
  output logic [1:0]  done,           // one-cycle pulse to channel c
  input  logic        tw_we,          // twiddle write, only while busy is low
  input  logic [7:0]  tw_addr,
  input  logic [31:0] tw_data,
  output logic        busy,           // a channel is queued or under search
  output logic        srch_valid,     // search result word to rng_results
  output logic [63:0] srch_word,
  input  logic        srch_ready
);

  import rng_pkg::*;

  localparam int W = FFT_WIDTH;
  localparam logic [W-1:0] AMPLITUDE = W'((1 << (W - 2)) - 1);

  typedef enum logic [3:0] {
    IDLE,
    START,
    SCAN,
    SCALE,
    LOAD,
    FORWARD,
    MULTIPLY,
    INVERSE,
    PEAK,
    RESULT
  } state_t;

  localparam logic [1:0] MODE_FORWARD = 2'd0;
  localparam logic [1:0] MODE_INVERSE = 2'd1;
  localparam logic [1:0] MODE_MULTIPLY = 2'd2;

  function automatic logic [9:0] bitrev(input logic [9:0] value);
    logic [9:0] reversed;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      reversed[bit_index] = value[9-bit_index];
    end
    return reversed;
  endfunction

  state_t      state;
  logic        channel;
  logic [2:0]  component;
  logic [2:0]  pass_number;
  logic [3:0]  stage;
  logic [10:0] count;
  logic        draining;
  logic        pipe_busy;

  // component table
  logic [7:0]  bin_count;
  logic        fold_side;
  logic [8:0]  fold_base;
  logic [31:0] code;

  always_comb begin
    bin_count = 8'd0;
    fold_side = 1'b0;
    fold_base = 9'd0;
    code = 32'd0;
    for (int index = 0; index < NUM_COMPONENTS; index++) begin
      if (component == 3'(index)) begin
        bin_count = 8'(COMPONENT_LENGTH[index] * 8);
        fold_side = COMPONENT_BANK[index] != 0;
        fold_base = 9'(COMPONENT_BASE[index]);
        code = 32'(COMPONENT_CODE[index]);
      end
    end
  end

  // pass sequencing
  logic       issue;
  logic       last;
  logic       load_single;
  logic [7:0] load_bin;
  logic [7:0] load_next;
  logic [9:0] read_top;
  logic [9:0] write_top;
  logic       source_b;

  assign issue = !draining && (state == SCAN || state == LOAD || state == FORWARD
                               || state == MULTIPLY || state == INVERSE || state == PEAK);
  assign load_single = count < 11'(bin_count);
  assign load_next = load_bin + (load_single ? 8'd1 : 8'd2);
  assign stage = {pass_number, 1'b0};

  // the datapath reads these flags a cycle behind the state, which is safe because every pass
  // starts and ends with an empty pipeline
  logic pass_scan;
  logic pass_load;
  logic pass_transform;
  logic pass_inverse;
  logic pass_multiply;
  logic pass_peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_scan <= 1'b0;
      pass_load <= 1'b0;
      pass_transform <= 1'b0;
      pass_inverse <= 1'b0;
      pass_multiply <= 1'b0;
      pass_peak <= 1'b0;
      source_b <= 1'b0;
      read_top <= 10'd0;
      write_top <= 10'd0;
    end else begin
      pass_scan <= state == SCAN;
      pass_load <= state == LOAD;
      pass_transform <= state == FORWARD || state == INVERSE;
      pass_inverse <= state == INVERSE;
      pass_multiply <= state == MULTIPLY;
      pass_peak <= state == PEAK;
      source_b <= ((state == FORWARD || state == INVERSE) && pass_number[0]) || state == MULTIPLY || state == PEAK;
      read_top <= 10'd1 << stage;
      write_top <= 10'd2 << stage;
    end
  end

  always_comb begin
    case (state)
      SCAN, PEAK: last = count == 11'(bin_count) - 11'd1;
      LOAD: last = count == 11'd1022;
      MULTIPLY: last = count == 11'd1025;
      default: last = count == 11'd1027;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      channel <= 1'b0;
      component <= 3'd5;
      pass_number <= 3'd0;
      count <= 11'd0;
      draining <= 1'b0;
      load_bin <= 8'd0;
      take <= 2'b00;
    end else begin
      take <= 2'b00;
      if (issue) begin
        count <= count + ((state == LOAD && !load_single) ? 11'd2 : 11'd1);
        draining <= last;
        if (state == LOAD) begin
          load_bin <= (load_next >= bin_count) ? load_next - bin_count : load_next;
        end
      end
      case (state)
        IDLE: begin
          if (queued != 2'b00) begin
            channel <= !queued[0];
            take <= queued[0] ? 2'b01 : 2'b10;
            component <= 3'd5;
            state <= START;
          end
        end
        START: begin
          state <= SCAN;
        end
        SCAN: begin
          if (draining && !pipe_busy) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          count <= 11'd0;
          draining <= 1'b0;
          load_bin <= 8'd0;
          state <= LOAD;
        end
        LOAD, FORWARD, MULTIPLY, INVERSE, PEAK: begin
          if (draining && !pipe_busy) begin
            count <= 11'd0;
            draining <= 1'b0;
            if ((state == FORWARD || state == INVERSE) && pass_number != 3'd4) begin
              pass_number <= pass_number + 3'd1;
            end else begin
              pass_number <= 3'd0;
              case (state)
                LOAD: state <= FORWARD;
                FORWARD: state <= MULTIPLY;
                MULTIPLY: state <= INVERSE;
                INVERSE: state <= PEAK;
                default: state <= RESULT;
              endcase
            end
          end
        end
        RESULT: begin
          if (srch_ready) begin
            if (component == 3'd0) begin
              state <= IDLE;
            end else begin
              component <= component - 3'd1;
              state <= SCAN;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (queued != 2'b00) || (state != IDLE);
    end
  end

  // fold read port and its return pipeline
  logic [2:0]  fold_pending;
  logic [31:0] fold_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_re <= 1'b0;
      fold_bank <= 1'b0;
      fold_addr <= 9'd0;
      fold_pending <= 3'b000;
    end else begin
      fold_re <= issue && (state == SCAN || (state == LOAD && load_single));
      fold_bank <= fold_side;
      fold_addr <= fold_base + count[8:0];
      fold_pending <= {fold_pending[1:0], fold_re};
    end
  end

  always_ff @(posedge clk) begin
    case ({channel, fold_side})
      2'b00: fold_data <= fold_rdata0_ch0;
      2'b01: fold_data <= fold_rdata1_ch0;
      2'b10: fold_data <= fold_rdata0_ch1;
      default: fold_data <= fold_rdata1_ch1;
    endcase
  end

  // scan and scale
  logic [31:0]       magnitude;
  logic [4:0]        bit_length;
  logic signed [5:0] shift;

  always_ff @(posedge clk) begin
    if (state == START || state == RESULT) begin
      magnitude <= 32'd0;
    end else if (pass_scan && fold_pending[2]) begin
      magnitude <= magnitude | (fold_data ^ {32{fold_data[31]}});
    end
  end

  always_comb begin
    bit_length = 5'd0;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (magnitude[bit_index]) begin
        bit_length = 5'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCALE) begin
      shift <= $signed({1'b0, bit_length}) - 6'(W - 2);
    end
  end

  // load pipeline
  logic [4:0]       load_valid;
  logic [4:0]       load_pair;
  logic [4:0]       load_code;
  logic [9:0]       load_index [5];
  logic [W-1:0]     load_fold;
  logic [31:0]      shifted;
  logic [W-1:0]     load_chip;
  logic [9:0]       load_position;
  logic [9:0]       load_pair_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 5'd0;
    end else begin
      load_valid <= {load_valid[3:0], issue && state == LOAD};
    end
  end

  always_ff @(posedge clk) begin
    load_pair <= {load_pair[3:0], !load_single};
    load_code <= {load_code[3:0], code[load_bin[7:3]]};
    load_index[0] <= count[9:0];
    for (int delay = 1; delay < 5; delay++) begin
      load_index[delay] <= load_index[delay-1];
    end
  end

  assign shifted = shift[5] ? (fold_data << (-shift)) : 32'($signed(fold_data) >>> shift);

  always_ff @(posedge clk) begin
    load_fold <= load_pair[3] ? '0 : shifted[W-1:0];
  end

  assign load_chip = load_code[4] ? AMPLITUDE : -AMPLITUDE;
  assign load_position = bitrev(load_index[4]);
  assign load_pair_position = bitrev(load_index[4] | 10'd1);

  // groups of four points
  // A transform pass takes stages s and s + 1 on the points i, i + 2^s, i + 2^(s+1) and
  // i + 2^s + 2^(s+1). Slots 0 and 1 of a group's four cycles read two pairs and run stage s,
  // slots 2 and 3 run stage s + 1 of the previous group from the held results. The group number's
  // high bits give i mod 2^s, so consecutive groups share their twiddle factors.
  logic       transform;
  logic [1:0] slot;
  logic [7:0] group;
  logic [7:0] group_fast;
  logic [7:0] group_slow;
  logic       group_valid;
  logic       second_valid;
  logic       factor_new;
  logic [9:0] group_first;
  logic [9:0] previous_first;

  assign transform = state == FORWARD || state == INVERSE;
  assign slot = count[1:0];
  assign group = count[9:2];
  assign group_fast = group & (8'hFF >> stage);
  assign group_slow = group >> (4'd8 - stage);
  assign group_valid = !count[10];
  assign second_valid = count[10:2] != 9'd0;
  assign factor_new = group_fast == 8'd0;
  assign group_first = (10'(group_fast) << (stage + 4'd2)) | 10'(group_slow);

  always_ff @(posedge clk) begin
    if (transform && slot == 2'd3) begin
      previous_first <= group_first;
    end
  end

  // spectrum read side
  logic       issue_valid;
  logic       issue_read;
  logic       issue_second;
  logic [9:0] issue_index;
  logic       issue_phase;
  logic [9:0] negated_index;
  logic [9:0] read_first;
  logic [9:0] read_second;
  logic       read_both;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_read <= 1'b0;
    end else begin
      issue_valid <= issue && (state == MULTIPLY || state == PEAK
                               || (transform && (slot[1] ? second_valid : group_valid)));
      issue_read <= issue && (state == MULTIPLY || state == PEAK || (transform && !slot[1] && group_valid));
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      MULTIPLY: issue_index <= count[10:1];
      FORWARD, INVERSE: begin
        case (slot)
          2'd0: issue_index <= group_first;
          2'd1: issue_index <= group_first | (10'd2 << stage);
          2'd2: issue_index <= previous_first;
          default: issue_index <= previous_first | (10'd1 << stage);
        endcase
      end
      default: issue_index <= count[9:0];
    endcase
    issue_phase <= count[0];
    issue_second <= slot[1];
  end

  assign negated_index = -issue_index;

  always_comb begin
    read_both = 1'b0;
    read_second = 10'd0;
    if (pass_transform) begin
      read_first = issue_index;
      read_second = issue_index | read_top;
      read_both = 1'b1;
    end else if (pass_multiply && issue_phase) begin
      read_first = negated_index;
    end else begin
      read_first = issue_index;
    end
  end

  logic [3:0] read_enable;
  logic [8:0] read_word0;
  logic [8:0] read_word1;
  logic       read_swap;
  logic [1:0] read_banks;

  assign read_banks = read_both ? 2'b11 : (^read_first ? 2'b10 : 2'b01);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 4'd0;
      read_done <= 4'd0;
    end else begin
      read_done <= read_enable;
      read_enable <= !issue_read ? 4'd0 : (source_b ? {read_banks, 2'b00} : {2'b00, read_banks});
    end
  end

  always_ff @(posedge clk) begin
    read_word0 <= read_first[9:1];
    read_word1 <= read_second[9:1];
    read_swap <= ^read_first;
  end

  // metadata beside the butterfly pipeline
  logic [6:0] meta_valid;
  logic [9:0] meta_index [7];
  logic [6:0] meta_phase;
  logic [6:0] meta_second;
  logic [2:0] meta_swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_valid <= 7'd0;
    end else begin
      meta_valid <= {meta_valid[5:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    meta_index[0] <= issue_index;
    meta_phase <= {meta_phase[5:0], issue_phase};
    meta_second <= {meta_second[5:0], issue_second};
    meta_swap <= {meta_swap[1:0], ^read_first};
    for (int delay = 1; delay < 7; delay++) begin
      meta_index[delay] <= meta_index[delay-1];
    end
  end

  // spectrum buffers, order a0, a1, b0, b1
  logic [3:0]     write_enable;
  logic [8:0]     write_word0;
  logic [8:0]     write_word1;
  logic           write_swap;
  logic [2*W-1:0] write_x0;
  logic [2*W-1:0] write_x1;
  logic           spectrum_men [4];
  logic           spectrum_wen [4];
  logic           spectrum_ren [4];
  logic [8:0]     spectrum_addr [4];
  logic [63:0]    spectrum_din [4];
  logic [63:0]    spectrum_dout [4];
  logic [2*W-1:0] capture [4];
  logic [3:0]     read_done;

  // wen and ren pass a gate with the other direction's register, so that every macro input sits
  // behind a gate or mux because the pins need long hold, and both stay low in an idle cycle,
  // which the macro otherwise charges as an access attempt
  for (genvar macro = 0; macro < 4; macro++) begin : g_spectrum
    localparam bit BANK = 1'(macro % 2);
    logic [8:0] read_address;
    logic [8:0] write_address;

    assign read_address = (read_swap ^ BANK) ? read_word1 : read_word0;
    assign write_address = (write_swap ^ BANK) ? write_word1 : write_word0;
    assign spectrum_men[macro] = read_enable[macro] | write_enable[macro];
    assign spectrum_wen[macro] = write_enable[macro] && !read_enable[macro];
    assign spectrum_ren[macro] = read_enable[macro] && !write_enable[macro];
    assign spectrum_addr[macro] = read_enable[macro] ? read_address : write_address;
    assign spectrum_din[macro] = 64'((write_swap ^ BANK) ? write_x1 : write_x0);

    always_ff @(posedge clk) begin
      if (read_done[macro]) begin
        capture[macro] <= spectrum_dout[macro][2*W-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(read_enable[macro] && write_enable[macro]))
          else $error("spectrum macro %0d read and written in one cycle", macro);
      end
    end
  end

  rng_sram_spectrum u_spec_a0 (
    .clk(clk),
    .men(spectrum_men[0]),
    .wen(spectrum_wen[0]),
    .ren(spectrum_ren[0]),
    .addr(spectrum_addr[0]),
    .din(spectrum_din[0]),
    .dout(spectrum_dout[0])
  );

  rng_sram_spectrum u_spec_a1 (
    .clk(clk),
    .men(spectrum_men[1]),
    .wen(spectrum_wen[1]),
    .ren(spectrum_ren[1]),
    .addr(spectrum_addr[1]),
    .din(spectrum_din[1]),
    .dout(spectrum_dout[1])
  );

  rng_sram_spectrum u_spec_b0 (
    .clk(clk),
    .men(spectrum_men[2]),
    .wen(spectrum_wen[2]),
    .ren(spectrum_ren[2]),
    .addr(spectrum_addr[2]),
    .din(spectrum_din[2]),
    .dout(spectrum_dout[2])
  );

  rng_sram_spectrum u_spec_b1 (
    .clk(clk),
    .men(spectrum_men[3]),
    .wen(spectrum_wen[3]),
    .ren(spectrum_ren[3]),
    .addr(spectrum_addr[3]),
    .din(spectrum_din[3]),
    .dout(spectrum_dout[3])
  );

  // bank selection after the capture registers
  logic [2*W-1:0] bank0;
  logic [2*W-1:0] bank1;
  logic [2*W-1:0] point0;
  logic [2*W-1:0] point1;
  logic [W-1:0]   point_re;

  assign bank0 = source_b ? capture[2] : capture[0];
  assign bank1 = source_b ? capture[3] : capture[1];
  assign point0 = meta_swap[2] ? bank1 : bank0;
  assign point1 = meta_swap[2] ? bank0 : bank1;
  assign point_re = point0[W-1:0];

  // split of the two spectra, from registers so that the adds follow no bank mux
  logic           split_valid;
  logic [2*W-1:0] held;
  logic [2*W-1:0] mirror;
  logic [W-1:0]   held_re;
  logic [W-1:0]   held_im;
  logic [W-1:0]   mirror_re;
  logic [W-1:0]   mirror_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= pass_multiply && meta_valid[2] && meta_phase[2];
    end
  end

  always_ff @(posedge clk) begin
    if (pass_multiply && meta_valid[2] && !meta_phase[2]) begin
      held <= point0;
    end
    if (pass_multiply && meta_valid[2] && meta_phase[2]) begin
      mirror <= point0;
    end
  end

  assign held_re = held[W-1:0];
  assign held_im = held[2*W-1:W];
  assign mirror_re = mirror[W-1:0];
  assign mirror_im = mirror[2*W-1:W];

  logic [W:0] f_re_sum;
  logic [W:0] f_im_sum;
  logic [W:0] c_re_sum;
  logic [W:0] c_im_sum;

  assign f_re_sum = {held_re[W-1], held_re} + {mirror_re[W-1], mirror_re} + (W+1)'(1);
  assign f_im_sum = {held_im[W-1], held_im} - {mirror_im[W-1], mirror_im} + (W+1)'(1);
  assign c_re_sum = {held_im[W-1], held_im} + {mirror_im[W-1], mirror_im} + (W+1)'(1);
  assign c_im_sum = {mirror_re[W-1], mirror_re} - {held_re[W-1], held_re} + (W+1)'(1);

  // butterfly and twiddles
  logic [15:0]  twiddle_re;
  logic [15:0]  twiddle_im;
  logic         butterfly_valid;
  logic [1:0]   butterfly_mode;
  logic [W-1:0] a_re;
  logic [W-1:0] a_im;
  logic [W-1:0] b_re;
  logic [W-1:0] b_im;
  logic [W-1:0] w_re;
  logic [W-1:0] w_im;
  logic [W-1:0] x0_re;
  logic [W-1:0] x0_im;
  logic [W-1:0] x1_re;
  logic [W-1:0] x1_im;

  // Each factor is read once for a run of groups and held by its role: stage s at slot 0, and
  // the two factors of stage s + 1 at slots 2 and 3, four cycles ahead of their butterflies.
  logic       twiddle_read;
  logic [1:0] twiddle_role;
  logic [8:0] twiddle_index;
  logic [3:0] twiddle_pending;
  logic [1:0] twiddle_pending_role [4];
  logic       twiddle_fresh;
  logic [31:0] w_first;
  logic [31:0] w_second0;
  logic [31:0] w_second1;
  logic [15:0] w_select_re;
  logic [15:0] w_select_im;

  assign twiddle_read = issue && transform && group_valid && slot != 2'd1 && factor_new;
  assign twiddle_role = slot;

  always_comb begin
    case (slot)
      2'd0: twiddle_index = 9'(group_slow) << (4'd9 - stage);
      2'd2: twiddle_index = 9'(group_slow) << (4'd8 - stage);
      default: twiddle_index = (9'(group_slow) << (4'd8 - stage)) | 9'h100;
    endcase
  end

  rng_twiddle u_twiddle (
    .clk(clk),
    .rst_n(rst_n),
    .tw_we(tw_we),
    .tw_addr(tw_addr),
    .tw_data(tw_data),
    .read_en(twiddle_read),
    .index(twiddle_index),
    .conj(state == INVERSE),
    .w_re(twiddle_re),
    .w_im(twiddle_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_pending <= 4'd0;
    end else begin
      twiddle_pending <= {twiddle_pending[2:0], twiddle_read};
    end
  end

  always_ff @(posedge clk) begin
    twiddle_pending_role[0] <= twiddle_role;
    for (int delay = 1; delay < 4; delay++) begin
      twiddle_pending_role[delay] <= twiddle_pending_role[delay-1];
    end
  end

  assign twiddle_fresh = twiddle_pending[3] && twiddle_pending_role[3] == 2'd0;

  always_ff @(posedge clk) begin
    if (twiddle_pending[3]) begin
      case (twiddle_pending_role[3])
        2'd0: w_first <= {twiddle_im, twiddle_re};
        2'd2: w_second0 <= {twiddle_im, twiddle_re};
        default: w_second1 <= {twiddle_im, twiddle_re};
      endcase
    end
  end

  // results of stage s, held for stage s + 1
  logic [2*W-1:0] held_a0;
  logic [2*W-1:0] held_a1;
  logic [2*W-1:0] held_b0;
  logic [2*W-1:0] held_b1;
  logic           second_stage;

  assign second_stage = pass_transform && meta_second[2];

  always_ff @(posedge clk) begin
    if (pass_transform && meta_valid[6] && !meta_second[6]) begin
      if (!meta_phase[6]) begin
        held_a0 <= {x0_im, x0_re};
        held_a1 <= {x1_im, x1_re};
      end else begin
        held_b0 <= {x0_im, x0_re};
        held_b1 <= {x1_im, x1_re};
      end
    end
  end

  always_comb begin
    if (second_stage) begin
      {w_select_im, w_select_re} = meta_phase[2] ? w_second1 : w_second0;
    end else if (twiddle_fresh) begin
      {w_select_im, w_select_re} = {twiddle_im, twiddle_re};
    end else begin
      {w_select_im, w_select_re} = w_first;
    end
  end

  always_comb begin
    if (second_stage) begin
      {a_im, a_re} = meta_phase[2] ? held_a1 : held_a0;
    end else begin
      {a_im, a_re} = point0;
    end
  end

  always_comb begin
    if (pass_multiply) begin
      butterfly_valid = split_valid;
      butterfly_mode = MODE_MULTIPLY;
      b_re = c_re_sum[W:1];
      b_im = c_im_sum[W:1];
      w_re = f_re_sum[W:1];
      w_im = f_im_sum[W:1];
    end else begin
      butterfly_valid = meta_valid[2] && pass_transform;
      butterfly_mode = pass_inverse ? MODE_INVERSE : MODE_FORWARD;
      if (second_stage) begin
        {b_im, b_re} = meta_phase[2] ? held_b1 : held_b0;
      end else begin
        {b_im, b_re} = point1;
      end
      w_re = W'(w_select_re) << (W - 16);
      w_im = W'(w_select_im) << (W - 16);
    end
  end

  rng_butterfly #(
    .W(W)
  ) u_butterfly (
    .clk(clk),
    .rst_n(rst_n),
    .valid(butterfly_valid),
    .mode(butterfly_mode),
    .a_re(a_re),
    .a_im(a_im),
    .b_re(b_re),
    .b_im(b_im),
    .w_re(w_re),
    .w_im(w_im),
    .x0_re(x0_re),
    .x0_im(x0_im),
    .x1_re(x1_re),
    .x1_im(x1_im)
  );

  // write registers beside the din pins
  logic       write_pending;
  logic [9:0] spectrum_index;
  logic [9:0] spectrum_pair;
  logic       product_valid;
  logic [9:0] product_index;
  logic [9:0] product_first;
  logic [9:0] product_second;
  logic [9:0] product_second_held;
  logic       product_self;
  logic       product_split;
  logic [1:0] product_banks;

  assign spectrum_index = meta_index[6];
  assign spectrum_pair = spectrum_index | write_top;
  assign product_first = bitrev(product_index);
  assign product_second = bitrev(-product_index);
  assign product_self = product_index[8:0] == 9'd0;

  // products leave the butterfly one cycle behind their metadata
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= pass_multiply && meta_valid[6] && meta_phase[6];
    end
  end

  always_ff @(posedge clk) begin
    product_index <= spectrum_index;
  end
  assign product_split = !product_self && (^product_first != ^product_second);
  assign product_banks = product_split ? 2'b11 : (^product_first ? 2'b10 : 2'b01);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 4'd0;
      write_pending <= 1'b0;
    end else begin
      write_enable <= 4'd0;
      write_pending <= 1'b0;
      if (pass_load && load_valid[4]) begin
        write_enable <= {2'b00, load_pair[4] ? 2'b11 : (^load_position ? 2'b10 : 2'b01)};
      end else if (pass_transform && meta_valid[6] && meta_second[6]) begin
        write_enable <= source_b ? 4'b0011 : 4'b1100;
      end else if (product_valid) begin
        write_enable <= {2'b00, product_banks};
        write_pending <= !product_self && (^product_first == ^product_second);
      end else if (write_pending) begin
        write_enable <= {2'b00, ^product_second_held ? 2'b10 : 2'b01};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_load) begin
      write_word0 <= load_position[9:1];
      write_word1 <= load_pair_position[9:1];
      write_swap <= ^load_position;
      write_x0 <= {load_chip, load_fold};
      write_x1 <= {load_chip, W'(0)};
    end else if (pass_multiply) begin
      if (!write_pending) begin
        write_word0 <= product_first[9:1];
        write_word1 <= product_second[9:1];
        write_swap <= ^product_first;
        write_x0 <= {x0_im, x0_re};
        write_x1 <= {x1_im, x1_re};
        product_second_held <= product_second;
      end else begin
        write_swap <= !(^product_second_held);
      end
    end else if (meta_valid[6] && meta_second[6]) begin
      write_word0 <= spectrum_index[9:1];
      write_word1 <= spectrum_pair[9:1];
      write_swap <= ^spectrum_index;
      write_x0 <= {x0_im, x0_re};
      write_x1 <= {x1_im, x1_re};
    end
  end

  // peak over the lags of the component
  logic [W-1:0] peak;
  logic [7:0]   lag;

  always_ff @(posedge clk) begin
    if (pass_peak && meta_valid[2]) begin
      if (meta_index[2] == 10'd0 || $signed(point_re) > $signed(peak)) begin
        peak <= point_re;
        lag <= meta_index[2][7:0];
      end
    end
  end

  assign pipe_busy = issue_valid || (meta_valid != 7'd0) || (read_enable != 4'd0) || (write_enable != 4'd0)
                     || write_pending || split_valid || product_valid || fold_re || (fold_pending != 3'd0)
                     || (load_valid != 5'd0);

  // result word and lag hand-over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      srch_valid <= 1'b0;
      lag_valid <= 2'b00;
      lag_comp <= 3'd0;
      lag_value <= 8'd0;
      done <= 2'b00;
    end else begin
      srch_valid <= (state == PEAK && draining && !pipe_busy) || (srch_valid && !srch_ready);
      lag_valid <= 2'b00;
      if (srch_valid && srch_ready) begin
        lag_valid <= channel ? 2'b10 : 2'b01;
        lag_comp <= component;
        lag_value <= lag;
      end
      done <= (lag_comp == 3'd0) ? lag_valid : 2'b00;
    end
  end

  assign srch_word = {WORD_SEARCH, channel, component, shift, 2'b00, lag, 8'h00, 32'(signed'(peak))};

  always_ff @(posedge clk) begin
    if (rst_n && pass_load && load_valid[4] && !load_pair[4]) begin
      assert ((load_fold[W-1:W-2] == 2'b00) || (load_fold[W-1:W-2] == 2'b11))
        else $error("scaled fold value %0d exceeds %0d bits", $signed(load_fold), W - 1);
    end
    if (rst_n && srch_valid && !srch_ready) begin
      assert (state == RESULT)
        else $error("result word withdrawn before srch_ready");
    end
  end

endmodule
