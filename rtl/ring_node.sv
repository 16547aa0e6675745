// Register ring node

module ring_node
  import dpd_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_req_valid,
  output logic        cfg_req_write,
  output logic [15:0] cfg_req_address,
  output logic [31:0] cfg_req_data,
  input  logic        cfg_rsp_valid,
  input  logic [1:0]  cfg_rsp_status,
  input  logic [31:0] cfg_rsp_data
);

  // ring_rst_n comes straight from a two-stage reset synchronizer and passes
  // the node's reset register, so the node sees the release three edges after
  // the port and waits one more.
  localparam int RESET_STAGES = 3;
  localparam int HOLD_OFF = RING_RESET_RELEASE - RESET_STAGES;

  typedef enum logic [1:0] {
    ACT_DROP,
    ACT_FORWARD,
    ACT_BUSY,
    ACT_TAKE
  } action_t;

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    LAUNCH,
    WAIT_ACK,
    RESPOND,
    SEND_DATA
  } phase_t;

  (* keep *) logic node_rst_n;
  logic [1:0] release_count;
  logic live;
  logic incoming_valid;
  logic flit_valid;
  logic flit_header;
  logic [31:0] flit_data;
  action_t flit_follow;
  action_t action;
  logic flit_request;
  phase_t phase;
  logic holding;
  logic send_header;
  logic out_valid;

  logic request_toggle;
  logic ring_reset_flag;
  logic request_write;
  logic [7:0] request_tag;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [1:0] reply_status;
  logic [31:0] reply_data;

  logic acknowledge_toggle;
  logic compute_reset_flag;
  logic [1:0] response_status;
  logic [31:0] response_data;
  logic acknowledge_event;
  logic compute_in_reset;
  logic acknowledge_accept;

  // Take the reset through one register, because the synchronizer asserts
  // between edges and registers fed by it directly can see it an edge apart.
  always_ff @(posedge ring_clk) begin
    node_rst_n <= ring_rst_n;
  end

  // hold off after the release
  assign live = release_count == 2'(HOLD_OFF);
  assign incoming_valid = ring_in_valid && live;

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      release_count <= 2'd0;
    end else if (!live) begin
      release_count <= release_count + 2'd1;
    end
  end

  // register the incoming flit and mark headers
  always_ff @(posedge ring_clk) begin
    flit_data <= ring_in_data;
    flit_follow <= action;
    if (!node_rst_n) begin
      flit_valid <= 1'b0;
      flit_header <= 1'b0;
    end else begin
      flit_valid <= incoming_valid;
      flit_header <= incoming_valid && !(flit_valid && flit_header);
    end
  end

  // Decide each flit's fate one cycle after it arrives. A header's fate
  // needs the next cycle's valid (a lone header is dropped), and the data
  // flit then follows its header.
  assign flit_request = flit_data[31:28] == NODE_ID && !flit_data[27];
  assign holding = phase != IDLE;

  always_comb begin
    if (!flit_valid) begin
      action = ACT_DROP;
    end else if (!flit_header) begin
      action = flit_follow;
    end else if (!flit_request) begin
      action = ACT_FORWARD;
    end else if (!incoming_valid) begin
      action = ACT_DROP;
    end else if (holding) begin
      action = ACT_BUSY;
    end else begin
      action = ACT_TAKE;
    end
  end

  // Start the response where this and the next output cycle carry nothing.
  // A header arriving now counts as traffic, because whether it is a lone
  // request to this node is only known a cycle later.
  assign send_header = phase == RESPOND && action != ACT_FORWARD && action != ACT_BUSY && !incoming_valid;

  // drive the output register
  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= action == ACT_FORWARD || action == ACT_BUSY || send_header || phase == SEND_DATA;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (action == ACT_FORWARD) begin
      ring_out_data <= flit_data;
    end else if (action == ACT_BUSY && flit_header) begin
      ring_out_data <= {flit_data[31:28], 1'b1, flit_data[26], STATUS_BUSY, flit_data[23:0]};
    end else if (send_header) begin
      ring_out_data <= {NODE_ID, 1'b1, request_write, reply_status, request_tag, request_address};
    end else if (phase == SEND_DATA) begin
      ring_out_data <= reply_data;
    end else begin
      ring_out_data <= 32'd0;
    end
  end

  // Gate the valid with the reset, which asserts without waiting for an edge.
  assign ring_out_valid = out_valid && ring_rst_n;

  // walk one request through the node
  always_ff @(posedge ring_clk) begin
    ring_reset_flag <= !node_rst_n;
    if (!node_rst_n) begin
      phase <= IDLE;
      request_toggle <= 1'b0;
    end else begin
      unique case (phase)
        IDLE: begin
          if (action == ACT_TAKE) begin
            phase <= CAPTURE;
          end
        end
        CAPTURE: begin
          phase <= LAUNCH;
        end
        LAUNCH: begin
          if (compute_in_reset) begin
            phase <= RESPOND;
          end else begin
            request_toggle <= !request_toggle;
            phase <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (compute_in_reset || acknowledge_accept) begin
            phase <= RESPOND;
          end
        end
        RESPOND: begin
          if (send_header) begin
            phase <= SEND_DATA;
          end
        end
        SEND_DATA: begin
          phase <= IDLE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // hold the request while it crosses
  always_ff @(posedge ring_clk) begin
    if (phase == IDLE && action == ACT_TAKE) begin
      request_write <= flit_data[26];
      request_tag <= flit_data[23:16];
      request_address <= flit_data[15:0];
    end
    if (phase == CAPTURE) begin
      request_data <= flit_data;
    end
  end

  // Form the reply. A compute reset seen at any time before the reply
  // leaves turns it into an error, so that no reset value goes out as data.
  always_ff @(posedge ring_clk) begin
    if ((phase == LAUNCH || phase == WAIT_ACK || (phase == RESPOND && !send_header)) && compute_in_reset) begin
      reply_status <= STATUS_ERROR;
      reply_data <= 32'd0;
    end else if (phase == WAIT_ACK && acknowledge_accept) begin
      reply_status <= response_status;
      reply_data <= response_data;
    end
  end

  // receive the acknowledge toggle
  assign acknowledge_accept = phase == WAIT_ACK && acknowledge_event && !compute_in_reset;

  ring_toggle_sync u_acknowledge_sync (
    .clk          (ring_clk),
    .toggle       (acknowledge_toggle),
    .flag         (compute_reset_flag),
    .consume      (phase != WAIT_ACK || compute_in_reset || acknowledge_accept),
    .toggle_event (acknowledge_event),
    .flag_window  (compute_in_reset)
  );

  // compute side
  ring_compute u_compute (
    .clk                (clk),
    .rst_n              (rst_n),
    .request_toggle     (request_toggle),
    .ring_reset_flag    (ring_reset_flag),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .compute_reset_flag (compute_reset_flag),
    .response_status    (response_status),
    .response_data      (response_data),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_req_write      (cfg_req_write),
    .cfg_req_address    (cfg_req_address),
    .cfg_req_data       (cfg_req_data),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp_status     (cfg_rsp_status),
    .cfg_rsp_data       (cfg_rsp_data)
  );

endmodule
