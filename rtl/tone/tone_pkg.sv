// Tone stage types and pipeline depths
package tone_pkg;

  localparam logic [1:0] FADE_NONE = 2'd0;
  localparam logic [1:0] FADE_OUT = 2'd1;
  localparam logic [1:0] FADE_IN = 2'd2;
  // Used only inside the tone stage, for the frame after fade-out frame 16,
  // in which the tone switches
  localparam logic [1:0] FADE_SWITCH = 2'd3;

  localparam int OFFSET_WIDTH = 29;
  // clamp(t - committed, -2^19, 2^19) needs 21 bits
  localparam int STEP_WIDTH = 21;

  // persistent state, one state RAM word per tone
  typedef struct packed {
    logic        en;
    logic [31:0] phi;
    logic [31:0] freq;
    logic [7:0]  home;
    logic [15:0] amp_i;
    logic [15:0] amp_q;
    logic [15:0] delta;
    logic [4:0]  cross_count;
    logic        dir;
    logic [1:0]  fade;
    logic [4:0]  fcount;
    logic [7:0]  gen;
    logic [OFFSET_WIDTH-1:0] offset;
  } tone_state_t;

  // one frame of one tone as an engine computes it
  typedef struct packed {
    logic        en;
    logic [31:0] phi;
    logic [7:0]  home;
    logic [15:0] amp_i;
    logic [15:0] amp_q;
    logic [15:0] delta;
    logic        weighted;
    logic        crossing;
    logic        dir;
    logic [3:0]  weight_index;
  } tone_frame_t;

  // the part of a frame that the engine takes at its input
  typedef struct packed {
    logic        en;
    logic [31:0] phi;
    logic [7:0]  home;
    logic [15:0] delta;
    logic        weighted;
    logic        crossing;
    logic        dir;
  } tone_lookup_t;

  // the part it takes eight clocks later, for the amplitude and weight products
  typedef struct packed {
    logic [15:0] amp_i;
    logic [15:0] amp_q;
    logic [3:0]  weight_index;
  } tone_side_t;

  // what control learns about one tone in one frame
  typedef struct packed {
    logic [1:0]  fade;
    logic        switched;
    logic        fade_in_end;
    logic [31:0] freq;
  } tone_status_t;

  // offset-target table word
  typedef struct packed {
    logic                    updated;
    logic [OFFSET_WIDTH-1:0] value;
  } tone_target_t;

  // Offset update of one tone at a landing frame, prepared from the state at
  // the start of the superframe
  typedef struct packed {
    logic                    apply;
    logic [STEP_WIDTH-1:0]   step;       // clamp(t - offset, -2^19, 2^19)
    logic [OFFSET_WIDTH-1:0] moved;      // offset + step
    logic [OFFSET_WIDTH-1:0] restarted;  // clamp(t, -2^19, 2^19), for an offset cleared earlier
  } tone_update_t;

  localparam int RULE_LATENCY = 4;
  localparam int ENGINE_LATENCY = 19;

endpackage
