// Hole-list pipeline: reads a slot's entry on even cycles, compares and rebuilds it, and writes it back.
module bank_classify #(
  parameter int HOLES = 4,
  localparam int OB = reasm_pkg::offset_bits(HOLES),
  localparam int ENTRY_BITS = 34 + 32 + (OB + 1) + 8 + 1 + 8 + HOLES * (2 * OB + 1 + 16),
  localparam int CB = OB - 2,
  localparam int FLUSH_BITS = 36 + (HOLES + 1) * (2 * CB + 11),
  localparam int JOB_BITS = 3 + 8 + 2 + 4 + 32 + 14 + 32 + 32 + 9 + 9 + 9 + 1 + 9 + 9 + 9 + 1 + 8 + 32 + (OB + 1) + 1 + 1 + 2 + 8 + 12 + 32 + 1 + 1 + 8 + 32 + 32 + 32 + 10 + 8 + 1 + 1 + 1
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         forward_config,         // config for targets 4 to 7 goes on to the release

  // headers from the input buffer
  input  logic         header_valid,
  input  logic [60:0]  header_desc,
  output logic         header_take,

  // state returns
  input  logic         done_valid,
  input  logic [7:0]   done_slot,

  // free cells
  input  logic [7:0]   early_index [2][2],
  input  logic [1:0]   early_count [2],
  output logic [1:0]   early_take [2],
  input  logic [8:0]   cells_returned [2],     // unused promises, per half and cycle
  input  logic         cells_freed [2],        // cells freed by the reader
  output logic         tail_free,              // a partly filled last cell, all sent, leaves its flow
  output logic         tail_free_half,
  output logic [7:0]   tail_free_cell,

  // hole-list RAMs
  output logic         hole_enable,
  output logic         hole_write,
  output logic [7:0]   hole_address,
  output logic [255:0] hole_write_data,
  input  logic [255:0] hole_read_data,

  // jobs for the cell writer
  output logic         job_valid,
  output logic [JOB_BITS-1:0] job,
  input  logic [2:0]   job_space,              // free places in the writer's job queue

  // flush snapshots for the reader
  output logic [FLUSH_BITS-1:0] flush_snapshot,
  output logic [3*CB+11:0] flush_exclude,      // new bytes of a conflict candidate, left out of its flush
  input  logic         flush_finish,

  // the writer's verdict on a compare over sent bytes
  input  logic         verdict_valid,
  input  logic         verdict_conflict,

  input  logic [3:0]   policy,
  input  logic         policy_applied          // the writer has taken a POLICY write
);

  import reasm_pkg::*;

  // byte positions are compared on their low PB bits, enough to tell apart the cells of one window
  localparam int PB = OB + 2;

  // ENTRY AND JOB LAYOUT
  typedef struct packed {
    logic [OB-1:0] start_offset;
    logic [OB:0]   end_offset;      // zero when the island is not used
    logic [7:0]    first_cell;
    logic [7:0]    last_cell;
  } island_t;

  typedef struct packed {
    logic [13:0]   held_bytes;      // bytes a straight-through run out has sent
    logic [7:0]    held_head;       // its first cell
    logic          held_kept;       // its cells stay in the chain until the return
    logic          held_half;       // half of the first cell that the run out has sent
    logic [9:0]    held_cells;      // cells the run out has sent, counted free at its return
    island_t [HOLES-1:0] island;
    logic [7:0]    tail_cell;       // cell holding byte expected - 1
    logic          tail_valid;
    logic [7:0]    head_cell;       // cell holding the release point
    logic [OB:0]   unsent;          // in-order bytes not yet released
    logic [31:0]   expected;
  } entry_t;

  typedef struct packed {
    logic [2:0]    action;
    logic [7:0]    slot;
    logic [1:0]    port;
    logic [3:0]    reason;
    logic [31:0]   seq;
    logic [13:0]   length;
    logic [31:0]   store_start;
    logic [31:0]   store_end;
    logic [8:0]    first_cell;      // bit 8: new cell
    logic [8:0]    last_cell;
    logic [8:0]    left_cell;       // bit 8: valid
    logic          left_half;
    logic [8:0]    right_cell;
    logic [8:0]    promise_even;
    logic [8:0]    promise_odd;
    logic          run;
    logic [7:0]    run_head;
    logic [31:0]   run_end;         // first byte after the run
    logic [OB:0]   run_length;
    logic          run_first;
    logic          flush;
    logic [1:0]    status;
    logic [7:0]    address;
    logic [11:0]   tag;
    logic [31:0]   read_data;
    logic          compare;         // overlaps one region, compared cell by cell
    logic          store_none;      // no new bytes
    logic [7:0]    walk_cell;       // first cell of the overlapped region
    logic [31:0]   walk_base;       // its first byte
    logic [31:0]   compare_start;
    logic [31:0]   compare_end;
    logic [9:0]    free_count;      // kept cells of the returned run, freed by the reader
    logic [7:0]    free_head;
    logic          free_half;
    logic          conflict;        // a last-wins compare over sent bytes, decided by the writer
    logic          forward;         // a release config request, sent on with its target in read_data
  } job_t;

  localparam logic [2:0] ACTION_DISCARD = 3'd0;
  localparam logic [2:0] ACTION_PUNT = 3'd1;
  localparam logic [2:0] ACTION_STORE = 3'd2;
  localparam logic [2:0] ACTION_CUT = 3'd3;
  localparam logic [2:0] ACTION_ANSWER = 3'd4;
  localparam logic [2:0] ACTION_CONTROL = 3'd5;
  localparam logic [2:0] ACTION_DONE = 3'd6;
  localparam logic [2:0] ACTION_RESOLVE = 3'd7;

  localparam logic [2:0] OP_RESERVED = 3'd5;
  localparam logic [2:0] OP_RESOLVE = 3'd6;
  localparam logic [2:0] OP_DONE = 3'd7;

  // per-slot flags
  logic [255:0] slot_open;
  logic [255:0] slot_busy;
  logic [255:0] slot_slow;
  logic [255:0] slot_first;

  // DONE QUEUE
  // A return is marked on its slot and queued. The slot's next data segment acts on it in its own
  // classify cycle. A return still marked at the head is issued on its own when no segment waits
  // (a config packet goes after it, so register reads see it acted on), once it is 224 to 256
  // cycles old, or when the queue is nearly full. Busy flows that take turns keep their returns
  // for up to one turn, and those must not take a segment's issue slot. The age counts from the
  // arrival, through marks of the write position every DONE_STEP cycles, so the kept cells come
  // free and a flow without further segments resumes.
  localparam int DONE_DEPTH = 128;                // the fill limit leaves room for the runs out
  localparam int DONE_STEP = 32;
  localparam int DONE_MARKS = 8;

  logic       done_in_valid;
  logic [7:0] done_in_slot;
  logic [DONE_DEPTH-1:0][7:0] done_queue;
  logic [8:0] done_write;           // entries pushed and popped, modulo 512
  logic [8:0] done_read;
  logic [7:0] done_fill;
  logic       done_issue;
  logic       done_drop;
  logic       done_ready;
  logic       done_urgent;
  logic       done_old;             // the head came before the oldest mark
  logic [DONE_MARKS-1:0][8:0] done_mark;   // done_write at each of the last steps
  logic [4:0] done_step;
  logic [8:0] done_behind;
  logic       header_config;
  logic [2:0] tail_fill;            // tail cells on their way back, see below
  logic [255:0] done_pending;       // a state return not yet acted on
  logic       done_queue_push;
  logic [7:0] done_head;            // the entry at done_read, kept in a register
  logic [7:0] done_after;           // the entry behind it
  logic [8:0] done_read_next;
  logic       done_pop;

  // A return for a slot without a run out is ignored.
  assign done_queue_push = done_in_valid && slot_busy[done_in_slot];

  assign done_pop = done_issue || done_drop;
  assign done_read_next = done_read + 9'd1;
  assign done_after = done_queue[done_read_next[6:0]];
  assign done_behind = done_mark[DONE_MARKS-1] - done_read;

  always_ff @(posedge clk) begin
    done_in_valid <= done_valid & reset_n;
    done_in_slot <= done_slot;
    if (done_queue_push) begin
      done_queue[done_write[6:0]] <= done_in_slot;
    end
    if (done_pop) begin
      done_head <= (done_queue_push && done_write == done_read_next) ? done_in_slot : done_after;
    end else if (done_queue_push && done_write == done_read) begin
      done_head <= done_in_slot;
    end
    if (!reset_n) begin
      done_write <= 9'd0;
      done_read <= 9'd0;
      done_fill <= 8'd0;
      done_step <= 5'd0;
      done_old <= 1'b0;
      for (int k = 0; k < DONE_MARKS; k++) begin
        done_mark[k] <= 9'd0;
      end
    end else begin
      done_write <= done_write + 9'(done_queue_push);
      done_read <= done_read + 9'(done_pop);
      done_fill <= done_fill + 8'(done_queue_push) - 8'(done_pop);
      done_step <= done_step + 5'd1;
      if (done_step == 5'(DONE_STEP - 1)) begin
        done_mark[0] <= done_write;
        for (int k = 1; k < DONE_MARKS; k++) begin
          done_mark[k] <= done_mark[k-1];
        end
      end
      // The head is old while the oldest mark lies past it. The two lie within 256 entries of each
      // other either way, so the sign of the difference tells.
      done_old <= !done_pop && (done_fill != 8'd0) && (done_behind != 9'd0) && !done_behind[8];
    end
  end

  assign done_ready = (done_fill != 8'd0) && done_pending[done_head];
  assign done_drop = (done_fill != 8'd0) && !done_pending[done_head];
  assign done_urgent = done_old || (done_fill >= 8'(DONE_DEPTH - 32));

  // ISSUE ON EVEN CYCLES
  logic [1:0]  flush_count;
  logic        phase;
  logic [1:0]  in_flight;
  logic        issue;
  logic [2:0]  issue_kind;
  logic [60:0] issue_desc;

  // CONFLICT HOLD
  // Issue stops behind a conflict candidate until the writer's verdict. The one operation issued
  // after it is still in stage 2 when the hold starts. It is dropped there and issued again after
  // the verdict, so nothing behind the candidate is classified against an entry that may yet be
  // flushed. After a conflict the hold lasts until the resolving operation has taken its flush
  // snapshot, so no other operation is issued before that flush ends.
  logic        hold;
  logic        hold_set;
  logic        resolve_taken;
  logic        hold_start;
  logic [7:0]  hold_slot;
  logic        resolve_pending;
  logic        resolve_issue;
  logic        retry_valid;
  logic        retry_issue;
  logic [2:0]  retry_kind;
  logic [60:0] retry_desc;
  logic        retry_take;
  logic        stage2_valid;
  logic [2:0]  stage2_kind;
  logic [60:0] stage2_desc;

  assign retry_take = hold_start && stage2_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold <= 1'b0;
      hold_start <= 1'b0;
      resolve_pending <= 1'b0;
      retry_valid <= 1'b0;
    end else begin
      hold_start <= hold_set;
      if (hold_set) begin
        hold <= 1'b1;
      end else if ((verdict_valid && !verdict_conflict) || resolve_taken) begin
        hold <= 1'b0;
      end
      if (verdict_valid) begin
        resolve_pending <= verdict_conflict;
      end else if (resolve_issue) begin
        resolve_pending <= 1'b0;
      end
      if (retry_take) begin
        retry_valid <= 1'b1;
      end else if (retry_issue) begin
        retry_valid <= 1'b0;
      end
    end
    if (retry_take) begin
      retry_kind <= stage2_kind;
      retry_desc <= stage2_desc;
    end
  end

  // A config packet waits for the returns ahead of it and for the tail cells they free, so that
  // its register reads count them.
  logic header_ready;

  assign header_config = (header_desc[DESC_KIND_LSB +: 3] == KIND_CONFIG_WRITE)
                         || (header_desc[DESC_KIND_LSB +: 3] == KIND_CONFIG_READ);
  assign header_ready = header_valid && !(header_config && ((in_flight != 2'd0) || (tail_fill != 3'd0)));

  // Two operations may be between issue and the writer's queue, and each may need a flush snapshot.
  assign issue = reset_n && !phase && (job_space > 3'(in_flight)) && (flush_count == 2'd0)
                 && (!hold || resolve_pending) && (resolve_pending || retry_valid || done_ready || header_ready);
  assign resolve_issue = issue && resolve_pending;
  assign retry_issue = issue && !resolve_pending && retry_valid;
  assign done_issue = issue && !resolve_pending && !retry_valid && done_ready
                      && (!header_ready || header_config || done_urgent);
  assign header_take = issue && !resolve_pending && !retry_valid && !done_issue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 1'b0;
      in_flight <= 2'd0;
    end else begin
      phase <= !phase;
      in_flight <= in_flight + 2'(issue) - 2'(job_valid) - 2'(retry_take);
    end
  end

  // Reserved kinds share one code, so kind 7 from the input can't be taken for a return.
  always_comb begin
    issue_desc = header_desc;
    issue_kind = header_desc[DESC_KIND_LSB +: 3];
    if (issue_kind > KIND_CONFIG_READ) begin
      issue_kind = OP_RESERVED;
    end
    if (done_issue) begin
      issue_desc = '0;
      issue_desc[7:0] = done_head;
      issue_kind = OP_DONE;
    end
    if (retry_issue) begin
      issue_desc = retry_desc;
      issue_kind = retry_kind;
    end
    if (resolve_issue) begin
      issue_desc = '0;
      issue_desc[7:0] = hold_slot;
      issue_kind = OP_RESOLVE;
    end
  end

  // STAGE 1: RAM ACCESS
  logic        stage1_valid;
  logic [2:0]  stage1_kind;
  logic [60:0] stage1_desc;
  logic [9:0]  stage1_cells;      // cells spanned by the segment
  logic [31:0] stage1_seq;
  logic [31:0] stage1_seq_end;

  always_ff @(posedge clk) begin
    stage1_valid <= issue;
    stage1_kind <= issue_kind;
    stage1_desc <= issue_desc;
  end

  assign stage1_cells = 10'((15'(stage1_desc[DESC_SEQ_LSB +: 5]) + 15'(stage1_desc[DESC_LENGTH_LSB +: 14]) + 15'd31) >> 5);
  assign stage1_seq = stage1_desc[DESC_SEQ_LSB +: 32];
  // The length reaches bit 13 only, so the bits above take a carry into an increment formed
  // in parallel. As one 32-bit sum, the mapping rippled through all of it.
  logic [14:0] stage1_low_end;
  logic [17:0] stage1_high_next;

  assign stage1_low_end = {1'b0, stage1_seq[13:0]} + 15'(stage1_desc[DESC_LENGTH_LSB +: 14]);
  assign stage1_high_next = stage1_seq[31:14] + 18'd1;
  assign stage1_seq_end = {stage1_low_end[14] ? stage1_high_next : stage1_seq[31:14], stage1_low_end[13:0]};

  // STAGE 2: COMPARE
  logic [31:0] stage2_seq_end;
  logic [PB-1:0] stage2_seq_last;
  logic [255:0] stage2_read;
  logic        stage1_recent;
  logic        stage2_recent;   // the operation just before touched the same slot
  logic [3:0]  stage2_flags;
  logic [8:0]  stage2_bound;    // cells of each half the segment may need
  logic        stage2_clk;
  logic [9:0]  stage2_walk_limit;  // links the walk may take before the first overlapped cell
  logic [PB-1:0] stage1_seq_last;
  logic        stage2_seq_same_cell;  // first and last byte in one cell
  logic        stage1_pending;
  logic        stage2_pending;
  logic        flag_write_valid;
  logic        flag_write_consume;
  logic [7:0]  flag_write_slot;

  // stage 3 registers used for the bypass
  logic        rebuild_valid;
  logic [7:0]  rebuild_slot;

  reasm_clock_gate u_gate_entry (.clk(clk), .enable(stage1_valid), .test_enable(scan_en), .gated_clk(stage2_clk));

  always_ff @(posedge clk) begin
    stage2_valid <= stage1_valid && reset_n;
    stage2_kind <= stage1_kind;
    stage2_desc <= stage1_desc;
    stage2_seq_end <= stage1_seq_end;
    stage2_seq_last <= stage1_seq_last;
    stage2_seq_same_cell <= (stage1_seq[PB-1:5] == stage1_seq_last[PB-1:5]);
    stage2_pending <= stage1_pending;
    stage2_recent <= stage1_recent;
    // The flags are read a cycle early. Only the rebuild of the operation just before could
    // write them in between, and that one is bypassed.
    stage2_flags <= {slot_open[stage1_desc[7:0]], slot_busy[stage1_desc[7:0]], slot_slow[stage1_desc[7:0]],
                     slot_first[stage1_desc[7:0]]};
    stage2_bound <= 9'(({1'b0, stage1_cells} + 11'd1) >> 1);
    stage2_walk_limit <= 10'(WALK_LIMIT) + 10'((15'(stage1_desc[DESC_LENGTH_LSB +: 14]) + 15'd31) >> 5);
  end

  assign stage1_seq_last = stage1_seq[PB-1:0] + PB'(stage1_desc[DESC_LENGTH_LSB +: 14]) - PB'(1);

  // The pending return is read a cycle early like the flags. A return that arrives, or one that a
  // flag write consumes, in that cycle is applied on the way, so stage 2 sees the bit as it is then.
  assign stage1_pending = (done_in_valid && (done_in_slot == stage1_desc[7:0]) && slot_busy[stage1_desc[7:0]])
                          || (done_pending[stage1_desc[7:0]]
                              && !(flag_write_valid && flag_write_consume && (flag_write_slot == stage1_desc[7:0])));

  // The entry of the operation just before on the same slot is not yet in the RAM, so the
  // rebuilt entry is taken in place of the RAM word, and stage 2 starts from one register.
  assign stage1_recent = rebuild_valid && (rebuild_slot == stage1_desc[7:0]);

  always_ff @(posedge stage2_clk) begin
    stage2_read <= stage1_recent ? hole_write_data : hole_read_data;
  end

  // The flags of the operation just before on the same slot are not yet in the flag arrays, so
  // they come from the result register.
  logic [3:0]  result_flags;
  entry_t      old_entry;
  logic [3:0]  old_flags;
  logic        old_returned;
  logic [7:0]  stage2_slot;
  logic        unused_stage2;

  assign stage2_slot = stage2_desc[7:0];
  assign unused_stage2 = ^{stage2_desc[58:56], stage2_desc[9:8], stage2_read[255:ENTRY_BITS]};
  assign old_entry = entry_t'(stage2_read[ENTRY_BITS-1:0]);
  assign old_flags = stage2_recent ? result_flags : stage2_flags;
  assign old_returned = stage2_pending && !(stage2_recent && flag_write_valid && flag_write_consume);

  // COMPARE HELPERS
  // A difference is compared against an offset in one carry chain. The borrow of the difference
  // is found beside it and picks the result for the wrapped difference.

  // (a - b) mod 2^OB against c, as {below, equal}
  function automatic logic [1:0] offset_compare(input logic [OB-1:0] a, input logic [OB-1:0] b, input logic [OB:0] c);
    logic [OB+2:0] raw;
    logic          borrow;
    raw = {3'b000, a} - {3'b000, b} - {2'b00, c};
    borrow = (a < b);
    offset_compare[1] = borrow ? (raw[OB+2] && (raw[OB+1:OB] != 2'b11)) : raw[OB+2];
    offset_compare[0] = !c[OB] && (raw[OB-1:0] == '0);
  endfunction

  // (a - b) mod 2^(OB+1) against c, as {below, equal}
  function automatic logic [1:0] end_compare(input logic [OB:0] a, input logic [OB:0] b, input logic [OB:0] c);
    logic [OB+2:0] raw;
    logic          borrow;
    raw = {2'b00, a} - {2'b00, b} - {2'b00, c};
    borrow = (a < b);
    end_compare[1] = borrow ? (raw[OB+2:OB+1] == 2'b10) : raw[OB+2];
    end_compare[0] = (raw[OB:0] == '0);
  endfunction

  // ((a - b) mod 2^PB) + c against 2^PB, as {at least, above}
  function automatic logic [1:0] low_reach(input logic [PB-1:0] a, input logic [PB-1:0] b, input logic [PB-1:0] c);
    logic [PB+1:0] raw;
    logic          borrow;
    raw = {2'b00, a} - {2'b00, b} + {2'b00, c};
    borrow = (a < b);
    low_reach[1] = !raw[PB+1] && (borrow || raw[PB]);
    low_reach[0] = !raw[PB+1] && (borrow ? (raw != '0) : (raw[PB] && (raw[PB-1:0] != '0)));
  endfunction

  // base + x - 1 lies in the cell of base, from the low five bits of base
  function automatic logic before_in_cell(input logic [4:0] base_low, input logic [OB:0] x);
    logic [6:0] sum;
    sum = {2'b00, base_low} + {1'b0, x[5:0]};
    before_in_cell = (x[OB:6] == '0) && (sum != 7'd0) && (sum <= 7'd32);
  endfunction

  // base + x lies in the cell of base
  function automatic logic after_in_cell(input logic [4:0] base_low, input logic [OB:0] x);
    logic [5:0] sum;
    sum = {1'b0, base_low} + {1'b0, x[4:0]};
    after_in_cell = (x[OB:5] == '0) && !sum[5];
  endfunction

  // The upper half of a 32-bit difference is formed for both borrows of the lower half.
  function automatic logic [31:0] split_difference(input logic [31:0] a, input logic [31:0] b);
    logic [16:0] low;
    logic [15:0] high_borrow;
    logic [15:0] high_plain;
    low = {1'b0, a[15:0]} - {1'b0, b[15:0]};
    high_borrow = a[31:16] + ~b[31:16];
    high_plain = a[31:16] + ~b[31:16] + 16'd1;
    split_difference = {low[16] ? high_borrow : high_plain, low[15:0]};
  endfunction

  // A return taken with nothing unsent frees the partly filled last cell, unless island 0 starts in it.
  // Byte expected - 1 shares a cell with island 0 only when expected is inside a cell and island 0
  // starts before that cell ends.
  logic       tail_drop;
  logic       tail_shared;

  assign tail_shared = (old_entry.island[0].end_offset != '0)
                       && after_in_cell(old_entry.expected[4:0], {1'b0, old_entry.island[0].start_offset})
                       && (old_entry.expected[4:0] != 5'd0);
  assign tail_drop = old_returned && old_entry.tail_valid && (old_entry.unsent == '0) && !tail_shared;

  // segment against the expected sequence number
  logic [31:0]   seg_seq;
  logic [13:0]   seg_length;
  logic [31:0]   seg_offset;
  logic [31:0]   end_delta;
  logic          seg_stale_all;
  logic          seg_trimmed;
  logic          window_miss;
  logic [OB-1:0] store_from;
  logic [OB:0]   store_to;
  logic [31:0]   stale_trim;
  logic [PB-1:0] seq_low;
  logic [PB-1:0] last_position;
  logic [PB-1:0] expected_low;

  // islands of the old entry, field by field
  logic [OB-1:0] island_start [HOLES];
  logic [OB:0]   island_end [HOLES];
  logic [7:0]    island_first [HOLES];
  logic [7:0]    island_last [HOLES];

  for (genvar j = 0; j < HOLES; j++) begin : g_island_fields
    assign island_start[j] = old_entry.island[j].start_offset;
    assign island_end[j] = old_entry.island[j].end_offset;
    assign island_first[j] = old_entry.island[j].first_cell;
    assign island_last[j] = old_entry.island[j].last_cell;
  end

  // segment against every island, for every gap the segment may fall into
  logic [1:0]       from_end [HOLES];      // untrimmed first offset against each island end
  logic [1:0]       from_start [HOLES];
  logic [1:0]       to_end [HOLES];        // end offset against each island end
  logic [1:0]       to_start [HOLES];
  logic [HOLES-1:0] from_below_end;
  logic [HOLES-1:0] from_at_end;
  logic [HOLES-1:0] island_used;
  logic [HOLES-1:0] island_overlap;
  logic [HOLES-1:0] island_before;
  logic [HOLES:0]   gap_hit;
  logic [HOLES:0]   touch_left_at;
  logic [HOLES:0]   touch_right_at;
  logic [HOLES:0]   left_valid_at;
  logic [HOLES:0]   left_half_at;
  logic [HOLES:0]   first_left_at;
  logic [HOLES:0]   last_left_at;
  logic [HOLES:0]   first_right_at;
  logic [HOLES:0]   last_right_at;
  logic [PB-1:0]    left_position [HOLES+1];
  logic [PB-1:0]    right_position [HOLES];
  logic             same_cell;
  logic             first_half;
  logic             last_half;

  // arithmetic of the in-order cases, ready for either advance
  island_t [HOLES-1:0] shift_store;    // islands moved down by the segment's end
  island_t [HOLES-1:0] shift_next;     // islands above island 0 moved down by its end
  logic [31:0]   expected_next;        // expected after island 0 joins
  logic [OB+1:0] unsent_store;
  logic [OB+1:0] unsent_next;
  logic [OB:0]   cut_unsent_next;
  logic [OB+1:0] unsent_store_raw;
  logic          store_to_borrow;
  logic [OB+1:0] expected_next_low;

  // neighbours of the gap the segment falls into, worked out here so that the rebuild starts from them
  logic          gap_left_valid;
  logic [7:0]    gap_left_cell;
  logic          gap_left_half;
  logic          gap_right_valid;
  logic [7:0]    gap_right_cell;
  logic          gap_touch_left;
  logic          gap_touch_right;
  logic          gap_first_left;
  logic          gap_last_left;
  logic          gap_first_right;
  logic          gap_last_right;

  // The compares against the islands are formed from the untrimmed offset and from offset zero,
  // and the sign of the 32-bit offset picks one of them last.
  always_comb begin
    seg_seq = stage2_desc[DESC_SEQ_LSB +: 32];
    seg_length = stage2_desc[DESC_LENGTH_LSB +: 14];
    seg_offset = split_difference(seg_seq, old_entry.expected);
    end_delta = split_difference(stage2_seq_end, old_entry.expected);
    stale_trim = split_difference(old_entry.expected, seg_seq);
    seg_stale_all = end_delta[31] || (end_delta == 32'd0);
    seg_trimmed = seg_offset[31];
    // the last byte may lie at offset 2^OB - 1 at most
    window_miss = !end_delta[31] && (end_delta[31:OB] != '0) && (end_delta[31:OB] != 1 || end_delta[OB-1:0] != '0);
    store_from = seg_trimmed ? '0 : seg_offset[OB-1:0];
    store_to = end_delta[OB:0];

    expected_low = old_entry.expected[PB-1:0];
    seq_low = seg_seq[PB-1:0];
    last_position = stage2_seq_last;
    same_cell = seg_trimmed ? (expected_low[PB-1:5] == last_position[PB-1:5]) : stage2_seq_same_cell;
    first_half = seg_trimmed ? expected_low[5] : seq_low[5];
    last_half = last_position[5];

    for (int j = 0; j < HOLES; j++) begin
      from_end[j] = offset_compare(seq_low[OB-1:0], expected_low[OB-1:0], island_end[j]);
      from_start[j] = offset_compare(seq_low[OB-1:0], expected_low[OB-1:0], {1'b0, island_start[j]});
      to_end[j] = end_compare(stage2_seq_end[OB:0], expected_low[OB:0], island_end[j]);
      to_start[j] = end_compare(stage2_seq_end[OB:0], expected_low[OB:0], {1'b0, island_start[j]});
      island_used[j] = (island_end[j] != '0);
      from_below_end[j] = seg_trimmed ? island_used[j] : from_end[j][1];
      from_at_end[j] = seg_trimmed ? !island_used[j] : from_end[j][0];
      island_overlap[j] = island_used[j] && !seg_stale_all && from_below_end[j] && !to_start[j][1] && !to_start[j][0];
      island_before[j] = island_used[j] && !from_below_end[j];
    end

    // Islands are kept in order, so the islands before the segment form a prefix.
    for (int k = 0; k <= HOLES; k++) begin
      gap_hit[k] = ((k == 0) || island_before[(k + HOLES - 1) % HOLES]) && ((k == HOLES) || !island_before[k % HOLES]);
    end

    left_position[0] = expected_low - PB'(1);
    left_valid_at[0] = old_entry.tail_valid && !tail_drop;
    touch_left_at[0] = seg_trimmed || (seq_low[OB-1:0] == expected_low[OB-1:0]);
    first_left_at[0] = left_valid_at[0] && (seg_trimmed ? (expected_low[4:0] != 5'd0)
                                            : (seq_low[PB-1:5] == left_position[0][PB-1:5]));
    for (int k = 1; k <= HOLES; k++) begin
      left_position[k] = expected_low + PB'(island_end[k-1]) - PB'(1);
      left_valid_at[k] = 1'b1;
      touch_left_at[k] = from_at_end[k-1];
      first_left_at[k] = seg_trimmed ? before_in_cell(expected_low[4:0], island_end[k-1])
                         : (seq_low[PB-1:5] == left_position[k][PB-1:5]);
    end
    for (int k = 0; k <= HOLES; k++) begin
      left_half_at[k] = left_position[k][5];
      last_left_at[k] = left_valid_at[k] && (last_position[PB-1:5] == left_position[k][PB-1:5]);
    end
    for (int k = 0; k < HOLES; k++) begin
      right_position[k] = expected_low + PB'(island_start[k]);
      touch_right_at[k] = island_used[k] && to_start[k][0];
      first_right_at[k] = island_used[k] && (seg_trimmed ? after_in_cell(expected_low[4:0], {1'b0, island_start[k]})
                                             : (seq_low[PB-1:5] == right_position[k][PB-1:5]));
      last_right_at[k] = island_used[k] && (last_position[PB-1:5] == right_position[k][PB-1:5]);
    end
    touch_right_at[HOLES] = 1'b0;
    first_right_at[HOLES] = 1'b0;
    last_right_at[HOLES] = 1'b0;

    // Shifts take the expected sequence number in place of the end offset, exact in their own widths.
    for (int j = 0; j < HOLES; j++) begin
      shift_store[j] = {island_start[j], island_end[j], island_first[j], island_last[j]};
      shift_next[j] = '0;
      if (island_used[j]) begin
        shift_store[j] = {island_start[j] + expected_low[OB-1:0] - stage2_seq_end[OB-1:0],
                          island_end[j] + expected_low[OB:0] - stage2_seq_end[OB:0], island_first[j], island_last[j]};
      end
      if (j < HOLES - 1) begin
        shift_next[j] = {island_start[j+1], island_end[j+1], island_first[j+1], island_last[j+1]};
        if (island_used[j+1]) begin
          shift_next[j] = {island_start[j+1] - island_end[0][OB-1:0], island_end[j+1] - island_end[0],
                           island_first[j+1], island_last[j+1]};
        end
      end
    end
    expected_next_low = {1'b0, old_entry.expected[OB:0]} + {1'b0, old_entry.island[0].end_offset};
    expected_next = {expected_next_low[OB+1] ? old_entry.expected[31:OB+1] + (31-OB)'(1) : old_entry.expected[31:OB+1],
                     expected_next_low[OB:0]};
    // The end offset wraps at 2^(OB+1), so a borrow of its low difference adds that back.
    unsent_store_raw = (OB+2)'(old_entry.unsent) + (OB+2)'(stage2_seq_end[OB:0]) - (OB+2)'(expected_low[OB:0]);
    store_to_borrow = (stage2_seq_end[OB:0] < expected_low[OB:0]);
    unsent_store = unsent_store_raw ^ {store_to_borrow, (OB+1)'(0)};
    unsent_next = (OB+2)'(old_entry.unsent) + (OB+2)'(old_entry.island[0].end_offset);
    cut_unsent_next = old_entry.island[0].end_offset - (OB+1)'(seg_length);
  end

  // segment against the bytes held before the expected sequence number: the unsent bytes, and
  // the bytes a straight-through run out has sent, whose cells stay until its return
  logic          held_here;             // a run of this chain is out and keeps its cells
  logic          run_out;
  logic [OB+1:0] held_add;
  logic [OB+1:0] region_bytes;
  logic          region_filled;
  logic [31:0]   unsent_stale;          // bytes before the held region
  logic          unsent_overlap;
  logic          unsent_walk;
  logic [PB-1:0] region_position;
  logic [9:0]    held_depth;            // links of a stored run's sent cells
  logic [9:0]    inside_depth;
  logic          seg_near;              // first byte less than 2^PB before expected
  logic          end_near;
  logic [1:0]    seg_region_reach;
  logic [1:0]    seg_release_reach;
  logic [1:0]    end_region_reach;
  logic          seg_in_region;         // first byte at or past the region's first
  logic          seg_before_release;

  // A run still out from before a re-open holds no cell of this chain.
  assign run_out = old_flags[2] && !old_returned && !old_flags[0];
  assign held_here = run_out && old_entry.held_kept;
  assign held_add = held_here ? (OB+2)'(old_entry.held_bytes) : '0;
  assign region_bytes = (OB+2)'(old_entry.unsent) + held_add;
  assign region_filled = (old_entry.unsent != '0) || (held_here && (old_entry.held_bytes != '0));
  assign unsent_stale = stale_trim - 32'(region_bytes);
  assign region_position = expected_low - PB'(old_entry.unsent) - held_add;

  // A trimmed segment starts less than 2^31 before expected, so its offsets plus a region of
  // under 2^PB bytes never wrap, and only the low PB bits need a sum.
  assign seg_near = (seg_offset[31:PB] == '1);
  assign end_near = (end_delta[31:PB] == '1);
  assign seg_region_reach = low_reach(seq_low, expected_low, region_bytes);
  assign seg_release_reach = low_reach(seq_low, expected_low, PB'(old_entry.unsent));
  assign end_region_reach = low_reach(stage2_seq_end[PB-1:0], expected_low, region_bytes);
  assign seg_in_region = seg_near && seg_region_reach[1];
  assign seg_before_release = !(seg_near && seg_release_reach[1]);
  assign unsent_overlap = seg_trimmed && region_filled && (!end_delta[31] || (end_near && end_region_reach[0]));

  // The walk limit counts the links from the oldest cell the flow holds, which is the first cell a
  // run out has sent, to the first overlapped cell. Past that the walk keeps step with the beats.
  // A stored run's sent cells are not kept, so the compare walks from the release point then.
  assign held_depth = (run_out && !old_entry.held_kept) ? old_entry.held_cells : 10'd0;
  assign inside_depth = 10'(seq_low[PB-1:5]) - 10'(region_position[PB-1:5]) + held_depth;
  assign unsent_walk = seg_in_region ? (inside_depth > stage2_walk_limit) : (held_depth > stage2_walk_limit);

  // A segment that starts before the release point while a straight-through run is out compares
  // bytes already sent. On a last-wins port the writer decides whether it is punted CONFLICT. A
  // POLICY write not yet taken by the writer counts as last-wins, as the writer decides with its
  // own copy. Such a segment with new bytes stores them at once, and a CONFLICT flush leaves them out.
  logic [2:0] policy_writes;            // POLICY writes classified and not yet taken by the writer
  logic       held_reach;
  logic       last_wins_here;

  // It is only used with the held region overlapped, where the segment is trimmed. An offset of
  // exactly -2^31 with nothing unsent counts as not before the release point, as the 32-bit
  // difference reads it.
  assign held_reach = held_here && seg_before_release
                      && !((old_entry.unsent == '0) && (seg_offset == 32'h8000_0000));
  assign last_wins_here = policy[stage2_desc[DESC_PORT_LSB +: 2]] || (policy_writes != 3'd0);

  // segment against the one island it overlaps, with its new bytes on one side at most
  logic [HOLES-1:0] extend_left;
  logic [HOLES-1:0] extend_right;
  logic [HOLES-1:0] walk_deep;
  logic [HOLES-1:0] split_same_cell;
  logic [PB-1:0]    after_position [HOLES];
  logic [PB-1:0]    before_position [HOLES];
  logic             overlap_any;
  logic             overlap_many;
  logic             overlap_walk;
  logic             overlap_store_none;
  logic             overlap_same_cell;
  logic             overlap_first_half;
  logic             overlap_last_half;
  logic [HOLES:0]   overlap_gap;
  logic [HOLES:0]   overlap_touch_left_at;
  logic [HOLES:0]   overlap_touch_right_at;
  logic [HOLES:0]   overlap_first_left_at;
  logic [HOLES:0]   overlap_last_left_at;
  logic [HOLES:0]   overlap_first_right_at;
  logic [HOLES:0]   overlap_last_right_at;
  logic             overlap_vectors;    // gap and boundary flags come from the overlap

  assign overlap_vectors = overlap_any || (unsent_overlap && seg_stale_all);

  always_comb begin
    for (int j = 0; j < HOLES; j++) begin
      extend_left[j] = seg_trimmed ? (island_start[j] != '0) : from_start[j][1];
      extend_right[j] = !to_end[j][1] && !to_end[j][0];
      after_position[j] = expected_low + PB'(island_end[j]);
      before_position[j] = expected_low + PB'(island_start[j]) - PB'(1);
      // Counted from the cell before the hole, one link before the island's first cell. A trimmed
      // segment that does not extend left starts in the island's first cell.
      walk_deep[j] = !extend_left[j] && !seg_trimmed
                     && ((PB-5)'(seq_low[PB-1:5] - right_position[j][PB-1:5]) >= (PB-5)'(stage2_walk_limit));
      split_same_cell[j] = extend_right[j] ? (after_position[j][PB-1:5] == last_position[PB-1:5])
                           : (!extend_left[j] || (seg_trimmed ? before_in_cell(expected_low[4:0], {1'b0, island_start[j]})
                                                  : (seq_low[PB-1:5] == before_position[j][PB-1:5])));
    end
    overlap_any = |island_overlap;
    overlap_many = |(island_overlap & (island_overlap - HOLES'(1)));
    overlap_walk = overlap_many || |(island_overlap & extend_left & extend_right) || |(island_overlap & walk_deep);
    overlap_store_none = |(island_overlap & ~extend_left & ~extend_right);
    overlap_same_cell = |(island_overlap & split_same_cell);
    overlap_first_half = first_half;
    overlap_last_half = last_half;
    for (int j = 0; j < HOLES; j++) begin
      if (island_overlap[j] && extend_right[j]) begin
        overlap_first_half = after_position[j][5];
      end
      if (island_overlap[j] && extend_left[j]) begin
        overlap_last_half = before_position[j][5];
      end
    end

    // Gap k takes the new bytes after island k-1 or before island k.
    for (int k = 0; k <= HOLES; k++) begin
      overlap_gap[k] = 1'b0;
      overlap_touch_left_at[k] = 1'b0;
      overlap_touch_right_at[k] = 1'b0;
      overlap_first_left_at[k] = 1'b1;
      overlap_last_left_at[k] = 1'b1;
      overlap_first_right_at[k] = 1'b0;
      overlap_last_right_at[k] = 1'b0;
      if (k > 0 && island_overlap[(k + HOLES - 1) % HOLES] && extend_right[(k + HOLES - 1) % HOLES]) begin
        overlap_gap[k] = 1'b1;
        overlap_touch_left_at[k] = 1'b1;
        overlap_touch_right_at[k] = touch_right_at[k];
        overlap_first_left_at[k] = (after_position[(k + HOLES - 1) % HOLES][4:0] != 5'd0);
        overlap_first_right_at[k] = (k < HOLES) && island_used[k % HOLES]
                                    && (after_position[(k + HOLES - 1) % HOLES][PB-1:5] == right_position[k % HOLES][PB-1:5]);
        overlap_last_left_at[k] = last_left_at[k];
        overlap_last_right_at[k] = last_right_at[k];
      end
      if (k < HOLES && island_overlap[k % HOLES] && !extend_right[k % HOLES]) begin
        overlap_gap[k] = 1'b1;
        if (extend_left[k % HOLES]) begin
          overlap_touch_left_at[k] = touch_left_at[k];
          overlap_touch_right_at[k] = 1'b1;
          overlap_first_left_at[k] = first_left_at[k];
          overlap_first_right_at[k] = first_right_at[k];
          overlap_last_right_at[k] = (right_position[k % HOLES][4:0] != 5'd0);
          overlap_last_left_at[k] = left_valid_at[k] && (before_position[k % HOLES][PB-1:5] == left_position[k][PB-1:5]);
        end
      end
    end
  end

  // Gap neighbours and boundary flags are selected here, so that the rebuild starts from registers.
  logic [HOLES:0] gap_select;
  logic [HOLES:0] select_touch_left_at;
  logic [HOLES:0] select_touch_right_at;
  logic [HOLES:0] select_first_left_at;
  logic [HOLES:0] select_last_left_at;
  logic [HOLES:0] select_first_right_at;
  logic [HOLES:0] select_last_right_at;

  assign gap_select = overlap_any ? overlap_gap : ((unsent_overlap && seg_stale_all) ? (HOLES+1)'(1) : gap_hit);
  assign select_touch_left_at = overlap_vectors ? overlap_touch_left_at : touch_left_at;
  assign select_touch_right_at = overlap_vectors ? overlap_touch_right_at : touch_right_at;
  assign select_first_left_at = overlap_vectors ? overlap_first_left_at : first_left_at;
  assign select_last_left_at = overlap_vectors ? overlap_last_left_at : last_left_at;
  assign select_first_right_at = overlap_vectors ? overlap_first_right_at : first_right_at;
  assign select_last_right_at = overlap_vectors ? overlap_last_right_at : last_right_at;

  always_comb begin
    gap_left_valid = gap_select[0] ? (old_entry.tail_valid && !tail_drop) : 1'b1;
    gap_left_cell = old_entry.tail_cell;
    gap_right_valid = 1'b0;
    gap_right_cell = old_entry.island[0].first_cell;
    for (int k = 1; k <= HOLES; k++) begin
      if (gap_select[k]) begin
        gap_left_cell = island_last[k-1];
      end
    end
    for (int k = 0; k < HOLES; k++) begin
      if (gap_select[k]) begin
        gap_right_valid = island_used[k];
        gap_right_cell = island_first[k];
      end
    end
    gap_touch_left = |(gap_select & select_touch_left_at);
    gap_touch_right = |(gap_select & select_touch_right_at);
    gap_left_half = |(gap_select & left_half_at);
    gap_first_left = |(gap_select & select_first_left_at);
    gap_last_left = |(gap_select & select_last_left_at);
    gap_first_right = |(gap_select & select_first_right_at);
    gap_last_right = |(gap_select & select_last_right_at);
  end

  // free cells not yet promised, per half
  logic [1:0][8:0] available;
  logic [1:0][8:0] promise_late;     // promise of the last segment, taken from available a cycle later
  logic [8:0] available_now [2];
  logic [1:0] short_in_order;
  logic [1:0] short_out_of_order;
  logic [1:0] short_double;         // a candidate with new bytes also copies its beats

  // Out-of-order data leaves a reserve of cells in each half for in-order data.
  localparam logic [8:0] RESERVE = 9'd16;

  for (genvar h = 0; h < 2; h++) begin : g_short
    assign available_now[h] = available[h] - promise_late[h];
    assign short_in_order[h] = (available_now[h] < stage2_bound);
    assign short_out_of_order[h] = ({1'b0, available_now[h]} < {1'b0, stage2_bound} + 10'(RESERVE));
    assign short_double[h] = ({1'b0, available_now[h]} < {stage2_bound, 1'b0});
  end

  // register access
  logic [31:0] count_segments;
  logic [31:0] count_punts;
  logic [31:0] count_alerts;
  logic [31:0] count_stale;
  logic [31:0] count_drops;
  logic [31:0] register_value;
  logic [1:0]  register_status;
  logic [7:0]  config_address;

  assign config_address = stage2_desc[CONFIG_ADDRESS_LSB +: 8];

  always_comb begin
    register_status = STATUS_OK;
    case (config_address)
      BANK_POLICY: register_value = {28'd0, policy};  // the writer substitutes its own copy
      BANK_SEGMENTS: register_value = count_segments;
      BANK_PUNTS: register_value = count_punts;
      BANK_ALERTS: register_value = count_alerts;
      BANK_STALE_BYTES: register_value = count_stale;
      BANK_DROPPED: register_value = count_drops;
      BANK_FREE_EVEN: register_value = {23'd0, available[0]};
      BANK_FREE_ODD: register_value = {23'd0, available[1]};
      default: begin
        register_value = 32'd0;
        register_status = STATUS_UNKNOWN_ADDRESS;
      end
    endcase
  end

  // STAGE 3: REBUILD
  logic        rebuild_clk;
  logic [2:0]  rebuild_kind;
  logic [60:0] rebuild_desc;
  logic [31:0] rebuild_seq_end;
  logic [8:0]  rebuild_bound;
  entry_t      base_entry;
  logic [3:0]  base_flags;
  logic        base_returned;
  logic        rebuild_writeback;
  logic        r_stale_all;
  logic        r_trimmed;
  logic        r_window;
  logic [OB-1:0] r_store_from;
  logic [OB:0] r_store_to;
  logic [31:0] r_stale_trim;
  logic [HOLES-1:0] r_used;
  logic        r_overlap;
  logic [HOLES:0] r_gap;
  logic        r_left_valid;
  logic [7:0]  r_left_cell;
  logic        r_left_half;
  logic        r_right_valid;
  logic [7:0]  r_right_cell;
  logic        r_touch_left;
  logic        r_touch_right;
  logic        r_first_left;
  logic        r_last_left;
  logic        r_first_right;
  logic        r_last_right;
  logic        r_same_cell;
  logic        r_first_half;
  logic        r_last_half;
  island_t [HOLES-1:0] r_shift_store;
  island_t [HOLES-1:0] r_shift_next;
  logic [31:0] r_expected_next;
  logic [OB+1:0] r_unsent_store;
  logic [OB+1:0] r_unsent_next;
  logic [OB:0] r_cut_unsent_next;
  logic [1:0]  r_short_in_order;
  logic [1:0]  r_short_double;
  logic [1:0]  r_short_out_of_order;
  logic [31:0] r_register_value;
  logic [1:0]  r_register_status;
  logic        r_walk;
  logic        r_store_none;
  logic [HOLES-1:0] r_overlap_island;
  logic        r_extend_left;
  logic        r_extend_right;
  logic        r_unsent_overlap;
  logic [31:0] r_unsent_stale;
  logic        r_held_here;
  logic        r_tail_drop;
  logic        r_candidate;
  logic        r_candidate_new;

  reasm_clock_gate u_gate_rebuild (.clk(clk), .enable(stage2_valid), .test_enable(scan_en), .gated_clk(rebuild_clk));

  always_ff @(posedge clk) begin
    rebuild_valid <= stage2_valid && reset_n && !retry_take;
  end

  always_ff @(posedge rebuild_clk) begin
    rebuild_slot <= stage2_slot;
    rebuild_kind <= stage2_kind;
    rebuild_desc <= stage2_desc;
    rebuild_seq_end <= stage2_seq_end;
    rebuild_bound <= stage2_bound;
    base_entry <= old_entry;
    base_flags <= old_flags;
    base_returned <= old_returned;
    r_tail_drop <= tail_drop;
    rebuild_writeback <= (stage2_kind != KIND_CONFIG_WRITE) && (stage2_kind != KIND_CONFIG_READ);
    r_stale_all <= seg_stale_all;
    r_trimmed <= seg_trimmed;
    r_window <= window_miss;
    r_store_from <= store_from;
    r_store_to <= store_to;
    r_stale_trim <= stale_trim;
    r_used <= island_used;
    r_overlap <= overlap_any;
    r_walk <= overlap_walk || (unsent_overlap && (unsent_walk || overlap_any));
    r_store_none <= overlap_store_none || (unsent_overlap && seg_stale_all);
    r_unsent_overlap <= unsent_overlap;
    r_unsent_stale <= unsent_stale;
    r_held_here <= held_here;
    r_candidate <= unsent_overlap && held_reach && seg_stale_all && last_wins_here;
    r_candidate_new <= unsent_overlap && held_reach && !seg_stale_all && last_wins_here;
    r_overlap_island <= island_overlap;
    r_extend_left <= |(island_overlap & extend_left);
    r_extend_right <= |(island_overlap & extend_right);
    r_gap <= gap_select;
    r_left_valid <= gap_left_valid;
    r_left_cell <= gap_left_cell;
    r_left_half <= gap_left_half;
    r_right_valid <= gap_right_valid;
    r_right_cell <= gap_right_cell;
    r_touch_left <= gap_touch_left;
    r_touch_right <= gap_touch_right;
    r_first_left <= gap_first_left;
    r_last_left <= gap_last_left;
    r_first_right <= gap_first_right;
    r_last_right <= gap_last_right;
    r_same_cell <= overlap_vectors ? overlap_same_cell : same_cell;
    r_first_half <= overlap_any ? overlap_first_half : first_half;
    r_last_half <= overlap_any ? overlap_last_half : last_half;
    r_shift_store <= shift_store;
    r_shift_next <= shift_next;
    r_expected_next <= expected_next;
    r_unsent_store <= unsent_store;
    r_unsent_next <= unsent_next;
    r_cut_unsent_next <= cut_unsent_next;
    r_short_in_order <= short_in_order;
    r_short_double <= short_double;
    r_short_out_of_order <= short_out_of_order;
    r_register_value <= register_value;
    r_register_status <= register_status;
  end

  // neighbours of the gap the segment falls into
  logic          left_valid;
  logic [7:0]    left_cell;
  logic          left_half;
  logic          right_valid;
  logic [7:0]    right_cell;
  logic          touch_left;
  logic          touch_right;
  logic          first_is_left;
  logic          first_is_right;
  logic          last_is_left;
  logic          last_is_right;
  logic [8:0]    first_job;
  logic [8:0]    last_job;
  logic [1:0]    need_early [2];
  logic          cells_short;
  logic          in_order;
  logic          reserve_short;
  logic          islands_full;
  logic          unsent_full;
  logic          kept_tail;

  // A straight-through run out that ended on a cell boundary leaves no tail cell, but its last cell
  // stays in the chain until the return. The next cell is linked from it, so that a compare from the
  // sent bytes walks on into the bytes after them.
  assign kept_tail = r_held_here && (base_entry.unsent == '0) && (base_entry.expected[4:0] == 5'd0);

  always_comb begin
    left_valid = r_left_valid || (r_gap[0] && kept_tail);
    left_cell = r_left_cell;
    right_valid = r_right_valid;
    right_cell = r_right_cell;
    touch_left = r_touch_left;
    touch_right = r_touch_right;
    left_half = r_left_half;
    first_is_left = r_first_left;
    last_is_left = r_last_left;
    first_is_right = r_first_right;
    last_is_right = r_last_right;

    // boundary cells come from the entry or from the cells fetched ahead
    need_early[0] = 2'd0;
    need_early[1] = 2'd0;
    first_job = {1'b0, left_cell};
    if (first_is_right) begin
      first_job = {1'b0, right_cell};
    end else if (!first_is_left) begin
      first_job = {1'b1, early_index[r_first_half][0]};
      need_early[r_first_half] = 2'd1;
    end
    last_job = first_job;
    if (last_is_right) begin
      last_job = {1'b0, right_cell};
    end else if (last_is_left) begin
      last_job = {1'b0, left_cell};
    end else if (!r_same_cell) begin
      if (need_early[r_last_half] == 2'd1) begin
        last_job = {1'b1, early_index[r_last_half][1]};
      end else begin
        last_job = {1'b1, early_index[r_last_half][0]};
      end
      need_early[r_last_half] = need_early[r_last_half] + 2'd1;
    end
    cells_short = (need_early[0] > early_count[0]) || (need_early[1] > early_count[1]);

    in_order = r_gap[0] && touch_left;
    // A conflict candidate copies its beats into cells of its promise, twice the usual one when it
    // also stores new bytes.
    reserve_short = r_candidate ? |r_short_in_order
                    : (r_candidate_new ? |r_short_double
                       : (!r_store_none && (in_order ? |r_short_in_order : |r_short_out_of_order)));
    islands_full = r_used[HOLES-1];
    // in-order bytes not yet released must fit O bits, like the island offsets
    unsent_full = in_order && ((touch_right ? r_unsent_next[OB+1:OB] : r_unsent_store[OB+1:OB]) != 2'd0);
  end

  // rebuild
  entry_t new_entry;
  job_t   new_job;
  logic   punt_slow;
  logic   set_busy;
  logic   clear_busy;
  logic   busy_now;
  logic   consume;
  logic   set_open;
  logic   clear_open;
  logic   set_slow;
  logic   clear_first;
  logic [1:0] take_even;
  logic [1:0] take_odd;
  logic [8:0] promise [2];
  logic   count_segment;
  logic   count_punt;
  logic   count_dropped;
  logic [31:0] stale_bytes;
  logic [OB+1:0] unsent_sum;
  logic   cut_through;
  logic   tail_partial;
  logic   tail_freed;
  logic [9:0] kept_free_count;        // cells of a returned straight-through run, freed by the reader
  logic [9:0] kept_or_held;
  logic [31:0] tail_position_base;
  logic   seg_end_partial;
  logic   next_partial;
  logic [31:0] rebuild_seq;
  logic [13:0] rebuild_length;
  logic   rebuild_forward;            // a release config request, not executed here

  logic [7:0]    overlap_cell;
  logic [OB-1:0] overlap_start;
  logic [OB:0]   overlap_end;
  logic [7:0]    overlap_cell_at [HOLES];
  logic [OB-1:0] overlap_start_at [HOLES];
  logic [OB:0]   overlap_end_at [HOLES];

  for (genvar j = 0; j < HOLES; j++) begin : g_overlap_island
    assign overlap_cell_at[j] = r_overlap_island[j] ? base_entry.island[j].first_cell : 8'd0;
    assign overlap_start_at[j] = r_overlap_island[j] ? base_entry.island[j].start_offset : '0;
    assign overlap_end_at[j] = r_overlap_island[j] ? base_entry.island[j].end_offset : '0;
  end

  always_comb begin
    overlap_cell = '0;
    overlap_start = '0;
    overlap_end = '0;
    for (int j = 0; j < HOLES; j++) begin
      overlap_cell = overlap_cell | overlap_cell_at[j];
      overlap_start = overlap_start | overlap_start_at[j];
      overlap_end = overlap_end | overlap_end_at[j];
    end
  end

  // island lists for each way the segment joins the entry
  // The gap is one-hot whenever the lists are used. Several regions overlapped means a walk punt.
  island_t [HOLES-1:0] merged_islands;      // the gap closed, its two islands joined
  island_t [HOLES-1:0] left_islands;        // the island before the gap extended
  island_t [HOLES-1:0] right_islands;       // the island after the gap extended
  island_t [HOLES-1:0] inserted_islands;    // a new island in the gap
  logic [HOLES:0]      gap_below;           // a gap below island j, at j or lower

  assign gap_below[0] = r_gap[0];

  for (genvar j = 0; j < HOLES; j++) begin : g_rebuild_island
    island_t base_island;
    island_t upper_island;                  // the island above, or none
    island_t merged;
    island_t left;
    island_t right;

    assign base_island = base_entry.island[j];
    assign gap_below[j+1] = gap_below[j] || r_gap[j+1];

    if (j < HOLES - 1) begin : g_upper
      assign upper_island = base_entry.island[j+1];
    end else begin : g_top
      assign upper_island = '0;
    end

    always_comb begin
      merged = base_island;
      if (j < HOLES - 1 && r_gap[j+1]) begin
        merged = {base_island.start_offset, upper_island.end_offset, base_island.first_cell, upper_island.last_cell};
      end else if (j > 0 && gap_below[j] && !r_gap[0]) begin
        merged = upper_island;
      end

      left = base_island;
      if (r_gap[j+1]) begin
        left = {base_island.start_offset, r_store_to, base_island.first_cell, last_job[7:0]};
      end

      right = base_island;
      if (r_gap[j]) begin
        right = {r_store_from, base_island.end_offset, first_job[7:0], base_island.last_cell};
      end
    end

    assign merged_islands[j] = merged;
    assign left_islands[j] = left;
    assign right_islands[j] = right;

    if (j > 0) begin : g_shift_up
      assign inserted_islands[j] = r_gap[j] ? {r_store_from, r_store_to, first_job[7:0], last_job[7:0]}
                                   : (gap_below[j-1] ? base_entry.island[j-1] : base_island);
    end else begin : g_first
      assign inserted_islands[j] = r_gap[j] ? {r_store_from, r_store_to, first_job[7:0], last_job[7:0]} : base_island;
    end
  end

  // low bits of the release point, where a run starts
  logic [14:0] release_low;

  assign release_low = base_entry.expected[14:0] - 15'(base_entry.unsent);

  // cells a stored run will hold, for each place its end may come from
  logic [9:0] held_to_next;
  logic [9:0] held_to_store;
  logic [9:0] held_to_base;

  assign held_to_next = r_expected_next[14:5] - release_low[14:5];
  assign held_to_store = rebuild_seq_end[14:5] - release_low[14:5];
  assign held_to_base = base_entry.expected[14:5] - release_low[14:5];

  // cells promised to a stored segment
  // A candidate with new bytes that passed the cell check promises at most 128 cells a half. A
  // segment without new bytes is only compared and takes no cell, so it is charged none unless it
  // is a candidate, which copies its beats. Every other charge is the one the cell check tested.
  logic [8:0] store_promise;

  always_comb begin
    store_promise = rebuild_bound;
    if (r_candidate_new) begin
      store_promise = {rebuild_bound[7:0], 1'b0};
    end else if (r_store_none && !r_candidate) begin
      store_promise = 9'd0;
    end
  end

  assign rebuild_seq = rebuild_desc[DESC_SEQ_LSB +: 32];
  assign rebuild_length = rebuild_desc[DESC_LENGTH_LSB +: 14];
  assign seg_end_partial = (rebuild_seq_end[4:0] != 5'd0);
  assign tail_freed = r_tail_drop && !punt_slow;
  assign kept_free_count = base_entry.held_kept ? base_entry.held_cells : 10'd0;
  // The reader counts kept cells as it frees them, so only a stored run's cells count here.
  assign kept_or_held = base_entry.held_kept ? 10'd0 : base_entry.held_cells;
  assign tail_position_base = base_entry.expected - 32'd1;
  assign rebuild_forward = forward_config && rebuild_desc[CONFIG_TARGET_LSB + 2];
  assign next_partial = (r_expected_next[4:0] != 5'd0);

  always_comb begin
    new_entry = base_entry;
    new_job = '0;
    new_job.slot = rebuild_slot;
    new_job.port = rebuild_desc[DESC_PORT_LSB +: 2];
    new_job.seq = rebuild_seq;
    new_job.length = rebuild_length;
    new_job.address = rebuild_desc[CONFIG_ADDRESS_LSB +: 8];
    new_job.tag = rebuild_desc[CONFIG_TAG_LSB +: 12];
    new_job.run_head = base_entry.head_cell;
    new_job.run_end = base_entry.expected;
    new_job.run_length = base_entry.unsent;
    new_job.run_first = base_flags[0];
    new_job.free_head = base_entry.held_head;
    new_job.free_half = base_entry.held_half;
    new_job.action = ACTION_DISCARD;
    punt_slow = 1'b0;
    set_busy = 1'b0;
    clear_busy = 1'b0;
    consume = 1'b0;
    busy_now = base_flags[2];
    set_open = 1'b0;
    clear_open = 1'b0;
    set_slow = 1'b0;
    clear_first = 1'b0;
    take_even = 2'd0;
    take_odd = 2'd0;
    promise[0] = 9'd0;
    promise[1] = 9'd0;
    count_segment = 1'b0;
    count_punt = 1'b0;
    count_dropped = 1'b0;
    stale_bytes = 32'd0;
    unsent_sum = '0;
    cut_through = 1'b0;
    tail_partial = (base_entry.expected[4:0] != 5'd0);

    case (rebuild_kind)
      KIND_DATA: begin
        if (rebuild_length == 14'd0) begin
          count_dropped = 1'b1;
        end else if (!base_flags[3]) begin
          count_segment = 1'b1;
          count_punt = 1'b1;
          new_job.action = ACTION_PUNT;
          new_job.reason = REASON_CLOSED;
        end else if (base_flags[1]) begin
          count_segment = 1'b1;
          count_punt = 1'b1;
          new_job.action = ACTION_PUNT;
          new_job.reason = REASON_SLOW;
        end else if (r_stale_all && !r_unsent_overlap) begin
          count_segment = 1'b1;
          stale_bytes = 32'(rebuild_length);
        end else begin
          // A pending return is acted on here, so the segment sees the flow idle.
          consume = base_returned;
          clear_busy = base_returned;
          busy_now = base_flags[2] && !base_returned;
          if (r_tail_drop) begin
            new_entry.tail_valid = 1'b0;
          end
          if (base_returned) begin
            new_job.free_count = kept_free_count;
            new_entry.held_kept = 1'b0;
          end
          count_segment = 1'b1;
          stale_bytes = r_trimmed ? r_stale_trim : 32'd0;
          if (r_unsent_overlap) begin
            stale_bytes = r_unsent_stale[31] ? 32'd0 : r_unsent_stale;
          end
          new_job.store_start = r_trimmed ? base_entry.expected : rebuild_seq;
          new_job.store_end = rebuild_seq_end;
          new_job.first_cell = first_job;
          new_job.last_cell = last_job;
          new_job.left_cell = {left_valid, left_cell};
          new_job.left_half = left_half;
          new_job.right_cell = {right_valid, right_cell};
          new_job.promise_even = store_promise;
          new_job.promise_odd = store_promise;
          new_job.action = ACTION_STORE;

          // An overlap of one region is compared by the writer, which walks to its cells.
          new_job.compare = r_overlap || r_unsent_overlap;
          new_job.store_none = r_store_none;
          new_job.walk_cell = overlap_cell;
          new_job.walk_base = base_entry.expected + 32'(overlap_start);
          new_job.compare_start = r_extend_left ? new_job.walk_base : rebuild_seq;
          new_job.compare_end = r_extend_right ? base_entry.expected + 32'(overlap_end) : rebuild_seq_end;
          if (r_unsent_overlap) begin
            // held bytes are walked from the first cell the run out has sent, else from the release point
            new_job.walk_cell = r_held_here ? base_entry.held_head : base_entry.head_cell;
            new_job.walk_base = base_entry.expected - 32'(base_entry.unsent) - (r_held_here ? 32'(base_entry.held_bytes) : 32'd0);
            new_job.compare_start = r_unsent_stale[31] ? rebuild_seq : new_job.walk_base;
            new_job.compare_end = r_stale_all ? rebuild_seq_end : base_entry.expected;
          end
          if (r_extend_right) begin
            new_job.store_start = new_job.compare_end;
          end
          if (r_extend_left) begin
            new_job.store_end = new_job.walk_base;
          end

          if (r_window || unsent_full) begin
            punt_slow = 1'b1;
            new_job.reason = REASON_WINDOW;
          end else if (islands_full && !in_order && !touch_left && !touch_right && !r_store_none) begin
            punt_slow = 1'b1;
            new_job.reason = REASON_HOLES;
          end else if (reserve_short || cells_short) begin
            punt_slow = 1'b1;
            new_job.reason = REASON_NO_CELL;
          end else if (r_walk) begin
            punt_slow = 1'b1;
            new_job.reason = REASON_WALK;
          end else if (r_store_none) begin
            // bytes only compared, the entry stays
            new_job.conflict = r_candidate;
          end else if (in_order) begin
            new_job.conflict = r_candidate_new;
            if (touch_right) begin
              unsent_sum = r_unsent_next;
              new_entry.expected = r_expected_next;
              new_entry.tail_cell = base_entry.island[0].last_cell;
              new_entry.island = r_shift_next;
              tail_partial = next_partial;
            end else begin
              unsent_sum = r_unsent_store;
              new_entry.expected = rebuild_seq_end;
              new_entry.tail_cell = last_job[7:0];
              new_entry.island = r_shift_store;
              tail_partial = seg_end_partial;
            end
            new_entry.unsent = unsent_sum[OB:0];
            new_entry.tail_valid = 1'b1;
            if (base_entry.unsent == '0) begin
              new_entry.head_cell = first_job[7:0];
            end
            cut_through = !busy_now && (base_entry.unsent == '0) && !r_trimmed && !r_overlap;
          end else if (touch_left && touch_right) begin
            new_entry.island = merged_islands;
          end else if (touch_left) begin
            new_entry.island = left_islands;
          end else if (touch_right) begin
            new_entry.island = right_islands;
          end else begin
            new_entry.island = inserted_islands;
          end

          if (punt_slow) begin
            new_entry = base_entry;
            new_entry.held_kept = base_entry.held_kept && !consume;
            count_punt = 1'b1;
            stale_bytes = 32'd0;
            new_job.action = ACTION_PUNT;
            set_slow = 1'b1;
            new_job.flush = (base_entry.unsent != '0) || base_entry.tail_valid || r_used[0];
            new_entry.unsent = '0;
            new_entry.tail_valid = 1'b0;
            new_entry.island = '0;
          end else begin
            take_even = need_early[0];
            take_odd = need_early[1];
            promise[0] = store_promise;
            promise[1] = store_promise;
            if (cut_through) begin
              // Sent bytes are not kept, so only a trailing partial cell is stored.
              new_job.action = ACTION_CUT;
              set_busy = 1'b1;
              clear_first = 1'b1;
              new_entry.held_half = rebuild_seq[5];
              new_entry.held_cells = rebuild_seq_end[14:5] - rebuild_seq[14:5];
              new_entry.held_kept = 1'b1;
              new_entry.held_head = first_job[7:0];
              new_entry.held_bytes = rebuild_length;
              new_entry.unsent = touch_right ? r_cut_unsent_next : '0;
              new_entry.head_cell = touch_right ? right_cell : last_job[7:0];
              if (!touch_right) begin
                new_entry.tail_valid = seg_end_partial;
              end
            end else if (!busy_now && new_entry.unsent != '0) begin
              new_job.run = 1'b1;
              new_job.run_head = new_entry.head_cell;
              new_job.run_end = new_entry.expected;
              new_job.run_length = new_entry.unsent;
              set_busy = 1'b1;
              clear_first = 1'b1;
              new_entry.held_half = release_low[5];
              new_entry.held_cells = held_to_base;
              new_entry.held_kept = 1'b0;
              if (in_order) begin
                new_entry.held_cells = touch_right ? held_to_next : held_to_store;
              end
              new_entry.unsent = '0;
              new_entry.tail_valid = tail_partial;
              new_entry.head_cell = new_entry.tail_cell;
            end
          end
        end
      end

      KIND_OPEN, KIND_CLOSE: begin
        new_job.action = ACTION_CONTROL;
        new_job.reason = REASON_CLOSED;
        new_job.flush = base_flags[3] && ((base_entry.unsent != '0) || base_entry.tail_valid || r_used[0]);
        new_entry = '0;
        new_entry.expected = rebuild_seq;
        new_entry.held_half = base_entry.held_half;
        new_entry.held_cells = base_entry.held_cells;
        new_entry.held_kept = base_entry.held_kept;
        new_entry.held_head = base_entry.held_head;
        new_entry.held_bytes = base_entry.held_bytes;
        if (rebuild_kind == KIND_OPEN) begin
          set_open = 1'b1;
        end else begin
          clear_open = 1'b1;
        end
      end

      KIND_CONFIG_WRITE, KIND_CONFIG_READ: begin
        new_job.action = ACTION_ANSWER;
        new_job.status = r_register_status;
        new_job.read_data = r_register_value;
        new_job.run = (rebuild_kind == KIND_CONFIG_WRITE);
        if (rebuild_forward) begin
          new_job.forward = 1'b1;
          new_job.read_data = 32'(rebuild_desc[CONFIG_TARGET_LSB +: 3]);
        end
      end

      // The writer found a sent byte changed. The segment has left as its punt record, and the
      // flow turns slow as on any other data punt.
      OP_RESOLVE: begin
        new_job.action = ACTION_RESOLVE;
        count_punt = 1'b1;
        set_slow = 1'b1;
        new_job.flush = (base_entry.unsent != '0) || base_entry.tail_valid || r_used[0];
        new_entry.unsent = '0;
        new_entry.tail_valid = 1'b0;
        new_entry.island = '0;
      end

      OP_DONE: begin
        new_job.action = ACTION_DONE;
        if (base_returned) begin
          consume = 1'b1;
          clear_busy = 1'b1;
          new_job.free_count = kept_free_count;
          new_entry.held_kept = 1'b0;
          if (r_tail_drop) begin
            new_entry.tail_valid = 1'b0;
          end
          if (base_flags[3] && !base_flags[1] && base_entry.unsent != '0) begin
            new_job.run = 1'b1;
            set_busy = 1'b1;
            clear_first = 1'b1;
            new_entry.held_half = release_low[5];
            new_entry.held_cells = held_to_base;
            new_entry.held_kept = 1'b0;
            new_entry.unsent = '0;
            new_entry.tail_valid = tail_partial;
            new_entry.head_cell = base_entry.tail_cell;
          end
        end
      end

      default: begin
        count_dropped = 1'b1;
      end
    endcase
  end

  // RESULT REGISTERS AND WRITE-BACK
  // The rebuilt entry goes straight to the RAM inputs, so the write lands three cycles after the read.
  logic       result_clk;
  logic [3:0] new_flags;

  assign new_flags = {set_open || (base_flags[3] && !clear_open),
                      set_busy || (base_flags[2] && !clear_busy),
                      set_slow || (base_flags[1] && !set_open),
                      set_open || (base_flags[0] && !clear_first)};

  reasm_clock_gate u_gate_result (.clk(clk), .enable(rebuild_valid), .test_enable(scan_en), .gated_clk(result_clk));

  always_ff @(posedge result_clk) begin
    result_flags <= new_flags;
    job <= new_job;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= rebuild_valid;
    end
  end

  assign hold_set = rebuild_valid && new_job.conflict;
  assign resolve_taken = rebuild_valid && (rebuild_kind == OP_RESOLVE);

  logic policy_classified;
  logic [31:0] candidate_stale;       // counted only once the writer finds no conflict

  assign policy_classified = rebuild_valid && (rebuild_kind == KIND_CONFIG_WRITE) && !rebuild_forward
                             && (rebuild_desc[CONFIG_ADDRESS_LSB +: 8] == BANK_POLICY);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      policy_writes <= 3'd0;
    end else begin
      policy_writes <= policy_writes + 3'(policy_classified) - 3'(policy_applied);
    end
    if (hold_set) begin
      hold_slot <= rebuild_slot;
      candidate_stale <= stale_bytes;
    end
  end

  assign hole_write = rebuild_valid && rebuild_writeback;
  assign hole_write_data = 256'(new_entry);
  assign hole_address = hole_write ? rebuild_slot : issue_desc[7:0];
  assign hole_enable = issue || hole_write;

  // FLUSH SNAPSHOTS
  // The reader gets where a flush starts and the bounds of the released bytes and of each island,
  // worked out as the snapshot is taken. The oldest snapshot sits in the register that the reader
  // sees, and a second one waits behind it, so that the reader's flush compares start from flops.
  // Every position of one flush lies within 2^(OB+1) bytes of the others, so the bounds keep the
  // low OB-2 bits of their cell numbers.
  typedef struct packed {
    logic          used;
    logic [CB-1:0] first_cell;      // cell numbers of its first and last bytes
    logic [4:0]    first_low;
    logic [CB-1:0] last_cell;
    logic [4:0]    end_low;         // low bits of the byte after it
  } region_t;

  localparam int RB = $bits(region_t);

  typedef struct packed {
    logic                    exclude;     // the candidate's new bytes are left out
    logic [7:0]              start_link;  // cell the flush starts from
    logic [26:0]             start_cell;  // and its cell number
    logic [(HOLES+1)*RB-1:0] regions;
  } flush_t;

  // NEW BYTES OF A CANDIDATE
  // A candidate's new bytes are in the entry and in cells before the verdict. After a conflict the
  // resolving flush walks and frees their cells but leaves their bytes out, and when no island
  // follows, it ends its packet on the cell of the last byte buffered before them. Only the
  // resolving flush uses these registers, and no candidate can load them again before it ends.
  region_t       exclude_region;
  logic          exclude_stop;
  logic [CB-1:0] exclude_stop_cell;
  logic [CB+4:0] exclude_last;
  logic          exclude_clk;

  assign exclude_last = rebuild_seq_end[CB+4:0] - (CB+5)'(1);

  reasm_clock_gate u_gate_exclude (.clk(clk), .enable(hold_set), .test_enable(scan_en), .gated_clk(exclude_clk));

  always_ff @(posedge exclude_clk) begin
    exclude_region <= {r_candidate_new, base_entry.expected[CB+4:5], base_entry.expected[4:0],
                       exclude_last[CB+4:5], rebuild_seq_end[4:0]};
    exclude_stop <= !r_used[0];
    exclude_stop_cell <= tail_position_base[CB+4:5];
  end

  assign flush_exclude = {exclude_region, exclude_stop, exclude_stop_cell};

  flush_t      flush_taken;
  logic [(HOLES+1)*RB-1:0] regions_taken;
  logic        region_used [HOLES + 1];
  logic [31:0] region_from [HOLES + 1];
  logic [31:0] region_end [HOLES + 1];
  logic [26:0] region_last [HOLES + 1];

  assign region_from[0] = base_entry.expected - 32'(base_entry.unsent);
  assign region_end[0] = base_entry.expected;
  assign region_used[0] = (base_entry.unsent != '0);

  for (genvar j = 0; j < HOLES; j++) begin : g_region
    assign region_from[j + 1] = base_entry.expected + 32'(base_entry.island[j].start_offset);
    assign region_end[j + 1] = base_entry.expected + 32'(base_entry.island[j].end_offset);
    assign region_used[j + 1] = (base_entry.island[j].end_offset != '0);
  end

  for (genvar r = 0; r <= HOLES; r++) begin : g_region_cells
    assign region_last[r] = region_end[r][31:5] - 27'(region_end[r][4:0] == 5'd0);
    assign regions_taken[r*RB +: RB] = {region_used[r], region_from[r][CB+4:5], region_from[r][4:0],
                                        region_last[r][CB-1:0], region_end[r][4:0]};
  end

  always_comb begin
    flush_taken.exclude = (rebuild_kind == OP_RESOLVE) && exclude_region.used;
    flush_taken.regions = regions_taken;
    flush_taken.start_link = base_entry.island[0].first_cell;
    flush_taken.start_cell = region_from[1][31:5];
    if (base_entry.unsent != '0) begin
      flush_taken.start_link = base_entry.head_cell;
      flush_taken.start_cell = region_from[0][31:5];
    end else if (base_entry.tail_valid) begin
      flush_taken.start_link = base_entry.tail_cell;
      flush_taken.start_cell = region_last[0];
    end
  end

  flush_t      snapshot_head;
  flush_t      snapshot_next;
  logic       snapshot_load;
  logic       head_load;
  logic       head_from_next;
  logic       next_load;
  logic       head_clk;
  logic       next_clk;

  assign snapshot_load = rebuild_valid && new_job.flush;
  assign head_from_next = (flush_count == 2'd2);
  assign head_load = (flush_finish && head_from_next)
                     || (snapshot_load && ((flush_count == 2'd0) || (flush_count == 2'd1 && flush_finish)));
  assign next_load = snapshot_load && (head_from_next || !head_load);
  assign flush_snapshot = snapshot_head;

  reasm_clock_gate u_gate_snapshot_head (.clk(clk), .enable(head_load), .test_enable(scan_en), .gated_clk(head_clk));
  reasm_clock_gate u_gate_snapshot_next (.clk(clk), .enable(next_load), .test_enable(scan_en), .gated_clk(next_clk));

  always_ff @(posedge head_clk) begin
    if (head_from_next) begin
      snapshot_head <= snapshot_next;
    end else begin
      snapshot_head <= flush_taken;
    end
  end

  always_ff @(posedge next_clk) begin
    snapshot_next <= flush_taken;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_count <= 2'd0;
    end else begin
      flush_count <= flush_count + 2'(snapshot_load) - 2'(flush_finish);
    end
  end

  // STAGE 4: FLAGS, CELLS AND COUNTERS
  // These take the rebuild results a cycle later; stage 2 reads the newest flags from result_flags.
  logic [3:0]  flag_write_value;
  logic [1:0]  take_late [2];
  logic [1:0][8:0] returned_late;
  logic [1:0] freed_late;
  logic        count_segment_late;
  logic        count_punt_late;
  logic        count_dropped_late;
  logic [31:0] stale_late;
  logic        held_half_late;
  logic [9:0]  held_cells_late;
  logic [8:0]  held_free [2];

  always_ff @(posedge clk) begin
    flag_write_slot <= rebuild_slot;
    flag_write_value <= new_flags;
    flag_write_consume <= consume;
    take_late[0] <= rebuild_valid ? take_even : 2'd0;
    take_late[1] <= rebuild_valid ? take_odd : 2'd0;
    if (!reset_n) begin
      returned_late[0] <= 9'd0;
      returned_late[1] <= 9'd0;
      freed_late[0] <= 1'b0;
      freed_late[1] <= 1'b0;
      held_cells_late <= 10'd0;
      stale_late <= 32'd0;
      flag_write_valid <= 1'b0;
      promise_late[0] <= 9'd0;
      promise_late[1] <= 9'd0;
      count_segment_late <= 1'b0;
      count_punt_late <= 1'b0;
      count_dropped_late <= 1'b0;
    end else begin
      flag_write_valid <= rebuild_valid;
      returned_late[0] <= cells_returned[0];
      returned_late[1] <= cells_returned[1];
      freed_late[0] <= cells_freed[0];
      freed_late[1] <= cells_freed[1];
      stale_late <= 32'd0;
      if (rebuild_valid && !new_job.conflict) begin
        stale_late <= stale_bytes;
      end else if (verdict_valid && !verdict_conflict) begin
        stale_late <= candidate_stale;
      end
      held_half_late <= base_entry.held_half;
      held_cells_late <= (rebuild_valid && consume) ? kept_or_held : 10'd0;
      promise_late[0] <= rebuild_valid ? promise[0] : 9'd0;
      promise_late[1] <= rebuild_valid ? promise[1] : 9'd0;
      count_segment_late <= rebuild_valid && count_segment;
      count_punt_late <= rebuild_valid && count_punt;
      count_dropped_late <= rebuild_valid && count_dropped;
    end
  end

  // TAIL CELLS FREED AT A RETURN
  // A job of the flow classified before the return may still wait in the writer and link from the
  // tail cell. The cell therefore goes back to the pool, and counts free, only once every job pushed
  // before the freeing one has left the writer. Issue keeps the jobs in flight and in the writer to
  // four, so four places are enough.
  localparam int TAIL_DEPTH = 4;

  logic [TAIL_DEPTH-1:0][7:0] tail_queue_cell;
  logic [TAIL_DEPTH-1:0] tail_queue_half;
  logic [TAIL_DEPTH-1:0][3:0] tail_queue_mark;   // jobs pushed before the freeing one
  logic [1:0] tail_write;
  logic [1:0] tail_read;
  logic [3:0] jobs_pushed;
  logic [3:0] jobs_since_mark;
  logic [2:0] writer_jobs;
  logic       tail_push;
  logic       tail_ready;

  assign tail_push = rebuild_valid && consume && tail_freed;
  assign writer_jobs = 3'd4 - job_space;
  assign jobs_since_mark = jobs_pushed - tail_queue_mark[tail_read];
  // The writer's jobs leave in order, so it holds none from before the mark once it holds no more
  // than were pushed since.
  assign tail_ready = (tail_fill != 3'd0) && ({1'b0, writer_jobs} <= jobs_since_mark);

  always_ff @(posedge clk) begin
    if (tail_push) begin
      tail_queue_cell[tail_write] <= base_entry.tail_cell;
      tail_queue_half[tail_write] <= tail_position_base[5];
      tail_queue_mark[tail_write] <= jobs_pushed + 4'(job_valid);
    end
    tail_free_cell <= tail_queue_cell[tail_read];
    tail_free_half <= tail_queue_half[tail_read];
    if (!reset_n) begin
      jobs_pushed <= 4'd0;
      tail_write <= 2'd0;
      tail_read <= 2'd0;
      tail_fill <= 3'd0;
      tail_free <= 1'b0;
    end else begin
      jobs_pushed <= jobs_pushed + 4'(job_valid);
      tail_write <= tail_write + 2'(tail_push);
      tail_read <= tail_read + 2'(tail_ready);
      tail_fill <= tail_fill + 3'(tail_push) - 3'(tail_ready);
      tail_free <= tail_ready;
    end
  end

  // SLOT FLAGS
  logic [15:0]  slot_high;
  logic [15:0]  slot_low;
  logic [255:0] slot_select;

  // One decoder serves all four flag arrays.
  assign slot_high = 16'd1 << flag_write_slot[7:4];
  assign slot_low = 16'd1 << flag_write_slot[3:0];

  for (genvar i = 0; i < 256; i++) begin : g_slot
    assign slot_select[i] = flag_write_valid && slot_high[i / 16] && slot_low[i % 16];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_open[i] <= 1'b0;
        slot_busy[i] <= 1'b0;
        slot_slow[i] <= 1'b0;
        slot_first[i] <= 1'b0;
      end else if (slot_select[i]) begin
        slot_open[i] <= flag_write_value[3];
        slot_busy[i] <= flag_write_value[2];
        slot_slow[i] <= flag_write_value[1];
        slot_first[i] <= flag_write_value[0];
      end
    end
  end

  // RETURNS NOT YET ACTED ON
  for (genvar i = 0; i < 256; i++) begin : g_pending
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        done_pending[i] <= 1'b0;
      end else if (done_in_valid && done_in_slot == 8'(i) && slot_busy[i]) begin
        done_pending[i] <= 1'b1;
      end else if (slot_select[i] && flag_write_consume) begin
        done_pending[i] <= 1'b0;
      end
    end
  end

  // CELL ACCOUNTING
  // Cells that a run has sent count as held until its state returns, although the reader has
  // already put them back in the bitmap.
  assign early_take = take_late;

  for (genvar h = 0; h < 2; h++) begin : g_held
    assign held_free[h] = 9'((11'(held_cells_late) + 11'(held_half_late == 1'(h))) >> 1);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      available[0] <= 9'd256;
      available[1] <= 9'd256;
    end else begin
      for (int h = 0; h < 2; h++) begin
        available[h] <= available[h] + returned_late[h] + 9'(freed_late[h]) - promise_late[h] + held_free[h]
                        + 9'(tail_free && tail_free_half == 1'(h));
      end
    end
  end

  // REGISTERS
  logic counters_clk;
  logic counters_load;

  assign counters_load = count_segment_late || count_punt_late || count_dropped_late || (stale_late != 32'd0);

  reasm_clock_gate u_gate_counters (.clk(clk), .enable(counters_load || !reset_n), .test_enable(scan_en), .gated_clk(counters_clk));

  always_ff @(posedge counters_clk) begin
    if (!reset_n) begin
      count_segments <= 32'd0;
      count_punts <= 32'd0;
      count_stale <= 32'd0;
      count_drops <= 32'd0;
    end else begin
      count_segments <= count_segments + 32'(count_segment_late);
      count_punts <= count_punts + 32'(count_punt_late);
      count_stale <= count_stale + stale_late;
      count_drops <= count_drops + 32'(count_dropped_late);
    end
  end

  assign count_alerts = 32'd0;

endmodule
