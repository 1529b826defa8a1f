module valbonne_rng
  import rng_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  dm_sample0,
  input  logic [9:0]  dm_sample1,
  input  logic        dm_valid0,
  input  logic        dm_valid1,
  input  logic [31:0] dm_rate0,
  input  logic [31:0] dm_rate1,
  input  logic        dm_epoch,
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        axi_phase,
  input  logic        axi_rst_n,
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic axi_clk;
  logic core_rst_n;
`ifdef RNG_TIME_TAG
  logic [47:0] time_count;
`endif
  logic axi_core_rst_n;
  logic axi_rst_n_sync;
  logic clk_ch0;
  logic clk_ch1;
  logic clk_search;

  // register file
  logic        write_request;
  logic [13:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_error;
  logic        read_request;
  logic [13:0] read_address;
  logic [31:0] read_data;
  logic [1:0]  ch_enable;
  logic        code_sel;
  logic [31:0] nominal0;
  logic [31:0] nominal1;
  logic [22:0] window;
  logic [15:0] k1;
  logic [15:0] k2;
  logic [31:0] pthresh;
  logic [1:0]  arm;
  logic        twiddle_write;
  logic        tw_we;
  logic [7:0]  tw_addr;
  logic [31:0] tw_data;

  // channels
  logic [1:0]  ch_busy;
  logic [2:0]  state0;
  logic [2:0]  state1;
  logic [1:0]  ch_tracking;
  logic [1:0]  clamp_set;
  logic [1:0]  overrun_set;
  logic [1:0]  lowprompt_set;
  logic [31:0] overrun_count0;
  logic [31:0] overrun_count1;
  logic [1:0]  ch_queued;
  logic [31:0] fold_rdata0_ch0;
  logic [31:0] fold_rdata1_ch0;
  logic [31:0] fold_rdata0_ch1;
  logic [31:0] fold_rdata1_ch1;
  logic [1:0]  rec_req;
  logic [1:0]  rec_grant;
  logic [1:0]  rec_drop;
  logic [1:0]  rec_wvalid;
  logic [63:0] rec_word0;
  logic [63:0] rec_word1;

  // search engine
  logic [1:0]  search_take;
  logic        fold_re;
  logic        fold_bank;
  logic [8:0]  fold_addr;
  logic [1:0]  lag_valid;
  logic [2:0]  lag_comp;
  logic [7:0]  lag_value;
  logic [1:0]  search_done;
  logic        search_busy;
  logic        srch_valid;
  logic [63:0] srch_word;
  logic        srch_ready;

  // results
  logic        reclost_set;
  logic [31:0] reclost_count;
  logic        fifo_full;

  // The chains are stitched in the layout.
  assign scan_out = '0;

  assign ch_tracking[0] = state0 == STATE_TRACKING;
  assign ch_tracking[1] = state1 == STATE_TRACKING;

  rng_clocks u_clocks (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .ch_enable      (ch_enable),
    .ch_busy        (ch_busy),
    .ch_tracking    (ch_tracking),
    .ch_queued      (ch_queued),
    .search_busy    (search_busy),
    .twiddle_write  (twiddle_write),
    .axi_clk        (axi_clk),
    .axi_phase      (axi_phase),
    .core_rst_n     (core_rst_n),
    .axi_core_rst_n (axi_core_rst_n),
    .axi_rst_n_sync (axi_rst_n_sync),
    .clk_ch0        (clk_ch0),
    .clk_ch1        (clk_ch1),
    .clk_search     (clk_search)
  );

  rng_axi u_axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n_sync),
    .core_rst_n    (axi_core_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  rng_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .axi_rst_n      (axi_rst_n_sync),
    .axi_phase      (axi_phase),
    .write_request  (write_request),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_error    (write_error),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_data      (read_data),
    .ch_enable      (ch_enable),
    .code_sel       (code_sel),
    .nominal0       (nominal0),
    .nominal1       (nominal1),
    .window         (window),
    .k1             (k1),
    .k2             (k2),
    .pthresh        (pthresh),
    .arm            (arm),
    .ch_busy        (ch_busy),
    .ch_queued      (ch_queued),
    .state0         (state0),
    .state1         (state1),
    .clamp_set      (clamp_set),
    .overrun_set    (overrun_set),
    .lowprompt_set  (lowprompt_set),
    .overrun_count0 (overrun_count0),
    .overrun_count1 (overrun_count1),
    .search_busy    (search_busy),
    .twiddle_write  (twiddle_write),
    .tw_we          (tw_we),
    .tw_addr        (tw_addr),
    .tw_data        (tw_data),
    .reclost_set    (reclost_set),
    .reclost_count  (reclost_count),
    .fifo_full      (fifo_full)
`ifdef RNG_TIME_TAG
    ,
    .time_count     (time_count)
`endif
  );

  rng_results u_results (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .srch_valid    (srch_valid),
    .srch_word     (srch_word),
    .srch_ready    (srch_ready),
    .rec_req       (rec_req),
    .rec_grant     (rec_grant),
    .rec_drop      (rec_drop),
    .rec_wvalid    (rec_wvalid),
    .rec_word0     (rec_word0),
    .rec_word1     (rec_word1),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .reclost_set   (reclost_set),
    .reclost_count (reclost_count),
    .fifo_full     (fifo_full)
  );

  rng_channel #(
    .CHANNEL (0)
  ) u_ch0 (
    .clk           (clk_ch0),
    .rst_n         (core_rst_n),
    .dm_sample     (dm_sample0),
    .dm_valid      (dm_valid0),
    .dm_rate       (dm_rate0),
    .dm_epoch      (dm_epoch),
    .enable        (ch_enable[0]),
    .code_sel      (code_sel),
    .nominal       (nominal0),
    .window        (window),
    .k1            (k1),
    .k2            (k2),
    .pthresh       (pthresh),
    .arm           (arm[0]),
    .busy          (ch_busy[0]),
    .state         (state0),
    .clamp_set     (clamp_set[0]),
    .overrun_set   (overrun_set[0]),
    .lowprompt_set (lowprompt_set[0]),
    .overrun_count (overrun_count0),
    .search_queued (ch_queued[0]),
    .search_take   (search_take[0]),
    .fold_re       (fold_re),
    .fold_bank     (fold_bank),
    .fold_addr     (fold_addr),
    .fold_rdata0   (fold_rdata0_ch0),
    .fold_rdata1   (fold_rdata1_ch0),
    .lag_valid     (lag_valid[0]),
    .lag_comp      (lag_comp),
    .lag_value     (lag_value),
    .search_done   (search_done[0]),
    .rec_req       (rec_req[0]),
    .rec_grant     (rec_grant[0]),
    .rec_drop      (rec_drop[0]),
    .rec_wvalid    (rec_wvalid[0]),
    .rec_word      (rec_word0)
`ifdef RNG_TIME_TAG
    ,
    .time_count    (time_count)
`endif
  );

  rng_channel #(
    .CHANNEL (1)
  ) u_ch1 (
    .clk           (clk_ch1),
    .rst_n         (core_rst_n),
    .dm_sample     (dm_sample1),
    .dm_valid      (dm_valid1),
    .dm_rate       (dm_rate1),
    .dm_epoch      (dm_epoch),
    .enable        (ch_enable[1]),
    .code_sel      (code_sel),
    .nominal       (nominal1),
    .window        (window),
    .k1            (k1),
    .k2            (k2),
    .pthresh       (pthresh),
    .arm           (arm[1]),
    .busy          (ch_busy[1]),
    .state         (state1),
    .clamp_set     (clamp_set[1]),
    .overrun_set   (overrun_set[1]),
    .lowprompt_set (lowprompt_set[1]),
    .overrun_count (overrun_count1),
    .search_queued (ch_queued[1]),
    .search_take   (search_take[1]),
    .fold_re       (fold_re),
    .fold_bank     (fold_bank),
    .fold_addr     (fold_addr),
    .fold_rdata0   (fold_rdata0_ch1),
    .fold_rdata1   (fold_rdata1_ch1),
    .lag_valid     (lag_valid[1]),
    .lag_comp      (lag_comp),
    .lag_value     (lag_value),
    .search_done   (search_done[1]),
    .rec_req       (rec_req[1]),
    .rec_grant     (rec_grant[1]),
    .rec_drop      (rec_drop[1]),
    .rec_wvalid    (rec_wvalid[1]),
    .rec_word      (rec_word1)
`ifdef RNG_TIME_TAG
    ,
    .time_count    (time_count)
`endif
  );

  rng_search #(
    .FFT_WIDTH (rng_pkg::FFT_WIDTH)
  ) u_search (
    .clk             (clk_search),
    .rst_n           (core_rst_n),
    .queued          (ch_queued),
    .take            (search_take),
    .fold_re         (fold_re),
    .fold_bank       (fold_bank),
    .fold_addr       (fold_addr),
    .fold_rdata0_ch0 (fold_rdata0_ch0),
    .fold_rdata1_ch0 (fold_rdata1_ch0),
    .fold_rdata0_ch1 (fold_rdata0_ch1),
    .fold_rdata1_ch1 (fold_rdata1_ch1),
    .lag_valid       (lag_valid),
    .lag_comp        (lag_comp),
    .lag_value       (lag_value),
    .done            (search_done),
    .tw_we           (tw_we),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data),
    .busy            (search_busy),
    .srch_valid      (srch_valid),
    .srch_word       (srch_word),
    .srch_ready      (srch_ready)
  );

endmodule
