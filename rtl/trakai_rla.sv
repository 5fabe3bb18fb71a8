// ==========================================================================
// trakai_rla.sv  rank and layer allocator, top level
// ==========================================================================

module trakai_rla #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] chan_tdata,
  input  logic         chan_tuser,
  input  logic         chan_tlast,
  input  logic         chan_tvalid,
  output logic         chan_tready,

  output logic [127:0] prec_tdata,
  output logic         prec_tuser,
  output logic         prec_tlast,
  output logic         prec_tvalid,
  input  logic         prec_tready,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [7:0]   cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [7:0]   cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_port;
  logic core_rst;
  logic core_in_reset;
  logic cfg_rst_port;
  logic cfg_rst;

  reset_pipe u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_first  (core_rst_port),
    .rst_second (core_rst)
  );

  reset_pipe u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .rst_first  (cfg_rst_port),
    .rst_second (cfg_rst)
  );

  assign core_in_reset = core_rst_port | core_rst;

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  logic [7:0] unused_scan_in;

  // Chains are stitched in layout
  assign unused_scan_in = scan_in;
  assign scan_out       = 8'd0;

  // --------------------------------------------------------------------------
  // Configuration slave
  // --------------------------------------------------------------------------

  logic        cfg_enable;
  logic [2:0]  cfg_shift;
  logic [31:0] cfg_threshold;
  logic [31:0] cfg_power;
  logic        cfg_clear;
  logic        cfg_in_reset;
  logic        stat_loading;
  logic        stat_busy;
  logic        stat_sending;
  logic        stat_frame_error;
  logic        stat_sweep_cap;
  logic [31:0] stat_groups;

  csr #(
    .LANES (LANES)
  ) u_csr (
    .cfg_clk          (cfg_clk),
    .cfg_rst          (cfg_rst),
    .cfg_rst_port     (cfg_rst_port),
    .cfg_awvalid      (cfg_awvalid),
    .cfg_awready      (cfg_awready),
    .cfg_awaddr       (cfg_awaddr),
    .cfg_wvalid       (cfg_wvalid),
    .cfg_wready       (cfg_wready),
    .cfg_wdata        (cfg_wdata),
    .cfg_wstrb        (cfg_wstrb),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (cfg_bready),
    .cfg_bresp        (cfg_bresp),
    .cfg_arvalid      (cfg_arvalid),
    .cfg_arready      (cfg_arready),
    .cfg_araddr       (cfg_araddr),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (cfg_rready),
    .cfg_rdata        (cfg_rdata),
    .cfg_rresp        (cfg_rresp),
    .cfg_enable       (cfg_enable),
    .cfg_shift        (cfg_shift),
    .cfg_threshold    (cfg_threshold),
    .cfg_power        (cfg_power),
    .cfg_clear        (cfg_clear),
    .cfg_in_reset     (cfg_in_reset),
    .core_in_reset    (core_in_reset),
    .stat_loading     (stat_loading),
    .stat_busy        (stat_busy),
    .stat_sending     (stat_sending),
    .stat_frame_error (stat_frame_error),
    .stat_sweep_cap   (stat_sweep_cap),
    .stat_groups      (stat_groups)
  );

  // --------------------------------------------------------------------------
  // Ingest
  // --------------------------------------------------------------------------

  logic              ing_lock_req;
  logic [4:0]        ing_lock_target;
  logic              ing_lock_gnt;
  logic              ing_req_valid;
  logic              ing_req_we;
  logic [4:0]        ing_req_target;
  logic [7:0]        ing_req_addr;
  logic [63:0]       ing_req_wdata;
  logic              load_done;
  logic              load_half;
  logic              comp_done;
  logic              comp_half;
  logic [1:0][4:0]   ctx_users;
  logic [1:0][2:0]   ctx_shift;
  logic [1:0][31:0]  ctx_threshold;
  logic [1:0][31:0]  ctx_power;
  logic              frame_error;

  ingest u_ingest (
    .clk           (clk),
    .rst           (core_rst),
    .rst_port      (core_rst_port),
    .scan_en       (scan_en),
    .chan_tdata    (chan_tdata),
    .chan_tuser    (chan_tuser),
    .chan_tlast    (chan_tlast),
    .chan_tvalid   (chan_tvalid),
    .chan_tready   (chan_tready),
    .cfg_enable    (cfg_enable),
    .cfg_in_reset  (cfg_in_reset),
    .cfg_shift     (cfg_shift),
    .cfg_threshold (cfg_threshold),
    .cfg_power     (cfg_power),
    .lock_req      (ing_lock_req),
    .lock_target   (ing_lock_target),
    .lock_gnt      (ing_lock_gnt),
    .req_valid     (ing_req_valid),
    .req_we        (ing_req_we),
    .req_target    (ing_req_target),
    .req_addr      (ing_req_addr),
    .req_wdata     (ing_req_wdata),
    .load_done     (load_done),
    .load_half     (load_half),
    .comp_done     (comp_done),
    .comp_half     (comp_half),
    .ctx_users     (ctx_users),
    .ctx_shift     (ctx_shift),
    .ctx_threshold (ctx_threshold),
    .ctx_power     (ctx_power),
    .stat_loading  (stat_loading),
    .frame_error   (frame_error)
  );

  // --------------------------------------------------------------------------
  // Dispatcher and selector
  // --------------------------------------------------------------------------

  logic [LANES-1:0]        job_valid;
  logic [LANES-1:0]        job_ready;
  logic [LANES-1:0][1:0]   job_kind;
  logic [LANES-1:0][3:0]   job_user;
  logic [LANES-1:0]        job_half;
  logic [LANES-1:0][1:0]   job_col_a;
  logic [LANES-1:0][1:0]   job_col_b;
  logic [LANES-1:0][3:0]   job_mask;
  logic [LANES-1:0]        job_store;
  logic [LANES-1:0][3:0]   job_layer;
  logic [LANES-1:0]        job_load_v;
  logic [LANES-1:0][17:0]  job_scale;
  logic [LANES-1:0][4:0]   job_scale_shift;
  logic [LANES-1:0][3:0][4:0] job_exponent;
  logic [31:0]             threshold;

  logic [LANES-1:0]        res_valid;
  logic [LANES-1:0]        res_ready;
  logic [LANES-1:0][1:0]   res_kind;
  logic [LANES-1:0][3:0]   res_user;
  logic [LANES-1:0]        res_rotated;
  logic [LANES-1:0][3:0]   res_mask;
  logic [LANES-1:0][36:0]  res_gain0;
  logic [LANES-1:0][36:0]  res_gain1;
  logic [LANES-1:0][36:0]  res_gain2;
  logic [LANES-1:0][36:0]  res_gain3;

  logic                    list_done;
  logic                    list_store;
  logic                    drain_done;
  logic                    drain_store;
  logic [1:0]              store_drain;
  logic                    list_rd_store;
  logic [3:0]              list_rd_index;
  logic [3:0]              list_rd_user;
  logic [1:0]              list_rd_mode;
  logic [31:0]             list_rd_power;
  logic [1:0][4:0]         list_count;
  logic [1:0][4:0]         list_users;
  logic [1:0][15:0]        list_seq;
  logic                    sweep_cap;

  dispatcher #(
    .LANES (LANES)
  ) u_dispatcher (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_kind        (job_kind),
    .job_user        (job_user),
    .job_half        (job_half),
    .job_col_a       (job_col_a),
    .job_col_b       (job_col_b),
    .job_mask        (job_mask),
    .job_store       (job_store),
    .job_layer       (job_layer),
    .job_load_v      (job_load_v),
    .job_scale       (job_scale),
    .job_scale_shift (job_scale_shift),
    .job_exponent    (job_exponent),
    .threshold       (threshold),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_kind        (res_kind),
    .res_user        (res_user),
    .res_rotated     (res_rotated),
    .res_mask        (res_mask),
    .res_gain0       (res_gain0),
    .res_gain1       (res_gain1),
    .res_gain2       (res_gain2),
    .res_gain3       (res_gain3),
    .load_done       (load_done),
    .load_half       (load_half),
    .comp_done       (comp_done),
    .comp_half       (comp_half),
    .ctx_users       (ctx_users),
    .ctx_shift       (ctx_shift),
    .ctx_threshold   (ctx_threshold),
    .ctx_power       (ctx_power),
    .list_done       (list_done),
    .list_store      (list_store),
    .drain_done      (drain_done),
    .drain_store     (drain_store),
    .store_drain     (store_drain),
    .list_rd_store   (list_rd_store),
    .list_rd_index   (list_rd_index),
    .list_rd_user    (list_rd_user),
    .list_rd_mode    (list_rd_mode),
    .list_rd_power   (list_rd_power),
    .list_count      (list_count),
    .list_users      (list_users),
    .list_seq        (list_seq),
    .sweep_cap       (sweep_cap),
    .stat_busy       (stat_busy)
  );

  // --------------------------------------------------------------------------
  // Rotation lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0]        lane_lock_req;
  logic [LANES-1:0][4:0]   lane_lock_target;
  logic [LANES-1:0]        lane_lock_gnt;
  logic [LANES-1:0]        lane_req_valid;
  logic [LANES-1:0]        lane_req_we;
  logic [LANES-1:0][4:0]   lane_req_target;
  logic [LANES-1:0][7:0]   lane_req_addr;
  logic [LANES-1:0][63:0]  lane_req_wdata;
  logic [LANES-1:0]        lane_ret_valid;
  logic [LANES-1:0][63:0]  lane_ret_data;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lane u_lane (
      .clk             (clk),
      .rst             (core_rst),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .job_valid       (job_valid[i]),
      .job_ready       (job_ready[i]),
      .job_kind        (job_kind[i]),
      .job_user        (job_user[i]),
      .job_half        (job_half[i]),
      .job_col_a       (job_col_a[i]),
      .job_col_b       (job_col_b[i]),
      .job_mask        (job_mask[i]),
      .job_store       (job_store[i]),
      .job_layer       (job_layer[i]),
      .job_load_v      (job_load_v[i]),
      .job_scale       (job_scale[i]),
      .job_scale_shift (job_scale_shift[i]),
      .job_exponent    (job_exponent[i]),
      .threshold       (threshold),
      .res_valid       (res_valid[i]),
      .res_ready       (res_ready[i]),
      .res_kind        (res_kind[i]),
      .res_user        (res_user[i]),
      .res_rotated     (res_rotated[i]),
      .res_mask        (res_mask[i]),
      .res_gain0       (res_gain0[i]),
      .res_gain1       (res_gain1[i]),
      .res_gain2       (res_gain2[i]),
      .res_gain3       (res_gain3[i]),
      .lock_req        (lane_lock_req[i]),
      .lock_target     (lane_lock_target[i]),
      .lock_gnt        (lane_lock_gnt[i]),
      .req_valid       (lane_req_valid[i]),
      .req_we          (lane_req_we[i]),
      .req_target      (lane_req_target[i]),
      .req_addr        (lane_req_addr[i]),
      .req_wdata       (lane_req_wdata[i]),
      .ret_valid       (lane_ret_valid[i]),
      .ret_data        (lane_ret_data[i])
    );
  end

  // --------------------------------------------------------------------------
  // Crossbar, banks and basis stores
  // --------------------------------------------------------------------------

  logic        drain_rd_valid;
  logic        drain_rd_store;
  logic [7:0]  drain_rd_addr;
  logic        drain_ret_valid;
  logic [63:0] drain_ret_data;

  xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .lane_lock_req    (lane_lock_req),
    .lane_lock_target (lane_lock_target),
    .lane_lock_gnt    (lane_lock_gnt),
    .lane_req_valid   (lane_req_valid),
    .lane_req_we      (lane_req_we),
    .lane_req_target  (lane_req_target),
    .lane_req_addr    (lane_req_addr),
    .lane_req_wdata   (lane_req_wdata),
    .lane_ret_valid   (lane_ret_valid),
    .lane_ret_data    (lane_ret_data),
    .ing_lock_req     (ing_lock_req),
    .ing_lock_target  (ing_lock_target),
    .ing_lock_gnt     (ing_lock_gnt),
    .ing_req_valid    (ing_req_valid),
    .ing_req_we       (ing_req_we),
    .ing_req_target   (ing_req_target),
    .ing_req_addr     (ing_req_addr),
    .ing_req_wdata    (ing_req_wdata),
    .store_drain      (store_drain),
    .drain_rd_valid   (drain_rd_valid),
    .drain_rd_store   (drain_rd_store),
    .drain_rd_addr    (drain_rd_addr),
    .drain_ret_valid  (drain_ret_valid),
    .drain_ret_data   (drain_ret_data)
  );

  // --------------------------------------------------------------------------
  // Output stream
  // --------------------------------------------------------------------------

  logic group_sent;

  output_unit u_output (
    .clk             (clk),
    .rst             (core_rst),
    .rst_port        (core_rst_port),
    .scan_en         (scan_en),
    .prec_tdata      (prec_tdata),
    .prec_tuser      (prec_tuser),
    .prec_tlast      (prec_tlast),
    .prec_tvalid     (prec_tvalid),
    .prec_tready     (prec_tready),
    .list_done       (list_done),
    .list_store      (list_store),
    .drain_done      (drain_done),
    .drain_store     (drain_store),
    .list_rd_store   (list_rd_store),
    .list_rd_index   (list_rd_index),
    .list_rd_user    (list_rd_user),
    .list_rd_mode    (list_rd_mode),
    .list_rd_power   (list_rd_power),
    .list_count      (list_count),
    .list_users      (list_users),
    .list_seq        (list_seq),
    .drain_rd_valid  (drain_rd_valid),
    .drain_rd_store  (drain_rd_store),
    .drain_rd_addr   (drain_rd_addr),
    .drain_ret_valid (drain_ret_valid),
    .drain_ret_data  (drain_ret_data),
    .stat_sending    (stat_sending),
    .group_sent      (group_sent)
  );

  // --------------------------------------------------------------------------
  // Core status
  // --------------------------------------------------------------------------

  core_status u_core_status (
    .clk              (clk),
    .rst              (core_rst),
    .cfg_clear        (cfg_clear),
    .group_sent       (group_sent),
    .frame_error      (frame_error),
    .sweep_cap        (sweep_cap),
    .stat_groups      (stat_groups),
    .stat_frame_error (stat_frame_error),
    .stat_sweep_cap   (stat_sweep_cap)
  );

endmodule
