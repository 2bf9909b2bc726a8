// Shared widths, identifiers and records of the message ring engine.
package mre_pkg;

  // ADDRESS AND FIELD WIDTHS
  localparam int HpaWidth    = 44;   // host physical address
  localparam int IpaWidth    = 48;   // guest physical address
  localparam int RingWidth   = 6;    // 64 ring pairs
  localparam int LenWidth    = 13;   // message length, 1 to 4096 bytes
  localparam int GrefWidth   = 16;   // grant reference
  localparam int DomainWidth = 16;
  localparam int IndexWidth  = 16;   // free-running ring index
  localparam int TagWidth    = 7;    // reorder-buffer entry, up to 96 entries
  localparam int BeatWidth   = 512;
  localparam int StrbWidth   = 64;
  localparam int AxiIdWidth  = 6;

  // READ IDENTIFIERS
  // 00_0000 payload, 01_ssss producer walk slot, 10_ssss consumer walk slot,
  // 11_0ttd descriptor turn t direction d, 11_1ggg grant fetch slot
  localparam logic [5:0] ArIdPayload   = 6'b00_0000;
  localparam logic [1:0] ArClassSrcTu  = 2'b01;
  localparam logic [1:0] ArClassDstTu  = 2'b10;
  localparam logic [1:0] ArClassOther  = 2'b11;

  // WRITE IDENTIFIERS
  localparam logic [3:0] AwIdPayload   = 4'd0;
  localparam logic [3:0] AwIdWriteBack = 4'd1;

  // COMPLETION STATUS
  localparam logic [3:0] StOk          = 4'd0;
  localparam logic [3:0] StPageCross   = 4'd1;   // TX buffer crosses a 4 KB page
  localparam logic [3:0] StCapacity    = 4'd2;   // RX capacity below the TX length
  localparam logic [3:0] StSrcXlate    = 4'd3;   // producer table entry invalid or malformed
  localparam logic [3:0] StSrcPerm     = 4'd4;   // producer page not readable
  localparam logic [3:0] StGrant       = 4'd5;   // grant invalid, wrong domain, no write or out of frame
  localparam logic [3:0] StDstXlate    = 4'd6;
  localparam logic [3:0] StDstPerm     = 4'd7;   // consumer page not writable
  localparam logic [3:0] StDescRead    = 4'd8;   // error response on a descriptor read
  localparam logic [3:0] StWalkRead    = 4'd9;   // error response on a table read (either side)
  localparam logic [3:0] StGrantRead   = 4'd10;  // error response on a grant read
  localparam logic [3:0] StPayloadRead = 4'd11;  // error response on a payload R beat
  localparam logic [3:0] StPayloadWrite= 4'd12;  // error response on the payload B
  localparam logic [3:0] StBadLength   = 4'd13;  // TX length 0 or above 4096

  // TRANSLATION FAULT KINDS
  localparam logic [1:0] XfOk    = 2'd0;
  localparam logic [1:0] XfXlate = 2'd1;
  localparam logic [1:0] XfPerm  = 2'd2;
  localparam logic [1:0] XfRead  = 2'd3;

  // MESSAGE RECORD FROM THE RING FRONT END
  typedef struct packed {
    logic [RingWidth-1:0]   ring;
    logic [HpaWidth-1:4]    tx_slot;     // TX descriptor address
    logic [HpaWidth-1:4]    rx_slot;     // RX descriptor address
    logic [LenWidth-1:0]    length;
    logic [IpaWidth-1:0]    src_ipa;     // producer buffer
    logic [GrefWidth-1:0]   grant_ref;
    logic [DomainWidth-1:0] domain;      // ring's producer domain
    logic [11:0]            dst_offset;  // offset in the granted frame
    logic                   notify_tx;
    logic                   notify_rx;
    logic [3:0]             status;      // StOk or an error found at fetch
  } msg_t;

  // TRANSLATION REQUEST AND RESULT
  typedef struct packed {
    logic [TagWidth-1:0]      tag;
    logic [IpaWidth-1:12]     ipa_page;
  } xreq_t;

  typedef struct packed {
    logic [TagWidth-1:0]      tag;
    logic [HpaWidth-1:12]     hpa_page;
    logic [1:0]               fault;     // Xf*
  } xres_t;

  // GRANT REQUEST AND RESULT
  typedef struct packed {
    logic [TagWidth-1:0]      tag;
    logic [GrefWidth-1:0]     grant_ref;
    logic [DomainWidth-1:0]   domain;
    logic [11:0]              offset;
    logic [LenWidth-1:0]      length;
  } greq_t;

  typedef struct packed {
    logic [TagWidth-1:0]      tag;
    logic [3:0]               status;    // StOk, StGrant or StGrantRead
  } gres_t;

  // PAYLOAD MOVE
  typedef struct packed {
    logic [HpaWidth-1:0]      src_addr;
    logic [HpaWidth-1:0]      dst_addr;
    logic [LenWidth-1:0]      length;
  } move_t;

  // COMPLETION RECORD
  typedef struct packed {
    logic [RingWidth-1:0]     ring;
    logic [HpaWidth-1:4]      tx_slot;
    logic [HpaWidth-1:4]      rx_slot;
    logic [LenWidth-1:0]      length;
    logic [3:0]               status;    // StOk means a payload move follows
    logic                     notify_tx;
    logic                     notify_rx;
  } cpl_t;

endpackage
