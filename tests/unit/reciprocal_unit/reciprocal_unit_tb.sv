// Reciprocal unit against exact integer division, with its latency measured
module reciprocal_unit_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        operand_valid = 1'b0;
  logic [32:0] divisor = '0;
  logic        quotient_taken = 1'b0;
  logic        quotient_valid;
  logic [23:0] quotient;
  logic [5:0]  quotient_shift;
  logic        divisor_zero;

  always #5 clk = ~clk;

  reciprocal_unit dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .operand_valid(operand_valid),
    .divisor(divisor),
    .quotient_taken(quotient_taken),
    .quotient_valid(quotient_valid),
    .quotient(quotient),
    .quotient_shift(quotient_shift),
    .divisor_zero(divisor_zero)
  );

  // Reference
  function automatic logic [5:0] leading_zeros(input logic [32:0] value);
    leading_zeros = 6'd33;
    for (int i = 0; i <= 32; i++) begin
      if (value[i]) begin
        leading_zeros = 6'(32 - i);
      end
    end
  endfunction

  function automatic logic [23:0] expected_quotient(input logic [32:0] value);
    logic [63:0] normalized;
    normalized = 64'(value) << leading_zeros(value);
    expected_quotient = 24'(((64'd1 << 56) - 64'd1) / normalized);
  endfunction

  // Operand sources
  logic [32:0] pending[$];
  logic [32:0] in_flight[$];
  longint      cycle = 0;
  longint      issue_cycle[$];
  bit          measured[$];
  int          latency_count = 0;
  int          checked = 0;
  int          failures = 0;
  int          latency_bound;
  int          worst_latency = 0;
  int          taken_percent = 100;

  function automatic logic [32:0] random_divisor();
    logic [32:0] value;
    logic [63:0] target;
    case ($urandom_range(0, 5))
      0: value = 33'({$urandom, $urandom});
      1: value = 33'({$urandom, $urandom}) >> $urandom_range(0, 32);
      2: begin
        // Divisor near a quotient step, where the final correction decides the result
        target = 64'd8388608 + 64'($urandom_range(0, 8388607));
        value = 33'((((64'd1 << 56) - 64'd1) / target) + 64'($urandom_range(0, 2)) - 64'd1);
        value = value >> $urandom_range(0, 32);
      end
      3: begin
        // Divisor at an edge of a selection interval
        value = {1'b1, 3'($urandom_range(0, 7)), 29'd0} + 33'($signed($urandom_range(0, 8)) - 4);
        value = value >> $urandom_range(0, 32);
      end
      4: value = (33'd1 << $urandom_range(0, 32)) - 33'($urandom_range(0, 2)) + 33'($urandom_range(0, 2));
      default: value = 33'($urandom_range(1, 65535)) * 33'($urandom_range(1, 131071));
    endcase
    return value;
  endfunction

  initial begin
    int random_count;
    if (!$value$plusargs("latency_bound=%d", latency_bound)) begin
      latency_bound = 17;
    end
    if (!$value$plusargs("random=%d", random_count)) begin
      random_count = 100000;
    end

    pending.push_back(33'd0);
    pending.push_back(33'd1);
    pending.push_back(33'h1_FFFF_FFFF);
    for (int k = 0; k <= 32; k++) begin
      pending.push_back(33'd1 << k);
      pending.push_back((33'd1 << k) + 33'd1);
      pending.push_back((33'd1 << k) - 33'd1);
    end
    for (int i = 0; i < 8; i++) begin
      for (int low = -2; low <= 2; low++) begin
        pending.push_back({1'b1, 3'(i), 29'd0} + 33'(low));
      end
    end
    for (int i = 0; i < random_count; i++) begin
      pending.push_back(random_divisor());
    end
  end

  // Caller model
  // At most two operations are held in the unit, and operands are at least 13 cycles apart.
  int since_issue = 100;
  int phase_cycles = 0;

  always @(negedge clk) begin
    operand_valid <= 1'b0;
    if (!reset) begin
      phase_cycles++;
      if (phase_cycles % 50000 == 0) begin
        taken_percent = taken_percent == 100 ? 30 : 100;
      end
      quotient_taken <= $urandom_range(1, 100) <= taken_percent;
      if (pending.size() > 0 && in_flight.size() < 2 && since_issue >= 13
          && (taken_percent == 100 || $urandom_range(0, 3) == 0)) begin
        operand_valid <= 1'b1;
        divisor <= pending.pop_front();
        since_issue = 0;
      end else begin
        since_issue++;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (operand_valid) begin
      measured.push_back(in_flight.size() == 0);
      in_flight.push_back(divisor);
      issue_cycle.push_back(cycle);
    end
  end

  // Latency is counted from the cycle the operand is presented to the first cycle its quotient
  // is valid, for operands that found the unit empty and so cannot be held up by an older result.
  logic quotient_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset && quotient_valid && !quotient_seen && measured[0]) begin
      longint latency;
      latency_count++;
      latency = cycle - issue_cycle[0];
      if (latency > worst_latency) begin
        worst_latency = int'(latency);
      end
      if (latency > latency_bound) begin
        $display("FAIL latency %0d cycles for divisor %0d exceeds %0d", latency, in_flight[0], latency_bound);
        failures++;
      end
      quotient_seen <= 1'b1;
    end
    if (!reset && quotient_valid && quotient_taken) begin
      logic [32:0] value;
      value = in_flight.pop_front();
      void'(issue_cycle.pop_front());
      void'(measured.pop_front());
      quotient_seen <= 1'b0;
      checked++;
      if (value == 33'd0) begin
        if (!divisor_zero) begin
          $display("FAIL divisor 0 without zero flag");
          failures++;
        end
      end else if (divisor_zero || quotient != expected_quotient(value) || quotient_shift != leading_zeros(value)) begin
        if (failures < 10) begin
          $display("FAIL divisor %0d: quotient %0d shift %0d zero %0d, expected %0d shift %0d", value, quotient,
                   quotient_shift, divisor_zero, expected_quotient(value), leading_zeros(value));
        end
        failures++;
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    wait (pending.size() == 0 && in_flight.size() == 0);
    repeat (20) @(posedge clk);
    if (quotient_valid) begin
      $display("FAIL quotient valid with no operation outstanding");
      failures++;
    end
    $display("reciprocal_unit: %0d quotients checked, latency measured on %0d, worst %0d cycles (bound %0d)", checked,
             latency_count, worst_latency, latency_bound);
    if (latency_count == 0) begin
      $display("FAIL no latency measured");
      failures++;
    end
    if (failures == 0 && checked > 0) begin
      $display("PASS reciprocal_unit");
      $display("1 passed, 0 failed");
    end else begin
      $display("FAIL reciprocal_unit: %0d errors", failures);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
