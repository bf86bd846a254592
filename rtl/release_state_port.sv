// Port of one DFA state RAM: run-start reads, return writes and done to the bank.
module release_state_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        start_valid,
  input  logic [7:0]  start_slot,
  input  logic        start_first,
  output logic        start_take,
  output logic        start_blocked,    // no start this cycle, from registers only

  output logic        run_ready,        // state valid now or in the next cycle
  output logic [63:0] run_state,
  input  logic        run_bind,

  input  logic        write_valid,      // a returned state of this bank waits
  input  logic        write_several,    // more than one waits
  input  logic [7:0]  write_slot,
  input  logic [63:0] write_state,
  output logic        write_take,

  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data,

  output logic        rb_done,
  output logic [7:0]  rb_done_slot
);

  // RUN START
  // A start goes ahead of a single waiting state, whose write then takes the next cycle, in which
  // no start can follow. With two or more waiting, starts wait, which keeps the queue within its
  // entries. A start never reads a slot whose state waits, because the bank sends no run of a flow
  // before its done.
  logic [4:0] awaiting;
  logic       loading;
  logic       ready;
  logic       first;
  logic [63:0] state;
  logic       state_clock;

  assign start_blocked = loading || ready || awaiting == 5'(reasm_pkg::RUN_CAP);
  assign start_take = reset_n && !start_blocked && start_valid && !write_several;
  assign write_take = write_valid && !(start_take && !start_first);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      awaiting <= 5'd0;
      loading <= 1'b0;
      ready <= 1'b0;
      first <= 1'b0;
    end else begin
      awaiting <= awaiting + 5'(start_take) - 5'(write_take);
      loading <= start_take;
      ready <= (loading || ready) && !run_bind;
      if (start_take) begin
        first <= start_first;
      end
    end
  end

  reasm_clock_gate u_state_gate (
    .clk(clk),
    .enable(loading),
    .test_enable(scan_en),
    .gated_clk(state_clock)
  );

  always_ff @(posedge state_clock) begin
    state <= ram_read_data;
  end

  assign run_ready = loading || ready;
  assign run_state = first ? 64'd0 : state;

  // RAM ACCESS
  assign ram_enable = write_take || (start_take && !start_first);
  assign ram_write = write_take;
  assign ram_address = write_take ? write_slot : start_slot;
  assign ram_write_data = write_state;

  // DONE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rb_done <= 1'b0;
    end else begin
      rb_done <= write_take;
    end
    rb_done_slot <= write_slot;
  end

endmodule
