// Reset synchronizer

module tse_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic clear_n;
  logic meta_q;
  logic sync_q;
  logic hold1_q;
  logic hold2_q;

  // release the asynchronous clear in scan so the chain flops own the reset
  assign clear_n = async_rst_n | scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Retime the synchronizer output through two flops without an asynchronous
  // clear, so that assertion also reaches synchronous-reset logic on a clock edge.
  always_ff @(posedge clk) begin
    hold1_q <= sync_q;
    hold2_q <= hold1_q;
  end

  assign sync_rst_n = hold2_q;

endmodule
