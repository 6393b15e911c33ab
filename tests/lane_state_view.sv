// The lane's pipeline state in one vector, bound into every lane for the clock watcher.
module lane_state_view (
  input  logic              head_valid,
  input  logic [3:0]        command_write,
  input  logic [3:0]        command_read,
  input  logic              b_port_valid,
  input  logic [4:0]        b_write,
  input  logic [4:0]        b_read,
  input  logic              load_port_valid,
  input  logic [1:0]        skid_valid,
  input  logic [7:0]        read_tags,
  input  logic [2:0]        mac_valid,
  input  logic [1:0]        busy,
  input  logic              next_buffer,
  input  logic              writeback_buffer,
  input  logic [3:0]        halves,
  input  logic [127:0]      tile0,
  input  logic [127:0]      tile1,
  input  logic [3:0]        bypass_valid,
  input  logic [1:0]        lost_cycles,
  output logic [303:0]      state
);

  assign state = {head_valid, command_write, command_read, b_port_valid, b_write, b_read, load_port_valid, skid_valid,
                  read_tags, mac_valid, busy, next_buffer, writeback_buffer, halves, tile0, tile1, bypass_valid,
                  lost_cycles};

endmodule

bind mxu_lane lane_state_view u_state_view (
  .head_valid       (u_cmdq.head_valid),
  .command_write    (u_cmdq.write_pointer),
  .command_read     (u_cmdq.read_pointer),
  .b_port_valid     (u_bqueue.port_valid),
  .b_write          (u_bqueue.write_pointer),
  .b_read           (u_bqueue.read_pointer),
  .load_port_valid  (u_ldport.port_valid),
  .skid_valid       (u_ldport.skid_valid),
  .read_tags        ({u_execute.step_valid, u_execute.c_valid, u_execute.source_valid, u_execute.store_valid,
                      u_execute.a_done, u_execute.c_done, u_execute.b_done, u_execute.store_done}),
  .mac_valid        ({u_mac.operand_valid, u_mac.product_valid, u_mac.sum_valid}),
  .busy             (u_acc.busy),
  .next_buffer      (u_acc.next_buffer),
  .writeback_buffer (u_acc.writeback_buffer),
  .halves           (u_acc.halves),
  .tile0            (u_acc.g_buffer[0].tile),
  .tile1            (u_acc.g_buffer[1].tile),
  .bypass_valid     ({g_bank[3].u_bank.bypass_valid, g_bank[2].u_bank.bypass_valid, g_bank[1].u_bank.bypass_valid,
                      g_bank[0].u_bank.bypass_valid}),
  // The base write arbiter keeps no count of lost cycles.
`ifdef SECOND_REVISION
  .lost_cycles      (u_wrarb.lost_cycles),
`else
  .lost_cycles      (2'd0),
`endif
  .state            ()
);
