// Integrated clock gate

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // open for a synchronous reset too, so it reaches the flops behind the gate
  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
