// Single-port 256x32 SRAM on the kit macro fakeram7_256x32
module sram_256x32 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]  address,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data
);

  // Chip enable is held low during shift so that scan never writes the array
  fakeram7_256x32 ram (
    .clk    (clk),
    .ce_in  (chip_enable & ~scan_en),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
