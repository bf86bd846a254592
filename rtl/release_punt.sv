// Merges the banks' punt records and the release's config answers into the punt stream.
module release_punt (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [3:0]   head_valid,      // class 1 head of each bank
  input  logic [3:0]   head_eop,
  input  logic [255:0] head_data [4],
  input  logic [31:0]  head_keep [4],
  input  logic [31:0]  head_seq [4],
  input  logic [7:0]   head_slot [4],
  input  logic [6:0]   head_info [4],
  output logic [3:0]   head_pop,

  output logic         config_valid,    // a config request at a head
  output logic         config_write,
  output logic [2:0]   config_target,
  output logic [7:0]   config_address,
  output logic [11:0]  config_tag,
  output logic [31:0]  config_wdata,
  input  logic         config_ready,

  input  logic         answer_valid,
  input  logic [31:0]  answer_data,
  input  logic [1:0]   answer_status,
  input  logic [7:0]   answer_address,
  input  logic [11:0]  answer_tag,
  output logic         answer_pop,

  output logic         punt_tvalid,
  output logic [255:0] punt_tdata,
  output logic [31:0]  punt_tkeep,
  output logic         punt_tlast,
  output logic [71:0]  punt_tuser,
  input  logic         punt_tready
);

  localparam int SOURCES = 5;
  localparam int BEAT_BITS = 256 + 32 + 72;

  // CONFIG REQUESTS
  // A request record never joins the stream. The lowest input with one at its head hands it to
  // the release registers, which take it once their answer queue has room.
  logic [3:0]  request_head;
  logic [3:0]  request_select;      // one-hot
  logic [57:0] request;
  logic [3:0]  request_pop;

  always_comb begin
    request_select = 4'b0000;
    request = '0;
    for (int k = 0; k < 4; k++) begin
      request_head[k] = head_valid[k] && head_info[k][reasm_pkg::OB_INFO_REQUEST];
    end
    for (int k = 3; k >= 0; k--) begin
      if (request_head[k]) begin
        request_select = 4'b0001 << k;
      end
    end
    for (int k = 0; k < 4; k++) begin
      request = request | (head_data[k][57:0] & {58{request_select[k]}});
    end
  end

  assign config_valid = request_head != 4'b0000;
  assign config_wdata = request[31:0];
  assign config_address = request[41:34];
  assign config_tag = request[53:42];
  assign config_write = request[54];
  assign config_target = request[57:55];
  assign request_pop = config_valid && config_ready ? request_select : 4'b0000;

  // SOURCE LOCK
  // A source keeps the stream from its first beat to its last, so packets never interleave.
  logic [2:0]           source;
  logic [SOURCES-1:0]   source_select;  // one-hot copy of source
  logic [SOURCES-1:0]   source_valid;
  logic [SOURCES-1:0]   source_last;
  logic                 skid_valid;
  logic                 push;
  logic                 push_last;
  logic                 free;
  logic [SOURCES-1:0]   candidate;
  logic [2:0]           round_robin;
  logic                 choose;
  logic [2:0]           choice;

  assign source_valid = {answer_valid, head_valid & ~request_head};
  assign source_last = {1'b1, head_eop};
  assign push = reset_n && (source_valid & source_select) != '0 && !skid_valid;
  assign push_last = (source_last & source_select) != '0;
  assign free = source_select == '0 || (push && push_last);

  always_comb begin
    candidate = source_valid;
    if (push && push_last) begin
      candidate[source] = 1'b0;
    end
  end

  always_comb begin
    logic [3:0] sum;
    logic [2:0] index;
    choose = 1'b0;
    choice = 3'd0;
    for (int step = SOURCES - 1; step >= 0; step--) begin
      sum = 4'(round_robin) + 4'(step);
      index = sum >= 4'(SOURCES) ? 3'(sum - 4'(SOURCES)) : 3'(sum);
      if (candidate[index]) begin
        choose = 1'b1;
        choice = index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      source <= 3'd0;
      source_select <= '0;
      round_robin <= 3'd0;
    end else if (free) begin
      source_select <= '0;
      if (choose) begin
        source <= choice;
        source_select[choice] <= 1'b1;
        round_robin <= choice == 3'(SOURCES - 1) ? 3'd0 : choice + 3'd1;
      end
    end
  end

  assign head_pop = (push ? source_select[3:0] : 4'b0000) | request_pop;
  assign answer_pop = push && source_select[SOURCES-1];

  // BEAT BUILD
  // The release's own answer takes the layout of a bank's config answer, so one rebuild after the
  // merge serves both. A config answer carries address and tag in its data, and they move to tuser.
  localparam int RAW_BITS = 256 + 32 + 32 + 8 + 6;

  logic [RAW_BITS-1:0]  raw [SOURCES];
  logic [RAW_BITS-1:0]  merged;
  logic [255:0]         merged_data;
  logic [31:0]          merged_keep;
  logic [31:0]          merged_seq;
  logic [7:0]           merged_slot;
  logic [5:0]           merged_info;
  logic                 answer;
  logic [BEAT_BITS-1:0] push_beat;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      raw[k] = {head_data[k], head_keep[k], head_seq[k], head_slot[k], head_info[k][5:0]};
    end
    raw[4] = {202'd0, answer_tag, answer_address, answer_status, answer_data, 32'h0000_001f, 32'd0, 8'd0, 6'd0};
    merged = '0;
    for (int i = 0; i < SOURCES; i++) begin
      merged = merged | (raw[i] & {RAW_BITS{source_select[i]}});
    end
  end

  assign {merged_data, merged_keep, merged_seq, merged_slot, merged_info} = merged;
  assign answer = merged_info[3:0] == reasm_pkg::REASON_CONFIG;

  always_comb begin
    if (answer) begin
      push_beat = {222'd0, merged_data[33:0], merged_keep,
                   1'b0, merged_data[53:42], merged_data[41:34], source, 2'd0, 4'd0, 32'd0, 10'd0};
    end else begin
      push_beat = {merged_data, merged_keep,
                   21'd0, source, merged_info[5:4], merged_info[3:0], merged_seq, source[1:0], merged_slot};
    end
  end

  // SKID AND OUTPUT
  release_punt_output #(.WIDTH(BEAT_BITS)) u_output (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .push(push),
    .push_beat(push_beat),
    .push_last(push_last),
    .skid_valid(skid_valid),
    .punt_tvalid(punt_tvalid),
    .punt_beat({punt_tdata, punt_tkeep, punt_tuser}),
    .punt_tlast(punt_tlast),
    .punt_tready(punt_tready)
  );

endmodule
