// Release partition: run start with DFA state, scanner crossbar, state return and punt merge.
module reasm_release (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  // BANK OUTBOUND
  input  logic         ob0_valid,
  input  logic         ob0_class,
  input  logic         ob0_sop,
  input  logic         ob0_eop,
  input  logic [255:0] ob0_data,
  input  logic [31:0]  ob0_keep,
  input  logic [31:0]  ob0_seq,
  input  logic [7:0]   ob0_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   ob0_info,        // bit 7 reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ob1_valid,
  input  logic         ob1_class,
  input  logic         ob1_sop,
  input  logic         ob1_eop,
  input  logic [255:0] ob1_data,
  input  logic [31:0]  ob1_keep,
  input  logic [31:0]  ob1_seq,
  input  logic [7:0]   ob1_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   ob1_info,        // bit 7 reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ob2_valid,
  input  logic         ob2_class,
  input  logic         ob2_sop,
  input  logic         ob2_eop,
  input  logic [255:0] ob2_data,
  input  logic [31:0]  ob2_keep,
  input  logic [31:0]  ob2_seq,
  input  logic [7:0]   ob2_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   ob2_info,        // bit 7 reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ob3_valid,
  input  logic         ob3_class,
  input  logic         ob3_sop,
  input  logic         ob3_eop,
  input  logic [255:0] ob3_data,
  input  logic [31:0]  ob3_keep,
  input  logic [31:0]  ob3_seq,
  input  logic [7:0]   ob3_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   ob3_info,        // bit 7 reserved
  /* verilator lint_on UNUSEDSIGNAL */

  // BANK RETURNS
  output logic [1:0]   rb0_credit,
  output logic         rb0_done,
  output logic [7:0]   rb0_done_slot,
  output logic [1:0]   rb1_credit,
  output logic         rb1_done,
  output logic [7:0]   rb1_done_slot,
  output logic [1:0]   rb2_credit,
  output logic         rb2_done,
  output logic [7:0]   rb2_done_slot,
  output logic [1:0]   rb3_credit,
  output logic         rb3_done,
  output logic [7:0]   rb3_done_slot,

  // SCANNER PORTS
  output logic         ps0_valid,
  output logic         ps0_sop,
  output logic         ps0_eop,
  output logic [255:0] ps0_data,
  output logic [31:0]  ps0_keep,
  output logic [31:0]  ps0_seq,
  output logic [9:0]   ps0_flow,
  output logic [63:0]  ps0_state,
  input  logic         ps0_credit,
  output logic         ps1_valid,
  output logic         ps1_sop,
  output logic         ps1_eop,
  output logic [255:0] ps1_data,
  output logic [31:0]  ps1_keep,
  output logic [31:0]  ps1_seq,
  output logic [9:0]   ps1_flow,
  output logic [63:0]  ps1_state,
  input  logic         ps1_credit,

  // STATE RETURN
  input  logic         sr0_valid,
  input  logic [9:0]   sr0_flow,
  input  logic [63:0]  sr0_state,
  input  logic         sr1_valid,
  input  logic [9:0]   sr1_flow,
  input  logic [63:0]  sr1_state,

  // PUNT
  output logic         punt_tvalid,
  output logic [255:0] punt_tdata,
  output logic [31:0]  punt_tkeep,
  output logic         punt_tlast,
  output logic [71:0]  punt_tuser,
  input  logic         punt_tready
);

  // RESET
  // One register per unit, all loaded from rst_n in the same cycle, so that each drives only its
  // own unit's resets. A single register fanned out over the whole release through 848 ps of
  // buffered wire and missed setup by 31.6 ps (release-r13). Kept apart in synthesis, which
  // would merge equal registers. The inputs and state ports have theirs in their loops.
  (* keep *) logic       reset_return_n;
  (* keep *) logic       reset_queue_n;
  (* keep *) logic       reset_crossbar_n;
  (* keep *) logic       reset_config_n;
  (* keep *) logic       reset_punt_n;

  always_ff @(posedge clk) begin
    reset_return_n <= rst_n;
    reset_queue_n <= rst_n;
    reset_crossbar_n <= rst_n;
    reset_config_n <= rst_n;
    reset_punt_n <= rst_n;
  end

  assign scan_out = 4'b0;

  // BANK INPUTS
  logic         ob_valid [4];
  logic         ob_class [4];
  logic         ob_sop [4];
  logic         ob_eop [4];
  logic [255:0] ob_data [4];
  logic [31:0]  ob_keep [4];
  logic [31:0]  ob_seq [4];
  logic [7:0]   ob_slot [4];
  logic [7:0]   ob_info [4];
  logic [1:0]   rb_credit [4];
  logic         rb_done [4];
  logic [7:0]   rb_done_slot [4];

  assign ob_valid[0] = ob0_valid;
  assign ob_class[0] = ob0_class;
  assign ob_sop[0] = ob0_sop;
  assign ob_eop[0] = ob0_eop;
  assign ob_data[0] = ob0_data;
  assign ob_keep[0] = ob0_keep;
  assign ob_seq[0] = ob0_seq;
  assign ob_slot[0] = ob0_slot;
  assign ob_info[0] = ob0_info;
  assign ob_valid[1] = ob1_valid;
  assign ob_class[1] = ob1_class;
  assign ob_sop[1] = ob1_sop;
  assign ob_eop[1] = ob1_eop;
  assign ob_data[1] = ob1_data;
  assign ob_keep[1] = ob1_keep;
  assign ob_seq[1] = ob1_seq;
  assign ob_slot[1] = ob1_slot;
  assign ob_info[1] = ob1_info;
  assign ob_valid[2] = ob2_valid;
  assign ob_class[2] = ob2_class;
  assign ob_sop[2] = ob2_sop;
  assign ob_eop[2] = ob2_eop;
  assign ob_data[2] = ob2_data;
  assign ob_keep[2] = ob2_keep;
  assign ob_seq[2] = ob2_seq;
  assign ob_slot[2] = ob2_slot;
  assign ob_info[2] = ob2_info;
  assign ob_valid[3] = ob3_valid;
  assign ob_class[3] = ob3_class;
  assign ob_sop[3] = ob3_sop;
  assign ob_eop[3] = ob3_eop;
  assign ob_data[3] = ob3_data;
  assign ob_keep[3] = ob3_keep;
  assign ob_seq[3] = ob3_seq;
  assign ob_slot[3] = ob3_slot;
  assign ob_info[3] = ob3_info;

  assign rb0_credit = rb_credit[0];
  assign rb0_done = rb_done[0];
  assign rb0_done_slot = rb_done_slot[0];
  assign rb1_credit = rb_credit[1];
  assign rb1_done = rb_done[1];
  assign rb1_done_slot = rb_done_slot[1];
  assign rb2_credit = rb_credit[2];
  assign rb2_done = rb_done[2];
  assign rb2_done_slot = rb_done_slot[2];
  assign rb3_credit = rb_credit[3];
  assign rb3_done = rb_done[3];
  assign rb3_done_slot = rb_done_slot[3];

  logic [3:0]   run_valid;
  logic [3:0]   run_eop;
  logic [255:0] run_data [4];
  logic [31:0]  run_keep [4];
  logic [31:0]  run_seq [4];
  logic [7:0]   run_slot [4];
  logic [3:0]   run_pop;
  logic [3:0]   punt_valid;
  logic [3:0]   punt_eop;
  logic [255:0] punt_data [4];
  logic [31:0]  punt_keep [4];
  logic [31:0]  punt_seq [4];
  logic [7:0]   punt_slot [4];
  logic [6:0]   punt_info [4];
  logic [3:0]   punt_pop;
  logic [3:0]   start_valid;
  logic [7:0]   start_slot [4];
  logic [3:0]   start_first;
  logic [3:0]   start_take;

  // Banks 0 and 2 reach the release through a neighbour, so their loops are longer.
  for (genvar k = 0; k < 4; k++) begin : gen_input
    localparam int DEPTH = k % 2 == 0 ? reasm_pkg::OB_CREDITS_FAR : reasm_pkg::OB_CREDITS_NEAR;
    localparam int RUN_DEPTH = DEPTH + reasm_pkg::OB_RUN_WAIT;

    (* keep *) logic reset_unit_n;

    always_ff @(posedge clk) begin
      reset_unit_n <= rst_n;
    end

    release_bank_input #(.DEPTH(DEPTH), .RUN_DEPTH(RUN_DEPTH)) u_input (
      .clk(clk),
      .reset_n(reset_unit_n),
      .scan_en(scan_en),
      .ob_valid(ob_valid[k]),
      .ob_class(ob_class[k]),
      .ob_sop(ob_sop[k]),
      .ob_eop(ob_eop[k]),
      .ob_data(ob_data[k]),
      .ob_keep(ob_keep[k]),
      .ob_seq(ob_seq[k]),
      .ob_slot(ob_slot[k]),
      .ob_info(ob_info[k][6:0]),
      .rb_credit(rb_credit[k]),
      .run_valid(run_valid[k]),
      .run_eop(run_eop[k]),
      .run_data(run_data[k]),
      .run_keep(run_keep[k]),
      .run_seq(run_seq[k]),
      .run_slot(run_slot[k]),
      .run_pop(run_pop[k]),
      .punt_valid(punt_valid[k]),
      .punt_eop(punt_eop[k]),
      .punt_data(punt_data[k]),
      .punt_keep(punt_keep[k]),
      .punt_seq(punt_seq[k]),
      .punt_slot(punt_slot[k]),
      .punt_info(punt_info[k]),
      .punt_pop(punt_pop[k]),
      .start_valid(start_valid[k]),
      .start_slot(start_slot[k]),
      .start_first(start_first[k]),
      .start_take(start_take[k])
    );
  end

  // STATE RETURN
  logic [3:0]   accept_a;
  logic [3:0]   accept_b;
  logic [7:0]   accept_a_slot;
  logic [7:0]   accept_b_slot;
  logic [63:0]  accept_a_state;
  logic [63:0]  accept_b_state;
  logic [1:0]   taken_count;
  logic [1:0]   dropped_count;

  release_return u_return (
    .clk(clk),
    .reset_n(reset_return_n),
    .scan_en(scan_en),
    .sr0_valid(sr0_valid),
    .sr0_flow(sr0_flow),
    .sr0_state(sr0_state),
    .sr1_valid(sr1_valid),
    .sr1_flow(sr1_flow),
    .sr1_state(sr1_state),
    .start_valid(start_take),
    .start_slot(start_slot),
    .accept_a(accept_a),
    .accept_b(accept_b),
    .accept_a_slot(accept_a_slot),
    .accept_b_slot(accept_b_slot),
    .accept_a_state(accept_a_state),
    .accept_b_state(accept_b_state),
    .taken_count(taken_count),
    .dropped_count(dropped_count)
  );

  // DFA STATE
  logic [3:0]   write_valid;
  logic [3:0]   write_several;
  logic [3:0]   write_take;
  logic [3:0]   start_blocked;
  logic [7:0]   write_slot [4];
  logic [63:0]  write_state [4];

  release_state_queue u_queue (
    .clk(clk),
    .reset_n(reset_queue_n),
    .scan_en(scan_en),
    .accept_a(accept_a),
    .accept_b(accept_b),
    .accept_a_slot(accept_a_slot),
    .accept_b_slot(accept_b_slot),
    .accept_a_state(accept_a_state),
    .accept_b_state(accept_b_state),
    .write_valid(write_valid),
    .write_several(write_several),
    .write_slot(write_slot),
    .write_state(write_state),
    .write_take(write_take),
    .start_blocked(start_blocked)
  );

  logic         ram_enable [4];
  logic         ram_write [4];
  logic [7:0]   ram_address [4];
  logic [63:0]  ram_write_data [4];
  logic [63:0]  ram_read_data [4];
  logic [3:0]   run_ready;
  logic [63:0]  run_state [4];
  logic [3:0]   run_bind;

  for (genvar k = 0; k < 4; k++) begin : gen_state
    (* keep *) logic reset_unit_n;

    always_ff @(posedge clk) begin
      reset_unit_n <= rst_n;
    end

    release_state_port u_port (
      .clk(clk),
      .reset_n(reset_unit_n),
      .scan_en(scan_en),
      .start_valid(start_valid[k]),
      .start_slot(start_slot[k]),
      .start_first(start_first[k]),
      .start_take(start_take[k]),
      .start_blocked(start_blocked[k]),
      .run_ready(run_ready[k]),
      .run_state(run_state[k]),
      .run_bind(run_bind[k]),
      .write_valid(write_valid[k]),
      .write_several(write_several[k]),
      .write_slot(write_slot[k]),
      .write_state(write_state[k]),
      .write_take(write_take[k]),
      .ram_enable(ram_enable[k]),
      .ram_write(ram_write[k]),
      .ram_address(ram_address[k]),
      .ram_write_data(ram_write_data[k]),
      .ram_read_data(ram_read_data[k]),
      .rb_done(rb_done[k]),
      .rb_done_slot(rb_done_slot[k])
    );
  end

  reasm_sram_256x64 u_state0 (
    .clk(clk),
    .enable(ram_enable[0]),
    .write_enable(ram_write[0]),
    .address(ram_address[0]),
    .write_data(ram_write_data[0]),
    .read_data(ram_read_data[0])
  );

  reasm_sram_256x64 u_state1 (
    .clk(clk),
    .enable(ram_enable[1]),
    .write_enable(ram_write[1]),
    .address(ram_address[1]),
    .write_data(ram_write_data[1]),
    .read_data(ram_read_data[1])
  );

  reasm_sram_256x64 u_state2 (
    .clk(clk),
    .enable(ram_enable[2]),
    .write_enable(ram_write[2]),
    .address(ram_address[2]),
    .write_data(ram_write_data[2]),
    .read_data(ram_read_data[2])
  );

  reasm_sram_256x64 u_state3 (
    .clk(clk),
    .enable(ram_enable[3]),
    .write_enable(ram_write[3]),
    .address(ram_address[3]),
    .write_data(ram_write_data[3]),
    .read_data(ram_read_data[3])
  );

  // SCANNER PORTS
  logic         ps_valid [2];
  logic         ps_sop [2];
  logic         ps_eop [2];
  logic [255:0] ps_data [2];
  logic [31:0]  ps_keep [2];
  logic [31:0]  ps_seq [2];
  logic [9:0]   ps_flow [2];
  logic [63:0]  ps_state [2];
  logic         ps_credit [2];
  logic [1:0]   bind_count;

  release_crossbar u_crossbar (
    .clk(clk),
    .reset_n(reset_crossbar_n),
    .scan_en(scan_en),
    .head_valid(run_valid),
    .head_eop(run_eop),
    .head_data(run_data),
    .head_keep(run_keep),
    .head_seq(run_seq),
    .head_slot(run_slot),
    .head_pop(run_pop),
    .run_ready(run_ready),
    .run_state(run_state),
    .run_bind(run_bind),
    .bind_count(bind_count),
    .ps_valid(ps_valid),
    .ps_sop(ps_sop),
    .ps_eop(ps_eop),
    .ps_data(ps_data),
    .ps_keep(ps_keep),
    .ps_seq(ps_seq),
    .ps_flow(ps_flow),
    .ps_state(ps_state),
    .ps_credit(ps_credit)
  );

  assign ps0_valid = ps_valid[0];
  assign ps0_sop = ps_sop[0];
  assign ps0_eop = ps_eop[0];
  assign ps0_data = ps_data[0];
  assign ps0_keep = ps_keep[0];
  assign ps0_seq = ps_seq[0];
  assign ps0_flow = ps_flow[0];
  assign ps0_state = ps_state[0];
  assign ps_credit[0] = ps0_credit;
  assign ps1_valid = ps_valid[1];
  assign ps1_sop = ps_sop[1];
  assign ps1_eop = ps_eop[1];
  assign ps1_data = ps_data[1];
  assign ps1_keep = ps_keep[1];
  assign ps1_seq = ps_seq[1];
  assign ps1_flow = ps_flow[1];
  assign ps1_state = ps_state[1];
  assign ps_credit[1] = ps1_credit;

  // CONFIG
  logic         config_valid;
  logic         config_write;
  logic [2:0]   config_target;
  logic [7:0]   config_address;
  logic [11:0]  config_tag;
  logic [31:0]  config_wdata;
  logic         config_ready;
  logic         answer_valid;
  logic [31:0]  answer_data;
  logic [1:0]   answer_status;
  logic [7:0]   answer_address;
  logic [11:0]  answer_tag;
  logic         answer_pop;

  release_config u_config (
    .clk(clk),
    .reset_n(reset_config_n),
    .scan_en(scan_en),
    .config_valid(config_valid),
    .config_write(config_write),
    .config_target(config_target),
    .config_address(config_address),
    .config_tag(config_tag),
    .config_wdata(config_wdata),
    .config_ready(config_ready),
    .run_count(bind_count),
    .return_count(taken_count),
    .dropped_count(dropped_count),
    .answer_valid(answer_valid),
    .answer_data(answer_data),
    .answer_status(answer_status),
    .answer_address(answer_address),
    .answer_tag(answer_tag),
    .answer_pop(answer_pop)
  );

  // PUNT
  release_punt u_punt (
    .clk(clk),
    .reset_n(reset_punt_n),
    .scan_en(scan_en),
    .head_valid(punt_valid),
    .head_eop(punt_eop),
    .head_data(punt_data),
    .head_keep(punt_keep),
    .head_seq(punt_seq),
    .head_slot(punt_slot),
    .head_info(punt_info),
    .head_pop(punt_pop),
    .config_valid(config_valid),
    .config_write(config_write),
    .config_target(config_target),
    .config_address(config_address),
    .config_tag(config_tag),
    .config_wdata(config_wdata),
    .config_ready(config_ready),
    .answer_valid(answer_valid),
    .answer_data(answer_data),
    .answer_status(answer_status),
    .answer_address(answer_address),
    .answer_tag(answer_tag),
    .answer_pop(answer_pop),
    .punt_tvalid(punt_tvalid),
    .punt_tdata(punt_tdata),
    .punt_tkeep(punt_tkeep),
    .punt_tlast(punt_tlast),
    .punt_tuser(punt_tuser),
    .punt_tready(punt_tready)
  );

endmodule
