// Behavioural model of the ECP5 ODDRX2F for simulation only
module ODDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK, ECLK, RST,
  input  logic D0, D1, D2, D3,
  output logic Q
);
  timeunit 1ns;
  timeprecision 1ps;

  // The cell divides ECLK by two on its own, cleared by RST, and moves the
  // word taken at the last SCLK edge into its output shifter on every second
  // rising ECLK edge, starting with the first edge after RST. The word
  // boundary thus follows the reset release and not SCLK. A cell agrees with
  // its CLKDIVF (CDIVX rises on the first ECLK edge after its own RST) only
  // when both left reset while ECLK was stopped; otherwise it runs one ECLK
  // period early or late against the others. RST clears the cell and Q.
  logic [3:0] word = '0;
  logic       load_next = 1'b1;
  logic       falling_data = 1'b0;
  logic       next_rising = 1'b0;
  logic       next_falling = 1'b0;
  logic       rising_q = 1'b0;
  logic       falling_q = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST)
      word <= '0;
    else
      word <= {D3, D2, D1, D0};
  end

  // SCLK rises a delta after the ECLK edge that makes it, so the word read
  // here is the one taken at the SCLK edge before
  always @(posedge ECLK or posedge RST) begin
    if (RST) begin
      load_next <= 1'b1;
      rising_q <= 1'b0;
      falling_data <= 1'b0;
      next_rising <= 1'b0;
      next_falling <= 1'b0;
    end else begin
      load_next <= !load_next;
      if (load_next) begin
        rising_q <= word[0];
        falling_data <= word[1];
        next_rising <= word[2];
        next_falling <= word[3];
      end else begin
        rising_q <= next_rising;
        falling_data <= next_falling;
      end
    end
  end

  always @(negedge ECLK or posedge RST) begin
    if (RST)
      falling_q <= 1'b0;
    else
      falling_q <= falling_data;
  end

  assign Q = ECLK ? rising_q : falling_q;
endmodule
