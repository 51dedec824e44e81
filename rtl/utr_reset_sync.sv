// Reset synchronizer

module utr_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  generate
    if (SYNC_ASSERT) begin : g_sync_assert
      // Sample the port like data, so both edges of the reset land on a clock edge
      always_ff @(posedge clk) begin
        stage <= {stage[0], rst_n_in};
      end
    end else begin : g_async_assert
      always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
          stage <= 2'b00;
        end else begin
          stage <= {stage[0], 1'b1};
        end
      end
    end
  endgenerate

  // Bypass in test mode
  assign rst_n_out = test_mode ? rst_n_in : stage[1];

endmodule
