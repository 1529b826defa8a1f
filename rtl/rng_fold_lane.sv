module rng_fold_lane #(
  parameter logic [5:0] SLOT0_BASE = 6'd0,
  parameter logic [5:0] SLOT1_BASE = 6'd0,
  parameter logic [5:0] SLOT2_BASE = 6'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [4:0]  counter0,
  input  logic [4:0]  counter1,
  input  logic [4:0]  counter2,
  input  logic [2:0]  fraction,
  input  logic [9:0]  sample,
  input  logic [31:0] read_data,
  output logic        read_enable,
  output logic [8:0]  read_addr,
  output logic        write_enable,
  output logic [8:0]  write_addr,
  output logic [31:0] write_data
);

  logic [8:0]  slot_addr [3];
  logic [9:0]  sample_held;
  logic [9:0]  sample_add;
  logic [3:1]  started;
  logic        update;
  logic        active;
  logic [3:1]  reading;
  logic [8:0]  pending_addr [3:1];
  logic [2:1]  forward;
  logic [31:0] sum;
  logic [31:0] sum_delayed [2];
  logic        collision;
  logic [31:0] addend;

  // edge 1: bins to addresses
  always_ff @(posedge clk) begin
    if (start) begin
      slot_addr[0] <= {SLOT0_BASE + {1'b0, counter0}, fraction};
      slot_addr[1] <= {SLOT1_BASE + {1'b0, counter1}, fraction};
      slot_addr[2] <= {SLOT2_BASE + {1'b0, counter2}, fraction};
      sample_held <= sample;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= '0;
      reading <= '0;
    end else begin
      started <= {started[2:1], start};
      reading <= {reading[2:1], update};
    end
  end

  // slots 0, 1, 2 update at edges 2, 3, 4
  assign update = |started;

  always_comb begin
    if (started[1])
      read_addr = slot_addr[0];
    else if (started[2])
      read_addr = slot_addr[1];
    else
      read_addr = slot_addr[2];
  end

  // A slot read at the edge that writes the same bin gets undefined data from the
  // macro. That happens only when the previous sample came exactly three edges
  // earlier, and the sum being written is then used instead, so the read is skipped.
  // The update is still written at read + 3, to keep every landing by edge 8.
  assign collision = update && write_enable && read_addr == write_addr;
  assign read_enable = update && !collision;

  // the pipeline is held while no update is in flight
  assign active = |started || |reading;

  always_ff @(posedge clk) begin
    if (active) begin
      pending_addr[1] <= read_addr;
      pending_addr[2] <= pending_addr[1];
      pending_addr[3] <= pending_addr[2];
      forward <= {forward[1], collision};
    end
    if (started[2])
      sample_add <= sample_held;
  end

  // read + 2: forwarding mux and add
  assign addend = forward[2] ? sum_delayed[1] : read_data;

  always_ff @(posedge clk) begin
    if (active) begin
      sum <= addend + {{22{sample_add[9]}}, sample_add};
      sum_delayed[0] <= sum;
      sum_delayed[1] <= sum_delayed[0];
    end
  end

  // read + 3: write back through port A
  assign write_enable = reading[3];
  assign write_addr = pending_addr[3];
  assign write_data = sum;

  // every update of a sample lands by edge 8
  // The history is reset with the lane, because a reset can come in mid-window while the
  // channel clock is stopped.
  logic [6:4] landing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      landing <= '0;
    else
      landing <= {landing[5:4], started[3]};
  end

  always_ff @(posedge clk) begin
    if (|landing)
      assert (write_enable)
        else $error("fold update later than edge 8");
  end

endmodule
