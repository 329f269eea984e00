// Two-flop synchronizer for one level signal
module vlsu_sync #(
  parameter logic RESET_VALUE = 1'b0,
  parameter bit ASYNC_RESET = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta_q;
  logic sync_q;

  if (ASYNC_RESET) begin : g_async
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        meta_q <= RESET_VALUE;
        sync_q <= RESET_VALUE;
      end else begin
        meta_q <= d;
        sync_q <= meta_q;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        meta_q <= RESET_VALUE;
        sync_q <= RESET_VALUE;
      end else begin
        meta_q <= d;
        sync_q <= meta_q;
      end
    end
  end

  assign q = sync_q;

endmodule
