module rng_phase_monitor
  import rng_pkg::*;
(
  input logic       clk,
  input logic [2:0] state0,
  input logic [2:0] state1,
  input logic       search_busy
);

  longint both_folding = 0;
  longint one_folding = 0;
  longint search = 0;
  longint tracking = 0;
  longint idle = 0;
  longint total = 0;

  logic [1:0] folding;
  logic       tracked;

  assign folding = {state1 == STATE_FOLDING, state0 == STATE_FOLDING};
  assign tracked = state0 == STATE_TRACKING || state1 == STATE_TRACKING;

  // the phases overlap, and idle is a cycle in none of them
  always @(posedge clk) begin
    total <= total + 1;
    if (folding == 2'b11)
      both_folding <= both_folding + 1;
    if (folding == 2'b01 || folding == 2'b10)
      one_folding <= one_folding + 1;
    if (search_busy === 1'b1)
      search <= search + 1;
    if (tracked)
      tracking <= tracking + 1;
    if (folding == 2'b00 && search_busy !== 1'b1 && !tracked)
      idle <= idle + 1;
  end

  final begin
    $display("PHASE both_folding %0d", both_folding);
    $display("PHASE one_folding %0d", one_folding);
    $display("PHASE search_busy %0d", search);
    $display("PHASE tracking %0d", tracking);
    $display("PHASE idle %0d", idle);
    $display("PHASE total %0d", total);
  end

endmodule

bind valbonne_rng rng_phase_monitor u_phase_monitor (
  .clk         (clk),
  .state0      (u_ch0.state),
  .state1      (u_ch1.state),
  .search_busy (u_search.busy)
);
