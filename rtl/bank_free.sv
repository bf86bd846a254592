// Free cells of one data half: a bitmap with two short queues of indices fetched ahead.
module bank_free (
  input  logic       clk,
  input  logic       reset_n,

  output logic [7:0] early_index [2],    // for the classify stage
  output logic [1:0] early_count,
  input  logic [1:0] early_take,

  output logic [7:0] late_index,         // for the cell writer
  output logic       late_valid,
  input  logic       late_take,

  input  logic       release_a,
  input  logic [7:0] release_a_index,
  input  logic       release_b,
  input  logic [7:0] release_b_index
);

  // The classify queue holds four indices, so two taken together are replaced before the next segment.
  localparam int EARLY_DEPTH = 4;

  logic [255:0] bitmap;
  logic [EARLY_DEPTH-1:0][7:0] early_queue;
  logic [2:0]   early_fill;
  logic [7:0]   late_queue;
  logic         late_fill;

  // FIND FIRST FREE
  // Two levels: the first group of 16 with a free cell, then the first free cell in it. Both are
  // kept one-hot, so the bit taken from the bitmap needs no encoder and decoder in its loop.
  logic [15:0]  group_free;
  logic [15:0]  group_below;         // a free group below this one
  logic [15:0]  group_first;
  logic [15:0]  group_bits;
  logic [15:0]  member_below;
  logic [15:0]  member_first;
  logic [3:0]   group;
  logic [3:0]   member;
  logic         found;
  logic [7:0]   found_index;
  logic [255:0] found_bit;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g] = |bitmap[16*g +: 16];
    end
    group_below[0] = 1'b0;
    for (int g = 1; g < 16; g++) begin
      group_below[g] = group_below[g - 1] || group_free[g - 1];
    end
    group_first = group_free & ~group_below;
    group_bits = '0;
    for (int g = 0; g < 16; g++) begin
      group_bits = group_bits | (group_first[g] ? bitmap[16*g +: 16] : 16'd0);
    end
    member_below[0] = 1'b0;
    for (int m = 1; m < 16; m++) begin
      member_below[m] = member_below[m - 1] || group_bits[m - 1];
    end
    member_first = group_bits & ~member_below;
    group = 4'd0;
    member = 4'd0;
    for (int i = 0; i < 16; i++) begin
      group = group | (group_first[i] ? 4'(i) : 4'd0);
      member = member | (member_first[i] ? 4'(i) : 4'd0);
    end
    for (int i = 0; i < 256; i++) begin
      found_bit[i] = group_first[i / 16] & member_first[i % 16];
    end
    found = |group_free;
    found_index = {group, member};
  end

  // QUEUES
  logic [2:0] early_after;
  logic       late_after;
  logic       to_early;
  logic       to_late;
  logic       early_to_late;

  assign early_after = early_fill - 3'(early_take);
  assign late_after = late_fill && !late_take;
  // The writer's queue is served first once the classify queue holds two indices.
  assign to_late = found && !late_after && (early_after >= 3'd2);
  assign to_early = found && !to_late && (early_after != 3'(EARLY_DEPTH));
  // With the bitmap empty, the writer takes the newest index fetched ahead. Classify takes from the
  // oldest, and both stay within the promised cells, so they never take the same index.
  assign early_to_late = !found && !late_after && (early_after != 3'd0);

  assign early_index[0] = early_queue[0];
  assign early_index[1] = early_queue[1];
  assign early_count = (early_fill >= 3'd2) ? 2'd2 : early_fill[1:0];
  assign late_index = late_queue;
  assign late_valid = late_fill;

  // BITMAP
  function automatic logic [255:0] one_hot(input logic [7:0] index);
    logic [15:0] high;
    logic [15:0] low;
    high = 16'd1 << index[7:4];
    low = 16'd1 << index[3:0];
    for (int i = 0; i < 256; i++) begin
      one_hot[i] = high[i / 16] & low[i % 16];
    end
  endfunction

  // Released cells join the bitmap a cycle after they are freed, because the reader's releases
  // come late in the cycle from its sequencer.
  logic         release_a_late;
  logic [7:0]   release_a_index_late;
  logic         release_b_late;
  logic [7:0]   release_b_index_late;
  logic [255:0] taken_bit;
  logic [255:0] released_bits;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_a_late <= 1'b0;
      release_b_late <= 1'b0;
    end else begin
      release_a_late <= release_a;
      release_b_late <= release_b;
    end
    release_a_index_late <= release_a_index;
    release_b_index_late <= release_b_index;
  end

  assign taken_bit = (to_early || to_late) ? found_bit : '0;
  assign released_bits = (release_a_late ? one_hot(release_a_index_late) : '0)
                         | (release_b_late ? one_hot(release_b_index_late) : '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bitmap <= '1;
      early_fill <= 3'd0;
      late_fill <= 1'b0;
    end else begin
      bitmap <= (bitmap & ~taken_bit) | released_bits;
      early_fill <= early_after + 3'(to_early) - 3'(early_to_late);
      late_fill <= late_after || to_late || early_to_late;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < EARLY_DEPTH; i++) begin
      if (early_take == 2'd1 && i + 1 < EARLY_DEPTH) begin
        early_queue[i] <= early_queue[(i + 1) % EARLY_DEPTH];
      end else if (early_take == 2'd2 && i + 2 < EARLY_DEPTH) begin
        early_queue[i] <= early_queue[(i + 2) % EARLY_DEPTH];
      end
      if (to_early && early_after == 3'(i)) begin
        early_queue[i] <= found_index;
      end
    end
    if (to_late) begin
      late_queue <= found_index;
    end
    if (early_to_late) begin
      late_queue <= early_queue[2'(early_after - 3'd1)];
    end
  end

endmodule
