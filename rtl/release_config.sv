// Release registers and the answers to config packets for the release and for unknown targets.
module release_config (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        config_valid,
  input  logic        config_write,
  input  logic [2:0]  config_target,
  input  logic [7:0]  config_address,
  input  logic [11:0] config_tag,
  input  logic [31:0] config_wdata,
  output logic        config_ready,

  input  logic [1:0]  run_count,
  input  logic [1:0]  return_count,
  input  logic [1:0]  dropped_count,

  output logic        answer_valid,
  output logic [31:0] answer_data,
  output logic [1:0]  answer_status,
  output logic [7:0]  answer_address,
  output logic [11:0] answer_tag,
  input  logic        answer_pop
);

  localparam int DEPTH = reasm_pkg::RELEASE_ANSWER_DEPTH;
  localparam int ANSWER_BITS = 32 + 2 + 8 + 12;

  // REQUEST REGISTER
  logic        request_valid;
  logic        request_write;
  logic [2:0]  request_target;
  logic [7:0]  request_address;
  logic [11:0] request_tag;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    request_valid <= config_valid && config_ready;
    request_write <= config_write;
    request_target <= config_target;
    request_address <= config_address;
    request_tag <= config_tag;
    request_wdata <= config_wdata;
  end

  // REGISTERS
  // The event counts are registered first, because they come from deep arbitration logic.
  logic [1:0]  run_step;
  logic [1:0]  return_step;
  logic [1:0]  dropped_step;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_step <= 2'd0;
      return_step <= 2'd0;
      dropped_step <= 2'd0;
    end else begin
      run_step <= run_count;
      return_step <= return_count;
      dropped_step <= dropped_count;
    end
  end

  logic [31:0] runs;
  logic [31:0] returns;
  logic [31:0] dropped_returns;
  logic [31:0] scratch;
  logic        runs_clock;
  logic        returns_clock;
  logic        dropped_clock;
  logic        scratch_clock;
  logic        request;
  logic        scratch_write;

  assign request = reset_n && request_valid;
  assign scratch_write = request && request_write && request_target == reasm_pkg::TARGET_RELEASE &&
                         request_address == reasm_pkg::RELEASE_SCRATCH;

  reasm_clock_gate u_runs_gate (
    .clk(clk),
    .enable(!reset_n || run_step != 2'd0),
    .test_enable(scan_en),
    .gated_clk(runs_clock)
  );

  reasm_clock_gate u_returns_gate (
    .clk(clk),
    .enable(!reset_n || return_step != 2'd0),
    .test_enable(scan_en),
    .gated_clk(returns_clock)
  );

  reasm_clock_gate u_dropped_gate (
    .clk(clk),
    .enable(!reset_n || dropped_step != 2'd0),
    .test_enable(scan_en),
    .gated_clk(dropped_clock)
  );

  reasm_clock_gate u_scratch_gate (
    .clk(clk),
    .enable(!reset_n || scratch_write),
    .test_enable(scan_en),
    .gated_clk(scratch_clock)
  );

  always_ff @(posedge runs_clock) begin
    if (!reset_n) begin
      runs <= 32'd0;
    end else begin
      runs <= runs + 32'(run_step);
    end
  end

  always_ff @(posedge returns_clock) begin
    if (!reset_n) begin
      returns <= 32'd0;
    end else begin
      returns <= returns + 32'(return_step);
    end
  end

  always_ff @(posedge dropped_clock) begin
    if (!reset_n) begin
      dropped_returns <= 32'd0;
    end else begin
      dropped_returns <= dropped_returns + 32'(dropped_step);
    end
  end

  always_ff @(posedge scratch_clock) begin
    if (!reset_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= request_wdata;
    end
  end

  // ANSWER
  logic [31:0] read_data;
  logic [1:0]  status;

  always_comb begin
    read_data = 32'd0;
    status = reasm_pkg::STATUS_OK;
    if (request_target != reasm_pkg::TARGET_RELEASE) begin
      status = reasm_pkg::STATUS_NO_TARGET;
    end else begin
      case (request_address)
        reasm_pkg::RELEASE_RUNS: read_data = runs;
        reasm_pkg::RELEASE_RETURNS: read_data = returns;
        reasm_pkg::RELEASE_DROPPED_RETURNS: read_data = dropped_returns;
        reasm_pkg::RELEASE_SCRATCH: read_data = request_write ? request_wdata : scratch;
        default: status = reasm_pkg::STATUS_UNKNOWN_ADDRESS;
      endcase
    end
  end

  // ANSWER QUEUE
  // A request is taken only while the queue has room for its answer and for the answer of the
  // request already in the register.
  logic [ANSWER_BITS-1:0] answer_entry [DEPTH];
  logic [DEPTH-1:0]       answer_clock;
  logic                   answer_write;
  logic                   answer_read;
  logic [1:0]             answer_count;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_answer
    reasm_clock_gate u_gate (
      .clk(clk),
      .enable(request && answer_write == 1'(i)),
      .test_enable(scan_en),
      .gated_clk(answer_clock[i])
    );

    logic [ANSWER_BITS-1:0] value;

    always_ff @(posedge answer_clock[i]) begin
      value <= {read_data, status, request_address, request_tag};
    end

    assign answer_entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answer_write <= 1'b0;
      answer_read <= 1'b0;
      answer_count <= 2'd0;
    end else begin
      if (request) begin
        answer_write <= !answer_write;
      end
      if (answer_pop) begin
        answer_read <= !answer_read;
      end
      answer_count <= answer_count + 2'(request) - 2'(answer_pop);
    end
  end

  assign config_ready = reset_n && 3'(answer_count) + 3'(request) < 3'(DEPTH);
  assign answer_valid = answer_count != 2'd0;
  assign {answer_data, answer_status, answer_address, answer_tag} = answer_entry[answer_read];

endmodule
