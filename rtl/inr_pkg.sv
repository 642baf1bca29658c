package inr_pkg;

  // sizing
  localparam int LANES = 8;

  localparam int SLICES = 8;
  localparam int SLOTS = 128;
  localparam int TREES = 256;
  localparam int QUEUE_DEPTH = 6;
  localparam int WINDOW = 8;

  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 40;

  // operations and data types
  typedef enum logic [1:0] {
    OP_SUM = 2'd0,
    OP_MIN = 2'd1,
    OP_MAX = 2'd2
  } op_e;

  typedef enum logic [1:0] {
    TYPE_FP32 = 2'd0,
    TYPE_BF16 = 2'd1,
    TYPE_INT32 = 2'd2
  } dtype_e;

  // response record kinds
  typedef enum logic [2:0] {
    RSP_EMPTY = 3'd0,
    RSP_ACK = 3'd1,
    RSP_DUP = 3'd2,
    RSP_LATE = 3'd3,
    RSP_NACK_BUSY = 3'd4,
    RSP_NACK_EPOCH = 3'd5,
    RSP_NACK_TREE = 3'd6,
    RSP_ABORT = 3'd7
  } rsp_kind_e;

  // response record, two to a beat on rsp_data
  typedef struct packed {
    logic [15:0] seq;
    logic [3:0] child;
    logic [7:0] tree;
    logic port;
    logic [2:0] kind;
  } rsp_record_t;

  // ingress tuser
  typedef struct packed {
    logic [27:0] reserved;
    logic [3:0] child;
    logic [15:0] seq;
    logic [7:0] epoch;
    logic [7:0] tree;
  } ingress_user_t;

  // egress tuser
  typedef struct packed {
    logic [19:0] reserved;
    logic [1:0] dtype;
    logic [1:0] op;
    logic [7:0] parent;
    logic [15:0] seq;
    logic [7:0] epoch;
    logic [7:0] tree;
  } egress_user_t;

  // tree-table entry, one SRAM word
  typedef struct packed {
    logic [2:0] reserved;
    logic [7:0] window;
    logic [15:0] mark;
    logic [7:0] parent;
    logic [15:0] child_set;
    logic [7:0] epoch;
    logic [1:0] dtype;
    logic [1:0] op;
    logic valid;
  } tree_entry_t;

  // operation-table word; while a slot is done, arrival holds parent, op and dtype
  typedef struct packed {
    logic [15:0] age;
    logic [15:0] arrival;
    logic [7:0] epoch;
    logic [15:0] seq;
    logic [7:0] tree;
  } op_entry_t;

  // one broadcast bus, head to slices
  typedef struct packed {
    logic [SLICES-1:0] valid;
    logic [6:0] slot;
    logic [7:0] tree;
    logic [7:0] epoch;
    logic [15:0] seq;
    logic [3:0] child;
    logic [15:0] child_set;
    logic [7:0] parent;
    logic [1:0] op;
    logic [1:0] dtype;
    logic [255:0] data;
    logic release_valid;
    logic [2:0] release_slice;
    logic [6:0] release_slot;
  } bcast_bus_t;

  // result bus, slices to head, one per channel segment
  typedef struct packed {
    logic valid;
    logic [2:0] slice;
    logic [6:0] slot;
    logic [7:0] tree;
    logic [7:0] epoch;
    logic [15:0] seq;
    logic [7:0] parent;
    logic [1:0] op;
    logic [1:0] dtype;
    logic [255:0] data;
  } result_bus_t;

  // control, head to one slice
  typedef struct packed {
    logic [15:0] timeout;
    logic scan_enable;
    logic res_free;
    logic res_stop;
    logic abort_grant;
  } slice_ctl_t;

  // status, one slice to head
  typedef struct packed {
    logic result_waiting;
    logic idle_request;
    logic busy;
  } slice_sts_t;

  localparam int BCAST_BITS = $bits(bcast_bus_t);
  localparam int RESULT_BITS = $bits(result_bus_t);

  // slot index of a contribution: slice in [2:0], slot in [9:3]
  function automatic logic [9:0] slot_hash(input logic [7:0] tree, input logic [15:0] seq);
    logic [9:0] folded;
    folded = seq[9:0] ^ {tree[1:0], tree} ^ {4'b0000, seq[15:10]};
    return folded;
  endfunction

endpackage
