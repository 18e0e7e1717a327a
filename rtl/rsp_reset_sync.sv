// ============================================================================
// rsp_reset_sync.sv    Reset synchronizer with scan bypass
// ============================================================================

module rsp_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic mem_enable,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  if (SYNC_ASSERT) begin : g_sync_assert
    logic stage3;

    // Assertion is synchronized too, so that macro enables fall one clock
    // before the rest of the domain is cleared (plan, section 3.1)
    always_ff @(posedge clk) begin
      stage1 <= rst_n;
      stage2 <= stage1;
      stage3 <= stage2;
    end

    assign mem_enable = scan_mode ? rst_n : stage2;
    assign rst_sync_n = scan_mode ? rst_n : stage3;
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end

    assign mem_enable = scan_mode ? rst_n : stage2;
    assign rst_sync_n = scan_mode ? rst_n : stage2;
  end

endmodule
