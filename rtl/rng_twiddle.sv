module rng_twiddle (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tw_we,
  input  logic [7:0]  tw_addr,
  input  logic [31:0] tw_data,
  input  logic        read_en,
  input  logic [8:0]  index,
  input  logic        conj,
  output logic [15:0] w_re,
  output logic [15:0] w_im
);

  logic        read_q;
  logic [7:0]  read_addr_q;
  logic [2:0]  upper_q;
  logic [2:0]  conj_q;
  logic [31:0] dout;
  logic [31:0] table_q;
  logic [15:0] table_cos;
  logic [15:0] table_sin;
  logic [15:0] sin_or_cos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_en;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q <= index[7:0];
    upper_q <= {upper_q[1:0], index[8]};
    conj_q <= {conj_q[1:0], conj};
  end

  // writes go straight from the register file's registers to the pins, in the cycle of tw_we,
  // so the clock gate needs no cycle after a write; wen and ren stay low in an idle cycle, which
  // the macro otherwise charges as an access attempt
  rng_sram_twiddle u_table (
    .clk(clk),
    .men(read_q | tw_we),
    .wen(tw_we && !read_q),
    .ren(read_q && !tw_we),
    .addr(read_q ? read_addr_q : tw_addr),
    .din(tw_data),
    .dout(dout)
  );

  always_ff @(posedge clk) begin
    table_q <= dout;
  end

  // quarter-wave symmetry
  assign table_cos = table_q[15:0];
  assign table_sin = table_q[31:16];
  assign sin_or_cos = upper_q[2] ? table_cos : table_sin;

  always_ff @(posedge clk) begin
    w_re <= upper_q[2] ? -table_sin : table_cos;
    w_im <= conj_q[2] ? sin_or_cos : -sin_or_cos;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_q && tw_we))
        else $error("twiddle written during a transform");
    end
  end

endmodule
