// Signed 18x18 product on one MULT18X18D, registered before and twice after
module tone_product (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] product
);

  logic signed [17:0] a_operand, b_operand;
  logic signed [35:0] product_raw;

  // The operand registers drive nothing but the multiplier, so the placer can
  // put them beside it. keep stops synthesis from merging them with equal
  // registers elsewhere, which would give them a fanout across DSP blocks.
  // Each has a block of its own because keep reaches only the first register
  // of a block.
  (* keep *) always_ff @(posedge clk)
    a_operand <= a;

  (* keep *) always_ff @(posedge clk)
    b_operand <= b;

  // The second product register lets the first one sit beside the DSP as well.
  always_ff @(posedge clk) begin
    product_raw <= a_operand * b_operand;
    product <= product_raw;
  end

endmodule
