// Simulation model of fakeram7_2048x39: a write replaces the word, read data is registered
module fakeram7_2048x39 (
  output logic [38:0]   rd_out,
  input  logic [10:0]   addr_in,
  input  logic          we_in,
  input  logic [38:0]   wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [38:0] mem [2048];

  // An unknown enable or address corrupts the whole array, as in the kit model
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int i = 0; i < 2048; i++) begin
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
