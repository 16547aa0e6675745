// Sequencer

module sequencer
  import dpd_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               block_ready,
  input  logic [2:0]                         block_set,
  input  logic [2:0]                         block_rows,
  input  logic [3:0]                         block_tag,
  output logic                               block_start,
  output logic [5:0]                         free_in,
  input  logic                               hold_allowed,
  input  logic                               post_valid,
  input  logic                               word_waiting,

  input  logic [SETS-1:0][LAYERS-1:0][20:0]  layer_tables,

  output logic                               bank_read,
  output logic                               bank_used,
  output logic [7:0]                         bank_address,

  output logic [ANTENNAS-1:0]                sq_start,
  output logic [ANTENNAS-1:0][ROWS-1:0]      sq_rows,
  output logic [ANTENNAS-1:0]                sq_first,
  output logic [ANTENNAS-1:0]                sq_last,
  output logic [ANTENNAS-1:0][4:0]           sq_shift,
  output logic [ANTENNAS-1:0]                sq_relu,
  output logic [ANTENNAS-1:0]                sq_out,
  output logic [ANTENNAS-1:0][3:0]           sq_dest,

  output logic                               result_start,
  output logic [3:0]                         result_tag,

  output logic [SETS-1:0]                    sets_running
);

  logic [2:0] leaf_rst_n;

  dpd_top_reset_fanout #(
    .LEAVES (3)
  ) u_reset_fanout (
    .clk        (clk),
    .rst_n      (rst_n),
    .leaf_rst_n (leaf_rst_n)
  );

  // layer table fields
  function automatic logic [5:0] terms_of(input logic [20:0] layer);
    return layer[5:0];
  endfunction

  function automatic logic [3:0] rounds_of(input logic [20:0] layer);
    return layer[9:6];
  endfunction

  // Load the waiting block's table ahead of its start. Its set cannot be
  // written while the block waits, so the copy and its length settle four
  // cycles after the feeder changes block_set, and a block's reads take
  // longer than that.
  // The one-hot select has two copies per layer, for the low and high
  // fields, to keep each select register under 32 loads.
  (* keep *) logic [LAYERS-1:0][1:0][SETS-1:0] pending_select;
  logic [LAYERS-1:0][20:0] pending_table;
  logic [5:0] pending_length;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      for (int s = 0; s < SETS; s++) begin
        pending_select[l][0][s] <= block_set == 3'(s);
        pending_select[l][1][s] <= block_set == 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      pending_table[l] <= '0;
      for (int s = 0; s < SETS; s++) begin
        if (pending_select[l][0][s]) begin
          pending_table[l][10:0] <= layer_tables[s][l][10:0];
        end
        if (pending_select[l][1][s]) begin
          pending_table[l][20:11] <= layer_tables[s][l][20:11];
        end
      end
    end
  end

  // program length, the table ends at the first layer without terms or rounds
  logic [LAYERS-1:0][9:0] layer_words;
  logic [10:0] length_sum;

  always_ff @(posedge clk) begin
    logic active;
    active = 1'b1;
    for (int l = 0; l < LAYERS; l++) begin
      active = active && terms_of(pending_table[l]) != 6'd0 && rounds_of(pending_table[l]) != 4'd0;
      layer_words[l] <= active ? 10'(terms_of(pending_table[l]) * rounds_of(pending_table[l])) : 10'd0;
    end
  end

  always_comb begin
    length_sum = '0;
    for (int l = 0; l < LAYERS; l++) begin
      length_sum = length_sum + 11'(layer_words[l]);
    end
  end

  always_ff @(posedge clk) begin
    pending_length <= length_sum > 11'(BLOCK_WORDS) ? 6'(BLOCK_WORDS) : length_sum[5:0];
  end

  // block start and bank read address, one word a cycle
  logic running;
  logic [4:0] word;
  logic [2:0] run_set;
  logic [5:0] run_length;

  logic block_hold;

  assign block_start = block_ready && !running && !block_hold;
  assign free_in = running ? 6'(BLOCK_WORDS) - {1'b0, word} : 6'd0;

  // Hold a ready block for one cycle while a posted word waits, so that the
  // word is written in a cycle without bank reads. The flag is set a cycle
  // ahead, off the block start path. It is exact wherever a block is ready
  // and none runs, because then no block started in the cycle before. A group
  // taken in the held cycle waits and joins the next block.
  always_ff @(posedge clk) begin
    if (!leaf_rst_n[0]) begin
      block_hold <= 1'b0;
    end else begin
      block_hold <= hold_allowed && (post_valid || (word_waiting && running));
    end
  end

  // every word of a started block is read, and words past the program go out as zero
  assign bank_read = block_start || running;
  assign bank_used = block_start ? pending_length != 6'd0 : running && {1'b0, word} < run_length;
  assign bank_address = block_start ? {block_set, 5'd0} : {run_set, word};

  always_ff @(posedge clk) begin
    if (!leaf_rst_n[0]) begin
      running <= 1'b0;
      word <= '0;
      run_set <= '0;
      run_length <= '0;
    end else if (block_start) begin
      running <= 1'b1;
      word <= 5'd1;
      run_set <= block_set;
      run_length <= pending_length;
    end else if (running) begin
      word <= word + 5'd1;
      if (word == 5'(BLOCK_WORDS - 1)) begin
        running <= 1'b0;
      end
    end
  end

  assign sets_running = running ? SETS'(1) << run_set : '0;

  // layer walk, one cycle behind the bank address
  // The copied table shifts down one layer at each layer change, so the
  // current layer is always entry 0 and no wide select is needed.
  logic [LAYERS-1:0][20:0] run_table;
  logic walk_active;
  logic [3:0] walk_round;
  logic [5:0] walk_term;
  logic [4:0] walk_word;
  logic term_last;
  logic round_last;
  logic layer_done;

  assign term_last = walk_term == terms_of(run_table[0]) - 6'd1;
  assign round_last = walk_round == rounds_of(run_table[0]) - 4'd1;
  assign layer_done = walk_active && term_last && round_last;

  logic table_clk;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (block_start || layer_done),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (block_start) begin
      run_table <= pending_table;
    end else if (layer_done) begin
      run_table <= {21'd0, run_table[LAYERS-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!leaf_rst_n[1]) begin
      walk_active <= 1'b0;
    end else if (block_start) begin
      walk_active <= pending_length != 6'd0;
    end else if (walk_active) begin
      if (walk_word == 5'(BLOCK_WORDS - 1)) begin
        walk_active <= 1'b0;
      end else if (layer_done && (terms_of(run_table[1]) == 6'd0 || rounds_of(run_table[1]) == 4'd0)) begin
        walk_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      walk_round <= '0;
      walk_term <= '0;
      walk_word <= '0;
    end else begin
      walk_word <= walk_word + 5'd1;
      if (!term_last) begin
        walk_term <= walk_term + 6'd1;
      end else begin
        walk_term <= '0;
        if (!round_last) begin
          walk_round <= walk_round + 4'd1;
        end else begin
          walk_round <= '0;
        end
      end
    end
  end

  // word control, registered once here and once per tile
  logic start_q;
  logic [ROWS-1:0] rows_q;
  logic first_q;
  logic last_q;
  logic [4:0] shift_q;
  logic relu_q;
  logic out_q;
  logic [3:0] dest_q;

  always_ff @(posedge clk) begin
    if (!leaf_rst_n[2]) begin
      start_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      start_q <= block_start;
      first_q <= walk_active && walk_term == 6'd0;
      last_q <= walk_active && term_last;
    end
  end

  always_ff @(posedge clk) begin
    rows_q <= ROWS'((5'd1 << block_rows) - 5'd1);
    shift_q <= walk_active ? run_table[0][18:14] : '0;
    relu_q <= walk_active && run_table[0][19];
    out_q <= walk_active && run_table[0][20];
    dest_q <= walk_active ? run_table[0][13:10] + {walk_round[1:0], 2'b00} : '0;
  end

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_tile_control
    always_ff @(posedge clk) begin
      if (!leaf_rst_n[2]) begin
        sq_start[a] <= 1'b0;
        sq_first[a] <= 1'b0;
        sq_last[a] <= 1'b0;
      end else begin
        sq_start[a] <= start_q;
        sq_first[a] <= first_q;
        sq_last[a] <= last_q;
      end
    end

    always_ff @(posedge clk) begin
      sq_rows[a] <= rows_q;
      sq_shift[a] <= shift_q;
      sq_relu[a] <= relu_q;
      sq_out[a] <= out_q;
      sq_dest[a] <= dest_q;
    end
  end

  // block tag for the output stage
  assign result_start = block_start;
  assign result_tag = block_tag;

endmodule
