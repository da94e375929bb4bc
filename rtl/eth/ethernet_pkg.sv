// Ethernet CRC and Internet checksum helpers
package ethernet_pkg;

  // register value after a good frame has been shifted in with its FCS
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] state;
    state = crc;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      state = (state >> 1) ^ ((state[0] ^ data[bit_index]) ? 32'hEDB88320 : 32'h0);
    return state;
  endfunction

  // one's complement end-around carry of a running sum
  function automatic logic [15:0] fold_sum(input logic [31:0] sum);
    logic [16:0] partial;
    partial = {1'b0, sum[15:0]} + {1'b0, sum[31:16]};
    return partial[15:0] + {15'b0, partial[16]};
  endfunction

endpackage
