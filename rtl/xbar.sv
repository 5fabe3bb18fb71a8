// ==========================================================================
// xbar.sv  bank allocator, request routing and return network
// ==========================================================================

module xbar #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   test_mode,

  input  logic [LANES-1:0]       lane_lock_req,
  input  logic [LANES-1:0][4:0]  lane_lock_target,
  output logic [LANES-1:0]       lane_lock_gnt,

  input  logic [LANES-1:0]       lane_req_valid,
  input  logic [LANES-1:0]       lane_req_we,
  input  logic [LANES-1:0][4:0]  lane_req_target,
  input  logic [LANES-1:0][7:0]  lane_req_addr,
  input  logic [LANES-1:0][63:0] lane_req_wdata,

  output logic [LANES-1:0]       lane_ret_valid,
  output logic [LANES-1:0][63:0] lane_ret_data,

  input  logic                   ing_lock_req,
  input  logic [4:0]             ing_lock_target,
  output logic                   ing_lock_gnt,

  input  logic                   ing_req_valid,
  input  logic                   ing_req_we,
  input  logic [4:0]             ing_req_target,
  input  logic [7:0]             ing_req_addr,
  input  logic [63:0]            ing_req_wdata,

  input  logic [1:0]             store_drain,
  input  logic                   drain_rd_valid,
  input  logic                   drain_rd_store,
  input  logic [7:0]             drain_rd_addr,
  output logic                   drain_ret_valid,
  output logic [63:0]            drain_ret_data
);

  localparam int REQUESTERS = LANES + 1;
  localparam int INGEST     = LANES;
  localparam int BANKS      = 16;
  localparam int STORES     = 2;
  localparam int TARGETS    = BANKS + STORES;
  localparam int INGEST_TAG = 7;

  // Requester index r is lane r below INGEST and ingest at INGEST.
  logic [REQUESTERS-1:0]        lock_req;
  logic [REQUESTERS-1:0][4:0]   lock_target;
  logic [REQUESTERS-1:0]        req_valid;
  logic [REQUESTERS-1:0]        req_we;
  logic [REQUESTERS-1:0][4:0]   req_target;
  logic [REQUESTERS-1:0][7:0]   req_addr;
  logic [REQUESTERS-1:0][63:0]  req_wdata;
  logic [REQUESTERS-1:0][2:0]   req_tag;

  assign lock_req    = {ing_lock_req, lane_lock_req};
  assign lock_target = {ing_lock_target, lane_lock_target};
  assign req_valid   = {ing_req_valid, lane_req_valid};
  assign req_we      = {ing_req_we, lane_req_we};
  assign req_target  = {ing_req_target, lane_req_target};
  assign req_addr    = {ing_req_addr, lane_req_addr};
  assign req_wdata   = {ing_req_wdata, lane_req_wdata};

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      req_tag[r] = (r == INGEST) ? 3'(INGEST_TAG) : 3'(r);
    end
  end

  // --------------------------------------------------------------------------
  // Bank allocator
  // --------------------------------------------------------------------------

  logic [TARGETS-1:0][REQUESTERS-1:0] owner;
  logic [TARGETS-1:0][REQUESTERS-1:0] owner_next;
  logic [REQUESTERS-1:0]              grant;
  logic [REQUESTERS-1:0]              grant_next;

  // An owner keeps its target while it holds lock_req. A free target, or one
  // released in this cycle, goes to ingest first and then to the lowest lane.
  always_comb begin
    logic [REQUESTERS-1:0] asking;
    logic [LANES-1:0]      lanes_asking;
    logic                  hold;

    grant_next = '0;
    for (int t = 0; t < TARGETS; t++) begin
      hold = 1'b0;
      for (int r = 0; r < REQUESTERS; r++) begin
        asking[r] = lock_req[r] & (lock_target[r] == 5'(t));
        hold      = hold | (owner[t][r] & asking[r]);
      end
      asking       = asking & ~grant;
      lanes_asking = asking[LANES-1:0];

      owner_next[t] = '0;
      if (hold) begin
        owner_next[t] = owner[t];
      end else if (asking[INGEST]) begin
        owner_next[t][INGEST] = 1'b1;
      end else begin
        owner_next[t][LANES-1:0] = lanes_asking & (~lanes_asking + 1'b1);
      end

      grant_next = grant_next | owner_next[t];
    end
  end

  // Ownership changes only while some requester's lock_req differs from its
  // grant: a wait for a target or a release. In any other cycle owner_next
  // equals owner, as long as lock_target is held while lock_req is high.
  logic owner_clk;

  clock_gate u_owner_gate (
    .clk         (clk),
    .enable      ((|(lock_req ^ grant)) | rst),
    .test_enable (scan_en),
    .gclk        (owner_clk)
  );

  always_ff @(posedge owner_clk) begin
    if (rst) begin
      owner <= '0;
    end else begin
      owner <= owner_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= '0;
    end else begin
      grant <= grant_next;
    end
  end

  assign lane_lock_gnt = grant[LANES-1:0];
  assign ing_lock_gnt  = grant[INGEST];

  // --------------------------------------------------------------------------
  // Owner muxes
  // --------------------------------------------------------------------------

  logic [TARGETS-1:0]       sel_valid;
  logic [TARGETS-1:0]       sel_we;
  logic [TARGETS-1:0][63:0] sel_wdata;
  logic [TARGETS-1:0][2:0]  sel_tag;
  logic [BANKS-1:0][6:0]    bank_addr;
  logic [STORES-1:0][7:0]   store_addr;

  // AND-OR on the owner one-hot, which is static during a pass.
  always_comb begin
    for (int t = 0; t < TARGETS; t++) begin
      sel_valid[t] = 1'b0;
      sel_we[t]    = 1'b0;
      sel_wdata[t] = '0;
      sel_tag[t]   = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        sel_valid[t] = sel_valid[t] | (owner[t][r] & req_valid[r] & (req_target[r] == 5'(t)));
        sel_we[t]    = sel_we[t]    | (owner[t][r] & req_we[r]);
        sel_wdata[t] = sel_wdata[t] | ({64{owner[t][r]}} & req_wdata[r]);
        sel_tag[t]   = sel_tag[t]   | ({3{owner[t][r]}} & req_tag[r]);
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      bank_addr[b] = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        bank_addr[b] = bank_addr[b] | ({7{owner[b][r]}} & req_addr[r][6:0]);
      end
    end

    for (int s = 0; s < STORES; s++) begin
      store_addr[s] = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        store_addr[s] = store_addr[s] | ({8{owner[BANKS+s][r]}} & req_addr[r]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank and store ports
  // --------------------------------------------------------------------------

  logic [TARGETS-1:0]       rd_valid;
  logic [TARGETS-1:0][2:0]  rd_tag;
  logic [TARGETS-1:0][63:0] rd_data;
  logic [STORES-1:0][63:0]  store_rdata;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bank_port u_bank (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .req_valid (sel_valid[b]),
      .req_we    (sel_we[b]),
      .req_addr  (bank_addr[b]),
      .req_wdata (sel_wdata[b]),
      .req_tag   (sel_tag[b]),
      .rd_valid  (rd_valid[b]),
      .rd_tag    (rd_tag[b]),
      .rd_data   (rd_data[b])
    );
  end

  for (genvar s = 0; s < STORES; s++) begin : g_basis
    basis_port u_basis (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .req_valid   (sel_valid[BANKS+s]),
      .req_we      (sel_we[BANKS+s]),
      .req_addr    (store_addr[s]),
      .req_wdata   (sel_wdata[BANKS+s]),
      .req_tag     (sel_tag[BANKS+s]),
      .rd_valid    (rd_valid[BANKS+s]),
      .rd_tag      (rd_tag[BANKS+s]),
      .rd_data     (rd_data[BANKS+s]),
      .drain       (store_drain[s]),
      .drain_valid (drain_rd_valid & (drain_rd_store == 1'(s))),
      .drain_addr  (drain_rd_addr),
      .sram_rdata  (store_rdata[s])
    );
  end

  // --------------------------------------------------------------------------
  // Return network
  // --------------------------------------------------------------------------

  logic [LANES-1:0][TARGETS-1:0] hit;
  logic [LANES-1:0]              ret_valid_next;
  logic [LANES-1:0][63:0]        ret_data_next;

  // Returns follow the tag that travelled with the request, never the
  // current owner, so words still in flight at a handover reach their lane.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      ret_valid_next[l] = 1'b0;
      ret_data_next[l]  = '0;
      for (int t = 0; t < TARGETS; t++) begin
        hit[l][t]         = rd_valid[t] & (rd_tag[t] == 3'(l));
        ret_valid_next[l] = ret_valid_next[l] | hit[l][t];
        ret_data_next[l]  = ret_data_next[l] | ({64{hit[l][t]}} & rd_data[t]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_ret_valid <= '0;
    end else begin
      lane_ret_valid <= ret_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    lane_ret_data <= ret_data_next;
  end

  // --------------------------------------------------------------------------
  // Drain return
  // --------------------------------------------------------------------------

  logic drain_pending;
  logic drain_pending_store;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_pending   <= 1'b0;
      drain_ret_valid <= 1'b0;
    end else begin
      drain_pending   <= drain_rd_valid;
      drain_ret_valid <= drain_pending;
    end
  end

  logic drain_clk;

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_pending | rst),
    .test_enable (scan_en),
    .gclk        (drain_clk)
  );

  always_ff @(posedge clk) begin
    drain_pending_store <= drain_rd_store;
  end

  always_ff @(posedge drain_clk) begin
    drain_ret_data <= store_rdata[drain_pending_store];
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_check_requester
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en || test_mode)
                     req_valid[r] |-> (req_target[r] < 5'(TARGETS)) && owner[req_target[r]][r])
      else $error("xbar: requester %0d sent a request to target %0d that it does not own", r, req_target[r]);

    assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en || test_mode)
                     lock_req[r] && $past(lock_req[r]) |-> lock_target[r] == $past(lock_target[r]))
      else $error("xbar: requester %0d changed lock_target while holding lock_req", r);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_check_lane
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en || test_mode) $onehot0(hit[l]))
      else $error("xbar: two returns for lane %0d in one cycle", l);
  end

endmodule
