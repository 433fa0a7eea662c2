// Two-stage synchronizer without reset, so that it keeps the source's level through a reset of its own domain.
module synchronizer_noreset #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk) begin
    stage1 <= d;
    q      <= stage1;
  end

endmodule
