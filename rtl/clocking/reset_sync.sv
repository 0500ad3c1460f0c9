// Reset request into one domain, synchronous on both edges
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic request,
  output logic rst
);

  // The chain starts set, so the domain is in reset from configuration
  // until the request has been seen low in this clock.
  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  initial chain = '1;

  always_ff @(posedge clk) chain <= {chain[STAGES-2:0], request};

  assign rst = chain[STAGES-1];

endmodule
