// ==========================================================================
// ste_reset_sync.sv  two-stage reset synchronizer
// ==========================================================================

module ste_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  // Both edges of the pin are synchronized, because every register behind
  // this wrapper uses a synchronous reset.
  always_ff @(posedge clk) begin
    first_stage  <= rst_n_async;
    second_stage <= first_stage;
  end

  assign rst_n_sync = second_stage;

endmodule
