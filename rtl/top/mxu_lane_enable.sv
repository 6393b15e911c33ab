// Enable of one lane's clock gate, open while the lane has work or may still change state.
module mxu_lane_enable (
  input  logic clk,
  input  logic lane_busy,      // commands to send or in the lane, results not written back
  input  logic align_valid,    // a load line may reach the lanes in the next cycle
  input  logic ld_ready,       // the lane's own, low while its skid holds a line
  output logic clock_on
);

  // The enable acts one cycle after its inputs. A load line in the align
  // register moves to the distribution register, enters the lane's port
  // register at the next edge and is written to its bank at the edge after
  // that, so the enable stays on for one cycle after its last wake.
  logic wake;
  logic wake_last;

  assign wake = lane_busy | align_valid | ~ld_ready;

  // No reset is needed. The lane's ld_ready is low from the first edge of
  // its reset until the edge after it, so the enable is on when the reset
  // ends and passes the edge at which ld_ready rises.
  always_ff @(posedge clk) begin
    wake_last <= wake;
    clock_on  <= wake | wake_last;
  end

endmodule
