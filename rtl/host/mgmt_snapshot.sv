// Multi-bit snapshot crossing by hold register and toggle handshake.
// The source loads its hold register whenever the last load has been
// acknowledged, and the destination copies it once per load, so every copy is
// one whole source value. Unlike handshake_sync, the hold register has no
// reset: a source reset would otherwise change it under a copy in flight.
module mgmt_snapshot #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data
);

  logic [WIDTH-1:0] hold;
  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;

  // source side
  sync_bit u_acknowledge_sync (.clk(src_clk), .rst(src_rst), .d(acknowledge), .q(acknowledge_sync));

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      request <= 1'b0;
    end else if (request == acknowledge_sync) begin
      hold <= src_data;
      request <= !request;
    end
  end

  // destination side
  sync_bit u_request_sync (.clk(dst_clk), .rst(dst_rst), .d(request), .q(request_sync));

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      dst_data <= '0;
      acknowledge <= 1'b0;
    end else if (request_sync != acknowledge) begin
      dst_data <= hold;
      acknowledge <= request_sync;
    end
  end

endmodule
