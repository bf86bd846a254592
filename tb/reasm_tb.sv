`timescale 1ns/1ps

module reasm_tb;

  // SIZES AND LIMITS
  localparam int SCANNER_DEPTH = 16;
  localparam int CREDIT_LATENCY = 2;
  localparam int INGRESS_CREDITS = 20;
  localparam int RUN_CAP = 16;
  localparam int QUIET_CYCLES = 64;
  localparam int STALL_CYCLES = 6000;
  localparam longint MAX_CYCLES = 400000;

  // PINS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_sop = 1'b0;
  logic         in_eop = 1'b0;
  logic [63:0]  in_desc = '0;
  logic [255:0] in_data = '0;
  logic         in_credit;
  logic         ps0_valid, ps0_sop, ps0_eop;
  logic [255:0] ps0_data;
  logic [31:0]  ps0_keep, ps0_seq;
  logic [9:0]   ps0_flow;
  logic [63:0]  ps0_state;
  logic         ps0_credit = 1'b0;
  logic         ps1_valid, ps1_sop, ps1_eop;
  logic [255:0] ps1_data;
  logic [31:0]  ps1_keep, ps1_seq;
  logic [9:0]   ps1_flow;
  logic [63:0]  ps1_state;
  logic         ps1_credit = 1'b0;
  logic         sr0_valid = 1'b0;
  logic [9:0]   sr0_flow = '0;
  logic [63:0]  sr0_state = '0;
  logic         sr1_valid = 1'b0;
  logic [9:0]   sr1_flow = '0;
  logic [63:0]  sr1_state = '0;
  logic         punt_tvalid, punt_tlast;
  logic [255:0] punt_tdata;
  logic [31:0]  punt_tkeep;
  logic [71:0]  punt_tuser;
  logic         punt_tready = 1'b0;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  reasm_top dut (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .in_valid(in_valid), .in_sop(in_sop), .in_eop(in_eop), .in_desc(in_desc), .in_data(in_data),
    .in_credit(in_credit),
    .ps0_valid(ps0_valid), .ps0_sop(ps0_sop), .ps0_eop(ps0_eop), .ps0_data(ps0_data), .ps0_keep(ps0_keep),
    .ps0_seq(ps0_seq), .ps0_flow(ps0_flow), .ps0_state(ps0_state), .ps0_credit(ps0_credit),
    .ps1_valid(ps1_valid), .ps1_sop(ps1_sop), .ps1_eop(ps1_eop), .ps1_data(ps1_data), .ps1_keep(ps1_keep),
    .ps1_seq(ps1_seq), .ps1_flow(ps1_flow), .ps1_state(ps1_state), .ps1_credit(ps1_credit),
    .sr0_valid(sr0_valid), .sr0_flow(sr0_flow), .sr0_state(sr0_state),
    .sr1_valid(sr1_valid), .sr1_flow(sr1_flow), .sr1_state(sr1_state),
    .punt_tvalid(punt_tvalid), .punt_tdata(punt_tdata), .punt_tkeep(punt_tkeep), .punt_tlast(punt_tlast),
    .punt_tuser(punt_tuser), .punt_tready(punt_tready)
  );

  // BYTES AND STATES
  function automatic logic [7:0] byte_value(input int flow, input logic [31:0] seq);
    logic [31:0] x;
    x = seq * 32'h9E3779B1 + 32'(flow) * 32'h85EBCA77;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  // the scanner's DFA stand-in: FNV-1a over the run's bytes
  function automatic logic [63:0] scan_step(input logic [63:0] state, input logic [7:0] value);
    return (state ^ {56'd0, value}) * 64'h0000_0100_0000_01B3;
  endfunction

  logic [63:0] random_state;
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  // FAILURES
  int errors = 0;
  int shown;
  longint cycle = 0;
  string test_name = "workload";
  logic verbose = 1'b0;          // +verbose prints every run start and punt packet

  // the first 40 messages are shown, and every error of a run's summary. Later wrong bytes of a flow
  // that has already failed are counted without a message, so they use up none of the 40.
  task automatic fail(input string message, input logic always_show = 1'b0);
    errors++;
    shown++;
    if (shown <= 40 || always_show) begin
      $display("BENCH ERROR cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
    end
  endtask

  logic stream_failed[1024];   // a flow whose scanner bytes went wrong reports once

  // TRACE
  typedef struct {
    string op;
    string word;
    longint arg[8];
  } command_t;

  command_t commands[$];

  // EXPECTATION
  typedef struct {
    int epoch;
    int flow;
    longint seq;
    longint length;
    int xor_value;
  } piece_t;

  typedef struct {
    int epoch;
    int flow;
    int kind;                 // 0 punted segment, 1 flush, 2 alert
    int reason;
    int port;
    logic [31:0] seq;
    int length;
    int xor_value;
    int xor_start;
    int xor_length;
    int first_cell;
    int cells;
  } record_t;

  typedef struct {
    logic [31:0] base;
    logic [31:0] keep;
    logic [255:0] mask;
  } cell_t;

  typedef struct {
    int epoch;
    int source;
    int address;
    int tag;
    int status;
    string mode;
    longint low;
    longint high;
  } answer_t;

  piece_t  pieces[$];
  record_t records[$];
  cell_t   cells[$];
  answer_t answers[$];
  int      epoch_count = 1;

  // arrays of queues are kept associative: Verilator mixes up the queues of a fixed-size array
  int scan_queue[int][$];      // indices into pieces, current epoch
  longint scan_done[1024];     // bytes of the head piece already seen
  int record_queue[int][$];
  int alert_queue[int][$];
  int answer_queue[int][$];

  task automatic load_files();
    int fd;
    int count;
    string line;
    string op;
    string path;
    command_t command;
    int epoch;

    path = {"tests/cases/", test_name, ".trace"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH ERROR cannot read %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    while (!$feof(fd)) begin
      line = "";
      count = $fgets(line, fd);
      if (count <= 0 || line.len() < 2 || line.substr(0, 0) == "#") continue;
      command.op = "";
      command.word = "";
      for (int i = 0; i < 8; i++) command.arg[i] = 0;
      count = $sscanf(line, "%s %s", command.op, command.word);
      if (command.word.len() > 0 && command.word.getc(0) >= "a" && command.word.getc(0) <= "z") begin
        count = $sscanf(line, "%s %s %d %d", op, op, command.arg[1], command.arg[2]);
      end else begin
        count = $sscanf(line, "%s %d %d %d %d %d %d %d %d", op, command.arg[0], command.arg[1], command.arg[2],
                        command.arg[3], command.arg[4], command.arg[5], command.arg[6], command.arg[7]);
      end
      commands.push_back(command);
      if (command.op == "part") part_names.push_back(command.word);
    end
    $fclose(fd);

    path = {"tests/cases/", test_name, ".expect"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH ERROR cannot read %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    epoch = 0;
    while (!$feof(fd)) begin
      line = "";
      count = $fgets(line, fd);
      if (count <= 0 || line.len() < 2 || line.substr(0, 0) == "#") continue;
      count = $sscanf(line, "%s", op);
      if (op == "epoch") begin
        count = $sscanf(line, "epoch %d", epoch);
        if (epoch + 1 > epoch_count) epoch_count = epoch + 1;
      end else if (op == "scan") begin
        piece_t piece;
        piece.epoch = epoch;
        count = $sscanf(line, "scan %d %d %d %d", piece.flow, piece.seq, piece.length, piece.xor_value);
        pieces.push_back(piece);
      end else if (op == "punt") begin
        record_t record;
        record.epoch = epoch;
        record.kind = 0;
        count = $sscanf(line, "punt %d %d %d %d %d %d %d %d", record.flow, record.reason, record.port, record.seq,
                        record.length, record.xor_value, record.xor_start, record.xor_length);
        records.push_back(record);
      end else if (op == "flush") begin
        record_t record;
        record.epoch = epoch;
        record.kind = 1;
        count = $sscanf(line, "flush %d %d %d %d", record.flow, record.reason, record.port, record.cells);
        record.first_cell = cells.size();
        records.push_back(record);
      end else if (op == "cell") begin
        cell_t stored;
        count = $sscanf(line, "cell %d %h %h", stored.base, stored.keep, stored.mask);
        cells.push_back(stored);
      end else if (op == "alert") begin
        record_t record;
        cell_t stored;
        record.epoch = epoch;
        record.kind = 2;
        record.reason = 8;
        count = $sscanf(line, "alert %d %d %d %h %h", record.flow, record.port, stored.base, stored.keep, stored.mask);
        record.first_cell = cells.size();
        record.cells = 1;
        cells.push_back(stored);
        records.push_back(record);
      end else if (op == "answer") begin
        answer_t answer;
        answer.epoch = epoch;
        count = $sscanf(line, "answer %d %d %d %d %s %d %d", answer.source, answer.address, answer.tag,
                        answer.status, answer.mode, answer.low, answer.high);
        answers.push_back(answer);
      end else begin
        $display("BENCH ERROR unknown expectation line: %s", line);
        $display("BENCH FAIL");
        $finish;
      end
    end
    $fclose(fd);
  endtask

  task automatic load_epoch(input int epoch);
    scan_queue.delete();
    record_queue.delete();
    alert_queue.delete();
    answer_queue.delete();
    for (int f = 0; f < 1024; f++) scan_done[f] = 0;
    foreach (pieces[i]) if (pieces[i].epoch == epoch) scan_queue[pieces[i].flow].push_back(i);
    foreach (records[i]) begin
      if (records[i].epoch != epoch) continue;
      if (records[i].kind == 2) alert_queue[records[i].flow].push_back(i);
      else record_queue[records[i].flow].push_back(i);
    end
    foreach (answers[i]) if (answers[i].epoch == epoch) answer_queue[answers[i].source].push_back(i);
  endtask

  // SCANNER STATE
  typedef struct {
    int flow;
    logic [63:0] state;
    longint due;
    int port;                 // strays only
  } return_t;

  logic        run_out[1024];
  logic        open_pending[1024];  // the next run from open_seq starts from state 0
  logic [31:0] open_seq[1024];
  logic [63:0] last_state[1024];
  longint      segment_sop_cycle[1024];
  int          bank_runs_out[4];

  logic        port_in_run[2];
  int          port_flow[2];
  logic [63:0] port_start_state[2];
  logic [63:0] port_state[2];
  logic [31:0] port_next_seq[2];
  int          credits_held_by_dut[2];
  int          credit_pending[2];
  longint      credit_due[int][$];
  int          beats_since_hold[2];
  logic        credits_free;
  int          credit_latency;
  int          initial_credits[2];

  return_t     return_queue[$];
  return_t     stray_queue[$];
  string       return_mode;
  int          return_latency;
  int          return_jitter;
  int          return_limit;            // returns left before holding, -1 for no limit
  int          return_delay[int];       // extra return latency of one flow
  int          return_port;             // port that a single return takes first
  logic [63:0] double_state[int];       // next return of the flow also on sr1, with this state
  logic [63:0] echo_state[int];         // next return of the flow repeated a cycle later, with this state
  int          echo_port[int];
  return_t     taken_returns[$];     // driven in the cycle before, seen by the block now

  longint      runs_started = 0;
  longint      returns_given = 0;
  longint      scanner_beats = 0;
  int          worst_latency;
  logic        latency_mode;

  // INGRESS STATE
  int          tracker_credits = 0;
  int          tracker_latency;          // from in_credit sampled to the beat it allows at the pins
  longint      tracker_due[$];           // credits seen but not yet usable
  int          pin_tag[8];               // target tag of the beat sampled k cycles ago, -1 for none
  logic        pin_credit[8];            // in_credit sampled k cycles ago
  int          driven_tag = -1;
  longint      release_sent_runs[$];     // run and return counts when each release config packet was sent
  longint      release_sent_returns[$];
  int          packet_tag = 0;
  longint      quiet_without_credits = 0;
  int          reset_credit_pulses = 0;
  longint      reset_rise_cycle = 0;
  logic        first_credit_seen = 1'b0;
  logic        credit_burst_done = 1'b0;
  longint      beats_sent = 0;
  longint      data_beats_sent = 0;

  // PUNT STATE
  string       tready_mode;
  longint      tready_until;             // back to ready after this cycle
  logic        stall_check = 1'b0;       // ingress must stop before punt_tready rises again
  longint      stall_start = 0;
  longint      stall_beats = 0;
  longint      last_credit_cycle = 0;
  logic        punt_was_stalled = 1'b0;
  logic [255:0] stalled_tdata;
  logic [31:0]  stalled_tkeep;
  logic [71:0]  stalled_tuser;
  logic         stalled_tlast;
  logic         punt_in_packet = 1'b0;
  int           punt_record = -1;
  int           punt_beat = 0;
  int           punt_flow = 0;
  logic [71:0]  punt_first_user;
  longint       punt_beats = 0;

  // RESET STATE
  int          epoch = 0;
  longint      reset_timer;
  int          reset_low_cycles;
  int          reset_stray_flow = 0;
  logic [63:0] reset_stray_state;
  logic        reset_checks_epoch = 1'b0;
  int          low_count = 0;
  int          shift_age = 0;         // cycles since scan_en was last high
  logic        reset_done = 1'b0;
  logic        reset_in_flight = 1'b0;  // the reset must meet beats of banks 1 and 3 in the feedthroughs
  logic        reset_starts_part = 1'b1;  // a part starts as a run does, with scan_en raised and no stray return

  // PLAYER STATE
  int          pc = 0;
  string       player_state = "next";
  longint      wait_count = 0;
  longint      quiet_count = 0;
  logic [63:0] packet_desc;
  int          packet_flow;
  logic [31:0] packet_seq;
  int          packet_length;
  int          packet_beats;
  int          packet_beat;
  int          packet_xor;
  int          packet_xor_start;
  int          packet_xor_length;
  logic [31:0] packet_wdata;
  logic        packet_is_data;
  longint      rate_start_cycle;
  longint      rate_start_beats;
  longint      rate_start_punted;
  longint      rate_start_sent;
  longint      rate_waits;               // cycles a beat waited for a credit in the window
  longint      rate_fill_waits;          // those before the window's first 2 x INGRESS_CREDITS beats
  longint      punted_data_beats = 0;    // beats of data segments sent back on the punt port
  longint      last_progress = 0;
  int          gap_percent;              // chance of an idle cycle before a beat
  longint      window_packets;           // packets sent, each counted at its first beat
  longint      steady_beat_cycle;        // first beat past the window's fill, and its counts
  longint      steady_beats;
  longint      steady_packet_cycle;
  longint      steady_packets;
  longint      last_beat_cycle;
  longint      last_sop_cycle;
  real         window_rate[string];      // steady rates of named windows
  string       last_window;
  longint      last_window_span;

  // PLACEMENT AND HANG WATCH
  longint      at_origin;                // cycle 0 of the placed sequence
  longint      at_target;                // cycle at which the next packet's first beat must be at the pins
  longint      watch_limit;              // cycles a beat may wait for an ingress credit with punt_tready high
  longint      watch_count;

  // PARTS
  string       part_names[$];            // the run's own part, then one for each 'part' command
  int          part = 0;
  longint      part_start_cycle = 0;
  int          part_start_errors = 0;
  longint      part_start_beats = 0;
  string       part_next = "";           // set by a 'part' command until the part before has ended

  function automatic logic [63:0] make_desc(input int flow, input logic [31:0] seq, input int length,
                                             input int kind, input int port);
    logic [63:0] desc;
    desc = '0;
    desc[9:0] = flow[9:0];
    desc[41:10] = seq;
    desc[55:42] = length[13:0];
    desc[58:56] = kind[2:0];
    desc[60:59] = port[1:0];
    return desc;
  endfunction

  function automatic logic [255:0] segment_beat(input int flow, input logic [31:0] seq, input int length,
                                                input int beat, input int xor_value, input int xor_start,
                                                input int xor_length);
    logic [255:0] data;
    int index;
    for (int j = 0; j < 32; j++) begin
      index = beat * 32 + j;
      if (index < length) begin
        data[8*j +: 8] = byte_value(flow, seq + 32'(index));
        if (index >= xor_start && index < xor_start + xor_length) data[8*j +: 8] ^= xor_value[7:0];
      end else begin
        data[8*j +: 8] = 8'(next_random());
      end
    end
    return data;
  endfunction

  // SCANNER BEATS
  task automatic take_scanner_beat(input int port, input logic sop, input logic eop, input logic [255:0] data,
                              input logic [31:0] keep, input logic [31:0] seq, input int flow,
                              input logic [63:0] state);
    int first;
    int last;
    int bank;
    logic [31:0] byte_seq;
    logic [7:0] expected;
    piece_t piece;

    scanner_beats++;
    beats_since_hold[port]++;
    if (credits_held_by_dut[port] <= 0) fail($sformatf("ps%0d beat without a credit", port));
    credits_held_by_dut[port]--;
    if (credits_free) credit_due[port].push_back(cycle + credit_latency);

    if (keep == 0) begin
      fail($sformatf("ps%0d beat with empty keep", port));
      return;
    end
    first = 0;
    while (!keep[first]) first++;
    last = first;
    while (last < 31 && keep[last + 1]) last++;
    for (int j = last + 1; j < 32; j++) begin
      if (keep[j]) fail($sformatf("ps%0d keep %h not contiguous", port, keep));
    end

    bank = flow >> 8;
    if (!port_in_run[port]) begin
      if (!sop) fail($sformatf("ps%0d beat outside a run without sop", port));
      if (run_out[flow]) fail($sformatf("ps%0d run start of flow %0d while its last run has not returned", port, flow));
      if (open_pending[flow] && seq + 32'(first) == open_seq[flow]) begin
        open_pending[flow] = 1'b0;
        if (state != 0) fail($sformatf("ps%0d flow %0d first run after open has state %h, expected 0", port, flow, state));
      end else if (state != last_state[flow]) begin
        fail($sformatf("ps%0d flow %0d run state %h, expected the returned %h", port, flow, state, last_state[flow]));
      end
      if (bank_runs_out[bank] >= RUN_CAP) fail($sformatf("bank %0d has more than %0d runs out", bank, RUN_CAP));
      port_in_run[port] = 1'b1;
      if (verbose) $display("cycle %0d: ps%0d run flow %0d from %0d state %h", cycle, port, flow, seq + 32'(first), state);
      port_flow[port] = flow;
      port_start_state[port] = state;
      port_state[port] = state;
      port_next_seq[port] = seq + 32'(first);
      run_out[flow] = 1'b1;
      bank_runs_out[bank]++;
      runs_started++;
      if (latency_mode) begin
        int latency;
        latency = int'(cycle - segment_sop_cycle[flow]);
        if (latency > worst_latency) worst_latency = latency;
      end
    end else begin
      if (sop) fail($sformatf("ps%0d sop inside a run", port));
      if (flow != port_flow[port]) fail($sformatf("ps%0d flow changed inside a run: %0d after %0d", port, flow, port_flow[port]));
      if (state != port_start_state[port]) fail($sformatf("ps%0d state changed inside a run", port));
    end

    if (seq + 32'(first) != port_next_seq[port]) begin
      fail($sformatf("ps%0d flow %0d run not contiguous: byte %0d after %0d", port, flow, seq + 32'(first), port_next_seq[port]));
    end
    port_next_seq[port] = seq + 32'(last + 1);

    for (int j = first; j <= last; j++) begin
      byte_seq = seq + 32'(j);
      port_state[port] = scan_step(port_state[port], data[8*j +: 8]);
      if (scan_queue[flow].size() == 0) begin
        if (!stream_failed[flow]) fail($sformatf("ps%0d flow %0d byte %0d not expected on a scanner", port, flow, byte_seq));
        else errors++;
        stream_failed[flow] = 1'b1;
        continue;
      end
      piece = pieces[scan_queue[flow][0]];
      if (byte_seq != 32'(piece.seq + scan_done[flow])) begin
        fail($sformatf("ps%0d flow %0d byte %0d, expected byte %0d", port, flow, byte_seq, 32'(piece.seq + scan_done[flow])));
        scan_queue[flow].delete();
        continue;
      end
      expected = byte_value(flow, byte_seq) ^ 8'(piece.xor_value);
      if (data[8*j +: 8] != expected) begin
        if (!stream_failed[flow]) fail($sformatf("ps%0d flow %0d byte %0d is %h, expected %h", port, flow, byte_seq, data[8*j +: 8], expected));
        else errors++;
        stream_failed[flow] = 1'b1;
      end
      scan_done[flow]++;
      if (scan_done[flow] == piece.length) begin
        void'(scan_queue[flow].pop_front());
        scan_done[flow] = 0;
      end
    end

    if (eop) begin
      return_t entry;
      entry.flow = flow;
      entry.state = port_state[port];
      entry.due = cycle + return_latency + (return_jitter > 0 ? longint'(next_random() % (return_jitter + 1)) : 0);
      if (return_delay.exists(flow)) entry.due += return_delay[flow];
      return_queue.push_back(entry);
      port_in_run[port] = 1'b0;
    end
  endtask

  // PUNT BEATS
  task automatic take_punt_beat(input logic [255:0] data, input logic [31:0] keep, input logic last,
                           input logic [71:0] user);
    int flow;
    int reason;
    int source;
    record_t record;
    cell_t stored;
    logic [31:0] want_keep;
    logic [31:0] want_seq;
    logic [255:0] want_data;

    punt_beats++;
    flow = int'(user[9:0]);
    reason = int'(user[45:42]);
    source = int'(user[50:48]);
    if (reason inside {[1:5], 7, 9}) punted_data_beats++;

    if (!punt_in_packet) begin
      punt_first_user = user;
      if (verbose) begin
        $display("cycle %0d: punt flow %0d reason %0d port %0d seq %0d source %0d", cycle, flow, reason, user[47:46],
                 user[41:10], source);
      end
      punt_beat = 0;
      punt_flow = flow;
      punt_record = -1;
      punt_in_packet = 1'b1;
      if (reason == 0) begin
        answer_t answer;
        if (source > 4) begin
          fail($sformatf("config answer from source %0d", source));
        end else if (answer_queue[source].size() == 0) begin
          fail($sformatf("config answer from source %0d not expected", source));
        end else begin
          longint value;
          longint runs_low;
          longint returns_low;
          answer = answers[answer_queue[source].pop_front()];
          runs_low = runs_started;
          returns_low = returns_given;
          if (source == 4 && release_sent_runs.size() > 0) begin
            runs_low = release_sent_runs.pop_front();
            returns_low = release_sent_returns.pop_front();
          end
          value = longint'(data[31:0]);
          if (!last) fail("config answer longer than one beat");
          if (user[41:0] != 0 || user[47:46] != 0 || user[71] != 0) fail($sformatf("config answer tuser %h has flow, seq or port set", user));
          if (int'(user[58:51]) != answer.address) fail($sformatf("config answer address %0d, expected %0d", user[58:51], answer.address));
          if (int'(user[70:59]) != answer.tag) fail($sformatf("config answer tag %0d, expected %0d", user[70:59], answer.tag));
          if (int'(data[33:32]) != answer.status) fail($sformatf("config answer status %0d, expected %0d (source %0d address %0d)", data[33:32], answer.status, source, answer.address));
          if (answer.mode == "exact" && value != answer.low) begin
            fail($sformatf("config answer source %0d address %0d is %0d, expected %0d", source, answer.address, value, answer.low));
          end else if (answer.mode == "range" && (value < answer.low || value > answer.high)) begin
            fail($sformatf("config answer source %0d address %0d is %0d, expected %0d to %0d", source, answer.address, value, answer.low, answer.high));
          end else if (answer.mode == "runs" && (value < runs_low || value > runs_started)) begin
            fail($sformatf("RUNS reads %0d, the scanners saw %0d runs when it was sent and %0d now", value, runs_low, runs_started));
          end else if (answer.mode == "returns" && (value < returns_low || value > returns_given)) begin
            fail($sformatf("RETURNS reads %0d, the scanners gave %0d when it was sent and %0d now", value, returns_low, returns_given));
          end
        end
      end else if (reason == 8) begin
        if (!last) fail("alert record longer than one beat");
        if (alert_queue[flow].size() == 0) begin
          fail($sformatf("alert for flow %0d seq %0d keep %h not expected", flow, user[41:10], keep));
        end else begin
          record = records[alert_queue[flow].pop_front()];
          stored = cells[record.first_cell];
          if (user[41:10] != stored.base || keep != stored.keep) begin
            fail($sformatf("alert flow %0d cell %0d keep %h, expected cell %0d keep %h", flow, user[41:10], keep, stored.base, stored.keep));
          end
          if (int'(user[47:46]) != record.port) fail($sformatf("alert flow %0d port %0d, expected %0d", flow, user[47:46], record.port));
          for (int j = 0; j < 32; j++) begin
            if (stored.keep[j] && data[8*j +: 8] != (byte_value(flow, stored.base + 32'(j)) ^ stored.mask[8*j +: 8])) begin
              fail($sformatf("alert flow %0d byte %0d has the wrong value", flow, stored.base + 32'(j)));
              break;
            end
          end
        end
      end else begin
        if (record_queue[flow].size() == 0) begin
          fail($sformatf("punt record reason %0d flow %0d seq %0d not expected", reason, flow, user[41:10]));
        end else begin
          punt_record = record_queue[flow].pop_front();
          record = records[punt_record];
          if (reason != record.reason) fail($sformatf("punt flow %0d reason %0d, expected %0d", flow, reason, record.reason));
          if (int'(user[47:46]) != record.port) fail($sformatf("punt flow %0d port %0d, expected %0d", flow, user[47:46], record.port));
        end
      end
      if (reason != 0 && source != (flow >> 8)) fail($sformatf("punt flow %0d from source %0d", flow, source));
      if (reason > 9) fail($sformatf("punt reason %0d is not a code", reason));
      if (reason != 0 && user[71:51] != 0) fail($sformatf("punt tuser %h has bits 71:51 set", user));
    end else begin
      if (user[9:0] != punt_first_user[9:0] || user[71:42] != punt_first_user[71:42]) begin
        fail($sformatf("punt tuser changed inside a packet: %h after %h", user, punt_first_user));
      end
    end

    // beat against its record
    if (punt_record >= 0) begin
      record = records[punt_record];
      if (record.kind == 0) begin
        int beats;
        int remaining;
        beats = (record.length + 31) / 32;
        remaining = record.length - punt_beat * 32;
        want_keep = remaining >= 32 ? '1 : (32'd1 << remaining) - 1;
        want_seq = record.seq + 32'(punt_beat * 32);
        want_data = segment_beat(flow, record.seq, record.length, punt_beat, record.xor_value, record.xor_start, record.xor_length);
        if (punt_beat >= beats) fail($sformatf("punt flow %0d has more beats than its segment", flow));
        if (last != (punt_beat == beats - 1)) fail($sformatf("punt flow %0d tlast on beat %0d of %0d", flow, punt_beat, beats));
        if (keep != want_keep || user[41:10] != want_seq) begin
          fail($sformatf("punt flow %0d beat %0d keep %h seq %0d, expected keep %h seq %0d", flow, punt_beat, keep, user[41:10], want_keep, want_seq));
        end
        for (int j = 0; j < 32; j++) begin
          if (want_keep[j] && data[8*j +: 8] != want_data[8*j +: 8]) begin
            fail($sformatf("punt flow %0d beat %0d byte %0d has the wrong value", flow, punt_beat, j));
          end
        end
      end else begin
        if (punt_beat >= record.cells) begin
          fail($sformatf("flush flow %0d has more beats than its %0d cells", flow, record.cells));
        end else begin
          stored = cells[record.first_cell + punt_beat];
          if (last != (punt_beat == record.cells - 1)) fail($sformatf("flush flow %0d tlast on beat %0d of %0d", flow, punt_beat, record.cells));
          if (keep != stored.keep || user[41:10] != stored.base) begin
            fail($sformatf("flush flow %0d beat %0d cell %0d keep %h, expected cell %0d keep %h", flow, punt_beat, user[41:10], keep, stored.base, stored.keep));
          end
          for (int j = 0; j < 32; j++) begin
            if (stored.keep[j] && data[8*j +: 8] != (byte_value(flow, stored.base + 32'(j)) ^ stored.mask[8*j +: 8])) begin
              fail($sformatf("flush flow %0d byte %0d has the wrong value", flow, stored.base + 32'(j)));
              break;
            end
          end
        end
      end
    end

    punt_beat++;
    if (last) punt_in_packet = 1'b0;
  endtask

  // RESET OF THE NEIGHBOURS
  task automatic neighbours_reset();
    tracker_credits = 0;
    tracker_due.delete();
    stall_check = 1'b0;
    release_sent_runs.delete();
    release_sent_returns.delete();
    in_valid <= 1'b0;
    in_sop <= 1'b0;
    in_eop <= 1'b0;
    for (int port = 0; port < 2; port++) begin
      port_in_run[port] = 1'b0;
      credits_held_by_dut[port] = 0;
      credit_due[port].delete();
      credit_pending[port] = 0;
      initial_credits[port] = 0;
    end
    return_queue.delete();
    taken_returns.delete();
    double_state.delete();
    echo_state.delete();
    echo_port.delete();
    punt_in_packet = 1'b0;
    punt_was_stalled = 1'b0;
    for (int f = 0; f < 1024; f++) begin
      run_out[f] = 1'b0;
      open_pending[f] = 1'b0;
      last_state[f] = '0;
    end
    for (int b = 0; b < 4; b++) bank_runs_out[b] = 0;
    for (int f = 0; f < 1024; f++) stream_failed[f] = 1'b0;
    runs_started = 0;
    returns_given = 0;
  endtask

  // SETTINGS
  // Every setting that a trace command changes, as a run starts with it, and a rate window that opens
  // now. Each part starts from these again.
  task automatic start_settings();
    random_state = 64'h2545_F491_4F6C_DD1D;
    shown = 0;
    credits_free = 1'b1;
    credit_latency = CREDIT_LATENCY;
    for (int port = 0; port < 2; port++) beats_since_hold[port] = 0;
    return_mode = "latency";
    return_latency = 8;
    return_jitter = 0;
    return_limit = -1;
    return_delay.delete();
    return_port = 0;
    stray_queue.delete();
    latency_mode = 1'b0;
    worst_latency = 0;
    tracker_latency = 1;
    tready_mode = "1";
    tready_until = 0;
    gap_percent = 0;
    rate_start_cycle = cycle;
    rate_start_beats = data_beats_sent;
    rate_start_punted = punted_data_beats;
    rate_start_sent = beats_sent;
    rate_waits = 0;
    rate_fill_waits = 0;
    window_packets = 0;
    steady_beat_cycle = -1;
    steady_beats = 0;
    steady_packet_cycle = -1;
    steady_packets = 0;
    last_beat_cycle = cycle;
    last_sop_cycle = cycle;
    window_rate.delete();
    last_window = "";
    last_window_span = 0;
    at_origin = 0;
    at_target = -1;
    watch_limit = 0;
    watch_count = 0;
    reset_timer = -1;
    reset_low_cycles = 10;
  endtask

  // RESET IN FLIGHT
  // rst_n is sampled low in the next cycle, so pin_tag[k] is then k + 1 cycles past the pins
  task automatic reset_coverage();
    logic bank_seen[4];
    logic credit_seen;
    string ages;
    ages = "";
    for (int b = 0; b < 4; b++) bank_seen[b] = 1'b0;
    for (int k = 1; k <= 3; k++) begin
      if (pin_tag[k] >= 0 && pin_tag[k] < 4) bank_seen[pin_tag[k]] = 1'b1;
    end
    for (int k = 3; k >= 0; k--) ages = {ages, pin_tag[k] < 0 ? " -" : $sformatf(" %0d", pin_tag[k])};
    credit_seen = pin_credit[0] || pin_credit[1] || pin_credit[2] || pin_credit[3];
    $display("cycle %0d: reset with beat tags%s at 4 to 1 cycles past the pins, in_credit %0d%0d%0d%0d", cycle, ages,
             pin_credit[3], pin_credit[2], pin_credit[1], pin_credit[0]);
    if (!bank_seen[1] || !bank_seen[3] || !credit_seen) begin
      fail("reset met no beats of banks 1 and 3 two to four cycles past the pins, or no returning credit", 1'b1);
    end
    reset_in_flight = 1'b0;
  endtask

  // PUNT STALL
  task automatic stall_end();
    longint low_cycles;
    longint silent;
    low_cycles = cycle - stall_start;
    silent = cycle - last_credit_cycle;
    $display("cycle %0d: punt_tready low for %0d cycles, %0d beats taken, in_credit last seen %0d cycles before the end",
             cycle, low_cycles, beats_sent - stall_beats, silent);
    if (!(player_state == "send" && tracker_credits == 0 && tracker_due.size() == 0)) begin
      fail($sformatf("the block took every beat offered while punt_tready was low (%0d beats)", beats_sent - stall_beats), 1'b1);
    end
    if (silent < low_cycles / 2) begin
      fail($sformatf("in_credit pulsed %0d cycles before punt_tready rose, after %0d cycles low", silent, low_cycles), 1'b1);
    end
    stall_check = 1'b0;
  endtask

  // END OF AN EPOCH
  task automatic check_complete();
    for (int f = 0; f < 1024; f++) begin
      if (scan_queue[f].size() != 0) begin
        piece_t piece;
        piece = pieces[scan_queue[f][0]];
        fail($sformatf("flow %0d: scanner bytes from %0d not seen (%0d pieces left)", f, 32'(piece.seq + scan_done[f]), scan_queue[f].size()), 1'b1);
      end
      if (record_queue[f].size() != 0) begin
        fail($sformatf("flow %0d: %0d punt records not seen, first reason %0d", f, record_queue[f].size(), records[record_queue[f][0]].reason), 1'b1);
      end
      if (alert_queue[f].size() != 0) fail($sformatf("flow %0d: %0d alerts not seen", f, alert_queue[f].size()), 1'b1);
    end
    for (int s = 0; s < 5; s++) begin
      if (answer_queue[s].size() != 0) fail($sformatf("%0d config answers from source %0d not seen", answer_queue[s].size(), s), 1'b1);
    end
  endtask

  // PARTS
  task automatic finish_part();
    check_complete();
    if (latency_mode) begin
      $display("FIGURE idle_latency_cycles %0d", worst_latency);
      if (worst_latency > 24) fail($sformatf("idle latency %0d cycles, at most 24 allowed", worst_latency), 1'b1);
      if (worst_latency == 0) fail("no run start measured for the latency figure", 1'b1);
    end
    $display("part %s: %0d cycles, %0d beats sent, %0d errors", part_names[part], cycle - part_start_cycle,
             beats_sent - part_start_beats, errors - part_start_errors);
  endtask

  // The next part starts as a run does: the pins as at time 0, every setting as it starts, rst_n
  // low from the next cycle for as long as the first reset, and the player going on in the first
  // cycle after it. The cycle, error and beat counts of the run go on.
  task automatic start_part();
    part++;
    part_start_cycle = cycle;
    part_start_errors = errors;
    part_start_beats = beats_sent;
    $display("part %s from cycle %0d", part_next, cycle);
    part_next = "";
    start_settings();
    epoch++;
    load_epoch(epoch);
    neighbours_reset();
    in_desc <= '0;
    in_data <= '0;
    ps0_credit <= 1'b0;
    ps1_credit <= 1'b0;
    sr0_valid <= 1'b0;
    sr0_flow <= '0;
    sr0_state <= '0;
    sr1_valid <= 1'b0;
    sr1_flow <= '0;
    sr1_state <= '0;
    punt_tready <= 1'b0;
    rst_n <= 1'b0;
    low_count = 0;
    shift_age = 0;
    reset_starts_part = 1'b1;
    reset_done = 1'b0;
    last_progress = cycle;
    player_state = "next";
  endtask

  // a run that stops early names the parts it never reached
  task automatic parts_not_run();
    for (int i = part + 1; i < part_names.size(); i++) fail($sformatf("part %s not run", part_names[i]), 1'b1);
  endtask

  function automatic logic block_quiet();
    return !ps0_valid && !ps1_valid && !punt_tvalid && !port_in_run[0] && !port_in_run[1];
  endfunction

  // PLAYER
  task automatic start_packet(input logic [63:0] desc, input int flow, input logic [31:0] seq, input int length,
                              input int beats, input logic is_data);
    packet_desc = desc;
    if (desc[58:56] == 3'd3 || desc[58:56] == 3'd4) packet_tag = desc[2] ? 4 : int'(desc[1:0]);
    else packet_tag = int'(desc[9:8]);
    packet_flow = flow;
    packet_seq = seq;
    packet_length = length;
    packet_beats = beats;
    packet_beat = 0;
    packet_is_data = is_data;
    player_state = "send";
  endtask

  task automatic player_step();
    command_t command;
    int guard;

    guard = 0;
    while (player_state == "next" && guard < 64) begin
      guard++;
      if (pc >= commands.size()) begin
        player_state = "end";
        quiet_count = 0;
        return;
      end
      command = commands[pc];
      pc++;
      packet_xor = 0;
      packet_xor_start = 0;
      packet_xor_length = 0;
      packet_wdata = '0;
      case (command.op)
        "open": begin
          start_packet(make_desc(int'(command.arg[0]), 32'(command.arg[1]), 0, 1, 0), int'(command.arg[0]), 32'(command.arg[1]), 0, 1, 1'b0);
          open_pending[command.arg[0]] = 1'b1;
          open_seq[command.arg[0]] = 32'(command.arg[1]);
        end
        "close": start_packet(make_desc(int'(command.arg[0]), 32'd0, 0, 2, 0), int'(command.arg[0]), 32'd0, 0, 1, 1'b0);
        "data": begin
          int length;
          length = int'(command.arg[2]);
          start_packet(make_desc(int'(command.arg[0]), 32'(command.arg[1]), length, 0, int'(command.arg[3])),
                       int'(command.arg[0]), 32'(command.arg[1]), length, length == 0 ? 1 : (length + 31) / 32, 1'b1);
          packet_xor = int'(command.arg[4]);
          packet_xor_start = int'(command.arg[5]);
          packet_xor_length = int'(command.arg[6]);
        end
        "raw": begin
          int length;
          length = int'(command.arg[3]);
          start_packet(make_desc(int'(command.arg[1]), 32'(command.arg[2]), length, int'(command.arg[0]), int'(command.arg[4])),
                       int'(command.arg[1]), 32'(command.arg[2]), length, length == 0 ? 1 : (length + 31) / 32, 1'b0);
        end
        "write", "read": begin
          logic [63:0] desc;
          desc = '0;
          desc[2:0] = command.arg[0][2:0];
          desc[17:10] = command.arg[1][7:0];
          desc[33:18] = command.arg[2][15:0];
          desc[58:56] = command.op == "write" ? 3'd3 : 3'd4;
          start_packet(desc, 0, 32'd0, 0, 1, 1'b0);
          packet_wdata = command.op == "write" ? command.arg[3][31:0] : 32'(next_random());
        end
        "idle": begin
          if (command.arg[0] > 0) begin
            wait_count = command.arg[0] - 1;
            player_state = "idle";
          end
        end
        "sync": begin
          quiet_count = 0;
          player_state = "sync";
        end
        "returns": begin
          if (command.word == "hold") begin
            return_mode = "hold";
            return_limit = -1;
          end else if (command.word == "burst") begin
            return_mode = "burst";
            return_limit = -1;
          end else if (command.word == "delay") begin
            return_delay[int'(command.arg[1])] = int'(command.arg[2]);
          end else if (command.word == "port") begin
            return_port = int'(command.arg[1]);
          end else begin
            return_mode = "latency";
            return_latency = int'(command.arg[0]);
            return_jitter = int'(command.arg[1]);
            return_limit = command.arg[2] > 0 ? int'(command.arg[2]) : -1;
            foreach (return_queue[i]) begin
              return_queue[i].due = cycle + return_latency;
              if (return_delay.exists(return_queue[i].flow)) return_queue[i].due += return_delay[return_queue[i].flow];
            end
          end
        end
        "credits": if (command.word == "tracker") begin
          tracker_latency = int'(command.arg[1]);
        end else begin
          credits_free = command.word != "hold";
          credit_latency = command.word == "free" || command.word == "hold" ? CREDIT_LATENCY : int'(command.arg[0]);
          if (!credits_free) begin
            beats_since_hold[0] = 0;
            beats_since_hold[1] = 0;
          end else begin
            for (int port = 0; port < 2; port++) begin
              for (int i = 0; i < beats_since_hold[port]; i++) credit_due[port].push_back(cycle + credit_latency);
            end
          end
        end
        "tready": begin
          // a stall holds punt_tready low and then checks that ingress stopped behind it
          stall_check = command.word == "stall";
          tready_mode = stall_check ? "0" : command.word;
          tready_until = command.arg[1] > 0 ? cycle + command.arg[1] : 0;
          stall_start = cycle;
          stall_beats = beats_sent;
        end
        "timing": ;
        "gaps": gap_percent = int'(command.arg[0]);
        "beats": begin
          for (int port = 0; port < 2; port++) begin
            if (beats_since_hold[port] != int'(command.arg[0])) begin
              fail($sformatf("ps%0d took %0d beats on its initial credits, expected %0d", port, beats_since_hold[port], command.arg[0]));
            end
          end
        end
        "rate_begin": begin
          rate_start_cycle = cycle;
          rate_start_beats = data_beats_sent;
          rate_start_punted = punted_data_beats;
          rate_start_sent = beats_sent;
          rate_waits = 0;
          rate_fill_waits = 0;
          window_packets = 0;
          steady_beat_cycle = -1;
          steady_packet_cycle = -1;
        end
        "rate_end": begin
          real rate;
          real least;
          real judged;
          logic named;
          // a named window is a phase of its own and gives no figure
          named = command.word.len() > 0 && command.word.getc(0) >= "a" && command.word.getc(0) <= "z";
          least = real'(named ? command.arg[1] : command.arg[0]) / 1000.0;
          rate = real'(data_beats_sent - rate_start_beats) / real'(cycle - rate_start_cycle);

          // A window that asks for a beat every cycle forgives only the waits of its first fill, until
          // the credits of its first INGRESS_CREDITS beats are back, which carry the bank's start-up.
          judged = rate;
          if (least >= 1.0) begin
            judged = real'(data_beats_sent - rate_start_beats) / real'(cycle - rate_start_cycle - rate_fill_waits);
          end
          $display("rate %s%0.4f data beats per cycle over %0d cycles, %s %0.3f", named ? {command.word, " "} : "", rate,
                   cycle - rate_start_cycle, judged >= least ? "holds" : "below", least);
          $display("rate %s%0d of those beats came back as punted segments", named ? {command.word, " "} : "",
                   punted_data_beats - rate_start_punted);
          $display("rate %s%0d cycles with a beat waiting for an ingress credit, %0d of them in the first fill",
                   named ? {command.word, " "} : "", rate_waits, rate_fill_waits);
          if (test_name == "workload" && !named) $display("FIGURE accepted_beats_per_cycle %0.4f", rate);
          if (cycle - rate_start_cycle < 1000) fail("rate window shorter than 1000 cycles", 1'b1);
          if (judged < least) begin
            fail($sformatf("accepted %0.4f beats per cycle%s, at least %0.3f expected", judged,
                           named ? {" in ", command.word} : "", least), 1'b1);
          end
        end
        "rate_packets", "rate_beats": begin
          real rate;
          real least;
          longint span;
          longint count;
          string unit;
          // Steady rate from the first beat past the window's first 2 x INGRESS_CREDITS beats, which
          // carry the credits already held and the bank's start-up, to the window's last beat.
          unit = command.op == "rate_packets" ? "packets" : "beats";
          least = real'(command.arg[1]) / 1000.0;
          if (command.op == "rate_packets") begin
            span = last_sop_cycle - steady_packet_cycle;
            count = window_packets - steady_packets;
          end else begin
            span = last_beat_cycle - steady_beat_cycle;
            count = beats_sent - steady_beats;
          end
          if (steady_beat_cycle < 0 || steady_packet_cycle < 0 || span < 1000) begin
            fail($sformatf("rate %s: steady part of the window shorter than 1000 cycles", command.word), 1'b1);
            span = span < 1 ? 1 : span;
          end
          rate = real'(count) / real'(span);
          $display("rate %s %0.4f %s per cycle over %0d cycles past the fill (%0d beats, %0d packets, %0d cycles in the window), %s %0.3f",
                   command.word, rate, unit, span, beats_sent - rate_start_sent, window_packets, cycle - rate_start_cycle,
                   rate >= least ? "holds" : "below", least);
          if (rate < least) fail($sformatf("%s: %0.4f %s per cycle, at least %0.3f expected", command.word, rate, unit, least), 1'b1);
          window_rate[command.word] = rate;
          last_window = command.word;
          last_window_span = span;
        end
        "rate_compare": begin
          // one beat or packet of the later window is its own end's rounding
          if (!window_rate.exists(command.word) || !window_rate.exists(last_window)) begin
            fail($sformatf("rate_compare %s: no such window", command.word), 1'b1);
          end else begin
            $display("rate %s %0.4f against %s %0.4f", last_window, window_rate[last_window], command.word,
                     window_rate[command.word]);
            if (window_rate[last_window] + 1.0 / real'(last_window_span) < window_rate[command.word]) begin
              fail($sformatf("%s runs at %0.4f, slower than %s at %0.4f", last_window, window_rate[last_window],
                             command.word, window_rate[command.word]), 1'b1);
            end
          end
        end
        "mark": at_origin = cycle + 1;
        "at": begin
          at_target = at_origin + command.arg[0];
          if (cycle + 1 < at_target) player_state = "at";
        end
        "watch": begin
          watch_limit = command.arg[0];
          watch_count = 0;
        end
        "latency": latency_mode = 1'b1;
        "double": double_state[int'(command.arg[0])] = command.arg[1];
        "echo": begin
          echo_state[int'(command.arg[0])] = command.arg[1];
          echo_port[int'(command.arg[0])] = int'(command.arg[2]);
        end
        "runs": begin
          if (runs_started != command.arg[0] || returns_given != command.arg[1]) begin
            fail($sformatf("%0d runs started and %0d returned since reset, expected %0d and %0d", runs_started, returns_given, command.arg[0], command.arg[1]));
          end
        end
        "stray": begin
          return_t entry;
          entry.flow = -1 - int'(command.arg[0]);
          entry.state = command.arg[1];
          entry.due = cycle;
          entry.port = int'(command.arg[2]);
          stray_queue.push_back(entry);
        end
        "reset": begin
          reset_timer = command.arg[0];
          reset_low_cycles = int'(command.arg[1]);
          reset_stray_flow = int'(command.arg[2]);
          reset_done = 1'b0;
          // nothing is cut short by a reset right before its after_reset, so the epoch must be complete;
          // a fourth argument asks the same of a reset that only fences off the commands before it
          reset_checks_epoch = (pc < commands.size() && commands[pc].op == "after_reset") || command.arg[3] != 0;
          reset_in_flight = command.arg[4] != 0;
        end
        "after_reset": player_state = reset_done ? "next" : "wait_reset";
        "part": begin
          // the part before ends as a run does, once the block is quiet
          part_next = command.word;
          player_state = "end";
          quiet_count = 0;
        end
        default: fail($sformatf("unknown trace command %s", command.op));
      endcase
    end
  endtask

  // CLOCK
  real period_ns = 1.0;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    string text;
    if ($value$plusargs("test=%s", text)) test_name = text;
    verbose = $test$plusargs("verbose");
    part_names.push_back(test_name);
    start_settings();
    load_files();
    load_epoch(0);
    neighbours_reset();
    $display("test %s: %0d commands, %0d scanner pieces, %0d punt records, %0d answers, %0d epochs, %0d parts",
             test_name, commands.size(), pieces.size(), records.size(), answers.size(), epoch_count, part_names.size());
  end

  // CYCLE
  always @(posedge clk) begin
    logic tready_now;
    cycle++;

    // beats and credits seen at the ingress pins, newest first
    for (int k = 7; k > 0; k--) begin
      pin_tag[k] = pin_tag[k - 1];
      pin_credit[k] = pin_credit[k - 1];
    end
    pin_tag[0] = in_valid ? driven_tag : -1;
    pin_credit[0] = in_credit;

    // state returns driven last cycle are now taken
    foreach (taken_returns[i]) begin
      int flow;
      flow = taken_returns[i].flow;
      if (run_out[flow]) begin
        run_out[flow] = 1'b0;
        last_state[flow] = taken_returns[i].state;
        bank_runs_out[flow >> 8]--;
        returns_given++;
      end
    end
    taken_returns.delete();

    if (!rst_n) begin
      // reset in progress: outputs ignored, and low once the internal reset has caught up
      low_count++;
      shift_age = scan_en ? 0 : shift_age + 1;

      // A netlist shifts its chains while scan_en is high, the internal reset registers too, so
      // the outputs are judged again only once that reset has been sampled twice more.
      if (low_count > 4 && shift_age > 3) begin
        if (in_credit) fail("in_credit high in reset");
        if (ps0_valid || ps1_valid) fail("psN_valid high in reset");
        if (punt_tvalid) fail("punt_tvalid high in reset");
      end

      // The reset at the start of each part opens every clock gate through scan_en for two cycles, the
      // only time a run raises it. The internal reset is then low for several more cycles, so nothing
      // of it remains.
      scan_en <= reset_starts_part && low_count >= 4 && low_count < 6;
    end else begin
      // INGRESS CREDITS
      if (in_credit) begin
        tracker_due.push_back(cycle + longint'(tracker_latency) - 1);
        last_credit_cycle = cycle;
        if (!credit_burst_done) begin
          if (!first_credit_seen) begin
            first_credit_seen = 1'b1;
            if (cycle - reset_rise_cycle > 16) fail($sformatf("first in_credit %0d cycles after reset", cycle - reset_rise_cycle));
          end
          reset_credit_pulses++;
          if (reset_credit_pulses == INGRESS_CREDITS) credit_burst_done = 1'b1;
        end
        if (tracker_credits + tracker_due.size() > INGRESS_CREDITS) begin
          fail($sformatf("more than %0d ingress credits outstanding", INGRESS_CREDITS));
        end
      end else if (first_credit_seen && !credit_burst_done) begin
        fail($sformatf("in_credit pulses after reset not consecutive: %0d then a gap", reset_credit_pulses));
        credit_burst_done = 1'b1;
      end
      if (!first_credit_seen && cycle - reset_rise_cycle > 16) begin
        fail("no in_credit within 16 cycles of reset");
        first_credit_seen = 1'b1;
      end

      // SCANNER PORTS
      if (ps0_valid) take_scanner_beat(0, ps0_sop, ps0_eop, ps0_data, ps0_keep, ps0_seq, int'(ps0_flow), ps0_state);
      if (ps1_valid) take_scanner_beat(1, ps1_sop, ps1_eop, ps1_data, ps1_keep, ps1_seq, int'(ps1_flow), ps1_state);

      // PUNT PORT
      if (punt_was_stalled) begin
        if (!punt_tvalid) fail("punt_tvalid dropped before its beat was taken");
        else if (punt_tdata != stalled_tdata || punt_tkeep != stalled_tkeep || punt_tuser != stalled_tuser || punt_tlast != stalled_tlast) begin
          fail("punt beat changed while punt_tready was low");
        end
      end
      tready_now = punt_tready;
      if (punt_tvalid && tready_now) take_punt_beat(punt_tdata, punt_tkeep, punt_tlast, punt_tuser);
      punt_was_stalled = punt_tvalid && !tready_now;
      stalled_tdata = punt_tdata;
      stalled_tkeep = punt_tkeep;
      stalled_tuser = punt_tuser;
      stalled_tlast = punt_tlast;
      if (ps0_valid || ps1_valid || (punt_tvalid && tready_now) || in_valid) last_progress = cycle;
    end

    // credits given to the block last cycle count from now
    for (int port = 0; port < 2; port++) begin
      credits_held_by_dut[port] += credit_pending[port];
      credit_pending[port] = 0;
    end

    // DRIVE THE NEXT CYCLE
    sr0_valid <= 1'b0;
    sr1_valid <= 1'b0;
    ps0_credit <= 1'b0;
    ps1_credit <= 1'b0;
    if (rst_n) begin
      logic [1:0] drive;
      drive = 2'b00;

      // scanner credits: the initial depth, then one for each beat freed
      for (int port = 0; port < 2; port++) begin
        logic pulse;
        pulse = 1'b0;
        if (initial_credits[port] > 0) begin
          initial_credits[port]--;
          pulse = 1'b1;
        end else if (credit_due[port].size() > 0 && credit_due[port][0] <= cycle) begin
          void'(credit_due[port].pop_front());
          pulse = 1'b1;
        end
        if (pulse) begin
          if (port == 0) ps0_credit <= 1'b1;
          else ps1_credit <= 1'b1;
          credit_pending[port] = 1;
        end
      end

      // state returns, two a cycle at most, strays first
      for (int i = 0; i < stray_queue.size(); i++) begin
        if (drive[stray_queue[i].port]) continue;
        if (stray_queue[i].port == 0) begin
          sr0_valid <= 1'b1;
          sr0_flow <= 10'(-1 - stray_queue[i].flow);
          sr0_state <= stray_queue[i].state;
        end else begin
          sr1_valid <= 1'b1;
          sr1_flow <= 10'(-1 - stray_queue[i].flow);
          sr1_state <= stray_queue[i].state;
        end
        drive[stray_queue[i].port] = 1'b1;
        stray_queue.delete(i);
        i--;
      end
      if (return_mode != "hold") begin
        for (int i = 0; i < return_queue.size() && drive != 2'b11 && return_limit != 0; i++) begin
          if (return_mode == "burst" || return_queue[i].due <= cycle) begin
            if (double_state.exists(return_queue[i].flow)) begin
              // the same flow on both ports in one cycle: port 0 carries the run's state
              if (drive != 2'b00) continue;
              sr0_valid <= 1'b1;
              sr0_flow <= return_queue[i].flow[9:0];
              sr0_state <= return_queue[i].state;
              sr1_valid <= 1'b1;
              sr1_flow <= return_queue[i].flow[9:0];
              sr1_state <= double_state[return_queue[i].flow];
              double_state.delete(return_queue[i].flow);
              drive = 2'b11;
            end else if (return_port == 0 ? !drive[0] : drive[1]) begin
              sr0_valid <= 1'b1;
              sr0_flow <= return_queue[i].flow[9:0];
              sr0_state <= return_queue[i].state;
              drive[0] = 1'b1;
            end else begin
              sr1_valid <= 1'b1;
              sr1_flow <= return_queue[i].flow[9:0];
              sr1_state <= return_queue[i].state;
              drive[1] = 1'b1;
            end
            taken_returns.push_back(return_queue[i]);
            if (echo_state.exists(return_queue[i].flow)) begin
              return_t echo;
              echo.flow = -1 - return_queue[i].flow;
              echo.state = echo_state[return_queue[i].flow];
              echo.due = cycle;
              echo.port = echo_port[return_queue[i].flow];
              stray_queue.push_back(echo);
              echo_state.delete(return_queue[i].flow);
            end
            return_queue.delete(i);
            i--;
            if (return_limit > 0) return_limit--;
          end
        end
      end

      // punt ready
      if (tready_until > 0 && cycle >= tready_until) begin
        if (stall_check) stall_end();
        tready_mode = "1";
        tready_until = 0;
      end
      if (tready_mode == "random") punt_tready <= next_random() % 3 != 0;
      else punt_tready <= tready_mode != "0";
    end

    // rst_n rises together with a scanner credit on each port and, after a mid-run reset, a stray return
    if (!rst_n && low_count >= reset_low_cycles) begin
      rst_n <= 1'b1;
      reset_rise_cycle = cycle + 1;
      reset_credit_pulses = 0;
      first_credit_seen = 1'b0;
      credit_burst_done = 1'b0;
      ps0_credit <= 1'b1;
      ps1_credit <= 1'b1;
      for (int port = 0; port < 2; port++) begin
        initial_credits[port] = SCANNER_DEPTH - 1;
        credit_pending[port] = 1;
      end
      if (!reset_starts_part) begin
        sr0_valid <= 1'b1;
        sr0_flow <= reset_stray_flow[9:0];
        sr0_state <= reset_stray_state;
      end
      reset_done = 1'b1;
      reset_starts_part = 1'b0;
    end

    // RESET TIMER
    if (reset_timer > 0) begin
      reset_timer--;
    end else if (reset_timer == 0) begin
      reset_timer = -1;
      rst_n <= 1'b0;
      low_count = 0;
      if (reset_in_flight) reset_coverage();
      if (reset_checks_epoch) check_complete();

      // the scanner keeps a return it was holding and offers it in the first cycle after the reset
      reset_stray_state = 64'hDEAD_0000_0000_BEEF;
      foreach (return_queue[i]) if (return_queue[i].flow == reset_stray_flow) reset_stray_state = return_queue[i].state;
      epoch++;
      load_epoch(epoch);
      neighbours_reset();
      // skip to the commands after the reset, unless the player already waits there, but never into
      // the next part
      if (player_state != "wait_reset") begin
        while (pc < commands.size() && commands[pc].op != "after_reset" && commands[pc].op != "part") pc++;
        if (pc == commands.size() || commands[pc].op == "part") begin
          fail($sformatf("a reset in part %s has no after_reset, so the rest of the part was skipped", part_names[part]), 1'b1);
        end
        player_state = "next";
      end
    end

    // PLAYER
    while (tracker_due.size() > 0 && tracker_due[0] <= cycle) begin
      void'(tracker_due.pop_front());
      tracker_credits++;
    end
    driven_tag = -1;
    if (rst_n && reset_timer != 0) begin
      player_step();
      in_valid <= 1'b0;
      if (player_state == "send" && tracker_credits == 0) begin
        rate_waits++;
        if (beats_sent - rate_start_sent < 2 * INGRESS_CREDITS) rate_fill_waits++;
        if (verbose) $display("cycle %0d: beat %0d of the window waits for an ingress credit", cycle, beats_sent - rate_start_sent);
      end
      if (player_state == "send" && tracker_credits > 0 && !(gap_percent > 0 && next_random() % 100 < gap_percent)) begin
        logic [255:0] data;
        tracker_credits--;
        driven_tag = packet_tag;
        // a counter read gives its value from some cycle between the packet's arrival and its answer
        if (packet_tag == 4 && (packet_desc[58:56] == 3'd3 || packet_desc[58:56] == 3'd4)) begin
          release_sent_runs.push_back(runs_started);
          release_sent_returns.push_back(returns_given);
        end
        beats_sent++;
        if (packet_is_data) data_beats_sent++;
        last_beat_cycle = cycle;
        if (steady_beat_cycle < 0 && beats_sent - rate_start_sent > 2 * INGRESS_CREDITS) begin
          steady_beat_cycle = cycle;
          steady_beats = beats_sent;
        end
        if (packet_beat == 0) begin
          window_packets++;
          last_sop_cycle = cycle;
          if (steady_packet_cycle < 0 && beats_sent - rate_start_sent > 2 * INGRESS_CREDITS) begin
            steady_packet_cycle = cycle;
            steady_packets = window_packets;
          end
          // a packet held back by the credits or the one before is sent late, and the run says so
          if (at_target >= 0) begin
            if (cycle + 1 != at_target) begin
              $display("cycle %0d: packet for cycle %0d of the sequence at the pins at %0d", cycle + 1, at_target - at_origin, cycle + 1 - at_origin);
            end
            at_target = -1;
          end
        end
        if (packet_beat == 0) segment_sop_cycle[packet_flow] = cycle + 1;
        data = segment_beat(packet_flow, packet_seq, packet_length, packet_beat, packet_xor, packet_xor_start, packet_xor_length);
        if (packet_beats == 1 && !packet_is_data && packet_length == 0) data[31:0] = packet_wdata;
        in_valid <= 1'b1;
        in_sop <= packet_beat == 0;
        in_eop <= packet_beat == packet_beats - 1;
        in_desc <= packet_beat == 0 ? packet_desc : ~packet_desc;
        in_data <= data;
        last_progress = cycle;
        packet_beat++;
        if (packet_beat == packet_beats) player_state = "next";
      end else if (player_state == "at") begin
        if (cycle + 2 >= at_target) player_state = "next";
      end else if (player_state == "idle") begin
        if (wait_count > 0) wait_count--;
        else player_state = "next";
      end else if (player_state == "sync" || player_state == "end") begin
        // Every credit must be back with the tracker once the block is quiet. Missing ones are
        // reported after a longer wait, and the run then goes on with what it holds.
        if (block_quiet() && (return_mode == "hold" || return_limit == 0 || return_queue.size() == 0)) begin
          if (tracker_credits + tracker_due.size() == INGRESS_CREDITS) begin
            quiet_count++;
            quiet_without_credits = 0;
          end else begin
            quiet_count = 0;
            quiet_without_credits++;
            if (quiet_without_credits == 4 * QUIET_CYCLES) begin
              fail($sformatf("the tracker holds %0d of %0d ingress credits with the block quiet for %0d cycles",
                             tracker_credits + tracker_due.size(), INGRESS_CREDITS, quiet_without_credits), 1'b1);
              quiet_count = QUIET_CYCLES;
            end
          end
        end else begin
          quiet_count = 0;
          quiet_without_credits = 0;
        end
        if (quiet_count >= QUIET_CYCLES) begin
          quiet_without_credits = 0;
          if (player_state == "sync") begin
            player_state = "next";
          end else if (part_next != "") begin
            finish_part();
            start_part();
          end else begin
            finish_part();
            if (epoch + 1 != epoch_count) begin
              fail($sformatf("the expectations hold %0d epochs and the trace played %0d", epoch_count, epoch + 1), 1'b1);
            end
            $display("cycles %0d, beats sent %0d, scanner beats %0d, punt beats %0d, runs %0d, returns %0d",
                     cycle, beats_sent, scanner_beats, punt_beats, runs_started, returns_given);
            $display("FIGURE cycles %0d", cycle);
            if (errors == 0) $display("BENCH PASS");
            else $display("BENCH FAIL (%0d errors)", errors);
            $finish;
          end
        end
      end else if (player_state == "wait_reset") begin
        if (reset_done) player_state = "next";
      end
    end

    // HANG WATCH
    // A beat that waits this long for a credit with the punt port ready finds its bank stopped, which
    // the interface allows only behind a held punt port.
    if (watch_limit > 0 && rst_n) begin
      if (player_state == "send" && tracker_credits == 0 && punt_tready) watch_count++;
      else watch_count = 0;
      if (watch_count >= watch_limit) begin
        fail($sformatf("hang: a beat for bank %0d waited %0d cycles for an ingress credit with punt_tready high (trace line %0d, %0d beats sent, %0d scanner beats, %0d punt beats)",
                       packet_tag, watch_count, pc, beats_sent, scanner_beats, punt_beats), 1'b1);
        check_complete();
        parts_not_run();
        $display("BENCH FAIL (%0d errors)", errors);
        $finish;
      end
    end

    // WATCHDOG
    if ((cycle - last_progress > STALL_CYCLES && player_state != "idle" && player_state != "at") || cycle > MAX_CYCLES) begin
      fail($sformatf("stuck at trace line %0d (%s %s %0d %0d), player %s, %0d ingress credits, %0d beats sent, %0d scanner beats, %0d punt beats, scanner credits %0d %0d",
                     pc, commands[pc > 0 ? pc - 1 : 0].op, commands[pc > 0 ? pc - 1 : 0].word, commands[pc > 0 ? pc - 1 : 0].arg[0],
                     commands[pc > 0 ? pc - 1 : 0].arg[1], player_state, tracker_credits, beats_sent, scanner_beats, punt_beats,
                     credits_held_by_dut[0], credits_held_by_dut[1]), 1'b1);
      check_complete();
      parts_not_run();
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  end

endmodule
