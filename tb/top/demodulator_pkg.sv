// Demodulator link framing for the top-level testbench
`timescale 1ns / 1ps

package demodulator_pkg;

  localparam logic [31:0] MARKER = 32'h1ACFFC1D;
  localparam logic [5:0] IDLE = 6'h15;
  localparam logic [5:0] MARKER_START = MARKER[31:26];
  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;
  localparam int WORDS = 128;
  localparam int TYPE_ERRORS = 1;
  localparam int TYPE_FREQUENCIES = 2;
  localparam int SYMBOL_BITS = 6;

  typedef bit bits_t[$];
  typedef logic [5:0] symbols_t[$];
  typedef logic [31:0] link_words_t[$];

  function automatic logic [31:0] link_header(input int count, input int kind);
    return {16'(count), 8'(kind), 8'(WORDS)};
  endfunction

  function automatic void put_bits(ref bits_t stream, input logic [31:0] value, input int width);
    for (int i = width - 1; i >= 0; i--) stream.push_back(value[i]);
  endfunction

  // CRC-32 over header and payload, MSB first, not reflected
  function automatic logic [31:0] link_crc32(const ref bits_t stream, input int first, input int count);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int i = first; i < first + count; i++) begin
      bit feedback = crc[31] ^ stream[i];
      crc = crc << 1;
      if (feedback) crc ^= POLYNOMIAL;
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] frame_crc(input logic [31:0] frame_header, const ref link_words_t words,
                                            input int width);
    bits_t stream;
    put_bits(stream, frame_header, 32);
    foreach (words[i]) put_bits(stream, words[i], width);
    return link_crc32(stream, 0, stream.size());
  endfunction

  // Marker, header, payload and CRC as 6-bit symbols. The last symbol is
  // filled with the low bits of the idle symbol.
  function automatic symbols_t frame_symbols(input logic [31:0] frame_header, const ref link_words_t words,
                                             input int width, input logic [31:0] crc);
    bits_t stream;
    symbols_t symbols;
    int pad;
    put_bits(stream, MARKER, 32);
    put_bits(stream, frame_header, 32);
    foreach (words[i]) put_bits(stream, words[i], width);
    put_bits(stream, crc, 32);
    pad = (SYMBOL_BITS - stream.size() % SYMBOL_BITS) % SYMBOL_BITS;
    for (int i = pad - 1; i >= 0; i--) stream.push_back(IDLE[i]);
    for (int i = 0; i < stream.size(); i += SYMBOL_BITS) begin
      logic [5:0] symbol;
      for (int j = 0; j < SYMBOL_BITS; j++) symbol[5-j] = stream[i+j];
      symbols.push_back(symbol);
    end
    return symbols;
  endfunction

  // One frame as the testbench sends or expects it. time is in control
  // clocks of the model: CRC completion for inbound frames, departure for
  // outbound ones.
  class LinkFrame;
    longint time_clocks;
    int kind;
    logic [31:0] frame_header;
    logic [31:0] crc;
    link_words_t words;
  endclass

endpackage
