// System test on the model's time axis

localparam realtime CONTROL_PERIOD = 16ns;
localparam int MUTE_BOUND_CLOCKS = 625;

// Card time of the model's control clocks. frame_origin is the edge that
// starts ctrl clock 0 of a synthesis run, found by a probe of the synthesis reset.
realtime frame_origin = -1;
realtime origins[$];
longint restart_clocks[$];
realtime last_ctrl_edge = -1;
int frame0_ctrl_offset = 0;

always @(posedge dut.ctrl_clk) last_ctrl_edge = $realtime;

function automatic realtime model_time(input longint clocks);
  return frame_origin + clocks * CONTROL_PERIOD;
endfunction

// Frame 0 begins at the syn edge at which syn_rst falls, and ctrl clock 0
// starts at the ctrl edge nearest to it. When the syn edge lies halfway
// between two, the earlier one is taken at P=2 and the later one at P=3.
task automatic watch_frame_origin();
  forever begin
    realtime syn_edge;
    realtime origin;
    realtime lead;
    @(negedge dut.syn_rst);
    syn_edge = $realtime;

    // Let a ctrl edge of the same instant be recorded first
    #1ps;
    origin = last_ctrl_edge;
    lead = syn_edge - origin;
    if (P == 2 ? lead > CONTROL_PERIOD / 2 + 1ps : lead > CONTROL_PERIOD / 2 - 1ps)
      origin += CONTROL_PERIOD;
    origin += frame0_ctrl_offset * CONTROL_PERIOD;
    origins.push_back(origin);
    if (frame_origin < 0) frame_origin = origin;

    // A relock may move the ctrl clock by part of a period. The model's
    // axis then follows the new edges, as long as the restart is on its clock.
    if (origins.size() > 1 && restart_clocks.size() >= origins.size() - 1) begin
      realtime shift = origin - model_time(restart_clocks[origins.size() - 2]);
      if (shift > -CONTROL_PERIOD / 2 && shift < CONTROL_PERIOD / 2) begin
        frame_origin += shift;
        demod.origin = frame_origin;
      end
    end
    $display("%t frame 0 of synthesis run %0d starts in the ctrl clock at %0t (syn_rst fell at %0t)", $realtime,
             origins.size(), origin, syn_edge);
`ifdef TB_GRID_PROBE
    fork
      report_grid(origin);
    join_none
`endif
  end
endtask

`ifdef TB_GRID_PROBE
// The tracking unit's own frame grid, for a look when the two disagree
task automatic report_grid(input realtime origin);
  #(origin + 64 * 32 * CONTROL_PERIOD + CONTROL_PERIOD / 4 - $realtime);
  $display("%t in clock 0 of model frame 64 the tracking grid holds frame %0d position %0d valid %0d", $realtime,
           `TB_GRID_PROBE.frame_number, `TB_GRID_PROBE.frame_position, `TB_GRID_PROBE.grid_valid);
endtask
`endif

// Pin events

int sync_width_ns = 1000;
realtime sync_setup = 4ns;
realtime relock_lead = 700ns;

task automatic sync_pulse(input longint clocks);
  #(model_time(clocks) - sync_setup - $realtime);
  flux_sync = 1'b1;
  #(sync_width_ns * 1ns);
  flux_sync = 1'b0;
endtask

// The output must carry the mute code at the pins from 10 us after the loss
// until the reference is back, whatever the DAC clocks do.
task automatic reference_loss(input longint lost, input longint relocked);
  logic [13:0] mute_code = capture.offset_binary ? 14'h2000 : 14'h0000;
  int wrong = 0;
  int polls = 0;
  #(model_time(lost) - $realtime);
  reference_running = 1'b0;
  $display("%t reference stopped (model clock %0d)", $realtime, lost);
  #(MUTE_BOUND_CLOCKS * CONTROL_PERIOD);
  while ($realtime < model_time(relocked) - relock_lead) begin
    polls++;
    if (dac_data !== mute_code) wrong++;
    #40ns;
  end
  void'(host.check(polls > 0 && wrong == 0, $sformatf("DAC pins carry %0d non-mute words in %0d looks after the reference loss at clock %0d",
                                                      wrong, polls, lost)));
  reference_running = 1'b1;
  $display("%t reference running again ahead of the relock at model clock %0d", $realtime, relocked);
endtask

task automatic link_clock(input bit running, input longint clocks);
  #(model_time(clocks) - $realtime);
  if (running) demod.start_clock();
  else demod.stop_clock();
endtask

// Domain resets. The force holds the reset synchronizer's first stages and
// its output register, which is what its asynchronous input does. Verilator
// does not restore a forced input port whose driver is constant, so the port
// itself is left alone.
`ifndef TB_RESET_SCOPE
`define TB_RESET_SCOPE dut
`endif
`ifndef TB_RGMII_RX_SCOPE
`define TB_RGMII_RX_SCOPE dut.control.receiver
`endif

`define TB_FORCE_RESET(instance) \
  begin \
    force `TB_RESET_SCOPE.instance.release_sync = 2'b11; \
    force `TB_RESET_SCOPE.instance.reset_register = 1'b1; \
  end
`define TB_RELEASE_RESET(instance) \
  begin \
    release `TB_RESET_SCOPE.instance.release_sync; \
    release `TB_RESET_SCOPE.instance.reset_register; \
    @(negedge `TB_RESET_SCOPE.instance.reset); \
  end

string reset_log[$];

// An osc reset restarts the reference monitor, which sees the reference again
// about 110 ctrl clocks after the release (64 osc clocks and the
// synchronizers). The synthesis then restarts 64 clocks after the next
// synchronized sync edge, as after a reference loss.
localparam int OSC_RELEASE_CLOCKS = 128;
longint sync_clocks[$];
longint osc_restart_clocks[$];

function automatic void expect_osc_restart(input longint released);
  longint expected = -1;
  foreach (sync_clocks[i]) begin
    if (sync_clocks[i] > released + OSC_RELEASE_CLOCKS / 2 && sync_clocks[i] <= released + OSC_RELEASE_CLOCKS)
      void'(host.check(0, $sformatf("sync edge at clock %0d is too close to the osc reset release at %0d",
                                     sync_clocks[i], released)));
    if (expected < 0 && sync_clocks[i] > released + OSC_RELEASE_CLOCKS)
      expected = sync_clocks[i] + 2 + 64;
  end
  if (host.check(expected > 0, $sformatf("no sync edge after the osc reset released at clock %0d", released)))
    osc_restart_clocks.push_back(expected);
endfunction

task automatic hold_reset(input string domain, input bit hold);
  case (domain)
    "syn": if (hold) `TB_FORCE_RESET(syn_reset) else `TB_RELEASE_RESET(syn_reset)
    "dac_slow": if (hold) `TB_FORCE_RESET(dac_slow_reset) else `TB_RELEASE_RESET(dac_slow_reset)
    "ctrl": if (hold) `TB_FORCE_RESET(ctrl_reset) else `TB_RELEASE_RESET(ctrl_reset)
    "eth": if (hold) `TB_FORCE_RESET(eth_reset) else `TB_RELEASE_RESET(eth_reset)
    "link_tx": if (hold) `TB_FORCE_RESET(link_tx_reset) else `TB_RELEASE_RESET(link_tx_reset)
    "link_rx": if (hold) `TB_FORCE_RESET(link_rx_reset) else `TB_RELEASE_RESET(link_rx_reset)
    "osc": if (hold) `TB_FORCE_RESET(osc_reset) else `TB_RELEASE_RESET(osc_reset)
    "rgmii_rx":
      if (hold) force `TB_RGMII_RX_SCOPE.reset_chain = 2'b11;
      else begin
        release `TB_RGMII_RX_SCOPE.reset_chain;
        @(negedge `TB_RGMII_RX_SCOPE.rx_rst);
      end
    default: void'(host.check(0, $sformatf("no reset synchronizer for domain '%s'", domain)));
  endcase
endtask

// One domain held in reset in the middle of the run, with a request sent
// while it is held and an access right behind the release. Requests to a
// MAC in reset get no answer, and ctrl answers status 4 with no data.
task automatic domain_reset(input string domain, input longint clocks, input int length);
  realtime started;
  words_t data;
  words_t none;
  byte unsigned status;
  bit ok;
  Request request;
  host.drain();
  if (model_time(clocks) > $realtime) #(model_time(clocks) - $realtime);
  started = $realtime;
  hold_reset(domain, 1);
  if (domain == "link_tx") begin
    demod.transmitter_reset = 1'b1;
    demod.resynchronize();
  end
  case (domain)
    "ctrl": begin
      host.transact(OPCODE_READ, REG_ID, 16'd1, none, status, data, ok);
      void'(host.check(ok && status == STATUS_RESET && data.size() == 0,
                       $sformatf("ID read while ctrl is in reset: status %0d with %0d words", status, data.size())));
    end
    "eth", "rgmii_rx": begin
      host.issue(OPCODE_READ, REG_ID, 16'd1, none, request);
      host.expect_silence(4us, $sformatf("ID read while %s is in reset", domain));
    end
    default: ;
  endcase
  if ($realtime < started + length * CONTROL_PERIOD) #(started + length * CONTROL_PERIOD - $realtime);
  if (domain == "link_tx") demod.resynchronize();
  hold_reset(domain, 0);
  demod.transmitter_reset = 1'b0;
  reset_log.push_back($sformatf("reset %s %0d %0d", domain, longint'(started / 1ps), longint'($realtime / 1ps)));

  // The model does not follow a syn or ctrl reset, nor the synthesis restart
  // after an osc reset, so the outbound frames are no longer compared after one.
  if (domain == "osc") begin
    reset_log.push_back($sformatf("reset syn %0d %0d", longint'(started / 1ps), longint'($realtime / 1ps)));
    expect_osc_restart(longint'(($realtime - frame_origin) / CONTROL_PERIOD));
  end
  if (domain == "syn" || domain == "ctrl" || domain == "osc") begin
    demod.check_all_received(longint'((started - frame_origin) / CONTROL_PERIOD));
    demod.receiving = 1'b0;
    demod.expected.delete();
  end
  $display("%t %s reset released (held from %0t)", $realtime, domain, started);

  host.transact(OPCODE_READ, REG_ID, 16'd1, none, status, data, ok);
  void'(host.check(ok && status == STATUS_DONE && data.size() == 1 && data[0] == ID_VALUE,
                   $sformatf("ID read right after the %s reset: status %0d", domain, status)));
endtask

// Host operations

int write_log;

function automatic void log_write(input longint clocks, input realtime sent, input logic [31:0] address,
                                  input logic [31:0] value);
  if (write_log != 0)
    $fdisplay(write_log, "%0d %0d %0d %0d %0d", clocks, longint'(sent / 1ps), longint'($realtime / 1ps), address,
              value);
endfunction

// A single-word write reaches the control plane about a microsecond after
// it is sent.
realtime host_lead = 1us;

// Shadow writes wait for the copy of a commit request, which would take
// them or not depending on their timing.
int copy_clocks = 256;

// With exact requests each COMMIT is sent to reach the register file at its
// model clock, which a single write to an idle card does 1.3 us after it
// leaves. We wait neither for its reply nor for its copy, so that a later
// one can meet that copy or the wait after it. A request that the model makes
// within the copy of the one before goes right behind it.
bit exact_requests;
longint last_request = -1;
realtime request_lead = 1.3us;

task automatic exact_request(input longint clocks);
  if (last_request < 0 || clocks - last_request >= copy_clocks) begin
    host.drain();
    if (model_time(clocks) - request_lead > $realtime) #(model_time(clocks) - request_lead - $realtime);
    else void'(host.check(0, $sformatf("COMMIT due at clock %0d comes late", clocks)));
  end
  $display("%t COMMIT for model clock %0d sent at clock %0d", $realtime, clocks,
           longint'(($realtime - frame_origin) / CONTROL_PERIOD));
  host.post_write(REG_COMMIT, {32'd0});
  last_request = clocks;
endtask

`ifdef TB_COMMIT_PROBE
// Arrival of each COMMIT write on the model's axis, for a look at the host latency
always @(posedge dut.ctrl_clk)
  if (`TB_COMMIT_PROBE && frame_origin >= 0)
    $display("%t COMMIT reaches the register file at model clock %0d", $realtime,
             longint'(($realtime - frame_origin) / CONTROL_PERIOD));
`endif

task automatic timed_write(input longint clocks, input logic [31:0] address, input logic [31:0] value);
  realtime sent;
  host.drain();
  if (model_time(clocks) - host_lead > $realtime) #(model_time(clocks) - host_lead - $realtime);
  else void'(host.check(0, $sformatf("write to %0h due at clock %0d comes late", address, clocks)));
  sent = $realtime;
  host.write_word(address, value);
  log_write(clocks, sent, address, value);
endtask

// Snapshots armed with the software trigger, read back over UDP
int snap_entries = 512;
int snap_first_tone = 0;
int snap_tone_count = 4;

localparam logic [31:0] REG_LINK_STATUS = 32'h0030;
localparam logic [31:0] REG_SNAP_CONTROL = 32'h0040;
localparam logic [31:0] REG_SNAP_SELECT = 32'h0041;
localparam logic [31:0] REG_SNAP_STATUS = 32'h0042;
localparam logic [31:0] REG_SNAP_FRAME = 32'h0043;
localparam logic [31:0] REG_SNAP_DATA = 32'h10000;

task automatic snapshot(input int point, input longint clocks, input string path);
  logic [31:0] status = 0;
  logic [31:0] first_frame;
  realtime armed;
  realtime deadline;
  int file;
  host.drain();
  if (model_time(clocks) > $realtime) #(model_time(clocks) - $realtime);
  host.write_word(REG_SNAP_SELECT, {16'd0, 8'(snap_tone_count), 1'b0, 7'(snap_first_tone)});
  armed = $realtime;
  host.write_word(REG_SNAP_CONTROL, 32'(point) | 32'h100);
  deadline = $realtime + 1ms;
  while (status[1] !== 1'b1 && $realtime < deadline) host.read_word(REG_SNAP_STATUS, status);
  if (!host.check(status[1] === 1'b1, $sformatf("snapshot at point %0d never finished", point))) return;
  host.read_word(REG_SNAP_FRAME, first_frame);
  file = $fopen(path, "w");
  if (!host.check(file != 0, $sformatf("cannot write %s", path))) return;
  $fdisplay(file, "# point %0d first_frame %0d first_tone %0d tone_count %0d entries %0d armed_ps %0d done_ps %0d",
            point, first_frame, snap_first_tone, snap_tone_count, status[30:16], longint'(armed / 1ps),
            longint'($realtime / 1ps));
  for (int word = 0; word < 2 * snap_entries; word += 256) begin
    words_t data;
    host.read(REG_SNAP_DATA + word, 256, data);
    foreach (data[i]) $fdisplay(file, "%0d", data[i]);
  end
  $fclose(file);
endtask

// Files written by prepare_vectors.py --system
typedef struct {
  string kind;
  longint clocks;
  logic [31:0] address;
  words_t words;
} operation_t;

task automatic load_operations(input string path, ref operation_t operations[$]);
  int file = $fopen(path, "r");
  string kind;
  if (!host.check(file != 0, $sformatf("cannot open %s", path))) return;
  while ($fscanf(file, "%s", kind) == 1) begin
    operation_t operation;
    int count;
    logic [31:0] word;
    string rest;
    operation.kind = kind;
    if (kind[0] == "#") begin
      void'($fgets(rest, file));
      continue;
    end
    case (kind)
      "write": begin
        void'($fscanf(file, "%h %d", operation.address, count));
        for (int i = 0; i < count; i++) begin
          void'($fscanf(file, "%h", word));
          operation.words.push_back(word);
        end
      end
      "commit", "request": void'($fscanf(file, "%d", operation.clocks));
      "at": begin
        void'($fscanf(file, "%d %h %h", operation.clocks, operation.address, word));
        operation.words.push_back(word);
      end
      "sync", "linkloss", "linkup", "refloss", "relock", "restart", "end":
        void'($fscanf(file, "%d", operation.clocks));
      "snapshot": void'($fscanf(file, "%d %d", operation.clocks, operation.address));
      "reset": begin
        void'($fscanf(file, "%s %d %d", rest, operation.clocks, count));
        operation.words.push_back(32'(count));
        operation.kind = {"reset ", rest};
      end
      default: begin
        void'(host.check(0, $sformatf("%s: unknown line '%s'", path, kind)));
        break;
      end
    endcase
    operations.push_back(operation);
  end
  $fclose(file);
endtask

task automatic system_test();
  string operations_path;
  string pins_path;
  string inbound_path;
  string outbound_path;
  string work;
  operation_t operations[$];
  operation_t pins[$];
  LinkFrame inbound[$];
  longint end_clocks = -1;
  logic [7:0] generation;
  logic [7:0] first_generation;
  logic [31:0] status;
  logic [31:0] frame_count;
  realtime asked;
  words_t commit_words;
  words_t link_words;
  int snapshots = 0;
  int file;
  bit offset_binary;

  void'($value$plusargs("offset_binary=%d", offset_binary));
  void'($value$plusargs("frame0_ctrl_offset=%d", frame0_ctrl_offset));
  void'($value$plusargs("copy_clocks=%d", copy_clocks));
  void'($value$plusargs("exact_requests=%d", exact_requests));
  void'($value$plusargs("sync_width_ns=%d", sync_width_ns));
  void'($value$plusargs("snap_entries=%d", snap_entries));
  void'($value$plusargs("snap_first_tone=%d", snap_first_tone));
  void'($value$plusargs("snap_tone_count=%d", snap_tone_count));
  if (!host.check($value$plusargs("ops=%s", operations_path), "no +ops file")) return;
  if (!host.check($value$plusargs("pins=%s", pins_path), "no +pins file")) return;
  if (!host.check($value$plusargs("link_in=%s", inbound_path), "no +link_in file")) return;
  if (!host.check($value$plusargs("link_out=%s", outbound_path), "no +link_out file")) return;
  if (!host.check($value$plusargs("work=%s", work), "no +work folder")) return;
  load_operations(operations_path, operations);
  load_operations(pins_path, pins);
  demod.load_frames(inbound_path, 1, inbound);
  demod.load_frames(outbound_path, 0, demod.expected);
  if (failures() != 0) return;
  write_log = $fopen({work, "/writes.txt"}, "w");
  $fdisplay(write_log, "# model_clock sent_ps reply_ps address value");

  // Frame 0 comes from the probe, and everything else is placed from it
  demod.receiving = 1'b1;
  fork
    watch_frame_origin();
  join_none
  wait (frame_origin >= 0);
  demod.origin = frame_origin;
  demod.origin_known = 1'b1;

  foreach (pins[i]) begin
    automatic operation_t pin = pins[i];
    case (pin.kind)
      "sync": begin
        sync_clocks.push_back(pin.clocks);
        fork sync_pulse(pin.clocks); join_none
      end
      "linkloss": fork link_clock(0, pin.clocks); join_none
      "linkup": fork link_clock(1, pin.clocks); join_none
      "refloss": begin
        longint relocked;
        demod.outage_start.push_back(pin.clocks);
        relocked = -1;
        foreach (pins[j]) if (pins[j].kind == "relock" && pins[j].clocks > pin.clocks && relocked < 0)
          relocked = pins[j].clocks;
        if (relocked < 0) relocked = longint'(1) << 40;
        fork reference_loss(pin.clocks, relocked); join_none
      end
      "restart": begin
        restart_clocks.push_back(pin.clocks);
        demod.outage_end.push_back(pin.clocks);
      end
      "end": end_clocks = pin.clocks;
      default: ;
    endcase
  end
  foreach (inbound[i]) demod.send(inbound[i], i);
  if (!host.check(end_clocks > 0, "the pins file has no end")) return;
  demod.compare_until = end_clocks;

  // Words after the model's last one are not kept
  fork
    begin
      #(model_time(end_clocks) + 12us - $realtime);
      capture.stamped = 1'b0;
    end
  join_none

  wait_for_link();
  if (host.failures != 0) return;
  host.expect_words(REG_ID, '{ID_VALUE}, "ID");

  // FRAME_COUNT must agree with the probe within the round trip
  asked = $realtime;
  host.read_word(REG_FRAME_COUNT, frame_count);
  void'(host.check(int'(frame_count) >= int'((asked - frame_origin) / 512ns) - P
                   && int'(frame_count) <= int'(($realtime - frame_origin) / 512ns) + P,
                   $sformatf("FRAME_COUNT %0d between %0t and %0t does not match frame 0 at %0t", frame_count,
                             asked, $realtime, frame_origin)));

  host.read_word(REG_COMMIT_STATUS, status);
  generation = status[15:8];
  first_generation = generation;
  foreach (operations[i]) begin
    operation_t operation = operations[i];
    case (operation.kind)
      "write": begin
        host.post_write(operation.address, operation.words);

        // The card sends two's complement until OUT_CONTROL has taken
        // effect, so the capture starts only then, in the format written.
        // The comb is zero until the first commit.
        if (!capture.stamped && operation.address <= REG_OUT_CONTROL
            && operation.address + operation.words.size() > REG_OUT_CONTROL) begin
          host.drain();
          #1us;
          capture.offset_binary = offset_binary;
          capture.stamped = 1'b1;
        end
      end
      "commit": begin
        host.drain();
        timed_commit(int'(operation.clocks), generation);
      end
      "request":
        if (exact_requests) exact_request(operation.clocks);
        else begin
          timed_write(operation.clocks, REG_COMMIT, 32'd0);
          #(copy_clocks * CONTROL_PERIOD);
        end
      "at": timed_write(operation.clocks, operation.address, operation.words[0]);
      "snapshot": begin
        snapshot(int'(operation.address), operation.clocks, $sformatf("%s/snapshot_%0d.txt", work, snapshots));
        snapshots++;
      end
      default:
        if (operation.kind.substr(0, 5) == "reset ")
          domain_reset(operation.kind.substr(6, operation.kind.len() - 1), operation.clocks,
                       int'(operation.words[0]));
        else
          void'(host.check(0, $sformatf("unknown operation %s", operation.kind)));
    endcase
    if (i == 0 || operation.kind == "commit")
      demod.unlisted_until = longint'(($realtime - frame_origin) / CONTROL_PERIOD);
  end
  host.drain();

  // Run to the end of the model's record, and past it by the pipeline
  if (model_time(end_clocks) + 12us > $realtime) #(model_time(end_clocks) + 12us - $realtime);
  demod.check_all_received(end_clocks);
  host.read(REG_COMMIT_STATUS, 2, commit_words);
  if (inbound.size() > 0) host.read(REG_LINK_STATUS, 4, link_words);

  foreach (restart_clocks[i]) begin
    realtime expected = model_time(restart_clocks[i]);
    if (host.check(origins.size() > i + 1, $sformatf("no restart seen for model clock %0d", restart_clocks[i]))) begin
      longint apart = longint'((origins[i+1] - expected) / CONTROL_PERIOD);
      void'(host.check(apart == 0, $sformatf("restart %0d at %0t, %0d clocks from the model's clock %0d", i + 1,
                                             origins[i+1], apart, restart_clocks[i])));
    end
  end
  foreach (osc_restart_clocks[i]) begin
    bit seen = 1'b0;
    foreach (origins[j]) seen |= origins[j] > model_time(osc_restart_clocks[i]) - CONTROL_PERIOD / 4
                                 && origins[j] < model_time(osc_restart_clocks[i]) + CONTROL_PERIOD / 4;
    void'(host.check(seen, $sformatf("no synthesis restart at clock %0d after the osc reset", osc_restart_clocks[i])));
  end
  $fclose(write_log);

  file = $fopen({work, "/captured.txt"}, "w");
  if (!host.check(file != 0, "cannot write captured.txt")) return;
  $fdisplay(file, "# origin_ps %0d offset_binary %0d P %0d", longint'(frame_origin / 1ps), capture.offset_binary, P);
  foreach (origins[i]) $fdisplay(file, "# run %0d origin_ps %0d", i, longint'(origins[i] / 1ps));
  foreach (reset_log[i]) $fdisplay(file, "# %s", reset_log[i]);
  if (commit_words.size() == 2)
    $fdisplay(file, "# commit_status %0d commit_frame %0d first_generation %0d", commit_words[0], commit_words[1],
              first_generation);
  if (link_words.size() == 4)
    $fdisplay(file, "# link_status %0d link_crc_errors %0d link_align_lost %0d link_frames %0d", link_words[0],
              link_words[1], link_words[2], link_words[3]);
  foreach (capture.stamps[i])
    $fdisplay(file, "%0d %0d %0d", longint'(capture.stamps[i] / 1ps), capture.i_words[i], capture.q_words[i]);
  $fclose(file);
  summary = $sformatf(", %0d words captured, %s", capture.stamps.size(), demod.summary());
endtask
