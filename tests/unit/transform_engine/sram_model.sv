// Single-port SRAM with a registered read, for the transform_engine testbench
module sram_model #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             chip_enable,
  input  logic             write_enable,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] memory [256];

  // Garbage after an idle or write cycle, so that stale read data is caught
  function automatic logic [WIDTH-1:0] garbage();
    for (int i = 0; i < WIDTH; i += 32)
      garbage[i +: 32] = $urandom;
  endfunction

  initial begin
    for (int i = 0; i < 256; i++)
      memory[i] = garbage();
  end

  always_ff @(posedge clk) begin
    if (chip_enable && write_enable)
      memory[address] <= write_data;
    if (chip_enable && !write_enable)
      read_data <= memory[address];
    else
      read_data <= garbage();
  end

endmodule
