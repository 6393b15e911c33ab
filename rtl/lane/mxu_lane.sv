// Lane partition: a quarter of the register file, its MAC array and the feedthroughs.
module mxu_lane
  import mxu_pkg::*;
#(
  parameter int MACS_PER_LANE = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           lane_id,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,
  input  logic [DOWN_BITS-1:0] dn_in,
  output logic [UP_BITS-1:0]   up_out,
  input  logic [DOWN_BITS-1:0] fwd_in,
  output logic [DOWN_BITS-1:0] fwd_out,
  input  logic [UP_BITS-1:0]   bwd_in,
  output logic [UP_BITS-1:0]   bwd_out
);

  down_t                        down;
  up_t                          up;

  logic                         head_valid;
  lane_cmd_t                    head_cmd;
  logic [1:0]                   head_a_bank;
  logic [1:0]                   head_b_bank;
  logic [1:0]                   head_c_bank;
  logic [1:0]                   head_store_bank;
  logic                         leave;

  logic                         b_available;
  logic                         b_pop;
  logic [EG_BITS-1:0]           b_popped;

  logic                         load_valid;
  logic                         load_from_skid;
  logic [6:0]                   load_entry;
  logic [3:0]                   load_banks;
  logic [3:0]                   load_low_bank;
  logic [LANE_BITS-1:0]         port_data;
  logic [LANE_BITS-1:0]         skid_data;
  logic                         load_grant;
  logic [2:0]                   held_valid;
  logic [2:0][4:0]              held_reg;
  logic [2:0][2:0]              held_line;

  logic [1:0]                   writeback_pending;
  logic [1:0]                   writeback_bank;
  logic [4:0]                   writeback_reg;
  logic [2:0]                   writeback_slot;
  logic [LANE_BITS-1:0]         writeback_data;
  logic [3:0]                   writeback_request;
  logic [3:0]                   writeback_grant;
  logic [1:0]                   writeback_written;
  logic                         writeback_done;
  logic [3:0]                   write_enable;
  logic [3:0][6:0]              write_address;
  logic [3:0][63:0]             write_data;

  logic                         c_request;
  logic [1:0]                   c_low_bank;
  logic [6:0]                   c_entry;
  logic                         store_request;
  logic [1:0]                   store_low_bank;
  logic [6:0]                   store_entry;
  logic                         a_request;
  logic [1:0]                   a_bank;
  logic [6:0]                   a_entry;
  logic                         b_request;
  logic [1:0]                   b_bank;
  logic [6:0]                   b_entry;
  logic [NUM_BANKS-1:0]         c_grant;
  logic [NUM_BANKS-1:0]         store_grant;
  logic [NUM_BANKS-1:0]         a_grant;
  logic [NUM_BANKS-1:0]         b_grant;
  logic [NUM_BANKS-1:0][63:0]   bank_data;

  logic                         buffer_free;
  logic                         next_buffer;
  logic                         allocate;
  logic                         step_valid;
  logic [EG_BITS-1:0]           step_a;
  logic                         step_buffer;
  logic                         step_from_zero;
  logic                         step_last;
  logic                         c_valid;
  logic                         c_buffer;
  logic [LANE_BITS-1:0]         c_data;
  logic                         source_valid;
  logic [2:0]                   source_seq;
  logic [EG_BITS-1:0]           source_data;
  logic                         store_valid;
  logic [LANE_BITS-1:0]         store_data;

  logic                         sum_valid;
  logic                         sum_buffer;
  logic [1:0]                   sum_base;
  logic                         sum_last;
  logic [1:0][1:0][17:0]        sums;

  // FEEDTHROUGHS
  assign fwd_out = fwd_in;
  assign bwd_out = bwd_in;

  // The flow replaces this with the lane's four stitched chains.
  assign scan_out = scan_in;

  // BUNDLES
  assign down   = down_t'(dn_in);
  assign up_out = UP_BITS'(up);

  // COMMANDS
  mxu_lane_cmdq u_cmdq (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (down.cmd_valid),
    .in_cmd          (down.cmd),
    .head_valid      (head_valid),
    .head_cmd        (head_cmd),
    .head_a_bank     (head_a_bank),
    .head_b_bank     (head_b_bank),
    .head_c_bank     (head_c_bank),
    .head_store_bank (head_store_bank),
    .leave           (leave)
  );

  mxu_lane_bqueue u_bqueue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (down.b_valid),
    .in_data     (down.b_data),
    .available   (b_available),
    .pop         (b_pop),
    .popped_data (b_popped)
  );

  // LOAD PORT AND BANK WRITES
  mxu_lane_ldport u_ldport (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (down.ld_valid),
    .in_reg          (down.ld_reg),
    .in_line         (down.ld_line),
    .in_data         (down.ld_data),
    .ld_ready        (up.ld_ready),
    .write_valid     (load_valid),
    .write_from_skid (load_from_skid),
    .write_entry     (load_entry),
    .write_banks     (load_banks),
    .write_low_bank  (load_low_bank),
    .port_data       (port_data),
    .skid_data       (skid_data),
    .write_grant     (load_grant),
    .held_valid      (held_valid),
    .held_reg        (held_reg),
    .held_line       (held_line)
  );

  mxu_lane_wrarb u_wrarb (
    .clk               (clk),
    .rst_n             (rst_n),
    .load_request      (load_valid),
    .load_banks        (load_banks),
    .writeback_request (writeback_request),
    .load_grant        (load_grant),
    .writeback_grant   (writeback_grant)
  );

  mxu_lane_wrsteer u_wrsteer (
    .load_grant        (load_grant),
    .load_from_skid    (load_from_skid),
    .load_entry        (load_entry),
    .load_banks        (load_banks),
    .load_low_bank     (load_low_bank),
    .port_data         (port_data),
    .skid_data         (skid_data),
    .writeback_pending (writeback_pending),
    .writeback_bank    (writeback_bank),
    .writeback_reg     (writeback_reg),
    .writeback_slot    (writeback_slot),
    .writeback_data    (writeback_data),
    .writeback_request (writeback_request),
    .writeback_grant   (writeback_grant),
    .writeback_written (writeback_written),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data)
  );

  // READ GRANTS
  mxu_lane_execute u_execute (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_id         (lane_id),
    .head_valid      (head_valid),
    .head_cmd        (head_cmd),
    .head_a_bank     (head_a_bank),
    .head_b_bank     (head_b_bank),
    .head_c_bank     (head_c_bank),
    .head_store_bank (head_store_bank),
    .leave           (leave),
    .held_valid      (held_valid),
    .held_reg        (held_reg),
    .held_line       (held_line),
    .b_available     (b_available),
    .b_pop           (b_pop),
    .buffer_free     (buffer_free),
    .next_buffer     (next_buffer),
    .allocate        (allocate),
    .c_request       (c_request),
    .c_low_bank      (c_low_bank),
    .c_entry         (c_entry),
    .store_request   (store_request),
    .store_low_bank  (store_low_bank),
    .store_entry     (store_entry),
    .a_request       (a_request),
    .a_bank          (a_bank),
    .a_entry         (a_entry),
    .b_request       (b_request),
    .b_bank          (b_bank),
    .b_entry         (b_entry),
    .c_grant         (c_grant),
    .store_grant     (store_grant),
    .a_grant         (a_grant),
    .b_grant         (b_grant),
    .bank_data       (bank_data),
    .step_valid      (step_valid),
    .step_a          (step_a),
    .step_buffer     (step_buffer),
    .step_from_zero  (step_from_zero),
    .step_last       (step_last),
    .c_valid         (c_valid),
    .c_buffer        (c_buffer),
    .c_data          (c_data),
    .source_valid    (source_valid),
    .source_seq      (source_seq),
    .source_data     (source_data),
    .store_valid     (store_valid),
    .store_data      (store_data)
  );

  // BANKS
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    mxu_lane_bank #(
      .BANK (2'(bank))
    ) u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .c_valid        (c_request),
      .c_low_bank     (c_low_bank),
      .c_entry        (c_entry),
      .store_valid    (store_request),
      .store_low_bank (store_low_bank),
      .store_entry    (store_entry),
      .a_valid        (a_request),
      .a_bank         (a_bank),
      .a_entry        (a_entry),
      .b_valid        (b_request),
      .b_bank         (b_bank),
      .b_entry        (b_entry),
      .c_grant        (c_grant[bank]),
      .store_grant    (store_grant[bank]),
      .a_grant        (a_grant[bank]),
      .b_grant        (b_grant[bank]),
      .write_enable   (write_enable[bank]),
      .write_address  (write_address[bank]),
      .write_data     (write_data[bank]),
      .read_data      (bank_data[bank])
    );
  end

  // MAC ARRAY AND ACCUMULATORS
  mxu_lane_mac #(
    .MACS_PER_LANE (MACS_PER_LANE)
  ) u_mac (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .step_valid     (step_valid),
    .step_a         (step_a),
    .step_b         (b_popped),
    .step_buffer    (step_buffer),
    .step_from_zero (step_from_zero),
    .step_last      (step_last),
    .sum_valid      (sum_valid),
    .sum_buffer     (sum_buffer),
    .sum_base       (sum_base),
    .sum_last       (sum_last),
    .sums           (sums)
  );

  mxu_lane_acc u_acc (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .allocate          (allocate),
    .allocate_reg      (head_cmd.c_reg),
    .allocate_slot     (head_cmd.c_slot),
    .allocate_bank     (head_c_bank),
    .buffer_free       (buffer_free),
    .next_buffer       (next_buffer),
    .c_valid           (c_valid),
    .c_buffer          (c_buffer),
    .c_data            (c_data),
    .sum_valid         (sum_valid),
    .sum_buffer        (sum_buffer),
    .sum_base          (sum_base),
    .sum_last          (sum_last),
    .sums              (sums),
    .writeback_pending (writeback_pending),
    .writeback_bank    (writeback_bank),
    .writeback_reg     (writeback_reg),
    .writeback_slot    (writeback_slot),
    .writeback_data    (writeback_data),
    .writeback_written (writeback_written),
    .writeback_done    (writeback_done)
  );

  // UP BUNDLE
  mxu_lane_upreg u_upreg (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .credit         (leave),
    .source_valid   (source_valid),
    .source_seq     (source_seq),
    .source_data    (source_data),
    .store_valid    (store_valid),
    .store_data     (store_data),
    .writeback_done (writeback_done),
    .cmd_credit     (up.cmd_credit),
    .b_valid        (up.b_valid),
    .b_seq          (up.b_seq),
    .b_data         (up.b_data),
    .st_valid       (up.st_valid),
    .st_data        (up.st_data),
    .wb_done        (up.wb_done)
  );

endmodule
