// Frame markers delayed alongside the data
module fft_markers #(
  parameter int LATENCY = 1
) (
  input  logic clk, rst,
  input  logic in_valid, in_first,
  output logic out_valid, out_first
);

  logic [LATENCY:0] valid_line, first_line;

  assign valid_line[0] = in_valid;
  assign first_line[0] = in_valid && in_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_line[LATENCY:1] <= '0;
      first_line[LATENCY:1] <= '0;
    end else begin
      valid_line[LATENCY:1] <= valid_line[LATENCY-1:0];
      first_line[LATENCY:1] <= first_line[LATENCY-1:0];
    end
  end

  assign out_valid = valid_line[LATENCY];
  assign out_first = first_line[LATENCY];

endmodule
