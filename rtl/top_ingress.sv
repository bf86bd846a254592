// Ingress: edge register, target tag, the ingress register to banks 0 and 2, and the shared credits.
module top_ingress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [63:0]  in_desc,
  input  logic [255:0] in_data,
  output logic         in_credit,

  output logic         ig_valid_north,  // bank 0: tags 0, 1 and the release
  output logic         ig_valid_south,  // bank 2: tags 2 and 3
  output logic         ig_sop,
  output logic         ig_eop,
  output logic [2:0]   ig_tag,
  output logic [63:0]  ig_desc,
  output logic [255:0] ig_data,
  input  logic [3:0]   ig_credit
);

  // EDGE REGISTER
  logic         edge_valid;
  logic         edge_sop;
  logic         edge_eop;
  logic [63:0]  edge_desc;
  logic [255:0] edge_data;

  always_ff @(posedge clk) begin
    edge_valid <= in_valid;
    edge_sop <= in_sop;
    edge_eop <= in_eop;
    edge_desc <= in_desc;
    edge_data <= in_data;
  end

  // TARGET TAG
  // Config goes by its target, everything else by the bank bits of the flow. Later beats of a
  // packet carry the tag of its first beat.
  logic [2:0] kind;
  logic       config_packet;
  logic [2:0] sop_tag;
  logic [2:0] packet_tag;
  logic [2:0] beat_tag;
  logic       south;
  logic       write;

  assign kind = edge_desc[reasm_pkg::DESC_KIND_LSB +: 3];
  assign config_packet = kind == reasm_pkg::KIND_CONFIG_WRITE || kind == reasm_pkg::KIND_CONFIG_READ;
  assign sop_tag = !config_packet ? {1'b0, edge_desc[9:8]} :
                   edge_desc[2] ? reasm_pkg::TAG_RELEASE : {1'b0, edge_desc[1:0]};
  assign beat_tag = edge_sop ? sop_tag : packet_tag;
  assign south = beat_tag == 3'd2 || beat_tag == 3'd3;
  assign write = reset_n && edge_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_tag <= 3'd0;
    end else if (write && edge_sop) begin
      packet_tag <= sop_tag;
    end
  end

  // INGRESS REGISTER
  // One set of nets serves bank 0 and bank 2, and each has its own valid.
  logic ingress_clock;

  reasm_clock_gate u_ingress_gate (
    .clk(clk),
    .enable(write),
    .test_enable(scan_en),
    .gated_clk(ingress_clock)
  );

  always_ff @(posedge ingress_clock) begin
    ig_sop <= edge_sop;
    ig_eop <= edge_eop;
    ig_tag <= beat_tag;
    ig_desc <= edge_desc;
    ig_data <= edge_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ig_valid_north <= 1'b0;
      ig_valid_south <= 1'b0;
    end else begin
      ig_valid_north <= write && !south;
      ig_valid_south <= write && south;
    end
  end

  // INGRESS CREDITS
  // Credits owed to the tracker start at the depth of a bank's input buffer and go out one a
  // cycle. Each bank returns one per beat it takes, up to four in a cycle.
  logic [3:0] bank_credit;
  logic [2:0] returned;
  logic [4:0] owed;
  logic       pulse;

  assign returned = 3'(bank_credit[0]) + 3'(bank_credit[1]) + 3'(bank_credit[2]) + 3'(bank_credit[3]);
  assign pulse = owed != 5'd0 || bank_credit != 4'b0000;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_credit <= 4'b0000;
      owed <= 5'(reasm_pkg::INGRESS_CREDITS);
      in_credit <= 1'b0;
    end else begin
      bank_credit <= ig_credit;
      owed <= owed + 5'(returned) - 5'(pulse);
      in_credit <= pulse;
    end
  end

endmodule
