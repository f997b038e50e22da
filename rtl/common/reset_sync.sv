// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic early_rst_n,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // assert and release on the clock, since every flop resets synchronously
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  assign early_rst_n = stage1;
  assign sync_rst_n = stage2;

endmodule
