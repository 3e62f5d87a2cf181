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

  // S5
  output logic [1:0]                  sure_to_leave,  // words that leave in the next three cycles whatever comes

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
  // Each entry keeps its distance from the write pointer, and the head its
  // one-hot read select, in registers of their own, so that the wide data
  // selects and the gate enables do not fan out from a decoded pointer.
  out_word_t [BODY-1:0] body;
  logic [BODY-1:0]      read_select;
  logic [2:0]           body_count;
  logic [1:0]           push_count;
  logic                 head_load;

  always_comb begin
    push_count = 2'd0;
    for (int j = 0; j < OUT_SLOTS; j++) begin
      push_count = push_count + 2'(s7_valid[j]);
    end
  end

  for (genvar e = 0; e < BODY; e++) begin : g_body
    logic [2:0]           offset;
    logic [3:0]           offset_less;
    logic [2:0]           offset_next;
    logic [OUT_SLOTS-1:0] slot_select;   // offset decoded: which S7 slot this entry takes
    logic                 write;
    logic                 entry_clk;
    out_word_t            entry;

    assign offset_less = 4'(offset) - 4'(push_count);
    assign offset_next = offset_less[3] ? 3'(offset_less + 4'(BODY)) : offset_less[2:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        offset <= 3'(e);
        for (int j = 0; j < OUT_SLOTS; j++) begin
          slot_select[j] <= (e == j);
        end
      end else begin
        offset <= offset_next;
        for (int j = 0; j < OUT_SLOTS; j++) begin
          slot_select[j] <= (offset_next == 3'(j));
        end
      end
    end

    assign write = |(s7_valid & slot_select);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write | rst),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      for (int j = 0; j < OUT_SLOTS; j++) begin
        if (slot_select[j]) begin
          entry <= s7_word[j];
        end
      end
    end

    assign body[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= BODY'(1);
      body_count <= 3'd0;
    end else begin
      if (head_load) begin
        read_select <= {read_select[BODY-2:0], read_select[BODY-1]};
      end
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

  // The head's flags are control outputs, so they are known from reset on.
  always_ff @(posedge head_clk) begin
    if (rst) begin
      head.sop <= 1'b0;
      head.eop <= 1'b0;
      head.err <= 1'b0;
    end else begin
      for (int e = 0; e < BODY; e++) begin
        if (read_select[e]) begin
          head <= body[e];
        end
      end
    end
  end

  assign pb_data = head.data;
  assign pb_bytes = head.bytes;
  assign pb_sop = head.sop;
  assign pb_eop = head.eop;
  assign pb_err = head.err;
  assign pb_handle = head.handle;
  assign pb_key = head.key;

  // DEPARTURES IN HAND
  // A word in the FIFO with a credit in hand leaves within three cycles, so
  // S5 may plan its room ahead of it.
  logic [3:0] fifo_words;

  assign fifo_words = 4'(body_count) + 4'(head_full & !pb_valid);

  always_comb begin
    sure_to_leave = 2'd3;
    if ((fifo_words < 4'd3) | (credits < 4'd3)) begin
      sure_to_leave = (fifo_words < credits) ? 2'(fifo_words) : 2'(credits);
    end
  end

  // COUNTER
  assign cnt_sdus_errored = {2'd0, pb_valid & head.eop & head.err};

endmodule
