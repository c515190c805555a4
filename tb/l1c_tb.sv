`timescale 1ns/1ps

module l1c_tb;

  import l1c_ref_pkg::*;
  import l1c_tb_pkg::*;

  localparam int PORTS = 2 * PARTS;
  localparam real FABRIC_PERIOD_NS = 1.25;
  localparam real FABRIC_PHASE_NS = 0.317;
  localparam real FABRIC_FIRST_EDGE_NS = FABRIC_PHASE_NS + FABRIC_PERIOD_NS / 2.0;

  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_fabric_n;
  real core_period_ns;

  // core ports, port 2c fetches and port 2c+1 loads and stores for core c
  logic req_valid [PORTS];
  logic req_ready [PORTS];
  logic [1:0] req_op [PORTS];
  logic [31:0] req_addr [PORTS];
  logic [63:0] req_wdata [PORTS];
  logic [7:0] req_wstrb [PORTS];
  logic rsp_valid [PORTS];
  logic [63:0] rsp_data [PORTS];
  logic [1:0] rsp_status [PORTS];

  logic [AXI_ID_BITS-1:0] axi_awid;
  logic [31:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awvalid;
  logic axi_awready;
  logic [AXI_DATA_BITS-1:0] axi_wdata;
  logic [AXI_DATA_BITS/8-1:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready;
  logic [AXI_ID_BITS-1:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [AXI_ID_BITS-1:0] axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arvalid;
  logic axi_arready;
  logic [AXI_ID_BITS-1:0] axi_rid;
  logic [AXI_DATA_BITS-1:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_rvalid;
  logic axi_rready;

  logic msg_valid;
  logic msg_ready;
  logic [31:0] msg_data;
  logic msg_seed_req;
  logic [7:0] err_flags;

  logic [PARTS*PART_SCAN_CHAINS+TOP_SCAN_CHAINS-1:0] scan_out;
  logic bist_run;
  logic bist_done;
  logic bist_fail;

  l1c_top dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .core0_if_req_valid(req_valid[0]),
    .core0_if_req_ready(req_ready[0]),
    .core0_if_req_op(req_op[0]),
    .core0_if_req_addr(req_addr[0]),
    .core0_if_rsp_valid(rsp_valid[0]),
    .core0_if_rsp_data(rsp_data[0]),
    .core0_if_rsp_status(rsp_status[0]),
    .core0_ls_req_valid(req_valid[1]),
    .core0_ls_req_ready(req_ready[1]),
    .core0_ls_req_op(req_op[1]),
    .core0_ls_req_addr(req_addr[1]),
    .core0_ls_req_wdata(req_wdata[1]),
    .core0_ls_req_wstrb(req_wstrb[1]),
    .core0_ls_rsp_valid(rsp_valid[1]),
    .core0_ls_rsp_data(rsp_data[1]),
    .core0_ls_rsp_status(rsp_status[1]),
    .core1_if_req_valid(req_valid[2]),
    .core1_if_req_ready(req_ready[2]),
    .core1_if_req_op(req_op[2]),
    .core1_if_req_addr(req_addr[2]),
    .core1_if_rsp_valid(rsp_valid[2]),
    .core1_if_rsp_data(rsp_data[2]),
    .core1_if_rsp_status(rsp_status[2]),
    .core1_ls_req_valid(req_valid[3]),
    .core1_ls_req_ready(req_ready[3]),
    .core1_ls_req_op(req_op[3]),
    .core1_ls_req_addr(req_addr[3]),
    .core1_ls_req_wdata(req_wdata[3]),
    .core1_ls_req_wstrb(req_wstrb[3]),
    .core1_ls_rsp_valid(rsp_valid[3]),
    .core1_ls_rsp_data(rsp_data[3]),
    .core1_ls_rsp_status(rsp_status[3]),
    .core2_if_req_valid(req_valid[4]),
    .core2_if_req_ready(req_ready[4]),
    .core2_if_req_op(req_op[4]),
    .core2_if_req_addr(req_addr[4]),
    .core2_if_rsp_valid(rsp_valid[4]),
    .core2_if_rsp_data(rsp_data[4]),
    .core2_if_rsp_status(rsp_status[4]),
    .core2_ls_req_valid(req_valid[5]),
    .core2_ls_req_ready(req_ready[5]),
    .core2_ls_req_op(req_op[5]),
    .core2_ls_req_addr(req_addr[5]),
    .core2_ls_req_wdata(req_wdata[5]),
    .core2_ls_req_wstrb(req_wstrb[5]),
    .core2_ls_rsp_valid(rsp_valid[5]),
    .core2_ls_rsp_data(rsp_data[5]),
    .core2_ls_rsp_status(rsp_status[5]),
    .core3_if_req_valid(req_valid[6]),
    .core3_if_req_ready(req_ready[6]),
    .core3_if_req_op(req_op[6]),
    .core3_if_req_addr(req_addr[6]),
    .core3_if_rsp_valid(rsp_valid[6]),
    .core3_if_rsp_data(rsp_data[6]),
    .core3_if_rsp_status(rsp_status[6]),
    .core3_ls_req_valid(req_valid[7]),
    .core3_ls_req_ready(req_ready[7]),
    .core3_ls_req_op(req_op[7]),
    .core3_ls_req_addr(req_addr[7]),
    .core3_ls_req_wdata(req_wdata[7]),
    .core3_ls_req_wstrb(req_wstrb[7]),
    .core3_ls_rsp_valid(rsp_valid[7]),
    .core3_ls_rsp_data(rsp_data[7]),
    .core3_ls_rsp_status(rsp_status[7]),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .msg_valid(msg_valid),
    .msg_ready(msg_ready),
    .msg_data(msg_data),
    .msg_seed_req(msg_seed_req),
    .err_flags(err_flags),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .bist_run(bist_run),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  l1c_tb_axi_memory memory (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .core_rst_n(rst_core_n),
    .awid(axi_awid),
    .awaddr(axi_awaddr),
    .awlen(axi_awlen),
    .awsize(axi_awsize),
    .awburst(axi_awburst),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .wlast(axi_wlast),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .bid(axi_bid),
    .bresp(axi_bresp),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .arid(axi_arid),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .arsize(axi_arsize),
    .arburst(axi_arburst),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .rid(axi_rid),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast),
    .rvalid(axi_rvalid),
    .rready(axi_rready)
  );

  // clocks
  initial begin
    core_period_ns = 0.952;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    clk_core = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_fabric = 1'b0;
    #(FABRIC_PHASE_NS);
    forever begin
      #(FABRIC_PERIOD_NS / 2.0);
      clk_fabric = ~clk_fabric;
    end
  end

  // bench state
  request_t request_queue [PORTS][$];
  expected_t outstanding [PORTS][$];
  bit presenting [PORTS];
  bit [PORTS-1:0] port_hold;
  longint accepted_count [PORTS];
  longint last_accept [PORTS];
  int core_reset_edges;
  int fabric_reset_edges;
  int core_reset_on_fabric;
  int core_release_edges;
  int fabric_release_edges;
  int core_reset_held;
  int fabric_reset_held;
  bit core_window_seen;
  bit fabric_window_seen;
  int core_window_failures;
  int fabric_window_failures;
  longint reset_fall_cycle;
  bit [7:0] err_reported;
  bit reset_done;
  bit core_reset_acted;
  bit seed_since_reset;
  int max_latency;
  longint timed_responses;
  bit [7:0] err_allowed;
  bit forced_bus_error_words [word_address_t];
  longint last_store_cycle [word_address_t];
  int last_store_port [word_address_t];
  bit device_reads_uncertain;
  string test_name;
  int seed;
  longint watchdog_cycles;

  // message link state
  bit [31:0] message_queue [$];
  bit message_last [$];
  bit [31:0] message_packet [$];
  bit message_presenting;
  bit invalidate_waiting;
  bit [7:0] invalidate_mask;
  longint invalidate_done_cycle;
  int invalidate_edges;

  function automatic int port_core(int port);
    return port / 2;
  endfunction

  function automatic bit [63:0] word_of(bit [31:0] address);
    return model.memory.read(address[31:3]);
  endfunction

  // uncacheable read size and offset
  function automatic bit [2:0] read_size(bit [7:0] strobes, output bit [2:0] offset);
    for (int size = 0; size < 4; size++) begin
      for (int start = 0; start < 8; start += (1 << size)) begin
        if (strobes == (((8'd1 << (1 << size)) - 8'd1) << start) || (size == 3 && strobes == 8'hFF)) begin
          offset = 3'(start);
          return 3'(size);
        end
      end
    end
    offset = 3'd0;
    return 3'd3;
  endfunction

  // another core's store is seen by a refill or device read only once acknowledged
  function automatic bit pending_elsewhere(word_address_t word, int core);
    bit [63:0] mask;
    if (!last_store_port.exists(word) || port_core(last_store_port[word]) == core) begin
      return 1'b0;
    end
    mask = byte_mask(~model.memory.unknown_bytes(word));
    return ((memory_read(word) ^ model.memory.read(word)) & mask) != 0;
  endfunction

  // a store racing a refill from another port may or may not be seen
  function automatic bit stored_elsewhere_since(word_address_t word, int port, longint since);
    if (!last_store_cycle.exists(word)) begin
      return 1'b0;
    end
    return last_store_port[word] != port && last_store_cycle[word] >= since - 32;
  endfunction

  function automatic void accept(int port);
    request_t request;
    expected_t expected;
    outcome_t outcome;
    cache_model cache;
    int core;
    bit data_port;
    bit uncached;
    bit [7:0] strobes;
    bit [7:0] unknown;
    bit [2:0] offset;
    uncached_t access;
    line_key_t key;
    word_address_t word;

    request = request_queue[port].pop_front();
    if (trace) begin
      $display("%0d accept port %0d op %0d addr %h data %h strobes %h", core_cycle, port, request.op, request.addr, request.wdata, request.wstrb);
    end
    core = port_core(port);
    data_port = port[0];
    cache = model.caches[port];
    uncached = request.addr[31];
    word = request.addr[31:3];
    key = line_key(request.addr);
    expected = '{default: 0};
    expected.request = request;
    expected.accepted = core_cycle;
    expected.mask = '1;
    accepted_count[port]++;
    last_accept[port] = core_cycle;

    if (!seed_since_reset) begin
      report_error($sformatf("port %0d accepted a request before keys from a fresh seed were loaded", port));
    end

    // plain requests are answered at hit latency, and blocking ones delay the younger
    expected.blocks = 1'b1;
    if (request.op == REQUEST_LOCK || request.op == REQUEST_UNLOCK) begin
      if (uncached || !model.lock_enable[port]) begin
        expected.status = RESPONSE_LOCK_IGNORED;
        expected.plain = 1'b1;
        expected.blocks = 1'b0;
      end else if (!cache.tracked) begin
        expected.any_status = 1'b1;
        allow_line_read(request.addr);
      end else begin
        if (request.op == REQUEST_LOCK) begin
          outcome = cache.lock(request.addr[30:5], model.memory, read_error.exists(key));
        end else begin
          outcome = cache.unlock(request.addr[30:5]);
        end
        expected.status = outcome.status;
        expected.plain = outcome.hit && outcome.status == RESPONSE_OK;
        expected.blocks = !expected.plain || outcome.lock_changed;
        if (outcome.fill) begin
          expect_line_read(request.addr);
          expected.fill = 1'b1;
        end
      end
    end else if (data_port && request.op == REQUEST_STORE) begin
      expected.plain = 1'b1;
      expected.blocks = uncached;
      model.memory.write(word, request.wdata, request.wstrb);
      last_store_cycle[word] = core_cycle;
      last_store_port[word] = port;
      if (uncached) begin
        access = '{default: 0};
        access.write = 1'b1;
        access.addr = {request.addr[31:3], 3'b000};
        access.size = 3'd3;
        access.strobes = request.wstrb;
        access.data = request.wdata;
        access.core = core;
        access.store_limit = store_sequence[core];
        if (request.wstrb != 0) begin
          expected_uncached.push_back(access);
        end
      end else begin
        void'(cache.store(request.addr[30:5], request.addr[4:3], request.wdata, request.wstrb));
        log_store(core, request.addr, request.wdata, request.wstrb);
      end
      if (write_error.exists(key) && request.wstrb != 0) begin
        model.memory.forget(word, request.wstrb);
        err_allowed[core] = 1'b1;
      end
    end else if (uncached) begin
      strobes = data_port ? request.wstrb : 8'hFF;
      access = '{default: 0};
      access.size = read_size(strobes, offset);
      access.addr = {request.addr[31:3], offset};
      access.core = core;
      access.store_limit = data_port ? store_sequence[core] : -1;
      expected_uncached.push_back(access);
      expected.mask = byte_mask(strobes & ~model.memory.unknown_bytes(word));
      if (pending_elsewhere(word, core)) begin
        expected.mask = '0;
      end
      expected.data = word_of(request.addr);
      if (read_error.exists(key) || forced_bus_error_words.exists(word)) begin
        expected.status = RESPONSE_BUS_ERROR;
        expected.data = '0;
        expected.mask = '1;
      end
      if (device_reads_uncertain) begin
        expected.any_status = 1'b1;
        expected.mask = '0;
      end
    end else if (!cache.tracked) begin
      expected.data = word_of(request.addr);
      expected.mask = byte_mask(~model.memory.unknown_bytes(word));
      allow_line_read(request.addr);
      if (read_error.exists(key)) begin
        expected.any_status = 1'b1;
        expected.mask = '0;
      end
    end else begin
      outcome = cache.read(request.addr[30:5], request.addr[4:3], model.memory, read_error.exists(key));
      if (outcome.fill) begin
        expect_line_read(request.addr);
        expected.fill = 1'b1;
        if (outcome.status == RESPONSE_OK) begin
          for (int index = 0; index < WORDS; index++) begin
            if (pending_elsewhere({request.addr[31:5], index[1:0]}, core)) begin
              cache.forget_word(request.addr[30:5], index, 8'hFF);
            end
          end
          outcome.unknown = cache.unknown[outcome.way][cache.candidate[outcome.way]][request.addr[4:3]];
        end
      end
      expected.status = outcome.status;
      expected.plain = outcome.hit;
      expected.blocks = !outcome.hit;
      if (outcome.status == RESPONSE_OK) begin
        expected.data = outcome.data;
        expected.mask = byte_mask(~outcome.unknown);
      end
    end

    expected.timed = expected.plain;
    for (int index = 0; index < outstanding[port].size(); index++) begin
      if (outstanding[port][index].blocks) begin
        expected.timed = 1'b0;
      end
    end
    outstanding[port].push_back(expected);
  endfunction

  function automatic bit response_matches(expected_t expected, int port);
    if (((rsp_data[port] ^ expected.data) & expected.mask) != 0) begin
      return 1'b0;
    end
    return expected.any_status || rsp_status[port] == expected.status;
  endfunction

  function automatic void check_response(int port);
    expected_t expected;
    longint latency;
    bit reads;
    if (trace) begin
      $display("%0d response port %0d data %h status %0d", core_cycle, port, rsp_data[port], rsp_status[port]);
    end
    if ($isunknown({rsp_data[port], rsp_status[port]})) begin
      report_error($sformatf("port %0d response carries unknown bits: %h status %b", port, rsp_data[port], rsp_status[port]));
    end
    if (outstanding[port].size() == 0) begin
      report_error($sformatf("port %0d gave a response with no request outstanding", port));
      return;
    end
    expected = outstanding[port].pop_front();
    reads = expected.request.op == REQUEST_READ || (!port[0] && expected.request.op == REQUEST_STORE);
    if (reads && !expected.plain && stored_elsewhere_since(expected.request.addr[31:3], port, expected.accepted)) begin
      expected.mask = '0;
    end
    if (expected.fill && expected.status == RESPONSE_OK) begin
      for (int index = 0; index < WORDS; index++) begin
        if (stored_elsewhere_since({expected.request.addr[31:5], index[1:0]}, port, expected.accepted)) begin
          model.caches[port].forget_word(expected.request.addr[30:5], index, 8'hFF);
        end
      end
    end
    if (!response_matches(expected, port)) begin
      bit younger;
      younger = 1'b0;
      for (int index = 0; index < outstanding[port].size(); index++) begin
        if (!younger && response_matches(outstanding[port][index], port)) begin
          younger = 1'b1;
        end
      end
      assert (!younger)
      else report_error($sformatf("port %0d answered a younger request first (request order broken)", port));
      report_error($sformatf("port %0d op %0d addr %h accepted at %0d: expected %h/%0d (mask %h), seen %h/%0d",
                             port, expected.request.op, expected.request.addr, expected.accepted,
                             expected.data, expected.status, expected.mask, rsp_data[port], rsp_status[port]));
    end
    latency = core_cycle - expected.accepted;
    if (expected.timed) begin
      timed_responses++;
      if (latency > max_latency) begin
        max_latency = int'(latency);
      end
      if (latency != 4) begin
        report_error($sformatf("port %0d op %0d addr %h: hit answered after %0d cycles, not 4", port, expected.request.op, expected.request.addr, latency));
      end
    end
  endfunction

  // bytes that a core reset may have lost
  function automatic void forget_lost_writes();
    foreach (model.memory.value[word]) begin
      bit [63:0] difference;
      bit [7:0] strobes;
      difference = memory_read(word) ^ model.memory.value[word];
      strobes = '0;
      for (int index = 0; index < 8; index++) begin
        strobes[index] = difference[8*index +: 8] != 0;
      end
      if (strobes != 0) begin
        model.memory.forget(word, strobes);
      end
    end
    foreach (writes_in_flight[key]) begin
      for (int index = 0; index < WORDS; index++) begin
        model.memory.forget({key, index[1:0]}, 8'hFF);
      end
    end
  endfunction

  function automatic void on_core_reset();
    for (int port = 0; port < PORTS; port++) begin
      outstanding[port].delete();
    end
    forget_lost_writes();
    foreach (expected_uncached[index]) begin
      expected_uncached[index].stale = 1'b1;
      if (expected_uncached[index].write) begin
        model.memory.forget(expected_uncached[index].addr[31:3], expected_uncached[index].strobes);
      end
    end
    release_line_reads();
    store_log.delete();
    model.core_reset();
    seed_since_reset = 1'b0;
    err_allowed = '0;
    invalidate_waiting = 1'b0;
  endfunction

  function automatic string reset_edge_name(string pin, int low_edges, int high_edges);
    if (low_edges > 0) begin
      return $sformatf("edge %0d after %s fell", low_edges, pin);
    end
    return $sformatf("edge %0d after %s rose", high_edges, pin);
  endfunction

  // Every ready of a domain must be low at each edge from the third after its reset pin falls
  // to the second after it rises. The first reset that breaks this is reported in full and the
  // rest are counted, so that one fault does not use up the error limit.
  function automatic void check_core_ready_window();
    bit [PORTS-1:0] ready;
    if (core_reset_edges == 1) begin
      core_window_seen = 1'b0;
    end
    if (core_reset_edges < 3 && !(core_reset_held >= 3 && core_release_edges inside {[1:2]})) begin
      return;
    end
    for (int port = 0; port < PORTS; port++) begin
      ready[port] = req_ready[port] === 1'b1;
    end
    if (ready == '0 || core_window_seen) begin
      return;
    end
    core_window_seen = 1'b1;
    core_window_failures++;
    if (core_window_failures == 1) begin
      report_error($sformatf("core ports ready %b (port 7 to 0) at the clk_core %s; every ready must be low from edge 3 after the fall to edge 2 after the rise",
                             ready, reset_edge_name("rst_core_n", core_reset_edges, core_release_edges)));
    end
  endfunction

  function automatic void check_fabric_ready_window();
    if (fabric_reset_edges == 1) begin
      fabric_window_seen = 1'b0;
    end
    if (fabric_reset_edges < 3 && !(fabric_reset_held >= 3 && fabric_release_edges inside {[1:2]})) begin
      return;
    end
    if ((axi_rready !== 1'b1 && axi_bready !== 1'b1 && msg_ready !== 1'b1) || fabric_window_seen) begin
      return;
    end
    fabric_window_seen = 1'b1;
    fabric_window_failures++;
    if (fabric_window_failures == 1) begin
      report_error($sformatf("axi_rready %b, axi_bready %b, msg_ready %b at the clk_fabric %s; all must be low from edge 3 after the fall to edge 2 after the rise",
                             axi_rready, axi_bready, msg_ready, reset_edge_name("rst_fabric_n", fabric_reset_edges, fabric_release_edges)));
    end
  endfunction

  // core clock: responses, then accepts, then the next requests
  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      if (core_reset_edges > 0) begin
        core_reset_held = core_reset_edges;
      end
      core_reset_edges = 0;
      core_release_edges++;
    end

    if (reset_done && rst_core_n) begin
      for (int port = 0; port < PORTS; port++) begin
        if ($isunknown({req_ready[port], rsp_valid[port]})) begin
          report_error($sformatf("port %0d ready or response valid is unknown", port));
        end
      end
      if (!seed_since_reset && msg_seed_req !== 1'b1) begin
        report_error("msg_seed_req low before a seed was sent since the core reset");
      end
      if ($isunknown({err_flags, msg_seed_req, bist_done, bist_fail})) begin
        report_error("err_flags, msg_seed_req or a BIST output is unknown");
      end else if ((err_flags & ~err_allowed & ~err_reported) != 0) begin
        report_error($sformatf("err_flags %b set where no error was caused", err_flags));
      end
      err_reported = err_flags & ~err_allowed;
    end

    if (core_reset_edges >= 4) begin
      core_reset_acted = 1'b1;
    end
    check_core_ready_window();
    for (int port = 0; port < PORTS; port++) begin
      if (core_reset_acted && rsp_valid[port] === 1'b1) begin
        check_response(port);
      end
    end

    for (int port = 0; port < PORTS; port++) begin
      if (core_reset_acted && presenting[port] && req_ready[port] === 1'b1) begin
        accept(port);
        presenting[port] = 1'b0;
      end
    end

    if (core_reset_edges == 3) begin
      on_core_reset();
    end

    for (int port = 0; port < PORTS; port++) begin
      if (!presenting[port] && request_queue[port].size() > 0 && !port_hold[port]) begin
        presenting[port] = 1'b1;
      end
      if (presenting[port]) begin
        req_valid[port] <= 1'b1;
        req_op[port] <= request_queue[port][0].op;
        req_addr[port] <= request_queue[port][0].addr;
        req_wdata[port] <= request_queue[port][0].wdata;
        req_wstrb[port] <= request_queue[port][0].wstrb;
      end else begin
        req_valid[port] <= 1'b0;
      end
    end

    if (error_count >= error_limit) begin
      finish_run();
    end
    if (core_cycle > watchdog_cycles) begin
      report_error($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // message link, effects taken with the last word
  function automatic void packet_taken();
    bit [7:0] kind;
    int length;
    kind = message_packet[0][31:24];
    length = message_packet.size() - 1;
    if (message_packet[0][7:0] == length) begin
      if (kind == PACKET_SEED && length == 4) begin
        model.seed({message_packet[4], message_packet[3], message_packet[2], message_packet[1]});
        seed_since_reset = 1'b1;
      end else if (kind == PACKET_INTERVAL && length == 1) begin
        model.interval = message_packet[1];
      end else if (kind == PACKET_LOCK_ENABLE && length == 1) begin
        model.lock_enable = message_packet[1][7:0];
      end else if (kind == PACKET_INVALIDATE && length == 1) begin
        invalidate_waiting = 1'b1;
        invalidate_edges = 0;
        invalidate_mask = message_packet[1][7:0];
      end
    end
    message_packet.delete();
  endfunction

  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      fabric_reset_edges++;
      fabric_release_edges = 0;
    end else begin
      if (fabric_reset_edges > 0) begin
        fabric_reset_held = fabric_reset_edges;
      end
      fabric_reset_edges = 0;
      fabric_release_edges++;
    end
    if (!rst_core_n) begin
      core_reset_on_fabric++;
    end else begin
      core_reset_on_fabric = 0;
    end

    if (reset_done && rst_fabric_n && $isunknown(msg_ready)) begin
      report_error("msg_ready is unknown");
    end
    if (core_reset_on_fabric >= 6) begin
      assert (msg_ready !== 1'b1)
      else report_error("msg_ready high while the core domain is in reset");
    end
    check_fabric_ready_window();

    if (invalidate_waiting && msg_ready === 1'b1) begin
      if (invalidate_edges == 0) begin
        report_error("msg_ready high in the cycle after an invalidate packet");
      end
      invalidate_waiting = 1'b0;
      invalidate_done_cycle = core_cycle;
      model.invalidate(invalidate_mask);
      port_hold = '0;
    end

    invalidate_edges++;
    if (message_presenting && msg_ready === 1'b1) begin
      message_packet.push_back(message_queue.pop_front());
      message_presenting = 1'b0;
      if (message_last.pop_front()) begin
        packet_taken();
      end
    end

    if (fabric_reset_edges == 3) begin
      model.lock_enable = '0;
      model.interval = '0;
      message_packet.delete();
      foreach (expected_uncached[index]) begin
        expected_uncached[index].stale = 1'b1;
      end
    end

    if (!message_presenting && message_queue.size() > 0 && !invalidate_waiting) begin
      message_presenting = 1'b1;
    end
    msg_valid <= message_presenting;
    msg_data <= message_presenting ? message_queue[0] : 32'd0;
  end

  // request tasks
  task automatic push(int port, bit [1:0] op, bit [31:0] address, bit [63:0] data = '0, bit [7:0] strobes = 8'hFF);
    request_t request;
    request.op = op;
    request.addr = address;
    request.wdata = data;
    request.wstrb = strobes;
    request_queue[port].push_back(request);
  endtask

  task automatic fetch(int core, bit [31:0] address);
    push(2 * core, REQUEST_READ, address);
  endtask

  task automatic load(int core, bit [31:0] address, bit [7:0] strobes = 8'hFF);
    push(2 * core + 1, REQUEST_READ, address, '0, strobes);
  endtask

  task automatic store(int core, bit [31:0] address, bit [63:0] data, bit [7:0] strobes = 8'hFF);
    push(2 * core + 1, REQUEST_STORE, address, data, strobes);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  function automatic bit ports_idle(bit [PORTS-1:0] ports);
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port] && (request_queue[port].size() > 0 || presenting[port] || outstanding[port].size() > 0)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_idle(bit [PORTS-1:0] ports = '1, int limit = 20000);
    longint start;
    start = core_cycle;
    @(negedge clk_core);
    while (!ports_idle(ports)) begin
      if (core_cycle - start > limit) begin
        for (int port = 0; port < PORTS; port++) begin
          if (ports[port] && !ports_idle(PORTS'(1) << port)) begin
            $display("  port %0d: %0d queued, %0d outstanding, ready %b", port, request_queue[port].size(), outstanding[port].size(), req_ready[port]);
          end
        end
        report_error($sformatf("ports %b still busy after %0d cycles", ports, limit));
        finish_run();
      end
      @(negedge clk_core);
    end
  endtask

  task automatic wait_link_idle(int limit = 5000);
    longint start;
    start = core_cycle;
    @(negedge clk_core);
    while (message_queue.size() > 0 || message_presenting || invalidate_waiting) begin
      if (core_cycle - start > limit) begin
        report_error($sformatf("message link still busy after %0d cycles", limit));
        finish_run();
      end
      @(negedge clk_core);
    end
  endtask

  task automatic send_packet(bit [7:0] kind, bit [31:0] payload [$], int length = -1);
    message_queue.push_back({kind, 16'd0, length < 0 ? 8'(payload.size()) : 8'(length)});
    message_last.push_back(payload.size() == 0);
    foreach (payload[index]) begin
      message_queue.push_back(payload[index]);
      message_last.push_back(index == payload.size() - 1);
    end
  endtask

  task automatic send_seed(bit [127:0] value);
    send_packet(PACKET_SEED, '{value[31:0], value[63:32], value[95:64], value[127:96]});
  endtask

  task automatic send_lock_enable(bit [7:0] mask);
    send_packet(PACKET_LOCK_ENABLE, '{{24'd0, mask}});
    wait_link_idle();
    wait_cycles(40);
  endtask

  task automatic send_invalidate(bit [7:0] mask);
    bit [PORTS-1:0] ports;
    ports = '0;
    for (int index = 0; index < PORTS; index++) begin
      ports[index] = mask[index];
    end
    @(negedge clk_core);
    while (!ports_idle(ports) && !(ports_queues_empty(ports))) begin
      @(negedge clk_core);
    end
    port_hold = ports;
    send_packet(PACKET_INVALIDATE, '{{24'd0, mask}});
  endtask

  function automatic bit ports_queues_empty(bit [PORTS-1:0] ports);
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port] && (request_queue[port].size() > 0 || presenting[port])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic send_clear_errors(bit [7:0] mask);
    send_packet(PACKET_CLEAR_ERRORS, '{{24'd0, mask}});
    wait_link_idle();
    wait_cycles(30);
    err_allowed = err_allowed & ~mask;
    if ((err_flags & mask) != 0) begin
      report_error($sformatf("err_flags %b not cleared by the clear packet %b", err_flags, mask));
    end
  endtask

  task automatic wait_error_flags(bit [7:0] mask, int limit = 3000);
    longint start;
    start = core_cycle;
    while ((err_flags & mask) != mask) begin
      if (core_cycle - start > limit) begin
        report_error($sformatf("err_flags %b, expected bits %b to be set", err_flags, mask));
        return;
      end
      @(negedge clk_core);
    end
  endtask

  // resets
  task automatic reset_core(int cycles = 8);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_fabric(int cycles = 8);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    repeat (cycles) @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
  endtask

  // The pin falls now and rises rise_ns after the last of the given number of rising edges,
  // so rise_ns must stay below the period. The caller places the fall against the clocks.
  task automatic pulse_core_reset(int edges, real rise_ns);
    reset_fall_cycle = core_cycle;
    if (trace) begin
      $display("%0d rst_core_n falls for %0d edges", core_cycle, edges);
    end
    rst_core_n = 1'b0;
    repeat (edges) @(posedge clk_core);
    #(rise_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(int edges, real rise_ns);
    reset_fall_cycle = core_cycle;
    if (trace) begin
      $display("%0d rst_fabric_n falls for %0d edges", core_cycle, edges);
    end
    rst_fabric_n = 1'b0;
    repeat (edges) @(posedge clk_fabric);
    #(rise_ns);
    rst_fabric_n = 1'b1;
  endtask

  // a fall that lands on a fabric edge would leave the count of low edges to chance
  task automatic after_edge(bit core_clock, real delay_ns);
    real phase;
    if (core_clock) begin
      @(posedge clk_core);
    end else begin
      @(posedge clk_fabric);
    end
    #(delay_ns);
    phase = $realtime - FABRIC_FIRST_EDGE_NS;
    phase = phase - FABRIC_PERIOD_NS * $floor(phase / FABRIC_PERIOD_NS);
    if (phase < 0.03 || phase > FABRIC_PERIOD_NS - 0.03) begin
      #(0.08);
    end
  endtask

  // Each run mixes its own name into the first seed. With one seed for all runs every
  // run would load the same keys, and half of the key bits would never be seen at 0.
  function automatic bit [127:0] run_salt(string name);
    bit [31:0] hash;
    bit [127:0] salt;
    hash = 32'h811C_9DC5;
    for (int word = 0; word < 4; word++) begin
      foreach (name[index]) begin
        hash = (hash ^ 32'(name[index])) * 32'h0100_0193;
      end
      hash = (hash ^ 32'(word)) * 32'h0100_0193;
      salt[32*word +: 32] = hash;
    end
    return salt;
  endfunction

  task automatic start_up(bit [7:0] lock_mask = 8'h00);
    bit [127:0] value;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (10) @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    reset_done = 1'b1;
    send_packet(PACKET_INTERVAL, '{32'd0});
    send_packet(PACKET_LOCK_ENABLE, '{{24'd0, lock_mask}});
    value = {$urandom(), $urandom(), $urandom(), $urandom()} ^ run_salt(test_name);
    send_seed(value);
    wait_link_idle();
    wait_seed_taken();
  endtask

  task automatic wait_seed_taken(int limit = 3000);
    longint start;
    start = core_cycle;
    while (msg_seed_req !== 1'b0) begin
      if (core_cycle - start > limit) begin
        report_error("msg_seed_req still high after the seed");
        finish_run();
      end
      @(negedge clk_core);
    end
  endtask

  // drain, then compare memory
  task automatic wait_drained();
    longint start;
    wait_idle();
    wait_cycles(300);
    start = core_cycle;
    while (axi_pending != 0 || fabric_cycle - last_write_cycle < 100) begin
      if (core_cycle - start > 20000) begin
        report_error("AXI writes never settled");
        return;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic drain_and_check();
    int mismatches;
    wait_drained();
    mismatches = 0;
    foreach (model.memory.value[word]) begin
      bit [63:0] mask;
      mask = byte_mask(~model.memory.unknown_bytes(word));
      if (((memory_read(word) ^ model.memory.value[word]) & mask) != 0) begin
        mismatches++;
        if (mismatches <= 8) begin
          report_error($sformatf("memory at %h holds %h, expected %h (mask %h)", {word, 3'b0}, memory_read(word), model.memory.value[word], mask));
        end
      end
    end
    if (mismatches > 8) begin
      report_error($sformatf("%0d memory words differ in all", mismatches));
    end
  endtask

  function automatic longint total_accepted();
    longint total;
    total = 0;
    for (int port = 0; port < PORTS; port++) begin
      total += accepted_count[port];
    end
    return total;
  endfunction

  task automatic finish_run();
    int missing;
    if (finished) begin
      forever @(negedge clk_core);
    end
    missing = missing_line_reads();
    if (missing > 0) begin
      report_error($sformatf("%0d predicted misses were never read on AXI (they hit)", missing));
    end
    foreach (expected_uncached[index]) begin
      if (!expected_uncached[index].stale) begin
        report_error($sformatf("uncacheable %s of %h never reached AXI", expected_uncached[index].write ? "write" : "read", expected_uncached[index].addr));
      end
    end
    if (core_window_failures > 1) begin
      report_error($sformatf("core ports ready inside the reset window of %0d core resets in all", core_window_failures));
    end
    if (fabric_window_failures > 1) begin
      report_error($sformatf("fabric ready outputs high inside the reset window of %0d fabric resets in all", fabric_window_failures));
    end
    $display("accepted %0d requests, %0d answered at hit latency, %0d line reads, %0d write bursts",
             total_accepted(), timed_responses, read_bursts, write_bursts);
    $display("FIGURE hit_latency_cycles %0d", max_latency);
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $fatal(1, "bench failed");
    end
    forever @(negedge clk_core);
  endtask

  function automatic bit [63:0] pattern(int core, int index);
    return {8'(core + 1), 24'(index), 32'(index) * 32'h0101_0111 ^ 32'hC0DE_5A5A};
  endfunction

  // address plan
  function automatic bit [31:0] code_address(int core, int line, int word = 0);
    return 32'h0100_0000 + 32'(core) * 32'h0010_0000 + 32'(line) * 32 + 32'(word) * 8;
  endfunction

  function automatic bit [31:0] data_address(int core, int line, int word = 0);
    return 32'h1000_0000 + 32'(core) * 32'h0010_0000 + 32'(line) * 32 + 32'(word) * 8;
  endfunction

  function automatic bit [31:0] store_address(int core, int line, int word = 0);
    return 32'h2000_0000 + 32'(core) * 32'h0010_0000 + 32'(line) * 32 + 32'(word) * 8;
  endfunction

  function automatic bit [31:0] device_address(int core, int index);
    return 32'h8000_0000 + 32'(core) * 32'h0010_0000 + 32'(index) * 8;
  endfunction

  function automatic bit [31:0] spread_address(int core, int line);
    return 32'h4000_0000 + 32'(core) * 32'h0400_0000 + 32'(line) * 32;
  endfunction

  task automatic wait_written(bit [31:0] address, int limit = 2000);
    longint start;
    start = core_cycle;
    while (pending_elsewhere(address[31:3], -1)) begin
      if (core_cycle - start > limit) begin
        report_error($sformatf("store to %h not written to memory after %0d cycles", address, limit));
        return;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic wait_accepted(bit [PORTS-1:0] ports);
    @(negedge clk_core);
    while (!ports_queues_empty(ports)) begin
      @(negedge clk_core);
    end
  endtask

  task automatic warm_caches(int lines);
    for (int core = 0; core < PARTS; core++) begin
      for (int line = 0; line < lines; line++) begin
        fetch(core, code_address(core, line));
        load(core, data_address(core, line));
      end
    end
    wait_idle();
  endtask

  function automatic bit [7:0] partial_strobes(int index);
    bit [7:0] choices [6] = '{8'h01, 8'h0C, 8'h30, 8'hF0, 8'h5A, 8'h81};
    return choices[index % 6];
  endfunction

  // stream rate per 1000 cycles
  task automatic measure_stream(int port, int count, output int rate);
    longint first;
    longint last;
    longint start_count;
    start_count = accepted_count[port];
    while (accepted_count[port] == start_count) begin
      @(negedge clk_core);
    end
    first = last_accept[port];
    while (accepted_count[port] < start_count + count) begin
      @(negedge clk_core);
    end
    last = last_accept[port];
    rate = int'((longint'(count - 1) * 1000) / (last - first));
  endtask

  // most crowded absent line
  function automatic bit [31:0] crowded_line(int cache_index, int core, int samples, output int occupied);
    bit [31:0] best;
    bit [31:0] address;
    int count;
    cache_model cache;
    cache = model.caches[cache_index];
    occupied = -1;
    best = spread_address(core, 0);
    for (int sample = 0; sample < samples; sample++) begin
      address = spread_address(core, int'($urandom_range(32'h1F_FFFF)));
      if (cache.present(address[30:5])) begin
        continue;
      end
      count = cache.occupied_candidates(address[30:5]);
      if (count > occupied) begin
        occupied = count;
        best = address;
      end
    end
    return best;
  endfunction

  // fill until a candidate set is full
  task automatic crowd_cache(int port, output bit [31:0] target, input int limit = 400);
    int occupied;
    int core;
    core = port_core(port);
    for (int step = 0; step < limit; step++) begin
      target = crowded_line(port, core, 48, occupied);
      if (occupied == WAYS) begin
        $display("cache %0d: line %h finds all %0d candidates valid after %0d fills", port, target, WAYS, step);
        return;
      end
      push(port, REQUEST_READ, target);
      wait_accepted(PORTS'(1) << port);
    end
    report_error($sformatf("no crowded line found in cache %0d after %0d fills", port, limit));
  endtask

  // evict from a full candidate set
  task automatic evict_and_check(int port, bit [31:0] crowded);
    cache_model cache;
    bit [31:0] residents [WAYS];
    cache = model.caches[port];
    void'(cache.lookup(crowded[30:5]));
    for (int way = 0; way < WAYS; way++) begin
      residents[way] = {1'b0, cache.tag[way][cache.candidate[way]], 5'b0};
    end
    push(port, REQUEST_READ, crowded);
    for (int way = 0; way < WAYS; way++) begin
      push(port, REQUEST_READ, residents[way] + 32'(way % 4) * 8);
    end
    wait_idle();
  endtask

  // an absent line that shares only the slot of one way with the crowded line and has a
  // free candidate of its own: its fill ages that one slot and evicts nothing of the set
  function automatic bit [31:0] sharing_line(int port, bit [31:0] crowded, int way, output bit found);
    cache_model cache;
    set_t sets [WAYS];
    bit [31:0] address;
    bit shares_more;
    cache = model.caches[port];
    cache.find_candidates(crowded[30:5]);
    for (int index = 0; index < WAYS; index++) begin
      sets[index] = cache.candidate[index];
    end
    found = 1'b0;
    address = '0;
    for (int sample = 0; sample < 20000; sample++) begin
      address = spread_address(port_core(port), int'($urandom_range(32'h1F_FFFF)));
      if (set_index(address[30:5], cache.keys[way]) != sets[way]) begin
        continue;
      end
      shares_more = 1'b0;
      for (int index = 0; index < WAYS; index++) begin
        if (index != way && set_index(address[30:5], cache.keys[index]) == sets[index]) begin
          shares_more = 1'b1;
        end
      end
      if (shares_more || cache.present(address[30:5]) || cache.occupied_candidates(address[30:5]) == WAYS) begin
        continue;
      end
      found = 1'b1;
      return address;
    end
    return address;
  endfunction

  // Replacement by age: hit every resident of a full candidate set (age 0), give the slot
  // of way w ages[w] allocating misses of lines that share only that slot, then miss on the
  // set and read every former resident, so the victim the model picks from the incremented
  // ages is the one line that must miss. Uncacheable reads and store misses of the same line
  // bits (shadow) allocate nothing and must leave the ages alone. An unlock of the line in
  // way 7, which changes no lock bit, must not delay the hits behind it.
  task automatic age_pattern_evict(int port, bit [31:0] crowded, int ages [WAYS], bit shadow, int round);
    cache_model cache;
    bit [31:0] residents [WAYS];
    bit [31:0] sharer;
    bit found;
    bit [PORTS-1:0] mask;
    mask = PORTS'(1) << port;
    cache = model.caches[port];
    void'(cache.lookup(crowded[30:5]));
    for (int way = 0; way < WAYS; way++) begin
      residents[way] = {1'b0, cache.tag[way][cache.candidate[way]], 5'b0};
      push(port, REQUEST_READ, residents[way] + 32'(way % 4) * 8);
    end
    wait_idle(mask);
    for (int way = 0; way < WAYS; way++) begin
      for (int step = 0; step < ages[way]; step++) begin
        sharer = sharing_line(port, crowded, way, found);
        if (!found) begin
          report_error($sformatf("cache %0d: no line shares only way %0d with %h", port, way, crowded));
          return;
        end
        push(port, REQUEST_READ, sharer + 8);
        wait_idle(mask);
      end
    end
    if (shadow) begin
      push(port, REQUEST_READ, crowded | 32'h8000_0008, '0, 8'hFF);
      if (port[0]) begin
        push(port, REQUEST_STORE, crowded + 24, pattern(port_core(port), 3000 + round), 8'h3C);
      end
    end
    push(port, REQUEST_READ, crowded + 16);
    for (int way = 0; way < WAYS; way++) begin
      push(port, REQUEST_READ, residents[way] + 32'((way + 1) % 4) * 8);
    end
    wait_idle(mask);
    if (model.lock_enable[port]) begin
      void'(cache.lookup(crowded[30:5]));
      if (cache.valid[WAYS-1][cache.candidate[WAYS-1]] && !cache.locked[WAYS-1][cache.candidate[WAYS-1]]) begin
        push(port, REQUEST_UNLOCK, {1'b0, cache.tag[WAYS-1][cache.candidate[WAYS-1]], 5'b0});
        push(port, REQUEST_READ, crowded);
        push(port, REQUEST_READ, residents[1] + 8);
        push(port, REQUEST_READ, crowded + 24);
        wait_idle(mask);
      end
    end
  endtask

  // every cache of every partition: fill until a candidate set is full, then evict from it
  // under eight age patterns (ages before the miss, by way; the miss adds one to each):
  //   way 7 at 1, the rest 0: only way 7 reaches 2, so it is the victim
  //   way 1 at 1: way 1 is the victim
  //   ways 0 and 3 at 1: a tie at 2, lowest way 0
  //   way 3 at 1, after an uncacheable read and a store miss of the line: way 3
  //   way 3 at 1 and way 5 at 2, after the same: 2 and 3 after the miss, way 5
  //   way 2, 4 or 6 at 2 and way 0, 1 or 3 at 1: 3 and 2 after the miss, way 2, 4 or 6
  task automatic victim_checks();
    int finished_ports;
    finished_ports = 0;
    for (int port = 0; port < PORTS; port++) begin
      automatic int index = port;
      fork
        begin
          bit [31:0] crowded;
          int ages [8][WAYS];
          bit shadow [8];
          ages = '{'{0, 0, 0, 0, 0, 0, 0, 1}, '{0, 1, 0, 0, 0, 0, 0, 0}, '{1, 0, 0, 1, 0, 0, 0, 0},
                   '{0, 0, 0, 1, 0, 0, 0, 0}, '{0, 0, 0, 1, 0, 2, 0, 0}, '{1, 0, 2, 0, 0, 0, 0, 0},
                   '{0, 1, 0, 0, 2, 0, 0, 0}, '{0, 0, 0, 1, 0, 0, 2, 0}};
          shadow = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
          for (int round = 0; round < 8; round++) begin
            crowd_cache(index, crowded, round == 0 ? 600 : 300);
            age_pattern_evict(index, crowded, ages[round], shadow[round], round);
          end
          finished_ports++;
        end
      join_none
    end
    while (finished_ports < PORTS) begin
      @(negedge clk_core);
    end
  endtask

  // next read picked from the waiting channels, rotating from the pointer
  function automatic int rotation_pick(bit [PORTS-1:0] waiting, int pointer);
    for (int channel = pointer; channel < PORTS; channel++) begin
      if (waiting[channel]) begin
        return channel;
      end
    end
    for (int channel = 0; channel < PORTS; channel++) begin
      if (waiting[channel]) begin
        return channel;
      end
    end
    return -1;
  endfunction

  function automatic bit [31:0] channel_line(int channel, int line);
    return channel[0] ? data_address(channel / 2, line) : code_address(channel / 2, line);
  endfunction

  function automatic string channel_list(int channels [$]);
    string text;
    text = "";
    foreach (channels[index]) begin
      text = {text, $sformatf(" %0d", channels[index])};
    end
    return text;
  endfunction

  // With arready low, misses sent 100 cycles apart fill the six places ahead of the port in
  // the order sent, and the last two wait unpicked. Once arready rises, the rotation from
  // the channel after the sixth decides which of the two is read first.
  task automatic read_order_round(int fill [6], int waiting [2], int line);
    int sent [$];
    int expected [$];
    int seen [$];
    bit [PORTS-1:0] left;
    int channel;
    int pointer;
    bit wrong;

    hold_read_address = 1'b1;
    read_log.delete();
    watch_read_ids = 1'b1;
    foreach (fill[index]) begin
      sent.push_back(fill[index]);
    end
    foreach (waiting[index]) begin
      sent.push_back(waiting[index]);
    end
    foreach (sent[index]) begin
      push(sent[index], REQUEST_READ, channel_line(sent[index], line));
      wait_cycles(100);
    end
    if (axi_arvalid !== 1'b1 || axi_arid !== {3'b100, 3'(fill[0])}) begin
      report_error($sformatf("AXI read order: with arready low, arvalid %b and arid %b, not the read of channel %0d",
                             axi_arvalid, axi_arid, fill[0]));
    end

    // expected order
    foreach (fill[index]) begin
      expected.push_back(fill[index]);
    end
    left = '0;
    foreach (waiting[index]) begin
      left[waiting[index]] = 1'b1;
    end
    pointer = (fill[5] + 1) % PORTS;
    while (left != 0) begin
      channel = rotation_pick(left, pointer);
      expected.push_back(channel);
      left[channel] = 1'b0;
      pointer = (channel + 1) % PORTS;
    end

    hold_read_address = 1'b0;
    wait_idle();
    watch_read_ids = 1'b0;

    wrong = read_log.size() != expected.size();
    foreach (read_log[index]) begin
      seen.push_back(read_log[index].id[5:3] == 3'b100 ? int'(read_log[index].id[2:0]) : -1);
      if (index < expected.size() && (seen[index] != expected[index] || read_log[index].addr != channel_line(expected[index], line))) begin
        wrong = 1'b1;
      end
    end
    if (wrong) begin
      report_error($sformatf("AXI read order after channel %0d: channels read%s, the rotation gives%s",
                             fill[5], channel_list(seen), channel_list(expected)));
    end
  endtask

  // The pointer is left at 4 to 7 with a waiting channel on each side, at 7 with both
  // below it, at 4 with both above it and at 2 with one below it. Channels 0 to 5 each
  // wait in some round below the pointer and at most four below it, where a compare that
  // loses bit 2 of the pointer takes the channel for one above. Each line is new, so every
  // read is a miss.
  task automatic read_order_checks();
    int fills [9][6];
    int waits [9][2];
    fills = '{'{0, 1, 5, 6, 7, 3}, '{7, 2, 0, 5, 3, 4}, '{6, 4, 0, 2, 1, 5}, '{5, 3, 1, 2, 0, 6},
              '{7, 0, 4, 2, 5, 6}, '{5, 7, 1, 4, 2, 3}, '{4, 1, 7, 0, 3, 6}, '{7, 4, 0, 2, 1, 3},
              '{2, 3, 4, 6, 7, 1}};
    waits = '{'{2, 4}, '{1, 6}, '{3, 7}, '{4, 7}, '{1, 3}, '{0, 6}, '{2, 5}, '{5, 6}, '{0, 5}};
    wait_drained();
    for (int round = 0; round < 9; round++) begin
      read_order_round(fills[round], waits[round], 640 + round);
    end
  endtask

  task automatic test_workload();
    int window;
    int queued;
    longint counts_before;
    longint counts_after;
    longint start_cycle;
    longint start_fabric;
    longint start_beats;
    realtime start_time;
    realtime end_time;
    watchdog_cycles = 12000;
    start_up();
    warm_caches(8);

    // all ports busy, one store in four
    window = 2000;
    queued = 2600;
    for (int core = 0; core < PARTS; core++) begin
      for (int index = 0; index < queued; index++) begin
        fetch(core, code_address(core, (index / 4) % 8, index % 4));
        if (index % 4 == 3) begin
          store(core, store_address(core, index / 16, (index / 4) % 4), pattern(core, index));
        end else begin
          load(core, data_address(core, (index / 4) % 8, index % 4));
        end
      end
    end
    wait_cycles(200);
    counts_before = 0;
    for (int port = 0; port < PORTS; port++) begin
      counts_before += accepted_count[port];
    end
    start_cycle = core_cycle;
    start_fabric = fabric_cycle;
    start_beats = write_beats;
    start_time = $realtime;
    wait_cycles(window);
    counts_after = 0;
    for (int port = 0; port < PORTS; port++) begin
      counts_after += accepted_count[port];
    end
    end_time = $realtime;
    $display("FIGURE hit_accesses_per_kcycle %0d", (counts_after - counts_before) * 1000 / (core_cycle - start_cycle));
    $display("FIGURE workload_window_start_ns %0d", longint'(start_time));
    $display("FIGURE workload_window_end_ns %0d", longint'(end_time));
    $display("FIGURE workload_write_beats_per_kcycle %0d", (write_beats - start_beats) * 1000 / (fabric_cycle - start_fabric));
    wait_idle();
    drain_and_check();
  endtask

  task automatic test_store_rates();
    int sequential_rate;
    int partial_rate;
    int merge_rate;
    watchdog_cycles = 12000;
    start_up();
    warm_caches(8);

    // sequential, then partial store hits
    for (int index = 0; index < 64; index++) begin
      store(0, data_address(0, (index / 4) % 8, index % 4), pattern(0, index));
    end
    measure_stream(1, 64, sequential_rate);
    wait_idle();
    for (int index = 0; index < 64; index++) begin
      store(0, data_address(0, (index / 4) % 8, index % 4), pattern(0, 100 + index), partial_strobes(index));
    end
    measure_stream(1, 64, partial_rate);
    wait_idle();
    $display("FIGURE store_hits_sequential_per_kcycle %0d", sequential_rate);
    $display("FIGURE store_hits_partial_per_kcycle %0d", partial_rate);
    if (sequential_rate < 1000) begin
      report_error($sformatf("sequential store hits ran at %0d per 1000 cycles, not one a cycle", sequential_rate));
    end
    if (partial_rate < 500) begin
      report_error($sformatf("partial store hits ran at %0d per 1000 cycles, below one per two cycles", partial_rate));
    end

    // loads, and partial store hits that merge into words already in the buffer
    store(0, data_address(0, 0, 0), pattern(0, 200), 8'h0F);
    store(0, data_address(0, 1, 1), pattern(0, 201), 8'hF0);
    for (int index = 0; index < 64; index++) begin
      store(0, index % 2 == 0 ? data_address(0, 0, 0) : data_address(0, 1, 1), pattern(0, 210 + index), partial_strobes(index));
      load(0, data_address(0, 2 + index % 6, index % 4));
    end
    measure_stream(1, 130, merge_rate);
    wait_idle();
    $display("FIGURE store_hits_merging_per_kcycle %0d", merge_rate);
    if (merge_rate < 1000) begin
      report_error($sformatf("loads and merging partial store hits ran at %0d per 1000 cycles, not one a cycle", merge_rate));
    end

    // a full buffer: partial store hits, then whole-word store hits to new words between
    // stores that merge into the oldest entry, so that no entry can drain
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 3; index++) begin
        store(0, data_address(0, index, round), pattern(0, 300 + 40 * round + index), 8'h3C);
      end
      for (int index = 0; index < 10; index++) begin
        store(0, data_address(0, 0, round), pattern(0, 310 + 40 * round + index), round % 2 == 0 ? 8'hFF : partial_strobes(index));
        store(0, data_address(0, 3 + index % 5, (round + index / 5) % 4), pattern(0, 320 + 40 * round + index), index % 3 == 2 ? 8'h81 : 8'hFF);
      end
      for (int index = 0; index < 8; index++) begin
        load(0, data_address(0, index % 8, round));
      end
    end
    wait_idle();

    // buffered store hits kept by a stream of loads, a whole-word store merging into the
    // oldest entry, then an uncacheable load
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 3; index++) begin
        store(0, data_address(0, 4 + index, round), pattern(0, 400 + 3 * round + index), partial_strobes(index + round));
      end
      for (int index = 0; index < 16; index++) begin
        load(0, data_address(0, index % 4, index / 4));
      end
      store(0, data_address(0, 4, round), pattern(0, 450 + round), round % 2 == 0 ? 8'hFF : 8'hF0);
      load(0, device_address(0, 20 + round), 8'hFF);
      for (int index = 0; index < 3; index++) begin
        load(0, data_address(0, 4 + index, round));
      end
    end
    wait_idle();

    // more uncacheable stores in a row than there are store credits
    for (int index = 0; index < 2 * STORE_CREDITS; index++) begin
      store(0, device_address(0, 64 + index), pattern(0, 500 + index), index % 3 == 0 ? 8'h0F : 8'hFF);
    end
    wait_idle();
    for (int index = 0; index < 2 * STORE_CREDITS; index++) begin
      load(0, device_address(0, 64 + index), 8'hFF);
    end
    wait_idle();

    for (int line = 0; line < 8; line++) begin
      for (int word = 0; word < WORDS; word++) begin
        load(0, data_address(0, line, word));
      end
    end
    drain_and_check();
  endtask

  task automatic test_miss_order();
    int line;
    watchdog_cycles = 40000;
    start_up(8'hFF);
    warm_caches(4);
    read_delay_min = 10;
    read_delay_max = 40;

    // hits right behind a miss
    for (int round = 0; round < 24; round++) begin
      for (int core = 0; core < PARTS; core++) begin
        line = 8 + round;
        load(core, data_address(core, line, round % 4));
        load(core, data_address(core, round % 4, 1));
        load(core, data_address(core, line, (round + 1) % 4));
        store(core, data_address(core, round % 4, 2), pattern(core, round), partial_strobes(round));
        load(core, data_address(core, round % 4, 2));
        load(core, data_address(core, line + 100, 0));
        load(core, data_address(core, line, 3));
        fetch(core, code_address(core, line, 0));
        fetch(core, code_address(core, round % 4, 1));
        fetch(core, code_address(core, line, 2));
        fetch(core, code_address(core, line + 100, 1));
        fetch(core, code_address(core, line, 1));
      end
      if (round % 6 == 5) begin
        wait_idle();
      end
    end
    wait_idle();

    // replacement ages in every cache
    read_delay_min = 2;
    read_delay_max = 6;
    victim_checks();

    // read requests held at the AXI port
    read_order_checks();
    drain_and_check();
  endtask

  task automatic test_store_stream();
    int intake;
    int word;
    int one_word;
    int two_lines;
    bit [31:0] address [PARTS];
    watchdog_cycles = 36000;
    start_up();
    warm_caches(8);

    // store-hit streams with loads
    for (int core = 0; core < PARTS; core++) begin
      for (int index = 0; index < 96; index++) begin
        word = (index * 5) % 32;
        store(core, data_address(core, word / 4, word % 4), pattern(core, index), index % 3 == 0 ? 8'hFF : partial_strobes(index));
        if (index % 7 == 3) begin
          store(core, data_address(core, word / 4, word % 4), pattern(core, 500 + index), partial_strobes(index + 1));
        end
        if (index % 5 == 4) begin
          load(core, data_address(core, word / 4, word % 4));
        end
      end
      for (int index = 0; index < 32; index++) begin
        load(core, data_address(core, index / 4, index % 4));
      end
    end
    wait_idle();

    // two interleaved store-miss streams
    wait_drained();
    for (int index = 0; index < 128; index++) begin
      store(0, store_address(0, index % 2 == 0 ? 0 : 64, index / 2), pattern(0, 1000 + index));
    end
    measure_stream(1, 128, intake);
    $display("FIGURE wcb_store_intake_per_kcycle %0d", intake);
    if (intake < 1000) begin
      report_error($sformatf("two interleaved store streams ran at %0d per 1000 cycles, not one a cycle", intake));
    end
    for (int index = 0; index < 64; index++) begin
      store(1, store_address(1, index % 2 == 0 ? 0 : 64, index / 2), pattern(1, 1000 + index), partial_strobes(index));
    end
    wait_idle();
    for (int index = 0; index < 16; index++) begin
      load(0, store_address(0, index / 4, index % 4));
      load(0, store_address(0, 64 + index / 4, index % 4));
      load(1, store_address(1, index / 4, index % 4));
    end
    wait_idle();
    drain_and_check();

    // one word stored in every cycle, store hits of core 0
    address[0] = data_address(0, 64, 2);
    load(0, address[0]);
    wait_idle();
    word_streams(PARTS'(1), address, one_word);
    $display("FIGURE store_hits_one_word_per_kcycle %0d", one_word);
    load(0, address[0]);
    drain_and_check();

    // store misses of all cores at once
    for (int core = 0; core < PARTS; core++) begin
      address[core] = store_address(core, 256, 1);
    end
    word_streams('1, address, one_word);
    for (int core = 0; core < PARTS; core++) begin
      load(core, address[core]);
    end
    drain_and_check();

    // two lines of core 0, every sixteenth store to the second, first cached
    address[0] = 32'h3A00_0010;
    load(0, address[0]);
    load(0, address[0] + 32'h7F8);
    wait_idle();
    word_streams(PARTS'(1), address, two_lines, 2200, 16, 32'h7F8, 1'b1);
    $display("FIGURE store_two_lines_hit_per_kcycle %0d", two_lines);
    load(0, address[0]);
    load(0, address[0] + 32'h7F8);
    drain_and_check();

    // the same on two lines never loaded
    address[0] = store_address(0, 512, 2);
    word_streams(PARTS'(1), address, two_lines, 2200, 16, 32'h7F8, 1'b1);
    $display("FIGURE store_two_lines_miss_per_kcycle %0d", two_lines);
    load(0, address[0]);
    load(0, address[0] + 32'h7F8);
    drain_and_check();

    // last store before the flush grant
    store_before_grant(248, 272);
    drain_and_check();
  endtask

  // Each core of the mask stores to its own word in every cycle, by default 1,100 times with random strobes,
  // so its line register reaches the 256-cycle bound four times. Every presented store must be
  // taken at once, and each must be in memory within BOUND cycles of its acceptance, counted as
  // in line_register_bound. BOUND allows 64 cycles past the register's 256 for the intake queue,
  // the entry's line write and its response. The rate returned is that of the slowest stream.
  // With a nonzero period, every period-th store goes to the word offset bytes further on, so two
  // line registers stay open at once, and the stores of each word are tracked on their own.
  task automatic word_streams(bit [PARTS-1:0] cores, bit [31:0] address [PARTS], output int rate,
                              input int stores = 1100, input int period = 0, input bit [31:0] offset = '0,
                              input bit full_words = 1'b0);
    localparam int BOUND = 320;
    bit [31:0] target [PARTS][2];
    bit [63:0] merged [PARTS][$];
    bit second [PARTS][$];
    longint accepted [PARTS][$];
    longint written [PARTS][$];
    longint falls [PARTS][$];
    longint base [PARTS];
    longint start [PARTS];
    int newest [PARTS][2];
    int settled [PARTS];
    int stalled [PARTS];
    bit held [PARTS];
    bit [63:0] word;
    bit side;
    longint stop;
    bit done;
    int port;
    int taken;
    int late;
    int first_late;
    string cycles;
    string words;

    for (int core = 0; core < PARTS; core++) begin
      base[core] = accepted_count[2 * core + 1];
      target[core][0] = address[core];
      target[core][1] = address[core] + offset;
      start[core] = -1;
      newest[core] = '{-1, -1};
      settled[core] = 0;
      stalled[core] = 0;
      held[core] = 1'b0;
      for (int index = 0; index < stores && cores[core]; index++) begin
        side = period > 0 && index % period == period - 1;
        store(core, target[core][side], {$urandom(), $urandom()}, full_words ? 8'hFF : 8'($urandom_range(8'hFE, 8'h01)));
      end
    end

    // ready, acceptance and arrival in memory, once a cycle
    stop = core_cycle + 4 * stores;
    done = 1'b0;
    while (!done && core_cycle < stop) begin
      @(negedge clk_core);
      done = 1'b1;
      for (int core = 0; core < PARTS; core++) begin
        if (!cores[core]) begin
          continue;
        end
        port = 2 * core + 1;
        if (req_valid[port] === 1'b1 && start[core] < 0) begin
          start[core] = core_cycle;
        end
        if (req_valid[port] === 1'b1 && req_ready[port] !== 1'b1) begin
          if (!held[core]) begin
            falls[core].push_back(core_cycle - start[core]);
          end
          stalled[core]++;
          held[core] = 1'b1;
        end else begin
          held[core] = 1'b0;
        end
        if (accepted_count[port] - base[core] > accepted[core].size()) begin
          side = period > 0 && accepted[core].size() % period == period - 1;
          accepted[core].push_back(last_accept[port]);
          second[core].push_back(side);
          merged[core].push_back(word_of(target[core][side]));
          written[core].push_back(-1);
        end

        // the newest store whose merged word is in memory, and every store to that word before it
        for (int lane = 0; lane < (period > 0 ? 2 : 1); lane++) begin
          word = memory_read(target[core][lane][31:3]);
          for (int index = accepted[core].size() - 1; index > newest[core][lane]; index--) begin
            if (second[core][index] == lane && merged[core][index] == word) begin
              for (int older = newest[core][lane] + 1; older <= index; older++) begin
                if (second[core][older] == lane) begin
                  written[core][older] = core_cycle;
                  settled[core]++;
                end
              end
              newest[core][lane] = index;
              break;
            end
          end
        end
        done &= settled[core] == stores;
      end
    end

    rate = 1000;
    for (int core = 0; core < PARTS; core++) begin
      if (!cores[core]) begin
        continue;
      end
      taken = accepted[core].size();
      words = period > 0 ? $sformatf("%h and %h", target[core][0], target[core][1]) : $sformatf("%h", address[core]);
      if (taken < stores) begin
        report_error($sformatf("core %0d had %0d of %0d stores to %s accepted after %0d cycles",
                               core, taken, stores, words, 4 * stores));
        rate = 0;
      end else if ((stores - 1) * 1000 / (accepted[core][stores-1] - accepted[core][0]) < rate) begin
        rate = int'((stores - 1) * 1000 / (accepted[core][stores-1] - accepted[core][0]));
      end
      if (stalled[core] > 0 && taken > 0) begin
        cycles = "";
        foreach (falls[core][index]) begin
          if (index < 6) begin
            cycles = {cycles, $sformatf(" %0d", falls[core][index])};
          end
        end
        if (falls[core].size() > 6) begin
          cycles = {cycles, " and later"};
        end
        report_error($sformatf("core %0d ls_req_ready low in %0d cycles of its store stream to %s, %0d stores in %0d cycles; ready fell in stream cycles%s",
                               core, stalled[core], words, taken, accepted[core][taken-1] - start[core], cycles));
      end
      late = 0;
      first_late = -1;
      for (int index = 0; index < taken; index++) begin
        if (written[core][index] < 0 || written[core][index] - accepted[core][index] > BOUND) begin
          late++;
          if (first_late < 0) begin
            first_late = index;
          end
        end
      end
      if (late > 0) begin
        report_error($sformatf("%0d of %0d stores of core %0d to %s, one a cycle, not in memory within %0d cycles of acceptance (first: store %0d, accepted at cycle %0d, written at cycle %0d)",
                               late, taken, core, words, BOUND, first_late, accepted[core][first_late], written[core][first_late]));
      end
    end
  endtask

  // Core 0 stores count whole words to a fresh line, one a cycle and cycling over words 0 to 2, for each
  // count from first to last. Word 3 is left alone, because a full mask would flush the register long
  // before the 256-cycle bound. The bound's grant falls in a fixed cycle, so one count places the last
  // store in the cycle before it. The line is never stored to again, which leaves a store missing from
  // the flushed entry visible in memory.
  task automatic store_before_grant(int first, int last);
    bit [31:0] line;
    bit [63:0] expected [3];
    bit [63:0] held;
    longint base;
    longint stop;
    int run;
    int stalled;
    int newest;
    int source;

    for (int count = first; count <= last; count++) begin
      run = count - first;
      line = store_address(0, 600 + run);
      base = accepted_count[1];
      for (int index = 0; index < count; index++) begin
        expected[index % 3] = pattern(0, 100000 + 1000 * run + index);
        store(0, line + 32'(index % 3) * 8, expected[index % 3]);
      end

      // ready through the stream
      stalled = 0;
      stop = core_cycle + 2 * count;
      while (accepted_count[1] - base < count && core_cycle < stop) begin
        @(negedge clk_core);
        if (req_valid[1] === 1'b1 && req_ready[1] !== 1'b1) begin
          stalled++;
        end
      end
      if (stalled > 0) begin
        report_error($sformatf("core 0 ls_req_ready low in %0d cycles of a stream of %0d stores to line %h",
                               stalled, count, line));
      end
      wait_drained();

      // newest store of each word
      for (int word = 0; word < 3 && word < count; word++) begin
        held = memory_read(line[31:3] + 29'(word));
        if (held != expected[word]) begin
          newest = count - 1 - (count - 1 - word) % 3;
          source = int'(held[55:32]) - 100000 - 1000 * run;
          report_error($sformatf("stream of %0d stores to line %h lost its store %0d: word %0d holds %h (%s), expected %h",
                                 count, line, newest, word, held,
                                 source >= 0 && source < count ? $sformatf("store %0d", source) : "no store of the stream",
                                 expected[word]));
        end
      end
    end
    $display("FIGURE store_before_grant_runs %0d", last - first + 1);
  endtask

  task automatic test_memory_order();
    watchdog_cycles = 20000;
    start_up();
    warm_caches(2);
    read_delay_max = 12;
    write_delay_max = 30;

    // store, then load or device load
    for (int core = 0; core < PARTS; core++) begin
      store(core, store_address(core, 200, 1), pattern(core, 1));
      load(core, store_address(core, 200, 1));
      store(core, store_address(core, 201, 2), pattern(core, 2), 8'h3C);
      load(core, device_address(core, 0));
      load(core, store_address(core, 201, 2));
    end
    wait_idle();

    // fetch miss after a store of the same core
    for (int core = 0; core < PARTS; core++) begin
      store(core, data_address(core, 40, 1), pattern(core, 3), 8'hF0);
    end
    wait_cycles(60);
    for (int core = 0; core < PARTS; core++) begin
      fetch(core, data_address(core, 40, 1));
    end
    wait_idle();

    // load miss behind a busy buffer
    for (int core = 1; core < PARTS; core++) begin
      for (int index = 0; index < 240; index++) begin
        store(core, store_address(core, 300 + index / 4, index % 4), pattern(core, index));
      end
    end
    wait_cycles(60);
    for (int round = 0; round < 6; round++) begin
      store(0, store_address(0, 400 + round, round % 4), pattern(0, 10 + round), partial_strobes(round));
      load(0, store_address(0, 400 + round, (round + 1) % 4));
      load(0, store_address(0, 400 + round, round % 4));
      store(0, store_address(0, 410 + round, round % 4), pattern(0, 20 + round), partial_strobes(round + 1));
      wait_cycles(40);
      fetch(0, store_address(0, 410 + round, round % 4));
      wait_cycles(7);
    end
    wait_idle();

    // miss on another core's line register
    store(1, store_address(1, 500, 2), pattern(1, 77), 8'h0F);
    wait_cycles(40);
    load(0, store_address(1, 500, 2));
    load(2, store_address(1, 500, 3));
    wait_idle();
    wait_written(store_address(1, 500, 2));
    load(3, store_address(1, 500, 2));
    wait_idle();

    // idle line register timeout, in both line registers of every partition's intake
    for (int core = 0; core < PARTS; core++) begin
      store(core, store_address(core, 510, 0), pattern(core, 99));
      store(core, store_address(core, 512, 1), pattern(core, 98));
    end
    wait_cycles(600);
    for (int core = 0; core < PARTS; core++) begin
      if (memory_read(store_address(core, 510, 0) >> 3) != pattern(core, 99)
          || memory_read(store_address(core, 512, 1) >> 3) != pattern(core, 98)) begin
        report_error($sformatf("a lone store of core %0d was not written to memory within 600 cycles", core));
      end
    end

    // uncacheable after cacheable stores
    for (int core = 0; core < PARTS; core++) begin
      for (int index = 0; index < 12; index++) begin
        store(core, store_address(core, 600 + index, index % 4), pattern(core, 200 + index), index % 2 ? 8'hFF : 8'h18);
      end
      store(core, device_address(core, 8), pattern(core, 300), 8'hFF);
      store(core, store_address(core, 620, 0), pattern(core, 301));
      store(core, device_address(core, 9), pattern(core, 302), 8'h0F);
      load(core, device_address(core, 8));
      load(core, device_address(core, 9), 8'h0F);
    end
    wait_idle();

    line_register_bound();
    drain_and_check();
  endtask

  // One byte stored into the same line every 100 cycles. The register that took the first store
  // must be written within a bound fixed by that store, and so must every later store. A store
  // counts as written once its byte, or a later store's byte, is in memory.
  task automatic line_register_bound();
    localparam int STORES = 30;
    localparam int BOUND = 400;
    bit [31:0] address;
    bit [7:0] initial_byte;
    bit [7:0] newest;
    bit [63:0] word;
    longint accepted [STORES];
    longint written [STORES];
    int sent;
    int late;
    int first_late;
    address = 32'h1600_0008;
    word = memory_read(address[31:3]);
    initial_byte = word[23:16];
    sent = 0;
    for (int index = 0; index < STORES; index++) begin
      accepted[index] = -1;
      written[index] = -1;
    end
    fork
      for (int index = 0; index < STORES; index++) begin
        store(0, address, 64'(8'(initial_byte + index + 1)) << 16, 8'h04);
        wait_accepted(PORTS'(2));
        accepted[index] = last_accept[1];
        sent++;
        wait_cycles(99);
      end
      begin
        longint stop;
        stop = core_cycle + STORES * 100 + 2 * BOUND;
        while (core_cycle < stop) begin
          @(negedge clk_core);
          word = memory_read(address[31:3]);
          newest = word[23:16] - initial_byte - 8'd1;
          for (int index = 0; index < sent; index++) begin
            if (written[index] < 0 && int'(newest) < STORES && int'(newest) >= index) begin
              written[index] = core_cycle;
            end
          end
        end
      end
    join

    late = 0;
    first_late = -1;
    for (int index = 0; index < STORES; index++) begin
      if (written[index] < 0 || written[index] - accepted[index] > BOUND) begin
        late++;
        if (first_late < 0) begin
          first_late = index;
        end
      end
    end
    if (written[0] < 0 || written[0] - accepted[0] > BOUND) begin
      report_error($sformatf("line %h first written on AXI at cycle %0d, its first store accepted at cycle %0d, not within %0d cycles",
                             address & ~32'h1F, written[0], accepted[0], BOUND));
    end
    if (late > 0) begin
      report_error($sformatf("%0d of %0d stores to %h, one every 100 cycles, not written on AXI within %0d cycles of acceptance (first: store %0d, accepted at cycle %0d, written at cycle %0d)",
                             late, STORES, address, BOUND, first_late, accepted[first_late], written[first_late]));
    end
  endtask

  task automatic test_locks();
    bit [31:0] crowded;
    bit [31:0] unlocked;
    bit [31:0] last_way_line;
    bit [31:0] crowded_fetch;
    cache_model cache;
    int keep_way;
    watchdog_cycles = 30000;
    start_up(8'h0F);
    warm_caches(4);

    // lock basics
    push(1, REQUEST_LOCK, data_address(0, 0));
    push(1, REQUEST_LOCK, data_address(0, 0));
    push(1, REQUEST_UNLOCK, data_address(0, 1));
    push(1, REQUEST_UNLOCK, data_address(0, 40));
    push(1, REQUEST_LOCK, data_address(0, 41));
    load(0, data_address(0, 41, 2));
    push(1, REQUEST_LOCK, device_address(0, 3));
    push(5, REQUEST_LOCK, data_address(2, 0));
    push(2, REQUEST_LOCK, code_address(1, 0));
    push(2, REQUEST_LOCK, code_address(1, 50));
    fetch(1, code_address(1, 50, 3));
    push(2, REQUEST_UNLOCK, code_address(1, 50));
    wait_idle();

    // fill one candidate set
    crowd_cache(1, crowded);
    cache = model.caches[1];
    void'(cache.lookup(crowded[30:5]));
    keep_way = 3;
    for (int way = 0; way < WAYS - 1; way++) begin
      if (way != keep_way && !cache.locked[way][cache.candidate[way]]) begin
        push(1, REQUEST_LOCK, {1'b0, cache.tag[way][cache.candidate[way]], 5'b0});
      end
    end
    void'(cache.lookup(crowded[30:5]));
    unlocked = {1'b0, cache.tag[keep_way][cache.candidate[keep_way]], 5'b0};
    last_way_line = {1'b0, cache.tag[WAYS-1][cache.candidate[WAYS-1]], 5'b0};
    load(0, last_way_line);
    wait_idle();

    // lock, then miss onto its set
    push(1, REQUEST_LOCK, unlocked);
    load(0, crowded + 8);
    load(0, unlocked + 16);
    load(0, last_way_line);
    wait_idle();

    // refused lock in way 7
    void'(cache.lookup(crowded[30:5]));
    push(1, REQUEST_LOCK, crowded);
    push(1, REQUEST_UNLOCK, unlocked);
    wait_idle();

    // store, then move out of way 7
    void'(cache.lookup(crowded[30:5]));
    store(0, crowded + 8, pattern(0, 900), 8'h3C);
    push(1, REQUEST_LOCK, crowded);
    for (int word = 0; word < WORDS; word++) begin
      load(0, crowded + 32'(word) * 8);
    end
    load(0, unlocked);
    wait_idle();

    // instruction cache locks
    crowd_cache(2, crowded_fetch, 300);
    push(2, REQUEST_LOCK, crowded_fetch);
    fetch(1, crowded_fetch);
    wait_idle();

    // invalidate clears locks
    send_invalidate(8'h02);
    wait_link_idle();
    load(0, crowded);
    load(0, data_address(0, 0));
    wait_idle();
    drain_and_check();
  endtask

  // misses, stores and device accesses on every port
  task automatic mixed_traffic(int rounds, int base);
    for (int round = 0; round < rounds; round++) begin
      for (int core = 0; core < PARTS; core++) begin
        load(core, data_address(core, base + round, round % 4));
        store(core, store_address(core, base + round / 4, round % 4), pattern(core, base + round));
        fetch(core, code_address(core, base + round, 0));
        if (round % 5 == 2) begin
          load(core, device_address(core, base + round), 8'hFF);
          store(core, device_address(core, 4096 + base + round), pattern(core, round), 8'hF0);
        end
      end
    end
  endtask

  task automatic flush_queues();
    for (int port = 0; port < PORTS; port++) begin
      while (request_queue[port].size() > (presenting[port] ? 1 : 0)) begin
        void'(request_queue[port].pop_back());
      end
    end
  endtask

  task automatic test_core_reset();
    bit [31:0] crowded;
    watchdog_cycles = 40000;
    start_up();
    warm_caches(2);
    read_delay_min = 60;
    read_delay_max = 400;
    write_delay_min = 60;
    write_delay_max = 400;
    reorder = 1'b1;

    // first reset, packets sent during it
    mixed_traffic(16, 100);
    wait_cycles(300);
    fork
      reset_core(8);
      begin
        wait_cycles(3);
        flush_queues();
        send_packet(PACKET_LOCK_ENABLE, '{32'h0000_00FF});
        send_seed(128'h0123_4567_89AB_CDEF_0F1E_2D3C_4B5A_6978);
        for (int core = 0; core < PARTS; core++) begin
          load(core, data_address(core, 100, 0));
          fetch(core, code_address(core, 100, 0));
        end
      end
    join
    wait_cycles(2);
    if (msg_seed_req !== 1'b1) begin
      report_error("msg_seed_req low after a core reset");
    end
    wait_link_idle();
    wait_seed_taken();
    wait_idle();

    // new stores, then the second reset
    for (int core = 0; core < PARTS; core++) begin
      for (int index = 0; index < 8; index++) begin
        store(core, store_address(core, 100 + index / 4, index % 4), pattern(core, 7000 + index));
      end
    end
    mixed_traffic(6, 300);
    wait_cycles(150);
    fork
      reset_core(6);
      begin
        wait_cycles(3);
        flush_queues();
        send_packet(PACKET_INVALIDATE, '{32'h0000_00FF});
      end
    join

    // an invalidate before the seed sweeps, and every port stays closed until its rekey
    wait_link_idle();
    for (int core = 0; core < PARTS; core++) begin
      load(core, data_address(core, 100, 2));
      fetch(core, code_address(core, 100, 3));
    end
    wait_cycles(200);
    send_seed(128'hFEDC_BA98_7654_3210_1111_2222_3333_4444);
    wait_link_idle();
    wait_seed_taken();
    wait_idle();

    // accesses after the second reset
    for (int core = 0; core < PARTS; core++) begin
      for (int index = 0; index < 8; index++) begin
        store(core, store_address(core, 100 + index / 4, index % 4), pattern(core, 8000 + index), index % 2 ? 8'hFF : 8'h0F);
        load(core, store_address(core, 100 + index / 4, index % 4));
        load(core, data_address(core, 100 + index, 1));
      end
    end
    wait_idle();

    // lock enables and new keys
    read_delay_min = 2;
    read_delay_max = 6;
    write_delay_min = 2;
    write_delay_max = 6;
    reorder = 1'b0;
    push(1, REQUEST_LOCK, data_address(0, 100));
    push(3, REQUEST_LOCK, data_address(1, 100));
    wait_idle();
    crowd_cache(1, crowded, 400);
    evict_and_check(1, crowded);

    // four-cycle resets with misses and stores crossing to the fabric
    read_delay_min = 100;
    read_delay_max = 200;
    write_delay_min = 100;
    write_delay_max = 200;
    reorder = 1'b1;
    for (int round = 0; round < 3; round++) begin
      short_core_reset(round);
    end

    // ready outputs at the entry of a six-cycle reset, with hits on every port
    read_delay_min = 2;
    read_delay_max = 6;
    write_delay_min = 2;
    write_delay_max = 6;
    for (int core = 0; core < PARTS; core++) begin
      fetch(core, code_address(core, 0));
      load(core, data_address(core, 0));
    end
    wait_idle();
    for (int core = 0; core < PARTS; core++) begin
      for (int index = 0; index < 100; index++) begin
        fetch(core, code_address(core, 0, index % 4));
        load(core, data_address(core, 0, index % 4));
      end
    end
    wait_cycles(20);
    fork
      begin
        after_edge(1'b1, 0.3);
        pulse_core_reset(6, 0.5);
      end
      begin
        wait_cycles(3);
        flush_queues();
      end
    join
    send_seed(128'h5A5A_0F0F_1234_8765_CAFE_F00D_0BAD_BEEF);
    wait_link_idle();
    wait_seed_taken();
    wait_idle();
    drain_and_check();
  endtask

  // With the partitions closed until the next seed, the block has no request of its own to
  // issue after the reset. Only the transfers issued before it may still be answered.
  task automatic short_core_reset(int round);
    int base;
    longint handshakes;
    longint start;
    base = 1100 + 40 * round;
    for (int core = 0; core < PARTS; core++) begin
      for (int index = 0; index < 12; index++) begin
        store(core, store_address(core, base + index, index % 4), pattern(core, base + index));
      end
      load(core, data_address(core, base, 1));
      fetch(core, code_address(core, base, 2));
    end
    wait_accepted('1);
    wait_cycles(10 + 15 * round);

    // the last round resets a block that has just gone idle
    if (round == 2) begin
      wait_idle();
      while (axi_pending != 0) begin
        @(negedge clk_core);
      end
      wait_cycles(5);
    end
    after_edge(1'b1, 0.2 + 0.3 * round);
    pulse_core_reset(4, 0.5);
    repeat (2) @(posedge clk_fabric);
    handshakes = address_handshakes;
    start = core_cycle;
    while (axi_pending != 0 && core_cycle - start < 3000) begin
      @(negedge clk_core);
    end
    wait_cycles(100);
    if (address_handshakes != handshakes) begin
      report_error($sformatf("%0d AXI requests issued after the four-cycle core reset at cycle %0d, before any core request was taken again (last: %s %h)",
                             address_handshakes - handshakes, reset_fall_cycle, last_handshake_write ? "write" : "read", last_handshake_address));
    end
    send_seed({$urandom(), $urandom(), $urandom(), $urandom()});
    wait_link_idle();
    wait_seed_taken();
    for (int core = 0; core < PARTS; core++) begin
      load(core, data_address(core, base + 30, 0));
      store(core, store_address(core, base + 30, 1), pattern(core, base + 30));
      load(core, store_address(core, base + 30, 1));
      fetch(core, code_address(core, base + 30, 3));
    end
    wait_idle();
  endtask

  task automatic test_fabric_reset();
    bit [31:0] device_load;
    bit [31:0] device_store;
    bit [31:0] miss_line;
    watchdog_cycles = 30000;
    start_up(8'hFF);
    warm_caches(4);

    // transfers held at the memory
    device_load = device_address(0, 5);
    device_store = device_address(1, 6);
    miss_line = data_address(2, 40);
    hold_read[line_key(device_load)] = 1'b1;
    hold_write[line_key(device_store)] = 1'b1;
    hold_read[line_key(miss_line)] = 1'b1;
    for (int index = 0; index < 8; index++) begin
      hold_write[line_key(store_address(3, index))] = 1'b1;
    end
    forced_bus_error_words[device_load[31:3]] = 1'b1;
    load(0, device_load);
    store(1, device_store, pattern(1, 5), 8'hFF);
    load(2, miss_line);
    for (int index = 0; index < 32; index++) begin
      store(3, store_address(3, index / 4, index % 4), pattern(3, index));
    end
    wait_cycles(500);
    if (!reads_seen.exists(line_key(device_load))) begin
      report_error("the held uncacheable load did not reach the memory before the fabric reset");
    end
    if (!writes_seen.exists(line_key(device_store))) begin
      report_error("the held uncacheable store did not reach the memory before the fabric reset");
    end
    if (!reads_seen.exists(line_key(miss_line))) begin
      report_error("the held refill did not reach the memory before the fabric reset");
    end
    model.memory.forget(device_store[31:3], 8'hFF);
    err_allowed[5] = 1'b1;
    allow_line_read(miss_line);

    // reset while hits go on
    fork
      reset_fabric(8);
      begin
        for (int core = 0; core < PARTS; core++) begin
          fetch(core, code_address(core, 1, 1));
          load(core, data_address(core, 2, 2));
        end
        repeat (3) @(negedge clk_fabric);
        hold_read.delete();
        hold_write.delete();
      end
    join
    load(0, device_address(0, 7), 8'h0F);
    load(1, data_address(1, 60, 1));
    fetch(3, code_address(3, 60, 2));
    send_lock_enable(8'hFF);
    wait_idle();
    wait_error_flags(8'h20);
    send_clear_errors(8'h20);

    // a device store of every core answered only after a reset
    for (int core = 0; core < PARTS; core++) begin
      device_store = device_address(core, 32);
      hold_write[line_key(device_store)] = 1'b1;
      store(core, device_store, pattern(core, 32), 8'hFF);
    end
    wait_cycles(300);
    for (int core = 0; core < PARTS; core++) begin
      device_store = device_address(core, 32);
      if (!writes_seen.exists(line_key(device_store))) begin
        report_error($sformatf("the held uncacheable store of core %0d did not reach the memory before the fabric reset", core));
      end
      model.memory.forget(device_store[31:3], 8'hFF);
    end
    err_allowed[7:4] = 4'hF;
    fork
      reset_fabric(8);
      begin
        repeat (3) @(negedge clk_fabric);
        hold_write.delete();
      end
    join
    wait_idle();
    wait_error_flags(8'hF0);
    send_clear_errors(8'hF0);

    // second reset in mixed traffic
    repeat_reads_allowed = 1'b1;
    device_reads_uncertain = 1'b1;
    err_allowed[7:4] = 4'hF;
    mixed_traffic(8, 700);
    wait_cycles(100);
    reset_fabric(6);
    wait_idle();
    device_reads_uncertain = 1'b0;
    for (int round = 0; round < 8; round++) begin
      for (int core = 0; core < PARTS; core++) begin
        model.memory.forget(device_address(core, 4096 + 700 + round) >> 3, 8'hFF);
      end
    end
    for (int core = 0; core < PARTS; core++) begin
      for (int index = 0; index < 8; index++) begin
        load(core, store_address(core, 700 + index / 4, index % 4));
      end
    end
    wait_idle();
    repeat_reads_allowed = 1'b0;
    send_clear_errors(8'hF0);

    // ready outputs at the entry of a six-cycle reset, with hits running
    for (int core = 0; core < PARTS; core++) begin
      for (int index = 0; index < 40; index++) begin
        fetch(core, code_address(core, index % 4, index % 4));
        load(core, data_address(core, index % 4, (index + 1) % 4));
      end
    end
    wait_cycles(10);
    after_edge(1'b0, 0.4);
    pulse_fabric_reset(6, 0.5);
    wait_idle();

    short_fabric_resets();
    drain_and_check();
  endtask

  // Fabric resets of the minimum length, four edges of clk_fabric, placed at several phases of
  // both clocks. Every packet, refill, line write and uncacheable store that the block took
  // before the reset must act exactly once.
  task automatic short_fabric_resets();
    bit [31:0] first_line;
    bit [31:0] miss_line;
    bit [31:0] address;
    longint accepted_before;
    int port;
    int core;
    int written [PARTS];
    bit issued;
    bit core_aligned [6] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
    real fall_delay [6] = '{0.15, 0.45, 0.8, 1.1, 0.2, 0.65};
    real rise_delay [6] = '{0.3, 0.9, 0.6, 0.2, 1.0, 0.45};

    // two lock-enable packets still in the command path
    send_packet(PACKET_LOCK_ENABLE, '{32'h0000_00FF});
    send_packet(PACKET_LOCK_ENABLE, '{32'h0000_0000});
    while (message_queue.size() > 0 || message_presenting) begin
      @(posedge clk_fabric);
    end
    after_edge(1'b0, 0.3);
    pulse_fabric_reset(4, 0.6);
    wait_link_idle();
    wait_cycles(100);
    push(1, REQUEST_LOCK, data_address(0, 1));
    push(6, REQUEST_LOCK, code_address(3, 0));
    wait_idle();

    // line writes answered well before the reset
    for (core = 0; core < PARTS; core++) begin
      store(core, store_address(core, 60, core), pattern(core, 60));
    end
    wait_idle();
    for (core = 0; core < PARTS; core++) begin
      wait_written(store_address(core, 60, core), 1000);
    end
    wait_cycles(40);
    for (core = 0; core < PARTS; core++) begin
      written[core] = writes_seen[line_key(store_address(core, 60, core))];
    end
    after_edge(1'b1, 0.7);
    pulse_fabric_reset(4, 0.8);
    wait_cycles(300);
    for (core = 0; core < PARTS; core++) begin
      load(core, store_address(core, 60, core));
    end
    wait_idle();
    for (core = 0; core < PARTS; core++) begin
      address = store_address(core, 60, core);
      if (writes_seen[line_key(address)] != written[core]) begin
        report_error($sformatf("line %h written %0d more times on AXI after the fabric reset at cycle %0d, though its one write was answered before it",
                               address & ~32'h1F, writes_seen[line_key(address)] - written[core], reset_fall_cycle));
      end
    end

    // a line write answered 0 to 3 edges before the reset, and a miss of the line behind it
    for (int round = 0; round < 4; round++) begin
      int waited;
      core = round;
      address = store_address(core, 64 + round, round % 4);
      store(core, address, pattern(core, 64 + round));
      waited = 0;
      while (memory_read(address[31:3]) != pattern(core, 64 + round) && waited < 2000) begin
        @(posedge clk_fabric);
        waited++;
      end
      if (waited >= 2000) begin
        report_error($sformatf("lone store to %h not written on AXI within 2000 fabric cycles", address));
      end
      repeat (round) @(posedge clk_fabric);
      #(0.3);
      load(core, address);
      pulse_fabric_reset(4, 0.5);
      wait_idle(PORTS'(1) << (2 * core + 1));
    end

    // a load miss in flight, about two cycles after it was taken
    for (int round = 0; round < 6; round++) begin
      core = (round + 2) % PARTS;
      port = 2 * core + 1;
      first_line = 32'h4000_4000 + 32'(round) * 32'h2000;
      miss_line = first_line + 32'h800;
      load(core, first_line);
      wait_idle(PORTS'(1) << port);
      accepted_before = accepted_count[port];
      load(core, miss_line + 8);
      while (accepted_count[port] == accepted_before) begin
        @(negedge clk_core);
      end
      allow_line_read(miss_line);
      wait_cycles(1);
      after_edge(core_aligned[round], fall_delay[round]);
      pulse_fabric_reset(4, rise_delay[round]);
      wait_idle(PORTS'(1) << port);
      load(core, miss_line);
      load(core, miss_line + 24);
      load(core, first_line + 8);
      wait_idle(PORTS'(1) << port);
    end

    // uncacheable stores answered, then resets of the idle block, and a doorbell after
    // line writes in each round
    for (int round = 0; round < 4; round++) begin
      for (core = 0; core < PARTS; core++) begin
        for (int index = 0; index < 4; index++) begin
          store(core, store_address(core, 40 + 4 * round + index, index), pattern(core, 40 + 4 * round + index));
        end
        store(core, device_address(core, 40 + round), pattern(core, 80 + round), 8'hFF);
      end
      wait_idle();
      wait_uncached_written(1000, issued);
      for (core = 0; core < PARTS && issued; core++) begin
        wait_written(device_address(core, 40 + round), 500);
      end
      if (round < 3) begin
        wait_cycles(50);
        after_edge(round[0], fall_delay[round + 1]);
        pulse_fabric_reset(4, rise_delay[round]);
        wait_cycles(20);
      end
    end
  endtask

  // uncacheable stores taken since the last reset must all reach AXI
  task automatic wait_uncached_written(int limit, output bit issued);
    longint start;
    bit waiting;
    start = core_cycle;
    issued = 1'b0;
    forever begin
      waiting = 1'b0;
      foreach (expected_uncached[index]) begin
        if (expected_uncached[index].write && !expected_uncached[index].stale) begin
          waiting = 1'b1;
        end
      end
      if (!waiting) begin
        issued = 1'b1;
        return;
      end
      if (core_cycle - start > limit) begin
        foreach (expected_uncached[index]) begin
          if (expected_uncached[index].write && !expected_uncached[index].stale) begin
            report_error($sformatf("uncacheable store of core %0d to %h not issued on AXI %0d cycles after it was answered (last fabric reset at cycle %0d)",
                                   expected_uncached[index].core, expected_uncached[index].addr, limit, reset_fall_cycle));
            expected_uncached[index].stale = 1'b1;
          end
        end
        return;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic test_bus_errors();
    bit [31:0] bad_line;
    bit [31:0] bad_fetch;
    bit [31:0] bad_device;
    bit [31:0] bad_write;
    bit [31:0] bad_device_write;
    watchdog_cycles = 15000;
    start_up(8'hFF);
    warm_caches(2);
    bad_line = data_address(0, 30);
    bad_fetch = code_address(1, 31);
    bad_device = device_address(2, 4);
    bad_write = store_address(3, 8);
    bad_device_write = device_address(2, 64);
    read_error[line_key(bad_line)] = 2'b10;
    read_error[line_key(bad_fetch)] = 2'b11;
    read_error[line_key(bad_device)] = 2'b10;
    read_error[line_key(data_address(1, 32))] = 2'b11;
    write_error[line_key(bad_write)] = 2'b10;
    write_error[line_key(bad_device_write)] = 2'b11;

    // errored refills
    load(0, bad_line + 8);
    load(0, data_address(0, 0, 1));
    load(0, bad_line + 8);
    fetch(1, bad_fetch);
    fetch(1, bad_fetch + 16);
    load(2, bad_device, 8'h0F);
    push(3, REQUEST_LOCK, data_address(1, 32));
    load(1, data_address(1, 32));
    wait_idle();
    read_error.delete(line_key(bad_line));
    load(0, bad_line);
    load(0, bad_line + 24);
    wait_idle();

    // write errors
    for (int index = 0; index < 4; index++) begin
      store(3, bad_write + 32'(index) * 8, pattern(3, index));
    end
    store(2, bad_device_write, pattern(2, 1), 8'hFF);
    wait_idle();
    wait_error_flags(8'h0C, 1500);
    send_clear_errors(8'h04);
    send_clear_errors(8'h08);
    drain_and_check();
  endtask

  // hit-only partitions never sweep
  task automatic watch_for_sweeps(bit [PORTS-1:0] ports, longint first_cycle, longint last_cycle);
    int closed [PARTS];
    for (int part = 0; part < PARTS; part++) begin
      closed[part] = 0;
    end
    while (core_cycle < last_cycle) begin
      @(negedge clk_core);
      for (int part = 0; part < PARTS; part++) begin
        if (ports[2*part] && core_cycle >= first_cycle && req_ready[2*part] === 1'b0 && req_ready[2*part+1] === 1'b0) begin
          closed[part]++;
          if (closed[part] == 64) begin
            report_error($sformatf("partition %0d closed both ports for 64 cycles, as for a rekey that is not due", part));
          end
        end else begin
          closed[part] = 0;
        end
      end
    end
  endtask

  task automatic test_message_link();
    bit [31:0] miss_line;
    bit [31:0] crowded;
    bit [31:0] none [$];
    longint response_cycle;
    longint window_start;
    int reset_offsets [6] = '{0, 3, 8, 20, 40, 60};
    watchdog_cycles = 45000;
    start_up();

    // later and short seeds
    send_packet(PACKET_SEED, '{32'hDEAD_0001, 32'hDEAD_0002, 32'hDEAD_0003});
    send_seed(128'h0F0F_1234_5678_9ABC_DEF0_1357_9BDF_2468);
    wait_link_idle();

    // periodic rekey in mid-traffic
    model.caches[0].tracked = 1'b0;
    model.caches[1].tracked = 1'b0;
    read_delay_min = 20;
    read_delay_max = 60;
    send_packet(PACKET_INTERVAL, '{32'd1500});
    wait_link_idle();
    window_start = core_cycle;
    fork
      watch_for_sweeps(8'b1111_1100, window_start + 700, window_start + 2300);
    join_none
    for (int round = 0; round < 110; round++) begin
      for (int index = 0; index < 8; index++) begin
        store(0, store_address(0, 800 + round * 2 + index / 4, index % 4), pattern(0, round * 8 + index));
      end
      load(0, data_address(0, 800 + round));
      fetch(0, code_address(0, 800 + round, round % 4));
      for (int core = 1; core < PARTS; core++) begin
        load(core, data_address(core, round % 4, 0));
        fetch(core, code_address(core, round % 4, 1));
      end
      wait_cycles(20);
    end
    send_packet(PACKET_INTERVAL, '{32'd0});
    wait_link_idle();
    wait_idle();
    model.rekey(0);
    send_invalidate(8'h03);
    wait_link_idle();
    model.caches[0].tracked = 1'b1;
    model.caches[1].tracked = 1'b1;
    read_delay_min = 2;
    read_delay_max = 6;

    // next keys of partition 0
    crowd_cache(1, crowded, 400);
    evict_and_check(1, crowded);
    warm_caches(4);

    // unknown and malformed packets
    send_packet(8'h00, none);
    send_packet(8'h06, '{32'h1, 32'h2, 32'h3});
    send_packet(8'hFF, '{32'hFFFF_FFFF});
    send_packet(PACKET_SEED, '{32'h1, 32'h2, 32'h3});
    send_packet(PACKET_LOCK_ENABLE, '{32'hFF, 32'hFF});
    send_packet(PACKET_INTERVAL, '{32'd40, 32'd40});
    send_packet(PACKET_INVALIDATE, none);
    send_packet(PACKET_INVALIDATE, '{32'hFF, 32'hFF});
    send_packet(PACKET_CLEAR_ERRORS, none);
    send_packet(8'h7E, '{32'h0400_0001, 32'h0100_0004, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0});
    wait_link_idle(200);
    wait_cycles(300);
    for (int core = 0; core < PARTS; core++) begin
      load(core, data_address(core, 1, 2));
      fetch(core, code_address(core, 2, 3));
      push(2 * core + 1, REQUEST_LOCK, data_address(core, 3));
    end
    wait_idle();

    // lock enables by bit
    send_lock_enable(8'b1001_0110);
    for (int core = 0; core < PARTS; core++) begin
      push(2 * core, REQUEST_LOCK, code_address(core, 0));
      push(2 * core + 1, REQUEST_LOCK, data_address(core, 0));
    end
    wait_idle();

    // invalidate with a refill in flight
    miss_line = data_address(0, 900);
    hold_read[line_key(miss_line)] = 1'b1;
    load(0, miss_line + 8);
    wait_cycles(100);
    send_invalidate(8'h03);
    wait_cycles(10);
    store(1, miss_line + 8, pattern(1, 4242));
    load(1, miss_line + 16);
    wait_cycles(150);
    if (msg_ready !== 1'b0) begin
      report_error("msg_ready high while the invalidate waits for a refill");
    end
    hold_read.delete();
    while (outstanding[1].size() > 0) begin
      @(negedge clk_core);
    end
    response_cycle = core_cycle;
    wait_link_idle();
    if (invalidate_done_cycle < response_cycle) begin
      report_error("invalidate finished before the refill in flight was answered");
    end
    wait_written(miss_line + 8);
    load(0, miss_line + 8);
    load(0, data_address(0, 1));
    load(1, data_address(1, 1));
    wait_idle();

    // partial invalidate
    send_invalidate(8'h40);
    wait_link_idle();
    fetch(3, code_address(3, 1));
    load(3, data_address(3, 1));
    send_clear_errors(8'h00);
    wait_idle();

    // invalidates taken whole, then six-cycle fabric resets
    for (int round = 0; round < 6; round++) begin
      invalidate_across_reset(round % PARTS, reset_offsets[round], round);
    end
    drain_and_check();
  endtask

  // The sweep is seen at the ports as both ports of the partition closed for at least 64
  // cycles. It is done a few cycles before the ports open again, so msg_ready may rise up to
  // 8 cycles before they do.
  task automatic invalidate_across_reset(int part, int offset, int round);
    bit [31:0] lines [4];
    int reads_before [4];
    int port;
    bit watching;
    longint taken;
    longint sweep_end;
    longint start;
    port = 2 * part + 1;
    for (int index = 0; index < 4; index++) begin
      lines[index] = data_address(part, 200 + 4 * round + index);
      load(part, lines[index] + 32'(index) * 8);
    end
    wait_idle(PORTS'(1) << port);

    watching = 1'b1;
    sweep_end = -1;
    fork
      begin
        int closed;
        closed = 0;
        while (watching) begin
          @(negedge clk_core);
          if (req_ready[2*part] === 1'b0 && req_ready[port] === 1'b0) begin
            closed++;
          end else begin
            if (closed >= 64) begin
              sweep_end = core_cycle - 1;
            end
            closed = 0;
          end
        end
      end
    join_none

    send_invalidate(8'(1) << port);
    wait (invalidate_waiting);
    taken = core_cycle;
    repeat (offset) @(posedge clk_fabric);
    #(0.4);
    pulse_fabric_reset(6, 0.5);
    start = core_cycle;
    while (invalidate_waiting && core_cycle - start < 3000) begin
      @(negedge clk_core);
    end
    if (invalidate_waiting) begin
      report_error($sformatf("msg_ready still low 3000 cycles after the fabric reset that followed the invalidate of partition %0d by %0d fabric cycles", part, offset));
      finish_run();
    end
    wait_cycles(300);
    watching = 1'b0;

    if (sweep_end < 0) begin
      report_error($sformatf("partition %0d never swept for the invalidate taken at cycle %0d, with a fabric reset %0d fabric cycles later; msg_ready rose at cycle %0d",
                             part, taken, offset, invalidate_done_cycle));
    end else if (invalidate_done_cycle < sweep_end - 8) begin
      report_error($sformatf("msg_ready rose at cycle %0d, before partition %0d's sweep ended at cycle %0d (invalidate taken at cycle %0d, fabric reset %0d fabric cycles later)",
                             invalidate_done_cycle, part, sweep_end, taken, offset));
    end
    for (int index = 0; index < 4; index++) begin
      reads_before[index] = reads_seen[line_key(lines[index])];
      load(part, lines[index]);
    end
    wait_idle(PORTS'(1) << port);
    for (int index = 0; index < 4; index++) begin
      if (reads_seen[line_key(lines[index])] == reads_before[index]) begin
        report_error($sformatf("line %h still hit in partition %0d's data cache after the invalidate taken at cycle %0d, with a fabric reset %0d fabric cycles later",
                               lines[index], part, taken, offset));
      end
    end
  endtask

  // the March test wipes every macro, so a core reset and a fresh seed follow it
  task automatic run_bist();
    longint start;
    longint opened;
    wait_idle();
    @(negedge clk_core);
    bist_run = 1'b1;
    wait_cycles(4);
    start = core_cycle;
    opened = -1;
    while (bist_done !== 1'b1) begin
      if (core_cycle - start > 20000) begin
        report_error("bist_done never rose");
        finish_run();
      end
      for (int port = 0; port < PORTS; port++) begin
        if (opened < 0 && req_ready[port] !== 1'b0) begin
          opened = core_cycle;
        end
      end
      @(negedge clk_core);
    end

    // the ports may open in the cycle before bist_done rises
    if (opened >= 0 && opened < core_cycle - 1) begin
      report_error($sformatf("a core port was ready at cycle %0d while the March test ran", opened));
    end
    $display("BIST ran for %0d core cycles", core_cycle - start);
    if (bist_fail !== 1'b0) begin
      report_error("bist_fail is set after a March test of fault-free macros");
    end
    bist_run = 1'b0;
    wait_cycles(4);
    if (bist_done !== 1'b1) begin
      report_error("bist_done fell before the core reset");
    end
    reset_core(6);
    if (bist_done !== 1'b0) begin
      report_error("bist_done still high after the core reset");
    end
    send_seed({$urandom(), $urandom(), $urandom(), $urandom()});
    wait_link_idle();
    wait_seed_taken();
  endtask

  task automatic test_uncached();
    bit [7:0] patterns [$];
    watchdog_cycles = 30000;
    start_up(8'hFF);
    warm_caches(2);
    run_bist();
    patterns = '{8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80,
                 8'h03, 8'h0C, 8'h30, 8'hC0, 8'h0F, 8'hF0, 8'hFF,
                 8'h06, 8'h18, 8'h3C, 8'h81, 8'h7E, 8'h0E, 8'h1F, 8'h60};

    // every strobe pattern
    foreach (patterns[index]) begin
      for (int core = 0; core < PARTS; core++) begin
        load(core, device_address(core, index), patterns[index]);
      end
    end
    for (int core = 0; core < PARTS; core++) begin
      fetch(core, device_address(core, 40 + core));
      push(2 * core + 1, REQUEST_LOCK, device_address(core, 50));
    end
    wait_idle();

    // stores, then loads of them
    foreach (patterns[index]) begin
      store(index % PARTS, device_address(index % PARTS, 100 + index), pattern(index % PARTS, index), patterns[index]);
      load(index % PARTS, device_address(index % PARTS, 100 + index), patterns[(index + 3) % patterns.size()]);
    end
    wait_idle();
    drain_and_check();
  endtask

  task automatic test_random();
    int choice;
    int line;
    bit [7:0] strobes;
    watchdog_cycles = 60000;
    start_up(8'hFF);
    read_delay_min = 1;
    read_delay_max = 24;
    write_delay_min = 1;
    write_delay_max = 24;
    ready_percent = 75;
    reorder = 1'b1;

    for (int phase = 0; phase < 3; phase++) begin
      for (int step = 0; step < 500; step++) begin
        for (int core = 0; core < PARTS; core++) begin
          choice = int'($urandom_range(99));
          line = int'($urandom_range(95));
          if (choice < 78) begin
            fetch(core, code_address(core, line, int'($urandom_range(3))) | $urandom_range(7));
          end else if (choice < 80) begin
            push(2 * core, REQUEST_STORE, code_address(core, line, int'($urandom_range(3))));
          end else if (choice < 84) begin
            fetch(core, data_address(core, line % 48, int'($urandom_range(3))));
          end else if (choice < 88) begin
            fetch(core, device_address(core, 200 + line));
          end else if (choice < 94) begin
            push(2 * core, REQUEST_LOCK, code_address(core, line));
          end else begin
            push(2 * core, REQUEST_UNLOCK, code_address(core, line));
          end

          choice = int'($urandom_range(99));
          line = int'($urandom_range(63));
          strobes = $urandom_range(3) == 0 ? 8'hFF : 8'($urandom_range(255));
          if (choice < 30) begin
            load(core, data_address(core, line, int'($urandom_range(3))) | $urandom_range(7));
          end else if (choice < 45) begin
            load(core, spread_address(core, int'($urandom_range(1023))));
          end else if (choice < 75) begin
            store(core, data_address(core, line, int'($urandom_range(3))), {$urandom(), $urandom()}, strobes);
          end else if (choice < 82) begin
            store(core, store_address(core, line, int'($urandom_range(3))), {$urandom(), $urandom()}, strobes);
          end else if (choice < 86) begin
            load(core, device_address(core, line % 16), strobes);
          end else if (choice < 89) begin
            store(core, device_address(core, line % 16), {$urandom(), $urandom()}, strobes | 8'h01);
          end else if (choice < 95) begin
            push(2 * core + 1, REQUEST_LOCK, data_address(core, line));
          end else begin
            push(2 * core + 1, REQUEST_UNLOCK, data_address(core, line));
          end
        end
      end
      wait_idle();
      if (phase == 1) begin
        send_invalidate(8'($urandom_range(255)));
        wait_link_idle();
      end
    end
    drain_and_check();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "store_rates": test_store_rates();
      "miss_order": test_miss_order();
      "store_stream": test_store_stream();
      "memory_order": test_memory_order();
      "locks": test_locks();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "bus_errors": test_bus_errors();
      "message_link": test_message_link();
      "uncached": test_uncached();
      "random": test_random();
      default: report_error($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      req_valid[port] = 1'b0;
      req_op[port] = '0;
      req_addr[port] = '0;
      req_wdata[port] = '0;
      req_wstrb[port] = '0;
      presenting[port] = 1'b0;
      accepted_count[port] = 0;
      last_accept[port] = 0;
    end
    msg_valid = 1'b0;
    msg_data = '0;
    bist_run = 1'b0;
    core_reset_edges = 0;
    fabric_reset_edges = 0;
    core_reset_on_fabric = 0;
    core_release_edges = 0;
    fabric_release_edges = 0;
    core_reset_held = 0;
    fabric_reset_held = 0;
    core_window_seen = 1'b0;
    fabric_window_seen = 1'b0;
    core_window_failures = 0;
    fabric_window_failures = 0;
    reset_fall_cycle = 0;
    err_reported = '0;
    timed_responses = 0;
    message_presenting = 1'b0;
    invalidate_waiting = 1'b0;
    invalidate_mask = '0;
    invalidate_done_cycle = 0;
    invalidate_edges = 0;
    device_reads_uncertain = 1'b0;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    core_reset_acted = 1'b0;
    port_hold = '0;
    reset_done = 1'b0;
    seed_since_reset = 1'b0;
    err_allowed = '0;
    max_latency = 0;
    watchdog_cycles = 60000;
    $timeformat(-9, 3, " ns", 0);
    model = new();
    test_name = "random";
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    void'($value$plusargs("error_limit=%d", error_limit));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    run_test(test_name);
    finish_run();
  end

endmodule
