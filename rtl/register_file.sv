// Register file

module register_file
  import dpd_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              cfg_req_valid,
  input  logic                              cfg_req_write,
  input  logic [15:0]                       cfg_req_address,
  input  logic [31:0]                       cfg_req_data,
  output logic                              cfg_rsp_valid,
  output logic [1:0]                        cfg_rsp_status,
  output logic [31:0]                       cfg_rsp_data,

  output logic                              cap_req_valid,
  output logic                              cap_req_write,
  output logic [15:0]                       cap_req_address,
  output logic [31:0]                       cap_req_data,
  input  logic                              cap_rsp_valid,
  input  logic [1:0]                        cap_rsp_status,
  input  logic [31:0]                       cap_rsp_data,

  output logic [2:0]                        selected_set,
  output logic [SETS-1:0][LAYERS-1:0][20:0] layer_tables,
  output logic [SETS-1:0][TAPS*8-1:0]       tap_delays,
  input  logic [SETS-1:0]                   sets_waiting,
  input  logic [SETS-1:0]                   sets_running,

  input  logic [15:0]                       framing_errors,
  input  logic [15:0]                       overruns,
  input  logic [8:0]                        history,
  output logic                              clear_framing,
  output logic                              clear_overruns,
  input  logic                              missing_valid,
  input  logic [3:0]                        missing_count,

  output logic                              post_valid,
  output logic [2:0]                        post_tile,
  output logic [7:0]                        post_address,
  output logic [63:0]                       post_data,
  input  logic                              buffer_full,
  input  logic [2:0]                        buffer_set
);

  localparam int TABLE_LEAVES = SETS * 7;
  localparam int LEAVES = TABLE_LEAVES + 6;
  localparam int OTHER_LEAF = TABLE_LEAVES;
  localparam int DATA_COPIES = 4;
  localparam int SETS_PER_COPY = SETS / DATA_COPIES;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_FRAMING = 16'h0003;
  localparam logic [15:0] ADDRESS_OVERRUNS = 16'h0004;
  localparam logic [15:0] ADDRESS_MISSING = 16'h0005;
  localparam logic [15:0] ADDRESS_HISTORY = 16'h0006;
  localparam logic [15:0] ADDRESS_WEIGHT_ADDR = 16'h0008;
  localparam logic [15:0] ADDRESS_WEIGHT_LOW = 16'h0009;
  localparam logic [15:0] ADDRESS_WEIGHT_HIGH = 16'h000A;
  localparam logic [15:0] ADDRESS_CAPTURE_CONTROL = 16'h0010;
  localparam int MAX_TERMS = 32;
  localparam int LAST_HIDDEN_WORDS = 27;

  // registers named in the request decode
  localparam int NAMED = 11;
  localparam int NAMED_ID = 0;
  localparam int NAMED_CONTROL = 1;
  localparam int NAMED_FRAMING = 3;
  localparam int NAMED_OVERRUNS = 4;
  localparam int NAMED_MISSING = 5;
  localparam int NAMED_HISTORY = 6;
  localparam int NAMED_WEIGHT_ADDR = 7;
  localparam int NAMED_WEIGHT_LOW = 8;
  localparam int NAMED_WEIGHT_HIGH = 9;
  localparam int NAMED_SET = 10;

  logic [LEAVES-1:0] leaf_rst_n;

  dpd_top_reset_fanout #(
    .LEAVES (LEAVES)
  ) u_reset_fanout (
    .clk        (clk),
    .rst_n      (rst_n),
    .leaf_rst_n (leaf_rst_n)
  );

  // request sequence
  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    CHECK_LOAD,
    CHECK_SUM,
    CAPTURE
  } state_t;

  state_t state;
  logic strobe;
  logic is_capture;
  logic is_status;
  logic forward;

  assign strobe = state == IDLE && cfg_req_valid;
  assign is_capture = cfg_req_address[15:4] == 12'h001;
  assign is_status = cfg_req_address == ADDRESS_STATUS;
  assign forward = is_capture || (is_status && !cfg_req_write);

  always_ff @(posedge clk) begin
    if (!leaf_rst_n[OTHER_LEAF]) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (cfg_req_valid) begin
            if (forward) begin
              state <= CAPTURE;
            end else if (cfg_req_write && cfg_req_address == ADDRESS_CONTROL) begin
              state <= CHECK_LOAD;
            end else begin
              state <= DECIDE;
            end
          end
        end
        CHECK_LOAD: state <= CHECK_SUM;
        CHECK_SUM: state <= DECIDE;
        CAPTURE: begin
          if (cap_rsp_valid) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Decode the request and copy its data at the strobe. The fields stay
  // valid until the response, and the copies keep the ring node's request
  // registers and each copy under 32 loads.
  logic request_write;
  logic [NAMED-1:0] named;
  logic [SETS-1:0] set_hit;
  logic [2:0] request_set;
  logic [2:0] request_offset;
  logic [31:0] request_data;
  (* keep *) logic [DATA_COPIES-1:0][31:0] data_copy;
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (strobe),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (strobe) begin
      request_write <= cfg_req_write;
      named[NAMED_ID] <= cfg_req_address == ADDRESS_ID;
      named[NAMED_CONTROL] <= cfg_req_address == ADDRESS_CONTROL;
      named[NAMED_FRAMING] <= cfg_req_address == ADDRESS_FRAMING;
      named[NAMED_OVERRUNS] <= cfg_req_address == ADDRESS_OVERRUNS;
      named[NAMED_MISSING] <= cfg_req_address == ADDRESS_MISSING;
      named[NAMED_HISTORY] <= cfg_req_address == ADDRESS_HISTORY;
      named[NAMED_WEIGHT_ADDR] <= cfg_req_address == ADDRESS_WEIGHT_ADDR;
      named[NAMED_WEIGHT_LOW] <= cfg_req_address == ADDRESS_WEIGHT_LOW;
      named[NAMED_WEIGHT_HIGH] <= cfg_req_address == ADDRESS_WEIGHT_HIGH;
      named[NAMED_SET] <= cfg_req_address[15:6] == 10'b0000_0001_00;
      set_hit <= SETS'(1) << cfg_req_address[5:3];
      request_set <= cfg_req_address[5:3];
      request_offset <= cfg_req_address[2:0];
      request_data <= cfg_req_data;
    end
  end

  for (genvar c = 0; c < DATA_COPIES; c++) begin : g_copy
    logic copy_clk;

    clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (strobe),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (strobe) begin
        data_copy[c] <= cfg_req_data;
      end
    end
  end

  // capture registers, and STATUS bits 1 and 2 read from CAPTURE_CONTROL
  assign cap_req_valid = strobe && forward;
  assign cap_req_write = cfg_req_write && !is_status;
  assign cap_req_address = is_status ? ADDRESS_CAPTURE_CONTROL : cfg_req_address;
  assign cap_req_data = cfg_req_data;

  // stored registers
  logic [2:0] selected;
  (* keep *) logic [2:0] selected_copy;
  logic [SETS-1:0][LAYERS-1:0][20:0] layer;
  logic [SETS-1:0][31:0] taps_own;
  logic [SETS-1:0][15:0] taps_neighbour;
  logic [10:0] weight_address;
  logic [31:0] weight_low;
  logic [15:0] missing_results;

  assign selected_set = selected_copy;
  assign layer_tables = layer;

  for (genvar s = 0; s < SETS; s++) begin : g_taps
    assign tap_delays[s] = {taps_neighbour[s], taps_own[s]};
  end

  // sets in use
  logic [SETS-1:0] in_use;

  assign in_use = sets_waiting | sets_running | (SETS'(1) << selected);

  // table check of the set that CONTROL selects
  logic [LAYERS-1:0][20:0] check_table;
  logic check_valid;
  logic table_valid;

  logic check_clk;

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (state == CHECK_LOAD),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    if (state == CHECK_LOAD) begin
      for (int l = 0; l < LAYERS; l++) begin
        check_table[l] <= layer[request_data[2:0]][l];
      end
    end
  end

  always_comb begin
    logic active;
    logic [LAYERS-1:0] layer_active;
    logic [10:0] total;
    logic [10:0] hidden;
    logic [10:0] words;
    table_valid = 1'b1;
    active = 1'b1;
    total = '0;
    hidden = '0;
    for (int l = 0; l < LAYERS; l++) begin
      active = active && check_table[l][5:0] != 6'd0 && check_table[l][9:6] != 4'd0;
      layer_active[l] = active;
    end
    for (int l = 0; l < LAYERS; l++) begin
      words = 11'(check_table[l][5:0] * check_table[l][9:6]);
      if (layer_active[l]) begin
        total = total + words;
        if (!check_table[l][20]) begin
          hidden = hidden + words;
        end else if ((l < LAYERS - 1 && layer_active[l < LAYERS - 1 ? l + 1 : l]) || check_table[l][9:6] != 4'd1) begin
          table_valid = 1'b0;
        end
      end
    end
    if (total > 11'(BLOCK_WORDS) || hidden > 11'(LAST_HIDDEN_WORDS)) begin
      table_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHECK_SUM) begin
      check_valid <= table_valid;
    end
  end

  // decision on own registers
  logic [1:0] status;
  logic [31:0] read_data;
  logic set_use;
  logic delay_over;

  assign set_use = |(in_use & set_hit);
  assign delay_over = request_data[7:0] > 8'(MAX_DELAY) || request_data[15:8] > 8'(MAX_DELAY) ||
                      (request_offset == 3'd4 &&
                       (request_data[23:16] > 8'(MAX_DELAY) || request_data[31:24] > 8'(MAX_DELAY)));

  always_comb begin
    status = STATUS_ERROR;
    read_data = '0;
    if (named[NAMED_SET]) begin
      for (int s = 0; s < SETS; s++) begin
        if (set_hit[s]) begin
          for (int l = 0; l < LAYERS; l++) begin
            if (request_offset == 3'(l)) begin
              read_data = 32'(layer[s][l]);
            end
          end
          if (request_offset == 3'd4) begin
            read_data = taps_own[s];
          end
          if (request_offset == 3'd5) begin
            read_data = 32'(taps_neighbour[s]);
          end
        end
      end
      if (request_offset < 3'd4) begin
        status = request_write && (set_use || request_data[5:0] > 6'(MAX_TERMS)) ? STATUS_ERROR : STATUS_OK;
      end else if (request_offset < 3'd6) begin
        status = request_write && (set_use || delay_over) ? STATUS_ERROR : STATUS_OK;
      end
    end
    if (named[NAMED_ID]) begin
      read_data = DEVICE_ID;
      status = request_write ? STATUS_ERROR : STATUS_OK;
    end
    if (named[NAMED_CONTROL]) begin
      read_data = 32'(selected);
      status = STATUS_OK;
      if (request_write) begin
        if (!check_valid) begin
          status = STATUS_ERROR;
        end else if (buffer_full && buffer_set == request_data[2:0]) begin
          status = STATUS_BUSY;
        end
      end
    end
    if (named[NAMED_FRAMING]) begin
      read_data = 32'(framing_errors);
      status = STATUS_OK;
    end
    if (named[NAMED_OVERRUNS]) begin
      read_data = 32'(overruns);
      status = STATUS_OK;
    end
    if (named[NAMED_MISSING]) begin
      read_data = 32'(missing_results);
      status = STATUS_OK;
    end
    if (named[NAMED_HISTORY]) begin
      read_data = 32'(history);
      status = request_write ? STATUS_ERROR : STATUS_OK;
    end
    if (named[NAMED_WEIGHT_ADDR]) begin
      read_data = 32'(weight_address);
      status = STATUS_OK;
    end
    if (named[NAMED_WEIGHT_LOW]) begin
      read_data = weight_low;
      status = STATUS_OK;
    end
    if (named[NAMED_WEIGHT_HIGH]) begin
      if (!request_write || |(in_use & (SETS'(1) << weight_address[7:5]))) begin
        status = STATUS_ERROR;
      end else if (buffer_full) begin
        status = STATUS_BUSY;
      end else begin
        status = STATUS_OK;
      end
    end
    if (request_write || status != STATUS_OK) begin
      read_data = '0;
    end
  end

  logic commit;

  assign commit = state == DECIDE && request_write && status == STATUS_OK;

  // own response, one cycle after the decision
  logic own_valid;
  logic [1:0] own_status;
  logic [31:0] own_data;

  always_ff @(posedge clk) begin
    if (!leaf_rst_n[OTHER_LEAF]) begin
      own_valid <= 1'b0;
    end else begin
      own_valid <= state == DECIDE;
    end
  end

  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (state == DECIDE),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (state == DECIDE) begin
      own_status <= status;
      own_data <= read_data;
    end
  end

  always_comb begin
    if (state == CAPTURE) begin
      cfg_rsp_valid = cap_rsp_valid;
      cfg_rsp_status = cap_rsp_status;
      cfg_rsp_data = cap_rsp_data;
      if (is_status) begin
        cfg_rsp_data = cap_rsp_status == STATUS_OK ? {29'd0, cap_rsp_data[4], cap_rsp_data[0], buffer_full} : '0;
      end
    end else begin
      cfg_rsp_valid = own_valid;
      cfg_rsp_status = own_status;
      cfg_rsp_data = own_data;
    end
  end

  // register writes
  logic control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (commit || !leaf_rst_n[OTHER_LEAF + 1]),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!leaf_rst_n[OTHER_LEAF + 1]) begin
      selected <= '0;
      selected_copy <= '0;
      weight_address <= '0;
    end else if (commit) begin
      if (named[NAMED_CONTROL]) begin
        selected <= request_data[2:0];
        selected_copy <= request_data[2:0];
      end
      if (named[NAMED_WEIGHT_ADDR]) begin
        weight_address <= request_data[10:0];
      end
      if (named[NAMED_WEIGHT_HIGH]) begin
        weight_address[4:0] <= weight_address[4:0] + 5'd1;
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_weight_low
    logic low_clk;

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      ((commit && named[NAMED_WEIGHT_LOW]) || !leaf_rst_n[OTHER_LEAF + 2 + h]),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!leaf_rst_n[OTHER_LEAF + 2 + h]) begin
        weight_low[h*16 +: 16] <= '0;
      end else if (commit && named[NAMED_WEIGHT_LOW]) begin
        weight_low[h*16 +: 16] <= request_data[h*16 +: 16];
      end
    end
  end

  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic set_write;

    assign set_write = commit && named[NAMED_SET] && set_hit[s];

    for (genvar l = 0; l < LAYERS; l++) begin : g_layer
      logic layer_clk;

      clock_gate u_layer_gate (
        .clk         (clk),
        .enable      ((set_write && request_offset == 3'(l)) || !leaf_rst_n[s * 7 + l]),
        .test_enable (scan_en),
        .gated_clk   (layer_clk)
      );

      always_ff @(posedge layer_clk) begin
        if (!leaf_rst_n[s * 7 + l]) begin
          layer[s][l] <= '0;
        end else if (set_write && request_offset == 3'(l)) begin
          layer[s][l] <= data_copy[s / SETS_PER_COPY][20:0];
        end
      end
    end

    for (genvar h = 0; h < 2; h++) begin : g_own
      logic own_clk;

      clock_gate u_own_gate (
        .clk         (clk),
        .enable      ((set_write && request_offset == 3'd4) || !leaf_rst_n[s * 7 + 4 + h]),
        .test_enable (scan_en),
        .gated_clk   (own_clk)
      );

      always_ff @(posedge own_clk) begin
        if (!leaf_rst_n[s * 7 + 4 + h]) begin
          taps_own[s][h*16 +: 16] <= '0;
        end else if (set_write && request_offset == 3'd4) begin
          taps_own[s][h*16 +: 16] <= data_copy[s / SETS_PER_COPY][h*16 +: 16];
        end
      end
    end

    logic neighbour_clk;

    clock_gate u_neighbour_gate (
      .clk         (clk),
      .enable      ((set_write && request_offset == 3'd5) || !leaf_rst_n[s * 7 + 6]),
      .test_enable (scan_en),
      .gated_clk   (neighbour_clk)
    );

    always_ff @(posedge neighbour_clk) begin
      if (!leaf_rst_n[s * 7 + 6]) begin
        taps_neighbour[s] <= '0;
      end else if (set_write && request_offset == 3'd5) begin
        taps_neighbour[s] <= data_copy[s / SETS_PER_COPY][15:0];
      end
    end
  end

  // Weight post: the word stays here, and the weight fetch writes it from
  // these registers. No new post can come while the buffer is full.
  always_ff @(posedge clk) begin
    if (!leaf_rst_n[OTHER_LEAF + 4]) begin
      post_valid <= 1'b0;
    end else begin
      post_valid <= commit && named[NAMED_WEIGHT_HIGH];
    end
  end

  logic post_clk;

  clock_gate u_post_gate (
    .clk         (clk),
    .enable      (commit && named[NAMED_WEIGHT_HIGH]),
    .test_enable (scan_en),
    .gated_clk   (post_clk)
  );

  always_ff @(posedge post_clk) begin
    if (commit && named[NAMED_WEIGHT_HIGH]) begin
      post_tile <= weight_address[10:8];
      post_address <= weight_address[7:0];
      post_data <= {request_data, weight_low};
    end
  end

  // counters
  assign clear_framing = commit && named[NAMED_FRAMING];
  assign clear_overruns = commit && named[NAMED_OVERRUNS];

  logic [15:0] missing_base;
  logic [16:0] missing_sum;

  assign missing_base = commit && named[NAMED_MISSING] ? 16'd0 : missing_results;
  assign missing_sum = {1'b0, missing_base} + 17'(missing_valid ? missing_count : 4'd0);

  always_ff @(posedge clk) begin
    if (!leaf_rst_n[OTHER_LEAF + 5]) begin
      missing_results <= '0;
    end else begin
      missing_results <= missing_sum[16] ? 16'hFFFF : missing_sum[15:0];
    end
  end

endmodule
