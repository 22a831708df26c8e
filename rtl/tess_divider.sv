// Division steps of one coordinate within a stage
module tess_divider #(
  parameter int DIGITS = 2,
  parameter int STEPS = 2
) (
  input  logic [8:0]              sum,
  input  logic [8:0]              carry,
  input  logic [5:0]              divisor,
  input  logic [DIGITS-1:0]       quotient,
  input  logic [DIGITS-1:0]       quotient_less,
  output logic [8:0]              next_sum,
  output logic [8:0]              next_carry,
  output logic [DIGITS+STEPS-1:0] next_quotient,
  output logic [DIGITS+STEPS-1:0] next_quotient_less
);

  // The quotient gains one digit per step, so every step has its own width.
  logic [STEPS:0][8:0]              step_sum;
  logic [STEPS:0][8:0]              step_carry;
  logic [STEPS:0][DIGITS+STEPS-1:0] step_quotient;
  logic [STEPS:0][DIGITS+STEPS-1:0] step_quotient_less;

  assign step_sum[0] = sum;
  assign step_carry[0] = carry;
  assign step_quotient[0] = (DIGITS + STEPS)'(quotient);
  assign step_quotient_less[0] = (DIGITS + STEPS)'(quotient_less);

  // chain the steps
  for (genvar i = 0; i < STEPS; i++) begin : g_step
    logic [DIGITS+i:0] quotient_out;
    logic [DIGITS+i:0] quotient_less_out;

    tess_divider_step #(.DIGITS(DIGITS + i)) u_step (
      .sum(step_sum[i]),
      .carry(step_carry[i]),
      .divisor(divisor),
      .quotient(step_quotient[i][DIGITS+i-1:0]),
      .quotient_less(step_quotient_less[i][DIGITS+i-1:0]),
      .next_sum(step_sum[i + 1]),
      .next_carry(step_carry[i + 1]),
      .next_quotient(quotient_out),
      .next_quotient_less(quotient_less_out)
    );

    assign step_quotient[i + 1] = (DIGITS + STEPS)'(quotient_out);
    assign step_quotient_less[i + 1] = (DIGITS + STEPS)'(quotient_less_out);
  end

  assign next_sum = step_sum[STEPS];
  assign next_carry = step_carry[STEPS];
  assign next_quotient = step_quotient[STEPS];
  assign next_quotient_less = step_quotient_less[STEPS];

endmodule
