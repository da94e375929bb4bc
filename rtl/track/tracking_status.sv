// Fade status of every tone, from the tone path's status stream to the loops.
// The syn side packs each frame's fade, switch and fade-in-end flags, eight
// tones to a word, into a dual-clock RAM of 16 frames and announces the last
// complete frame on a held bus. ctrl reads frame f during frame f + LAG - 1
// and makes it current for the freeze at the start of frame f + LAG.
module tracking_status #(
  parameter int P = 2,
  parameter int STATUS_LAG = 6
) (
  input  logic                syn_clk, syn_rst,
  input  logic                status_valid,
  input  logic [6:0]          status_tone,
  input  logic [31:0]         status_frame,
  input  logic [P-1:0][1:0]   status_fade,
  input  logic [P-1:0]        status_switched,
  input  logic [P-1:0]        status_fade_in_end,

  input  logic                ctrl_clk, ctrl_rst,
  input  logic [31:0]         frame_number,
  input  logic [4:0]          frame_position,
  input  logic                grid_valid,
  input  logic                restart,
  input  logic                sync_tick,
  output logic [127:0]        fading,
  output logic [127:0]        settled,
  output logic                switch_valid,
  output logic [127:0]        switched,
  output logic                status_late
);

  localparam int READ_FIRST = 8;
  localparam int LAP_LIMIT = 12;

  // One word holds three flags for each of eight tones: bit 3j fading, 3j+1
  // switched, 3j+2 last fade-in frame
  logic [23:0] status_memory [256];

  // syn side: gather eight tones

  logic [P-1:0][23:0] gather, group_word;
  logic [2:0]         slot;

  assign slot = status_tone[2:0];

  function automatic logic [23:0] place_flags(input logic [23:0] word, input logic [2:0] position,
                                              input logic [2:0] flags);
    place_flags = word;
    place_flags[3*position +: 3] = flags;
  endfunction

  for (genvar e = 0; e < P; e++) begin : engine
    assign group_word[e] = place_flags(gather[e], slot,
                                       {status_fade_in_end[e], status_switched[e], status_fade[e] != 2'd0});
  end

  always_ff @(posedge syn_clk)
    if (status_valid)
      gather <= group_word;

  // syn side: write the group, P frames one after the other

  logic [P-1:0][23:0] write_buffer;
  logic [3:0]         write_group;
  logic [31:0]        write_frame;
  logic [1:0]         write_index;
  logic               writing, write_last_group;
  logic [3:0]         written_slot;
  logic               publish;

  assign written_slot = write_frame[3:0] + 4'(write_index);

  always_ff @(posedge syn_clk) begin
    if (syn_rst) begin
      writing <= 1'b0;
      write_index <= '0;
      publish <= 1'b0;
    end else begin
      publish <= writing && write_last_group && write_index == 2'(P - 1);
      if (status_valid && slot == 3'd7) begin
        writing <= 1'b1;
        write_index <= '0;
      end else if (writing) begin
        write_index <= write_index + 2'd1;
        if (write_index == 2'(P - 1))
          writing <= 1'b0;
      end
    end
  end

  always_ff @(posedge syn_clk)
    if (status_valid && slot == 3'd7) begin
      write_buffer <= group_word;
      write_group <= status_tone[6:3];
      write_frame <= status_frame;
      write_last_group <= status_tone[6:3] == 4'd15;
    end

  always_ff @(posedge syn_clk)
    if (writing)
      status_memory[{written_slot, write_group}] <= write_buffer[write_index];

  // Completion handshake. The bus and the toggles have no reset, so that a
  // reset on one side never changes what the other side is sampling.

  logic        complete_request;
  logic [31:0] complete_bus;
  logic        acknowledge;
  logic        acknowledge_meta, acknowledge_seen;

  initial complete_request = 1'b0;
  initial complete_bus = '1;
  initial acknowledge = 1'b0;

  always_ff @(posedge syn_clk)
    {acknowledge_seen, acknowledge_meta} <= {acknowledge_meta, acknowledge};

  always_ff @(posedge syn_clk)
    if (!syn_rst && publish && complete_request == acknowledge_seen) begin
      complete_bus <= write_frame + 32'(P - 1);
      complete_request <= !complete_request;
    end

  // ctrl side: latest complete frame

  logic        request_meta, request_seen;
  logic        complete_valid;
  logic [31:0] complete_frame;
  logic [31:0] capture_age;

  always_ff @(posedge ctrl_clk)
    {request_seen, request_meta} <= {request_meta, complete_request};

  // A frame from an earlier synthesis run is far from the grid and is ignored
  assign capture_age = frame_number - complete_bus;

  always_ff @(posedge ctrl_clk)
    if (request_seen != acknowledge)
      acknowledge <= request_seen;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst || restart)
      complete_valid <= 1'b0;
    else if (request_seen != acknowledge && grid_valid && capture_age < 32'd64) begin
      complete_valid <= 1'b1;
      complete_frame <= complete_bus;
    end
  end

  // ctrl side: read frame f = current - (LAG - 1) at clocks 8 to 23

  logic [31:0]  status_of;
  logic         reading;
  logic [3:0]   read_group, arriving_group;
  logic         arriving;
  logic [23:0]  read_word;
  logic         read_ok, read_missing, frame_exists;
  logic [31:0]  lead;
  logic [127:0] fading_next, switched_next, ended_next, ended_pending;
  logic [127:0][1:0] edge_count;

  assign status_of = frame_number - 32'(STATUS_LAG - 1);
  assign reading = grid_valid && frame_position >= 5'(READ_FIRST) && frame_position < 5'(READ_FIRST + 16);
  assign read_group = 4'(frame_position - 5'(READ_FIRST));
  assign lead = complete_frame - status_of;
  assign frame_exists = !status_of[31];

  always_ff @(posedge ctrl_clk) begin
    read_word <= status_memory[{status_of[3:0], read_group}];
    arriving <= reading;
    arriving_group <= read_group;
  end

  always_ff @(posedge ctrl_clk) begin
    if (frame_position == 5'(READ_FIRST)) begin
      read_ok <= complete_valid && frame_exists && !lead[31];
      read_missing <= complete_valid && frame_exists && lead[31];
    end else if (frame_position == 5'(READ_FIRST + 17) && complete_valid && !lead[31]
                 && lead > 32'(LAP_LIMIT))
      read_ok <= 1'b0;
    if (arriving)
      for (int j = 0; j < 8; j++) begin
        fading_next[8*arriving_group + j] <= read_word[3*j];
        switched_next[8*arriving_group + j] <= read_word[3*j + 1];
        ended_next[8*arriving_group + j] <= read_word[3*j + 2];
      end
  end

  // ctrl side: current status from the first clock of frame f + LAG

  logic apply;

  assign apply = grid_valid && frame_position == 5'd31;
  assign switch_valid = apply && read_ok;
  assign switched = switched_next;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst || restart) begin
      fading <= '0;
      ended_pending <= '0;
      edge_count <= {128{2'd3}};
      status_late <= 1'b0;
    end else begin
      status_late <= apply && read_missing;
      if (apply) begin
        // A frame that should be complete but is not freezes every loop
        fading <= read_ok ? fading_next : {128{read_missing}};
        ended_pending <= read_ok ? ended_next : '0;
      end
      for (int tone = 0; tone < 128; tone++)
        if (apply && ended_pending[tone])
          edge_count[tone] <= 2'd0;
        else if (sync_tick && edge_count[tone] != 2'd3)
          edge_count[tone] <= edge_count[tone] + 2'd1;
    end
  end

  always_comb
    for (int tone = 0; tone < 128; tone++)
      settled[tone] = edge_count[tone] == 2'd3;

endmodule
