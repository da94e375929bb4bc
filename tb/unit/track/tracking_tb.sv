// Stimulus driver, tone-path stand-in and recorder for the tracking unit; tracking_cases.py gives the verdict
`timescale 1ns / 1ps

module tracking_tb #(
  parameter int P = 2
);

  localparam int TONES = 128;
  localparam int FRAME_CLOCKS = 32;
  localparam int GRID_LEAD = 200;
  localparam int RESET_CLOCKS = 20;
  localparam int COUNT_POSITION = 4;
  localparam int STATUS_POSITION = 8;
  localparam int LANDED_POSITION = 8;
  localparam int DONE_DELAY = 12;
  localparam int TARGET_BANKS = 4;

  // Clocks. A superframe is 32P ctrl clocks and 128 syn clocks, and both start in step.
  logic ctrl_clk = 1'b0, syn_clk = 1'b0;
  logic ctrl_rst = 1'b1, syn_rst = 1'b1;

  initial forever #8 ctrl_clk = ~ctrl_clk;
  initial forever #(2.0 * P) syn_clk = ~syn_clk;

  // Device under test
  logic        flux_sync = 1'b0;
  logic        sync_enable = 1'b0;
  logic [15:0] sync_delay = '0, window_length = '0;
  logic        sync_tick, sync_enabled, send;
  logic        loop_write = 1'b0, loop_bank = 1'b0;
  logic [6:0]  loop_tone = '0;
  logic [15:0] loop_kp = '0, loop_ki = '0;
  logic [26:0] loop_limit = '0;
  logic        loop_enable = 1'b0, tone_enable = 1'b0;
  logic        rx_valid = 1'b0;
  logic [1:0]  rx_kind = '0;
  logic [6:0]  rx_index = '0;
  logic [15:0] rx_value = '0;
  logic        host_commit_valid = 1'b0, host_commit_timed = 1'b0;
  logic [23:0] host_commit_frame = '0;
  logic        host_commit_withdraw = 1'b0;
  logic        host_commit_ready, host_commit_active_bank, host_commit_done, host_commit_late;
  logic [31:0] host_commit_landed_frame;
  logic [7:0]  host_commit_generation;
  logic        commit_valid, commit_timed, commit_host, commit_offsets;
  logic [23:0] commit_frame;
  logic [1:0]  commit_offset_bank;
  logic        commit_ready = 1'b0, commit_active_bank = 1'b0, commit_landed = 1'b0, commit_done = 1'b0;
  logic        commit_late = 1'b0;
  logic [31:0] commit_landed_frame = '0;
  logic [7:0]  commit_generation = '0;
  logic [31:0] frame_count = '0;
  logic        target_write, target_updated;
  logic [1:0]  target_bank;
  logic [6:0]  target_tone;
  logic [28:0] target_value;
  logic        reference_lost = 1'b0;
  logic        syn_hold, status_late;
  logic               status_valid = 1'b0;
  logic [6:0]         status_tone = '0;
  logic [31:0]        status_frame = '0;
  logic [P-1:0][1:0]  status_fade = '0;
  logic [P-1:0]       status_switched = '0, status_fade_in_end = '0;

  tracking #(.P(P)) dut (.*);

  // The clock count is the model's time: frame b starts at clock 32b
  int log_file;
  int clock = -GRID_LEAD - RESET_CLOCKS;
  int end_clock = 0;
  int unknowns = 0;

  // Blocks on the clock edge read the count before the edge, so the edge itself is clock + 1
  always @(posedge ctrl_clk) clock <= clock + 1;

  task automatic ctrl_tick();
    @(posedge ctrl_clk);
    #1;
  endtask

  // Inputs set after this are sampled at the edge of the given clock. A pin edge at clock t is sampled at edge t,
  // and a register or flop output that changes at clock t is sampled at edge t + 1.
  task automatic tick_to(input int target);
    while (clock < target - 1) ctrl_tick();
  endtask

  logic host_taken = 1'b0;

  always @(posedge ctrl_clk) host_taken <= host_commit_valid && host_commit_ready === 1'b1;

  // Synthesis runs. The first starts with the grid, and after a reference loss the next one starts
  // SYN_START_CLOCKS after the first clock with syn_hold low, as the synthesis reset synchronizer has it.
  int origin = 0;
  int run = 0;
  bit held = 1'b0;
  logic syn_hold_seen = 1'b0;

  always @(posedge ctrl_clk)
    if (!ctrl_rst && syn_hold === 1'b1 && !held) begin
      held = 1'b1;
      frame_count <= '0;
    end else if (!ctrl_rst && syn_hold === 1'b0 && held) begin
      held = 1'b0;
      origin = clock + dut.SYN_START_CLOCKS;
      run++;
    end

  // Recorder
  logic [28:0] bank_value[TARGET_BANKS][TONES];
  logic        bank_updated[TARGET_BANKS][TONES];

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst) begin
      if ((^{sync_tick, send, commit_valid, target_write, host_commit_ready}) === 1'bx) begin
        if (unknowns < 10)
          $fdisplay(log_file, "error unknown output at clock %0d: tick %b send %b commit %b target %b ready %b",
                    clock, sync_tick, send, commit_valid, target_write, host_commit_ready);
        unknowns++;
      end
      if (syn_hold !== syn_hold_seen) $fdisplay(log_file, "hold %0d %b", clock, syn_hold);
      syn_hold_seen = syn_hold;
      if (sync_tick === 1'b1) $fdisplay(log_file, "tick %0d", clock);
      if (status_late === 1'b1) $fdisplay(log_file, "error status_late at clock %0d", clock);
      if (host_commit_done === 1'b1)
        $fdisplay(log_file, "host_done %0d %0d %0d %0d", clock, host_commit_landed_frame, host_commit_late,
                  host_commit_generation);
      if (send === 1'b1) $fdisplay(log_file, "send %0d", clock);
      if (target_write === 1'b1) begin
        bank_value[target_bank][target_tone] = target_value;
        bank_updated[target_bank][target_tone] = target_updated;
      end
    end
  end

  // Tone-path stand-in for the commit handshake. Each request lands at its frame. A request without a host table
  // is done as it lands, and a host request once its landing superframe has been read. The bank named by an
  // offsets request is logged as the request is taken.
  bit request_pending = 1'b0;
  int request_landing, request_done;
  bit request_is_host;

  always @(posedge ctrl_clk) begin
    commit_landed <= 1'b0;
    commit_done <= 1'b0;
    if (ctrl_rst) begin
      commit_ready <= 1'b0;
      request_pending = 1'b0;
    end else if (commit_valid === 1'b1 && commit_ready) begin
      string line;
      commit_ready <= 1'b0;
      request_pending = 1'b1;
      request_is_host = commit_host;
      request_landing = commit_timed ? int'(commit_frame) : (clock - origin + 2 * P * FRAME_CLOCKS) / FRAME_CLOCKS;
      request_done = origin + (request_is_host ? FRAME_CLOCKS * (request_landing - request_landing % P + P) + DONE_DELAY
                                               : FRAME_CLOCKS * request_landing + LANDED_POSITION);
      if (held || clock > origin + FRAME_CLOCKS * (request_landing - request_landing % P) - COUNT_POSITION)
        $fdisplay(log_file, "error request for frame %0d at clock %0d comes after its superframe has begun",
                  request_landing, clock);
      $fdisplay(log_file, "request %0d %0d %0d %0d %0d %0d", clock, commit_frame, commit_timed, commit_host,
                commit_offsets, commit_offset_bank);
      if (commit_offsets) begin
        line = "bank";
        for (int tone = 0; tone < TONES; tone++)
          line = {line, $sformatf(" %0d %0d", $signed(bank_value[commit_offset_bank][tone]),
                                  bank_updated[commit_offset_bank][tone])};
        $fdisplay(log_file, "%s", line);
      end
    end else if (request_pending) begin
      if (held) begin
        $fdisplay(log_file, "error request for frame %0d pending at the reference loss", request_landing);
        request_pending = 1'b0;
      end else if (clock + 1 == origin + FRAME_CLOCKS * request_landing + LANDED_POSITION) begin
        commit_landed <= 1'b1;
        commit_landed_frame <= request_landing;
        commit_late <= 1'b0;
        if (request_is_host) commit_generation <= commit_generation + 8'd1;
      end
      if (clock + 1 == request_done) begin
        request_pending = 1'b0;
        commit_done <= 1'b1;
        if (request_is_host) commit_active_bank <= !commit_active_bank;
      end
    end else begin
      commit_ready <= 1'b1;
    end
  end

  // Frame count, which changes to S at clock 4 of frame S
  always @(posedge ctrl_clk)
    if (!held && clock + 1 - origin >= FRAME_CLOCKS * P && (clock + 1 - origin) % (FRAME_CLOCKS * P) == COUNT_POSITION)
      frame_count <= (clock + 1 - origin) / FRAME_CLOCKS;

  // Status stream of every superframe, from the model's record
  int status_table[$];
  int status_base[2];
  int status_frames[2];

  initial begin : status_stream
    int superframe, row;
    wait (!syn_rst);
    for (int number = 0; number < 2; number++) begin
      wait (run == number && !held && clock >= origin + STATUS_POSITION - 1);
      @(posedge syn_clk);
      #0.5;
      superframe = 0;
      while (superframe + P <= status_frames[number] && !held) begin
        for (int tone = 0; tone < TONES; tone++) begin
          status_valid = 1'b1;
          status_tone = tone[6:0];
          status_frame = superframe;
          for (int e = 0; e < P; e++) begin
            row = status_base[number] + (superframe + e) * TONES + tone;
            status_fade[e] = 2'(status_table[row * 3]);
            status_switched[e] = status_table[row * 3 + 1] != 0;
            status_fade_in_end[e] = status_table[row * 3 + 2] != 0;
          end
          @(posedge syn_clk);
          #0.5;
        end
        superframe += P;
      end
      status_valid = 1'b0;
    end
  end

  task automatic load_status(input string path);
    int fd, number, frame, value;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fdisplay(log_file, "error cannot open %s", path);
      $finish;
    end
    void'($fgets(line, fd));
    while ($fscanf(fd, "%d %d", number, frame) == 2) begin
      if (frame == 0) status_base[number] = status_table.size() / 3;
      for (int k = 0; k < 3 * TONES; k++) begin
        void'($fscanf(fd, "%d", value));
        status_table.push_back(value);
      end
      status_frames[number] = frame + 1;
    end
    $fclose(fd);
  endtask

  // Host commits, copied like the register file does: loop settings of one tone every other clock into the
  // free bank, then the request
  int host_time[$], host_frame[$];
  int host_fields[$];

  initial begin : host_copier
    int number, base;
    number = 0;
    forever begin
      // Icarus does not wake a wait on a queue's size when the queue grows
      while (number >= host_time.size()) ctrl_tick();
      tick_to(host_time[number] + 1);
      while (host_commit_ready !== 1'b1) ctrl_tick();
      base = number * TONES * 5;
      for (int tone = 0; tone < TONES; tone++) begin
        loop_write = 1'b1;
        loop_bank = !host_commit_active_bank;
        loop_tone = tone[6:0];
        loop_kp = 16'(host_fields[base + 5 * tone]);
        loop_ki = 16'(host_fields[base + 5 * tone + 1]);
        loop_limit = 27'(host_fields[base + 5 * tone + 2]);
        loop_enable = host_fields[base + 5 * tone + 3] != 0;
        tone_enable = host_fields[base + 5 * tone + 4] != 0;
        ctrl_tick();
        loop_write = 1'b0;
        ctrl_tick();
      end
      host_commit_valid = 1'b1;
      host_commit_timed = 1'b1;
      host_commit_frame = 24'(host_frame[number]);
      ctrl_tick();
      while (!host_taken) ctrl_tick();
      host_commit_valid = 1'b0;
      $fdisplay(log_file, "offer %0d %0d", clock, host_frame[number]);
      number++;
    end
  end

  // Stimulus
  initial begin
    string directory, log_path, line, command, name;
    int fd, time_value, first, second, third, status;
    int fields[5 * TONES];

    if (!$value$plusargs("vectors=%s", directory) || !$value$plusargs("log=%s", log_path)) begin
      $display("error: give +vectors=DIR +log=FILE");
      $fatal(1);
    end
    log_file = $fopen(log_path, "w");
    load_status({directory, "/status.txt"});
    fd = $fopen({directory, "/stimulus.txt"}, "r");
    if (fd == 0) begin
      $fdisplay(log_file, "error cannot open the stimulus");
      $fatal(1);
    end
    void'($fgets(line, fd));

    repeat (RESET_CLOCKS) ctrl_tick();
    ctrl_rst = 1'b0;
    syn_rst = 1'b0;

    while ($fscanf(fd, "%s %d", command, time_value) == 2) begin
      if (command == "end") begin
        end_clock = time_value;
      end else if (command == "reg") begin
        status = $fscanf(fd, "%s %d", name, first);
        tick_to(time_value + 1);
        if (name == "SYNC_CONTROL") sync_enable = first != 0;
        else if (name == "SYNC_DELAY") sync_delay = 16'(first);
        else window_length = 16'(first);
      end else if (command == "ref") begin
        status = $fscanf(fd, "%d", first);
        tick_to(time_value + 1);
        reference_lost = first != 0;
      end else if (command == "pin") begin
        tick_to(time_value);
        flux_sync = 1'b1;
        fork
          begin
            repeat (10) @(posedge ctrl_clk);
            #1 flux_sync = 1'b0;
          end
        join_none
      end else if (command == "rx") begin
        status = $fscanf(fd, "%d %d %d", first, second, third);
        tick_to(time_value + 1);
        rx_valid = 1'b1;
        rx_kind = 2'(first);
        rx_index = 7'(second);
        rx_value = 16'(third);
        fork
          begin
            @(posedge ctrl_clk);
            #0.5 rx_valid = 1'b0;
          end
        join_none
      end else if (command == "host") begin
        status = $fscanf(fd, "%d %d", first, second);
        for (int k = 0; k < 5 * TONES; k++) status = $fscanf(fd, "%d", fields[k]);
        host_time.push_back(time_value);
        host_frame.push_back(second);
        for (int k = 0; k < 5 * TONES; k++) host_fields.push_back(fields[k]);
      end else begin
        $fdisplay(log_file, "error unknown stimulus '%s'", command);
        $fatal(1);
      end
    end
    tick_to(end_clock);
    $fdisplay(log_file, "done at clock %0d, %0d unknowns", clock, unknowns);
    $fclose(log_file);
    $finish;
  end

endmodule
