// Settings from ctrl to dac_slow and counts back, one request-acknowledge
// handshake on held buses. The ctrl side starts a new round as soon as the
// last one is acknowledged, so a setting lands within a few clocks and the
// counts shown in ctrl are at most one round old. Both sides hold their
// handshake while either domain is in reset, and the held buses have no
// reset so that they never change under a transfer.
module dac_control_crossing #(
  parameter int SETTINGS_WIDTH = 49,
  parameter logic [SETTINGS_WIDTH-1:0] SETTINGS_RESET = '0
) (
  input  logic ctrl_clk, ctrl_rst,
  input  logic [SETTINGS_WIDTH-1:0] ctrl_settings,
  input  logic        ctrl_clip_clear,
  output logic [31:0] ctrl_clip_count,
  output logic [15:0] ctrl_underflow_count,

  input  logic dac_clk, dac_rst,
  output logic [SETTINGS_WIDTH-1:0] dac_settings,
  output logic        dac_settings_fresh,   // taken since the last dac reset
  output logic        dac_clip_clear,       // pulse, apply before this clock's count
  input  logic [31:0] dac_clip_count,
  input  logic [15:0] dac_underflow_count
);

  logic request, acknowledge;
  logic request_seen, acknowledge_seen;
  logic ctrl_reset_seen, dac_reset_seen;

  comb_bit_synchronizer #(.RESET_VALUE(1'b1)) dac_reset_sync (
    .clk(ctrl_clk), .in_level(dac_rst), .out_level(dac_reset_seen)
  );

  comb_bit_synchronizer acknowledge_sync (
    .clk(ctrl_clk), .in_level(acknowledge), .out_level(acknowledge_seen)
  );

  comb_bit_synchronizer #(.RESET_VALUE(1'b1)) ctrl_reset_sync (
    .clk(dac_clk), .in_level(ctrl_rst), .out_level(ctrl_reset_seen)
  );

  comb_bit_synchronizer request_sync (
    .clk(dac_clk), .in_level(request), .out_level(request_seen)
  );

  // Ctrl side
  logic [SETTINGS_WIDTH:0] request_bus;
  logic [47:0]             response_bus;
  logic                    waiting, clear_pending, clear_sent;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst || dac_reset_seen) begin
      request <= 1'b0;
      waiting <= 1'b0;
      clear_pending <= clear_pending || clear_sent || ctrl_clip_clear;
      clear_sent <= 1'b0;
    end else if (!waiting) begin
      if (acknowledge_seen == request) begin
        request_bus <= {clear_pending, ctrl_settings};
        request <= !request;
        waiting <= 1'b1;
        clear_sent <= clear_pending;
        clear_pending <= ctrl_clip_clear;
      end else begin
        clear_pending <= clear_pending || ctrl_clip_clear;
      end
    end else begin
      if (acknowledge_seen == request) begin
        waiting <= 1'b0;
        if (!clear_pending && !ctrl_clip_clear) ctrl_clip_count <= response_bus[47:16];
        ctrl_underflow_count <= response_bus[15:0];
      end
      clear_pending <= clear_pending || ctrl_clip_clear;
    end

    // A clear shows at once. The count clears on the dac side with the next
    // request and is taken again from the response to that request.
    if (ctrl_rst) begin
      clear_pending <= 1'b1;
      ctrl_clip_count <= '0;
      ctrl_underflow_count <= '0;
    end else if (ctrl_clip_clear) begin
      ctrl_clip_count <= '0;
    end
  end

  // Dac side
  logic dac_take;
  // Configuration value, never reset, so that a dac_slow reset keeps the settings
  /* verilator lint_off PROCASSINIT */
  logic settings_loaded = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign dac_take = !dac_rst && !ctrl_reset_seen && request_seen != acknowledge;

  // A request from before a dac reset cannot be taken after it, because ctrl
  // drops it while it sees the reset, and the reset lasts more than 16 dac
  // clocks after the dac clock runs again, long enough for request_seen to
  // follow.
  always_ff @(posedge dac_clk)
    if (dac_rst) dac_settings_fresh <= 1'b0;
    else if (dac_take) dac_settings_fresh <= 1'b1;

  always_ff @(posedge dac_clk) begin
    dac_clip_clear <= 1'b0;
    if (dac_rst || ctrl_reset_seen) begin
      acknowledge <= 1'b0;
    end else if (dac_take) begin
      acknowledge <= request_seen;
      dac_clip_clear <= request_bus[SETTINGS_WIDTH];
    end

    // The settings survive a dac_slow reset, so the words stay mid-scale in
    // the right format until ctrl sends them again. Only the first reset after
    // configuration loads the reset values.
    if (dac_take) begin
      dac_settings <= request_bus[SETTINGS_WIDTH-1:0];
      settings_loaded <= 1'b1;
    end else if (dac_rst && !settings_loaded) begin
      dac_settings <= SETTINGS_RESET;
    end

    if (dac_take) response_bus <= {request_bus[SETTINGS_WIDTH] ? 32'd0 : dac_clip_count, dac_underflow_count};
  end

endmodule
