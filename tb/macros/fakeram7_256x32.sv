// Simulation model of fakeram7_256x32: a write replaces the word, read data is registered
module fakeram7_256x32 (
  output logic [31:0]   rd_out,
  input  logic [7:0]    addr_in,
  input  logic          we_in,
  input  logic [31:0]   wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [31:0] mem [256];

  // An unknown enable or address corrupts the whole array, as in the kit model
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
      end
      else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
