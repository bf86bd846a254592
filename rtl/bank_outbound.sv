// Outbound port: two sources share one beat a cycle, each class with its own credits and packet lock.
module bank_outbound (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         far,            // the beats pass the next bank's feedthrough

  input  logic         source_valid [2],
  input  logic         source_class [2],
  input  logic         source_sop [2],
  input  logic         source_eop [2],
  input  logic [255:0] source_data [2],
  input  logic [31:0]  source_keep [2],
  input  logic [31:0]  source_seq [2],
  input  logic [7:0]   source_slot [2],
  input  logic [7:0]   source_info [2],
  output logic         source_ready [2],

  input  logic [1:0]   rb_credit,

  output logic         ob_valid,
  output logic         ob_class,
  output logic         ob_sop,
  output logic         ob_eop,
  output logic [255:0] ob_data,
  output logic [31:0]  ob_keep,
  output logic [31:0]  ob_seq,
  output logic [7:0]   ob_slot,
  output logic [7:0]   ob_info
);

  // CREDITS AND LOCKS
  logic [1:0][3:0] credits;     // without the credit registered at the port this cycle
  logic [1:0] credit_back;     // returned credits, registered at the port
  logic       credit_left [2];
  logic [1:0] locked;
  logic [1:0] owner;
  logic       allowed [2];
  logic       eligible [2];
  logic       favour;
  logic       chosen;
  logic       send;
  logic [1:0][3:0] credits_start;

  // Runs get more credits, because their beats also wait for the state read in the release.
  assign credits_start[reasm_pkg::OB_CLASS_PUNT] =
      far ? 4'(reasm_pkg::OB_CREDITS_FAR) : 4'(reasm_pkg::OB_CREDITS_NEAR);
  assign credits_start[reasm_pkg::OB_CLASS_RUN] =
      credits_start[reasm_pkg::OB_CLASS_PUNT] + 4'(reasm_pkg::OB_RUN_WAIT);

  // A returned credit is registered at the port and counts at once, through credit_left, so the
  // credit loop is as short as if the port fed the counter.
  for (genvar c = 0; c < 2; c++) begin : g_left
    assign credit_left[c] = (credits[c] != 4'd0) || credit_back[c];
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      allowed[s] = credit_left[source_class[s]] && (!locked[source_class[s]] || owner[source_class[s]] == 1'(s));
      eligible[s] = source_valid[s] && allowed[s];
    end
    chosen = eligible[1] && (!eligible[0] || favour);
    send = eligible[0] || eligible[1];
  end

  logic       taken [2];

  for (genvar c = 0; c < 2; c++) begin : g_taken
    assign taken[c] = send && source_class[chosen] == 1'(c);
  end

  // A ready does not look at its own valid, which arrives late from the writer's sequencer.
  // It equals the grant whenever the source is valid.
  assign source_ready[0] = allowed[0] && !(eligible[1] && favour);
  assign source_ready[1] = allowed[1] && (!eligible[0] || favour);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_back <= 2'b00;
    end else begin
      credit_back <= rb_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits[0] <= credits_start[0];
      credits[1] <= credits_start[1];
      locked[0] <= 1'b0;
      locked[1] <= 1'b0;
      favour <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        credits[c] <= credits[c] + 4'(credit_back[c]) - 4'(taken[c]);
        if (taken[c]) begin
          locked[c] <= !source_eop[chosen];
          owner[c] <= chosen;
        end
      end
      if (send) begin
        favour <= !chosen;
      end
    end
  end

  // OUTPUT REGISTER
  logic out_clk;

  reasm_clock_gate u_gate_out (.clk(clk), .enable(send), .test_enable(scan_en), .gated_clk(out_clk));

  always_ff @(posedge clk) begin
    ob_valid <= send && reset_n;
  end

  always_ff @(posedge out_clk) begin
    ob_class <= source_class[chosen];
    ob_sop <= source_sop[chosen];
    ob_eop <= source_eop[chosen];
    ob_data <= source_data[chosen];
    ob_keep <= source_keep[chosen];
    ob_seq <= source_seq[chosen];
    ob_slot <= source_slot[chosen];
    ob_info <= source_info[chosen];
  end

endmodule
