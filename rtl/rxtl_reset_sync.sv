// Reset synchronizer giving a synchronous active-high reset for one domain.
module rxtl_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic stage1;
  logic stage2;
  logic rst_reg;

  // ASYNCHRONOUS STAGES
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // SYNCHRONOUS OUTPUT
  always_ff @(posedge clk) begin
    rst_reg <= !stage2;
  end

  // Scan takes direct control of the domain reset from the raw pin.
  assign rst_out = test_mode ? !rst_n_in : rst_reg;

endmodule
