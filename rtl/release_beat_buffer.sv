// Beat buffer of one outbound class of one bank, fed from the release edge register.
module release_beat_buffer #(
  parameter int WIDTH = 330,
  parameter int DEPTH = reasm_pkg::OB_CREDITS_NEAR
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] edge_beat,     // edge register
  input  logic             push,          // the edge register holds a beat of this class
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // ENTRIES
  // Every beat of this class is written at the tail, also when it is popped straight from the
  // edge register in the same cycle.
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clock;
  logic [DEPTH-1:0] tail;           // one-hot

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic [WIDTH-1:0] value;

    reasm_clock_gate u_gate (
      .clk(clk),
      .enable(push && tail[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      value <= edge_beat;
    end

    assign entry[i] = value;
  end

  // POINTERS
  // The head select is one-hot over the entries and the edge register, and it is registered, so
  // the head is one AND-OR away from the flops. While the buffer is empty the head is the edge
  // register, which takes one cycle out of the credit loop.
  logic [DEPTH-1:0]      read;        // one-hot
  logic [DEPTH-1:0]      read_next;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [DEPTH:0]        select;      // one-hot, bit DEPTH is the edge register
  logic                  stored;      // count is not zero

  assign read_next = pop ? {read[DEPTH-2:0], read[DEPTH-1]} : read;
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail <= DEPTH'(1);
      read <= DEPTH'(1);
      count <= '0;
      stored <= 1'b0;
      select <= {1'b1, DEPTH'(0)};
    end else begin
      if (push) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      read <= read_next;
      count <= count_next;
      stored <= count_next != '0;
      select <= count_next != '0 ? {1'b0, read_next} : {1'b1, DEPTH'(0)};
    end
  end

  // HEAD
  assign head_valid = stored || push;

  always_comb begin
    head_data = edge_beat & {WIDTH{select[DEPTH]}};
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry[i] & {WIDTH{select[i]}});
    end
  end

endmodule
