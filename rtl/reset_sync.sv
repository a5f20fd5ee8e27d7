// Reset synchroniser: asynchronous assertion, three-stage release
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  (* keep *) logic [2:0] sync_stage;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      sync_stage <= 3'b000;
    end else begin
      sync_stage <= {sync_stage[1:0], 1'b1};
    end
  end

  // Scan owns every register while test_mode is high
  assign rst = ~sync_stage[2] & ~test_mode;

endmodule
