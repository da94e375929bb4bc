// Register file on ctrl_clk, reached from eth over a held bus.
//
// The eth side raises bus_request with the bus already stable and keeps it so
// until bus_acknowledge comes back. We take a request only on a rising edge of
// the synchronized request and only while bus_ready is high, which it is not
// during ctrl_rst.
module register_file #(
  parameter int P = 2,
  parameter logic [15:0] WINDOW_MINIMUM = 16'd354   // one frame plus twice the settling guard
) (
  input  logic        ctrl_clk, ctrl_rst,

  input  logic        bus_request,          // eth domain
  input  logic        bus_write,            // eth domain, held
  input  logic [16:0] bus_address,          // eth domain, held
  input  logic [31:0] bus_write_data,       // eth domain, held
  output logic        bus_acknowledge,
  output logic [31:0] bus_read_data,
  output logic        bus_ready,

  output logic        table_write, table_bank,
  output logic [6:0]  table_tone,
  output comb_pkg::tone_entry_t table_entry,
  output logic [15:0] loop_kp, loop_ki,
  output logic [26:0] loop_limit,
  output logic        loop_enable,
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

  input  logic        pll_locked, reference_present        // any domain
);

  localparam logic [31:0] ID_VALUE = 32'h434D4253;
  localparam logic [7:0]  MAP_VERSION = 8'd2;

  localparam logic [16:0] ADDRESS_ID = 17'h00000;
  localparam logic [16:0] ADDRESS_BUILD = 17'h00001;
  localparam logic [16:0] ADDRESS_OUT_CONTROL = 17'h00002;
  localparam logic [16:0] ADDRESS_OUT_GAIN = 17'h00003;
  localparam logic [16:0] ADDRESS_TEST_WORD = 17'h00004;
  localparam logic [16:0] ADDRESS_CLIP_COUNT = 17'h00005;
  localparam logic [16:0] ADDRESS_STATUS = 17'h00006;
  localparam logic [16:0] ADDRESS_FRAME_COUNT = 17'h00007;
  localparam logic [16:0] ADDRESS_COMMIT = 17'h00008;
  localparam logic [16:0] ADDRESS_COMMIT_STATUS = 17'h00009;
  localparam logic [16:0] ADDRESS_COMMIT_FRAME = 17'h0000A;
  localparam logic [16:0] ADDRESS_SCRATCH = 17'h0000B;
  localparam logic [16:0] ADDRESS_SINGLE_FREQ = 17'h00010;
  localparam logic [16:0] ADDRESS_SINGLE_AMP = 17'h00011;
  localparam logic [16:0] ADDRESS_SINGLE_IQ = 17'h00012;
  localparam logic [16:0] ADDRESS_SYNC_CONTROL = 17'h00020;
  localparam logic [16:0] ADDRESS_SYNC_DELAY = 17'h00021;
  localparam logic [16:0] ADDRESS_WINDOW_LENGTH = 17'h00022;
  localparam logic [16:0] ADDRESS_LINK_STATUS = 17'h00030;
  localparam logic [16:0] ADDRESS_LINK_CRC_ERRORS = 17'h00031;
  localparam logic [16:0] ADDRESS_LINK_ALIGN_LOST = 17'h00032;
  localparam logic [16:0] ADDRESS_LINK_FRAMES = 17'h00033;
  localparam logic [16:0] ADDRESS_SNAP_CONTROL = 17'h00040;
  localparam logic [16:0] ADDRESS_SNAP_SELECT = 17'h00041;
  localparam logic [16:0] ADDRESS_SNAP_STATUS = 17'h00042;
  localparam logic [16:0] ADDRESS_SNAP_FRAME = 17'h00043;

  // synchronizers
  logic request_meta, request_sync;
  logic [1:0] status_meta, status_sync;

  // The request synchronizer is left out of reset so that a request still
  // high when ctrl_rst ends is seen as high and not taken for a new one.
  always_ff @(posedge ctrl_clk) begin
    request_meta <= bus_request;
    request_sync <= request_meta;
    status_meta <= {reference_present, pll_locked};
    status_sync <= status_meta;
  end

  typedef enum logic [2:0] {IDLE, ACCESS, RESPOND, WAIT_READ, HOLD} state_t;

  state_t      state;
  logic        armed;
  logic [31:0] scratch;

  // shadow table
  logic        field_write, field_read, field_read_done, commit_request, commit_busy;
  logic        reading_snapshot;
  logic [31:0] field_read_data;
  // The captured request and the read data have no reset, so that nothing
  // on either side of the held bus changes while the other side samples it.
  logic [16:0] address;
  logic        write;
  logic [31:0] write_data;

  tone_shadow shadow (
    .ctrl_clk, .ctrl_rst,
    .field_write, .field_read,
    .field_tone(address[9:3]), .field_index(address[2:0]), .field_write_data(write_data),
    .field_read_done, .field_read_data,
    .commit_request, .commit_request_timed(write_data[31]), .commit_request_frame(write_data[23:0]),
    .sync_enable, .commit_busy,
    .table_write, .table_bank, .table_tone, .table_entry,
    .commit_valid, .commit_timed, .commit_frame, .commit_withdraw,
    .commit_ready, .commit_active_bank, .commit_done,
    .loop_kp, .loop_ki, .loop_limit, .loop_enable
  );

  // register read mux
  logic [31:0] register_value;

  always_ff @(posedge ctrl_clk) begin
    case (address)
      ADDRESS_ID:            register_value <= ID_VALUE;
      ADDRESS_BUILD:         register_value <= {16'd0, MAP_VERSION, 8'(P)};
      ADDRESS_OUT_CONTROL:   register_value <= {26'd0, out_pattern, 1'b0, out_offset_binary, out_mode};
      ADDRESS_OUT_GAIN:      register_value <= {16'd0, out_gain};
      ADDRESS_TEST_WORD:     register_value <= {2'd0, out_test_q, 2'd0, out_test_i};
      ADDRESS_CLIP_COUNT:    register_value <= out_clip_count;
      ADDRESS_STATUS:        register_value <= {28'd0, link_up, out_muted, status_sync};
      ADDRESS_FRAME_COUNT:   register_value <= frame_count;
      ADDRESS_COMMIT_STATUS: register_value <= {16'd0, commit_generation, 6'd0, commit_late, commit_busy};
      ADDRESS_COMMIT_FRAME:  register_value <= commit_landed_frame;
      ADDRESS_SCRATCH:       register_value <= scratch;
      ADDRESS_SINGLE_FREQ:   register_value <= single_freq;
      ADDRESS_SINGLE_AMP:    register_value <= {16'd0, single_amp};
      ADDRESS_SINGLE_IQ:     register_value <= single_iq;
      ADDRESS_SYNC_CONTROL:  register_value <= {31'd0, sync_enable};
      ADDRESS_SYNC_DELAY:    register_value <= {16'd0, sync_delay};
      ADDRESS_WINDOW_LENGTH: register_value <= {16'd0, window_length};
      ADDRESS_LINK_STATUS:   register_value <= {30'd0, link_up, link_aligned};
      ADDRESS_LINK_CRC_ERRORS: register_value <= crc_errors;
      ADDRESS_LINK_ALIGN_LOST: register_value <= align_lost;
      ADDRESS_LINK_FRAMES:   register_value <= frames_good;
      ADDRESS_SNAP_CONTROL:  register_value <= {26'd0, snap_trigger, 2'd0, snap_point};
      ADDRESS_SNAP_SELECT:   register_value <= {16'd0, snap_count, 1'b0, snap_first};
      ADDRESS_SNAP_STATUS:   register_value <= {1'b0, snap_entries, 13'd0, snap_capturing, snap_done, snap_armed};
      ADDRESS_SNAP_FRAME:    register_value <= snap_frame;
      default:               register_value <= '0;
    endcase
  end

  // bus handshake
  wire tone_space = address[16:12] == 5'b00001;
  wire tone_field = address[2:0] != 3'd7;
  wire snap_space = address[16];

  assign field_write = state == ACCESS && tone_space && tone_field && write;
  assign field_read = state == ACCESS && tone_space && tone_field && !write;
  assign commit_request = state == ACCESS && write && address == ADDRESS_COMMIT;
  assign snap_read = state == ACCESS && snap_space && !write;
  assign snap_read_address = address[14:0];

  // WINDOW_LENGTH never holds less than the minimum
  wire [15:0] window_written = write_data[15:0] < WINDOW_MINIMUM ? WINDOW_MINIMUM : write_data[15:0];

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      state <= IDLE;
      armed <= 1'b0;
      bus_acknowledge <= 1'b0;
      bus_ready <= 1'b0;
      out_mode <= '0;
      out_offset_binary <= 1'b0;
      out_pattern <= '0;
      out_gain <= 16'd4096;
      out_test_i <= '0;
      out_test_q <= '0;
      out_clip_clear <= 1'b0;
      scratch <= '0;
      single_freq <= '0;
      single_amp <= '0;
      single_iq <= '0;
      sync_enable <= 1'b0;
      sync_delay <= '0;
      window_length <= WINDOW_MINIMUM;
      clear_crc_errors <= 1'b0;
      clear_align_lost <= 1'b0;
      snap_point <= '0;
      snap_trigger <= '0;
      snap_first <= '0;
      snap_count <= '0;
      snap_arm <= 1'b0;
      snap_abort <= 1'b0;
    end else begin
      bus_ready <= 1'b1;
      out_clip_clear <= 1'b0;
      clear_crc_errors <= 1'b0;
      clear_align_lost <= 1'b0;
      snap_arm <= 1'b0;
      snap_abort <= 1'b0;

      case (state)
        IDLE:
          if (!request_sync)
            armed <= 1'b1;
          else if (armed && bus_ready) begin
            armed <= 1'b0;
            address <= bus_address;
            write <= bus_write;
            write_data <= bus_write_data;
            state <= ACCESS;
          end

        ACCESS: begin
          reading_snapshot <= snap_read;
          if (field_read || snap_read)
            state <= WAIT_READ;
          else
            state <= RESPOND;

          if (write)
            case (address)
              ADDRESS_OUT_CONTROL: begin
                out_mode <= write_data[1:0];
                out_offset_binary <= write_data[2];
                out_pattern <= write_data[5:4];
              end
              ADDRESS_OUT_GAIN:   out_gain <= write_data[15:0];
              ADDRESS_TEST_WORD: begin
                out_test_i <= write_data[13:0];
                out_test_q <= write_data[29:16];
              end
              ADDRESS_CLIP_COUNT: out_clip_clear <= 1'b1;
              ADDRESS_SCRATCH:    scratch <= write_data;
              ADDRESS_SINGLE_FREQ: single_freq <= write_data;
              ADDRESS_SINGLE_AMP: single_amp <= write_data[15:0];
              ADDRESS_SINGLE_IQ:  single_iq <= write_data;
              ADDRESS_SYNC_CONTROL: sync_enable <= write_data[0];
              ADDRESS_SYNC_DELAY: sync_delay <= write_data[15:0];
              ADDRESS_WINDOW_LENGTH: window_length <= window_written;
              ADDRESS_LINK_CRC_ERRORS: clear_crc_errors <= 1'b1;
              ADDRESS_LINK_ALIGN_LOST: clear_align_lost <= 1'b1;
              ADDRESS_SNAP_CONTROL: begin
                snap_point <= write_data[1:0];
                snap_trigger <= write_data[5:4];
                snap_arm <= write_data[8];
                snap_abort <= write_data[9] && !write_data[8];
              end
              ADDRESS_SNAP_SELECT: begin
                snap_first <= write_data[6:0];
                snap_count <= write_data[15:8];
              end
              default: ;
            endcase
        end

        // A request withdrawn by an eth reset gets no acknowledge, so that
        // eth never takes a late one for the answer to its next request.
        RESPOND: begin
          bus_read_data <= register_value;
          bus_acknowledge <= request_sync;
          armed <= !request_sync;
          if (request_sync)
            state <= HOLD;
          else
            state <= IDLE;
        end

        WAIT_READ:
          if (reading_snapshot ? snap_read_done : field_read_done) begin
            bus_read_data <= reading_snapshot ? snap_read_data : field_read_data;
            bus_acknowledge <= request_sync;
            armed <= !request_sync;
            if (request_sync)
              state <= HOLD;
            else
              state <= IDLE;
          end

        HOLD:
          if (!request_sync) begin
            bus_acknowledge <= 1'b0;
            armed <= 1'b1;
            state <= IDLE;
          end

        default:
          state <= IDLE;
      endcase
    end
  end

endmodule
