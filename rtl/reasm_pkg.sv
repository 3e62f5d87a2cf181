// Types shared by the reassembly units and the output FIFO.
package reasm_pkg;

  // SIZES
  localparam int OUT_SLOTS = 3;   // output words one beat can complete
  localparam int FIFO_WORDS = 8;  // output FIFO including its head
  localparam int BANKS_MAX = 3;   // context banks at 33 to 40 contexts per port
  localparam int SEGMENTS = 3;    // payload segments of one input word
  localparam int WB_SLOTS = 8;    // write-buffer slots of each bank
  localparam int WB_BITS = (WB_SLOTS > 2) ? $clog2(WB_SLOTS) : 1;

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

  // CONTEXT COPY
  // A residue row and an open copy hold bytes 0 to 30 of the unfilled word
  // in [255:8], as an output word does, and the SDU's state in [7:0].
  typedef struct packed {
    logic [3:0] zero;
    logic       err;        // a frame of the SDU brought another key index
    logic       sop;        // no word of the SDU has been sent yet
    logic [1:0] key;        // key index of the SDU's first frame
  } copy_state_t;

  // BEAT FROM S4 TO THE MERGE
  localparam logic [1:0] SOURCE_OPEN = 2'd0;   // the port's open copy
  localparam logic [1:0] SOURCE_FETCH = 2'd1;  // the copy fetched from bank `link`
  localparam logic [1:0] SOURCE_CHAIN = 2'd2;  // the copy left by segment `link` of this beat

  localparam logic [1:0] WORD_CLOSE = 2'd0;    // zero-byte pb_err EOP of an SDU closed early
  localparam logic [1:0] WORD_FULL = 2'd1;     // the residue filled up to 32 bytes
  localparam logic [1:0] WORD_END = 2'd2;      // the last word of the SDU

  typedef struct packed {
    logic       touch;        // uses its context's copy at S6
    logic       deliver;      // appends its bytes; otherwise it only closes
    logic       close_first;  // a zero-byte pb_err EOP for the context comes first
    logic [1:0] source;
    logic [1:0] link;
    logic       opens;        // starts an SDU
    logic       sof;
    logic [1:0] key;
    logic       err;          // passed in resync, or a body without its header
    logic [4:0] count;        // residue bytes before the segment
    logic [4:0] rotate;       // (count - first) mod 32
    logic       overflow;     // count + bytes >= 32
  } merge_segment_t;

  typedef struct packed {
    logic       valid;
    logic       bypass;       // the copy is in write-buffer slot `slot`
    logic [WB_BITS-1:0] slot;
  } merge_fetch_t;

  typedef struct packed {
    logic       valid;
    logic       from_open;    // the port's open copy, untouched in the beat
    logic [1:0] segment;      // else the copy left by this segment
    logic [WB_BITS-1:0] slot;
  } merge_evict_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] segment;
    logic [1:0] kind;
    logic [5:0] bytes;
    logic       eop;
  } merge_slot_t;

  // Copies of the wide selects of one beat, one for each 32-bit lane of the
  // merge, so that no select fans out to all 256 bits.
  localparam int LANES = 8;

  typedef struct packed {
    logic [SEGMENTS-1:0][4:0]  rotate;
    logic [SEGMENTS-1:0]       overflow;
    logic [SEGMENTS-1:0][1:0]  source;
    logic [SEGMENTS-1:0][1:0]  link;
    logic [1:0]                last;
    logic [BANKS_MAX-1:0]      bypass;
    logic [BANKS_MAX-1:0][WB_BITS-1:0] bypass_slot;
    logic [BANKS_MAX-1:0]      from_open;
    logic [BANKS_MAX-1:0][1:0] evict_segment;
  } merge_lane_t;

  typedef struct packed {
    logic                                valid;
    logic [3:0]                          port;
    merge_segment_t [SEGMENTS-1:0]       segment;
    merge_fetch_t [BANKS_MAX-1:0]        fetch;
    merge_evict_t [BANKS_MAX-1:0]        evict;
    merge_slot_t [OUT_SLOTS-1:0]         slot;
    logic                                install;   // the open copy becomes the copy left by `last`
    logic [1:0]                          last;
    logic                                patch;     // ring write of the open context's handle
    logic [3:0]                          patch_port;
    logic [15:0]                         handle;
  } merge_beat_t;

endpackage
