// Output FIFO to the packet buffer, with the credit counter and the head as the output flop.
module pb_out
  import reasm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,

  // S7
  input  logic [OUT_SLOTS-1:0]        s7_valid,      // valid slots are packed from slot 0, in order
  input  out_word_t [OUT_SLOTS-1:0]   s7_word,

  // PACKET BUFFER
  output logic                        pb_valid,
  output logic [255:0]                pb_data,
  output logic [5:0]                  pb_bytes,
  output logic                        pb_sop,
  output logic                        pb_eop,
  output logic                        pb_err,
  output logic [15:0]                 pb_handle,
  output logic [1:0]                  pb_key,
  input  logic                        pb_credit,

  output logic [2:0]                  cnt_sdus_errored
);

  localparam int BODY = FIFO_WORDS - 1;

  // CREDIT INPUT
  logic credit_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= pb_credit;
    end
  end

  // FIFO BODY (S8)
  out_word_t [BODY-1:0] body;
  logic [2:0]           write_pointer;
  logic [2:0]           read_pointer;
  logic [2:0]           body_count;
  logic [1:0]           push_count;
  logic                 head_load;

  always_comb begin
    push_count = 2'd0;
    for (int j = 0; j < OUT_SLOTS; j++) begin
      push_count = push_count + 2'(s7_valid[j]);
    end
  end

  function automatic logic [2:0] body_add(logic [2:0] pointer, logic [2:0] step);
    logic [3:0] sum;
    sum = 4'(pointer) + 4'(step);
    if (sum >= 4'(BODY)) begin
      sum = sum - 4'(BODY);
    end
    return sum[2:0];
  endfunction

  for (genvar e = 0; e < BODY; e++) begin : g_body
    logic [2:0] offset;
    logic       write;
    logic       entry_clk;
    out_word_t  entry;

    always_comb begin
      offset = body_add(3'(e), 3'(BODY) - write_pointer);
      write = 1'b0;
      for (int j = 0; j < OUT_SLOTS; j++) begin
        if (s7_valid[j] & (offset == 3'(j))) begin
          write = 1'b1;
        end
      end
    end

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write | rst),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      for (int j = 0; j < OUT_SLOTS; j++) begin
        if (offset == 3'(j)) begin
          entry <= s7_word[j];
        end
      end
    end

    assign body[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      body_count <= 3'd0;
    end else begin
      write_pointer <= body_add(write_pointer, 3'(push_count));
      read_pointer <= body_add(read_pointer, 3'(head_load));
      body_count <= body_count + 3'(push_count) - 3'(head_load);
    end
  end

  // HEAD AND CREDITS (S9)
  // The head holds a word until a credit lets it out; pb_valid marks the one
  // cycle in which it is sent.
  out_word_t  head;
  logic       head_full;
  logic       head_full_next;
  logic       valid_next;
  logic [3:0] credits;
  logic [3:0] credits_available;
  logic       head_clk;

  assign head_load = (!head_full | pb_valid) & (body_count != 3'd0);
  assign head_full_next = head_load | (head_full & !pb_valid);
  assign credits_available = credits + 4'(credit_in);
  assign valid_next = head_full_next & (credits_available != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_full <= 1'b0;
      pb_valid <= 1'b0;
      credits <= 4'(FIFO_WORDS);
    end else begin
      head_full <= head_full_next;
      pb_valid <= valid_next;
      credits <= credits_available - 4'(valid_next);
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= body[read_pointer];
  end

  assign pb_data = head.data;
  assign pb_bytes = head.bytes;
  assign pb_sop = head.sop;
  assign pb_eop = head.eop;
  assign pb_err = head.err;
  assign pb_handle = head.handle;
  assign pb_key = head.key;

  // COUNTER
  assign cnt_sdus_errored = {2'd0, pb_valid & head.eop & head.err};

endmodule
