package ctx_bank_pkg;

  // operation kinds of the bank pipeline
  typedef enum logic [2:0] {
    OP_NONE = 3'd0,
    OP_READ = 3'd1,
    OP_WRITE = 3'd2,
    OP_FILL = 3'd3,
    OP_VICTIM = 3'd4,
    OP_ERROR = 3'd5,
    OP_TAG_WRITE = 3'd6,
    OP_CLEAR = 3'd7
  } op_kind_t;

  // tag word without its parity bit
  localparam int WORD_WIDTH = 27;

  typedef struct packed {
    op_kind_t kind;
    logic replay;
    logic [1:0] index;
    logic [27:0] addr;
    logic [3:0] mask;
    logic [5:0] id;
    logic [1:0] way;
    logic own_way;
    logic fill_entry;
    logic beat;
    logic error;
  } op_t;

  typedef struct packed {
    logic valid;
    op_kind_t kind;
    logic [1:0] index;
  } descriptor_t;

  // hazard view gathered ahead of the tag compare
  typedef struct packed {
    logic [3:0] forward_valid;
    logic [3:0] forward_bad;
    logic [3:0][WORD_WIDTH-1:0] forward_word;
    logic [3:0] match;
    logic set_ahead;
    logic [2:0] lru;
    logic [3:0] barred;
  } context_t;

  typedef struct packed {
    logic [3:0][WORD_WIDTH-1:0] word;
    logic [3:0] hit;
    logic [1:0] hit_way;
    logic [3:0] parity_error;
    logic [1:0] victim_way;
    logic all_barred;
    logic secondary;
    logic [3:0] match;
    logic [2:0] lru;
  } result_t;

  // every state change that one operation makes, one cycle after its data access
  typedef struct packed {
    logic [5:0] set;
    logic [1:0] index;
    logic tag_update;
    logic [3:0] tag_mask;
    logic [3:0][WORD_WIDTH-1:0] tag_word;
    logic [3:0] tag_bad;
    logic lru_update;
    logic [2:0] lru_value;
    logic create;
    logic allocate;
    logic retire;
    logic free;
    logic [1:0] way;
    logic [3:0] match;
    logic full_write;
    logic evict_needed;
    logic evict_deferred;
    logic [21:0] victim_tag;
    logic [3:0] victim_mask;
    logic fill;
    logic fill_beat;
    logic fill_error;
    logic victim_read;
    logic evict_load;
    logic [27:0] evict_addr;
    logic [3:0] evict_mask;
    logic respond;
    logic respond_error;
    logic [5:0] respond_id;
    logic read_hit;
    logic read_miss;
    logic write_hit;
    logic write_miss;
    logic [2:0] parity_error;
    logic [2:0] lost_data;
    logic [27:0] event_addr;
  } commit_t;

endpackage
