// Cell writer: aligns stored segments into cells, links them, and sends punts, cut-through beats and answers.
module bank_writer #(
  parameter int HOLES = 4,
  localparam int OB = reasm_pkg::offset_bits(HOLES),
  localparam int JOB_BITS = 3 + 8 + 2 + 4 + 32 + 14 + 32 + 32 + 9 + 9 + 9 + 1 + 9 + 9 + 9 + 1 + 8 + 32 + (OB + 1) + 1 + 1 + 2 + 8 + 12 + 32 + 1 + 1 + 8 + 32 + 32 + 32 + 10 + 8 + 1 + 1 + 1,
  localparam int TASK_BITS = 2 + 8 + 8 + 32 + (OB + 1) + 1 + 10 + 8 + 1 + 13
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         job_valid,
  input  logic [JOB_BITS-1:0] job_in,
  output logic [2:0]   job_space,

  input  logic         beat_valid,
  input  logic         beat_eop,
  input  logic [255:0] beat_data,
  output logic         beat_take,

  input  logic         flush_busy,       // the reader has a flush to send first
  input  logic         tail_free,        // a flow's last cell went back to the pool
  input  logic         tail_free_half,
  input  logic [7:0]   tail_free_cell,
  input  logic         yield,            // the reader was held off for two cycles
  input  logic [1:0]   yield_data,       // RAMs the reader waits for
  input  logic [1:0]   yield_link,
  input  logic [7:0]   late_index [2],
  input  logic         late_valid [2],
  output logic         late_take [2],
  output logic [8:0]   cells_returned [2],

  output logic         data_write [2],
  output logic         data_read [2],
  output logic [7:0]   data_index [2],
  output logic [255:0] data_write_cell [2],
  input  logic [255:0] data_read_cell [2],

  output logic         link_write [2],
  output logic         link_read [2],
  output logic [7:0]   link_index [2],
  output logic [7:0]   link_next [2],
  input  logic [7:0]   link_read_next [2],

  output logic         out_valid,
  output logic         out_class,
  output logic         out_sop,
  output logic         out_eop,
  output logic [255:0] out_data,
  output logic [31:0]  out_keep,
  output logic [31:0]  out_seq,
  output logic [7:0]   out_slot,
  output logic [7:0]   out_info,
  input  logic         out_ready,

  output logic         task_push,
  output logic [TASK_BITS-1:0] task_out,
  input  logic         task_space,

  output logic         verdict_valid,    // a conflict candidate has been compared
  output logic         verdict_conflict,

  output logic [3:0]   policy,
  output logic         policy_applied
);

  import reasm_pkg::*;

  typedef struct packed {
    logic [2:0]    action;
    logic [7:0]    slot;
    logic [1:0]    port;
    logic [3:0]    reason;
    logic [31:0]   seq;
    logic [13:0]   length;
    logic [31:0]   store_start;
    logic [31:0]   store_end;
    logic [8:0]    first_cell;
    logic [8:0]    last_cell;
    logic [8:0]    left_cell;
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
    logic          compare;
    logic          store_none;
    logic [7:0]    walk_cell;
    logic [31:0]   walk_base;
    logic [31:0]   compare_start;
    logic [31:0]   compare_end;
    logic [9:0]    free_count;      // kept cells of the returned run, freed by the reader
    logic [7:0]    free_head;
    logic          free_half;
    logic          conflict;
    logic          forward;         // a release config request, its target in read_data
  } job_t;

  typedef struct packed {
    logic          flush;
    logic          first;
    logic [7:0]    slot;
    logic [7:0]    head;
    logic [31:0]   start;
    logic [OB:0]   length;
    logic          closed;
    logic [9:0]    free_count;
    logic [7:0]    free_head;
    logic          free_half;
    logic          replay;          // the cells hold a punted segment's beats
    logic [1:0]    port;
    logic [4:0]    seq_low;
    logic [4:0]    last_low;
  } task_t;

  localparam logic [2:0] ACTION_DISCARD = 3'd0;
  localparam logic [2:0] ACTION_PUNT = 3'd1;
  localparam logic [2:0] ACTION_STORE = 3'd2;
  localparam logic [2:0] ACTION_CUT = 3'd3;
  localparam logic [2:0] ACTION_ANSWER = 3'd4;
  localparam logic [2:0] ACTION_CONTROL = 3'd5;
  localparam logic [2:0] ACTION_DONE = 3'd6;
  localparam logic [2:0] ACTION_RESOLVE = 3'd7;

  // JOB QUEUE
  // The head job sits in its own register, with its cell geometry worked out on the way in, so
  // that the sequencer starts from flops. Three more jobs wait behind it.
  localparam int JOB_DEPTH = 4;
  localparam int WAIT_DEPTH = JOB_DEPTH - 1;

  typedef struct packed {
    logic [8:0]    first_beat;      // beat numbers of the first and last stored cells
    logic [8:0]    last_beat;
    logic          same_cell;
    logic          last_half;
    logic          one_beat;        // first and last cells in one beat
    logic          masks_meet;      // the first cell's start and the last cell's end share a byte
    logic [8:0]    compare_first_beat;
    logic [8:0]    compare_last_beat;
    logic [2:0]    walk_offset;     // walk table entry of beat 0
    logic [9:0]    walk_needed;     // region cells the walk reads
    logic [10:0]   walk_beat_base;  // region cell of beat 0, negative before the region
    logic [31:0]   run_start;
    logic [9:0]    release_beat;    // cell of the release point, counted from the segment's first
  } shape_t;

  job_t       job_arriving;
  shape_t     shape_arriving;
  job_t       wait_job [WAIT_DEPTH];
  shape_t     wait_shape [WAIT_DEPTH];
  logic       starting;
  logic       idle_beat;
  logic [1:0] wait_write;
  logic [1:0] wait_read;
  logic [1:0] wait_fill;
  logic [2:0] job_fill;
  logic       job_pop;
  logic       head_free;
  logic       head_load;
  logic       wait_push;
  logic       wait_pop;
  job_t       job;
  shape_t     shape;
  logic       head_clk;
  logic [26:0] arriving_last_cell;   // sequence number of the last stored cell, over 32
  logic [26:0] arriving_compare_last;

  assign job_arriving = job_t'(job_in);
  assign arriving_last_cell = job_arriving.store_end[31:5] - 27'(job_arriving.store_end[4:0] == 5'd0);
  assign arriving_compare_last = job_arriving.compare_end[31:5] - 27'(job_arriving.compare_end[4:0] == 5'd0);

  always_comb begin
    shape_arriving.first_beat = 9'(job_arriving.store_start[31:5] - job_arriving.seq[31:5]);
    shape_arriving.last_beat = 9'(arriving_last_cell - job_arriving.seq[31:5]);
    shape_arriving.same_cell = (job_arriving.store_start[31:5] == arriving_last_cell);
    shape_arriving.last_half = arriving_last_cell[0];
    shape_arriving.one_beat = (shape_arriving.first_beat == shape_arriving.last_beat);
    shape_arriving.masks_meet = (job_arriving.store_end[4:0] == 5'd0) || (job_arriving.store_start[4:0] < job_arriving.store_end[4:0]);
    shape_arriving.compare_first_beat = 9'(job_arriving.compare_start[31:5] - job_arriving.seq[31:5]);
    shape_arriving.compare_last_beat = 9'(arriving_compare_last - job_arriving.seq[31:5]);
    shape_arriving.walk_offset = job_arriving.seq[7:5] - job_arriving.walk_base[7:5];
    shape_arriving.walk_needed = 10'(arriving_compare_last - job_arriving.walk_base[31:5]) + 10'd1;
    shape_arriving.walk_beat_base = 11'(job_arriving.seq[31:5] - job_arriving.walk_base[31:5]);
    shape_arriving.run_start = job_arriving.run_end - 32'(job_arriving.run_length);
    shape_arriving.release_beat = 10'(shape_arriving.run_start[31:5] - job_arriving.seq[31:5]);
  end

  assign head_free = (job_fill == 3'd0) || job_pop;
  assign wait_pop = head_free && (wait_fill != 2'd0);
  assign head_load = wait_pop || (head_free && job_valid);
  assign wait_push = job_valid && !(head_free && wait_fill == 2'd0);

  for (genvar i = 0; i < WAIT_DEPTH; i++) begin : g_job
    logic job_clk;

    reasm_clock_gate u_gate (.clk(clk), .enable(wait_push && wait_write == 2'(i)), .test_enable(scan_en), .gated_clk(job_clk));

    job_t   job_word;
    shape_t shape_word;

    always_ff @(posedge job_clk) begin
      job_word <= job_arriving;
      shape_word <= shape_arriving;
    end

    assign wait_job[i] = job_word;
    assign wait_shape[i] = shape_word;
  end

  reasm_clock_gate u_gate_head (.clk(clk), .enable(head_load), .test_enable(scan_en), .gated_clk(head_clk));

  job_t   job_loading;
  shape_t shape_loading;

  assign job_loading = wait_pop ? wait_job[wait_read] : job_arriving;
  assign shape_loading = wait_pop ? wait_shape[wait_read] : shape_arriving;

  always_ff @(posedge head_clk) begin
    job <= job_loading;
    shape <= shape_loading;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_write <= 2'd0;
      wait_read <= 2'd0;
      wait_fill <= 2'd0;
      job_fill <= 3'd0;
    end else begin
      if (wait_push) begin
        wait_write <= (wait_write == 2'(WAIT_DEPTH - 1)) ? 2'd0 : wait_write + 2'd1;
      end
      if (wait_pop) begin
        wait_read <= (wait_read == 2'(WAIT_DEPTH - 1)) ? 2'd0 : wait_read + 2'd1;
      end
      wait_fill <= wait_fill + 2'(wait_push) - 2'(wait_pop);
      job_fill <= job_fill + 3'(job_valid) - 3'(job_pop);
    end
  end

  assign job_space = 3'(JOB_DEPTH) - job_fill;

  // BEAT REGISTER
  logic         held_valid;
  logic         held_eop;
  logic [255:0] held_data;
  logic         held_used;
  logic         held_clk;

  assign beat_take = beat_valid && (!held_valid || held_used);

  reasm_clock_gate u_gate_held (.clk(clk), .enable(beat_take), .test_enable(scan_en), .gated_clk(held_clk));

  always_ff @(posedge held_clk) begin
    held_data <= beat_data;
    held_eop <= beat_eop;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= beat_take || (held_valid && !held_used);
    end
  end

  // SEQUENCER
  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_PREPARE,
    STEP_WAIT,
    STEP_WALK,
    STEP_BEATS,
    STEP_FINISH
  } step_t;

  step_t       step;
  logic [8:0]  beat_count;
  logic        read_first_pending;
  logic        read_last_pending;
  logic        deferred_link;
  logic [7:0]  deferred_from;
  logic [7:0]  deferred_to;
  logic        deferred_half;
  logic [7:0]  previous_index;
  logic [1:0][8:0] middle_taken;
  logic        last_written;

  // segment geometry
  logic        first_new;
  logic        last_new;
  logic [7:0]  first_index;
  logic [7:0]  last_index;
  logic        first_half;
  logic        last_half;
  logic        same_cell;
  logic [4:0]  shift;
  logic        cut_mode;
  logic        store_mode;
  logic        keep_last;
  logic        compare_mode;
  logic        last_wins;
  logic        candidate;

  assign shift = job.seq[4:0];
  assign first_new = job.first_cell[8];
  assign last_new = job.last_cell[8];
  assign first_index = job.first_cell[7:0];
  assign last_index = job.last_cell[7:0];
  assign first_half = job.store_start[5];
  assign last_half = shape.last_half;
  assign same_cell = shape.same_cell;
  assign cut_mode = (job.action == ACTION_CUT);
  assign store_mode = (job.action == ACTION_STORE);
  // A cut-through run keeps only a trailing partial cell.
  assign keep_last = store_mode || cut_mode;
  assign compare_mode = store_mode && job.compare;
  assign last_wins = policy[job.port];
  assign candidate = compare_mode && job.conflict;

  // old contents needed for boundary cells that already hold bytes
  logic need_first_old;
  logic need_last_old;
  logic [255:0] merge_data;       // first cell read at the start of the job
  logic [255:0] last_old;
  logic [255:0] first_old;
  logic [255:0] last_cell_old;

  // MERGE ENTRIES
  // Two entries per half, indexed {half, way}, keep the trailing partial cells of recent jobs, so
  // that the next segment of those flows needs no read. The trailing cell of a job that hands the
  // reader no task is kept only in its entry (dirty) and reaches the RAM when the entry is reused,
  // or before the reader or a compare of that flow can read it. That saves its second write.
  logic         entry_valid [4];
  logic         entry_dirty [4];
  logic [7:0]   entry_slot [4];
  logic [7:0]   entry_index [4];
  logic [255:0] entry_data [4];
  logic [1:0] entry_next;     // way to reuse next when both are dirty
  logic [3:0]   holds_first;        // entry holds the head job's first or last cell, valid or not
  logic [3:0]   holds_last;
  logic [1:0]   first_hit;
  logic [1:0]   last_hit;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      first_hit[w] = (entry_valid[w] && holds_first[w]) || (entry_valid[2 + w] && holds_first[2 + w]);
      last_hit[w] = (entry_valid[w] && holds_last[w]) || (entry_valid[2 + w] && holds_last[2 + w]);
    end
    first_old = merge_data;
    if (first_hit[0]) begin
      first_old = entry_data[2 * first_half];
    end else if (first_hit[1]) begin
      first_old = entry_data[2 * first_half + 1];
    end
    last_cell_old = last_old;
    if (last_hit[0]) begin
      last_cell_old = entry_data[2 * last_half];
    end else if (last_hit[1]) begin
      last_cell_old = entry_data[2 * last_half + 1];
    end
  end

  assign need_first_old = !first_new && (store_mode || (same_cell && keep_last)) && (first_hit == 2'b00) && !compare_mode;
  assign need_last_old = !last_new && !same_cell && keep_last && (last_hit == 2'b00) && !compare_mode;

  // ALIGNER
  logic [255:0] rotated;
  logic [255:0] carry;
  logic         beat_last;
  logic         cell_a_write;
  logic         cell_b_write;
  logic [31:0]  cell_a_mask;
  logic [31:0]  cell_b_mask;
  logic [255:0] cell_a_new;
  logic [255:0] cell_a_data;
  logic [255:0] cell_b_data;
  logic [7:0]   cell_a_index;
  logic [7:0]   cell_b_index;
  logic         cell_a_middle;

  // BEAT FLAGS
  // The beat number's compares against the head job's bounds are kept in registers, formed for
  // the next beat and for beat 0 of a new head job, so that the beat decisions start from flops.
  // So are the half of the beat's cell, its walk ring entries and its region cell. A head job is
  // replaced only at beat 0, as a job with beats leaves when it finishes.
  typedef struct packed {
    logic at_zero;
    logic from_first;               // beat at or past first_beat
    logic to_last;                  // beat at or before last_beat
    logic at_first;
    logic at_last;
    logic before_last;              // next beat is last_beat
    logic from_compare;
    logic to_compare;
    logic next_to_compare;
    logic at_compare_first;
    logic at_compare_last;
    logic next_at_compare_first;
    logic next_at_compare_last;
  } beat_flags_t;

  function automatic beat_flags_t beat_compare(input logic [8:0] count, input shape_t bounds);
    logic [8:0] next;
    next = count + 9'd1;
    beat_compare.at_zero = (count == 9'd0);
    beat_compare.from_first = (count >= bounds.first_beat);
    beat_compare.to_last = (count <= bounds.last_beat);
    beat_compare.at_first = (count == bounds.first_beat);
    beat_compare.at_last = (count == bounds.last_beat);
    beat_compare.before_last = (next == bounds.last_beat);
    beat_compare.from_compare = (count >= bounds.compare_first_beat);
    beat_compare.to_compare = (count <= bounds.compare_last_beat);
    beat_compare.next_to_compare = (next <= bounds.compare_last_beat);
    beat_compare.at_compare_first = (count == bounds.compare_first_beat);
    beat_compare.at_compare_last = (count == bounds.compare_last_beat);
    beat_compare.next_at_compare_first = (next == bounds.compare_first_beat);
    beat_compare.next_at_compare_last = (next == bounds.compare_last_beat);
  endfunction

  beat_flags_t beat_flags;
  logic        cell_a_half;
  logic [2:0]  table_a;             // walk ring entries of cells a and b
  logic [2:0]  table_b;
  logic [10:0] beat_position;       // region cell of cell a, negative before the region

  assign rotated = (held_data << (8 * shift)) | (held_data >> (256 - 8 * 32'(shift)));
  assign beat_last = held_eop;

  // first and last stored cells
  logic         cell_a_first;
  logic         cell_a_last;
  logic [31:0] low_mask;
  logic [31:0] high_mask;
  logic [31:0] end_mask;

  assign low_mask = ~((32'd1 << job.store_start[4:0]) - 32'd1);
  assign end_mask = (job.store_end[4:0] == 5'd0) ? '1 : ((32'd1 << job.store_end[4:0]) - 32'd1);

  always_comb begin
    high_mask = '1;
    if (cell_a_last) begin
      high_mask = end_mask;
    end
    cell_a_mask = '0;
    if (beat_flags.from_first && beat_flags.to_last && !(compare_mode && job.store_none)) begin
      cell_a_mask = (cell_a_first ? low_mask : '1) & high_mask;
    end
    cell_b_mask = '0;
    if (beat_last && beat_flags.before_last && !(compare_mode && job.store_none)) begin
      cell_b_mask = (shape.one_beat ? low_mask : '1) & end_mask;
    end
  end

  for (genvar j = 0; j < 32; j++) begin : g_byte
    assign cell_a_new[8*j +: 8] = (6'(j) >= {1'b0, shift}) ? rotated[8*j +: 8] : carry[8*j +: 8];
  end

  // OVERLAP COMPARE
  // Cells that overlap the stored bytes are read one beat at a time, compared, and rewritten where
  // the policy takes the new bytes. Their indices come from the walk along the region's chain.
  logic [7:0][7:0] walk_table;
  logic        cell_a_compare;
  logic        cell_b_compare;
  logic [31:0] compare_a_mask;
  logic [31:0] compare_b_mask;
  logic [31:0] differ_a;
  logic [31:0] differ_b;
  logic [2:0]  compare_phase;
  logic        read_first_half;     // halves of the cells landing
  logic        read_last_half;
  logic [31:0] compare_low;
  logic [31:0] compare_high;

  assign cell_a_compare = compare_mode && beat_flags.from_compare && beat_flags.to_compare;
  assign cell_b_compare = compare_mode && beat_last && beat_flags.next_to_compare;
  assign compare_low = ~((32'd1 << job.compare_start[4:0]) - 32'd1);
  assign compare_high = (job.compare_end[4:0] == 5'd0) ? '1 : ((32'd1 << job.compare_end[4:0]) - 32'd1);

  always_comb begin
    compare_a_mask = '0;
    compare_b_mask = '0;
    if (cell_a_compare) begin
      compare_a_mask = (beat_flags.at_compare_first ? compare_low : '1)
                       & (beat_flags.at_compare_last ? compare_high : '1);
    end
    if (cell_b_compare) begin
      compare_b_mask = (beat_flags.next_at_compare_first ? compare_low : '1)
                       & (beat_flags.next_at_compare_last ? compare_high : '1);
    end
  end

  // boundary cells merge with their old bytes
  logic [255:0] cell_a_old;
  logic [255:0] cell_b_old;

  assign cell_a_first = beat_flags.at_first;
  assign cell_a_last = beat_flags.at_last;
  assign cell_a_old = compare_mode ? merge_data : (cell_a_first ? first_old : last_cell_old);
  assign cell_b_old = compare_mode ? last_old : (same_cell ? first_old : last_cell_old);

  // The differing bytes are found while the old cells land, from the RAM outputs, and held until
  // the beat is written. The beat and both old cells stay put from the landing to the write, so
  // the alerts and the write decision start from flops.
  logic [31:0] differ_a_landing;
  logic [31:0] differ_b_landing;

  // Whether a cell has any differing byte is registered beside its mask: the write decision,
  // the step control and the alert read it, and the 32-bit reduction behind the mask's flops
  // started the writer's longest path (u_writer.differ_a into the RAM controls and the
  // reader's task gates, bank-r9).
  logic differ_a_any;
  logic differ_b_any;

  always_ff @(posedge clk) begin
    if (compare_phase == 3'd0) begin
      differ_a <= '0;
      differ_b <= '0;
      differ_a_any <= 1'b0;
      differ_b_any <= 1'b0;
    end else if (compare_phase == 3'd1) begin
      differ_a <= differ_a_landing;
      differ_b <= differ_b_landing;
      differ_a_any <= (differ_a_landing != '0);
      differ_b_any <= (differ_b_landing != '0);
    end
  end

  // CONFLICT
  // A candidate's bytes before the release point were sent by the run out. One of them changed on
  // a last-wins port makes the segment a CONFLICT punt. From that beat on no stored byte is replaced,
  // so the flush that follows finds the buffered bytes as they were. The beats are gone by the time this
  // is known, so each is first copied as received into a cell of the job's promise, and the reader
  // later sends the copies as the punt record or frees them.
  logic [31:0] sent_low;
  logic [31:0] sent_a;              // bytes of cell a and cell b that the run out has sent
  logic [31:0] sent_b;
  logic [9:0]  beat_cell;
  logic        conflict_seen;

  assign sent_low = (32'd1 << shape.run_start[4:0]) - 32'd1;
  assign beat_cell = 10'(beat_count);

  always_comb begin
    sent_a = '0;
    sent_b = '0;
    if (beat_cell < shape.release_beat) begin
      sent_a = '1;
    end else if (beat_cell == shape.release_beat) begin
      sent_a = sent_low;
    end
    if (beat_cell + 10'd1 < shape.release_beat) begin
      sent_b = '1;
    end else if (beat_cell + 10'd1 == shape.release_beat) begin
      sent_b = sent_low;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || (starting && compare_mode)) begin
      conflict_seen <= 1'b0;
    end else if (candidate && last_wins && (compare_phase == 3'd2) && (((differ_a & sent_a) | (differ_b & sent_b)) != '0)) begin
      conflict_seen <= 1'b1;
    end
  end

  // A candidate's new bytes are still written after a conflict, so that its cells match the entry
  // that its flush walks.
  logic replace_old;

  assign replace_old = last_wins && !conflict_seen;

  for (genvar j = 0; j < 32; j++) begin : g_merge
    assign differ_a_landing[j] = compare_a_mask[j] && (cell_a_new[8*j +: 8] != data_read_cell[read_first_half][8*j +: 8]);
    assign differ_b_landing[j] = compare_b_mask[j] && (rotated[8*j +: 8] != data_read_cell[read_last_half][8*j +: 8]);
    assign cell_a_data[8*j +: 8] = (cell_a_mask[j] || (replace_old && compare_a_mask[j])) ? cell_a_new[8*j +: 8] : cell_a_old[8*j +: 8];
    assign cell_b_data[8*j +: 8] = (cell_b_mask[j] || (replace_old && compare_b_mask[j])) ? rotated[8*j +: 8] : cell_b_old[8*j +: 8];
  end

  assign cell_a_middle = !cell_a_first && !cell_a_last && !cell_a_compare;
  assign cell_a_index = cell_a_compare ? walk_table[table_a]
                        : (cell_a_first ? first_index : (cell_a_last ? last_index : late_index[cell_a_half]));
  assign cell_b_index = cell_b_compare ? walk_table[table_b] : last_index;

  // STEP CONTROL
  logic direct;
  logic beat_clash;
  logic beats_active;
  logic beat_ready;
  logic beat_local;
  logic beat_done;
  logic out_needed;
  logic cell_a_any;
  logic cell_b_any;
  logic link_a;
  logic [7:0] link_a_from;
  logic link_a_half;
  logic link_b;
  logic link_b_half;
  logic [7:0] link_b_from;
  logic defer_b;
  logic finishing;
  logic finish_inline;
  logic finish_done;
  logic right_link;
  logic right_clash;
  logic task_wanted;
  logic cell_a_store;

  // pending second link of a beat
  logic       pending_valid;
  logic       pending_half;
  logic [7:0] pending_from;
  logic [7:0] pending_to;
  logic       pending_new;
  logic       pending_free;
  logic       pending_write;
  logic       pending_forced;
  logic [1:0] other_link;
  logic [1:0] finish_link;          // links written in the finish step's last cycle

  // A job without boundary reads starts on its first beat in the cycle it reaches the head. A job
  // that makes records waits for the reader's flushes, which classify made before it.
  logic records_job;

  assign records_job = (job.action == ACTION_PUNT) || (job.action == ACTION_ANSWER) || compare_mode;
  assign starting = (step == STEP_IDLE) && (job_fill != 3'd0) && !(records_job && flush_busy);
  assign direct = starting && ((job.action == ACTION_PUNT) || ((store_mode || cut_mode) && !need_first_old && !need_last_old && !compare_mode));
  assign beats_active = (step == STEP_BEATS) || direct;
  // The masks are never empty on their own, so whether a cell is written follows from the beat numbers.
  // Only a compare job has beats after its last stored cell.
  assign cell_a_any = beat_flags.from_first && !(cell_a_first && cell_a_last && !shape.masks_meet)
                      && !(compare_mode && (job.store_none || !beat_flags.to_last));
  assign cell_b_any = beat_last && beat_flags.before_last && (!shape.one_beat || shape.masks_meet)
                      && !(compare_mode && job.store_none);
  assign cell_a_write = ((store_mode || cut_mode) && cell_a_any)
                        || (compare_mode && last_wins && differ_a_any && !conflict_seen);
  assign cell_b_write = (keep_last && cell_b_any && (store_mode || cut_mode))
                        || (compare_mode && last_wins && differ_b_any && !conflict_seen);
  assign cell_a_store = cell_a_write && cell_a_any;
  assign out_needed = (job.action == ACTION_PUNT) || cut_mode;
  // A beat is offered to the outbound port only when nothing else holds it, as a granted beat must go.
  assign beat_local = held_valid && !(yield && beat_clash) && (!(cell_a_write && cell_a_middle) || late_valid[cell_a_half])
                      && (!compare_mode || compare_phase == 3'd4);
  assign beat_ready = beat_local && (!out_needed || out_ready);
  assign beat_done = beats_active && beat_ready;

  // links of this beat
  always_comb begin
    link_a = 1'b0;
    link_a_from = previous_index;
    link_a_half = !cell_a_half;
    if ((store_mode || cut_mode) && cell_a_store) begin
      if (cell_a_first) begin
        link_a = first_new && job.left_cell[8];
        link_a_from = job.left_cell[7:0];
        link_a_half = job.left_half;
      end else begin
        link_a = 1'b1;
      end
    end
    link_b = 1'b0;
    link_b_half = cell_a_store ? cell_a_half : job.left_half;
    link_b_from = cell_a_store ? cell_a_index : job.left_cell[7:0];
    if ((store_mode || cut_mode) && cell_b_write && cell_b_any) begin
      link_b = cell_a_store || (first_new && job.left_cell[8]);
    end
  end

  // The second link of a beat waits a cycle when both fall in one link RAM.
  assign defer_b = link_b && link_a && (link_a_half == link_b_half);

  // trailing cell of the job into a merge entry
  logic         trailing_a;
  logic         trailing_b;
  logic         entry_load;
  logic         entry_keep;         // the trailing cell is not written to the RAM now
  logic         load_half;
  logic [7:0]   load_index;
  logic [255:0] load_data;
  logic [1:0]   load_match;
  logic [1:0]   load_way_at;
  logic         load_way;
  logic         load_evict;         // the way chosen holds another dirty cell, written back now
  logic         write_a_ram;
  logic         write_b_ram;

  assign trailing_a = cell_a_write && cell_a_last && !compare_mode;
  assign trailing_b = cell_b_write && !compare_mode;
  // The trailing cell is the job's last cell, so its half and entry hit are known from the head
  // job. Cell a is also the first cell only when the segment sits in one cell.
  assign load_half = last_half;
  assign load_index = (trailing_b || !cell_a_first) ? last_index : first_index;
  assign load_data = trailing_b ? cell_b_data : cell_a_data;

  always_comb begin
    load_match = (trailing_b || !cell_a_first) ? last_hit : first_hit;
    // the way that holds the cell, else a free or clean way, else the next way in turn
    load_way_at = 2'b00;
    if (load_match != 2'b00) begin
      load_way_at = load_match;
    end else if (!entry_valid[2 * load_half] || !entry_dirty[2 * load_half]) begin
      load_way_at = 2'b01;
    end else if (!entry_valid[2 * load_half + 1] || !entry_dirty[2 * load_half + 1]) begin
      load_way_at = 2'b10;
    end
    load_way = (load_way_at == 2'b00) ? entry_next[load_half] : load_way_at[1];
  end

  assign entry_load = (trailing_a || trailing_b) && (job.store_end[4:0] != 5'd0);
  assign load_evict = entry_load && (load_way_at == 2'b00);
  // A job that hands the reader a task writes its trailing cell through, as the reader may read it.
  assign entry_keep = entry_load && !task_wanted;
  assign write_a_ram = cell_a_write && !(entry_keep && trailing_a);
  assign write_b_ram = cell_b_write && !(entry_keep && trailing_b);

  // dirty cells of the job's flow, written back before its reader task or compare
  logic [3:0] slot_dirty_at;
  logic       slot_dirty;
  logic       flush_entries;
  logic [1:0] writeback;            // per half
  logic [1:0] writeback_way;
  logic       slot_dirty_after;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_dirty_at[i] = entry_valid[i] && entry_dirty[i] && (entry_slot[i] == job.slot);
    end
    for (int h = 0; h < 2; h++) begin
      writeback[h] = flush_entries && (slot_dirty_at[2 * h] || slot_dirty_at[2 * h + 1]);
      writeback_way[h] = !slot_dirty_at[2 * h];
    end
  end

  assign slot_dirty = (slot_dirty_at != 4'b0000);

  assign flush_entries = (step == STEP_FINISH && task_wanted) || (step == STEP_WALK);
  assign slot_dirty_after = |(slot_dirty_at & ~{writeback[1] && writeback_way[1], writeback[1] && !writeback_way[1],
                                               writeback[0] && writeback_way[0], writeback[0] && !writeback_way[0]});

  // RAMs this beat would use, tested against those the reader waits for

  always_comb begin
    logic [1:0] touch_data;
    logic [1:0] touch_link;
    touch_data = 2'b00;
    touch_link = 2'b00;
    touch_data[cell_a_half] = write_a_ram;
    touch_data[!cell_a_half] = write_b_ram;
    touch_data[load_half] = touch_data[load_half] || (entry_keep && load_evict);
    touch_link[link_a_half] = link_a;
    // a second link that goes to the pending register touches nothing now
    touch_link[link_b_half] = touch_link[link_b_half] || (link_b && (defer_b || task_wanted));
    touch_link[last_half] = touch_link[last_half] || (held_eop && last_new && job.right_cell[8]);
    beat_clash = |((touch_data & yield_data) | (touch_link & yield_link));
  end

  // The last new cell links to the first cell of the island after it.
  assign right_link = last_new && job.right_cell[8]
                      && (last_written || (beat_done && ((cell_a_write && cell_a_last) || cell_b_write)));
  assign right_clash = (link_a && link_a_half == last_half) || (link_b && !defer_b && link_b_half == last_half);

  assign task_wanted = job.flush || (job.run && (store_mode || job.action == ACTION_DONE)) || (job.free_count != 10'd0)
                       || candidate;
  assign finish_done = !task_wanted || (task_space && !slot_dirty_after
                                        && (!pending_valid || (pending_write && !finish_link[pending_half])));
  assign finish_inline = !defer_b && !(right_link && right_clash) && finish_done && !(task_wanted && slot_dirty);
  assign finishing = (beat_done && held_eop && finish_inline) || ((step == STEP_FINISH) && finish_done);

  always_ff @(posedge clk) begin
    if (head_load) begin
      beat_flags <= beat_compare(9'd0, shape_loading);
      cell_a_half <= job_loading.seq[5];
      table_a <= shape_loading.walk_offset;
      table_b <= shape_loading.walk_offset + 3'd1;
      beat_position <= shape_loading.walk_beat_base;
    end else if (!reset_n || finishing) begin
      beat_flags <= beat_compare(9'd0, shape);
      cell_a_half <= job.seq[5];
      table_a <= shape.walk_offset;
      table_b <= shape.walk_offset + 3'd1;
      beat_position <= shape.walk_beat_base;
    end else if (beat_done) begin
      beat_flags <= beat_compare(beat_count + 9'd1, shape);
      cell_a_half <= !cell_a_half;
      table_a <= table_b;
      table_b <= table_b + 3'd1;
      beat_position <= beat_position + 11'd1;
    end
  end

  // RAM PORTS
  // Boundary reads start in the cycle the job reaches the head.
  logic       preparing;
  logic       first_pending;
  logic       last_pending;
  logic [1:0] read_issue;

  assign preparing = (step == STEP_PREPARE) || (starting && (store_mode || cut_mode) && !direct);
  assign first_pending = (step == STEP_IDLE) ? need_first_old : read_first_pending;
  assign last_pending = (step == STEP_IDLE) ? need_last_old : read_last_pending;


  // BEAT COPIES
  // A candidate's beat is copied in a phase of its own after the alerts, into a cell of the half
  // its first byte falls in, so the copies alternate halves like the cells of a run.
  logic       copy_phase;
  logic       copy_now;
  logic       copy_half;
  logic [7:0] copy_head;
  logic       copy_head_half;
  logic [7:0] copy_previous;
  logic [9:0] copy_count;

  assign copy_half = cell_a_half;
  assign copy_phase = (step == STEP_BEATS) && candidate && (compare_phase == 3'd5);
  assign copy_now = copy_phase && late_valid[copy_half]
                    && !(yield && (yield_data[copy_half] || yield_link[!copy_half]));

  // WALK
  // The walk follows the overlapped region one link a cycle into a ring of eight cells. It runs
  // on during the compare beats, at most seven cells ahead of the cell the current beat needs.
  logic [9:0]  walk_known;          // region cells whose index is in the ring
  logic [9:0]  walk_needed;
  logic        walk_reading;
  logic        walk_fresh_half;
  logic [9:0]  walk_position;       // cell whose link is read next
  logic        walk_read_half;
  logic        walk_issue;
  logic [7:0]  walk_address;
  logic [9:0]  ring_low;
  logic        compare_known;

  assign walk_needed = shape.walk_needed;
  assign ring_low = beat_position[10] ? 10'd0 : beat_position[9:0];
  assign walk_position = walk_reading ? walk_known : walk_known - 10'd1;
  assign walk_read_half = job.walk_base[5] ^ walk_position[0];
  // The link read data drives the next address directly, as in the reader.
  assign walk_address = walk_reading ? link_read_next[walk_fresh_half] : walk_table[3'(walk_known - 10'd1)];
  assign walk_issue = ((step == STEP_WALK) || (step == STEP_BEATS && compare_mode)) && !beat_done && !copy_now && !pending_valid
                      && (walk_position + 10'd1 < walk_needed) && (walk_position + 10'd1 <= ring_low + 10'd7);
  assign compare_known = (!cell_a_compare || walk_known > beat_position[9:0])
                         && (!cell_b_compare || walk_known > beat_position[9:0] + 10'd1);

  // PENDING LINK
  // The last beat of a segment would write both link RAMs, which leaves the reader no cycle. Its
  // second link waits in a register for a cycle in which its link RAM is free, and is written
  // before the flow's next reader task or compare walk, the only reads that can reach it.

  // A finish that hands over a task waits for the pending link, so its own links must not hold
  // the pending link off. They are written a cycle later when both fall in one link RAM.
  always_comb begin
    finish_link = 2'b00;
    if (step == STEP_FINISH && deferred_link) begin
      finish_link[deferred_half] = 1'b1;
    end
    if (step == STEP_FINISH && last_new && job.right_cell[8] && last_written) begin
      finish_link[last_half] = 1'b1;
    end
  end

  always_comb begin
    other_link = 2'b00;
    if (beat_done && link_a) begin
      other_link[link_a_half] = 1'b1;
    end
    if (!task_wanted) begin
      other_link = other_link | finish_link;
    end
    if (right_link && step != STEP_FINISH) begin
      other_link[last_half] = 1'b1;
    end
    if (walk_issue) begin
      other_link[walk_read_half] = 1'b1;
    end
    if (copy_now && copy_count != 10'd0) begin
      other_link[!copy_half] = 1'b1;
    end
  end

  assign pending_forced = (step == STEP_FINISH && task_wanted) || (step == STEP_WALK);
  assign pending_free = pending_valid && !other_link[pending_half] && !(yield && yield_link[pending_half] && !pending_forced);
  assign pending_new = link_b && !defer_b && !task_wanted && (!pending_valid || pending_free);
  assign pending_write = pending_free && !(beat_done && link_b && !defer_b && !pending_new && link_b_half == pending_half);

  // a compare beat first reads the old cells it touches
  logic compare_read_a;
  logic compare_read_b;
  logic compare_reading;

  assign compare_read_a = cell_a_compare || (cell_a_any && ((cell_a_first && !first_new) || (cell_a_last && !last_new)));
  assign compare_read_b = cell_b_compare || (cell_b_any && !last_new);
  assign compare_reading = (step == STEP_BEATS) && compare_mode && (compare_phase == 3'd0) && held_valid && compare_known
                           && (compare_read_a || compare_read_b);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      data_write[h] = 1'b0;
      data_read[h] = 1'b0;
      link_write[h] = 1'b0;
      link_read[h] = 1'b0;
      link_index[h] = 8'd0;
      link_next[h] = 8'd0;
      late_take[h] = 1'b0;
    end
    read_issue = 2'b00;

    if (preparing) begin
      if (first_pending) begin
        data_read[first_half] = 1'b1;
        read_issue[0] = 1'b1;
      end
      if (last_pending && !(first_pending && first_half == last_half)) begin
        data_read[last_half] = 1'b1;
        read_issue[1] = 1'b1;
      end
    end

    if (compare_reading) begin
      if (compare_read_a) begin
        data_read[cell_a_half] = 1'b1;
        read_issue[0] = 1'b1;
      end
      if (compare_read_b) begin
        data_read[!cell_a_half] = 1'b1;
        read_issue[1] = 1'b1;
      end
    end

    if (walk_issue) begin
      link_read[walk_read_half] = 1'b1;
      link_index[walk_read_half] = walk_address;
    end

    if (copy_now) begin
      data_write[copy_half] = 1'b1;
      late_take[copy_half] = 1'b1;
      if (copy_count != 10'd0) begin
        link_write[!copy_half] = 1'b1;
        link_index[!copy_half] = copy_previous;
        link_next[!copy_half] = late_index[copy_half];
      end
    end

    if (beat_done) begin
      if (cell_a_write) begin
        late_take[cell_a_half] = cell_a_middle;
      end
      if (write_a_ram) begin
        data_write[cell_a_half] = 1'b1;
      end
      if (write_b_ram) begin
        data_write[!cell_a_half] = 1'b1;
      end
      // the trailing cell's RAM slot is free, so an evicted dirty cell goes there
      if (entry_keep && load_evict) begin
        data_write[load_half] = 1'b1;
      end
      if (link_a) begin
        link_write[link_a_half] = 1'b1;
        link_index[link_a_half] = link_a_from;
        link_next[link_a_half] = cell_a_index;
      end
      if (link_b && !defer_b && !pending_new) begin
        link_write[link_b_half] = 1'b1;
        link_index[link_b_half] = link_b_from;
        link_next[link_b_half] = cell_b_index;
      end
    end

    for (int h = 0; h < 2; h++) begin
      if (writeback[h]) begin
        data_write[h] = 1'b1;
      end
    end

    if (pending_write) begin
      link_write[pending_half] = 1'b1;
      link_index[pending_half] = pending_from;
      link_next[pending_half] = pending_to;
    end

    if (step == STEP_FINISH && finish_done && deferred_link) begin
      link_write[deferred_half] = 1'b1;
      link_index[deferred_half] = deferred_from;
      link_next[deferred_half] = deferred_to;
    end

    if (finishing) begin
      if (right_link) begin
        link_write[last_half] = 1'b1;
        link_index[last_half] = last_index;
        link_next[last_half] = job.right_cell[7:0];
      end
    end
  end

  // The data RAMs' address and write data are chosen by step and phase alone, as only one access
  // can use a half in a cycle. The late beat decision then only gates the enables.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      data_index[h] = (1'(h) == cell_a_half) ? cell_a_index : cell_b_index;
      data_write_cell[h] = (1'(h) == cell_a_half) ? cell_a_data : cell_b_data;
      if (writeback[h]) begin
        data_index[h] = entry_index[2 * h + 32'(writeback_way[h])];
        data_write_cell[h] = entry_data[2 * h + 32'(writeback_way[h])];
      end else if (preparing) begin
        data_index[h] = (first_pending && first_half == 1'(h)) ? first_index : last_index;
      end else if (copy_phase && copy_half == 1'(h)) begin
        data_index[h] = late_index[h];
        data_write_cell[h] = held_data;
      end else if (entry_keep && load_evict && load_half == 1'(h)) begin
        data_index[h] = entry_index[2 * h + 32'(load_way)];
        data_write_cell[h] = entry_data[2 * h + 32'(load_way)];
      end
    end
  end

  // Unused promises go back when the job ends. The count is formed from registers first, so only
  // this cycle's middle cell and the finish decision arrive late.
  logic [8:0] boundary_taken [2];
  logic [8:0] unused_before [2];     // before this cycle's middle cell

  always_comb begin
    boundary_taken[0] = 9'(first_new && !first_half) + 9'(last_new && !same_cell && !last_half);
    boundary_taken[1] = 9'(first_new && first_half) + 9'(last_new && !same_cell && last_half);
    unused_before[0] = job.promise_even - (boundary_taken[0] + middle_taken[0]);
    unused_before[1] = job.promise_odd - (boundary_taken[1] + middle_taken[1]);
    for (int h = 0; h < 2; h++) begin
      cells_returned[h] = 9'd0;
      if (finishing && (store_mode || cut_mode)) begin
        cells_returned[h] = unused_before[h] - 9'(late_take[h]);
      end
    end
  end

  // TASKS FOR THE READER
  task_t task_next;

  always_comb begin
    task_next.flush = job.flush && ((job.action == ACTION_PUNT) || (job.action == ACTION_CONTROL)
                                    || (job.action == ACTION_RESOLVE));
    task_next.first = job.run_first;
    task_next.slot = job.slot;
    task_next.head = job.run_head;
    task_next.start = shape.run_start;
    task_next.length = job.run ? job.run_length : '0;
    task_next.closed = (job.action == ACTION_CONTROL);
    task_next.free_count = job.free_count;
    task_next.free_head = job.free_head;
    task_next.free_half = job.free_half;
    task_next.replay = candidate && conflict_seen;
    task_next.port = job.port;
    task_next.seq_low = job.seq[4:0];
    task_next.last_low = job.length[4:0];
    // A candidate's copies are sent as its punt record, or freed like the kept cells of a run.
    if (candidate) begin
      if (conflict_seen) begin
        task_next.first = 1'b0;
        task_next.head = copy_head;
        task_next.start = {job.seq[31:5], 5'd0};
        task_next.length = (OB+1)'({copy_count, 5'd0});
      end else begin
        task_next.free_count = copy_count;
        task_next.free_head = copy_head;
        task_next.free_half = copy_head_half;
      end
    end
  end

  assign verdict_valid = finishing && candidate;
  assign verdict_conflict = conflict_seen;

  assign task_out = TASK_BITS'(task_next);
  assign task_push = finishing && task_wanted;

  // ALERTS
  // An alert leaves straight from the compare, one beat for each cell with a differing byte.
  logic        alert_valid;
  logic        alert_sent;
  logic [31:0] alert_count;
  logic        alert_clk;

  assign alert_valid = (step == STEP_BEATS) && compare_mode
                       && (((compare_phase == 3'd2) && differ_a_any) || ((compare_phase == 3'd3) && differ_b_any));
  assign alert_sent = alert_valid && out_ready;

  reasm_clock_gate u_gate_alert (.clk(clk), .enable(alert_sent || !reset_n), .test_enable(scan_en), .gated_clk(alert_clk));

  always_ff @(posedge alert_clk) begin
    if (!reset_n) begin
      alert_count <= 32'd0;
    end else begin
      alert_count <= alert_count + 32'd1;
    end
  end

  // OUTBOUND
  logic [31:0] answer_value;
  logic [31:0] last_keep;

  always_comb begin
    last_keep = '1;
    if (job.length[4:0] != 5'd0) begin
      last_keep = (32'd1 << job.length[4:0]) - 32'd1;
    end
  end

  always_comb begin
    // The class follows from the job alone, so that the arbiter's credit check does not wait for the sequencer.
    out_valid = 1'b0;
    out_class = cut_mode ? OB_CLASS_RUN : OB_CLASS_PUNT;
    out_sop = beat_flags.at_zero;
    out_eop = held_eop;
    out_data = held_data;
    out_keep = held_eop ? last_keep : '1;
    out_seq = job.seq + {18'd0, beat_count, 5'd0};
    out_slot = job.slot;
    out_info = cut_mode ? {7'd0, job.run_first} : {2'b00, job.port, job.reason};
    if (beats_active && out_needed && beat_local) begin
      out_valid = 1'b1;
    end
    if (starting && job.action == ACTION_ANSWER && held_valid) begin
      out_valid = 1'b1;
      out_sop = 1'b1;
      out_eop = 1'b1;
      out_seq = 32'd0;
      out_keep = '1;
      out_slot = 8'd0;
      out_info = {4'd0, REASON_CONFIG};
      out_data = '0;
      out_data[31:0] = answer_value;
      out_data[33:32] = job.status;
      out_data[41:34] = job.address;
      out_data[53:42] = job.tag;
      // A release config request keeps the answer layout, with the write flag and target above it.
      if (job.forward) begin
        out_info[OB_INFO_REQUEST] = 1'b1;
        out_keep = '0;
        out_data[33:32] = 2'b00;
        out_data[54] = job.run;
        out_data[57:55] = job.read_data[2:0];
      end
    end
    if (alert_valid) begin
      out_valid = 1'b1;
      out_class = OB_CLASS_PUNT;
      out_sop = 1'b1;
      out_eop = 1'b1;
      out_data = (compare_phase == 3'd2) ? cell_a_new : rotated;
      out_keep = (compare_phase == 3'd2) ? differ_a : differ_b;
      out_seq = {job.seq[31:5] + 27'(beat_count) + 27'(compare_phase == 3'd3), 5'd0};
      out_info = {2'b00, job.port, REASON_ALERT};
    end
  end

  // REGISTER ANSWERS
  logic policy_write;

  // A config job carries the write flag in its run bit.
  assign policy_write = job.run && !job.forward && (job.address == BANK_POLICY);
  assign policy_applied = starting && (job.action == ACTION_ANSWER) && idle_beat && policy_write;

  always_comb begin
    answer_value = job.read_data;
    if (job.address == BANK_POLICY) begin
      answer_value = policy_write ? {28'd0, held_data[3:0]} : {28'd0, policy};
    end
    if (job.address == BANK_ALERTS) begin
      answer_value = alert_count;
    end
    if (job.forward) begin
      answer_value = held_data[31:0];
    end
  end

  // SEQUENCE
  logic [1:0] read_landing;
  logic [7:0] read_first_index;
  logic       idle_pop;

  always_comb begin
    idle_pop = 1'b0;
    idle_beat = 1'b0;
    held_used = beat_done;
    if (starting) begin
      case (job.action)
        ACTION_DISCARD, ACTION_CONTROL: begin
          idle_beat = held_valid;
          held_used = held_valid;
          idle_pop = held_valid && held_eop && !job.flush;
        end
        ACTION_ANSWER: begin
          idle_beat = held_valid && out_ready;
          held_used = idle_beat;
          idle_pop = idle_beat;
        end
        default: ;
      endcase
    end
  end

  assign job_pop = idle_pop || finishing;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step <= STEP_IDLE;
      policy <= 4'd0;
      beat_count <= 9'd0;
      middle_taken[0] <= 9'd0;
      middle_taken[1] <= 9'd0;
      last_written <= 1'b0;
      deferred_link <= 1'b0;
      compare_phase <= 3'd0;
      walk_reading <= 1'b0;
      walk_known <= 10'd0;
      copy_count <= 10'd0;
    end else begin
      walk_reading <= walk_issue;
      if (walk_reading) begin
        walk_known <= walk_known + 10'd1;
      end
      if (starting && compare_mode) begin
        walk_known <= 10'd1;
        walk_reading <= 1'b0;
        compare_phase <= 3'd0;
        copy_count <= 10'd0;
      end
      if (copy_now) begin
        copy_count <= copy_count + 10'd1;
      end

      // compare beats: read, land, alert for cell a, alert for cell b, copy, write
      if (step == STEP_BEATS && compare_mode) begin
        case (compare_phase)
          3'd0: begin
            if (compare_reading) begin
              compare_phase <= 3'd1;
            end else if (held_valid && compare_known) begin
              compare_phase <= candidate ? 3'd5 : 3'd4;
            end
          end
          3'd1: compare_phase <= 3'd2;
          3'd2: begin
            if (!differ_a_any || out_ready) begin
              compare_phase <= 3'd3;
            end
          end
          3'd3: begin
            if (!differ_b_any || out_ready) begin
              compare_phase <= candidate ? 3'd5 : 3'd4;
            end
          end
          3'd5: begin
            if (copy_now) begin
              compare_phase <= 3'd4;
            end
          end
          default: begin
            if (beat_done) begin
              compare_phase <= 3'd0;
            end
          end
        endcase
      end

      // copies take their cells from the promise like middle cells
      for (int h = 0; h < 2; h++) begin
        middle_taken[h] <= middle_taken[h] + 9'(late_take[h]);
      end

      if (beat_done) begin
        beat_count <= beat_count + 9'd1;
        if (cell_a_store) begin
          previous_index <= cell_a_index;
        end
        if (defer_b) begin
          deferred_link <= 1'b1;
          deferred_from <= link_b_from;
          deferred_to <= cell_b_index;
          deferred_half <= link_b_half;
        end
        if ((cell_a_write && cell_a_last) || cell_b_write) begin
          last_written <= 1'b1;
        end
      end

      if (finishing) begin
        beat_count <= 9'd0;
        middle_taken[0] <= 9'd0;
        middle_taken[1] <= 9'd0;
        last_written <= 1'b0;
        deferred_link <= 1'b0;
      end

      case (step)
        STEP_IDLE: begin
          if (starting) begin
            case (job.action)
              ACTION_PUNT, ACTION_STORE, ACTION_CUT: begin
                if (compare_mode) begin
                  step <= STEP_WALK;
                end else if (!direct) begin
                  if (last_pending && !read_issue[1]) begin
                    step <= STEP_PREPARE;
                  end else begin
                    step <= STEP_WAIT;
                  end
                  read_first_pending <= 1'b0;
                  read_last_pending <= last_pending && !read_issue[1];
                end else if (beat_done && !(held_eop && finish_inline)) begin
                  if (held_eop) begin
                    step <= STEP_FINISH;
                  end else begin
                    step <= STEP_BEATS;
                  end
                end else if (!beat_done) begin
                  step <= STEP_BEATS;
                end
              end
              ACTION_DONE, ACTION_RESOLVE: step <= STEP_FINISH;
              ACTION_DISCARD, ACTION_CONTROL: begin
                if (held_valid && held_eop && job.flush) begin
                  step <= STEP_FINISH;
                end
              end
              ACTION_ANSWER: begin
                if (idle_beat && policy_write) begin
                  policy <= held_data[3:0];
                end
              end
              default: ;
            endcase
          end
        end

        STEP_PREPARE: begin
          read_first_pending <= read_first_pending && !read_issue[0];
          read_last_pending <= read_last_pending && !read_issue[1];
          if ((read_first_pending && !read_issue[0]) || (read_last_pending && !read_issue[1])) begin
            step <= STEP_PREPARE;
          end else if (read_issue != 2'b00) begin
            step <= STEP_WAIT;
          end else begin
            step <= STEP_BEATS;
          end
        end

        STEP_WAIT: begin
          step <= STEP_BEATS;
        end

        STEP_WALK: begin
          if (!slot_dirty_after && !pending_valid) begin
            step <= STEP_BEATS;
          end
        end

        STEP_BEATS: begin
          if (beat_done && held_eop) begin
            if (finish_inline) begin
              step <= STEP_IDLE;
            end else begin
              step <= STEP_FINISH;
            end
          end
        end

        STEP_FINISH: begin
          if (finish_done) begin
            step <= STEP_IDLE;
          end
        end

        default: step <= STEP_IDLE;
      endcase
    end
  end

  // DATA REGISTERS
  logic merge_clk;
  logic merge_load;
  logic last_clk;
  logic carry_clk;

  always_ff @(posedge clk) begin
    read_landing <= (preparing || compare_reading) ? read_issue : 2'b00;
    read_first_half <= compare_mode ? cell_a_half : first_half;
    read_last_half <= compare_mode ? !cell_a_half : last_half;
    read_first_index <= compare_mode ? cell_a_index : first_index;
  end

  always_ff @(posedge clk) begin
    if (starting && compare_mode) begin
      walk_table[0] <= job.walk_cell;
    end
    if (walk_reading) begin
      walk_table[3'(walk_known)] <= link_read_next[walk_fresh_half];
    end
    walk_fresh_half <= walk_read_half;
  end

  assign merge_load = read_landing[0];

  reasm_clock_gate u_gate_merge (.clk(clk), .enable(merge_load), .test_enable(scan_en), .gated_clk(merge_clk));
  reasm_clock_gate u_gate_last (.clk(clk), .enable(read_landing[1]), .test_enable(scan_en), .gated_clk(last_clk));
  reasm_clock_gate u_gate_carry (.clk(clk), .enable(beat_done), .test_enable(scan_en), .gated_clk(carry_clk));

  // Read data is taken the cycle after the access, as the RAM requires.
  always_ff @(posedge merge_clk) begin
    merge_data <= data_read_cell[read_first_half];
  end

  // MERGE ENTRY UPDATES
  logic entry_take;

  assign entry_take = beat_done && entry_load && !(load_evict && !entry_keep);

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic entry_clk;
    logic entry_loads;

    assign entry_loads = entry_take && (load_half == 1'(i / 2)) && (load_way == 1'(i % 2));

    reasm_clock_gate u_gate (.clk(clk), .enable(entry_loads), .test_enable(scan_en), .gated_clk(entry_clk));

    logic [255:0] data_word;
    logic [7:0]   slot_word;
    logic [7:0]   index_word;
    logic         valid_bit;
    logic         dirty_bit;

    always_ff @(posedge entry_clk) begin
      data_word <= load_data;
      slot_word <= job.slot;
      index_word <= load_index;
    end

    // head job's boundary cells against the entry's index
    logic [7:0] index_after;

    assign index_after = entry_loads ? load_index : index_word;

    always_ff @(posedge clk) begin
      if (head_load) begin
        holds_first[i] <= (index_after == job_loading.first_cell[7:0]) && (job_loading.store_start[5] == 1'(i / 2));
        holds_last[i] <= (index_after == job_loading.last_cell[7:0]) && (shape_loading.last_half == 1'(i / 2));
      end else if (entry_loads) begin
        holds_first[i] <= (load_index == first_index) && (first_half == 1'(i / 2));
        holds_last[i] <= (load_index == last_index) && (last_half == 1'(i / 2));
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid_bit <= 1'b0;
        dirty_bit <= 1'b0;
      end else begin
        // a write to the RAM or a freed cell leaves the copy stale
        if (beat_done && write_a_ram && cell_a_half == 1'(i / 2) && cell_a_index == index_word) begin
          valid_bit <= 1'b0;
        end
        if (beat_done && write_b_ram && !cell_a_half == 1'(i / 2) && cell_b_index == index_word) begin
          valid_bit <= 1'b0;
        end
        if (tail_free && tail_free_half == 1'(i / 2) && tail_free_cell == index_word) begin
          valid_bit <= 1'b0;
        end
        if (writeback[i / 2] && writeback_way[i / 2] == 1'(i % 2)) begin
          dirty_bit <= 1'b0;
        end
        if (entry_loads) begin
          valid_bit <= 1'b1;
          dirty_bit <= entry_keep;
        end
      end
    end

    assign entry_data[i] = data_word;
    assign entry_slot[i] = slot_word;
    assign entry_index[i] = index_word;
    assign entry_valid[i] = valid_bit;
    assign entry_dirty[i] = dirty_bit;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end else if (beat_done && pending_new) begin
      pending_valid <= 1'b1;
    end else if (pending_write) begin
      pending_valid <= 1'b0;
    end
    if (beat_done && pending_new) begin
      pending_half <= link_b_half;
      pending_from <= link_b_from;
      pending_to <= cell_b_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_next[0] <= 1'b0;
      entry_next[1] <= 1'b0;
    end else if (entry_take && load_evict) begin
      entry_next[load_half] <= !load_way;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_now) begin
      if (copy_count == 10'd0) begin
        copy_head <= late_index[copy_half];
        copy_head_half <= copy_half;
      end
      copy_previous <= late_index[copy_half];
    end
  end

  always_ff @(posedge last_clk) begin
    last_old <= data_read_cell[read_last_half];
  end

  always_ff @(posedge carry_clk) begin
    carry <= rotated;
  end

endmodule
