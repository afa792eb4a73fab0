// Signed product plus addend as two carry-save rows, modulo 2^WIDTH, from radix-4 Booth rows
module booth_multiplier #(
  parameter int A_WIDTH = 24,
  parameter int WIDTH = 40,
  parameter bit ADD = 1'b0
) (
  input  logic signed [A_WIDTH-1:0] multiplicand,
  input  logic signed [15:0]        multiplier,
  input  logic [WIDTH-1:0]          addend,
  output logic [WIDTH-1:0]          product_sum,
  output logic [WIDTH-1:0]          product_carry
);

  localparam int DIGITS = 8;

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
    compress = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Booth rows
  // A negative digit inverts its row and adds one at the row's LSB through the correction row.
  logic [WIDTH-1:0] extended;
  logic [WIDTH-1:0] rows [DIGITS];
  logic [WIDTH-1:0] correction;

  assign extended = WIDTH'(multiplicand);

  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic high;
    logic middle;
    logic low;
    logic one;
    logic two;

    assign high = multiplier[2*i+1];
    assign middle = multiplier[2*i];
    if (i == 0) begin : first
      assign low = 1'b0;
    end else begin : other
      assign low = multiplier[2*i-1];
    end
    assign one = middle ^ low;
    assign two = high && !middle && !low || !high && middle && low;
    assign rows[i] = (({WIDTH{one}} & extended | {WIDTH{two}} & (extended << 1)) ^ {WIDTH{high}}) << (2 * i);
  end

  always_comb begin
    correction = '0;
    for (int i = 0; i < DIGITS; i++) begin
      correction[2*i] = multiplier[2*i+1];
    end
  end

  // Carry-save tree, nine rows and the addend down to two
  logic [WIDTH-1:0] level1 [6];
  logic [WIDTH-1:0] level2 [4];
  logic [WIDTH-1:0] level3 [2];
  logic [WIDTH-1:0] level4 [2];
  logic [WIDTH-1:0] level5 [2];

  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], correction);
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level2[3]);
  if (ADD) begin : with_addend
    assign {level5[1], level5[0]} = compress(level4[0], level4[1], addend);
  end else begin : without_addend
    logic [WIDTH-1:0] unused_addend;

    assign unused_addend = addend;
    assign level5 = level4;
  end

  assign product_sum = level5[0];
  assign product_carry = level5[1];

endmodule
