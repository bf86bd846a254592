// Class buffers, edge register and run-start queue for the outbound stream of one bank.
module release_bank_input #(
  parameter int DEPTH = reasm_pkg::OB_CREDITS_NEAR,
  parameter int RUN_DEPTH = DEPTH + reasm_pkg::OB_RUN_WAIT
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         ob_valid,
  input  logic         ob_class,
  input  logic         ob_sop,
  input  logic         ob_eop,
  input  logic [255:0] ob_data,
  input  logic [31:0]  ob_keep,
  input  logic [31:0]  ob_seq,
  input  logic [7:0]   ob_slot,
  input  logic [6:0]   ob_info,
  output logic [1:0]   rb_credit,

  output logic         run_valid,       // class 0 head
  output logic         run_eop,
  output logic [255:0] run_data,
  output logic [31:0]  run_keep,
  output logic [31:0]  run_seq,
  output logic [7:0]   run_slot,
  input  logic         run_pop,

  output logic         punt_valid,      // class 1 head
  output logic         punt_eop,
  output logic [255:0] punt_data,
  output logic [31:0]  punt_keep,
  output logic [31:0]  punt_seq,
  output logic [7:0]   punt_slot,
  output logic [6:0]   punt_info,
  input  logic         punt_pop,

  output logic         start_valid,     // oldest run start without its state
  output logic [7:0]   start_slot,
  output logic         start_first,
  input  logic         start_take
);

  localparam int RUN_WIDTH = 1 + 256 + 32 + 32 + 8;
  localparam int PUNT_WIDTH = 1 + 256 + 32 + 32 + 8 + 7;
  localparam int START_BITS = $clog2(RUN_DEPTH);
  localparam int START_COUNT_BITS = $clog2(RUN_DEPTH + 1);

  // EDGE REGISTER
  // Every input is registered here, at the west edge, before it fans out to the class buffers.
  logic         edge_valid;
  logic         edge_class;
  logic         edge_sop;
  logic         edge_eop;
  logic [255:0] edge_data;
  logic [31:0]  edge_keep;
  logic [31:0]  edge_seq;
  logic [7:0]   edge_slot;
  logic [6:0]   edge_info;
  logic         edge_first;

  always_ff @(posedge clk) begin
    edge_valid <= ob_valid;
    edge_class <= ob_class;
    edge_sop <= ob_sop;
    edge_eop <= ob_eop;
    edge_data <= ob_data;
    edge_keep <= ob_keep;
    edge_seq <= ob_seq;
    edge_slot <= ob_slot;
    edge_info <= ob_info;
  end

  assign edge_first = edge_info[0];

  logic run_push;
  logic punt_push;

  assign run_push = reset_n && edge_valid && edge_class == reasm_pkg::OB_CLASS_RUN;
  assign punt_push = reset_n && edge_valid && edge_class == reasm_pkg::OB_CLASS_PUNT;

  // CLASS BUFFERS
  release_beat_buffer #(.WIDTH(RUN_WIDTH), .DEPTH(RUN_DEPTH)) u_run_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .edge_beat({edge_eop, edge_data, edge_keep, edge_seq, edge_slot}),
    .push(run_push),
    .pop(run_pop),
    .head_valid(run_valid),
    .head_data({run_eop, run_data, run_keep, run_seq, run_slot})
  );

  release_beat_buffer #(.WIDTH(PUNT_WIDTH), .DEPTH(DEPTH)) u_punt_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .edge_beat({edge_eop, edge_data, edge_keep, edge_seq, edge_slot, edge_info}),
    .push(punt_push),
    .pop(punt_pop),
    .head_valid(punt_valid),
    .head_data({punt_eop, punt_data, punt_keep, punt_seq, punt_slot, punt_info})
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rb_credit <= 2'b00;
    end else begin
      rb_credit <= {punt_pop, run_pop};
    end
  end

  // RUN STARTS
  // Slot and first-run bit of every run's first beat, in order, until the state port takes them.
  // An empty queue is bypassed so that a run arriving at an idle bank reads its state at once.
  // The queue is as deep as the run buffer, because every beat there can start a run.
  logic [8:0]                  start_entry [RUN_DEPTH];
  logic [START_BITS-1:0]       start_write;
  logic [START_BITS-1:0]       start_read;
  logic [START_COUNT_BITS-1:0] start_count;
  logic                        edge_start;
  logic                        start_push;
  logic                        start_pop;

  assign edge_start = run_push && edge_sop;
  assign start_pop = start_take && start_count != '0;
  assign start_push = edge_start && !(start_take && start_count == '0);

  always_ff @(posedge clk) begin
    if (start_push) begin
      start_entry[start_write] <= {edge_slot, edge_first};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_write <= '0;
      start_read <= '0;
      start_count <= '0;
    end else begin
      if (start_push) begin
        start_write <= start_write == START_BITS'(RUN_DEPTH - 1) ? '0 : start_write + 1'b1;
      end
      if (start_pop) begin
        start_read <= start_read == START_BITS'(RUN_DEPTH - 1) ? '0 : start_read + 1'b1;
      end
      start_count <= start_count + START_COUNT_BITS'(start_push) - START_COUNT_BITS'(start_pop);
    end
  end

  assign start_valid = start_count != '0 || edge_start;
  assign start_slot = start_count != '0 ? start_entry[start_read][8:1] : edge_slot;
  assign start_first = start_count != '0 ? start_entry[start_read][0] : edge_first;

endmodule
