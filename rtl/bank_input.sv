// Bank input register and beat buffer, with a header pointer that runs ahead of the data pointer.
module bank_input (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [1:0]   bank_number,    // registered bank_id

  input  logic         ig_valid,
  input  logic         ig_sop,
  input  logic         ig_eop,
  input  logic [2:0]   ig_tag,
  input  logic [63:0]  ig_desc,        // bits 63:61 are zero by definition
  input  logic [255:0] ig_data,
  output logic         ig_credit,

  output logic         header_valid,
  output logic [60:0]  header_desc,
  input  logic         header_take,

  output logic         beat_valid,
  output logic         beat_eop,
  output logic [255:0] beat_data,
  input  logic         beat_take
);

  localparam int DEPTH = reasm_pkg::INGRESS_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // INPUT REGISTER
  logic         in_valid;
  logic         in_sop;
  logic         in_eop;
  logic [2:0]   in_tag;
  logic [60:0]  in_desc;
  logic [255:0] in_data;
  logic         in_clk;

  reasm_clock_gate u_gate_in (.clk(clk), .enable(ig_valid), .test_enable(scan_en), .gated_clk(in_clk));

  always_ff @(posedge clk) begin
    in_valid <= ig_valid & reset_n;
    in_sop <= ig_sop;
    in_eop <= ig_eop;
    in_tag <= ig_tag;
  end

  logic unused_desc;

  assign unused_desc = ^ig_desc[63:61];

  always_ff @(posedge in_clk) begin
    in_desc <= ig_desc[60:0];
    in_data <= ig_data;
  end

  // TAKE
  // Every valid beat is registered, but only this bank's beats are written into the buffer.
  // Release config beats go to the bank that forwards them on its punt class.
  logic in_take;

  assign in_take = in_valid && ((in_tag == {1'b0, bank_number})
                                || (in_tag == reasm_pkg::TAG_RELEASE && bank_number == reasm_pkg::RELEASE_CONFIG_BANK));

  // BUFFER
  logic [DEPTH-1:0] entry_sop;
  logic [DEPTH-1:0] entry_eop;
  logic [60:0]      entry_desc [DEPTH];
  logic [255:0]     entry_data [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] header_pointer;
  logic [POINTER_BITS-1:0] data_pointer;
  logic [POINTER_BITS:0]   filled;          // beats written and not yet taken
  logic [POINTER_BITS:0]   header_ahead;    // beats between data and header pointers

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load;
    logic entry_clk;

    assign load = in_take && (write_pointer == POINTER_BITS'(i));

    reasm_clock_gate u_gate (.clk(clk), .enable(load), .test_enable(scan_en), .gated_clk(entry_clk));

    logic [60:0]  desc_word;
    logic [255:0] data_word;

    always_ff @(posedge entry_clk) begin
      desc_word <= in_desc;
      data_word <= in_data;
    end

    assign entry_desc[i] = desc_word;
    assign entry_data[i] = data_word;

    always_ff @(posedge clk) begin
      if (load) begin
        entry_sop[i] <= in_sop;
        entry_eop[i] <= in_eop;
      end
    end
  end

  // POINTERS
  logic                    header_here;
  logic                    header_skip;
  logic [POINTER_BITS-1:0] header_after;    // next entry after the header pointer
  logic                    header_double;

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    next_pointer = pointer == POINTER_BITS'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  // The header pointer stops on every start beat until the header is taken, then walks the body.
  // It may pass two entries a cycle when the second is a body beat. Headers are taken on even
  // cycles only, so a pointer held a cycle at each packet of an odd number of beats would
  // otherwise never catch up.
  assign header_here = (header_ahead < filled);
  assign header_valid = header_here && entry_sop[header_pointer];
  assign header_desc = entry_desc[header_pointer];
  assign header_skip = header_here && (!entry_sop[header_pointer] || header_take);
  assign header_after = next_pointer(header_pointer);
  assign header_double = header_skip && (header_ahead + 1'b1 < filled) && !entry_sop[header_after];

  assign beat_valid = (header_ahead != '0);
  assign beat_eop = entry_eop[data_pointer];
  assign beat_data = entry_data[data_pointer];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      header_pointer <= '0;
      data_pointer <= '0;
      filled <= '0;
      header_ahead <= '0;
      ig_credit <= 1'b0;
    end else begin
      if (in_take) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (header_double) begin
        header_pointer <= next_pointer(header_after);
      end else if (header_skip) begin
        header_pointer <= header_after;
      end
      if (beat_take) begin
        data_pointer <= next_pointer(data_pointer);
      end
      filled <= filled + (POINTER_BITS + 1)'(in_take) - (POINTER_BITS + 1)'(beat_take);
      header_ahead <= header_ahead + (POINTER_BITS + 1)'(header_skip) + (POINTER_BITS + 1)'(header_double)
                      - (POINTER_BITS + 1)'(beat_take);
      ig_credit <= beat_take;
    end
  end

endmodule
