// Output stage

module output_stage
  import dpd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          early_rst_n,
  input  logic                          scan_en,

  input  logic                          taken_valid,
  input  logic                          result_start,
  input  logic [3:0]                    result_tag,

  input  logic [ANTENNAS-1:0]           rs_valid,
  input  logic [ANTENNAS-1:0][31:0]     rs_iq,

  output logic [ANTENNAS-1:0]           out_valid,
  output logic [ANTENNAS*32-1:0]        out_data,

  output logic                          released_valid,
  output logic [ANTENNAS*32-1:0]        released_data,

  output logic                          missing_valid,
  output logic [3:0]                    missing_count
);

  // Cycles from a block start to its row 0 in the result registers: the
  // start reaches the tiles two cycles later, and a row leaves the tile
  // RESULT_OFFSET cycles after that and is registered here once.
  localparam int ROW_ARRIVAL = 2 + RESULT_OFFSET + 1;
  // The taken pulse comes two cycles after the pins; a release copy and the
  // output register follow the delay line.
  localparam int DELAY_STAGES = LATENCY - 4;
  // A row enters its FIFO 54 cycles after its group's pin cycle at the
  // earliest (the block waits for the reads of its newest row, and a lone
  // group for the gathering timeout) and leaves at cycle 93, so at most five
  // groups 8 cycles apart are held at once. Added pipeline stages only
  // shorten the stay.
  localparam int FIFO_DEPTH = 5;
  localparam int DELAY_LEAVES = (DELAY_STAGES + 23) / 24;

  logic [DELAY_LEAVES+5:0] leaf_rst_n;

  dpd_top_reset_fanout #(
    .LEAVES (DELAY_LEAVES + 6)
  ) u_reset_fanout (
    .clk        (clk),
    .rst_n      (rst_n),
    .leaf_rst_n (leaf_rst_n)
  );

  localparam int CONTROL_LEAF = DELAY_LEAVES;
  localparam int FIFO_LEAF = DELAY_LEAVES + 1;
  localparam int OUTPUT_GATE_LEAF = DELAY_LEAVES + 5;

  // result registers
  logic [ANTENNAS-1:0] result_valid;
  logic [ANTENNAS-1:0][31:0] result_iq;

  always_ff @(posedge clk) begin
    if (!leaf_rst_n[CONTROL_LEAF]) begin
      result_valid <= '0;
    end else begin
      result_valid <= rs_valid;
    end
  end

  // A row is read from its result register only in the cycle after its
  // valid, so each antenna's register loads with its valid alone. The gate
  // is the load condition: a select on the 32 bits would load the tile's
  // valid register with over 64 cells.
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_result
    logic result_clk;

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (rs_valid[a]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_iq[a] <= rs_iq[a];
    end
  end

  // Tag of each arriving row. Blocks start at least 32 cycles apart, so at
  // most two wait for their rows at once.
  logic [1:0] block_active;
  logic [1:0][5:0] block_left;
  logic [1:0][3:0] block_tag;
  logic block_pointer;
  logic [3:0] row_tag;

  always_ff @(posedge clk) begin
    if (!leaf_rst_n[CONTROL_LEAF]) begin
      block_active <= '0;
      block_pointer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (block_active[b] && block_left[b] == 6'd0) begin
          block_active[b] <= 1'b0;
        end
      end
      if (result_start) begin
        block_active[block_pointer] <= 1'b1;
        block_pointer <= !block_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (result_start && block_pointer == 1'(b)) begin
        block_left[b] <= 6'(ROW_ARRIVAL + ROWS - 2);
        block_tag[b] <= result_tag;
      end else if (block_left[b] != 6'd0) begin
        block_left[b] <= block_left[b] - 6'd1;
      end
    end
  end

  always_comb begin
    row_tag = '0;
    for (int b = 0; b < 2; b++) begin
      if (block_active[b] && block_left[b] < 6'(ROWS)) begin
        row_tag = block_tag[b] + 4'(ROWS - 1) - block_left[b][3:0];
      end
    end
  end

  // delay line of taken groups
  logic [DELAY_STAGES-1:0] delay;

  for (genvar i = 0; i < DELAY_STAGES; i++) begin : g_delay
    always_ff @(posedge clk) begin
      if (!leaf_rst_n[i / 24]) begin
        delay[i] <= 1'b0;
      end else begin
        delay[i] <= i == 0 ? taken_valid : delay[i > 0 ? i - 1 : 0];
      end
    end
  end

  (* keep *) logic [ANTENNAS-1:0] release_copy;
  logic release_common;
  (* keep *) logic [1:0][3:0] release_tag;

  always_ff @(posedge clk) begin
    if (!leaf_rst_n[CONTROL_LEAF]) begin
      release_copy <= '0;
      release_common <= 1'b0;
    end else begin
      release_copy <= {ANTENNAS{delay[DELAY_STAGES-1]}};
      release_common <= delay[DELAY_STAGES-1];
    end
  end

  // one copy of the release tag for each half of the antennas
  always_ff @(posedge clk) begin
    if (!leaf_rst_n[CONTROL_LEAF]) begin
      release_tag <= '0;
    end else if (release_common) begin
      release_tag[0] <= release_tag[0] + 4'd1;
      release_tag[1] <= release_tag[1] + 4'd1;
    end
  end

  // per-antenna FIFOs and output registers
  logic [ANTENNAS-1:0] hit;

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
    logic nonempty;
    logic [35:0] head;
    logic [3:0] distance;
    logic stale;
    logic pop;

    assign distance = head[35:32] - release_tag[a / 4];
    assign hit[a] = nonempty && distance == 4'd0;
    assign stale = nonempty && distance[3];
    assign pop = release_copy[a] ? hit[a] : stale;

    output_stage_fifo #(
      .DEPTH (FIFO_DEPTH),
      .WIDTH (36)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (leaf_rst_n[FIFO_LEAF + a / 2]),
      .scan_en   (scan_en),
      .push      (result_valid[a]),
      .push_data ({row_tag, result_iq[a]}),
      .pop       (pop),
      .nonempty  (nonempty),
      .head      (head)
    );

    // The leaves assert late, so the pins take the root of the reset tree,
    // which clears them from the second edge of a reset on.
    always_ff @(posedge clk) begin
      out_valid[a] <= release_copy[a] && early_rst_n;
    end

    // The data is zero in every cycle without out_valid, so its clock runs
    // only for a release and the cycle after it, and in reset.
    logic data_clk;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (release_copy[a] || out_valid[a] || !leaf_rst_n[OUTPUT_GATE_LEAF]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      out_data[a*32 +: 32] <= release_copy[a] && hit[a] && early_rst_n ? head[31:0] : '0;
    end
  end

  // results missing at release
  always_ff @(posedge clk) begin
    if (!leaf_rst_n[CONTROL_LEAF]) begin
      missing_valid <= 1'b0;
    end else begin
      missing_valid <= release_common;
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0] missing;
    missing = '0;
    for (int a = 0; a < ANTENNAS; a++) begin
      missing = missing + {3'd0, !hit[a]};
    end
    missing_count <= missing;
  end

  always_ff @(posedge clk) begin
    if (!leaf_rst_n[CONTROL_LEAF]) begin
      released_valid <= 1'b0;
    end else begin
      released_valid <= release_common;
    end
  end

  assign released_data = out_data;

endmodule
