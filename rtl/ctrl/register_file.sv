// Register file on ctrl_clk, reached from eth over a held bus.
//
// The eth side raises bus_request with the bus already stable and keeps it so
// until bus_acknowledge comes back. We take a request only on a rising edge of
// the synchronized request and only while bus_ready is high, which it is not
// during ctrl_rst.
module register_file #(
  parameter int P = 2
) (
  input  logic        ctrl_clk, ctrl_rst,

  input  logic        bus_request,          // eth domain
  input  logic        bus_write,            // eth domain, held
  input  logic [12:0] bus_address,          // eth domain, held
  input  logic [31:0] bus_write_data,       // eth domain, held
  output logic        bus_acknowledge,
  output logic [31:0] bus_read_data,
  output logic        bus_ready,

  output logic        table_write, table_bank,
  output logic [6:0]  table_tone,
  output comb_pkg::tone_entry_t table_entry,
  output logic        commit_valid, commit_timed,
  output logic [23:0] commit_frame,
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

  input  logic        pll_locked, reference_present, link_up
);

  localparam logic [31:0] ID_VALUE = 32'h434D4253;
  localparam logic [7:0]  MAP_VERSION = 8'd1;

  localparam logic [12:0] ADDRESS_ID = 13'h000;
  localparam logic [12:0] ADDRESS_BUILD = 13'h001;
  localparam logic [12:0] ADDRESS_OUT_CONTROL = 13'h002;
  localparam logic [12:0] ADDRESS_OUT_GAIN = 13'h003;
  localparam logic [12:0] ADDRESS_TEST_WORD = 13'h004;
  localparam logic [12:0] ADDRESS_CLIP_COUNT = 13'h005;
  localparam logic [12:0] ADDRESS_STATUS = 13'h006;
  localparam logic [12:0] ADDRESS_FRAME_COUNT = 13'h007;
  localparam logic [12:0] ADDRESS_COMMIT = 13'h008;
  localparam logic [12:0] ADDRESS_COMMIT_STATUS = 13'h009;
  localparam logic [12:0] ADDRESS_COMMIT_FRAME = 13'h00A;
  localparam logic [12:0] ADDRESS_SCRATCH = 13'h00B;

  // synchronizers
  logic request_meta, request_sync;
  logic [2:0] status_meta, status_sync;

  // The request synchronizer is left out of reset so that a request still
  // high when ctrl_rst ends is seen as high and not taken for a new one.
  always_ff @(posedge ctrl_clk) begin
    request_meta <= bus_request;
    request_sync <= request_meta;
    status_meta <= {link_up, reference_present, pll_locked};
    status_sync <= status_meta;
  end

  typedef enum logic [2:0] {IDLE, ACCESS, RESPOND, WAIT_READ, HOLD} state_t;

  state_t      state;
  logic        armed;
  logic [31:0] scratch;

  // shadow table
  logic        field_write, field_read, field_read_done, commit_request, commit_busy;
  logic [31:0] field_read_data;
  // The captured request and the read data have no reset, so that nothing
  // on either side of the held bus changes while the other side samples it.
  logic [12:0] address;
  logic        write;
  logic [31:0] write_data;

  tone_shadow shadow (
    .ctrl_clk, .ctrl_rst,
    .field_write, .field_read,
    .field_tone(address[9:3]), .field_index(address[2:0]), .field_write_data(write_data),
    .field_read_done, .field_read_data,
    .commit_request, .commit_request_timed(write_data[31]), .commit_request_frame(write_data[23:0]),
    .commit_busy,
    .table_write, .table_bank, .table_tone, .table_entry,
    .commit_valid, .commit_timed, .commit_frame,
    .commit_ready, .commit_active_bank, .commit_done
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
      ADDRESS_STATUS:        register_value <= {28'd0, status_sync[2], out_muted, status_sync[1:0]};
      ADDRESS_FRAME_COUNT:   register_value <= frame_count;
      ADDRESS_COMMIT_STATUS: register_value <= {16'd0, commit_generation, 6'd0, commit_late, commit_busy};
      ADDRESS_COMMIT_FRAME:  register_value <= commit_landed_frame;
      ADDRESS_SCRATCH:       register_value <= scratch;
      default:               register_value <= '0;
    endcase
    if (address[12])
      register_value <= '0;
  end

  // bus handshake
  wire tone_space = address[12];
  wire tone_field = address[2:0] <= 3'd4;

  assign field_write = state == ACCESS && tone_space && tone_field && write;
  assign field_read = state == ACCESS && tone_space && tone_field && !write;
  assign commit_request = state == ACCESS && !tone_space && write && address == ADDRESS_COMMIT;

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
    end else begin
      bus_ready <= 1'b1;
      out_clip_clear <= 1'b0;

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
          if (field_read)
            state <= WAIT_READ;
          else
            state <= RESPOND;

          if (write && !tone_space)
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
              default: ;
            endcase
        end

        RESPOND: begin
          bus_read_data <= register_value;
          bus_acknowledge <= 1'b1;
          state <= HOLD;
        end

        WAIT_READ:
          if (field_read_done) begin
            bus_read_data <= field_read_data;
            bus_acknowledge <= 1'b1;
            state <= HOLD;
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
