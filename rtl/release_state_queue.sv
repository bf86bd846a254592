// Returned states waiting for their write into the DFA state RAM of their bank.
module release_state_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic [3:0]  accept_a,         // by bank, at most one bit set
  input  logic [3:0]  accept_b,
  input  logic [7:0]  accept_a_slot,
  input  logic [7:0]  accept_b_slot,
  input  logic [63:0] accept_a_state,
  input  logic [63:0] accept_b_state,

  output logic [3:0]  write_valid,      // by bank, a state waits
  output logic [3:0]  write_several,    // by bank, more than one waits
  output logic [7:0]  write_slot [4],
  output logic [63:0] write_state [4],
  input  logic [3:0]  write_take,       // by bank, the write takes the RAM this cycle
  input  logic [3:0]  start_blocked     // by bank, no run start can take the RAM this cycle
);

  // A bank with two or more waiting states writes one a cycle and starts no run, a bank with one
  // writes it within two cycles, and at most two returns arrive a cycle. Under RUN_CAP the states
  // of all banks then take at most 12 entries in a cycle, counting the arrivals and not counting
  // writes that no start can put off. The model of the state queue checks this depth.
  localparam int ENTRIES = 12;
  localparam int ENTRY_BITS = 2 + 8 + 64;

  logic [ENTRIES-1:0]    valid;
  logic [ENTRY_BITS-1:0] entry [ENTRIES];
  logic [ENTRIES-1:0]    entry_clock;
  logic [ENTRIES-1:0]    select [4];
  logic [ENTRIES-1:0]    written;
  logic [ENTRIES-1:0]    reused;
  logic [ENTRIES-1:0]    free;
  logic [ENTRIES-1:0]    take_a;
  logic [ENTRIES-1:0]    take_b;
  logic                  push_a;
  logic                  push_b;
  logic [1:0]            bank_a;
  logic [1:0]            bank_b;

  // WRITE SELECTION
  // Entries carry distinct slots, so a bank may write them in any order.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      select[k] = '0;
      write_several[k] = 1'b0;
      for (int i = ENTRIES - 1; i >= 0; i--) begin
        if (valid[i] && entry[i][ENTRY_BITS-1 -: 2] == 2'(k)) begin
          write_several[k] = write_several[k] || select[k] != '0;
          select[k] = '0;
          select[k][i] = 1'b1;
        end
      end
      write_valid[k] = select[k] != '0;
    end
  end

  // Only a write that no run start can put off frees its entry for this cycle's arrivals, so the
  // allocation does not wait for the start decision. Other writes free theirs a cycle later.
  always_comb begin
    written = '0;
    reused = '0;
    for (int k = 0; k < 4; k++) begin
      if (write_take[k]) begin
        written = written | select[k];
      end
      if (write_several[k] || start_blocked[k]) begin
        reused = reused | select[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_slot[k] = '0;
      write_state[k] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        write_slot[k] = write_slot[k] | (entry[i][71:64] & {8{select[k][i]}});
        write_state[k] = write_state[k] | (entry[i][63:0] & {64{select[k][i]}});
      end
    end
  end

  // ALLOCATION
  assign push_a = accept_a != 4'b0000;
  assign push_b = accept_b != 4'b0000;
  assign bank_a = {accept_a[3] | accept_a[2], accept_a[3] | accept_a[1]};
  assign bank_b = {accept_b[3] | accept_b[2], accept_b[3] | accept_b[1]};
  assign free = ~valid | reused;

  always_comb begin
    logic [ENTRIES-1:0] first;
    logic [ENTRIES-1:0] second;
    first = '0;
    second = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free[i]) begin
        second = first;
        first = '0;
        first[i] = 1'b1;
      end
    end
    take_a = push_a ? first : '0;
    take_b = push_b ? (push_a ? second : first) : '0;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic [ENTRY_BITS-1:0] value;

    reasm_clock_gate u_gate (
      .clk(clk),
      .enable(take_a[i] || take_b[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      if (take_a[i]) begin
        value <= {bank_a, accept_a_slot, accept_a_state};
      end else begin
        value <= {bank_b, accept_b_slot, accept_b_state};
      end
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~written) | take_a | take_b;
    end
  end

endmodule
