// DAC pin capture, one I/Q word pair per sample
`timescale 1ns / 1ps

module dac_capture (
  input logic        dac_clock,
  input logic [13:0] dac_data
);

  // The I word is taken just after the rising edge of dac_clock and the Q word
  // just after the next falling edge, where the output registers have settled
  // in simulation.
  real sample_delay = 0.5;

  bit enable;
  bit offset_binary;

  // With stamped set, every sample is kept with the time of its rising edge
  // and nothing is dropped, for a comparison made after the run.
  bit stamped;
  realtime rising_time;
  realtime stamps[$];
  bit aligned;
  int skipped;
  int i_words[$];
  int q_words[$];
  int i_word;
  int q_word;

  initial void'($value$plusargs("dac_sample_delay=%f", sample_delay));

  function automatic int to_signed(input logic [13:0] word);
    logic [13:0] value = offset_binary ? {~word[13], word[12:0]} : word;
    return int'($signed(value));
  endfunction

  always @(posedge dac_clock) begin
    rising_time = $realtime;
    #(sample_delay * 1ns);
    i_word = to_signed(dac_data);
  end

  // Words before the first non-zero one are counted and dropped.
  always @(negedge dac_clock) begin
    #(sample_delay * 1ns);
    if (stamped) begin
      stamps.push_back(rising_time);
      i_words.push_back(i_word);
      q_words.push_back(to_signed(dac_data));
    end else if (enable) begin
      q_word = to_signed(dac_data);
      if (!aligned && (i_word != 0 || q_word != 0)) aligned = 1;
      if (aligned) begin
        i_words.push_back(i_word);
        q_words.push_back(q_word);
      end else begin
        skipped++;
      end
    end
  end

endmodule
