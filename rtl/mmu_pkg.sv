// Balingen-MMU package

package mmu_pkg;

  // Sizing
  parameter int LOSSLESS_VCS = 2;
  parameter int PORTS = 4;
  parameter int CLASSES = 8;
  parameter int QUEUES = PORTS * CLASSES;
  parameter int VC_COUNT = PORTS * LOSSLESS_VCS;
  parameter int BANKS = 8;
  parameter int BANK_DEPTH = 256;
  parameter int DESCRIPTORS = BANKS * BANK_DEPTH;
  parameter int USABLE_DESCRIPTORS = DESCRIPTORS - QUEUES;
  parameter int CHAINS = 12;

  // Widths
  parameter int INDEX_W = 11;
  parameter int QUEUE_W = 5;
  parameter int PORT_W = 2;
  parameter int CLASS_W = 3;
  parameter int LENGTH_W = 14;
  parameter int CELLS_W = 7;
  parameter int POINTER_W = 16;
  parameter int TAG_W = 13;
  parameter int REQUEST_ID_W = 16;
  parameter int CELL_COUNT_W = 13;
  parameter int COUNTER_W = 46;
  parameter int COUNTER_HALF_W = 23;
  parameter int CREDIT_W = 16;
  parameter int CONFIG_ADDR_W = 12;
  parameter int CONFIG_DATA_W = 24;

  // Request types on enq_data
  parameter logic [1:0] REQ_PACKET = 2'b00;
  parameter logic [1:0] REQ_CONFIG_WRITE = 2'b01;
  parameter logic [1:0] REQ_CONFIG_READ = 2'b10;

  // Charge of an admitted packet
  parameter logic [1:0] CHARGE_SHARED = 2'd0;
  parameter logic [1:0] CHARGE_RESERVE = 2'd1;
  parameter logic [1:0] CHARGE_HEADROOM = 2'd2;

  // Drop reasons on rsp_data
  parameter logic [2:0] REASON_ADMIT = 3'd0;
  parameter logic [2:0] REASON_CELL_THRESHOLD = 3'd1;
  parameter logic [2:0] REASON_DESCRIPTOR_THRESHOLD = 3'd2;
  parameter logic [2:0] REASON_SHARED_CELLS = 3'd3;
  parameter logic [2:0] REASON_LOSSLESS_OVERRUN = 3'd4;
  parameter logic [2:0] REASON_MALFORMED = 3'd5;

  // Credit message types
  parameter logic [1:0] CREDIT_TOTAL = 2'b00;
  parameter logic [1:0] CREDIT_INIT = 2'b01;
  parameter logic [1:0] CREDIT_INIT_ACK = 2'b10;

  // Descriptor word as stored in the banks
  typedef struct packed {
    logic                    mark;
    logic [PORT_W-1:0]       source_port;
    logic [1:0]              charge;
    logic [INDEX_W-1:0]      next;
    logic [CLASS_W-1:0]      class_id;
    logic [LENGTH_W-1:0]     length;
    logic [POINTER_W-1:0]    pointer;
    logic [1:0]              spare;
    logic [TAG_W-1:0]        tag;
  } descriptor_t;

  // Enqueue request, packet form
  typedef struct packed {
    logic [1:0]              kind;
    logic [PORT_W-1:0]       port;
    logic [CLASS_W-1:0]      class_id;
    logic [PORT_W-1:0]       source_port;
    logic [LENGTH_W-1:0]     length;
    logic [POINTER_W-1:0]    pointer;
    logic [TAG_W-1:0]        tag;
    logic [3:0]              spare;
    logic [REQUEST_ID_W-1:0] request_id;
    logic [23:0]             ignored;
  } enq_packet_t;

  // Enqueue request, configuration form
  typedef struct packed {
    logic [1:0]               kind;
    logic [CONFIG_ADDR_W-1:0] address;
    logic [CONFIG_DATA_W-1:0] data;
    logic [17:0]              spare;
    logic [REQUEST_ID_W-1:0]  request_id;
    logic [23:0]              ignored;
  } enq_config_t;

  // Dequeue word
  typedef struct packed {
    logic                    mark;
    logic [PORT_W-1:0]       port;
    logic [CLASS_W-1:0]      class_id;
    logic [PORT_W-1:0]       source_port;
    logic [1:0]              charge;
    logic [INDEX_W-1:0]      index;
    logic [LENGTH_W-1:0]     length;
    logic [POINTER_W-1:0]    pointer;
    logic [TAG_W-1:0]        tag;
  } deq_word_t;

  // Release word
  typedef struct packed {
    logic [PORT_W-1:0]       port;
    logic [CLASS_W-1:0]      class_id;
    logic [PORT_W-1:0]       source_port;
    logic [1:0]              charge;
    logic [INDEX_W-1:0]      index;
    logic [CELLS_W-1:0]      cells;
    logic [4:0]              spare;
  } rel_word_t;

  // Credit message, both directions
  typedef struct packed {
    logic [1:0]              kind;
    logic [PORT_W-1:0]       port;
    logic [2:0]              vc;
    logic [8:0]              spare;
    logic [CREDIT_W-1:0]     total;
  } credit_word_t;


  // Settings the east side takes from the configuration registers
  typedef struct packed {
    logic [CLASSES-1:0]                class_strict;
    logic [CLASSES-1:0][LENGTH_W-1:0]  class_quantum;
    logic [PORTS-1:0][INDEX_W-1:0]     port_limit;
    logic [VC_COUNT-1:0][12:0]         vc_allowance;
    logic [PORTS-1:0]                  credit_init;
  } east_config_t;

  // East-side state read by configuration reads
  typedef struct packed {
    logic [VC_COUNT-1:0][CREDIT_W-1:0] downstream_credit;
    logic [VC_COUNT-1:0][CREDIT_W-1:0] upstream_total;
    logic [15:0]                       stale_releases;
    logic [15:0]                       credit_errors;
  } east_status_t;

  // Cells of a packet from its length in bytes (256-byte cells)
  function automatic logic [CELLS_W-1:0] cells_of(input logic [LENGTH_W-1:0] length);
    cells_of = {1'b0, length[LENGTH_W-1:8]} + {6'd0, |length[7:0]};
  endfunction

endpackage
