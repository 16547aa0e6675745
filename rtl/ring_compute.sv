// Ring node, compute side

module ring_compute (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_toggle,
  input  logic        ring_reset_flag,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge_toggle,
  output logic        compute_reset_flag,
  output logic [1:0]  response_status,
  output logic [31:0] response_data,
  output logic        cfg_req_valid,
  output logic        cfg_req_write,
  output logic [15:0] cfg_req_address,
  output logic [31:0] cfg_req_data,
  input  logic        cfg_rsp_valid,
  input  logic [1:0]  cfg_rsp_status,
  input  logic [31:0] cfg_rsp_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_RESPONSE,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic request_event;
  logic ring_in_reset;
  logic accept;
  logic aborted;

  // receive the request toggle
  ring_toggle_sync u_request_sync (
    .clk          (clk),
    .toggle       (request_toggle),
    .flag         (ring_reset_flag),
    .consume      (!rst_n || ring_in_reset || accept),
    .toggle_event (request_event),
    .flag_window  (ring_in_reset)
  );

  assign accept = rst_n && state == IDLE && request_event && !ring_in_reset;

  // Launch the flag at the same edge as the toggle clears, never later.
  // rst_n must stay low for 3 ring_clk plus 6 clk periods (31 clk cycles at
  // the nominal clocks), so that a request toggled just before the ring side
  // sees the flag still lands here while the reset holds, and is dropped.
  always_ff @(posedge clk) begin
    compute_reset_flag <= !rst_n;
  end

  // run one access on the configuration bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_req_valid <= 1'b0;
      acknowledge_toggle <= 1'b0;
      aborted <= 1'b0;
    end else begin
      cfg_req_valid <= accept;
      unique case (state)
        IDLE: begin
          if (accept) begin
            state <= WAIT_RESPONSE;
            aborted <= 1'b0;
          end
        end
        WAIT_RESPONSE: begin
          if (ring_in_reset) begin
            aborted <= 1'b1;
          end
          if (cfg_rsp_valid) begin
            state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (!aborted && !ring_in_reset) begin
            acknowledge_toggle <= !acknowledge_toggle;
          end
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // capture the held request fields
  always_ff @(posedge clk) begin
    if (accept) begin
      cfg_req_write <= request_write;
      cfg_req_address <= request_address;
      cfg_req_data <= request_data;
    end
  end

  // hold the response for the ring side
  always_ff @(posedge clk) begin
    if (state == WAIT_RESPONSE && cfg_rsp_valid) begin
      response_status <= cfg_rsp_status;
      response_data <= cfg_rsp_data;
    end
  end

endmodule
