// Oldest queue slot of a mask, counted from the queue head.
module mxu_oldest
  import mxu_pkg::*;
(
  input  logic [QUEUE_DEPTH-1:0] mask,
  input  logic [2:0]             head,
  output logic                   found,
  output logic [2:0]             slot
);

  logic [QUEUE_DEPTH-1:0] by_age;       // bit i is slot head + i
  logic [2:0]             age;

  assign by_age = QUEUE_DEPTH'({mask, mask} >> head);
  assign found  = |mask;

  always_comb begin
    age = 3'd0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (by_age[i]) begin
        age = 3'(i);
      end
    end
  end

  assign slot = head + age;

endmodule
