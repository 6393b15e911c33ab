// Formal harness of the ring node and its reset synchronizer across ring resets.
module ring_reset_harness #(
  parameter int RING_PHASE_MIN   = 1,     // global steps per half period of ring_clk
  parameter int RING_PHASE_MAX   = 0,     // 0 lets the clock stop
  parameter int CLK_PHASE_MIN    = 1,
  parameter int CLK_PHASE_MAX    = 0,
  parameter bit FIXED_PERIODS    = 0,     // each clock keeps one half period
  parameter int RESET_RING_EDGES = 4,     // ring_clk edges that see ring_rst_n low
  parameter int RESET_CLK_EDGES  = 0,     // clk edges that see ring_rst_n low
  parameter int RESET_CLK_AFTER  = 4,     // clk edges after the last of RESET_RING_EDGES
  parameter int ANSWER_EDGES     = 0,     // 0 leaves the answer time unchecked
  parameter int TAKE_EDGES       = 0      // 0 leaves the busy time unchecked
) (
  input logic       ring_toggle_free,     // free inputs, chosen by the solver at every step
  input logic       clk_toggle_free,
  input logic       ring_rst_n,
  input logic       in_valid,
  input logic       in_write,
  input logic       in_next_node,
  input logic [2:0] in_transaction,
  input logic [3:0] in_address
);

  localparam logic [2:0] KIND_READ_DATA  = 3'd4;
  localparam logic [2:0] KIND_WRITE_DONE = 3'd5;

  logic        ring_clk;
  logic        clk;
  logic        ring_in_valid;
  logic [47:0] ring_in_data;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic        ring_side_rst_n;
  logic        reg_req;
  logic        reg_write;
  logic [3:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  logic        started;

  initial started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  // CLOCKS
  (* anyconst *) logic [5:0] ring_half;
  (* anyconst *) logic [5:0] clk_half;
  logic [5:0] ring_phase;               // steps that ring_clk has held its value
  logic [5:0] clk_phase;
  logic       ring_toggle;
  logic       clk_toggle;

  always @* begin
    if (FIXED_PERIODS) begin
      ring_toggle = ring_phase >= ring_half;
      clk_toggle  = clk_phase >= clk_half;
    end else begin
      ring_toggle = (ring_toggle_free & ring_phase >= RING_PHASE_MIN)
                  | (RING_PHASE_MAX != 0 & ring_phase >= RING_PHASE_MAX);
      clk_toggle  = (clk_toggle_free & clk_phase >= CLK_PHASE_MIN)
                  | (CLK_PHASE_MAX != 0 & clk_phase >= CLK_PHASE_MAX);
    end
  end

  always @* begin
    if (FIXED_PERIODS) begin
      assume (ring_half >= RING_PHASE_MIN && ring_half <= RING_PHASE_MAX);
      assume (clk_half >= CLK_PHASE_MIN && clk_half <= CLK_PHASE_MAX);
    end
  end

  always @($global_clock) begin
    if (ring_toggle) begin
      ring_clk   <= ~ring_clk;
      ring_phase <= 6'd1;
    end else if (ring_phase != 6'd63) begin
      ring_phase <= ring_phase + 6'd1;
    end

    if (clk_toggle) begin
      clk       <= ~clk;
      clk_phase <= 6'd1;
    end else if (clk_phase != 6'd63) begin
      clk_phase <= clk_phase + 6'd1;
    end
  end

  // VALUES OF THE PREVIOUS STEP
  // A flop that sees its clock rise takes its input from the step before,
  // so every event below is judged on those values.
  logic        ring_clk_past;
  logic        clk_past;
  logic        ring_rst_past;
  logic        live_past;
  logic        in_valid_past;
  logic [47:0] in_data_past;
  logic        reg_req_past;
  logic        ring_rise;
  logic        clk_rise;

  always @($global_clock) begin
    ring_clk_past <= ring_clk;
    clk_past      <= clk;
    ring_rst_past <= ring_rst_n;
    live_past     <= ring_side_rst_n;
    in_valid_past <= ring_in_valid;
    in_data_past  <= ring_in_data;
    reg_req_past  <= reg_req;
  end

  assign ring_rise = started & ring_clk & ~ring_clk_past;
  assign clk_rise  = started & clk & ~clk_past;

  // RING RESET PULSE
  // Each count holds the edges up to this step that saw the port low.
  logic [3:0] reset_ring_count;
  logic [3:0] reset_clk_count;
  logic [3:0] reset_after_count;
  logic [3:0] reset_ring_now;
  logic [3:0] reset_clk_now;
  logic [3:0] reset_after_now;

  // Every flop starts unknown with ring_rst_n low, as at power-up.
  initial ring_rst_past     = 1'b0;
  initial reset_ring_count  = 4'd0;
  initial reset_clk_count   = 4'd0;
  initial reset_after_count = 4'd0;

  always @* begin
    reset_ring_now  = 4'd0;
    reset_clk_now   = 4'd0;
    reset_after_now = 4'd0;
    if (!ring_rst_past) begin
      reset_ring_now  = reset_ring_count;
      reset_clk_now   = reset_clk_count;
      reset_after_now = reset_after_count;
      if (ring_rise && reset_ring_now != 4'd15) begin
        reset_ring_now = reset_ring_now + 4'd1;
      end
      if (clk_rise && reset_clk_now != 4'd15) begin
        reset_clk_now = reset_clk_now + 4'd1;
      end
      // a ring edge in the same step is not yet seen by this clk edge
      if (clk_rise && reset_ring_count >= RESET_RING_EDGES && reset_after_now != 4'd15) begin
        reset_after_now = reset_after_now + 4'd1;
      end
    end
  end

  always @($global_clock) begin
    reset_ring_count  <= reset_ring_now;
    reset_clk_count   <= reset_clk_now;
    reset_after_count <= reset_after_now;
  end

  always @* begin
    if (!started) begin
      assume (!ring_rst_n);
    end
    if (started && ring_rst_n && !ring_rst_past) begin
      assume (reset_ring_now >= RESET_RING_EDGES);
      assume (reset_clk_now >= RESET_CLK_EDGES);
      assume (reset_after_now >= RESET_CLK_AFTER);
    end
  end

  // RING TRAFFIC
  // Only reads and writes come in, for this node or for the next one.
  assign ring_in_valid = in_valid;
  assign ring_in_data  = {2'b00, in_write, 5'd0, in_next_node, in_transaction, in_address, 32'd0};

  // DESIGN
  // The clk domain stays out of reset, so the node gets the settled clk
  // reset outputs of mxu_reset rather than its unknown start state.
  mxu_reset u_reset (
    .clk               (clk),
    .rst_n             (1'b1),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .clk_rst_n         (),
    .lane_rst_n        (),
    .ring_side_rst_n   (ring_side_rst_n),
    .clk_in_reset_ring ()
  );

  mxu_ring_node u_node (
    .ring_clk          (ring_clk),
    .ring_side_rst_n   (ring_side_rst_n),
    .clk_in_reset_ring (1'b0),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .clk               (clk),
    .clk_rst_n         (1'b1),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata)
  );

  // REGISTER ACCESSES
  // Read data is the number of the access, so that an answer shows which
  // access it came from.
  logic       access;
  logic [2:0] access_count;
  logic [2:0] accesses_done;

  assign access        = clk_rise & reg_req_past;
  assign accesses_done = access_count + {2'b00, access};
  assign reg_rdata     = {29'd0, accesses_done};

  always @($global_clock) begin
    access_count <= accesses_done;
  end

  // RING EVENTS
  logic        in_for_node_past;
  logic        node_reset;
  logic        took;
  logic        answered;
  logic [2:0]  out_kind;
  logic [5:0]  out_hops;
  logic [2:0]  out_transaction;
  logic [3:0]  out_address;
  logic [31:0] out_data;

  assign in_for_node_past = in_valid_past & in_data_past[44:39] == 6'd0;
  assign node_reset       = ring_rise & ~live_past;
  assign took             = ring_rise & live_past & in_for_node_past & ~ring_out_valid;
  assign answered         = ring_rise & live_past & ~in_valid_past & ring_out_valid;

  assign out_kind        = ring_out_data[47:45];
  assign out_hops        = ring_out_data[44:39];
  assign out_transaction = ring_out_data[38:36];
  assign out_address     = ring_out_data[35:32];
  assign out_data        = ring_out_data[31:0];

  // REQUEST TRACKING
  logic       seen_reset;               // a ring_rst_n pulse has ended
  logic       waiting;                  // taken since the last reset, not yet answered
  logic       wait_write;
  logic [2:0] wait_transaction;
  logic [3:0] wait_address;
  logic [2:0] take_access;              // number of the first access after the take
  logic [1:0] accesses_since;           // accesses after the take, saturating
  logic [5:0] wait_edges;               // ring edges after the take
  logic [5:0] free_edges;               // live ring edges since the last answer or reset
  logic       cut_seen;                 // a reset met a taken request

  initial seen_reset = 1'b0;
  initial waiting    = 1'b0;
  initial cut_seen   = 1'b0;

  always @($global_clock) begin
    if (access && accesses_since != 2'd3) begin
      accesses_since <= accesses_since + 2'd1;
    end
    if (ring_rise && wait_edges != 6'd63) begin
      wait_edges <= wait_edges + 6'd1;
    end
    if (ring_rise && live_past && free_edges != 6'd63) begin
      free_edges <= free_edges + 6'd1;
    end

    if (started && ring_rst_n && !ring_rst_past) begin
      seen_reset <= 1'b1;
    end

    if (node_reset) begin
      waiting    <= 1'b0;
      free_edges <= 6'd0;
      cut_seen   <= cut_seen | waiting;
    end else if (took) begin
      waiting          <= 1'b1;
      wait_write       <= in_data_past[45];
      wait_transaction <= in_data_past[38:36];
      wait_address     <= in_data_past[35:32];
      take_access      <= accesses_done;
      accesses_since   <= 2'd0;
      wait_edges       <= 6'd0;
    end else if (answered) begin
      waiting    <= 1'b0;
      free_edges <= 6'd0;
    end
  end

  // ANSWERS
  // The clk domain is never in reset here, so no answer may carry code 1.
  always @* begin
    if (answered && seen_reset) begin
      answer_owner:  assert (waiting);
      answer_fields: assert (out_hops == 6'd0 && out_transaction == wait_transaction
                             && out_address == wait_address);
      answer_kind:   assert (out_kind == (wait_write ? KIND_WRITE_DONE : KIND_READ_DATA));
      answer_access: assert (accesses_since == 2'd1);
      if (!wait_write) begin
        answer_data: assert (out_data == {29'd0, take_access});
      end
    end
  end

  always @* begin
    if (seen_reset && waiting) begin
      one_access: assert (accesses_since <= 2'd1);
    end
  end

  // ANSWER AND BUSY TIMES
  // Edge t + n of the take is the one where wait_edges reaches n.
  always @* begin
    if (ANSWER_EDGES != 0 && seen_reset && waiting && ring_rise && live_past && !in_valid_past
        && wait_edges + 6'd1 >= ANSWER_EDGES) begin
      answer_time: assert (ring_out_valid);
    end
    if (TAKE_EDGES != 0 && seen_reset && !waiting && ring_rise && live_past && in_for_node_past
        && free_edges + 6'd1 >= TAKE_EDGES) begin
      busy_time: assert (!ring_out_valid);
    end
  end

  // REACHED STATES
  always @* begin
    read_answered: cover (answered && seen_reset && !wait_write);
    read_after_cut: cover (answered && cut_seen && !wait_write);
  end

endmodule
