// Dual-clock FIFO of received frames, from rgmii_rx to eth.
//
// The writer stores a frame's bytes and an end marker (bit 8 set), then
// commits the frame or rewinds it, so the reader only sees whole good frames.
// Both pointers cross as Gray codes that step by one per clock, and the reader
// streams one frame per request, two clocks behind its reads. The pointers are
// reset with the reader only, and a writer reset alone drops the frame in
// progress.
module frame_fifo #(
  parameter int ADDRESS_WIDTH = 12
) (
  input  logic       write_clk,
  input  logic       write_rst,             // drops entries since the last commit
  input  logic       write_enable,
  input  logic [8:0] write_data,
  input  logic       write_commit,          // entries so far, this cycle's included, become visible
  input  logic       write_rewind,          // entries since the last commit are dropped
  output logic [ADDRESS_WIDTH:0] write_space,

  input  logic       read_clk,
  input  logic       read_rst,              // resets the whole FIFO
  input  logic       read_frame,            // pulse, stream the next frame
  output logic       read_valid,
  output logic [8:0] read_data
);

  localparam int DEPTH = 1 << ADDRESS_WIDTH;

  typedef logic [ADDRESS_WIDTH:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t value);
    pointer_t result;
    result[ADDRESS_WIDTH] = value[ADDRESS_WIDTH];
    for (int i = ADDRESS_WIDTH - 1; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  logic [8:0] memory [DEPTH];

  // pointer reset on the write side
  // The write side clears its pointers only on read_rst, brought over here
  // with an asynchronous assert. If write_rst cleared them, the published
  // pointer would jump back and the reader would stream stale entries.
  logic [1:0] pointer_reset_chain;
  logic       pointer_rst;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge write_clk or posedge read_rst)
    if (read_rst)
      pointer_reset_chain <= 2'b11;
    else
      pointer_reset_chain <= {pointer_reset_chain[0], 1'b0};
  /* verilator lint_on SYNCASYNCNET */

  assign pointer_rst = pointer_reset_chain[1];

  // write side
  pointer_t write_pointer, commit_pointer, publish_pointer, publish_gray;
  pointer_t freed_gray, freed_gray_meta, freed_gray_sync, freed_sync;

  always_ff @(posedge write_clk)
    if (write_enable && !write_rst)
      memory[write_pointer[ADDRESS_WIDTH-1:0]] <= write_data;

  always_ff @(posedge write_clk) begin
    if (pointer_rst) begin
      write_pointer <= '0;
      commit_pointer <= '0;
    end else if (write_rst || write_rewind) begin
      write_pointer <= commit_pointer;
    end else begin
      if (write_enable)
        write_pointer <= write_pointer + 1'b1;

      if (write_commit)
        commit_pointer <= write_pointer + pointer_t'(write_enable);
    end
  end

  // The published pointer is cleared asynchronously because rgmii_rx may have
  // no clock while eth is reset, and a stale pointer would replay old frames.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge write_clk or posedge pointer_rst) begin
    if (pointer_rst) begin
      publish_pointer <= '0;
      publish_gray <= '0;
    end else if (publish_pointer != commit_pointer) begin
      publish_pointer <= publish_pointer + 1'b1;
      publish_gray <= to_gray(publish_pointer + 1'b1);
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge write_clk) begin
    if (pointer_rst) begin
      freed_gray_meta <= '0;
      freed_gray_sync <= '0;
      freed_sync <= '0;
      write_space <= pointer_t'(DEPTH);
    end else begin
      freed_gray_meta <= freed_gray;
      freed_gray_sync <= freed_gray_meta;
      freed_sync <= from_gray(freed_gray_sync);
      write_space <= pointer_t'(DEPTH) - (write_pointer - freed_sync);
    end
  end

  // read side
  pointer_t read_pointer, freed_pointer;
  pointer_t publish_gray_meta, publish_gray_sync, publish_sync;
  pointer_t issue_address;
  logic streaming, issue_valid;
  logic [8:0] fetch_data;

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      publish_gray_meta <= '0;
      publish_gray_sync <= '0;
      publish_sync <= '0;
    end else begin
      publish_gray_meta <= publish_gray;
      publish_gray_sync <= publish_gray_meta;
      publish_sync <= from_gray(publish_gray_sync);
    end
  end

  wire issue = streaming && read_pointer != publish_sync;
  wire end_of_frame = read_valid && read_data[8];

  always_ff @(posedge read_clk) begin
    fetch_data <= memory[read_pointer[ADDRESS_WIDTH-1:0]];
    read_data <= fetch_data;
  end

  // Reads run ahead of the consumer. At the end marker the reads already
  // issued are dropped and the read pointer goes back to just past it.
  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      streaming <= 1'b0;
      read_pointer <= '0;
      issue_valid <= 1'b0;
      read_valid <= 1'b0;
      freed_pointer <= '0;
      freed_gray <= '0;
    end else begin
      issue_valid <= issue && !end_of_frame;
      read_valid <= issue_valid && !end_of_frame;
      issue_address <= read_pointer;

      if (end_of_frame) begin
        streaming <= 1'b0;
        read_pointer <= freed_pointer;
      end else begin
        if (read_frame)
          streaming <= 1'b1;
        if (issue)
          read_pointer <= read_pointer + 1'b1;
      end

      if (issue_valid && !end_of_frame) begin
        freed_pointer <= issue_address + 1'b1;
        freed_gray <= to_gray(issue_address + 1'b1);
      end
    end
  end

endmodule
