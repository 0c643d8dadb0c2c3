// ----------------------------------------------------------------------
// bvh_pkg.sv
// Shared sizes and formats of the builder
// ----------------------------------------------------------------------

package bvh_pkg;

  // Sizes
  localparam int NUM_BANKS   = 8;
  localparam int BANK_ROWS   = 256;
  localparam int MAX_RECORDS = 2048;
  localparam int LEAF_MAX    = 64;
  localparam int NUM_BINS    = 16;
  localparam int KEY_W       = 30;
  localparam int BOX_W       = 72;
  localparam int COORD_W     = 12;
  localparam int PRIM_W      = 20;
  localparam int IDX_W       = 11;
  localparam int CNT_W       = 12;
  localparam int PLEN_W      = 5;
  localparam int REF_W       = 21;
  localparam int ROW_W       = 8;
  localparam int NUM_MACROS  = 22;

  // Box: min x, y, z then max x, y, z from bit 0
  typedef struct packed {
    logic [COORD_W-1:0] max_z;
    logic [COORD_W-1:0] max_y;
    logic [COORD_W-1:0] max_x;
    logic [COORD_W-1:0] min_z;
    logic [COORD_W-1:0] min_y;
    logic [COORD_W-1:0] min_x;
  } box_t;

  // Record as stored in the banks; delta sits in the reserved bits
  typedef struct packed {
    logic [5:0]        delta;
    logic [PRIM_W-1:0] prim;
    box_t              box;
    logic [KEY_W-1:0]  key;
  } record_t;

  // Task descriptor
  typedef struct packed {
    logic              side;
    logic [IDX_W-1:0]  node;
    logic [PLEN_W-1:0] plen;
    logic [CNT_W-1:0]  count;
    logic [IDX_W-1:0]  first;
  } task_t;

  // Node without the last-node flag
  typedef struct packed {
    logic [IDX_W-1:0] index;
    logic [REF_W-1:0] rref;
    logic [REF_W-1:0] lref;
    box_t             rbox;
    box_t             lbox;
  } node_t;

  // Memory test broadcast
  typedef struct packed {
    logic                mode;
    logic                valid;
    logic                write;
    logic [ROW_W-1:0]    addr;
    logic                data;
  } mbist_bus_t;

  // Union of two boxes
  function automatic box_t box_union(box_t a, box_t b);
    box_t u;
    u.min_x = (a.min_x < b.min_x) ? a.min_x : b.min_x;
    u.min_y = (a.min_y < b.min_y) ? a.min_y : b.min_y;
    u.min_z = (a.min_z < b.min_z) ? a.min_z : b.min_z;
    u.max_x = (a.max_x > b.max_x) ? a.max_x : b.max_x;
    u.max_y = (a.max_y > b.max_y) ? a.max_y : b.max_y;
    u.max_z = (a.max_z > b.max_z) ? a.max_z : b.max_z;
    return u;
  endfunction

  // Empty box: the identity of box_union
  localparam box_t BOX_EMPTY = '{
    max_z: '0, max_y: '0, max_x: '0,
    min_z: '1, min_y: '1, min_x: '1
  };

  // Leaf and internal references
  function automatic logic [REF_W-1:0] leaf_ref(logic [PRIM_W-1:0] prim);
    return {1'b1, prim};
  endfunction

  function automatic logic [REF_W-1:0] node_ref(logic [IDX_W-1:0] index);
    return {1'b0, 9'd0, index};
  endfunction

  // Common prefix length of two keys, 30 when equal
  function automatic logic [PLEN_W-1:0] prefix_len(logic [KEY_W-1:0] a, logic [KEY_W-1:0] b);
    logic [KEY_W-1:0] diff;
    logic [PLEN_W-1:0] len;
    diff = a ^ b;
    len = PLEN_W'(KEY_W);
    for (int i = 0; i < KEY_W; i++) begin
      if (diff[i]) begin
        len = PLEN_W'(KEY_W - 1 - i);
      end
    end
    return len;
  endfunction

endpackage
