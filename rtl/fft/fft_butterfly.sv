// Radix-2 butterfly on the two lanes, optionally turning the lower input by +j
module fft_butterfly #(
  parameter int TURN_BIT = -1   // phase bit that selects j*lower, -1 for none
) (
  input  logic        clk, rst,
  input  logic        in_valid, in_first,
  // Only a turned butterfly uses these.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        next_valid, next_first, // in_valid and in_first a clock ahead
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [71:0] in_data,            // upper re, upper im, lower re, lower im
  output logic        out_valid, out_first,
  output logic [71:0] out_data
);

  logic [17:0] in_upper_re, in_upper_im, in_lower_re, in_lower_im;
  assign {in_upper_re, in_upper_im, in_lower_re, in_lower_im} = in_data;
  logic [17:0] out_upper_re, out_upper_im, out_lower_re, out_lower_im;
  assign out_data = {out_upper_re, out_upper_im, out_lower_re, out_lower_im};

  fft_markers #(.LATENCY(1)) markers (
    .clk, .rst, .in_valid, .in_first, .out_valid, .out_first);

  // j*(re, im) = (-im, re) folded into the adders
  // The turn picks the lower operands ahead of four adders, and the negated
  // operand enters inverted with a carry in, so each output keeps one carry
  // chain instead of a sum and a difference behind a multiplexer. The turn is
  // registered from the markers a clock ahead, because the commutator that
  // sends the markers may be placed far from the adders, and the real and
  // imaginary halves each get their own copy to halve its fan-out.
  if (TURN_BIT >= 0) begin : turned
    logic [6:0]  next_phase;
    (* local_copy *) logic turn_re, turn_im;
    logic [17:0] cross_re, cross_im;

    fft_phase position (.clk, .rst, .in_valid(next_valid), .in_first(next_first), .phase(next_phase));

    always_ff @(posedge clk) begin
      turn_re <= next_phase[TURN_BIT];
      turn_im <= next_phase[TURN_BIT];
    end

    assign cross_re = turn_re ? ~in_lower_im : in_lower_re;
    assign cross_im = turn_im ? in_lower_re : in_lower_im;

    always_ff @(posedge clk) begin
      out_upper_re <= in_upper_re + cross_re + 18'(turn_re);
      out_upper_im <= in_upper_im + cross_im;
      out_lower_re <= in_upper_re + ~cross_re + 18'(!turn_re);
      out_lower_im <= in_upper_im - cross_im;
    end

  end else begin : plain
    always_ff @(posedge clk) begin
      out_upper_re <= in_upper_re + in_lower_re;
      out_upper_im <= in_upper_im + in_lower_im;
      out_lower_re <= in_upper_re - in_lower_re;
      out_lower_im <= in_upper_im - in_lower_im;
    end
  end

endmodule
