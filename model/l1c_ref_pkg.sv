package l1c_ref_pkg;

  // sizes and port codes are typed in rather than imported, because a wrong value in the design
  // package would otherwise reach the model and the bench as well

  // cluster and cache geometry
  localparam int PARTS = 4;
  localparam int WAYS = 8;
  localparam int SETS = 64;
  localparam int SET_BITS = 6;
  localparam int WORDS = 4;
  localparam int LINE_BITS = 26;

  // keyed index
  localparam int ROUNDS = 3;
  localparam int STATE_BITS = 28;
  localparam int KEY_BITS = 84;
  localparam int KEYS = 2 * WAYS;

  // request opcodes
  localparam bit [1:0] REQUEST_READ = 2'd0;
  localparam bit [1:0] REQUEST_STORE = 2'd1;
  localparam bit [1:0] REQUEST_LOCK = 2'd2;
  localparam bit [1:0] REQUEST_UNLOCK = 2'd3;

  // response status
  localparam bit [1:0] RESPONSE_OK = 2'd0;
  localparam bit [1:0] RESPONSE_BUS_ERROR = 2'd1;
  localparam bit [1:0] RESPONSE_LOCK_REFUSED = 2'd2;
  localparam bit [1:0] RESPONSE_LOCK_IGNORED = 2'd3;

  // message packet types
  localparam bit [7:0] PACKET_SEED = 8'h01;
  localparam bit [7:0] PACKET_INTERVAL = 8'h02;
  localparam bit [7:0] PACKET_LOCK_ENABLE = 8'h03;
  localparam bit [7:0] PACKET_INVALIDATE = 8'h04;
  localparam bit [7:0] PACKET_CLEAR_ERRORS = 8'h05;

  typedef bit [LINE_BITS-1:0] line_t;
  typedef bit [KEY_BITS-1:0] key_t;
  typedef bit [SET_BITS-1:0] set_t;
  typedef bit [28:0] word_address_t;

  typedef struct {
    bit hit;
    bit fill;
    bit lock_changed;
    bit [1:0] status;
    bit [63:0] data;
    bit [7:0] unknown;
    int way;
  } outcome_t;

  function automatic bit [3:0] substitute(bit [3:0] value);
    case (value)
      4'h0: return 4'hC;
      4'h1: return 4'h5;
      4'h2: return 4'h6;
      4'h3: return 4'hB;
      4'h4: return 4'h9;
      4'h5: return 4'h0;
      4'h6: return 4'hA;
      4'h7: return 4'hD;
      4'h8: return 4'h3;
      4'h9: return 4'hE;
      4'hA: return 4'hF;
      4'hB: return 4'h8;
      4'hC: return 4'h4;
      4'hD: return 4'h7;
      4'hE: return 4'h1;
      default: return 4'h2;
    endcase
  endfunction

  function automatic set_t set_index(line_t line, key_t key);
    bit [STATE_BITS-1:0] state;
    bit [STATE_BITS-1:0] moved;
    state = {2'b00, line};
    for (int round = 0; round < ROUNDS; round++) begin
      state = state ^ key[STATE_BITS*round +: STATE_BITS];
      for (int nibble = 0; nibble < STATE_BITS / 4; nibble++) begin
        state[4*nibble +: 4] = substitute(state[4*nibble +: 4]);
      end
      moved = '0;
      for (int position = 0; position < STATE_BITS; position++) begin
        moved[(11 * position) % STATE_BITS] = state[position];
      end
      state = moved;
    end
    return state[SET_BITS-1:0];
  endfunction

  // contents of a word that nothing has written, unique to its address
  function automatic bit [63:0] initial_word(word_address_t address);
    bit [31:0] byte_address;
    byte_address = {address, 3'b000};
    return {byte_address ^ 32'h5EED_0000, byte_address * 32'h9E37_79B1 + 32'h0123_4567};
  endfunction

  function automatic bit [63:0] byte_mask(bit [7:0] strobes);
    bit [63:0] mask;
    for (int index = 0; index < 8; index++) begin
      mask[8*index +: 8] = {8{strobes[index]}};
    end
    return mask;
  endfunction

  class key_generator;

    bit [127:0] state;

    function new();
      state = '0;
    endfunction

    function void clear();
      state = '0;
    endfunction

    function void seed(bit [127:0] payload);
      state = state ^ payload;
    endfunction

    function bit step();
      bit out;
      bit feedback;
      out = state[127];
      feedback = state[127] ^ state[125] ^ state[100] ^ state[98];
      state = {state[126:0], feedback};
      return out;
    endfunction

    function key_t next_key();
      key_t key;
      for (int position = KEY_BITS - 1; position >= 0; position--) begin
        key[position] = step();
      end
      return key;
    endfunction

  endclass

  class memory_view;

    bit [63:0] value [word_address_t];
    bit [7:0] unknown [word_address_t];

    function bit [63:0] read(word_address_t address);
      if (value.exists(address)) begin
        return value[address];
      end
      return initial_word(address);
    endfunction

    function bit [7:0] unknown_bytes(word_address_t address);
      if (unknown.exists(address)) begin
        return unknown[address];
      end
      return '0;
    endfunction

    function void write(word_address_t address, bit [63:0] data, bit [7:0] strobes);
      bit [63:0] mask;
      mask = byte_mask(strobes);
      value[address] = (read(address) & ~mask) | (data & mask);
      if (unknown.exists(address)) begin
        unknown[address] = unknown[address] & ~strobes;
      end
    endfunction

    function void forget(word_address_t address, bit [7:0] strobes);
      if (!value.exists(address)) begin
        value[address] = initial_word(address);
      end
      unknown[address] = unknown_bytes(address) | strobes;
    endfunction

  endclass

  class cache_model;

    key_t keys [WAYS];
    bit tracked;
    bit valid [WAYS][SETS];
    bit locked [WAYS][SETS];
    line_t tag [WAYS][SETS];
    bit [1:0] age [WAYS][SETS];
    bit [63:0] data [WAYS][SETS][WORDS];
    bit [7:0] unknown [WAYS][SETS][WORDS];
    set_t candidate [WAYS];

    function new();
      tracked = 1'b1;
      for (int way = 0; way < WAYS; way++) begin
        keys[way] = '0;
        for (int set = 0; set < SETS; set++) begin
          age[way][set] = '0;
        end
      end
      clear();
    endfunction

    // ages stay as they are: the design clears them too, but an invalid slot's age is never read before a fill clears it
    function void clear();
      for (int way = 0; way < WAYS; way++) begin
        for (int set = 0; set < SETS; set++) begin
          valid[way][set] = 1'b0;
          locked[way][set] = 1'b0;
        end
      end
    endfunction

    function void find_candidates(line_t line);
      for (int way = 0; way < WAYS; way++) begin
        candidate[way] = set_index(line, keys[way]);
      end
    endfunction

    function int lookup(line_t line);
      find_candidates(line);
      for (int way = 0; way < WAYS; way++) begin
        if (valid[way][candidate[way]] && tag[way][candidate[way]] == line) begin
          return way;
        end
      end
      return -1;
    endfunction

    function bit present(line_t line);
      return lookup(line) >= 0;
    endfunction

    function bit line_locked(line_t line);
      int way;
      way = lookup(line);
      return way >= 0 && locked[way][candidate[way]];
    endfunction

    function int occupied_candidates(line_t line);
      int count;
      find_candidates(line);
      count = 0;
      for (int way = 0; way < WAYS; way++) begin
        count += valid[way][candidate[way]];
      end
      return count;
    endfunction

    function int choose_victim(int ways);
      int chosen;
      for (int way = 0; way < ways; way++) begin
        if (!valid[way][candidate[way]]) begin
          return way;
        end
      end
      chosen = -1;
      for (int way = 0; way < ways; way++) begin
        if (!locked[way][candidate[way]]) begin
          if (chosen < 0 || age[way][candidate[way]] > age[chosen][candidate[chosen]]) begin
            chosen = way;
          end
        end
      end
      return chosen;
    endfunction

    function void age_candidates();
      for (int way = 0; way < WAYS; way++) begin
        if (age[way][candidate[way]] != 2'd3) begin
          age[way][candidate[way]] = age[way][candidate[way]] + 2'd1;
        end
      end
    endfunction

    function void fill(int way, line_t line, memory_view memory, bit lock);
      set_t set;
      set = candidate[way];
      valid[way][set] = 1'b1;
      locked[way][set] = lock;
      tag[way][set] = line;
      age[way][set] = '0;
      for (int word = 0; word < WORDS; word++) begin
        data[way][set][word] = memory.read({1'b0, line, word[1:0]});
        unknown[way][set][word] = memory.unknown_bytes({1'b0, line, word[1:0]});
      end
    endfunction

    function void forget_word(line_t line, int word, bit [7:0] strobes);
      int way;
      way = lookup(line);
      if (way >= 0) begin
        unknown[way][candidate[way]][word] |= strobes;
      end
    endfunction

    function outcome_t read(line_t line, int word, memory_view memory, bit refill_error);
      outcome_t outcome;
      int way;
      outcome = '{default: 0};
      way = lookup(line);
      outcome.way = way;
      if (way >= 0) begin
        outcome.hit = 1'b1;
        age[way][candidate[way]] = '0;
        outcome.data = data[way][candidate[way]][word];
        outcome.unknown = unknown[way][candidate[way]][word];
        return outcome;
      end
      outcome.fill = 1'b1;
      age_candidates();
      if (refill_error) begin
        outcome.status = RESPONSE_BUS_ERROR;
        return outcome;
      end
      way = choose_victim(WAYS);
      outcome.way = way;
      fill(way, line, memory, 1'b0);
      outcome.data = data[way][candidate[way]][word];
      outcome.unknown = unknown[way][candidate[way]][word];
      return outcome;
    endfunction

    // a store miss picks no victim, so it leaves the ages alone
    function outcome_t store(line_t line, int word, bit [63:0] wdata, bit [7:0] strobes);
      outcome_t outcome;
      int way;
      bit [63:0] mask;
      outcome = '{default: 0};
      way = lookup(line);
      outcome.way = way;
      if (way >= 0) begin
        outcome.hit = 1'b1;
        age[way][candidate[way]] = '0;
        mask = byte_mask(strobes);
        data[way][candidate[way]][word] = (data[way][candidate[way]][word] & ~mask) | (wdata & mask);
        unknown[way][candidate[way]][word] &= ~strobes;
      end
      return outcome;
    endfunction

    function bit lock_slots_full();
      for (int way = 0; way < WAYS - 1; way++) begin
        if (!valid[way][candidate[way]] || !locked[way][candidate[way]]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function outcome_t lock(line_t line, memory_view memory, bit refill_error);
      outcome_t outcome;
      int way;
      int target;
      set_t from;
      set_t to;
      outcome = '{default: 0};
      way = lookup(line);
      outcome.way = way;
      if (way >= 0 && way < WAYS - 1) begin
        outcome.hit = 1'b1;
        outcome.lock_changed = !locked[way][candidate[way]];
        locked[way][candidate[way]] = 1'b1;
        age[way][candidate[way]] = '0;
        return outcome;
      end
      if (lock_slots_full()) begin
        outcome.hit = way >= 0;
        outcome.status = RESPONSE_LOCK_REFUSED;
        return outcome;
      end
      age_candidates();
      target = choose_victim(WAYS - 1);
      outcome.lock_changed = 1'b1;
      if (way >= 0) begin
        outcome.hit = 1'b1;
        from = candidate[way];
        to = candidate[target];
        valid[target][to] = 1'b1;
        locked[target][to] = 1'b1;
        tag[target][to] = line;
        age[target][to] = '0;
        for (int word = 0; word < WORDS; word++) begin
          data[target][to][word] = data[way][from][word];
          unknown[target][to][word] = unknown[way][from][word];
        end
        valid[way][from] = 1'b0;
        outcome.way = target;
        return outcome;
      end
      outcome.fill = 1'b1;
      if (refill_error) begin
        outcome.status = RESPONSE_BUS_ERROR;
        return outcome;
      end
      fill(target, line, memory, 1'b1);
      outcome.way = target;
      return outcome;
    endfunction

    function outcome_t unlock(line_t line);
      outcome_t outcome;
      int way;
      outcome = '{default: 0};
      way = lookup(line);
      outcome.way = way;
      if (way >= 0) begin
        outcome.hit = 1'b1;
        outcome.lock_changed = locked[way][candidate[way]];
        locked[way][candidate[way]] = 1'b0;
        age[way][candidate[way]] = '0;
      end
      return outcome;
    endfunction

    function int valid_count();
      int count;
      count = 0;
      for (int way = 0; way < WAYS; way++) begin
        for (int set = 0; set < SETS; set++) begin
          count += valid[way][set];
        end
      end
      return count;
    endfunction

  endclass

  class cluster_model;

    cache_model caches [2*PARTS];
    memory_view memory;
    key_generator generator;
    bit [7:0] lock_enable;
    bit [31:0] interval;
    bit keys_pending;
    int rekeys;

    function new();
      for (int index = 0; index < 2 * PARTS; index++) begin
        caches[index] = new();
      end
      memory = new();
      generator = new();
      lock_enable = '0;
      interval = '0;
      keys_pending = 1'b1;
      rekeys = 0;
    endfunction

    function void core_reset();
      for (int index = 0; index < 2 * PARTS; index++) begin
        caches[index].clear();
        caches[index].tracked = 1'b1;
      end
      generator.clear();
      keys_pending = 1'b1;
    endfunction

    function void rekey(int part);
      if (generator.state == '0) begin
        generator.state = 128'd1;
      end
      for (int index = 0; index < KEYS; index++) begin
        caches[2*part + index / WAYS].keys[index % WAYS] = generator.next_key();
      end
      caches[2*part].clear();
      caches[2*part + 1].clear();
      rekeys++;
    endfunction

    function void seed(bit [127:0] payload);
      generator.seed(payload);
      if (keys_pending) begin
        for (int part = 0; part < PARTS; part++) begin
          rekey(part);
        end
        keys_pending = 1'b0;
      end
    endfunction

    function void invalidate(bit [7:0] mask);
      for (int index = 0; index < 2 * PARTS; index++) begin
        if (mask[index]) begin
          caches[index].clear();
        end
      end
    endfunction

    function bit line_locked_anywhere(line_t line);
      for (int index = 0; index < 2 * PARTS; index++) begin
        if (caches[index].tracked && caches[index].line_locked(line)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

  endclass

endpackage
