// Ethernet control plane: RGMII MAC, ARP, ICMP echo, UDP register protocol,
// register file, shadow tone table and commit copier.
module control_plane #(
  parameter int P = 2,
  parameter logic [47:0] MAC_ADDRESS = 48'h02_12_34_56_78_9a,
  parameter logic [31:0] IP_ADDRESS  = {8'd192, 8'd0, 8'd2, 8'd10},
  parameter int PHY_RESET_CYCLES = 625_000,  // 10 ms of ctrl_clk
  parameter logic [15:0] WINDOW_MINIMUM = 16'd354
) (
  input  logic eth_clk, eth_rst,
  /* verilator lint_off UNUSEDSIGNAL */
  // Unused, because TXC leaves edge-aligned and the PHY adds its own delay.
  input  logic eth_clk90,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        rgmii_rx_clk,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_tx_clk,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        phy_reset_n,
  output logic        mdc,
  output logic        mdio_out, mdio_oe,
  /* verilator lint_off UNUSEDSIGNAL */
  // Unused while MDIO is idle and the PHY runs on its strapped settings.
  input  logic        mdio_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ctrl_clk, ctrl_rst,
  output logic        table_write, table_bank,
  output logic [6:0]  table_tone,
  output comb_pkg::tone_entry_t table_entry,
  output logic        loop_write, loop_bank,
  output logic [6:0]  loop_tone,
  output logic [15:0] loop_kp, loop_ki,
  output logic [26:0] loop_limit,
  output logic        loop_enable, tone_enable,
  output logic        commit_valid, commit_timed,
  output logic [23:0] commit_frame,
  output logic        commit_withdraw,
  input  logic        commit_ready, commit_active_bank, commit_done, commit_late,
  input  logic [31:0] commit_landed_frame,
  input  logic [7:0]  commit_generation,
  input  logic [31:0] frame_count,
  output logic [1:0]  out_mode,
  output logic        out_offset_binary,
  output logic [1:0]  out_pattern,
  output logic [15:0] out_gain,
  output logic [13:0] out_test_i, out_test_q,
  output logic        out_clip_clear,
  input  logic [31:0] out_clip_count,
  input  logic        out_muted,
  output logic [31:0] single_freq,
  output logic [15:0] single_amp,
  output logic [31:0] single_iq,
  output logic        sync_enable,
  output logic [15:0] sync_delay, window_length,
  output logic        clear_crc_errors, clear_align_lost,
  input  logic        link_aligned, link_up,
  input  logic [31:0] crc_errors, align_lost, frames_good,
  output logic [1:0]  snap_point, snap_trigger,
  output logic [6:0]  snap_first,
  output logic [7:0]  snap_count,
  output logic        snap_arm, snap_abort,
  input  logic        snap_armed, snap_capturing, snap_done,
  input  logic [14:0] snap_entries,
  input  logic [31:0] snap_frame,
  output logic        snap_read,
  output logic [14:0] snap_read_address,
  input  logic        snap_read_done,
  input  logic [31:0] snap_read_data,
  input  logic        pll_locked, reference_present
);

  localparam int FIFO_ADDRESS_WIDTH = 12;

  // receive path
  logic       rx_rst, fifo_write, fifo_commit, fifo_rewind;
  logic [8:0] fifo_write_data;
  logic [FIFO_ADDRESS_WIDTH:0] fifo_space;
  logic       read_frame, read_valid;
  logic [8:0] read_data;

  rgmii_receive #(.ADDRESS_WIDTH(FIFO_ADDRESS_WIDTH)) receiver (
    .eth_rst, .rgmii_rx_clk, .rgmii_rxd, .rgmii_rx_ctl,
    .rx_rst,
    .write_enable(fifo_write), .write_data(fifo_write_data),
    .write_commit(fifo_commit), .write_rewind(fifo_rewind), .write_space(fifo_space)
  );

  frame_fifo #(.ADDRESS_WIDTH(FIFO_ADDRESS_WIDTH)) receive_fifo (
    .write_clk(rgmii_rx_clk), .write_rst(rx_rst),
    .write_enable(fifo_write), .write_data(fifo_write_data),
    .write_commit(fifo_commit), .write_rewind(fifo_rewind), .write_space(fifo_space),
    .read_clk(eth_clk), .read_rst(eth_rst),
    .read_frame, .read_valid, .read_data
  );

  // frame handling and transmit
  logic        transmit_start, transmit_busy;
  logic [10:0] transmit_length, transmit_address;
  logic [7:0]  transmit_data;
  logic        bus_request, bus_write, bus_acknowledge, bus_ready;
  logic [16:0] bus_address;
  logic [31:0] bus_write_data, bus_read_data;

  packet_engine #(.MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS)) engine (
    .eth_clk, .eth_rst,
    .read_frame, .read_valid, .read_data,
    .transmit_start, .transmit_length, .transmit_busy, .transmit_address, .transmit_data,
    .bus_request, .bus_write, .bus_address, .bus_write_data,
    .bus_acknowledge, .bus_read_data, .bus_ready
  );

  rgmii_transmit transmitter (
    .eth_clk, .eth_rst,
    .start(transmit_start), .length(transmit_length), .busy(transmit_busy),
    .read_address(transmit_address), .read_data(transmit_data),
    .rgmii_tx_clk, .rgmii_txd, .rgmii_tx_ctl
  );

  // registers
  register_file #(.P(P), .WINDOW_MINIMUM(WINDOW_MINIMUM)) registers (
    .ctrl_clk, .ctrl_rst,
    .bus_request, .bus_write, .bus_address, .bus_write_data,
    .bus_acknowledge, .bus_read_data, .bus_ready,
    .table_write, .table_bank, .table_tone, .table_entry,
    .loop_kp, .loop_ki, .loop_limit, .loop_enable,
    .commit_valid, .commit_timed, .commit_frame, .commit_withdraw,
    .commit_ready, .commit_active_bank, .commit_done, .commit_late,
    .commit_landed_frame, .commit_generation, .frame_count,
    .out_mode, .out_offset_binary, .out_pattern, .out_gain, .out_test_i, .out_test_q,
    .out_clip_clear, .out_clip_count, .out_muted,
    .single_freq, .single_amp, .single_iq,
    .sync_enable, .sync_delay, .window_length,
    .clear_crc_errors, .clear_align_lost, .link_aligned, .link_up, .crc_errors, .align_lost, .frames_good,
    .snap_point, .snap_trigger, .snap_first, .snap_count, .snap_arm, .snap_abort,
    .snap_armed, .snap_capturing, .snap_done, .snap_entries, .snap_frame,
    .snap_read, .snap_read_address, .snap_read_done, .snap_read_data,
    .pll_locked, .reference_present
  );

  // Loop settings travel with the table entry of their tone
  assign loop_write = table_write;
  assign loop_bank = table_bank;
  assign loop_tone = table_tone;
  assign tone_enable = table_entry.enable;

  // PHY reset
  // The PHY is reset once after configuration, counting from the end of the
  // first ctrl reset so that the clock is locked. A later ctrl reset leaves it
  // running, because the card must still answer requests with status 4.
  localparam int PHY_COUNT_WIDTH = $clog2(PHY_RESET_CYCLES + 1);

  logic [PHY_COUNT_WIDTH-1:0] phy_reset_count;
  logic                       phy_released;

  initial begin
    phy_reset_count = '0;
    phy_released = 1'b0;
  end

  always_ff @(posedge ctrl_clk)
    if (!ctrl_rst) begin
      if (phy_reset_count != PHY_COUNT_WIDTH'(PHY_RESET_CYCLES))
        phy_reset_count <= phy_reset_count + 1'b1;
      phy_released <= phy_reset_count == PHY_COUNT_WIDTH'(PHY_RESET_CYCLES);
    end

  assign phy_reset_n = phy_released;

  // management idle
  assign mdc = 1'b0;
  assign mdio_out = 1'b0;
  assign mdio_oe = 1'b0;

endmodule
