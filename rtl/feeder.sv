// Feeder

module feeder
  import dpd_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              take,
  input  logic [7:0]                        take_address,
  input  logic                              take_young,
  input  logic [2:0]                        selected_set,
  input  logic [SETS-1:0][TAPS*8-1:0]       tap_delays,

  output logic                              read_valid,
  output logic [7:0]                        read_address,
  output logic                              read_zero,
  input  logic [ANTENNAS*32-1:0]            line_data,

  output logic [ANTENNAS-1:0]               fd_valid,
  output logic [ANTENNAS-1:0][ROWS*TAPS-1:0] fd_slot,
  output logic [ANTENNAS-1:0][95:0]         fd_iq,

  output logic                              block_ready,
  output logic [2:0]                        block_set,
  output logic [2:0]                        block_rows,
  output logic [3:0]                        block_tag,
  input  logic                              block_start,
  input  logic [5:0]                        free_in,
  output logic                              hold_allowed,

  output logic [SETS-1:0]                   sets_waiting
);

  // Closing on the timeout waits until the sequencer is at most this many
  // cycles from taking a block, so that a lone group cannot queue blocks
  // behind a running one at rates just below one block per 32 cycles.
  localparam int CLOSE_AHEAD = 4;
  // A start may be held for a posted word while the block's oldest group
  // has waited at most this long.
  localparam int HOLD_AGE = 38;
  localparam int DEPTH = 8;
  localparam int SLOT_BITS = ROWS * TAPS;

  logic [3:0] leaf_rst_n;

  dpd_top_reset_fanout #(
    .LEAVES (4)
  ) u_reset_fanout (
    .clk        (clk),
    .rst_n      (rst_n),
    .leaf_rst_n (leaf_rst_n)
  );

  // group records, oldest at head
  logic [DEPTH-1:0][7:0] entry_address;
  logic [DEPTH-1:0] entry_young;
  logic [DEPTH-1:0][2:0] entry_set;
  logic [DEPTH-1:0][6:0] entry_stamp;
  logic [DEPTH-1:0] entry_first;
  logic [DEPTH-1:0] entry_valid;
  logic [2:0] head;
  logic [3:0] count;
  logic [6:0] now;

  // feeding block, the one whose rows fill the tile staging
  logic [2:0] feed_rows;
  logic feed_closed;
  logic [2:0] feed_set;
  logic [2:0] read_row;
  logic [2:0] read_tap;
  logic read_previous;
  logic [TAPS-1:0][7:0] delay;

  logic [3:0] pending;
  logic [6:0] age;
  logic close_now;
  logic join_feed;
  logic new_first;
  logic [3:0] rows_after;
  logic [2:0] next_head;
  logic [2:0] next_feed_set;
  logic [2:0] tail;

  assign pending = count - {1'b0, feed_rows};
  assign age = now - entry_stamp[head];
  assign tail = head + count[2:0];

  // close on four rows, or on the timeout once the tiles are nearly free
  assign close_now = feed_rows != 3'd0 && !feed_closed &&
                     (feed_rows == 3'd4 || (age >= 7'(GATHER_TIMEOUT) && free_in <= 6'(CLOSE_AHEAD)));

  assign join_feed = take && feed_rows != 3'd0 && feed_rows != 3'd4 && !feed_closed && !close_now && !block_start;
  assign new_first = pending[1:0] == 2'd0 && !join_feed;

  assign block_ready = feed_closed && read_row == feed_rows && !read_previous;
  assign block_set = feed_set;
  assign block_rows = feed_rows;
  assign block_tag = entry_address[head][3:0];

  // Give the hold conditions for the next cycle. They are used only where a
  // block is ready and none runs, so no block starts in this cycle, the
  // closed block keeps its rows and the head's age rises by one. A block of
  // four groups is never held, which keeps the full rate free of holds.
  logic [6:0] age_next;

  assign age_next = age + 7'd1;
  assign hold_allowed = feed_rows != 3'd4 && age_next <= 7'(HOLD_AGE);

  // rows of the next feeding block after a start
  assign next_head = head + feed_rows;
  assign rows_after = pending + {3'd0, take};

  always_comb begin
    if (block_start) begin
      next_feed_set = pending != 4'd0 ? entry_set[next_head] : selected_set;
    end else if (feed_rows == 3'd0) begin
      next_feed_set = selected_set;
    end else begin
      next_feed_set = feed_set;
    end
  end

  // record queue
  always_ff @(posedge clk) begin
    if (!leaf_rst_n[0]) begin
      head <= '0;
      count <= '0;
      entry_valid <= '0;
      now <= '0;
    end else begin
      now <= now + 7'd1;
      if (block_start) begin
        head <= next_head;
        count <= rows_after;
        for (int i = 0; i < DEPTH; i++) begin
          if (3'(i - int'(head)) < feed_rows) begin
            entry_valid[i] <= 1'b0;
          end
        end
      end else if (take) begin
        count <= count + 4'd1;
      end
      if (take) begin
        entry_valid[tail] <= 1'b1;
      end
    end
  end

  // gate each record, which loads only when a group is taken into it
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_take;
    logic entry_clk;

    assign entry_take = take && tail == 3'(i);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_take),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_take) begin
        entry_address[i] <= take_address;
        entry_young[i] <= take_young;
        entry_set[i] <= selected_set;
        entry_stamp[i] <= now;
        entry_first[i] <= new_first;
      end
    end
  end

  // feeding block state
  always_ff @(posedge clk) begin
    if (!leaf_rst_n[1]) begin
      feed_rows <= '0;
      feed_closed <= 1'b0;
      feed_set <= '0;
    end else begin
      feed_set <= next_feed_set;
      if (block_start) begin
        feed_rows <= rows_after > 4'd4 ? 3'd4 : rows_after[2:0];
        feed_closed <= rows_after >= 4'd4;
      end else if (feed_rows == 3'd0) begin
        feed_rows <= {2'b00, take};
        feed_closed <= 1'b0;
      end else begin
        if (join_feed) begin
          feed_rows <= feed_rows + 3'd1;
        end
        if (close_now) begin
          feed_closed <= 1'b1;
        end
      end
    end
  end

  // tap delays of the feeding block's set, fixed while the set is in use
  always_ff @(posedge clk) begin
    delay <= tap_delays[next_feed_set];
  end

  // tap line reads, row by row
  logic read_now;
  logic next_row;
  logic [2:0] next_read_row;
  logic [2:0] next_entry;
  logic [7:0] row_address;
  logic row_young;
  logic [7:0] tap_delay;

  assign read_now = read_row < feed_rows && !take;
  assign next_row = read_now && read_tap == 3'(TAPS - 1);
  assign next_read_row = block_start ? 3'd0 : read_row + {2'b00, next_row};
  assign next_entry = (block_start ? next_head : head) + next_read_row;

  // Load the record of the row to be read one cycle ahead, to keep the
  // record select out of the read address path. A record written in the
  // same cycle is taken from the input stage.
  always_ff @(posedge clk) begin
    if (take && next_entry == tail) begin
      row_address <= take_address;
      row_young <= take_young;
    end else begin
      row_address <= entry_address[next_entry];
      row_young <= entry_young[next_entry];
    end
  end

  always_comb begin
    case (read_tap)
      3'd0: tap_delay = delay[0];
      3'd1: tap_delay = delay[1];
      3'd2: tap_delay = delay[2];
      3'd3: tap_delay = delay[3];
      3'd4: tap_delay = delay[4];
      default: tap_delay = delay[5];
    endcase
  end

  assign read_valid = read_now;
  assign read_address = row_address - tap_delay;
  assign read_zero = row_young && row_address < tap_delay;

  always_ff @(posedge clk) begin
    if (!leaf_rst_n[1]) begin
      read_row <= '0;
      read_tap <= '0;
      read_previous <= 1'b0;
    end else begin
      read_previous <= read_now;
      read_row <= next_read_row;
      if (block_start) begin
        read_tap <= '0;
      end else if (read_now) begin
        read_tap <= next_row ? 3'd0 : read_tap + 3'd1;
      end
    end
  end

  // slot of each read, delayed to meet the line data
  logic slot_valid;
  logic [4:0] slot_index;
  logic slot_valid_decoded;
  logic [SLOT_BITS-1:0] slot_decoded;

  always_ff @(posedge clk) begin
    if (!leaf_rst_n[2]) begin
      slot_valid <= 1'b0;
      slot_valid_decoded <= 1'b0;
    end else begin
      slot_valid <= read_now;
      slot_valid_decoded <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_index <= 5'(read_row * TAPS + read_tap);
    slot_decoded <= SLOT_BITS'(1) << slot_index;
  end

  // one copy of valid and slot per tile
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_tile_feed
    always_ff @(posedge clk) begin
      if (!leaf_rst_n[3]) begin
        fd_valid[a] <= 1'b0;
      end else begin
        fd_valid[a] <= slot_valid_decoded;
      end
    end

    always_ff @(posedge clk) begin
      fd_slot[a] <= slot_decoded;
    end

    // own, left and right antennas, zero past the array ends
    assign fd_iq[a][31:0] = line_data[a*32 +: 32];
    if (a > 0) begin : g_left
      assign fd_iq[a][63:32] = line_data[(a-1)*32 +: 32];
    end else begin : g_no_left
      assign fd_iq[a][63:32] = '0;
    end
    if (a < ANTENNAS - 1) begin : g_right
      assign fd_iq[a][95:64] = line_data[(a+1)*32 +: 32];
    end else begin : g_no_right
      assign fd_iq[a][95:64] = '0;
    end
  end

  // sets that waiting blocks copied
  always_comb begin
    sets_waiting = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i] && entry_first[i]) begin
        sets_waiting[entry_set[i]] = 1'b1;
      end
    end
  end

endmodule
