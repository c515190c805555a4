package l1c_tb_pkg;

  import l1c_ref_pkg::*;

  // port widths
  localparam int AXI_ID_BITS = 6;
  localparam int AXI_DATA_BITS = 128;
  localparam int PART_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 4;

  // credits a partition starts with
  localparam int STORE_CREDITS = 12;

  typedef bit [26:0] line_key_t;

  typedef struct {
    bit [1:0] op;
    bit [31:0] addr;
    bit [63:0] wdata;
    bit [7:0] wstrb;
  } request_t;

  typedef struct {
    request_t request;
    bit [63:0] data;
    bit [63:0] mask;
    bit [1:0] status;
    bit any_status;
    bit plain;
    bit blocks;
    bit timed;
    bit fill;
    longint accepted;
  } expected_t;

  typedef struct {
    bit write;
    bit [31:0] addr;
    bit [2:0] size;
    bit [7:0] strobes;
    bit [63:0] data;
    int core;
    longint store_limit;
    bit stale;
  } uncached_t;

  typedef struct {
    bit [AXI_ID_BITS-1:0] id;
    bit [31:0] addr;
  } read_record_t;

  typedef struct {
    bit [63:0] value;
    bit [7:0] strobes;
    longint order;
  } store_record_t;

  int error_count = 0;
  bit finished = 1'b0;
  bit trace = 1'b0;
  int error_limit = 20;
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  cluster_model model;

  // bench memory behind the AXI port, written when the write response is sent
  bit [63:0] memory_word [word_address_t];
  bit [1:0] read_error [line_key_t];
  bit [1:0] write_error [line_key_t];
  bit hold_read [line_key_t];
  bit hold_write [line_key_t];
  int reads_seen [line_key_t];
  int writes_seen [line_key_t];
  int writes_in_flight [line_key_t];

  // expectations on the AXI port
  int expected_line_reads [line_key_t];
  bit optional_line_reads [line_key_t];
  bit repeat_reads_allowed = 1'b0;
  uncached_t expected_uncached [$];

  // per core log of cacheable stores, for the order of uncacheable accesses
  store_record_t store_log [bit [30:0]];
  longint store_sequence [PARTS] = '{default: 0};

  // memory timing, in fabric cycles
  int read_delay_min = 2;
  int read_delay_max = 6;
  int write_delay_min = 2;
  int write_delay_max = 6;
  int ready_percent = 100;
  bit reorder = 1'b0;
  int axi_pending = 0;
  longint last_write_cycle = 0;
  longint write_bursts = 0;
  longint write_beats = 0;
  longint read_bursts = 0;

  // address handshakes on AR and AW, and the last of them
  longint address_handshakes = 0;
  bit [31:0] last_handshake_address;
  bit last_handshake_write;

  // read address channel held low, and the read requests seen while watched
  bit hold_read_address = 1'b0;
  bit watch_read_ids = 1'b0;
  read_record_t read_log [$];

  function automatic void report_error(string text);
    if (finished) begin
      return;
    end
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR core cycle %0d (%0t): %s", core_cycle, $realtime, text);
    end
  endfunction

  function automatic line_key_t line_key(bit [31:0] address);
    return address[31:5];
  endfunction

  function automatic bit [63:0] memory_read(word_address_t address);
    if (memory_word.exists(address)) begin
      return memory_word[address];
    end
    return initial_word(address);
  endfunction

  function automatic void memory_write(word_address_t address, bit [63:0] data, bit [7:0] strobes);
    bit [63:0] mask;
    mask = byte_mask(strobes);
    memory_word[address] = (memory_read(address) & ~mask) | (data & mask);
  endfunction

  function automatic void expect_line_read(bit [31:0] address);
    line_key_t key;
    key = line_key(address);
    if (expected_line_reads.exists(key)) begin
      expected_line_reads[key]++;
    end else begin
      expected_line_reads[key] = 1;
    end
  endfunction

  function automatic void allow_line_read(bit [31:0] address);
    optional_line_reads[line_key(address)] = 1'b1;
  endfunction

  // reads lost in a reset become optional
  function automatic void release_line_reads();
    foreach (expected_line_reads[key]) begin
      if (expected_line_reads[key] > 0) begin
        optional_line_reads[key] = 1'b1;
      end
    end
    expected_line_reads.delete();
  endfunction

  function automatic void take_line_read(bit [31:0] address);
    line_key_t key;
    bit repeated;
    key = line_key(address);
    repeated = reads_seen.exists(key);
    if (repeated) begin
      reads_seen[key]++;
    end else begin
      reads_seen[key] = 1;
    end
    if (expected_line_reads.exists(key) && expected_line_reads[key] > 0) begin
      expected_line_reads[key]--;
      return;
    end
    if (optional_line_reads.exists(key) || (repeated && repeat_reads_allowed)) begin
      return;
    end
    assert (!model.line_locked_anywhere(address[30:5]))
    else report_error($sformatf("locked line %h was refilled, so it had been a victim", address));
    report_error($sformatf("line read of %h that the model does not expect (a predicted hit missed)", address));
  endfunction

  function automatic int missing_line_reads();
    int count;
    count = 0;
    foreach (expected_line_reads[key]) begin
      if (expected_line_reads[key] > 0) begin
        $display("  predicted miss of line %h was never read", {key, 5'b0});
        count++;
      end
    end
    return count;
  endfunction

  function automatic void log_store(int core, bit [31:0] address, bit [63:0] data, bit [7:0] strobes);
    bit [30:0] key;
    store_record_t record;
    key = {2'(core), address[31:3]};
    store_sequence[core]++;
    if (store_log.exists(key)) begin
      record = store_log[key];
    end else begin
      record.value = '0;
      record.strobes = '0;
    end
    record.value = (record.value & ~byte_mask(strobes)) | (data & byte_mask(strobes));
    record.strobes = record.strobes | strobes;
    record.order = store_sequence[core];
    store_log[key] = record;
  endfunction

  // every cacheable store of the core before the limit must be acknowledged
  function automatic void check_store_order(int core, longint limit, bit [31:0] address);
    bit [63:0] mask;
    word_address_t word;
    foreach (store_log[key]) begin
      word = key[28:0];
      if (key[30:29] == 2'(core) && store_log[key].order <= limit && !write_error.exists(word[28:2])) begin
        mask = byte_mask(store_log[key].strobes);
        if (((memory_read(word) ^ store_log[key].value) & mask & ~byte_mask(model.memory.unknown_bytes(word))) != 0) begin
          report_error($sformatf("uncacheable access %h of core %0d issued before its store to %h was acknowledged", address, core, {word, 3'b0}));
          return;
        end
      end
    end
  endfunction

  function automatic int find_uncached(bit write, bit [31:0] address, bit [2:0] size);
    foreach (expected_uncached[index]) begin
      if (expected_uncached[index].write == write && expected_uncached[index].addr == address && expected_uncached[index].size == size) begin
        return index;
      end
    end
    return -1;
  endfunction

endpackage
