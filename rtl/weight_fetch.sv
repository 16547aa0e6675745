// Weight fetch

module weight_fetch
  import dpd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          bank_read,
  input  logic                          bank_used,
  input  logic [7:0]                    bank_address,

  input  logic                          post_valid,
  input  logic [2:0]                    post_tile,
  input  logic [7:0]                    post_address,
  input  logic [63:0]                   post_data,
  output logic                          buffer_full,
  output logic                          word_waiting,
  output logic [2:0]                    buffer_set,

  output logic [ANTENNAS-1:0][63:0]     wt_data
);

  localparam int READ_COPIES = 4;
  localparam int READ_SLICE = 64 / READ_COPIES;

  logic [2:0] leaf_rst_n;

  dpd_top_reset_fanout #(
    .LEAVES (3)
  ) u_reset_fanout (
    .clk        (clk),
    .rst_n      (rst_n),
    .leaf_rst_n (leaf_rst_n)
  );

  // Posted word. Its tile, address and data stay in the register file's
  // post registers until the bank write, since no post comes while full.
  logic buffer_waiting;
  logic buffer_writing;
  logic write_now;

  assign write_now = buffer_waiting && !bank_read;
  assign buffer_full = buffer_waiting || buffer_writing;
  assign word_waiting = buffer_waiting;
  assign buffer_set = post_address[7:5];

  always_ff @(posedge clk) begin
    if (!leaf_rst_n[0]) begin
      buffer_waiting <= 1'b0;
      buffer_writing <= 1'b0;
    end else begin
      buffer_writing <= write_now;
      if (post_valid) begin
        buffer_waiting <= 1'b1;
      end else if (write_now) begin
        buffer_waiting <= 1'b0;
      end
    end
  end

  // one bank per tile, block reads before the posted write
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_bank
    logic port_enable;
    logic port_write;
    logic [7:0] port_address;
    logic word_used;
    (* keep *) logic [READ_COPIES-1:0] used_copy;
    logic [63:0] read_data;

    always_ff @(posedge clk) begin
      if (!leaf_rst_n[1 + a / 4]) begin
        port_enable <= 1'b0;
        port_write <= 1'b0;
        word_used <= 1'b0;
        used_copy <= '0;
      end else begin
        port_enable <= bank_read || (write_now && post_tile == 3'(a));
        port_write <= !bank_read && write_now && post_tile == 3'(a);
        word_used <= bank_used;
        used_copy <= {READ_COPIES{word_used}};
      end
    end

    always_ff @(posedge clk) begin
      port_address <= bank_read ? bank_address : post_address;
    end

    sram_256x64 u_bank (
      .clk        (clk),
      .enable     (port_enable),
      .write      (port_write),
      .address    (port_address),
      .write_data (post_data),
      .read_data  (read_data)
    );

    // words outside the program go to the tile as zero
    for (genvar i = 0; i < READ_COPIES; i++) begin : g_word
      always_ff @(posedge clk) begin
        wt_data[a][i*READ_SLICE +: READ_SLICE] <= read_data[i*READ_SLICE +: READ_SLICE] & {READ_SLICE{used_copy[i]}};
      end
    end
  end

endmodule
