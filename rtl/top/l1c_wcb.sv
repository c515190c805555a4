module l1c_wcb
  import l1c_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic fabric_running,

  input  logic [PARTS-1:0] st_valid,
  input  logic [29*PARTS-1:0] st_addr,
  input  logic [64*PARTS-1:0] st_data,
  input  logic [8*PARTS-1:0] st_strb,
  input  logic [PARTS-1:0] st_uncached,
  output logic [PARTS-1:0] st_credit,

  input  logic [PARTS-1:0] rekey_flush,

  input  logic check_valid,
  input  logic check_close,
  input  logic [LINE_BITS-1:0] check_line,
  input  logic [1:0] check_part,
  input  logic [2:0] check_channel,
  input  logic check_uncached,
  input  logic [6:0] check_snapshot,
  output logic check_done,
  output logic check_hazard,
  output logic [2*PARTS-1:0] check_registers,
  output logic [2*PARTS-1:0] registers_flushed,
  output logic [6:0] snapshot_pointer,
  input  logic [2*PARTS-1:0] read_done,

  output logic write_valid,
  input  logic [2:0] write_level,
  output logic [326:0] write_request,

  input  logic response_valid,
  input  logic [6:0] response,

  input  logic [7:0] error_clear,
  output logic [7:0] err_flags,

  input  logic bist_active,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [5:0] bist_addr,
  input  logic [255:0] bist_wdata,
  output logic [255:0] ram_rdata
);

  localparam int ENTRIES = 64;
  localparam int WRITE_DEPTH = 4;
  localparam int CHANNELS = 2 * PARTS;

  logic reset_n;
  logic running;

  // intake
  logic [2:0] flush_request [PARTS];
  logic [2:0] open_request [PARTS];
  logic [PARTS-1:0] flush_older;
  logic [PARTS-1:0] flush_grant;
  logic [1:0] grant_source;
  logic [31:3] flush_addr [PARTS];
  logic [31:0] flush_mask [PARTS];
  logic [255:0] flush_data [PARTS];
  logic [PARTS-1:0] flush_uncached;
  logic [PARTS-1:0] flush_late;
  logic rewrite;
  logic [PARTS-1:0] store_release;
  logic [1:0] flushed [PARTS];
  logic [1:0] force_flush [PARTS];
  logic [1:0] open_valid [PARTS];
  logic [2*LINE_BITS-1:0] open_line [PARTS];

  // entries
  logic [31:3] entry_addr [ENTRIES];
  logic [31:0] entry_mask [ENTRIES];
  logic [1:0] entry_part [ENTRIES];
  logic [5:0] entry_next [ENTRIES];
  logic [ENTRIES-1:0] entry_uncached;
  logic [ENTRIES-1:0] entry_busy;
  logic [ENTRIES-1:0] entry_sent;
  logic [ENTRIES-1:0] entry_acked;
  logic [ENTRIES-1:0] entry_wait;
  logic [ENTRIES-1:0] entry_has_next;

  logic [6:0] alloc_pointer;
  logic [6:0] retire_pointer;
  logic entries_full;
  logic [ENTRIES-1:0] at_or_after_retire;

  // per partition order
  logic [6:0] open_count [PARTS];
  logic [PARTS-1:0] barrier;
  logic [5:0] barrier_entry [PARTS];
  logic [PARTS-1:0] store_lost;
  logic [PARTS-1:0] barrier_out;
  logic retire_step;

  // grant and allocation
  logic [1:0] grant_pointer;
  logic grant_found;
  logic grant_any;
  logic grant_decide;
  logic [1:0] grant_owner;
  logic [PARTS-1:0] grant_onehot;
  logic [1:0] grant_part;
  logic [PARTS-1:0] grant_request;

  logic alloc_valid;
  logic [5:0] alloc_entry;
  logic [31:3] alloc_addr;
  logic [31:0] alloc_mask;
  logic [1:0] alloc_part;
  logic alloc_uncached;
  logic alloc_empty;
  logic [255:0] fill_data;

  // line compare, shared by allocation and the miss check
  logic [LINE_BITS-1:0] compare_line;
  logic [ENTRIES-1:0] match;
  logic link_valid;
  logic [5:0] link_entry;
  logic link_valid2;
  logic [5:0] link_entry2;
  logic [ENTRIES-1:0] link_tail;
  logic [ENTRIES-1:0] link_previous;
  logic [ENTRIES-1:0] response_onehot;
  logic link_found;
  logic release_valid;
  logic [5:0] release_entry;

  logic check_stage;
  logic check_result_valid;
  logic [ENTRIES-1:0] check_range;
  logic check_read;
  logic range_found;

  // lines with a read on the way
  logic [CHANNELS-1:0] guard_valid;
  logic [LINE_BITS-1:0] guard_line [CHANNELS];
  logic [ENTRIES-1:0] guard_hold [CHANNELS];
  logic [ENTRIES-1:0] held;

  // issue
  logic [ENTRIES-1:0] issue_ready;
  logic [ENTRIES-1:0] ready_any;
  logic [ENTRIES-1:0] ready_upper;
  logic pick_valid;
  logic [5:0] issued_entry;
  logic [5:0] pick_entry;
  logic issue_go;
  logic read_stage1;
  logic read_stage2;
  logic [5:0] read_entry1;
  logic [5:0] read_entry2;
  logic [31:3] read_addr;
  logic [31:0] read_mask;
  logic read_uncached;

  logic ram_ce;
  logic ram_we;
  logic [5:0] ram_addr;

  logic response_valid_q;
  logic [5:0] response_entry;
  logic response_error;
  logic [1:0] response_part;
  logic response_uncached;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    running <= fabric_running;
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_intake
    l1c_store_intake u_intake (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .st_valid(st_valid[p]),
      .st_addr(st_addr[29*p +: 29]),
      .st_data(st_data[64*p +: 64]),
      .st_strb(st_strb[8*p +: 8]),
      .st_uncached(st_uncached[p]),
      .st_credit(st_credit[p]),
      .flush_request(flush_request[p]),
      .flush_older(flush_older[p]),
      .flush_grant(flush_grant[p]),
      .flush_source(grant_source),
      .flush_addr(flush_addr[p]),
      .flush_mask(flush_mask[p]),
      .flush_data(flush_data[p]),
      .flush_uncached(flush_uncached[p]),
      .flush_late(flush_late[p]),
      .store_release(store_release[p]),
      .flushed(flushed[p]),
      .force_flush(force_flush[p]),
      .force_flush_all(rekey_flush[p]),
      .open_valid(open_valid[p]),
      .open_line(open_line[p])
    );

    assign registers_flushed[2*p +: 2] = flushed[p];

    // an uncacheable store leaves its intake once nothing older of its core is unanswered
    assign store_release[p] = (open_count[p] == '0) & ~barrier[p] & ~(alloc_valid & (alloc_part == 2'(p)));

    // a request granted in this cycle is still up, so it is left out of the next pick
    assign flush_grant[p] = grant_onehot[p] & flush_request[p][grant_source];
    assign open_request[p] = flush_request[p] & ~(flush_grant[p] ? (3'd1 << grant_source) : 3'd0);
    assign grant_request[p] = (open_request[p] != '0) & ~barrier[p];
  end

  // grant, one line register or uncacheable store a cycle
  // the grant is decided a cycle ahead and reaches the intakes from a register, because it feeds their placement logic
  // a register that took a store in the cycle before its grant is written into the macro again a cycle later
  // a partition with an unanswered uncacheable store gets no grant, so nothing of its core passes that store
  // the fill level is registered, and with up to two grants still to count a level of 61 leaves room for the next
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entries_full <= 1'b0;
    end else begin
      entries_full <= (7'(alloc_pointer - retire_pointer) > 7'd61);
    end
  end

  l1c_round_robin #(
    .N(PARTS)
  ) u_grant_pick (
    .request(grant_request),
    .pointer(grant_pointer),
    .found(grant_found),
    .pick(grant_part)
  );

  // a waiting check holds the grants back, because allocations have the line compare first
  assign rewrite = (flush_late != '0);
  assign grant_decide = grant_found & ~entries_full & ~check_stage & ~rewrite;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_pointer <= '0;
    end else if (grant_decide) begin
      grant_pointer <= grant_part + 2'd1;
    end
  end

  // the older line register of the partition first, then the other, then its uncacheable store
  always_ff @(posedge clk) begin
    logic [2:0] request;
    logic older;
    request = open_request[grant_part];
    older = flush_older[grant_part];
    if (grant_decide) begin
      grant_owner <= grant_part;
      if (request[{1'b0, older}]) begin
        grant_source <= {1'b0, older};
      end else if (request[{1'b0, ~older}]) begin
        grant_source <= {1'b0, ~older};
      end else begin
        grant_source <= 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_onehot <= '0;
    end else begin
      grant_onehot <= '0;
      grant_onehot[grant_part] <= grant_decide;
    end
  end

  assign grant_any = (flush_grant != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_valid <= 1'b0;
      alloc_pointer <= '0;
    end else begin
      alloc_valid <= grant_any;
      if (grant_any) begin
        alloc_pointer <= alloc_pointer + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      alloc_entry <= alloc_pointer[5:0];
      alloc_addr <= flush_addr[grant_owner];
      alloc_mask <= flush_mask[grant_owner];
      alloc_part <= grant_owner;
      alloc_uncached <= flush_uncached[grant_owner];
      alloc_empty <= (flush_mask[grant_owner] == '0);
    end
  end

  assign snapshot_pointer = alloc_pointer;

  // entry table, written the cycle after the grant
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      entry_addr[alloc_entry] <= alloc_addr;
      entry_mask[alloc_entry] <= alloc_mask;
      entry_part[alloc_entry] <= alloc_part;
      entry_uncached[alloc_entry] <= alloc_uncached;
    end
  end

  // line compare
  // allocation has it first, and a check waits a cycle when they meet
  assign compare_line = alloc_valid ? alloc_addr[30:5] : check_line;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!alloc_valid && check_uncached) begin
        match[e] <= (entry_part[e] == check_part);
      end else begin
        match[e] <= ~entry_uncached[e] & (entry_addr[e][30:5] == compare_line);
      end
    end
  end

  // chain of entries per line
  // every unanswered entry of a line but the youngest has a successor, so the youngest is found without an age search
  // the youngest is found in one cycle as a one-hot vector and linked in the next, after a last check that it is still unanswered
  // an entry being linked in the same cycle already has its successor and is left out
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_valid <= 1'b0;
      link_valid2 <= 1'b0;
    end else begin
      link_valid <= alloc_valid & ~alloc_uncached & ~alloc_empty;
      link_valid2 <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_entry <= alloc_entry;
    link_entry2 <= link_entry;
    link_tail <= match & entry_busy & ~entry_acked & ~entry_has_next & ~(ENTRIES'(1) << link_entry) & ~(link_valid2 ? link_previous : '0);
  end

  always_comb begin
    link_previous = link_tail & ~entry_acked & ~response_onehot;
    link_found = (link_previous != '0);
  end

  // write responses are registered before they touch the entry table
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid_q <= 1'b0;
      response_onehot <= '0;
    end else begin
      response_valid_q <= response_valid;
      response_onehot <= '0;
      response_onehot[response[6:1]] <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      response_entry <= response[6:1];
      response_error <= response[0];
      response_part <= entry_part[response[6:1]];
      response_uncached <= entry_uncached[response[6:1]];
    end
  end

  assign retire_step = (retire_pointer != alloc_pointer) & entry_busy[retire_pointer[5:0]] & entry_acked[retire_pointer[5:0]];

  // an uncacheable store in flight when the fabric resets is lost
  // its state is looked up a cycle early, and the first cycle of the reset acts on it before the sent bits are cleared
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      barrier_out[p] <= barrier[p] & entry_sent[barrier_entry[p]] & ~entry_acked[barrier_entry[p]];
    end
  end

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      store_lost[p] = ~running & barrier_out[p] & barrier[p] & ~(response_valid_q & (response_entry == barrier_entry[p]));
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_busy <= '0;
      entry_sent <= '0;
      entry_acked <= '0;
      entry_wait <= '0;
      entry_has_next <= '0;
      retire_pointer <= '0;
      err_flags <= '0;
      barrier <= '0;
      for (int p = 0; p < PARTS; p++) begin
        open_count[p] <= '0;
      end
    end else begin
      err_flags <= err_flags & ~error_clear;

      for (int p = 0; p < PARTS; p++) begin
        logic opened;
        logic closed;
        opened = alloc_valid & ~alloc_empty & (alloc_part == 2'(p));
        closed = (response_valid_q & (response_part == 2'(p))) | store_lost[p];
        if (opened && !closed) begin
          open_count[p] <= open_count[p] + 7'd1;
        end else if (closed && !opened) begin
          open_count[p] <= open_count[p] - 7'd1;
        end
      end

      // writes lost in a fabric reset are sent again, except uncacheable stores, which are flagged because a device access must not repeat
      // this comes first, so that an entry allocated in the same cycle keeps its own state
      if (!running) begin
        entry_sent <= entry_sent & entry_acked;
        for (int p = 0; p < PARTS; p++) begin
          if (store_lost[p]) begin
            entry_acked[barrier_entry[p]] <= 1'b1;
            err_flags[4 + p] <= 1'b1;
            barrier[p] <= 1'b0;
          end
        end
      end

      if (alloc_valid) begin
        entry_busy[alloc_entry] <= 1'b1;
        entry_sent[alloc_entry] <= 1'b0;
        entry_acked[alloc_entry] <= alloc_empty;
        entry_wait[alloc_entry] <= ~alloc_uncached & ~alloc_empty;
        entry_has_next[alloc_entry] <= 1'b0;
        if (alloc_uncached && !alloc_empty) begin
          barrier[alloc_part] <= 1'b1;
        end
      end

      if (link_valid2) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (link_previous[e]) begin
            entry_has_next[e] <= 1'b1;
          end
        end
        if (!link_found) begin
          entry_wait[link_entry2] <= 1'b0;
        end
      end

      if (issue_go) begin
        entry_sent[pick_entry] <= 1'b1;
      end

      if (release_valid) begin
        entry_wait[release_entry] <= 1'b0;
      end

      if (response_valid_q) begin
        entry_acked[response_entry] <= 1'b1;
        if (response_error) begin
          err_flags[{1'b0, response_part}] <= 1'b1;
        end
        if (response_uncached) begin
          barrier[response_part] <= 1'b0;
        end
      end

      if (retire_step) begin
        entry_busy[retire_pointer[5:0]] <= 1'b0;
        retire_pointer <= retire_pointer + 7'd1;
      end
    end
  end

  // an answered entry lets its successor go a cycle later
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= response_valid_q & entry_has_next[response_entry];
    end
    release_entry <= entry_next[response_entry];
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (link_valid2 && link_previous[e]) begin
        entry_next[e] <= link_entry2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid && alloc_uncached) begin
      barrier_entry[alloc_part] <= alloc_entry;
    end
  end

  // entries from the retire pointer on, kept as a mask that moves with the pointer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      at_or_after_retire <= '1;
    end else if (retire_step) begin
      if (retire_pointer[5:0] == 6'd63) begin
        at_or_after_retire <= '1;
      end else begin
        at_or_after_retire[retire_pointer[5:0]] <= 1'b0;
      end
    end
  end

  // write issue, oldest ready entry first
  assign issue_ready = entry_busy & ~entry_sent & ~entry_acked & ~entry_wait & ~held;

  // the ready vector is registered before the search, without the entry that issues now
  always_ff @(posedge clk) begin
    logic [ENTRIES-1:0] ready;
    ready = issue_ready;
    if (issue_go) begin
      ready[pick_entry] = 1'b0;
    end
    if (!reset_n) begin
      ready_any <= '0;
      ready_upper <= '0;
    end else begin
      ready_any <= ready;
      ready_upper <= ready & at_or_after_retire;
    end
  end

  always_ff @(posedge clk) begin
    logic [5:0] first_upper;
    logic [5:0] first_any;
    first_upper = '0;
    first_any = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (ready_upper[e]) begin
        first_upper = 6'(e);
      end
      if (ready_any[e]) begin
        first_any = 6'(e);
      end
    end
    if (!reset_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= (ready_any != '0);
    end
    pick_entry <= (ready_upper != '0) ? first_upper : first_any;
  end

  // the pick is two cycles old, but only an issue can make a ready entry unready, and the one of the cycle before is the only one the pick can still hold
  // the grant has the macro first
  always_ff @(posedge clk) begin
    issued_entry <= pick_entry;
  end

  // a hold set after the pick was made is looked up again here
  assign issue_go = pick_valid & ~(read_stage1 & (issued_entry == pick_entry)) & ~held[pick_entry] & ~grant_decide & ~rewrite & running & ~bist_active
                  & (32'(write_level) + 32'(read_stage1) + 32'(read_stage2) < WRITE_DEPTH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= issue_go;
      read_stage2 <= read_stage1;
    end
  end

  // the entry's address and mask are looked up while its line is read, since an issued entry is not written again before its answer
  always_ff @(posedge clk) begin
    read_entry1 <= pick_entry;
    read_entry2 <= read_entry1;
    read_addr <= entry_addr[read_entry1];
    read_mask <= entry_mask[read_entry1];
    read_uncached <= entry_uncached[read_entry1];
  end

  // line buffer macro, driven from registers
  // a line register is written into the macro in its grant cycle, straight from its flops, so the line is not copied on the way
  // its entry is the one the allocation pointer reaches in that cycle, after any grant of the cycle before
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= grant_decide | issue_go | rewrite;
      ram_we <= grant_decide | rewrite;
    end
  end

  // a rewrite holds the grant's entry, and the owner and source still select its register
  always_ff @(posedge clk) begin
    if (!rewrite) begin
      ram_addr <= grant_decide ? alloc_pointer[5:0] + 6'(grant_any) : pick_entry;
    end
  end

  assign fill_data = flush_data[grant_owner];

  l1c_line_ram u_ram (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(fill_data),
    .rdata(ram_rdata),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  // write request towards the fabric
  always_comb begin
    logic [31:0] mask;
    logic [31:3] addr;
    logic half;
    mask = read_mask;
    addr = read_addr;
    half = addr[4];
    write_valid = read_stage2 & running;
    if (read_uncached) begin
      write_request = {read_entry2, 1'b1, addr, 3'b000, 128'd0, 16'd0, ram_rdata[127:0], half ? mask[31:16] : mask[15:0]};
    end else begin
      write_request = {read_entry2, 1'b0, addr[31:5], 5'b00000, ram_rdata[255:128], mask[31:16], ram_rdata[127:0], mask[15:0]};
    end
  end

  // miss check
  // a close pass finds the line registers that hold the line, and an entry pass looks for unanswered entries older than the snapshot
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_stage <= 1'b0;
      check_result_valid <= 1'b0;
      check_done <= 1'b0;
      check_hazard <= 1'b0;
      check_registers <= '0;
      for (int p = 0; p < PARTS; p++) begin
        force_flush[p] <= '0;
      end
    end else begin
      check_stage <= (check_valid & ~check_close) | (check_stage & alloc_valid);
      check_result_valid <= check_stage & ~alloc_valid;
      check_done <= (check_valid & check_close) | check_result_valid;
      // a write of the line that issues in this cycle is still counted, because its hold only starts in the next
      check_hazard <= check_result_valid & (range_found | (check_read & ((match & entry_sent & ~entry_acked) != '0 | (issue_go & match[pick_entry]))));
      for (int p = 0; p < PARTS; p++) begin
        force_flush[p] <= '0;
        for (int i = 0; i < 2; i++) begin
          logic hit;
          hit = open_valid[p][i] & (check_uncached ? (check_part == 2'(p)) : (open_line[p][LINE_BITS*i +: LINE_BITS] == check_line));
          force_flush[p][i] <= check_valid & check_close & hit;
          check_registers[2*p+i] <= check_valid & check_close & hit & ~flushed[p][i];
        end
      end
    end
  end

  // range from the retire pointer up to the snapshot
  always_ff @(posedge clk) begin
    logic [6:0] distance;
    logic wraps;
    logic [ENTRIES-1:0] below_snapshot;
    distance = check_snapshot - retire_pointer;
    wraps = (check_snapshot[5:0] < retire_pointer[5:0]) | (distance == 7'd64);
    for (int e = 0; e < ENTRIES; e++) begin
      below_snapshot[e] = (6'(e) < check_snapshot[5:0]);
    end
    if (distance > 7'd64) begin
      check_range <= '0;
    end else if (wraps) begin
      check_range <= at_or_after_retire | below_snapshot;
    end else begin
      check_range <= at_or_after_retire & below_snapshot;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_read <= 1'b0;
    end else if (check_valid) begin
      check_read <= ~check_close & ~check_uncached;
    end
  end

  assign range_found = ((match & check_range & entry_busy & ~entry_acked) != '0);

  // later entries of a line are held from the first check until its read has returned, so no write of the line is on AXI when the read is issued
  // they stay held through failed checks, because a later write sent between two attempts would fail the next one and could starve the miss
  always_ff @(posedge clk) begin
    logic [ENTRIES-1:0] hold;
    logic start;
    if (!reset_n) begin
      guard_valid <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        guard_hold[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        hold = guard_hold[c];
        start = check_valid & ~check_close & ~check_uncached & (check_channel == 3'(c));
        if (alloc_valid && !alloc_uncached && !alloc_empty && guard_valid[c] && guard_line[c] == alloc_addr[30:5]) begin
          hold[alloc_entry] = 1'b1;
        end
        // an entry the check still waits for is never held
        if (check_result_valid && check_read && check_channel == 3'(c) && !range_found) begin
          hold = hold | (match & entry_busy & ~entry_acked);
        end
        if (read_done[c]) begin
          hold = '0;
        end
        guard_hold[c] <= hold;
        if (start) begin
          guard_valid[c] <= 1'b1;
        end else if (read_done[c]) begin
          guard_valid[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (check_valid && check_channel == 3'(c)) begin
        guard_line[c] <= check_line;
      end
    end
  end

  always_comb begin
    held = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      held = held | guard_hold[c];
    end
  end

endmodule
