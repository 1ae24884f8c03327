// Shared types and constants of the memtable engine
package memtable_pkg;

  localparam int KEY_BITS = 128;
  localparam int SEQUENCE_BITS = 48;
  localparam int LOCATOR_BITS = 30;
  localparam int NODE_BITS = 9;
  localparam int LEVELS = 5;
  localparam int BANKS = 4;
  localparam int MAX_CONTEXTS = 16;
  localparam int CONTEXT_ID_BITS = 4;

  // Command opcodes
  localparam logic [1:0] OPCODE_GET = 2'd0;
  localparam logic [1:0] OPCODE_PUT = 2'd1;
  localparam logic [1:0] OPCODE_DELETE = 2'd2;
  localparam logic [1:0] OPCODE_RESERVED = 2'd3;

  // Response status codes
  localparam logic [3:0] STATUS_FOUND = 4'd0;
  localparam logic [3:0] STATUS_DELETED = 4'd1;
  localparam logic [3:0] STATUS_ABSENT = 4'd2;
  localparam logic [3:0] STATUS_WRITTEN = 4'd3;
  localparam logic [3:0] STATUS_ERROR = 4'd4;

  // Bank states
  localparam logic [2:0] BANK_EMPTY = 3'd0;
  localparam logic [2:0] BANK_ACTIVE = 3'd1;
  localparam logic [2:0] BANK_FROZEN = 3'd2;
  localparam logic [2:0] BANK_FLUSHING = 3'd3;
  localparam logic [2:0] BANK_DRAINING = 3'd4;

  // Broadcast message kinds
  localparam logic [1:0] MESSAGE_START = 2'd0;
  localparam logic [1:0] MESSAGE_CLEAR = 2'd1;
  localparam logic [1:0] MESSAGE_FLUSH_START = 2'd2;

  // Result kinds
  localparam logic RESULT_GET = 1'b0;
  localparam logic RESULT_LINKED = 1'b1;

  // West-to-east message, relayed once in every bank
  typedef struct packed {
    logic valid;
    logic [1:0] kind;
    logic [BANKS-1:0] bank_mask;
    logic [CONTEXT_ID_BITS-1:0] context_id;
    logic is_put;
    logic [KEY_BITS-1:0] key;
    logic [SEQUENCE_BITS-1:0] bound;
    logic [NODE_BITS-1:0] node;
    logic [2:0] height;
    logic [LOCATOR_BITS-1:0] locator;
    logic [1:0] opcode;
    logic [BANKS-1:0] bank_live;
  } broadcast_t;

  // Bank-to-west result, one bus per bank
  typedef struct packed {
    logic valid;
    logic [CONTEXT_ID_BITS-1:0] context_id;
    logic kind;
    logic hit;
    logic [SEQUENCE_BITS-1:0] sequence_number;
    logic [LOCATOR_BITS-1:0] locator;
    logic [1:0] opcode;
  } result_t;

  // Bank-to-east flush entry, one shared chain
  typedef struct packed {
    logic valid;
    logic [KEY_BITS-1:0] key;
    logic [SEQUENCE_BITS-1:0] sequence_number;
    logic [LOCATOR_BITS-1:0] locator;
    logic [1:0] opcode;
    logic [1:0] bank;
    logic first;
    logic last;
  } flush_entry_t;

  // Node record layout in the record SRAM
  localparam int RECORD_SEQUENCE_LSB = 0;
  localparam int RECORD_LOCATOR_LSB = 48;
  localparam int RECORD_OPCODE_LSB = 78;
  localparam int RECORD_HEIGHT_LSB = 80;
  localparam int RECORD_POINTER_LSB = 83;

endpackage
