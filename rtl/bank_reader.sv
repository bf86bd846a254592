// Cell reader: sends stored runs along the chain one cell a cycle and flushes the cells of a closed or slow flow.
module bank_reader #(
  parameter int HOLES = 4,
  localparam int OB = reasm_pkg::offset_bits(HOLES),
  localparam int CB = OB - 2,
  localparam int FLUSH_BITS = 36 + (HOLES + 1) * (2 * CB + 11),
  localparam int TASK_BITS = 2 + 8 + 8 + 32 + (OB + 1) + 1 + 10 + 8 + 1 + 13
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         task_push,
  input  logic [TASK_BITS-1:0] task_in,
  output logic         task_space,

  input  logic [FLUSH_BITS-1:0] flush_snapshot,
  input  logic [3*CB+11:0] flush_exclude,    // new bytes of a conflict candidate, left out of its flush
  output logic         flush_finish,
  output logic         flush_busy,       // a flush is queued, under way, or has beats to send

  input  logic         data_free [2],
  input  logic         link_free [2],
  output logic         data_read [2],
  output logic [7:0]   data_index [2],
  input  logic [255:0] data_read_cell [2],
  output logic         link_read [2],
  output logic [7:0]   link_index [2],
  input  logic [7:0]   link_read_next [2],

  output logic         waiting,          // held off the RAMs by the writer this cycle
  output logic [1:0]   wanted_data,      // RAMs it waits for, per half
  output logic [1:0]   wanted_link,
  output logic         free [2],
  output logic [7:0]   free_index [2],
  output logic         free_counted [2],   // flushed cells, free at once; a run's cells count at its return

  output logic         out_valid,
  output logic         out_class,
  output logic         out_sop,
  output logic         out_eop,
  output logic [255:0] out_data,
  output logic [31:0]  out_keep,
  output logic [31:0]  out_seq,
  output logic [7:0]   out_slot,
  output logic [7:0]   out_info,
  input  logic         out_ready
);

  import reasm_pkg::*;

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
    logic          replay;          // a CONFLICT punt record kept in cells
    logic [1:0]    port;
    logic [4:0]    seq_low;
    logic [4:0]    last_low;
  } task_t;

  // TASK QUEUE
  // The current task sits in its own register, so that the walk starts from flops, and three
  // more tasks wait behind it. Only a task with a run or a flush enters. Its kept cells go to
  // the free queue, as do those of a task that has nothing else.
  localparam int TASK_DEPTH = 4;
  localparam int WAIT_DEPTH = TASK_DEPTH - 1;
  localparam int FREE_DEPTH = 4;

  typedef struct packed {
    logic [26:0]   first_after;     // cell number after the run's first cell
    logic [31:0]   last_after;      // position after the run's last cell
    logic [4:0]    end_low;         // low bits of the first byte after the run
  } reach_t;

  task_t      task_arriving;
  reach_t     reach_arriving;
  logic [31:0] arriving_end;
  task_t      wait_task [WAIT_DEPTH];
  reach_t     wait_reach [WAIT_DEPTH];
  reach_t     reach;
  logic [1:0] wait_write;
  logic [1:0] wait_read;
  logic [1:0] wait_fill;
  logic       current_valid;
  logic       task_pop;
  logic       current_free;
  logic       current_load;
  logic       wait_push;
  logic       wait_pop;
  task_t      current;

  // The run's bounds are worked out on the way in, so that the walk compares its position only.
  // The writer's task is registered on its way in. Its push came out of about 30 levels of the
  // writer's step control, too late for the clock-gate enables of the task queue (bank-r9 and
  // bank-r10: -194 and -168 ps at u_reader.g_task[*].u_gate). The queue's space counts the task
  // in this register too, so the writer sees the same space as before, and the flushes in hand
  // count it as it is pushed.
  logic                 task_taken;
  logic [TASK_BITS-1:0] task_held;
  logic [2:0]           task_claim;
  logic [2:0]           free_claim;
  task_t                task_pushed;
  logic                 arriving_send;
  logic                 arriving_free;
  logic                 free_pop;

  assign task_pushed = task_t'(task_in);

  always_ff @(posedge clk) begin
    task_held <= task_in;
    if (!reset_n) begin
      task_taken <= 1'b0;
    end else begin
      task_taken <= task_push;
    end
  end

  assign task_arriving = task_t'(task_held);
  assign arriving_send = task_arriving.flush || (task_arriving.length != '0);
  assign arriving_free = (task_arriving.free_count != 10'd0);
  assign arriving_end = task_arriving.start + 32'(task_arriving.length);
  assign reach_arriving.first_after = task_arriving.start[31:5] + 27'd1;
  assign reach_arriving.last_after = {arriving_end[31:5] - 27'(arriving_end[4:0] == 5'd0), 5'd0} + 32'd32;
  assign reach_arriving.end_low = arriving_end[4:0];
  // The current register loads in the cycle after its task pops, not in the same one: the pop
  // comes out of the walk, the RAM grants and the writer's yield, and steered the task queue's
  // clock-gate enables through about 30 levels (bank-r11: -191.5 ps after the tree).
  assign current_free = !current_valid;
  assign wait_pop = current_free && (wait_fill != 2'd0);
  assign current_load = wait_pop || (current_free && task_taken && arriving_send);
  assign wait_push = task_taken && arriving_send && !(current_free && wait_fill == 2'd0);

  for (genvar i = 0; i < WAIT_DEPTH; i++) begin : g_task
    logic   task_clk;
    task_t  task_word;
    reach_t reach_word;

    reasm_clock_gate u_gate (.clk(clk), .enable(wait_push && wait_write == 2'(i)), .test_enable(scan_en), .gated_clk(task_clk));

    always_ff @(posedge task_clk) begin
      task_word <= task_arriving;
      reach_word <= reach_arriving;
    end

    assign wait_task[i] = task_word;
    assign wait_reach[i] = reach_word;
  end

  logic current_clk;

  reasm_clock_gate u_gate_current (.clk(clk), .enable(current_load), .test_enable(scan_en), .gated_clk(current_clk));

  always_ff @(posedge current_clk) begin
    current <= wait_pop ? wait_task[wait_read] : task_arriving;
    reach <= wait_pop ? wait_reach[wait_read] : reach_arriving;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_write <= 2'd0;
      wait_read <= 2'd0;
      wait_fill <= 2'd0;
      current_valid <= 1'b0;
      task_claim <= 3'd0;
      free_claim <= 3'd0;
    end else begin
      if (wait_push) begin
        wait_write <= (wait_write == 2'(WAIT_DEPTH - 1)) ? 2'd0 : wait_write + 2'd1;
      end
      if (wait_pop) begin
        wait_read <= (wait_read == 2'(WAIT_DEPTH - 1)) ? 2'd0 : wait_read + 2'd1;
      end
      wait_fill <= wait_fill + 2'(wait_push) - 2'(wait_pop);
      if (current_load) begin
        current_valid <= 1'b1;
      end else if (task_pop) begin
        current_valid <= 1'b0;
      end
      // Both claims count a task as it is pushed and drop it a cycle later where it has no part.
      task_claim <= task_claim + 3'(task_push) - 3'(task_pop) - 3'(task_taken && !arriving_send);
      free_claim <= free_claim + 3'(task_push) - 3'(free_pop) - 3'(task_taken && !arriving_free);
    end
  end

  assign task_space = (task_claim != 3'(TASK_DEPTH)) && (free_claim != 3'(FREE_DEPTH));

  // FREE QUEUE
  // Kept cells to free, as first cell, its half and count. The walk frees them when no run or
  // flush is in hand, one after the other without a cycle between them.
  typedef struct packed {
    logic [7:0] head;
    logic       half;
    logic [9:0] count;
  } free_t;

  free_t [FREE_DEPTH-1:0] free_queue;
  logic [1:0] free_write;
  logic [1:0] free_read;
  logic [2:0] free_fill;
  free_t      free_first;
  free_t      free_second;

  always_ff @(posedge clk) begin
    if (task_taken && arriving_free) begin
      free_queue[free_write] <= {task_arriving.free_head, task_arriving.free_half, task_arriving.free_count};
    end
    if (!reset_n) begin
      free_write <= 2'd0;
      free_read <= 2'd0;
      free_fill <= 3'd0;
    end else begin
      free_write <= free_write + 2'(task_taken && arriving_free);
      free_read <= free_read + 2'(free_pop);
      free_fill <= free_fill + 3'(task_taken && arriving_free) - 3'(free_pop);
    end
  end

  assign free_first = free_queue[free_read];
  assign free_second = free_queue[free_read + 2'd1];

  // OUTPUT QUEUE
  typedef struct packed {
    logic          run;
    logic          sop;
    logic          eop;
    logic [31:0]   keep;
    logic [31:0]   seq;
    logic [7:0]    slot;
    logic [7:0]    info;
  } label_t;

  label_t       label_queue [2];
  logic [255:0] cell_queue [2];
  logic         queue_write;
  logic         queue_read;
  logic [1:0]   queue_fill;
  logic         queue_take;
  logic         landing;
  logic         landing_half;
  label_t       landing_label;
  logic [1:0]   room;

  assign queue_take = out_valid && out_ready;
  assign room = 2'd2 - queue_fill - 2'(landing) + 2'(queue_take);

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic queue_clk;

    reasm_clock_gate u_gate (.clk(clk), .enable(landing && queue_write == 1'(i)), .test_enable(scan_en), .gated_clk(queue_clk));

    logic [255:0] cell_word;
    label_t       label_word;

    // Read data is taken the cycle after the access, as the RAM requires.
    always_ff @(posedge queue_clk) begin
      cell_word <= data_read_cell[landing_half];
      label_word <= landing_label;
    end

    assign cell_queue[i] = cell_word;
    assign label_queue[i] = label_word;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_fill <= 2'd0;
    end else begin
      queue_write <= queue_write ^ landing;
      queue_read <= queue_read ^ queue_take;
      queue_fill <= queue_fill + 2'(landing) - 2'(queue_take);
    end
  end

  label_t label_head;

  assign label_head = label_queue[queue_read];
  assign out_valid = (queue_fill != 2'd0);
  assign out_class = label_head.run ? OB_CLASS_RUN : OB_CLASS_PUNT;
  assign out_sop = label_head.sop;
  assign out_eop = label_head.eop;
  assign out_data = cell_queue[queue_read];
  assign out_keep = label_head.keep;
  assign out_seq = label_head.seq;
  assign out_slot = label_head.slot;
  assign out_info = label_head.info;

  // WALK STATE
  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_RUN,
    WALK_FLUSH_DATA,
    WALK_FLUSH_LINK,
    WALK_FLUSH_NEXT,
    WALK_FREE
  } walk_t;

  walk_t       walk;
  logic [31:0] position;           // cell whose link is read next
  logic        started;            // a cell is waiting for its data read
  logic [7:0]  data_cell;
  logic        link_fresh;         // the link RAM answers this cycle
  logic        link_fresh_half;
  logic [7:0]  link_held;
  logic        emitted;
  logic [7:0]  cell_now;
  logic [9:0]  free_left;          // kept cells of the free queue's first entry still to free

  // The link read data drives the next read address directly, so runs follow one link a cycle.
  assign cell_now = link_fresh ? link_read_next[link_fresh_half] : link_held;

  // RUN GEOMETRY
  // Links run one cell ahead of data, so a run uses the link RAM of one half and the data RAM of the
  // other in each cycle, as a streaming writer does, and the two can share the RAMs in alternate phases.
  logic [4:0]  run_end_low;
  logic [31:0] data_position;
  logic        run_first_cell;
  logic        run_last_cell;
  logic [31:0] run_keep;
  logic        link_needed;
  logic        run_issue;
  logic        half;

  assign half = position[5];
  assign data_position = position - 32'd32;
  assign run_end_low = reach.end_low;
  assign run_first_cell = (position[31:5] == reach.first_after);
  assign run_last_cell = (position == reach.last_after);
  assign link_needed = !started || !run_last_cell;

  always_comb begin
    run_keep = '1;
    if (run_first_cell) begin
      run_keep = run_keep & ~((32'd1 << current.start[4:0]) - 32'd1);
    end
    if (run_last_cell && run_end_low != 5'd0) begin
      run_keep = run_keep & ((32'd1 << run_end_low) - 32'd1);
    end
  end

  assign run_issue = (walk == WALK_RUN) && (!link_needed || link_free[half])
                     && (!started || (data_free[!half] && room != 2'd0));

  // FLUSH GEOMETRY
  // The bounds come with the snapshot, as cell numbers on their low CB bits.
  typedef struct packed {
    logic          used;
    logic [CB-1:0] first_cell;
    logic [4:0]    first_low;
    logic [CB-1:0] last_cell;
    logic [4:0]    end_low;
  } region_t;

  localparam int RB = $bits(region_t);

  typedef struct packed {
    logic                    exclude;
    logic [7:0]              start_link;
    logic [26:0]             start_cell;
    logic [(HOLES+1)*RB-1:0] regions;
  } flush_t;

  flush_t        snapshot;
  logic [31:0]   flush_keep;
  logic [31:0]   next_position;
  logic          next_found;

  logic [(HOLES+1)*RB-1:0] snapshot_regions;

  assign snapshot = flush_snapshot;
  assign snapshot_regions = snapshot.regions;

  // A region's bytes in this cell, and the next cell that holds one of its bytes
  logic [CB-1:0] cell_number;
  logic [CB-1:0] after_from [HOLES + 1];
  logic [CB-1:0] ahead [HOLES + 1];         // cells to the region's first, when it lies ahead
  logic [CB-1:0] after_to [HOLES + 1];
  logic [31:0]   region_keep [HOLES + 1];
  logic          region_used [HOLES + 1];

  assign cell_number = position[CB+4:5];

  for (genvar r = 0; r <= HOLES; r++) begin : g_region
    region_t     region;
    logic [31:0] low;
    logic [31:0] high;

    assign region = snapshot_regions[r*RB +: RB];
    assign region_used[r] = region.used;
    assign after_from[r] = cell_number - region.first_cell;
    assign ahead[r] = region.first_cell - cell_number;
    assign after_to[r] = region.last_cell - cell_number;
    assign low = (after_from[r] == '0) ? ~((32'd1 << region.first_low) - 32'd1) : '1;
    assign high = (after_to[r] == '0 && region.end_low != 5'd0) ? ((32'd1 << region.end_low) - 32'd1) : '1;
    assign region_keep[r] = (region_used[r] && !after_from[r][CB-1] && !after_to[r][CB-1]) ? (low & high) : '0;
  end

  // The new bytes of a conflict candidate are walked and freed but not sent. With no island after
  // them, the packet ends on the cell of the last byte before them.
  region_t       exclude_region;
  logic          exclude_stop;
  logic [CB-1:0] exclude_stop_cell;
  logic [CB-1:0] exclude_from;
  logic [CB-1:0] exclude_to;
  logic [31:0]   exclude_low;
  logic [31:0]   exclude_high;
  logic [31:0]   exclude_keep;
  logic          flush_end;

  assign {exclude_region, exclude_stop, exclude_stop_cell} = flush_exclude;
  assign exclude_from = cell_number - exclude_region.first_cell;
  assign exclude_to = exclude_region.last_cell - cell_number;
  assign exclude_low = (exclude_from == '0) ? ~((32'd1 << exclude_region.first_low) - 32'd1) : '1;
  assign exclude_high = (exclude_to == '0 && exclude_region.end_low != 5'd0) ? ((32'd1 << exclude_region.end_low) - 32'd1) : '1;
  assign exclude_keep = (snapshot.exclude && exclude_region.used && !exclude_from[CB-1] && !exclude_to[CB-1])
                        ? (exclude_low & exclude_high) : '0;

  always_comb begin
    flush_keep = '0;
    next_found = 1'b0;
    next_position = '0;
    for (int r = HOLES; r >= 0; r--) begin
      flush_keep = flush_keep | region_keep[r];
      if (region_used[r] && !after_to[r][CB-1] && after_to[r] != '0) begin
        next_found = 1'b1;
        next_position = position + (after_from[r][CB-1] ? {(27-CB)'(0), ahead[r], 5'd0} : 32'd32);
      end
    end
    flush_keep = flush_keep & ~exclude_keep;
  end

  assign flush_end = !next_found || (snapshot.exclude && exclude_stop && (cell_number == exclude_stop_cell));

  logic flush_data_issue;
  logic flush_link_issue;

  assign flush_data_issue = (walk == WALK_FLUSH_DATA) && data_free[half] && (room != 2'd0);
  assign flush_link_issue = (walk == WALK_FLUSH_LINK) && link_free[half];

  // The cells a straight-through run sent are freed when its state returns, one link a cycle, while
  // no run or flush is in hand. Freed first, they would hold the flow's next run back a cycle per cell.
  logic free_issue;
  logic free_link;
  logic free_next;                 // the next entry follows at once

  assign free_link = (free_left != 10'd1);
  assign free_issue = (walk == WALK_FREE) && (!free_link || link_free[half]);
  assign free_pop = free_issue && !free_link;
  assign free_next = !current_valid && (wait_fill == 2'd0) && !(task_taken && arriving_send) && (free_fill >= 3'd2);

  assign waiting = (room != 2'd0) && (((walk == WALK_RUN) && !run_issue) || ((walk == WALK_FLUSH_DATA) && !flush_data_issue)
                                       || ((walk == WALK_FLUSH_LINK) && !flush_link_issue)
                                       || ((walk == WALK_FREE) && !free_issue));

  always_comb begin
    wanted_data = 2'b00;
    wanted_link = 2'b00;
    if (walk == WALK_RUN) begin
      wanted_link[half] = link_needed;
      wanted_data[!half] = started;
    end
    if (walk == WALK_FLUSH_DATA) begin
      wanted_data[half] = 1'b1;
    end
    if (walk == WALK_FLUSH_LINK || (walk == WALK_FREE && free_link)) begin
      wanted_link[half] = 1'b1;
    end
  end

  // READS AND FREES
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      data_read[h] = 1'b0;
      data_index[h] = data_cell;
      link_read[h] = 1'b0;
      link_index[h] = cell_now;
      free[h] = 1'b0;
      free_index[h] = data_cell;
      free_counted[h] = 1'b0;
    end
    if (run_issue) begin
      if (link_needed) begin
        link_read[half] = 1'b1;
      end
      if (started) begin
        data_read[!half] = 1'b1;
        // The trailing partial cell of a run stays as the chain head. A replayed record's cells are
        // free at once.
        free[!half] = !run_last_cell || (run_end_low == 5'd0) || current.replay;
        free_counted[!half] = current.replay;
      end
    end
    if (flush_data_issue) begin
      data_read[half] = 1'b1;
      data_index[half] = cell_now;
    end
    if (flush_link_issue || (free_issue && free_link)) begin
      link_read[half] = 1'b1;
    end
    if (flush_link_issue || free_issue) begin
      free[half] = 1'b1;
      free_index[half] = cell_now;
      free_counted[half] = 1'b1;
    end
  end

  // WALK
  logic run_done;
  logic flush_last;
  logic [31:0] next_position_held;
  logic        next_found_held;

  // The next cell of a flush is worked out while its link is read, which takes the snapshot
  // arithmetic off the step that frees the snapshot. The position does not move in between.
  always_ff @(posedge clk) begin
    next_found_held <= next_found;
    next_position_held <= next_position;
  end

  logic landing_now;

  assign run_done = run_issue && started && run_last_cell;
  assign flush_last = !next_found_held;
  assign flush_finish = (walk == WALK_FLUSH_NEXT) && flush_last;
  assign task_pop = run_done || flush_finish;

  // FLUSHES IN HAND
  // The writer holds its own records back while this is set, so a bank's records leave in the
  // order classify made them.
  logic [2:0] flush_tasks;
  logic [1:0] flush_beats;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_tasks <= 3'd0;
      flush_beats <= 2'd0;
    end else begin
      flush_tasks <= flush_tasks + 3'(task_push && (task_pushed.flush || task_pushed.replay))
                     - 3'(flush_finish || (run_done && current.replay));
      flush_beats <= flush_beats + 2'(landing && !landing_label.run) - 2'(queue_take && !label_head.run);
    end
  end

  assign flush_busy = (flush_tasks != 3'd0) || (flush_beats != 2'd0);
  assign landing_now = (run_issue && started) || (flush_data_issue && flush_keep != '0);

  // label of the cell read this cycle, used when its data lands
  label_t issue_label;

  // A replayed record has the segment's own beats, so its sequence numbers keep the low bits.
  logic [31:0] replay_keep;

  assign replay_keep = (run_last_cell && current.last_low != 5'd0) ? ((32'd1 << current.last_low) - 32'd1) : '1;

  always_comb begin
    issue_label.run = (walk == WALK_RUN);
    issue_label.sop = run_first_cell;
    issue_label.eop = run_last_cell;
    issue_label.keep = run_keep;
    issue_label.seq = data_position;
    issue_label.slot = current.slot;
    issue_label.info = {7'd0, current.first};
    if (current.replay) begin
      issue_label.run = 1'b0;
      issue_label.keep = replay_keep;
      issue_label.seq = {data_position[31:5], current.seq_low};
      issue_label.info = {2'b00, current.port, REASON_CONFLICT};
    end
    if (walk != WALK_RUN) begin
      issue_label.sop = !emitted;
      issue_label.eop = flush_end;
      issue_label.keep = flush_keep;
      issue_label.seq = position;
      issue_label.info = {4'd0, current.closed ? REASON_CLOSED : REASON_FLUSH};
    end
  end

  always_ff @(posedge clk) begin
    if (landing_now) begin
      landing_label <= issue_label;
      landing_half <= (walk == WALK_RUN) ? !half : half;
    end
    link_fresh_half <= half;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk <= WALK_IDLE;
      landing <= 1'b0;
      link_fresh <= 1'b0;
    end else begin
      landing <= landing_now;
      link_fresh <= (run_issue && link_needed) || flush_link_issue || (free_issue && free_link);
      case (walk)
        WALK_IDLE: begin
          emitted <= 1'b0;
          started <= 1'b0;
          if (current_valid) begin
            if (current.flush) begin
              walk <= WALK_FLUSH_DATA;
              link_held <= snapshot.start_link;
              position <= {snapshot.start_cell, 5'd0};
            end else begin
              walk <= WALK_RUN;
              link_held <= current.head;
              position <= {current.start[31:5], 5'd0};
            end
          end else if (free_fill != 3'd0) begin
            walk <= WALK_FREE;
            link_held <= free_first.head;
            free_left <= free_first.count;
            position <= {26'd0, free_first.half, 5'd0};
          end
        end

        WALK_RUN: begin
          if (link_fresh) begin
            link_held <= link_read_next[link_fresh_half];
          end
          if (run_issue) begin
            started <= 1'b1;
            position <= position + 32'd32;
            data_cell <= cell_now;
            if (run_done) begin
              walk <= WALK_IDLE;
            end
          end
        end

        WALK_FLUSH_DATA: begin
          if (flush_data_issue) begin
            walk <= WALK_FLUSH_LINK;
            if (flush_keep != '0) begin
              emitted <= 1'b1;
            end
          end
        end

        WALK_FLUSH_LINK: begin
          if (flush_link_issue) begin
            walk <= WALK_FLUSH_NEXT;
          end
        end

        WALK_FLUSH_NEXT: begin
          link_held <= link_read_next[link_fresh_half];
          position <= next_position_held;
          if (flush_last) begin
            walk <= WALK_IDLE;
          end else begin
            walk <= WALK_FLUSH_DATA;
          end
        end

        WALK_FREE: begin
          if (link_fresh) begin
            link_held <= link_read_next[link_fresh_half];
          end
          if (free_issue) begin
            position <= position + 32'd32;
            free_left <= free_left - 10'd1;
          end
          if (free_pop && free_next) begin
            link_held <= free_second.head;
            free_left <= free_second.count;
            position <= {26'd0, free_second.half, 5'd0};
          end else if (free_pop) begin
            walk <= WALK_IDLE;
          end
        end

        default: walk <= WALK_IDLE;
      endcase
    end
  end

endmodule
