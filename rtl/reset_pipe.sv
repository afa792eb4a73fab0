// Reset entry: two registers on the active-low pin, then a pipelined active-high reset
module reset_pipe #(
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic [1:0]       entry;
  logic [DEPTH-1:0] pipe;

  always_ff @(posedge clk) begin
    entry <= {entry[0], reset_n};
  end

  always_ff @(posedge clk) begin
    pipe[0] <= ~entry[1];
    for (int i = 1; i < DEPTH; i++) begin
      pipe[i] <= pipe[i-1];
    end
  end

  assign reset = pipe[DEPTH-1];

endmodule
