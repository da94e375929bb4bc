// Control-domain frame grid and the synthesis restart after a reference loss.
// The grid follows the tone path's frame count: the clock in which it changes
// to S is clock COUNT_POSITION of frame S. It is trusted once two changes one
// superframe apart agree, and retaken when a change misses it by more than a
// clock, which is what a synthesis reset looks like from here. After a
// reference loss the grid is set by the restart instead.
module tracking_grid #(
  parameter int COUNT_POSITION = 4,
  parameter int SYN_START_CLOCKS = 10
) (
  input  logic        ctrl_clk, ctrl_rst,
  input  logic [31:0] frame_count,
  input  logic        reference_lost,
  input  logic        sync_tick,
  output logic [31:0] frame_number,
  output logic [4:0]  frame_position,
  output logic        grid_valid,
  output logic        grid_running,
  output logic        restart,
  output logic        syn_hold
);

  // SYN_START_CLOCKS counts from the first clock with syn_hold low to the
  // first clock of frame 0, through the synthesis reset synchronizer.

  localparam int RESTART_CLOCKS = 64;
  localparam int RELEASE_AT = RESTART_CLOCKS - 1 - SYN_START_CLOCKS;

  typedef enum logic [2:0] {SEARCH, CANDIDATE, LOCKED, HELD, WAIT_EDGE, RESTARTING} grid_state_t;
  grid_state_t state;

  // Frame counter

  logic        load;
  logic [31:0] load_frame;
  logic [4:0]  load_position;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      frame_number <= '0;
      frame_position <= '0;
    end else if (load) begin
      frame_number <= load_frame;
      frame_position <= load_position;
    end else begin
      frame_position <= frame_position + 5'd1;
      if (frame_position == 5'd31)
        frame_number <= frame_number + 32'd1;
    end
  end

  // Frame count changes

  logic [31:0] count_previous;
  logic        count_change, count_agrees;

  always_ff @(posedge ctrl_clk)
    count_previous <= frame_count;

  assign count_change = frame_count != count_previous;
  assign count_agrees = frame_number == frame_count
                        && frame_position >= 5'(COUNT_POSITION - 1)
                        && frame_position <= 5'(COUNT_POSITION + 1);

  // Restart timing

  logic [6:0] restart_count;
  logic       hold;

  always_comb begin
    load = 1'b0;
    load_frame = frame_count;
    load_position = 5'(COUNT_POSITION + 1);
    unique case (state)
      SEARCH, CANDIDATE, LOCKED:
        load = count_change && !(state != SEARCH && count_agrees);
      WAIT_EDGE: begin
        // Frame 0 starts 64 clocks after the edge, at the end of frame -1
        load = sync_tick;
        load_frame = 32'hFFFF_FFFE;
        load_position = 5'd1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      state <= SEARCH;
      restart <= 1'b0;
      hold <= 1'b0;
      restart_count <= '0;
    end else begin
      restart <= 1'b0;
      if (reference_lost) begin
        state <= HELD;
        hold <= 1'b1;
      end else begin
        unique case (state)
          SEARCH:
            if (count_change)
              state <= CANDIDATE;
          CANDIDATE:
            if (count_change && count_agrees)
              state <= LOCKED;
          LOCKED:
            if (count_change && !count_agrees)
              state <= CANDIDATE;
          HELD:
            state <= WAIT_EDGE;
          WAIT_EDGE:
            if (sync_tick) begin
              state <= RESTARTING;
              restart_count <= 7'd1;
            end
          RESTARTING: begin
            restart_count <= restart_count + 7'd1;
            if (restart_count == 7'(RELEASE_AT))
              hold <= 1'b0;
            if (restart_count == 7'(RESTART_CLOCKS - 1)) begin
              restart <= 1'b1;
              state <= LOCKED;
            end
          end
          default: state <= SEARCH;
        endcase
      end
    end
  end

  assign grid_valid = state == LOCKED;

  // Through a reference loss the old grid runs on until the restart loads the new one
  assign grid_running = state != SEARCH && state != CANDIDATE;

  // The loss itself holds the synthesis too, so that a control reset during
  // the loss never lets it go.
  assign syn_hold = hold || reference_lost;

endmodule
