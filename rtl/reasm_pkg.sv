// Types shared by the reassembly units and the output FIFO.
package reasm_pkg;

  // OUTPUT WORD TO THE PACKET BUFFER
  typedef struct packed {
    logic [255:0] data;
    logic [5:0]   bytes;
    logic         sop;
    logic         eop;
    logic         err;
    logic [15:0]  handle;
    logic [1:0]   key;
  } out_word_t;

  localparam int OUT_SLOTS = 3;   // output words one beat can complete
  localparam int FIFO_WORDS = 8;  // output FIFO including its head

endpackage
