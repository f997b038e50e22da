// Two-stage synchronizer with random resolution, simulation only

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] late = '0;

  // resolve each changed bit to its old value for one extra cycle at random
  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (async_in[i] != stage1[i] && !late[i] && $urandom_range(1, 0) == 1) begin
        late[i] <= 1'b1;
      end else begin
        stage1[i] <= async_in[i];
        late[i] <= 1'b0;
      end
    end
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule
