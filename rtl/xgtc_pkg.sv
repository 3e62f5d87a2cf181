// Types and sizes shared by the units of xgtc_rx.
package xgtc_pkg;

  // SIZES
  localparam int PORTS = 16;
  localparam int WORD_BYTES = 32;
  localparam int COUNTERS = 16;

  // COUNTER INDEXES
  localparam int CNT_WORDS_ACCEPTED = 0;
  localparam int CNT_WORDS_DROPPED = 1;
  localparam int CNT_BURSTS_ACCEPTED = 2;
  localparam int CNT_BURST_HEC_CORRECTED = 3;
  localparam int CNT_BURST_HEC_FAILED = 4;
  localparam int CNT_XGEM_HEC_CORRECTED = 5;
  localparam int CNT_XGEM_HEC_FAILED = 6;
  localparam int CNT_BIP_ERRORS = 7;
  localparam int CNT_DBRU_CRC_ERRORS = 8;
  localparam int CNT_DESCRIPTORS_DROPPED = 9;
  localparam int CNT_DESCRIPTORS_RETIRED = 10;
  localparam int CNT_BURSTS_UNMATCHED = 11;
  localparam int CNT_FRAMES_DISCARDED = 12;
  localparam int CNT_FRAMING_ERRORS = 13;
  localparam int CNT_REPORTS_DROPPED = 14;
  localparam int CNT_SDUS_ERRORED = 15;

  // PAYLOAD SEGMENT OF ONE XGEM FRAME WITHIN ONE WORD
  typedef struct packed {
    logic        valid;
    logic [15:0] port_id;   // XGEM Port-ID of the frame
    logic [4:0]  first;     // byte position of the first payload byte in the word
    logic [5:0]  bytes;     // payload bytes in this word, 1 to 32
    logic        sof;       // holds the frame's first payload byte
    logic        eof;       // holds the frame's last payload byte
    logic        lf;        // the frame's LF bit, valid with eof
    logic [1:0]  key;       // the frame's key index
  } segment_t;

endpackage
