// Load port register, tag decode, return buffer and its drain.
module mxu_load_path
  import mxu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // LOAD PORT
  input  logic                               ld_valid,
  input  logic [5:0]                         ld_tag,
  input  logic [LINE_BITS-1:0]               ld_data,
  output logic                               ld_ready,

  // QUEUE STATE
  input  logic                               alloc_load,       // a load takes its tags at this edge
  input  logic [2:0]                         alloc_slot,
  input  logic [5:0]                         alloc_tail,
  input  logic                               alloc_misaligned,
  input  logic [5:0]                         tag_head,
  input  logic [6:0]                         tags_used,
  input  logic [2:0]                         queue_head,
  input  logic [QUEUE_DEPTH-1:0]             entry_live,       // load with register lines still to write
  input  logic [QUEUE_DEPTH-1:0]             entry_may_write,
  input  logic [QUEUE_DEPTH-1:0][5:0]        entry_base,
  input  logic [QUEUE_DEPTH-1:0][5:0]        entry_offset,
  input  logic [QUEUE_DEPTH-1:0][4:0]        entry_vreg,

  // LANES
  input  logic [NUM_LANES-1:0]               lane_ld_ready,
  output logic                               align_valid,      // a line may reach the lanes in the next cycle
  output logic                               dist_valid,
  output logic [2:0]                         dist_slot,
  output logic [4:0]                         dist_reg,
  output logic [2:0]                         dist_line,
  output logic [LINE_BITS-1:0]               dist_data,

  // EVENTS
  output logic                               ev_ld_line,
  output logic                               ev_stray_tag
);

  localparam int HALF_BITS = LINE_BITS / 2;

  logic                            ld_fire;
  logic [NUM_LANES-1:0]            ready_copy;
  logic                            lanes_ready;

  logic                            port_valid;
  logic                            port_first;       // first cycle of the line in the port register
  logic                            port_kept;        // the line was its load's in every cycle so far
  logic                            port_hold;
  logic [5:0]                      port_tag;
  logic [LINE_BITS-1:0]            port_data;
  logic                            port_in_window;
  logic [2:0]                      port_slot;
  logic [3:0]                      port_index;
  logic                            port_live;
  logic                            port_misaligned;
  logic                            port_in_order;
  logic                            port_go;
  logic                            port_bypass;
  logic                            port_write;
  logic                            port_drop;

  logic [NUM_TAGS-1:0][2:0]        tag_owner;
  logic [2*NUM_TAGS-1:0]           window_shifted;
  logic [NUM_TAGS-1:0]             alloc_window;

  logic [QUEUE_DEPTH-1:0]          entry_misaligned;
  logic [QUEUE_DEPTH-1:0]          mis_pending;
  logic                            mis_owner_valid;
  logic [2:0]                      mis_owner;
  logic [3:0]                      mis_next;
  logic [3:0]                      mis_expected;
  logic [5:0]                      mis_tag;
  logic                            mis_candidate;

  logic [NUM_TAGS-1:0]             taken;            // the tag's line has been accepted
  logic [NUM_TAGS-1:0]             taken_next;
  logic                            taken_active;
  logic                            taken_clk;
  logic [NUM_TAGS-1:0]             buffered;
  logic [NUM_TAGS-1:0]             buffered_next;
  logic [QUEUE_DEPTH-1:0]          entry_drains_any;
  logic [NUM_TAGS-1:0]             drainable;
  logic [NUM_TAGS-1:0]             drainable_next;
  logic [NUM_TAGS-1:0]             in_flight;
  logic [NUM_TAGS-1:0]             pickable;
  logic [7:0]                      group_any;
  logic [2:0]                      pick_group;
  logic [7:0]                      group_bits;
  logic [2:0]                      pick_bit;
  logic                            pick_enable;
  logic                            pick;
  logic [5:0]                      pick_tag;

  logic                            drain_valid;
  logic [5:0]                      drain_tag;
  logic                            drain_in_order;   // the next line of the oldest misaligned load
  logic [2:0]                      drain_slot;
  logic                            land_valid;
  logic [5:0]                      land_tag;
  logic                            land_in_order;
  logic [2:0]                      land_slot;
  logic [3:0]                      land_index;
  logic                            land_accept;
  logic                            land_cancel;

  logic                            buffer_enable;
  logic [5:0]                      buffer_address;
  logic [LINE_BITS-1:0]            buffer_read_data;
  logic                            buffer_clk;

  logic                            align_load;
  logic [2:0]                      align_slot;
  logic [3:0]                      align_index;
  logic                            align_misaligned;
  logic                            align_free;

  logic                            port_clk;
  logic                            owner_clk;
  logic                            tags_active;
  logic                            tags_clk;

  // LANE READY COPIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_copy <= '0;
    end else begin
      ready_copy <= lane_ld_ready;
    end
  end

  assign lanes_ready = &ready_copy;

  // PORT REGISTER
  // The port register keeps its line through a drain read and, unless the
  // line is dropped, through the landing after it. A line that waited for
  // the landing bypasses next instead of going to the buffer, which would
  // cost another drain read. ld_ready is low in every cycle that can keep
  // the line.
  assign ld_fire   = ld_valid & ld_ready;
  assign port_hold = port_valid & (drain_valid | (land_valid & port_live));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
      port_kept  <= 1'b0;
      ld_ready   <= 1'b0;
    end else begin
      port_valid <= ld_fire | port_hold;
      port_first <= ld_fire;
      port_kept  <= port_live;
      ld_ready   <= ~pick & ~(drain_valid & ~land_cancel & port_valid);
    end
  end

  mxu_icg u_port_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (ld_fire),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_tag  <= ld_tag;
    port_data <= ld_data;
  end

  // TAG OWNERS
  // A load writes its slot number at each of its 8 or 9 tags.
  assign window_shifted = {64'd0, alloc_misaligned ? 64'h1ff : 64'hff} << alloc_tail;
  assign alloc_window   = window_shifted[NUM_TAGS-1:0] | window_shifted[2*NUM_TAGS-1:NUM_TAGS];

  mxu_icg u_owner_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (alloc_load),
    .scan_en   (scan_en),
    .gated_clk (owner_clk)
  );

  always_ff @(posedge owner_clk) begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      if (alloc_load && alloc_window[t]) begin
        tag_owner[t] <= alloc_slot;
      end
    end
  end

  // TAG DECODE
  // A line is its load's when, in its first cycle in the port register,
  // its tag is in the window and has not delivered a line yet. The window
  // takes a load's tags one edge after its dispatch, so a line taken at
  // the dispatch edge is stray. A line that was stray stays stray while it
  // waits, even when a later load takes its tag.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry_kind
    assign entry_misaligned[e] = entry_offset[e] != 6'd0;
    assign entry_drains_any[e] = entry_may_write[e] & ~entry_misaligned[e];
  end

  assign port_in_window  = {1'b0, 6'(port_tag - tag_head)} < tags_used;
  assign port_slot       = tag_owner[port_tag];
  assign port_index      = 4'(port_tag - entry_base[port_slot]);
  assign port_live       = port_valid & port_in_window & ~taken[port_tag] & entry_live[port_slot]
                         & (port_first | port_kept);
  assign port_misaligned = entry_misaligned[port_slot];
  assign port_in_order   = mis_owner_valid & port_slot == mis_owner & port_index == mis_next;

  // BYPASS SELECT
  assign port_go     = port_valid & ~drain_valid & ~land_valid;
  assign port_bypass = port_go & port_live & align_free & entry_may_write[port_slot]
                     & (~port_misaligned | port_in_order);
  assign port_write  = port_go & port_live & ~port_bypass;
  assign port_drop   = port_valid & ~drain_valid & ~port_live;

  assign ev_ld_line   = ld_fire;
  assign ev_stray_tag = port_drop;

  // OLDEST MISALIGNED LOAD
  mxu_oldest u_mis_owner (
    .mask  (mis_pending),
    .head  (queue_head),
    .found (mis_owner_valid),
    .slot  (mis_owner)
  );

  assign align_load       = port_bypass | land_accept;
  assign align_slot       = land_accept ? land_slot : port_slot;
  assign align_index      = land_accept ? land_index : port_index;
  assign align_misaligned = entry_misaligned[align_slot];

  // mis_next counts the owner's memory lines that have entered the aligner.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mis_pending <= '0;
      mis_next    <= 4'd0;
    end else begin
      if (alloc_load && alloc_misaligned) begin
        mis_pending[alloc_slot] <= 1'b1;
      end
      if (align_load && align_misaligned) begin
        if (align_index == 4'd8) begin
          mis_pending[align_slot] <= 1'b0;
          mis_next                <= 4'd0;
        end else begin
          mis_next <= mis_next + 4'd1;
        end
      end
    end
  end

  // TAKEN TAGS
  // Allocation clears a load's tags, and an accepted line sets its own.
  always_comb begin
    taken_next = taken & ~({NUM_TAGS{alloc_load}} & alloc_window);
    if (port_bypass | port_write) begin
      taken_next[port_tag] = 1'b1;
    end
  end

  assign taken_active = alloc_load | port_bypass | port_write;

  mxu_icg u_taken_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (taken_active),
    .scan_en   (scan_en),
    .gated_clk (taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    if (!rst_n) begin
      taken <= '0;
    end else begin
      taken <= taken_next;
    end
  end

  // BUFFERED LINES
  always_comb begin
    buffered_next = buffered;
    if (port_write) begin
      buffered_next[port_tag] = 1'b1;
    end
    if (land_accept) begin
      buffered_next[land_tag] = 1'b0;
    end
  end

  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_drainable
    assign drainable_next[t] = buffered_next[t] & entry_drains_any[tag_owner[t]];
  end

  // Both vectors can change only while a line is buffered or being written.
  assign tags_active = (|buffered) | port_write;

  mxu_icg u_tags_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (tags_active),
    .scan_en   (scan_en),
    .gated_clk (tags_clk)
  );

  always_ff @(posedge tags_clk) begin
    if (!rst_n) begin
      buffered  <= '0;
      drainable <= '0;
    end else begin
      buffered  <= buffered_next;
      drainable <= drainable_next;
    end
  end

  // DRAIN PICK
  // Aligned lines come from the registered drainable vector. The oldest
  // misaligned load's next line is looked up directly, counting its lines
  // already in the drain pipeline, and goes first.
  assign in_flight = ({NUM_TAGS{drain_valid}} & (NUM_TAGS'(1) << drain_tag))
                   | ({NUM_TAGS{land_valid}} & (NUM_TAGS'(1) << land_tag));
  assign pickable  = drainable & ~in_flight;

  for (genvar g = 0; g < 8; g++) begin : g_group
    assign group_any[g] = |pickable[8*g+:8];
  end

  always_comb begin
    pick_group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        pick_group = 3'(g);
      end
    end
  end

  assign group_bits = pickable[8*pick_group+:8];

  always_comb begin
    pick_bit = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (group_bits[b]) begin
        pick_bit = 3'(b);
      end
    end
  end

  assign mis_expected  = mis_next + {3'd0, drain_valid & drain_in_order} + {3'd0, land_valid & land_in_order};
  assign mis_tag       = entry_base[mis_owner] + {2'd0, mis_expected};
  assign mis_candidate = mis_owner_valid & mis_expected <= 4'd8 & entry_may_write[mis_owner] & buffered[mis_tag];

  // No drain starts while the lanes hold the distribution stage, because
  // its line could not land.
  assign pick_enable = ~land_cancel & lanes_ready;
  assign pick        = pick_enable & (mis_candidate | (|group_any));
  assign pick_tag    = mis_candidate ? mis_tag : {pick_group, pick_bit};

  // DRAIN PIPELINE
  // A line that cannot land because the align register is held stays
  // buffered. Its read and the one behind it are dropped and picked again.
  assign land_accept = land_valid & align_free;
  assign land_cancel = land_valid & ~align_free;
  assign drain_slot  = tag_owner[drain_tag];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      land_valid  <= 1'b0;
    end else begin
      drain_valid <= pick;
      land_valid  <= drain_valid & ~land_cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      drain_tag      <= pick_tag;
      drain_in_order <= mis_candidate;
    end
    if (drain_valid) begin
      land_tag      <= drain_tag;
      land_in_order <= drain_in_order;
      land_slot     <= drain_slot;
      land_index    <= 4'(drain_tag - entry_base[drain_slot]);
    end
  end

  // RETURN BUFFER
  assign buffer_enable  = drain_valid | port_write;
  assign buffer_address = drain_valid ? drain_tag : port_tag;

  mxu_icg u_buffer_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (buffer_enable),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  mxu_rbuf_ram u_buffer_west (
    .clk          (buffer_clk),
    .enable       (buffer_enable),
    .write_enable (port_write),
    .address      (buffer_address),
    .write_data   (port_data[HALF_BITS-1:0]),
    .read_data    (buffer_read_data[HALF_BITS-1:0])
  );

  mxu_rbuf_ram u_buffer_east (
    .clk          (buffer_clk),
    .enable       (buffer_enable),
    .write_enable (port_write),
    .address      (buffer_address),
    .write_data   (port_data[LINE_BITS-1:HALF_BITS]),
    .read_data    (buffer_read_data[LINE_BITS-1:HALF_BITS])
  );

  // ALIGNER AND DISTRIBUTION
  mxu_aligner u_aligner (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (align_load),
    .load_data   (land_accept ? buffer_read_data : port_data),
    .load_slot   (align_slot),
    .load_reg    (entry_vreg[align_slot]),
    .load_index  (align_index),
    .load_offset (entry_offset[align_slot]),
    .free        (align_free),
    .lanes_ready (lanes_ready),
    .align_valid (align_valid),
    .dist_valid  (dist_valid),
    .dist_slot   (dist_slot),
    .dist_reg    (dist_reg),
    .dist_line   (dist_line),
    .dist_data   (dist_data)
  );

endmodule
