// DBRu report FIFO that takes up to four reports a cycle and sends one a cycle.
module dbru_report (
  input  logic             core_clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic [3:0]       report_valid,   // report 0 comes first in lane order
  input  logic [3:0][47:0] report_data,
  output logic             dbru_valid,
  output logic [47:0]      dbru_data,
  output logic [2:0]       cnt_dbru_crc_errors,
  output logic [2:0]       cnt_reports_dropped
);

  localparam int DEPTH = 64;
  localparam int BANKS = 4;
  localparam int ROWS = DEPTH / BANKS;
  localparam int INPUTS = 4;
  localparam int CRC_ERROR_BIT = 5;

  function automatic logic [2:0] count_ones(logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // ADMISSION
  // Reports are taken in lane order while there is room, so a full FIFO drops the later ones.
  // Room is judged from the fill alone, without the report leaving in the same cycle.
  logic [5:0]              write_pointer;
  logic [5:0]              read_pointer;
  logic [6:0]              fill;
  logic                    pop;
  logic [INPUTS-1:0]       room;
  logic [INPUTS-1:0][2:0]  rank;
  logic [INPUTS-1:0]       accept;
  logic [INPUTS-1:0][5:0]  index;
  logic [2:0]              accepted;
  logic [INPUTS-1:0]       crc_error;

  assign pop = fill != '0;

  for (genvar i = 0; i < INPUTS; i++) begin : g_admit
    assign room[i] = fill < 7'(DEPTH - i);
    assign rank[i] = count_ones(report_valid & 4'((1 << i) - 1));
    assign accept[i] = report_valid[i] && room[rank[i][1:0]];
    assign index[i] = write_pointer + 6'(rank[i]);
    assign crc_error[i] = report_valid[i] && report_data[i][CRC_ERROR_BIT];
  end

  assign accepted = count_ones(accept);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      write_pointer <= write_pointer + 6'(accepted);
      read_pointer <= read_pointer + 6'(pop);
      fill <= fill + 7'(accepted) - 7'(pop);
    end
  end

  // STORAGE
  // Entry n sits in bank n mod 4, so the up to four reports of one cycle land in four banks.
  // The five reserved bits are not stored.
  logic [BANKS-1:0][ROWS-1:0][42:0] storage;

  // A bank's data select does not wait for the room test, which only gates its write.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [INPUTS-1:0] select;
    logic [INPUTS-1:0] steer;
    logic              bank_write;
    logic [3:0]        bank_row;
    logic [42:0]       bank_data;

    for (genvar i = 0; i < INPUTS; i++) begin : g_select
      assign steer[i] = report_valid[i] && index[i][1:0] == 2'(bank);
      assign select[i] = steer[i] && accept[i];
    end

    always_comb begin
      bank_row = '0;
      bank_data = '0;
      for (int i = 0; i < INPUTS; i++) begin
        bank_row = bank_row | ({4{steer[i]}} & index[i][5:2]);
        bank_data = bank_data | ({43{steer[i]}} & report_data[i][47:5]);
      end
    end

    assign bank_write = |select;

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic [42:0] entry;
      logic        row_clk;

      clock_gate u_row_gate (
        .clk         (core_clk),
        .enable      ((bank_write && bank_row == 4'(row)) || rst),
        .test_enable (test_enable),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        entry <= bank_data;
      end

      assign storage[bank][row] = entry;
    end
  end

  // OUTPUT FLOPS
  always_ff @(posedge core_clk) begin
    if (rst)
      dbru_valid <= 1'b0;
    else
      dbru_valid <= pop;
  end

  always_ff @(posedge core_clk) begin
    if (pop)
      dbru_data <= {storage[read_pointer[1:0]][read_pointer[5:2]], 5'd0};
  end

  // COUNTERS
  always_ff @(posedge core_clk) begin
    if (rst) begin
      cnt_dbru_crc_errors <= '0;
      cnt_reports_dropped <= '0;
    end else begin
      cnt_dbru_crc_errors <= count_ones(crc_error);
      cnt_reports_dropped <= count_ones(report_valid & ~accept);
    end
  end

endmodule
