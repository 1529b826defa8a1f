module rng_macro_monitor #(
  parameter int    PORTS = 1,
  parameter string MACRO = "u_sram"
) (
  input logic       clk_a,
  input logic [2:0] state_a,
  input logic       clk_b,
  input logic [2:0] state_b
);

  longint count_a[8];
  longint count_b[8];
  longint leading_a = 0;
  longint leading_b = 0;
  longint late_a = 0;
  longint late_b = 0;
  logic   known_a = 1'b0;
  logic   known_b = 1'b0;

  initial begin
    for (int state = 0; state < 8; state++) begin
      count_a[state] = 0;
      count_b[state] = 0;
    end
  end

  // states are {MEN, WEN, REN} at the macro's pins
  always @(posedge clk_a) begin
    if (!$isunknown(state_a)) begin
      count_a[state_a] <= count_a[state_a] + 1;
      known_a <= 1'b1;
    end else if (known_a) begin
      late_a <= late_a + 1;
    end else begin
      leading_a <= leading_a + 1;
    end
  end

  always @(posedge clk_b) begin
    if (!$isunknown(state_b)) begin
      count_b[state_b] <= count_b[state_b] + 1;
      known_b <= 1'b1;
    end else if (known_b) begin
      late_b <= late_b + 1;
    end else begin
      leading_b <= leading_b + 1;
    end
  end

  // The bench top and the design instance are dropped from the path, and the monitor's own
  // name is replaced by the macro's, so that names match the sign-off's instance table.
  function automatic string macro_path(string scope);
    int dots = 0;
    int first = 0;
    int last = 0;

    for (int i = 0; i < scope.len(); i++) begin
      if (scope.getc(i) == ".") begin
        dots++;
        if (dots == 2)
          first = i + 1;
        last = i;
      end
    end
    return {scope.substr(first, last), MACRO};
  endfunction

  // Edges with an unknown enable before the first known state come ahead of the first reset
  // and are listed as xxx. Any later one is listed as late so that the energy script refuses it.
  final begin
    string path;

    path = macro_path($sformatf("%m"));
    for (int state = 0; state < 8; state++)
      $display("MACRO %s A %03b %0d", path, state[2:0], count_a[state]);
    if (leading_a != 0)
      $display("MACRO %s A xxx %0d", path, leading_a);
    if (late_a != 0)
      $display("MACRO %s A late %0d", path, late_a);

    if (PORTS == 2) begin
      for (int state = 0; state < 8; state++)
        $display("MACRO %s B %03b %0d", path, state[2:0], count_b[state]);
      if (leading_b != 0)
        $display("MACRO %s B xxx %0d", path, leading_b);
      if (late_b != 0)
        $display("MACRO %s B late %0d", path, late_b);
    end
  end

endmodule

bind rng_sram_spectrum rng_macro_monitor #(.PORTS(1)) u_macro_monitor (
  .clk_a   (u_sram.A_CLK),
  .state_a ({u_sram.A_MEN, u_sram.A_WEN, u_sram.A_REN}),
  .clk_b   (1'b0),
  .state_b (3'b000)
);

bind rng_sram_twiddle rng_macro_monitor #(.PORTS(1)) u_macro_monitor (
  .clk_a   (u_sram.A_CLK),
  .state_a ({u_sram.A_MEN, u_sram.A_WEN, u_sram.A_REN}),
  .clk_b   (1'b0),
  .state_b (3'b000)
);

bind rng_sram_fold rng_macro_monitor #(.PORTS(2)) u_macro_monitor (
  .clk_a   (u_sram.A_CLK),
  .state_a ({u_sram.A_MEN, u_sram.A_WEN, u_sram.A_REN}),
  .clk_b   (u_sram.B_CLK),
  .state_b ({u_sram.B_MEN, u_sram.B_WEN, u_sram.B_REN})
);
