module l1c_cache
  import l1c_pkg::*;
#(
  parameter bit STORE_PATH = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // core port
  input  logic req_valid,
  output logic req_ready,
  input  logic [1:0] req_op,
  input  logic [31:3] req_addr,
  input  logic [63:0] req_wdata,
  input  logic [7:0] req_wstrb,
  output logic rsp_valid,
  output logic [63:0] rsp_data,
  output logic [1:0] rsp_status,

  // miss requests
  output logic mr_valid,
  input  logic mr_ready,
  output logic [31:3] mr_addr,
  output logic mr_uncached,
  output logic [7:0] mr_strb,

  // refill words for this cache
  input  logic rf_valid,
  input  logic [1:0] rf_word,
  input  logic rf_last,
  input  logic rf_error,
  input  logic [63:0] rf_data,

  // store link
  output logic st_valid,
  input  logic st_credit,
  output logic [31:3] st_addr,
  output logic [63:0] st_data,
  output logic [7:0] st_strb,
  output logic st_uncached,
  output logic credits_home,
  output logic stores_sent,
  input  logic link_idle,
  output logic link_wait,

  // keys and sweep
  input  logic [WAYS-1:0][KEY_BITS-1:0] keys,
  input  logic lock_en,
  input  logic hold,
  input  logic sweep_clear,
  input  logic [SET_BITS-1:0] sweep_set,
  output logic idle,

  // march test
  input  logic bist_active,
  input  logic bist_tag_ce,
  input  logic bist_tag_we,
  input  logic [SET_BITS-1:0] bist_tag_addr,
  input  logic [TAG_WIDTH-1:0] bist_tag_wdata,
  input  logic bist_data_ce,
  input  logic bist_data_we,
  input  logic [SET_BITS+1:0] bist_data_addr,
  input  logic [63:0] bist_data_wdata,
  output logic [WAYS-1:0][TAG_WIDTH-1:0] tag_rdata,
  output logic [WAYS-1:0][63:0] data_rdata
);

  localparam int WAY_BITS = $clog2(WAYS);
  localparam int QUEUE_DEPTH = 4;
  localparam int CREDIT_BITS = $clog2(STORE_CREDITS + 1);
  localparam logic [WAY_BITS-1:0] LAST_WAY = WAY_BITS'(WAYS - 1);
  localparam logic [WAYS-1:0] LOCKABLE_WAYS = {1'b0, {(WAYS-1){1'b1}}};

  typedef struct packed {
    logic [1:0] op;
    logic [31:3] addr;
    logic [63:0] wdata;
    logic [7:0] wstrb;
  } request_t;

  typedef enum logic [3:0] {
    IDLE,
    LOCK_WRITE,
    MISS_WAIT,
    MISS_REQUEST,
    MISS_REFILL,
    MOVE_WAIT,
    MOVE_READ,
    MOVE_CAPTURE,
    MOVE_WRITE,
    MOVE_TAG,
    MOVE_CLEAR
  } miss_state_t;

  // request queue
  request_t port_request;
  request_t queue_request;
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [2:0] queue_issue;
  logic [2:0] queue_head_next;
  logic [2:0] queue_tail_next;
  logic [2:0] queue_issue_next;
  request_t queue_entry [QUEUE_DEPTH];
  logic accept;
  logic replay_issue;
  logic issue_permit;
  logic issue_permit_next;
  logic ready_next;
  logic ready_q;
  logic replay_pending_next;
  logic [2:0] queue_count;
  logic [QUEUE_DEPTH-1:0] queue_store;

  // pipeline
  logic squash;
  logic index_valid_next;
  request_t index_request_next;
  logic index_valid;
  request_t index_request;
  logic index_cacheable;
  logic index_store;
  logic index_cached_store;
  logic index_pending;
  logic index_same_as_access;
  logic index_needs_data;
  logic index_allocating;
  logic access_valid;
  request_t access_request;
  logic access_cacheable;
  logic access_cached_store;
  logic access_allocating;
  logic access_pending;
  logic access_same_as_select;
  logic [WAYS-1:0] access_hits;
  logic [63:0] access_way_word;
  logic access_forward_select;
  logic [63:0] access_word;
  logic select_valid;
  request_t select_request;
  logic select_cacheable;
  logic select_cached_store;
  logic [WAYS-1:0] select_hits;
  logic [WAYS-1:0] select_tag_valid;
  logic [WAYS-1:0] select_tag_lock;
  logic [63:0] select_word;
  logic [63:0] select_byte_mask;
  logic [63:0] select_merged;

  // ways
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_tag_valid;
  logic [WAYS-1:0] way_tag_lock;
  logic [WAYS-1:0][63:0] way_data;
  logic [WAYS-1:0][SET_BITS-1:0] select_index;
  logic [WAYS-1:0][1:0] select_age;
  logic [WAYS-1:0] age_clear;
  logic [WAYS-1:0] age_increment;
  logic [WAYS-1:0] ctl_tag_we;
  logic [SET_BITS-1:0] ctl_tag_addr;
  logic [TAG_WIDTH-1:0] ctl_tag_wdata;
  logic [WAYS-1:0] ctl_age_clear;
  logic [WAYS-1:0] ctl_data_ce;
  logic ctl_data_we;
  logic [SET_BITS+1:0] ctl_data_addr;
  logic [63:0] ctl_data_wdata;

  // select stage decisions
  logic select_hit;
  logic [WAY_BITS-1:0] select_hit_way;
  logic select_read;
  logic select_store;
  logic select_lock;
  logic select_lock_allowed;
  logic select_hit_locked;
  logic victim_found;
  logic [WAY_BITS-1:0] victim_way;
  logic stall_miss;
  logic stall_uncached;
  logic stall_lock_write;
  logic stall_move;
  logic respond_now;
  logic respond_any;
  logic [1:0] respond_status;
  logic hit_class;
  logic miss_class;

  // miss engine
  miss_state_t miss_state;
  miss_state_t miss_state_next;
  logic [31:3] miss_addr;
  logic miss_uncached;
  logic miss_lock;
  logic [7:0] miss_strb;
  logic [WAY_BITS-1:0] miss_way;
  logic [WAYS-1:0][SET_BITS-1:0] miss_indexes;
  logic [SET_BITS-1:0] miss_index;
  logic [SET_BITS-1:0] move_index;
  logic [1:0] move_word_index;
  logic [63:0] move_word;
  logic [63:0] miss_word;
  logic miss_respond;
  logic [63:0] miss_respond_data;
  logic [1:0] miss_respond_status;
  logic refill_write;

  // store buffer and link
  logic buffer_lookup_match;
  logic buffer_access_match;
  logic [63:0] buffer_access_word;
  logic [2:0] buffer_drain_way;
  logic [SET_BITS+1:0] buffer_drain_slot;
  logic [63:0] buffer_drain_word;
  logic buffer_drain;
  logic buffer_empty;

  // port request
  assign port_request.op = (!STORE_PATH && req_op == OP_STORE) ? OP_READ : req_op;
  assign port_request.addr = req_addr;
  assign port_request.wdata = STORE_PATH ? req_wdata : '0;
  assign port_request.wstrb = req_wstrb;
  assign accept = req_valid & req_ready;

  // request queue
  assign queue_request = queue_entry[queue_issue[1:0]];
  assign replay_issue = issue_permit & (miss_state == IDLE) & (queue_issue != queue_tail);

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic entry_clk;
    logic entry_write;
    request_t entry_request;

    assign entry_write = accept & (queue_tail[1:0] == entry);

    l1c_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write),
      .test_mode(test_mode),
      .clk_gated(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_request <= port_request;
    end

    assign queue_entry[entry] = entry_request;
  end

  // a store leaves the queue in the cycle it goes out on the link
  assign queue_count = queue_tail - queue_head;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue_store
    logic [1:0] offset;

    assign offset = 2'(entry) - queue_head[1:0];
    assign queue_store[entry] = ({1'b0, offset} < queue_count) & (queue_entry[entry].op == OP_STORE);
  end

  assign queue_tail_next = queue_tail + {2'b0, accept};
  assign queue_head_next = queue_head + {2'b0, respond_any};

  always_comb begin
    if (squash) begin
      queue_issue_next = queue_head + 3'd1;
    end else if (accept || replay_issue) begin
      queue_issue_next = queue_issue + 3'd1;
    end else begin
      queue_issue_next = queue_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_issue <= '0;
    end else begin
      queue_head <= queue_head_next;
      queue_tail <= queue_tail_next;
      queue_issue <= queue_issue_next;
    end
  end

  // index stage
  assign index_valid_next = ~squash & (accept | replay_issue);
  assign index_request_next = replay_issue ? queue_request : port_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= index_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    index_request <= index_request_next;
  end

  assign index_cacheable = ~index_request.addr[31];
  assign index_store = STORE_PATH & index_valid & (index_request.op == OP_STORE);
  assign index_cached_store = index_store & index_cacheable;

  // a store that merges into a word already buffered or in flight needs no data read
  assign index_same_as_access = index_request.addr == access_request.addr;
  assign index_pending = buffer_lookup_match
                       | (access_cached_store & index_same_as_access)
                       | (select_cached_store & (select_request.addr == index_request.addr));
  assign index_needs_data = index_valid & index_cacheable
                          & ((index_request.op == OP_READ)
                             | (index_cached_store & (index_request.wstrb != 8'hff) & ~index_pending));
  assign index_allocating = index_cached_store & ~index_pending;

  // the copies ignore squash to keep it off the index path. a squashed lookup only
  // reads tags, and a control write in the same cycle wins.
  for (genvar pair = 0; pair < WAYS / 2; pair++) begin : g_pair
    l1c_way_pair u_pair (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .keys(keys[2*pair +: 2]),
      .next_valid(accept | replay_issue),
      .next_from_queue(replay_issue),
      .port_addr(port_request.addr),
      .queue_addr(queue_request.addr),
      .lookup_data(index_needs_data),
      .access_hit(way_hit[2*pair +: 2]),
      .access_valid(way_tag_valid[2*pair +: 2]),
      .access_lock(way_tag_lock[2*pair +: 2]),
      .access_data(way_data[2*pair +: 2]),
      .select_index(select_index[2*pair +: 2]),
      .select_age(select_age[2*pair +: 2]),
      .age_clear(age_clear[2*pair +: 2]),
      .age_increment(age_increment[2*pair +: 2]),
      .ctl_tag_we(ctl_tag_we[2*pair +: 2]),
      .ctl_tag_addr(ctl_tag_addr),
      .ctl_tag_wdata(ctl_tag_wdata),
      .ctl_age_clear(ctl_age_clear[2*pair +: 2]),
      .ctl_data_ce(ctl_data_ce[2*pair +: 2]),
      .ctl_data_we(ctl_data_we),
      .ctl_data_addr(ctl_data_addr),
      .ctl_data_wdata(ctl_data_wdata),
      .bist_active(bist_active),
      .bist_tag_ce(bist_tag_ce),
      .bist_tag_we(bist_tag_we),
      .bist_tag_addr(bist_tag_addr),
      .bist_tag_wdata(bist_tag_wdata),
      .bist_data_ce(bist_data_ce),
      .bist_data_we(bist_data_we),
      .bist_data_addr(bist_data_addr),
      .bist_data_wdata(bist_data_wdata),
      .tag_rdata(tag_rdata[2*pair +: 2]),
      .data_rdata(data_rdata[2*pair +: 2])
    );
  end

  // access stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= index_valid & ~squash;
    end
  end

  always_ff @(posedge clk) begin
    access_request <= index_request;
    access_allocating <= index_allocating;
    access_pending <= index_pending;
    access_same_as_select <= index_same_as_access;
  end

  assign access_cacheable = ~access_request.addr[31];
  assign access_cached_store = STORE_PATH & access_valid & access_cacheable & (access_request.op == OP_STORE);
  assign access_hits = way_hit & {WAYS{access_valid & access_cacheable}};

  always_comb begin
    access_way_word = '0;
    for (int way = 0; way < WAYS; way++) begin
      access_way_word = access_way_word | ({64{access_hits[way]}} & way_data[way]);
    end
  end

  // newest copy of the word: the store now in the select stage, then the buffer, then the macro
  assign access_forward_select = select_cached_store & select_hit & access_same_as_select;

  always_comb begin
    if (access_forward_select) begin
      access_word = select_merged;
    end else if (buffer_access_match) begin
      access_word = buffer_access_word;
    end else begin
      access_word = access_way_word;
    end
  end

  // select stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= access_valid & ~squash;
    end
  end

  always_ff @(posedge clk) begin
    select_request <= access_request;
    select_hits <= access_hits;
    select_tag_valid <= way_tag_valid;
    select_tag_lock <= way_tag_lock;
    select_word <= access_word;
  end

  assign select_cacheable = ~select_request.addr[31];
  assign select_read = select_request.op == OP_READ;
  assign select_store = STORE_PATH & (select_request.op == OP_STORE);
  assign select_lock = select_request.op == OP_LOCK;
  assign select_cached_store = select_valid & select_store & select_cacheable;
  assign select_hit = |select_hits;
  assign select_lock_allowed = lock_en & select_cacheable;

  always_comb begin
    select_hit_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (select_hits[way]) begin
        select_hit_way = WAY_BITS'(way);
      end
    end
  end

  assign select_hit_locked = select_tag_lock[select_hit_way];

  l1c_victim u_victim (
    .candidate(select_read ? {WAYS{1'b1}} : LOCKABLE_WAYS),
    .valid(select_tag_valid),
    .lock(select_tag_lock),
    .age(select_age),
    .found(victim_found),
    .way(victim_way)
  );

  // decisions
  always_comb begin
    stall_miss = 1'b0;
    stall_uncached = 1'b0;
    stall_lock_write = 1'b0;
    stall_move = 1'b0;
    respond_status = STATUS_OK;
    hit_class = 1'b0;
    miss_class = 1'b0;
    if (select_valid) begin
      if (select_read) begin
        if (!select_cacheable) begin
          stall_uncached = 1'b1;
        end else if (select_hit) begin
          hit_class = 1'b1;
        end else begin
          stall_miss = 1'b1;
          miss_class = 1'b1;
        end
      end else if (select_store) begin
        hit_class = select_hit;
      end else if (!select_lock_allowed) begin
        respond_status = STATUS_LOCK_IGNORED;
      end else if (select_lock) begin
        if (select_hit && select_hit_way != LAST_WAY) begin
          hit_class = 1'b1;
          stall_lock_write = ~select_hit_locked;
        end else if (!victim_found) begin
          respond_status = STATUS_LOCK_REFUSED;
        end else if (select_hit) begin
          stall_move = 1'b1;
          miss_class = 1'b1;
        end else begin
          stall_miss = 1'b1;
          miss_class = 1'b1;
        end
      end else begin
        hit_class = select_hit;
        stall_lock_write = select_hit & select_hit_locked;
      end
    end
  end

  assign squash = stall_miss | stall_uncached | stall_lock_write | stall_move;
  assign respond_now = select_valid & ~stall_miss & ~stall_uncached;

  // replacement age
  assign age_clear = select_hits & {WAYS{hit_class}};
  assign age_increment = {WAYS{miss_class}};

  // store merge
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign select_byte_mask[8*lane +: 8] = {8{select_request.wstrb[lane]}};
  end

  assign select_merged = (select_word & ~select_byte_mask) | (select_request.wdata & select_byte_mask);

  // miss engine
  always_comb begin
    miss_state_next = miss_state;
    case (miss_state)
      IDLE: begin
        if (stall_lock_write) begin
          miss_state_next = LOCK_WRITE;
        end else if (stall_miss || stall_uncached) begin
          miss_state_next = MISS_WAIT;
        end else if (stall_move) begin
          miss_state_next = MOVE_WAIT;
        end
      end
      LOCK_WRITE: begin
        miss_state_next = IDLE;
      end
      MISS_WAIT: begin
        if (link_idle && (miss_uncached || buffer_empty)) begin
          miss_state_next = MISS_REQUEST;
        end
      end
      MISS_REQUEST: begin
        if (mr_ready) begin
          miss_state_next = MISS_REFILL;
        end
      end
      MISS_REFILL: begin
        if (rf_valid && rf_last) begin
          miss_state_next = IDLE;
        end
      end
      MOVE_WAIT: begin
        if (buffer_empty) begin
          miss_state_next = MOVE_READ;
        end
      end
      MOVE_READ: begin
        miss_state_next = MOVE_CAPTURE;
      end
      MOVE_CAPTURE: begin
        miss_state_next = MOVE_WRITE;
      end
      MOVE_WRITE: begin
        miss_state_next = (move_word_index == 2'd3) ? MOVE_TAG : MOVE_READ;
      end
      MOVE_TAG: begin
        miss_state_next = MOVE_CLEAR;
      end
      MOVE_CLEAR: begin
        miss_state_next = IDLE;
      end
      default: begin
        miss_state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_state <= IDLE;
    end else begin
      miss_state <= miss_state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_state == IDLE && squash) begin
      miss_addr <= select_request.addr;
      miss_uncached <= ~select_cacheable;
      miss_lock <= select_lock;
      miss_strb <= select_read && STORE_PATH ? select_request.wstrb : 8'hff;
      miss_way <= stall_lock_write ? select_hit_way : victim_way;
      miss_indexes <= select_index;
    end
  end

  // all eight sets are kept, so the victim choice does not also feed a set select this cycle
  assign miss_index = miss_indexes[miss_way];
  assign move_index = miss_indexes[LAST_WAY];

  always_ff @(posedge clk) begin
    if (miss_state == MOVE_WAIT) begin
      move_word_index <= 2'd0;
    end else if (miss_state == MOVE_WRITE) begin
      move_word_index <= move_word_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_state == MOVE_CAPTURE) begin
      move_word <= data_rdata[LAST_WAY];
    end
  end

  always_ff @(posedge clk) begin
    if (miss_state == MISS_REFILL && rf_valid && rf_word == miss_addr[4:3]) begin
      miss_word <= rf_data;
    end
  end

  assign refill_write = (miss_state == MISS_REFILL) & rf_valid & ~rf_error & ~miss_uncached;
  assign miss_respond = (miss_state == MISS_REFILL) & rf_valid & rf_last;
  assign miss_respond_status = rf_error ? STATUS_BUS_ERROR : STATUS_OK;

  always_comb begin
    if (rf_error || miss_lock) begin
      miss_respond_data = '0;
    end else if (miss_uncached || rf_word == miss_addr[4:3]) begin
      miss_respond_data = rf_data;
    end else begin
      miss_respond_data = miss_word;
    end
  end

  // miss requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mr_valid <= 1'b0;
    end else if (miss_state == MISS_WAIT && miss_state_next == MISS_REQUEST) begin
      mr_valid <= 1'b1;
    end else if (mr_ready) begin
      mr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mr_addr <= '0;
      mr_uncached <= 1'b0;
      mr_strb <= '0;
    end else if (miss_state == MISS_WAIT) begin
      mr_addr <= miss_uncached ? miss_addr : {miss_addr[31:5], 2'b00};
      mr_uncached <= miss_uncached;
      mr_strb <= miss_uncached ? miss_strb : 8'h00;
    end
  end

  // macro access outside lookups
  always_comb begin
    ctl_tag_we = '0;
    ctl_tag_addr = miss_index;
    ctl_tag_wdata = {1'b1, miss_lock, miss_addr[30:5]};
    ctl_age_clear = '0;
    ctl_data_ce = '0;
    ctl_data_we = 1'b1;
    ctl_data_addr = buffer_drain_slot;
    ctl_data_wdata = buffer_drain_word;
    case (miss_state)
      LOCK_WRITE: begin
        ctl_tag_we[miss_way] = 1'b1;
      end
      MISS_REFILL: begin
        ctl_data_ce[miss_way] = refill_write;
        ctl_data_addr = {miss_index, rf_word};
        ctl_data_wdata = rf_data;
        ctl_tag_we[miss_way] = refill_write & rf_last;
        ctl_age_clear[miss_way] = refill_write & rf_last;
      end
      MOVE_READ: begin
        ctl_data_ce[LAST_WAY] = 1'b1;
        ctl_data_we = 1'b0;
        ctl_data_addr = {move_index, move_word_index};
      end
      MOVE_WRITE: begin
        ctl_data_ce[miss_way] = 1'b1;
        ctl_data_addr = {miss_index, move_word_index};
        ctl_data_wdata = move_word;
      end
      MOVE_TAG: begin
        ctl_tag_we[miss_way] = 1'b1;
        ctl_age_clear[miss_way] = 1'b1;
      end
      MOVE_CLEAR: begin
        ctl_tag_we[LAST_WAY] = 1'b1;
        ctl_tag_addr = move_index;
        ctl_tag_wdata = '0;
      end
      default: begin
        if (sweep_clear) begin
          ctl_tag_we = '1;
          ctl_tag_addr = sweep_set;
          ctl_tag_wdata = '0;
          ctl_age_clear = '1;
        end
      end
    endcase

    // the store buffer drains only in states that leave the data macros free
    if (buffer_drain) begin
      ctl_data_ce[buffer_drain_way] = 1'b1;
    end
  end

  // response register
  assign respond_any = respond_now | miss_respond;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_data <= '0;
      rsp_status <= STATUS_OK;
    end else begin
      rsp_valid <= respond_any;
      if (miss_respond) begin
        rsp_data <= miss_respond_data;
        rsp_status <= miss_respond_status;
      end else begin
        rsp_data <= (select_read && hit_class) ? select_word : '0;
        rsp_status <= respond_status;
      end
    end
  end

  // store path
  if (STORE_PATH) begin : g_store
    logic buffer_lookup_match_oldest;
    logic buffer_insert;
    logic buffer_drain_valid;
    logic [30:3] buffer_drain_addr;
    logic [2:0] buffer_count_next;
    logic [CREDIT_BITS-1:0] credits;
    logic [CREDIT_BITS-1:0] credits_next;
    logic st_send;
    logic [CREDIT_BITS-1:0] link_reserved;
    logic [2:0] buffer_reserved;
    logic entering_store;
    logic drain_free;
    logic permit_idle;
    logic permit_uncached;
    logic permit_partial;
    logic permit_full;
    logic oldest_blocked;

    assign buffer_insert = select_cached_store & select_hit;

    l1c_store_buffer u_store_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .lookup_addr(index_request.addr[30:3]),
      .lookup_match(buffer_lookup_match),
      .lookup_match_oldest(buffer_lookup_match_oldest),
      .access_addr(access_request.addr[30:3]),
      .access_match(buffer_access_match),
      .access_word(buffer_access_word),
      .insert(buffer_insert),
      .insert_addr(select_request.addr[30:3]),
      .insert_way(select_hit_way),
      .insert_slot({select_index[select_hit_way], select_request.addr[4:3]}),
      .insert_word(select_merged),
      .drain_valid(buffer_drain_valid),
      .drain_addr(buffer_drain_addr),
      .drain_way(buffer_drain_way),
      .drain_slot(buffer_drain_slot),
      .drain_word(buffer_drain_word),
      .drain(buffer_drain),
      .count_next(buffer_count_next),
      .empty(buffer_empty)
    );

    // the oldest entry stays while a store in flight will merge into it
    assign oldest_blocked = (index_cached_store & buffer_lookup_match_oldest)
                          | (access_cached_store & (access_request.addr[30:3] == buffer_drain_addr))
                          | (select_cached_store & (select_request.addr[30:3] == buffer_drain_addr));
    assign buffer_drain = buffer_drain_valid & ~index_needs_data & ~oldest_blocked
                    & ((miss_state == IDLE) | (miss_state == LOCK_WRITE) | (miss_state == MISS_WAIT)
                       | (miss_state == MISS_REQUEST) | (miss_state == MOVE_WAIT));

    // store link
    assign st_send = select_valid & select_store;
    assign credits_next = credits - CREDIT_BITS'(st_send) + CREDIT_BITS'(st_credit);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= CREDIT_BITS'(STORE_CREDITS);
        st_valid <= 1'b0;
      end else begin
        credits <= credits_next;
        st_valid <= st_send;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        st_addr <= '0;
        st_strb <= '0;
        st_uncached <= 1'b0;
      end else if (st_send) begin
        st_addr <= select_request.addr;
        st_strb <= select_request.wstrb;
        st_uncached <= ~select_cacheable;
      end
    end

    always_ff @(posedge clk) begin
      if (st_send) begin
        st_data <= select_request.wdata;
      end
    end

    assign credits_home = credits == CREDIT_BITS'(STORE_CREDITS);

    // with ready low no store can be taken in the same cycle, so every store accepted
    // before now has left on the link once the queue holds none
    assign stores_sent = credits_home & ~|queue_store & ~req_ready;

    // ready is registered, so the request entering now and one more must both find a
    // credit and an entry. a whole-word store frees an entry by its drain, unless a
    // pending store ahead of it merges into the oldest entry.
    assign link_reserved = CREDIT_BITS'(index_store) + CREDIT_BITS'(access_valid & (access_request.op == OP_STORE));
    assign buffer_reserved = buffer_count_next + {2'b0, index_allocating} + {2'b0, access_allocating & access_valid};
    assign drain_free = ~(index_cached_store & index_pending) & ~(access_cached_store & access_pending);
    assign permit_idle = (credits_next > link_reserved) & (buffer_reserved <= 3'd3);
    assign permit_uncached = (credits_next > link_reserved + CREDIT_BITS'(1)) & (buffer_reserved <= 3'd3);
    assign permit_partial = (credits_next > link_reserved + CREDIT_BITS'(1)) & (buffer_reserved <= 3'd2);
    assign permit_full = (credits_next > link_reserved + CREDIT_BITS'(1))
                       & ((buffer_reserved <= 3'd2) | (drain_free & (buffer_reserved == 3'd3)));

    assign entering_store = index_valid_next & (index_request_next.op == OP_STORE);

    // the kind of entering request is chosen last to keep the port off the long path
    always_comb begin
      if (!entering_store) begin
        issue_permit_next = permit_idle;
      end else if (index_request_next.addr[31]) begin
        issue_permit_next = permit_uncached;
      end else if (index_request_next.wstrb == 8'hff) begin
        issue_permit_next = permit_full;
      end else begin
        issue_permit_next = permit_partial;
      end
    end
  end else begin : g_no_store
    assign buffer_lookup_match = 1'b0;
    assign buffer_access_match = 1'b0;
    assign buffer_access_word = '0;
    assign buffer_drain_way = '0;
    assign buffer_drain_slot = '0;
    assign buffer_drain_word = '0;
    assign buffer_drain = 1'b0;
    assign buffer_empty = 1'b1;
    assign st_valid = 1'b0;
    assign st_addr = '0;
    assign st_data = '0;
    assign st_strb = '0;
    assign st_uncached = 1'b0;
    assign credits_home = 1'b1;
    assign stores_sent = 1'b1;
    assign issue_permit_next = 1'b1;
  end

  // port ready
  // taking a request from the port moves issue and tail together, so the port is left out here
  assign replay_pending_next = (queue_issue + {2'b0, replay_issue}) != queue_tail;
  assign ready_next = issue_permit_next & ~hold & ~bist_active & ~squash
                    & (miss_state_next == IDLE) & ~replay_pending_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_permit <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      issue_permit <= issue_permit_next;
      ready_q <= ready_next;
    end
  end

  // the synchronized reset closes the port in the cycle before it clears the pipeline
  assign req_ready = ready_q & rst_n;

  // a miss waiting for store credits holds the other port, or a store stream could starve it
  assign link_wait = miss_state == MISS_WAIT;

  // ready is registered, so a request can still arrive in the first cycle of a hold
  assign idle = (miss_state == IDLE) & (queue_head == queue_tail) & ~req_ready
              & ~index_valid & ~access_valid & ~select_valid & buffer_empty & credits_home;

endmodule
