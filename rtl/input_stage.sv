// Input stage

module input_stage
  import dpd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [ANTENNAS-1:0]     in_valid,
  input  logic [ANTENNAS*32-1:0]  in_data,

  output logic                    take,
  output logic [7:0]              take_address,
  output logic                    take_young,

  input  logic                    read_valid,
  input  logic [7:0]              read_address,
  input  logic                    read_zero,
  output logic [ANTENNAS*32-1:0]  line_data,

  output logic                    taken_valid,
  output logic [ANTENNAS*32-1:0]  taken_data,

  input  logic                    clear_framing,
  input  logic                    clear_overruns,
  output logic [15:0]             framing_errors,
  output logic [15:0]             overruns,
  output logic [8:0]              history
);

  localparam int LINE_BITS = ANTENNAS * 32;
  localparam int HALF_BITS = LINE_BITS / 2;
  localparam int KEEP_COPIES = 16;
  localparam int KEEP_SLICE = LINE_BITS / KEEP_COPIES;

  logic [4:0] leaf_rst_n;

  dpd_top_reset_fanout #(
    .LEAVES (5)
  ) u_reset_fanout (
    .clk        (clk),
    .rst_n      (rst_n),
    .leaf_rst_n (leaf_rst_n)
  );

  // pin registers
  logic [ANTENNAS-1:0] valid_q;
  logic [LINE_BITS-1:0] data_q;

  always_ff @(posedge clk) begin
    if (!leaf_rst_n[0]) begin
      valid_q <= '0;
    end else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= in_data;
  end

  // group check
  logic [3:0] spacing;
  logic spaced;
  logic all_valid;
  logic framing;
  logic overrun;

  assign all_valid = &valid_q;
  assign spaced = spacing >= 4'(GROUP_SPACING);
  assign take = all_valid && spaced;
  assign framing = (|valid_q) && !all_valid;
  assign overrun = all_valid && !spaced;

  always_ff @(posedge clk) begin
    if (!leaf_rst_n[0]) begin
      spacing <= 4'(GROUP_SPACING);
    end else if (take) begin
      spacing <= 4'd1;
    end else if (!spaced) begin
      spacing <= spacing + 4'd1;
    end
  end

  // error counters
  always_ff @(posedge clk) begin
    if (!leaf_rst_n[1]) begin
      framing_errors <= '0;
    end else if (clear_framing) begin
      framing_errors <= {15'd0, framing};
    end else if (framing && framing_errors != 16'hFFFF) begin
      framing_errors <= framing_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!leaf_rst_n[3]) begin
      overruns <= '0;
    end else if (clear_overruns) begin
      overruns <= {15'd0, overrun};
    end else if (overrun && overruns != 16'hFFFF) begin
      overruns <= overruns + 16'd1;
    end
  end

  // history and line address
  logic [7:0] write_pointer;

  always_ff @(posedge clk) begin
    if (!leaf_rst_n[4]) begin
      history <= '0;
      write_pointer <= '0;
    end else if (take) begin
      write_pointer <= write_pointer + 8'd1;
      if (!history[8]) begin
        history <= history + 9'd1;
      end
    end
  end

  assign take_address = write_pointer;
  assign take_young = !history[8];

  // buffer port, the line write before any read
  logic port_enable;
  logic port_write;
  logic [7:0] port_address;
  logic [LINE_BITS-1:0] write_data;

  always_ff @(posedge clk) begin
    if (!leaf_rst_n[2]) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
    end else begin
      port_enable <= take || read_valid;
      port_write <= take;
    end
  end

  always_ff @(posedge clk) begin
    port_address <= take ? write_pointer : read_address;
  end

  // gate the write data of each buffer half
  for (genvar h = 0; h < 2; h++) begin : g_write
    logic write_clk;

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (take) begin
        write_data[h*HALF_BITS +: HALF_BITS] <= data_q[h*HALF_BITS +: HALF_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!leaf_rst_n[2]) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= take;
    end
  end

  assign taken_data = write_data;

  // input buffer, antennas 0-3 and 4-7
  logic [LINE_BITS-1:0] read_data;

  sram_256x128 u_buffer_low (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (write_data[HALF_BITS-1:0]),
    .read_data  (read_data[HALF_BITS-1:0])
  );

  sram_256x128 u_buffer_high (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (write_data[LINE_BITS-1:HALF_BITS]),
    .read_data  (read_data[LINE_BITS-1:HALF_BITS])
  );

  // read data register, zero for taps before the first group
  logic read_keep;
  (* keep *) logic [KEEP_COPIES-1:0] keep_copy;

  always_ff @(posedge clk) begin
    if (!leaf_rst_n[2]) begin
      read_keep <= 1'b0;
      keep_copy <= '0;
    end else begin
      read_keep <= read_valid && !take && !read_zero;
      keep_copy <= {KEEP_COPIES{read_keep}};
    end
  end

  for (genvar i = 0; i < KEEP_COPIES; i++) begin : g_line
    always_ff @(posedge clk) begin
      line_data[i*KEEP_SLICE +: KEEP_SLICE] <= read_data[i*KEEP_SLICE +: KEEP_SLICE] & {KEEP_SLICE{keep_copy[i]}};
    end
  end

endmodule
