// Register ring node and its request and acknowledge crossing to clk.
module mxu_ring_node (
  // RING SIDE
  input  logic        ring_clk,
  input  logic        ring_side_rst_n,
  input  logic        clk_in_reset_ring,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // CLK SIDE
  input  logic        clk,
  input  logic        clk_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [3:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam logic [2:0] KIND_READ       = 3'd0;
  localparam logic [2:0] KIND_WRITE      = 3'd1;
  localparam logic [2:0] KIND_READ_DATA  = 3'd4;
  localparam logic [2:0] KIND_WRITE_DONE = 3'd5;
  localparam logic [2:0] KIND_ERROR      = 3'd6;

  localparam logic [31:0] CODE_RESET = 32'd1;
  localparam logic [31:0] CODE_BUSY  = 32'd2;

  typedef struct packed {
    logic [2:0]  kind;
    logic [5:0]  hops;
    logic [2:0]  transaction;
    logic [3:0]  address;
    logic [31:0] data;
  } packet_t;

  packet_t     in_packet;
  packet_t     answer;
  packet_t     out_next;
  logic        out_valid_next;
  logic        is_request;
  logic        for_node;
  logic        node_free;
  logic        take;
  logic        answer_ready;
  logic        insert;
  logic        refused;

  logic        request;             // crosses to clk
  logic        releasing;           // request low, acknowledge not yet seen low
  logic [2:0]  hold_transaction;
  logic        ack_ring;

  logic        request_clk;
  logic        ack;                 // crosses to ring_clk
  logic        answer_done;
  logic [31:0] answer_data;

  // SLOT DECODE
  assign in_packet    = ring_in_data;
  assign is_request   = ring_in_valid & (in_packet.kind == KIND_READ | in_packet.kind == KIND_WRITE);
  assign for_node     = is_request & (in_packet.hops == 6'd0);
  assign node_free    = ~request & ~(releasing & ack_ring);
  assign take         = for_node & node_free & ~clk_in_reset_ring & ring_side_rst_n;
  assign answer_ready = request & ack_ring;
  assign insert       = answer_ready & ~ring_in_valid;

  // ANSWER
  // An access acknowledged while clk was in reset was not done, and its
  // answer can wait for an empty slot until after the reset has ended.
  assign refused = clk_in_reset_ring | ~answer_done;

  always_comb begin
    answer.hops        = 6'd0;
    answer.transaction = hold_transaction;
    answer.address     = reg_addr;
    if (refused) begin
      answer.kind = KIND_ERROR;
      answer.data = CODE_RESET;
    end else if (reg_write) begin
      answer.kind = KIND_WRITE_DONE;
      answer.data = 32'd0;
    end else begin
      answer.kind = KIND_READ_DATA;
      answer.data = answer_data;
    end
  end

  // OUTGOING SLOT
  always_comb begin
    out_valid_next = ring_in_valid;
    out_next       = in_packet;
    if (for_node) begin
      out_valid_next = ~take;
      out_next.kind  = KIND_ERROR;
      out_next.data  = clk_in_reset_ring ? CODE_RESET : CODE_BUSY;
    end else if (is_request) begin
      out_next.hops = in_packet.hops - 6'd1;
    end else if (insert) begin
      out_valid_next = 1'b1;
      out_next       = answer;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_side_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= out_valid_next;
      ring_out_data  <= out_valid_next ? out_next : '0;
    end
  end

  // RING HANDSHAKE
  // Reset leaves the node releasing, so that it waits for an acknowledge of
  // an access cut short by the reset to fall before it takes another.
  always_ff @(posedge ring_clk) begin
    if (!ring_side_rst_n) begin
      request   <= 1'b0;
      releasing <= 1'b1;
    end else begin
      if (take) begin
        request <= 1'b1;
      end else if (insert) begin
        request <= 1'b0;
      end

      if (insert) begin
        releasing <= 1'b1;
      end else if (!ack_ring) begin
        releasing <= 1'b0;
      end
    end
  end

  // held while the request crosses
  always_ff @(posedge ring_clk) begin
    if (take) begin
      reg_write        <= in_packet.kind == KIND_WRITE;
      reg_addr         <= in_packet.address;
      reg_wdata        <= in_packet.data;
      hold_transaction <= in_packet.transaction;
    end
  end

  mxu_sync2 u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (ack),
    .sync_out (ack_ring)
  );

  // CLK HANDSHAKE
  mxu_sync2 u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_clk)
  );

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      reg_req <= 1'b0;
    end else begin
      reg_req <= request_clk & ~ack & ~reg_req;
    end
  end

  // The acknowledge takes no reset and falls only after the request falls,
  // so that a clk reset can neither lose it nor start the access again.
  // While clk is in reset a request is acknowledged without the access.
  always_ff @(posedge clk) begin
    ack <= request_clk & (ack | reg_req | ~clk_rst_n);
  end

  always_ff @(posedge clk) begin
    if (!ack) begin
      answer_done <= reg_req & clk_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      answer_data <= reg_rdata;
    end
  end

endmodule
