// Bank partition: 256 flow slots with their hole lists, cell pool and run issue.
module reasm_bank #(
  parameter int HOLES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [1:0]   bank_id,

  input  logic         ig_valid,
  input  logic         ig_sop,
  input  logic         ig_eop,
  input  logic [2:0]   ig_tag,
  input  logic [63:0]  ig_desc,
  input  logic [255:0] ig_data,
  output logic         ig_credit,

  output logic         igf_valid,
  output logic         igf_sop,
  output logic         igf_eop,
  output logic [2:0]   igf_tag,
  output logic [63:0]  igf_desc,
  output logic [255:0] igf_data,

  output logic         ob_valid,
  output logic         ob_class,
  output logic         ob_sop,
  output logic         ob_eop,
  output logic [255:0] ob_data,
  output logic [31:0]  ob_keep,
  output logic [31:0]  ob_seq,
  output logic [7:0]   ob_slot,
  output logic [7:0]   ob_info,

  input  logic         obf_valid,
  input  logic         obf_class,
  input  logic         obf_sop,
  input  logic         obf_eop,
  input  logic [255:0] obf_data,
  input  logic [31:0]  obf_keep,
  input  logic [31:0]  obf_seq,
  input  logic [7:0]   obf_slot,
  input  logic [7:0]   obf_info,

  output logic         obx_valid,
  output logic         obx_class,
  output logic         obx_sop,
  output logic         obx_eop,
  output logic [255:0] obx_data,
  output logic [31:0]  obx_keep,
  output logic [31:0]  obx_seq,
  output logic [7:0]   obx_slot,
  output logic [7:0]   obx_info,

  input  logic [1:0]   rb_credit,
  input  logic         rb_done,
  input  logic [7:0]   rb_done_slot,

  input  logic [1:0]   rbf_credit,
  input  logic         rbf_done,
  input  logic [7:0]   rbf_done_slot,

  output logic [1:0]   rbx_credit,
  output logic         rbx_done,
  output logic [7:0]   rbx_done_slot
);

  localparam int OB = reasm_pkg::offset_bits(HOLES);
  localparam int ENTRY_BITS = 34 + 32 + (OB + 1) + 8 + 1 + 8 + HOLES * (2 * OB + 1 + 16);
  localparam int JOB_BITS = 3 + 8 + 2 + 4 + 32 + 14 + 32 + 32 + 9 + 9 + 9 + 1 + 9 + 9 + 9 + 1 + 8 + 32 + (OB + 1) + 1 + 1 + 2 + 8 + 12 + 32 + 1 + 1 + 8 + 32 + 32 + 32 + 10 + 8 + 1 + 1 + 1;
  localparam int FLUSH_BITS = 36 + (HOLES + 1) * (2 * (OB - 2) + 11);
  localparam int TASK_BITS = 2 + 8 + 8 + 32 + (OB + 1) + 1 + 10 + 8 + 1 + 13;

  if (ENTRY_BITS > 256) begin : g_entry_check
    $error("hole-list entry does not fit in 256 bits");
  end

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched after synthesis.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = 4'b0;

  // BANK NUMBER
  logic [1:0] bank_number;

  always_ff @(posedge clk) begin
    bank_number <= bank_id;
  end

  // FEEDTHROUGHS
  // The neighbours' streams cross the bank in one register each, beside the bank's own ports.
  bank_feedthrough #(.WIDTH(2 + 3 + 64 + 256)) u_ingress_through (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .in_valid(ig_valid),
    .in_word({ig_sop, ig_eop, ig_tag, ig_desc, ig_data}),
    .out_valid(igf_valid),
    .out_word({igf_sop, igf_eop, igf_tag, igf_desc, igf_data})
  );

  bank_feedthrough #(.WIDTH(1 + 2 + 256 + 32 + 32 + 8 + 8)) u_outbound_through (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .in_valid(obf_valid),
    .in_word({obf_class, obf_sop, obf_eop, obf_data, obf_keep, obf_seq, obf_slot, obf_info}),
    .out_valid(obx_valid),
    .out_word({obx_class, obx_sop, obx_eop, obx_data, obx_keep, obx_seq, obx_slot, obx_info})
  );

  bank_feedthrough #(.WIDTH(8)) u_return_through (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .in_valid(rbf_done),
    .in_word(rbf_done_slot),
    .out_valid(rbx_done),
    .out_word(rbx_done_slot)
  );

  always_ff @(posedge clk) begin
    rbx_credit <= rbf_credit & {2{reset_n}};
  end

  // INPUT
  logic         header_valid;
  logic [60:0]  header_desc;
  logic         header_take;
  logic         beat_valid;
  logic         beat_eop;
  logic [255:0] beat_data;
  logic         beat_take;

  bank_input u_input (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .bank_number(bank_number),
    .ig_valid(ig_valid),
    .ig_sop(ig_sop),
    .ig_eop(ig_eop),
    .ig_tag(ig_tag),
    .ig_desc(ig_desc),
    .ig_data(ig_data),
    .ig_credit(ig_credit),
    .header_valid(header_valid),
    .header_desc(header_desc),
    .header_take(header_take),
    .beat_valid(beat_valid),
    .beat_eop(beat_eop),
    .beat_data(beat_data),
    .beat_take(beat_take)
  );

  // FREE CELLS
  logic [7:0] early_index [2][2];
  logic [1:0] early_count [2];
  logic [1:0] early_take [2];
  logic [7:0] late_index [2];
  logic       late_valid [2];
  logic       late_take [2];
  logic       reader_free [2];
  logic [7:0] reader_free_index [2];
  logic       reader_free_counted [2];
  logic [8:0] writer_returned [2];
  logic [7:0] early_index_even [2];
  logic [7:0] early_index_odd [2];
  logic       tail_free;
  logic       tail_free_half;
  logic [7:0] tail_free_cell;

  // The free lists' index ports are wired one by one, because Icarus takes no array slice on a port.
  for (genvar i = 0; i < 2; i++) begin : g_early
    assign early_index[0][i] = early_index_even[i];
    assign early_index[1][i] = early_index_odd[i];
  end

  bank_free u_free_even (
    .clk(clk),
    .reset_n(reset_n),
    .early_index(early_index_even),
    .early_count(early_count[0]),
    .early_take(early_take[0]),
    .late_index(late_index[0]),
    .late_valid(late_valid[0]),
    .late_take(late_take[0]),
    .release_a(reader_free[0]),
    .release_a_index(reader_free_index[0]),
    .release_b(tail_free && tail_free_half == 1'b0),
    .release_b_index(tail_free_cell)
  );

  bank_free u_free_odd (
    .clk(clk),
    .reset_n(reset_n),
    .early_index(early_index_odd),
    .early_count(early_count[1]),
    .early_take(early_take[1]),
    .late_index(late_index[1]),
    .late_valid(late_valid[1]),
    .late_take(late_take[1]),
    .release_a(reader_free[1]),
    .release_a_index(reader_free_index[1]),
    .release_b(tail_free && tail_free_half == 1'b1),
    .release_b_index(tail_free_cell)
  );

  // HOLE LIST
  logic         hole_enable;
  logic         hole_write;
  logic [7:0]   hole_address;
  logic [255:0] hole_write_data;
  logic [255:0] hole_read_data;
  logic         job_valid;
  logic [JOB_BITS-1:0] job;
  logic [2:0]   job_space;
  logic [FLUSH_BITS-1:0] flush_snapshot;
  logic [3*(OB-2)+11:0] flush_exclude;
  logic         flush_finish;
  logic [3:0]   policy;
  logic         policy_applied;
  logic         verdict_valid;
  logic         verdict_conflict;

  bank_classify #(.HOLES(HOLES)) u_classify (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .forward_config(bank_number == reasm_pkg::RELEASE_CONFIG_BANK),
    .header_valid(header_valid),
    .header_desc(header_desc),
    .header_take(header_take),
    .done_valid(rb_done),
    .done_slot(rb_done_slot),
    .early_index(early_index),
    .early_count(early_count),
    .early_take(early_take),
    .cells_returned(writer_returned),
    .cells_freed(reader_free_counted),
    .tail_free(tail_free),
    .tail_free_half(tail_free_half),
    .tail_free_cell(tail_free_cell),
    .hole_enable(hole_enable),
    .hole_write(hole_write),
    .hole_address(hole_address),
    .hole_write_data(hole_write_data),
    .hole_read_data(hole_read_data),
    .job_valid(job_valid),
    .job(job),
    .job_space(job_space),
    .flush_snapshot(flush_snapshot),
    .flush_exclude(flush_exclude),
    .flush_finish(flush_finish),
    .verdict_valid(verdict_valid),
    .verdict_conflict(verdict_conflict),
    .policy(policy),
    .policy_applied(policy_applied)
  );

  reasm_sram_256x128 u_hole_low (
    .clk(clk),
    .enable(hole_enable),
    .write_enable(hole_write),
    .address(hole_address),
    .write_data(hole_write_data[127:0]),
    .read_data(hole_read_data[127:0])
  );

  reasm_sram_256x128 u_hole_high (
    .clk(clk),
    .enable(hole_enable),
    .write_enable(hole_write),
    .address(hole_address),
    .write_data(hole_write_data[255:128]),
    .read_data(hole_read_data[255:128])
  );

  // CELL WRITER
  logic         reader_waiting;
  logic [1:0]   reader_wanted_data;
  logic [1:0]   reader_wanted_link;
  logic [1:0]   yield_data;
  logic [1:0]   yield_link;
  logic         reader_first;
  logic         writer_data_write [2];
  logic         writer_data_read [2];
  logic [7:0]   writer_data_index [2];
  logic [255:0] writer_data_cell [2];
  logic [255:0] data_read_cell [2];
  logic         writer_link_write [2];
  logic         writer_link_read [2];
  logic [7:0]   link_read_next [2];
  logic [7:0]   writer_link_index [2];
  logic [7:0]   writer_link_next [2];
  logic         task_push;
  logic [TASK_BITS-1:0] task_word;
  logic         task_space;
  logic         flush_busy;

  logic         source_valid [2];
  logic         source_class [2];
  logic         source_sop [2];
  logic         source_eop [2];
  logic [255:0] source_data [2];
  logic [31:0]  source_keep [2];
  logic [31:0]  source_seq [2];
  logic [7:0]   source_slot [2];
  logic [7:0]   source_info [2];
  logic         source_ready [2];

  bank_writer #(.HOLES(HOLES)) u_writer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .job_valid(job_valid),
    .job_in(job),
    .job_space(job_space),
    .beat_valid(beat_valid),
    .beat_eop(beat_eop),
    .beat_data(beat_data),
    .beat_take(beat_take),
    .flush_busy(flush_busy),
    .tail_free(tail_free),
    .tail_free_half(tail_free_half),
    .tail_free_cell(tail_free_cell),
    .yield(reader_first),
    .yield_data(yield_data),
    .yield_link(yield_link),
    .late_index(late_index),
    .late_valid(late_valid),
    .late_take(late_take),
    .cells_returned(writer_returned),
    .data_write(writer_data_write),
    .data_read(writer_data_read),
    .data_index(writer_data_index),
    .data_write_cell(writer_data_cell),
    .data_read_cell(data_read_cell),
    .link_write(writer_link_write),
    .link_read(writer_link_read),
    .link_index(writer_link_index),
    .link_next(writer_link_next),
    .link_read_next(link_read_next),
    .out_valid(source_valid[0]),
    .out_class(source_class[0]),
    .out_sop(source_sop[0]),
    .out_eop(source_eop[0]),
    .out_data(source_data[0]),
    .out_keep(source_keep[0]),
    .out_seq(source_seq[0]),
    .out_slot(source_slot[0]),
    .out_info(source_info[0]),
    .out_ready(source_ready[0]),
    .task_push(task_push),
    .task_out(task_word),
    .task_space(task_space),
    .verdict_valid(verdict_valid),
    .verdict_conflict(verdict_conflict),
    .policy(policy),
    .policy_applied(policy_applied)
  );

  // CELL READER
  logic         data_free [2];
  logic         link_free [2];
  logic         reader_data_read [2];
  logic [7:0]   reader_data_index [2];
  logic         reader_link_read [2];
  logic [7:0]   reader_link_index [2];

  bank_reader #(.HOLES(HOLES)) u_reader (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .task_push(task_push),
    .task_in(task_word),
    .task_space(task_space),
    .flush_snapshot(flush_snapshot),
    .flush_exclude(flush_exclude),
    .flush_finish(flush_finish),
    .flush_busy(flush_busy),
    .data_free(data_free),
    .link_free(link_free),
    .data_read(reader_data_read),
    .data_index(reader_data_index),
    .data_read_cell(data_read_cell),
    .link_read(reader_link_read),
    .link_index(reader_link_index),
    .link_read_next(link_read_next),
    .waiting(reader_waiting),
    .wanted_data(reader_wanted_data),
    .wanted_link(reader_wanted_link),
    .free(reader_free),
    .free_index(reader_free_index),
    .free_counted(reader_free_counted),
    .out_valid(source_valid[1]),
    .out_class(source_class[1]),
    .out_sop(source_sop[1]),
    .out_eop(source_eop[1]),
    .out_data(source_data[1]),
    .out_keep(source_keep[1]),
    .out_seq(source_seq[1]),
    .out_slot(source_slot[1]),
    .out_info(source_info[1]),
    .out_ready(source_ready[1])
  );

  // The writer yields for a cycle once the reader has been held off for two, so runs are never starved.
  logic reader_waited;

  always_ff @(posedge clk) begin
    reader_waited <= reader_waiting && !reader_first && reset_n;
    reader_first <= reader_waiting && reader_waited && reset_n;
    yield_data <= reader_wanted_data;
    yield_link <= reader_wanted_link;
  end

  // DATA AND LINK RAMS
  logic         data_enable [2];
  logic [7:0]   data_address [2];
  logic         link_enable [2];
  logic [7:0]   link_address [2];
  logic [31:0]  link_write_word [2];
  logic [31:0]  link_read_word [2];
  logic         unused_link;

  // The writer owns a half whenever it touches it; the reader waits.
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign data_free[h] = !(writer_data_write[h] || writer_data_read[h]);
    assign link_free[h] = !(writer_link_write[h] || writer_link_read[h]);
    assign data_enable[h] = writer_data_write[h] || writer_data_read[h] || reader_data_read[h];
    assign data_address[h] = (writer_data_write[h] || writer_data_read[h]) ? writer_data_index[h] : reader_data_index[h];
    assign link_enable[h] = writer_link_write[h] || writer_link_read[h] || reader_link_read[h];
    assign link_address[h] = (writer_link_write[h] || writer_link_read[h]) ? writer_link_index[h] : reader_link_index[h];
    assign link_write_word[h] = {24'd0, writer_link_next[h]};
    assign link_read_next[h] = link_read_word[h][7:0];
  end

  assign unused_link = ^{link_read_word[0][31:8], link_read_word[1][31:8]};

  reasm_sram_256x128 u_data_even_low (
    .clk(clk),
    .enable(data_enable[0]),
    .write_enable(writer_data_write[0]),
    .address(data_address[0]),
    .write_data(writer_data_cell[0][127:0]),
    .read_data(data_read_cell[0][127:0])
  );

  reasm_sram_256x128 u_data_even_high (
    .clk(clk),
    .enable(data_enable[0]),
    .write_enable(writer_data_write[0]),
    .address(data_address[0]),
    .write_data(writer_data_cell[0][255:128]),
    .read_data(data_read_cell[0][255:128])
  );

  reasm_sram_256x128 u_data_odd_low (
    .clk(clk),
    .enable(data_enable[1]),
    .write_enable(writer_data_write[1]),
    .address(data_address[1]),
    .write_data(writer_data_cell[1][127:0]),
    .read_data(data_read_cell[1][127:0])
  );

  reasm_sram_256x128 u_data_odd_high (
    .clk(clk),
    .enable(data_enable[1]),
    .write_enable(writer_data_write[1]),
    .address(data_address[1]),
    .write_data(writer_data_cell[1][255:128]),
    .read_data(data_read_cell[1][255:128])
  );

  reasm_sram_256x32 u_link_even (
    .clk(clk),
    .enable(link_enable[0]),
    .write_enable(writer_link_write[0]),
    .address(link_address[0]),
    .write_data(link_write_word[0]),
    .read_data(link_read_word[0])
  );

  reasm_sram_256x32 u_link_odd (
    .clk(clk),
    .enable(link_enable[1]),
    .write_enable(writer_link_write[1]),
    .address(link_address[1]),
    .write_data(link_write_word[1]),
    .read_data(link_read_word[1])
  );

  // OUTBOUND
  bank_outbound u_outbound (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .far(!bank_number[0]),
    .source_valid(source_valid),
    .source_class(source_class),
    .source_sop(source_sop),
    .source_eop(source_eop),
    .source_data(source_data),
    .source_keep(source_keep),
    .source_seq(source_seq),
    .source_slot(source_slot),
    .source_info(source_info),
    .source_ready(source_ready),
    .rb_credit(rb_credit),
    .ob_valid(ob_valid),
    .ob_class(ob_class),
    .ob_sop(ob_sop),
    .ob_eop(ob_eop),
    .ob_data(ob_data),
    .ob_keep(ob_keep),
    .ob_seq(ob_seq),
    .ob_slot(ob_slot),
    .ob_info(ob_info)
  );

endmodule
