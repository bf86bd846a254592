// Reassembly engine top: ingress steering and credits, four banks and the release.
module reasm_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,         // 23:20 stitched in synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out,

  // INGRESS
  input  logic         in_valid,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [63:0]  in_desc,
  input  logic [255:0] in_data,
  output logic         in_credit,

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

  // RESET PIPELINE
  // One common flop, then one copy for the top's own logic and one for each partition, placed
  // near it. Every partition registers its copy once more.
  logic       reset_common;
  logic       reset_top;
  logic [3:0] reset_bank;
  logic       reset_release;

  always_ff @(posedge clk) begin
    reset_common <= rst_n;
    reset_top <= reset_common;
    reset_bank <= {4{reset_common}};
    reset_release <= reset_common;
  end

  assign scan_out[23:20] = 4'b0;

  // INGRESS
  logic         ig_valid_north;
  logic         ig_valid_south;
  logic         ig_sop;
  logic         ig_eop;
  logic [2:0]   ig_tag;
  logic [63:0]  ig_desc;
  logic [255:0] ig_data;
  logic [3:0]   ig_credit;

  top_ingress u_ingress (
    .clk(clk),
    .reset_n(reset_top),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_sop(in_sop),
    .in_eop(in_eop),
    .in_desc(in_desc),
    .in_data(in_data),
    .in_credit(in_credit),
    .ig_valid_north(ig_valid_north),
    .ig_valid_south(ig_valid_south),
    .ig_sop(ig_sop),
    .ig_eop(ig_eop),
    .ig_tag(ig_tag),
    .ig_desc(ig_desc),
    .ig_data(ig_data),
    .ig_credit(ig_credit)
  );

  // INGRESS FEEDTHROUGH
  logic         igf0_valid;
  logic         igf0_sop;
  logic         igf0_eop;
  logic [2:0]   igf0_tag;
  logic [63:0]  igf0_desc;
  logic [255:0] igf0_data;

  logic         igf2_valid;
  logic         igf2_sop;
  logic         igf2_eop;
  logic [2:0]   igf2_tag;
  logic [63:0]  igf2_desc;
  logic [255:0] igf2_data;

  // BANK OUTBOUND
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

  // OUTBOUND FEEDTHROUGH
  // Banks 0 and 2 reach the release through banks 1 and 3, and their returns come back the
  // same way.
  logic         obx1_valid;
  logic         obx1_class;
  logic         obx1_sop;
  logic         obx1_eop;
  logic [255:0] obx1_data;
  logic [31:0]  obx1_keep;
  logic [31:0]  obx1_seq;
  logic [7:0]   obx1_slot;
  logic [7:0]   obx1_info;

  logic         obx3_valid;
  logic         obx3_class;
  logic         obx3_sop;
  logic         obx3_eop;
  logic [255:0] obx3_data;
  logic [31:0]  obx3_keep;
  logic [31:0]  obx3_seq;
  logic [7:0]   obx3_slot;
  logic [7:0]   obx3_info;

  logic [1:0]   rbx1_credit;
  logic         rbx1_done;
  logic [7:0]   rbx1_done_slot;

  logic [1:0]   rbx3_credit;
  logic         rbx3_done;
  logic [7:0]   rbx3_done_slot;

  // PARTITIONS
  // The feedthrough inputs of banks 0 and 2 are tied off, and feedthrough outputs that lead
  // nowhere stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  reasm_bank u_bank0 (
    .clk(clk),
    .rst_n(reset_bank[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .bank_id(2'd0),
    .ig_valid(ig_valid_north),
    .ig_sop(ig_sop),
    .ig_eop(ig_eop),
    .ig_tag(ig_tag),
    .ig_desc(ig_desc),
    .ig_data(ig_data),
    .ig_credit(ig_credit[0]),
    .igf_valid(igf0_valid),
    .igf_sop(igf0_sop),
    .igf_eop(igf0_eop),
    .igf_tag(igf0_tag),
    .igf_desc(igf0_desc),
    .igf_data(igf0_data),
    .ob_valid(ob_valid[0]),
    .ob_class(ob_class[0]),
    .ob_sop(ob_sop[0]),
    .ob_eop(ob_eop[0]),
    .ob_data(ob_data[0]),
    .ob_keep(ob_keep[0]),
    .ob_seq(ob_seq[0]),
    .ob_slot(ob_slot[0]),
    .ob_info(ob_info[0]),
    .obf_valid(1'b0),
    .obf_class(1'b0),
    .obf_sop(1'b0),
    .obf_eop(1'b0),
    .obf_data(256'd0),
    .obf_keep(32'd0),
    .obf_seq(32'd0),
    .obf_slot(8'd0),
    .obf_info(8'd0),
    .obx_valid(),
    .obx_class(),
    .obx_sop(),
    .obx_eop(),
    .obx_data(),
    .obx_keep(),
    .obx_seq(),
    .obx_slot(),
    .obx_info(),
    .rb_credit(rbx1_credit),
    .rb_done(rbx1_done),
    .rb_done_slot(rbx1_done_slot),
    .rbf_credit(2'b00),
    .rbf_done(1'b0),
    .rbf_done_slot(8'd0),
    .rbx_credit(),
    .rbx_done(),
    .rbx_done_slot()
  );

  reasm_bank u_bank1 (
    .clk(clk),
    .rst_n(reset_bank[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .bank_id(2'd1),
    .ig_valid(igf0_valid),
    .ig_sop(igf0_sop),
    .ig_eop(igf0_eop),
    .ig_tag(igf0_tag),
    .ig_desc(igf0_desc),
    .ig_data(igf0_data),
    .ig_credit(ig_credit[1]),
    .igf_valid(),
    .igf_sop(),
    .igf_eop(),
    .igf_tag(),
    .igf_desc(),
    .igf_data(),
    .ob_valid(ob_valid[1]),
    .ob_class(ob_class[1]),
    .ob_sop(ob_sop[1]),
    .ob_eop(ob_eop[1]),
    .ob_data(ob_data[1]),
    .ob_keep(ob_keep[1]),
    .ob_seq(ob_seq[1]),
    .ob_slot(ob_slot[1]),
    .ob_info(ob_info[1]),
    .obf_valid(ob_valid[0]),
    .obf_class(ob_class[0]),
    .obf_sop(ob_sop[0]),
    .obf_eop(ob_eop[0]),
    .obf_data(ob_data[0]),
    .obf_keep(ob_keep[0]),
    .obf_seq(ob_seq[0]),
    .obf_slot(ob_slot[0]),
    .obf_info(ob_info[0]),
    .obx_valid(obx1_valid),
    .obx_class(obx1_class),
    .obx_sop(obx1_sop),
    .obx_eop(obx1_eop),
    .obx_data(obx1_data),
    .obx_keep(obx1_keep),
    .obx_seq(obx1_seq),
    .obx_slot(obx1_slot),
    .obx_info(obx1_info),
    .rb_credit(rb_credit[1]),
    .rb_done(rb_done[1]),
    .rb_done_slot(rb_done_slot[1]),
    .rbf_credit(rb_credit[0]),
    .rbf_done(rb_done[0]),
    .rbf_done_slot(rb_done_slot[0]),
    .rbx_credit(rbx1_credit),
    .rbx_done(rbx1_done),
    .rbx_done_slot(rbx1_done_slot)
  );

  reasm_bank u_bank2 (
    .clk(clk),
    .rst_n(reset_bank[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .bank_id(2'd2),
    .ig_valid(ig_valid_south),
    .ig_sop(ig_sop),
    .ig_eop(ig_eop),
    .ig_tag(ig_tag),
    .ig_desc(ig_desc),
    .ig_data(ig_data),
    .ig_credit(ig_credit[2]),
    .igf_valid(igf2_valid),
    .igf_sop(igf2_sop),
    .igf_eop(igf2_eop),
    .igf_tag(igf2_tag),
    .igf_desc(igf2_desc),
    .igf_data(igf2_data),
    .ob_valid(ob_valid[2]),
    .ob_class(ob_class[2]),
    .ob_sop(ob_sop[2]),
    .ob_eop(ob_eop[2]),
    .ob_data(ob_data[2]),
    .ob_keep(ob_keep[2]),
    .ob_seq(ob_seq[2]),
    .ob_slot(ob_slot[2]),
    .ob_info(ob_info[2]),
    .obf_valid(1'b0),
    .obf_class(1'b0),
    .obf_sop(1'b0),
    .obf_eop(1'b0),
    .obf_data(256'd0),
    .obf_keep(32'd0),
    .obf_seq(32'd0),
    .obf_slot(8'd0),
    .obf_info(8'd0),
    .obx_valid(),
    .obx_class(),
    .obx_sop(),
    .obx_eop(),
    .obx_data(),
    .obx_keep(),
    .obx_seq(),
    .obx_slot(),
    .obx_info(),
    .rb_credit(rbx3_credit),
    .rb_done(rbx3_done),
    .rb_done_slot(rbx3_done_slot),
    .rbf_credit(2'b00),
    .rbf_done(1'b0),
    .rbf_done_slot(8'd0),
    .rbx_credit(),
    .rbx_done(),
    .rbx_done_slot()
  );

  reasm_bank u_bank3 (
    .clk(clk),
    .rst_n(reset_bank[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .bank_id(2'd3),
    .ig_valid(igf2_valid),
    .ig_sop(igf2_sop),
    .ig_eop(igf2_eop),
    .ig_tag(igf2_tag),
    .ig_desc(igf2_desc),
    .ig_data(igf2_data),
    .ig_credit(ig_credit[3]),
    .igf_valid(),
    .igf_sop(),
    .igf_eop(),
    .igf_tag(),
    .igf_desc(),
    .igf_data(),
    .ob_valid(ob_valid[3]),
    .ob_class(ob_class[3]),
    .ob_sop(ob_sop[3]),
    .ob_eop(ob_eop[3]),
    .ob_data(ob_data[3]),
    .ob_keep(ob_keep[3]),
    .ob_seq(ob_seq[3]),
    .ob_slot(ob_slot[3]),
    .ob_info(ob_info[3]),
    .obf_valid(ob_valid[2]),
    .obf_class(ob_class[2]),
    .obf_sop(ob_sop[2]),
    .obf_eop(ob_eop[2]),
    .obf_data(ob_data[2]),
    .obf_keep(ob_keep[2]),
    .obf_seq(ob_seq[2]),
    .obf_slot(ob_slot[2]),
    .obf_info(ob_info[2]),
    .obx_valid(obx3_valid),
    .obx_class(obx3_class),
    .obx_sop(obx3_sop),
    .obx_eop(obx3_eop),
    .obx_data(obx3_data),
    .obx_keep(obx3_keep),
    .obx_seq(obx3_seq),
    .obx_slot(obx3_slot),
    .obx_info(obx3_info),
    .rb_credit(rb_credit[3]),
    .rb_done(rb_done[3]),
    .rb_done_slot(rb_done_slot[3]),
    .rbf_credit(rb_credit[2]),
    .rbf_done(rb_done[2]),
    .rbf_done_slot(rb_done_slot[2]),
    .rbx_credit(rbx3_credit),
    .rbx_done(rbx3_done),
    .rbx_done_slot(rbx3_done_slot)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  reasm_release u_release (
    .clk(clk),
    .rst_n(reset_release),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .ob0_valid(obx1_valid),
    .ob0_class(obx1_class),
    .ob0_sop(obx1_sop),
    .ob0_eop(obx1_eop),
    .ob0_data(obx1_data),
    .ob0_keep(obx1_keep),
    .ob0_seq(obx1_seq),
    .ob0_slot(obx1_slot),
    .ob0_info(obx1_info),
    .ob1_valid(ob_valid[1]),
    .ob1_class(ob_class[1]),
    .ob1_sop(ob_sop[1]),
    .ob1_eop(ob_eop[1]),
    .ob1_data(ob_data[1]),
    .ob1_keep(ob_keep[1]),
    .ob1_seq(ob_seq[1]),
    .ob1_slot(ob_slot[1]),
    .ob1_info(ob_info[1]),
    .ob2_valid(obx3_valid),
    .ob2_class(obx3_class),
    .ob2_sop(obx3_sop),
    .ob2_eop(obx3_eop),
    .ob2_data(obx3_data),
    .ob2_keep(obx3_keep),
    .ob2_seq(obx3_seq),
    .ob2_slot(obx3_slot),
    .ob2_info(obx3_info),
    .ob3_valid(ob_valid[3]),
    .ob3_class(ob_class[3]),
    .ob3_sop(ob_sop[3]),
    .ob3_eop(ob_eop[3]),
    .ob3_data(ob_data[3]),
    .ob3_keep(ob_keep[3]),
    .ob3_seq(ob_seq[3]),
    .ob3_slot(ob_slot[3]),
    .ob3_info(ob_info[3]),
    .rb0_credit(rb_credit[0]),
    .rb0_done(rb_done[0]),
    .rb0_done_slot(rb_done_slot[0]),
    .rb1_credit(rb_credit[1]),
    .rb1_done(rb_done[1]),
    .rb1_done_slot(rb_done_slot[1]),
    .rb2_credit(rb_credit[2]),
    .rb2_done(rb_done[2]),
    .rb2_done_slot(rb_done_slot[2]),
    .rb3_credit(rb_credit[3]),
    .rb3_done(rb_done[3]),
    .rb3_done_slot(rb_done_slot[3]),
    .ps0_valid(ps0_valid),
    .ps0_sop(ps0_sop),
    .ps0_eop(ps0_eop),
    .ps0_data(ps0_data),
    .ps0_keep(ps0_keep),
    .ps0_seq(ps0_seq),
    .ps0_flow(ps0_flow),
    .ps0_state(ps0_state),
    .ps0_credit(ps0_credit),
    .ps1_valid(ps1_valid),
    .ps1_sop(ps1_sop),
    .ps1_eop(ps1_eop),
    .ps1_data(ps1_data),
    .ps1_keep(ps1_keep),
    .ps1_seq(ps1_seq),
    .ps1_flow(ps1_flow),
    .ps1_state(ps1_state),
    .ps1_credit(ps1_credit),
    .sr0_valid(sr0_valid),
    .sr0_flow(sr0_flow),
    .sr0_state(sr0_state),
    .sr1_valid(sr1_valid),
    .sr1_flow(sr1_flow),
    .sr1_state(sr1_state),
    .punt_tvalid(punt_tvalid),
    .punt_tdata(punt_tdata),
    .punt_tkeep(punt_tkeep),
    .punt_tlast(punt_tlast),
    .punt_tuser(punt_tuser),
    .punt_tready(punt_tready)
  );

endmodule
