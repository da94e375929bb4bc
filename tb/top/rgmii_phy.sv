// PHY side of the RGMII link, with a receive clock that drifts against the board reference
`timescale 1ns / 1ps

module rgmii_phy (
  input  logic       reset_n,
  output logic       rx_clk,
  output logic [3:0] rxd,
  output logic       rx_ctl,
  input  logic       tx_clk,
  input  logic [3:0] txd,
  input  logic       tx_ctl
);
  import host_pkg::*;

  localparam int PREAMBLE_BYTES = 7;
  localparam int GAP_BYTES = 12;

  // frames from the host to the card, and from the card to the host
  mailbox #(Frame) transmit = new();
  mailbox #(Frame) receive = new();

  real rx_ppm = 0.0;
  real tx_sample_delay = 2.0;
  realtime reset_settle = 1us;

  int rx_frames;
  int tx_frames;
  int tx_errors;

  initial begin
    void'($value$plusargs("rx_ppm=%f", rx_ppm));
    void'($value$plusargs("tx_sample_delay=%f", tx_sample_delay));
  end

  // reset tracking
  realtime released_at = 0;
  always @(posedge reset_n) released_at = $realtime;

  function automatic bit link_ready();
    return reset_n === 1'b1 && $realtime - released_at >= reset_settle;
  endfunction

  // receive symbols, one per byte time
  byte unsigned symbol_data[$];
  bit symbol_valid[$];
  bit symbol_error[$];

  function automatic void queue_symbol(input byte unsigned data, input bit valid, input bit error = 0);
    symbol_data.push_back(data);
    symbol_valid.push_back(valid);
    symbol_error.push_back(error);
  endfunction

  function automatic void queue_frame(Frame frame);
    bytes_t body = frame.data;
    logic [31:0] fcs = crc32(body);
    if (frame.bad_fcs) fcs ^= 32'h0000_0001;
    for (int i = 0; i < PREAMBLE_BYTES; i++) queue_symbol(8'h55, 1);
    queue_symbol(8'hD5, 1);
    foreach (body[i]) queue_symbol(body[i], 1);
    for (int i = 0; i < 4; i++) queue_symbol(fcs[8*i+:8], 1);
    for (int i = 0; i < GAP_BYTES; i++) queue_symbol(8'h00, 0);
    rx_frames++;
  endfunction

  // Receive clock and data. The data changes halfway between clock edges,
  // as from a PHY with its receive clock delay switched on. Edge times are
  // accumulated as reals, so the ppm offset holds on average although each
  // delay is rounded to the time precision.
  initial begin
    realtime half_period;
    realtime edge_time;
    byte unsigned data;
    bit valid;
    bit error;
    Frame frame;

    rx_clk = 1'b0;
    rxd = 4'h0;
    rx_ctl = 1'b0;
    #0;
    half_period = 4.0ns / (1.0 + rx_ppm * 1.0e-6);
    edge_time = $realtime + half_period;

    forever begin
      if (symbol_data.size() == 0 && link_ready() && transmit.try_get(frame)) queue_frame(frame);
      if (symbol_data.size() != 0) begin
        data = symbol_data.pop_front();
        valid = symbol_valid.pop_front();
        error = symbol_error.pop_front();
      end else begin
        data = 8'h00;
        valid = 1'b0;
        error = 1'b0;
      end

      #(edge_time - half_period / 2 - $realtime);
      rxd = data[3:0];
      rx_ctl = valid;
      #(edge_time - $realtime);
      rx_clk = 1'b1;
      edge_time += half_period;

      #(edge_time - half_period / 2 - $realtime);
      rxd = data[7:4];
      rx_ctl = valid ^ error;
      #(edge_time - $realtime);
      rx_clk = 1'b0;
      edge_time += half_period;
    end
  end

  // Transmit capture. TXD and TX_CTL are sampled a fixed delay after each
  // TXC edge, like a PHY with its transmit clock delay switched on.
  logic [3:0] low_nibble;
  logic low_ctl;
  bytes_t tx_bytes;
  bit in_frame;
  bit frame_error;
  int idle_bytes = GAP_BYTES;

  always @(posedge tx_clk) begin
    #(tx_sample_delay * 1ns);
    low_nibble = txd;
    low_ctl = tx_ctl;
  end

  always @(negedge tx_clk) begin
    #(tx_sample_delay * 1ns);
    take_byte({txd, low_nibble}, low_ctl, low_ctl ^ tx_ctl);
  end

  function automatic void tx_fail(input int frame, input string what);
    tx_errors++;
    $display("%t FAIL RGMII transmit frame %0d: %s", $realtime, frame, what);
  endfunction

  function automatic void take_byte(input byte unsigned data, input logic valid, input logic error);
    if (valid) begin
      if (!in_frame) begin
        in_frame = 1;
        frame_error = 0;
        tx_bytes = {};
        if (idle_bytes < GAP_BYTES) tx_fail(tx_frames + 1, $sformatf("gap of %0d bytes before it", idle_bytes));
      end
      if (error) frame_error = 1;
      tx_bytes.push_back(data);
    end else begin
      if (in_frame) finish_frame();
      in_frame = 0;
      if (idle_bytes < GAP_BYTES) idle_bytes++;
    end
  endfunction

  function automatic void finish_frame();
    bytes_t body;
    logic [31:0] fcs;
    Frame frame;
    int length = tx_bytes.size() - PREAMBLE_BYTES - 1;
    idle_bytes = 0;
    tx_frames++;
    if (frame_error) begin
      tx_fail(tx_frames, "TX_ER asserted");
      return;
    end
    for (int i = 0; i < PREAMBLE_BYTES; i++)
      if (i >= tx_bytes.size() || tx_bytes[i] != 8'h55) begin
        tx_fail(tx_frames, $sformatf("preamble byte %0d", i));
        return;
      end
    if (tx_bytes.size() <= PREAMBLE_BYTES || tx_bytes[PREAMBLE_BYTES] != 8'hD5) begin
      tx_fail(tx_frames, "no start of frame delimiter");
      return;
    end
    if (length < 64) begin
      tx_fail(tx_frames, $sformatf("frame of %0d bytes is below the minimum of 64", length));
      return;
    end
    body = slice(tx_bytes, PREAMBLE_BYTES + 1, length - 4);
    fcs = {tx_bytes[tx_bytes.size()-1], tx_bytes[tx_bytes.size()-2], tx_bytes[tx_bytes.size()-3],
           tx_bytes[tx_bytes.size()-4]};
    if (crc32(body) != fcs) begin
      tx_fail(tx_frames, $sformatf("FCS %08h, expected %08h", fcs, crc32(body)));
      return;
    end
    frame = new(body);
    void'(receive.try_put(frame));
  endfunction

endmodule
