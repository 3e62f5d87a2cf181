// Register ring node with its bridge into the core clock domain.
module reg_ring #(
  parameter int CONTEXTS_PER_PORT = 32
) (
  input  logic                ring_clk,
  input  logic                ring_rst,
  input  logic                core_rst_in_ring,
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic                ring_rst_in_core,
  input  logic                test_enable,
  input  logic                ring_in_valid,
  input  logic [7:0]          ring_in_data,
  output logic                ring_out_valid,
  output logic [7:0]          ring_out_data,
  output logic [15:0][15:0]   port_base,
  output logic [15:0]         base_changed,   // the port's base takes another value at the next edge
  input  logic [15:0][2:0]    count_incr,
  output logic                ctx_req_valid,
  input  logic                ctx_req_ready,
  output logic                ctx_req_write,
  output logic [9:0]          ctx_req_index,
  output logic [27:0]         ctx_req_wdata,
  input  logic                ctx_rsp_valid,
  input  logic [27:0]         ctx_rsp_rdata
);

  localparam logic [31:0] IDENTIFIER = 32'h5847_0000 + 32'(CONTEXTS_PER_PORT);
  localparam int CONTEXTS = 16 * CONTEXTS_PER_PORT;

  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_REJECTED = 2'd1;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd2;

  typedef enum logic [1:0] {
    FRAME_PASS,
    FRAME_TAKE,
    FRAME_DISCARD
  } frame_mode_t;

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_EXECUTE,
    COMMAND_CONTEXT_REQUEST,
    COMMAND_CONTEXT_RESPONSE
  } command_state_t;

  // ==========================================================================
  // RING CLOCK DOMAIN
  // ==========================================================================

  logic        frame_active;     // inside a frame at the input
  frame_mode_t frame_mode;
  logic [3:0]  frame_count;      // bytes of the frame taken so far, saturates at 8
  logic        frame_write;
  logic [15:0] frame_address;
  logic [31:0] frame_data;

  logic        request_toggle;
  logic        request_waiting;
  logic        answer_sync;
  logic        answer_late;
  logic        answer_seen;

  logic        response_pending;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic        transmit_active;
  logic [2:0]  transmit_count;

  logic        out_valid;
  logic [7:0]  out_data;

  logic        answer_toggle;    // core domain
  logic [31:0] answer_data;      // core domain, read after the answer toggle

  // INPUT DECODE
  logic [1:0]  in_op;
  logic [5:0]  in_hop;
  logic        in_request;
  logic        first_byte;
  logic        node_busy;
  frame_mode_t first_mode;
  logic        take_byte;
  logic        pass_byte;
  logic        request_complete;

  assign in_op = ring_in_data[7:6];
  assign in_hop = ring_in_data[5:0];
  assign in_request = (in_op == OP_READ) | (in_op == OP_WRITE);
  assign first_byte = ring_in_valid & !frame_active;
  assign node_busy = request_waiting | response_pending | transmit_active;

  // A frame that starts while the node's response holds the output cannot be
  // passed without losing the gap between frames, so it is discarded.
  always_comb begin
    if (transmit_active) begin
      first_mode = FRAME_DISCARD;
    end else if (in_request & (in_hop == 6'd0)) begin
      first_mode = node_busy ? FRAME_DISCARD : FRAME_TAKE;
    end else begin
      first_mode = FRAME_PASS;
    end
  end

  assign take_byte = ring_in_valid & frame_active & (frame_mode == FRAME_TAKE) & (frame_count < 4'd8);
  assign pass_byte = first_byte ? (first_mode == FRAME_PASS) : (ring_in_valid & (frame_mode == FRAME_PASS));
  assign request_complete = take_byte & (frame_count == 4'd7);

  // FRAME TRACKING
  // During reset a byte on the input marks a frame in progress, so that a
  // frame that began before the end of reset is discarded whole.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      frame_active <= ring_in_valid;
      frame_mode <= FRAME_DISCARD;
      frame_count <= 4'd0;
    end else if (first_byte) begin
      frame_active <= 1'b1;
      frame_mode <= first_mode;
      frame_count <= 4'd1;
    end else if (ring_in_valid) begin
      if (frame_count < 4'd8) begin
        frame_count <= frame_count + 4'd1;
      end
    end else begin
      frame_active <= 1'b0;
    end
  end

  // REQUEST CAPTURE
  // These registers also carry the request into the core domain, so they only
  // load while the node is not busy.
  always_ff @(posedge ring_clk) begin
    if (first_byte & (first_mode == FRAME_TAKE)) begin
      frame_write <= (in_op == OP_WRITE);
    end
    if (take_byte) begin
      case (frame_count)
        4'd1: frame_address[15:8] <= ring_in_data;
        4'd2: frame_address[7:0] <= ring_in_data;
        4'd3: frame_data[31:24] <= ring_in_data;
        4'd4: frame_data[23:16] <= ring_in_data;
        4'd5: frame_data[15:8] <= ring_in_data;
        4'd6: frame_data[7:0] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // ADDRESS CHECK
  logic address_mapped;
  logic address_read_only;
  logic request_rejected;

  always_comb begin
    address_mapped = 1'b0;
    address_read_only = 1'b0;
    if (frame_address == 16'h0000) begin
      address_mapped = 1'b1;
      address_read_only = 1'b1;
    end else if (frame_address[15:4] == 12'h001) begin
      address_mapped = 1'b1;
    end else if (frame_address[15:4] == 12'h010) begin
      address_mapped = 1'b1;
      address_read_only = 1'b1;
    end else if ((frame_address[15:12] == 4'h1) & (32'(frame_address[11:0]) < CONTEXTS)) begin
      address_mapped = 1'b1;
    end
  end

  assign request_rejected = !address_mapped | (frame_write & address_read_only);

  // ANSWER TOGGLE
  // The answer is taken one cycle after the synchronizer shows it. A core reset
  // that clears the toggle then always reaches the ring side first, so a reset
  // value is never taken as an answer.
  sync_2ff u_answer_sync (
    .clk      (ring_clk),
    .rst      (1'b0),
    .async_in (answer_toggle),
    .sync_out (answer_sync)
  );

  always_ff @(posedge ring_clk) begin
    answer_late <= answer_sync;
    answer_seen <= answer_late;
  end

  // REQUEST AND RESPONSE
  logic        answer_arrived;
  logic        transmit_start;
  logic [31:0] echo_data;

  assign answer_arrived = answer_late ^ answer_seen;
  assign transmit_start = response_pending & !transmit_active & !out_valid & !ring_in_valid;
  assign echo_data = frame_write ? frame_data : 32'd0;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request_toggle <= 1'b0;
      request_waiting <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      if (request_complete) begin
        if (core_rst_in_ring) begin
          response_pending <= 1'b1;
        end else if (request_rejected) begin
          response_pending <= 1'b1;
        end else begin
          request_toggle <= !request_toggle;
          request_waiting <= 1'b1;
        end
      end
      if (request_waiting & (core_rst_in_ring | answer_arrived)) begin
        request_waiting <= 1'b0;
        response_pending <= 1'b1;
      end
      if (transmit_start) begin
        response_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request_complete & (core_rst_in_ring | request_rejected)) begin
      response_data <= echo_data;
      response_status <= core_rst_in_ring ? STATUS_CORE_RESET : STATUS_REJECTED;
    end
    if (request_waiting) begin
      if (core_rst_in_ring) begin
        response_data <= echo_data;
        response_status <= STATUS_CORE_RESET;
      end else if (answer_arrived) begin
        response_data <= frame_write ? frame_data : answer_data;
        response_status <= STATUS_DONE;
      end
    end
  end

  // TRANSMIT
  logic [2:0] transmit_index;
  logic [7:0] transmit_byte;

  assign transmit_index = transmit_active ? (transmit_count + 3'd1) : 3'd0;

  always_comb begin
    case (transmit_index)
      3'd0: transmit_byte = {OP_RESPONSE, 6'd0};
      3'd1: transmit_byte = frame_address[15:8];
      3'd2: transmit_byte = frame_address[7:0];
      3'd3: transmit_byte = response_data[31:24];
      3'd4: transmit_byte = response_data[23:16];
      3'd5: transmit_byte = response_data[15:8];
      3'd6: transmit_byte = response_data[7:0];
      default: transmit_byte = {6'd0, response_status};
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      transmit_active <= 1'b0;
      transmit_count <= 3'd0;
    end else if (transmit_start) begin
      transmit_active <= 1'b1;
      transmit_count <= 3'd0;
    end else if (transmit_active) begin
      transmit_active <= (transmit_count != 3'd7);
      transmit_count <= transmit_count + 3'd1;
    end
  end

  // RING OUTPUT
  logic sending_response;

  assign sending_response = transmit_start | (transmit_active & (transmit_count != 3'd7));

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sending_response | pass_byte;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (sending_response) begin
      out_data <= transmit_byte;
    end else if (pass_byte & first_byte & in_request) begin
      out_data <= {in_op, in_hop - 6'd1};
    end else if (pass_byte) begin
      out_data <= ring_in_data;
    end
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;

  // ==========================================================================
  // CORE CLOCK DOMAIN
  // ==========================================================================

  logic           request_sync;
  logic           request_seen;
  logic           bridge_idle;
  command_state_t command_state;
  logic           command_abandoned;
  logic           command_write;
  logic [15:0]    command_address;
  logic [27:0]    command_data;
  logic [15:0][31:0] counter;

  assign bridge_idle = core_rst | ring_rst_in_core;

  // REQUEST TOGGLE
  sync_2ff u_request_sync (
    .clk      (core_clk),
    .rst      (1'b0),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  // COMMAND SEQUENCE
  // While either domain is in reset the last-seen toggle follows the
  // synchronizer, so a toggle cleared by a ring reset is never run as a request.
  logic command_is_base;
  logic command_is_counter;
  logic command_is_context;
  logic request_new;

  assign command_is_base = (command_address[15:4] == 12'h001);
  assign command_is_counter = (command_address[15:4] == 12'h010);
  assign command_is_context = (command_address[15:12] == 4'h1);
  assign request_new = (request_sync != request_seen);

  always_ff @(posedge core_clk) begin
    if (bridge_idle) begin
      request_seen <= request_sync;
    end else if ((command_state == COMMAND_IDLE) & request_new) begin
      request_seen <= request_sync;
    end
  end

  always_ff @(posedge core_clk) begin
    if ((command_state == COMMAND_IDLE) & request_new & !bridge_idle) begin
      command_write <= frame_write;
      command_address <= frame_address;
      command_data <= frame_data[27:0];
    end
  end

  // A context access that has started is finished even when the ring side is
  // reset, because the table answers every request. Its answer is dropped.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      command_state <= COMMAND_IDLE;
      command_abandoned <= 1'b0;
      answer_toggle <= 1'b0;
      ctx_req_valid <= 1'b0;
    end else begin
      case (command_state)
        COMMAND_IDLE: begin
          command_abandoned <= 1'b0;
          if (request_new & !ring_rst_in_core) begin
            command_state <= COMMAND_EXECUTE;
          end
        end
        COMMAND_EXECUTE: begin
          if (ring_rst_in_core) begin
            command_state <= COMMAND_IDLE;
          end else if (command_is_context) begin
            command_state <= COMMAND_CONTEXT_REQUEST;
            ctx_req_valid <= 1'b1;
          end else begin
            command_state <= COMMAND_IDLE;
            answer_toggle <= !answer_toggle;
          end
        end
        COMMAND_CONTEXT_REQUEST: begin
          command_abandoned <= command_abandoned | ring_rst_in_core;
          if (ctx_req_ready) begin
            command_state <= COMMAND_CONTEXT_RESPONSE;
            ctx_req_valid <= 1'b0;
          end
        end
        default: begin
          command_abandoned <= command_abandoned | ring_rst_in_core;
          if (ctx_rsp_valid) begin
            command_state <= COMMAND_IDLE;
            if (!command_abandoned & !ring_rst_in_core) begin
              answer_toggle <= !answer_toggle;
            end
          end
        end
      endcase
    end
  end

  // CONTEXT REQUEST
  always_ff @(posedge core_clk) begin
    if (command_state == COMMAND_EXECUTE) begin
      ctx_req_write <= command_write;
      ctx_req_index <= command_address[9:0];
      ctx_req_wdata <= command_data;
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    if (command_is_base) begin
      read_data = {16'd0, port_base[command_address[3:0]]};
    end else if (command_is_counter) begin
      read_data = counter[command_address[3:0]];
    end else begin
      read_data = IDENTIFIER;
    end
  end

  always_ff @(posedge core_clk) begin
    if ((command_state == COMMAND_EXECUTE) & !command_write) begin
      answer_data <= read_data;
    end else if ((command_state == COMMAND_CONTEXT_RESPONSE) & ctx_rsp_valid) begin
      answer_data <= {4'd0, ctx_rsp_rdata};
    end
  end

  // PORT BASES
  // No reset, so that provisioning survives a core reset. The reset still opens
  // the gate, as on every gated group, but loads nothing.
  logic base_write;
  logic base_clk;

  assign base_write = (command_state == COMMAND_EXECUTE) & command_write & command_is_base & !bridge_idle;

  always_comb begin
    base_changed = '0;
    base_changed[command_address[3:0]] = base_write & (command_data[15:0] != port_base[command_address[3:0]]);
  end

  clock_gate u_base_gate (
    .clk         (core_clk),
    .enable      (base_write | core_rst),
    .test_enable (test_enable),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (base_write) begin
      port_base[command_address[3:0]] <= command_data[15:0];
    end
  end

  // COUNTERS
  // The increments are registered before the adders, so that no path runs from
  // the units' event logic into a 32-bit add. Every event is counted one cycle
  // later, which a ring read cannot tell.
  logic [15:0][2:0] count_step;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      count_step <= '0;
    end else begin
      count_step <= count_incr;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int n = 0; n < 16; n++) begin
      if (core_rst) begin
        counter[n] <= 32'd0;
      end else begin
        counter[n] <= counter[n] + 32'(count_step[n]);
      end
    end
  end

endmodule
