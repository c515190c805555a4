module l1c_tb_axi_memory
  import l1c_ref_pkg::*;
  import l1c_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic [AXI_ID_BITS-1:0] awid,
  input  logic [31:0] awaddr,
  input  logic [7:0] awlen,
  input  logic [2:0] awsize,
  input  logic [1:0] awburst,
  input  logic awvalid,
  output logic awready,
  input  logic [AXI_DATA_BITS-1:0] wdata,
  input  logic [AXI_DATA_BITS/8-1:0] wstrb,
  input  logic wlast,
  input  logic wvalid,
  output logic wready,
  output logic [AXI_ID_BITS-1:0] bid,
  output logic [1:0] bresp,
  output logic bvalid,
  input  logic bready,
  input  logic [AXI_ID_BITS-1:0] arid,
  input  logic [31:0] araddr,
  input  logic [7:0] arlen,
  input  logic [2:0] arsize,
  input  logic [1:0] arburst,
  input  logic arvalid,
  output logic arready,
  output logic [AXI_ID_BITS-1:0] rid,
  output logic [AXI_DATA_BITS-1:0] rdata,
  output logic [1:0] rresp,
  output logic rlast,
  output logic rvalid,
  input  logic rready
);

  typedef struct {
    bit [AXI_ID_BITS-1:0] id;
    bit [31:0] addr;
    bit [7:0] len;
    bit [2:0] size;
    longint due;
    bit old;
  } transfer_t;

  typedef struct {
    bit [AXI_DATA_BITS-1:0] data;
    bit [AXI_DATA_BITS/8-1:0] strb;
    bit last;
  } beat_t;

  typedef struct {
    transfer_t address;
    bit [1:0][AXI_DATA_BITS-1:0] data;
    bit [1:0][AXI_DATA_BITS/8-1:0] strb;
  } write_t;

  transfer_t reads [$];
  int old_transfers;
  int core_reset_edges;
  int core_running_edges;
  transfer_t write_addresses [$];
  beat_t write_data [$];
  write_t writes [$];
  transfer_t current_read;
  write_t current_write;
  int read_beat;
  bit sending_read;
  bit sending_write;
  bit inside_burst;
  int reset_edges;
  int running_edges;
  bit reset_seen;

  // held requests
  bit ar_waiting;
  bit aw_waiting;
  bit w_waiting;
  bit [AXI_ID_BITS+31+8+3+2:0] ar_held;
  bit [AXI_ID_BITS+31+8+3+2:0] aw_held;
  bit [AXI_DATA_BITS+AXI_DATA_BITS/8:0] w_held;

  function automatic bit [AXI_DATA_BITS-1:0] byte_mask_wide(logic [AXI_DATA_BITS/8-1:0] strobes);
    bit [AXI_DATA_BITS-1:0] mask;
    for (int index = 0; index < AXI_DATA_BITS / 8; index++) begin
      mask[8*index +: 8] = {8{strobes[index] === 1'b1}};
    end
    return mask;
  endfunction

  function automatic int random_delay(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit ready_draw();
    if (ready_percent >= 100) begin
      return 1'b1;
    end
    return int'($urandom_range(99)) < ready_percent;
  endfunction

  function automatic bit [AXI_DATA_BITS-1:0] read_beat_data(bit [31:0] address);
    word_address_t word;
    word = {address[31:4], 1'b0};
    return {memory_read(word | 29'd1), memory_read(word)};
  endfunction

  // the oldest transfer of each id may go, so responses of one id stay in order
  function automatic int pick_read();
    int eligible [$];
    bit older_same_id;
    foreach (reads[index]) begin
      older_same_id = 1'b0;
      for (int older = 0; older < index; older++) begin
        if (reads[older].id == reads[index].id) begin
          older_same_id = 1'b1;
        end
      end
      if (!older_same_id && reads[index].due <= fabric_cycle && !hold_read.exists(line_key(reads[index].addr))) begin
        eligible.push_back(index);
      end
    end
    if (eligible.size() == 0) begin
      return -1;
    end
    if (reorder) begin
      return eligible[$urandom_range(eligible.size() - 1)];
    end
    return eligible[0];
  endfunction

  function automatic int pick_write();
    int eligible [$];
    bit older_same_id;
    foreach (writes[index]) begin
      older_same_id = 1'b0;
      for (int older = 0; older < index; older++) begin
        if (writes[older].address.id == writes[index].address.id) begin
          older_same_id = 1'b1;
        end
      end
      if (!older_same_id && writes[index].address.due <= fabric_cycle && !hold_write.exists(line_key(writes[index].address.addr))) begin
        eligible.push_back(index);
      end
    end
    if (eligible.size() == 0) begin
      return -1;
    end
    if (reorder) begin
      return eligible[$urandom_range(eligible.size() - 1)];
    end
    return eligible[0];
  endfunction

  function automatic void check_read_request();
    int index;
    if (reads_seen.exists(line_key(araddr)) && araddr[31]) begin
      reads_seen[line_key(araddr)]++;
    end else if (araddr[31]) begin
      reads_seen[line_key(araddr)] = 1;
    end
    if (arburst != 2'b01) begin
      report_error($sformatf("read %h has burst type %0d, not INCR", araddr, arburst));
    end
    if (!araddr[31]) begin
      if (arlen != 8'd1 || arsize != 3'd4 || araddr[4:0] != 5'd0) begin
        report_error($sformatf("line read %h has len %0d size %0d", araddr, arlen, arsize));
      end
      if (writes_in_flight.exists(line_key(araddr))) begin
        report_error($sformatf("refill of %h issued while a write of the line is unanswered", araddr));
      end
      take_line_read(araddr);
      return;
    end
    if (arlen != 8'd0 || arsize > 3'd3 || (araddr & ((32'd1 << arsize) - 32'd1)) != 0) begin
      report_error($sformatf("uncacheable read %h has len %0d size %0d", araddr, arlen, arsize));
    end
    index = find_uncached(1'b0, araddr, arsize);
    if (index < 0) begin
      report_error($sformatf("uncacheable read %h size %0d that no load asked for", araddr, arsize));
      return;
    end
    if (!expected_uncached[index].stale) begin
      check_store_order(expected_uncached[index].core, expected_uncached[index].store_limit, araddr);
    end
    expected_uncached.delete(index);
  endfunction

  function automatic void check_write(write_t write);
    transfer_t address;
    bit [15:0] outside;
    bit [7:0] strobes;
    bit [63:0] data;
    int index;
    address = write.address;
    if (address.len > 8'd1) begin
      return;
    end
    if (!address.addr[31]) begin
      if (address.len != 8'd1 || address.size != 3'd4 || address.addr[4:0] != 5'd0) begin
        report_error($sformatf("line write %h has len %0d size %0d", address.addr, address.len, address.size));
      end
      if (write.strb == '0) begin
        report_error($sformatf("line write %h has no byte enabled", address.addr));
      end
      return;
    end
    if (address.len != 8'd0 || address.size != 3'd3 || address.addr[2:0] != 3'd0) begin
      report_error($sformatf("uncacheable write %h has len %0d size %0d", address.addr, address.len, address.size));
    end
    outside = address.addr[3] ? {8'd0, write.strb[0][7:0]} : {write.strb[0][15:8], 8'd0};
    if (outside != '0) begin
      report_error($sformatf("uncacheable write %h enables bytes outside its word (%h)", address.addr, write.strb[0]));
    end
    strobes = address.addr[3] ? write.strb[0][15:8] : write.strb[0][7:0];
    data = address.addr[3] ? write.data[0][127:64] : write.data[0][63:0];
    index = find_uncached(1'b1, address.addr, 3'd3);
    if (index < 0) begin
      report_error($sformatf("uncacheable write %h that no store asked for", address.addr));
      return;
    end
    if (expected_uncached[index].strobes != strobes || ((expected_uncached[index].data ^ data) & byte_mask(strobes)) != 0) begin
      report_error($sformatf("uncacheable write %h carries %h/%h, store was %h/%h", address.addr, data, strobes, expected_uncached[index].data, expected_uncached[index].strobes));
    end
    expected_uncached.delete(index);
  endfunction

  function automatic void apply_write(write_t write);
    bit [31:0] address;
    address = {write.address.addr[31:4], 4'd0};
    for (int beat = 0; beat <= int'(write.address.len); beat++) begin
      memory_write(address[31:3], write.data[beat][63:0], write.strb[beat][7:0]);
      memory_write(address[31:3] | 29'd1, write.data[beat][127:64], write.strb[beat][15:8]);
      address = address + 32'd16;
    end
  endfunction

  function automatic void count_in_flight(bit [31:0] address, int step);
    line_key_t key;
    key = line_key(address);
    if (!writes_in_flight.exists(key)) begin
      writes_in_flight[key] = 0;
    end
    writes_in_flight[key] += step;
    if (writes_in_flight[key] <= 0) begin
      writes_in_flight.delete(key);
    end
  endfunction

  function automatic bit overlaps(write_t first, write_t second);
    if (line_key(first.address.addr) != line_key(second.address.addr) || first.address.id == second.address.id) begin
      return 1'b0;
    end
    return (first.strb[0] & second.strb[0]) != 0 || (first.strb[1] & second.strb[1]) != 0;
  endfunction

  // two unanswered writes with different ids may land in either order
  function automatic void check_overlap(write_t write);
    bit clash;
    clash = sending_write && overlaps(current_write, write);
    foreach (writes[index]) begin
      clash |= overlaps(writes[index], write);
    end
    if (clash) begin
      report_error($sformatf("write %h id %0d overlaps the bytes of an unanswered write of the line, and AXI leaves their order free",
                             write.address.addr, write.address.id));
    end
  endfunction

  // pair addresses with bursts
  function automatic void pair_writes();
    write_t write;
    int last_index;
    while (write_addresses.size() > 0) begin
      last_index = -1;
      foreach (write_data[index]) begin
        if (last_index < 0 && write_data[index].last) begin
          last_index = index;
        end
      end
      if (last_index < 0) begin
        return;
      end
      write.address = write_addresses.pop_front();
      write.data = '0;
      write.strb = '0;
      if (last_index != int'(write.address.len)) begin
        report_error($sformatf("write %h of len %0d carries %0d beats up to wlast", write.address.addr, write.address.len, last_index + 1));
      end
      for (int beat = 0; beat <= last_index; beat++) begin
        if (beat < 2) begin
          write.data[beat] = write_data[0].data;
          write.strb[beat] = write_data[0].strb;
        end
        void'(write_data.pop_front());
      end
      check_write(write);
      check_overlap(write);
      write.address.due = fabric_cycle + random_delay(write_delay_min, write_delay_max);
      writes.push_back(write);
      write_bursts++;
    end
  endfunction

  function automatic void mark_old();
    foreach (reads[index]) begin
      reads[index].old = 1'b1;
    end
    foreach (write_addresses[index]) begin
      write_addresses[index].old = 1'b1;
    end
    foreach (writes[index]) begin
      writes[index].address.old = 1'b1;
    end
    current_read.old = sending_read;
    current_write.address.old = sending_write;
  endfunction

  function automatic int count_old();
    int count;
    count = int'(sending_read && current_read.old) + int'(sending_write && current_write.address.old);
    foreach (reads[index]) begin
      count += int'(reads[index].old);
    end
    foreach (write_addresses[index]) begin
      count += int'(write_addresses[index].old);
    end
    foreach (writes[index]) begin
      count += int'(writes[index].address.old);
    end
    return count;
  endfunction

  function automatic bit read_id_busy(bit [AXI_ID_BITS-1:0] id);
    if (sending_read && current_read.id == id) begin
      return 1'b1;
    end
    foreach (reads[index]) begin
      if (reads[index].id == id) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit write_id_busy(bit [AXI_ID_BITS-1:0] id);
    if (sending_write && current_write.address.id == id) begin
      return 1'b1;
    end
    foreach (write_addresses[index]) begin
      if (write_addresses[index].id == id) begin
        return 1'b1;
      end
    end
    foreach (writes[index]) begin
      if (writes[index].address.id == id) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void drop_everything();
    foreach (write_addresses[index]) begin
      count_in_flight(write_addresses[index].addr, -1);
    end
    foreach (writes[index]) begin
      count_in_flight(writes[index].address.addr, -1);
    end
    if (sending_write) begin
      count_in_flight(current_write.address.addr, -1);
    end
    reads.delete();
    write_addresses.delete();
    write_data.delete();
    writes.delete();
    sending_read = 1'b0;
    sending_write = 1'b0;
    inside_burst = 1'b0;
    ar_waiting = 1'b0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
  endfunction

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    reset_edges = 0;
    core_reset_edges = 0;
    core_running_edges = 0;
    reset_seen = 1'b0;
    sending_read = 1'b0;
    sending_write = 1'b0;
    inside_burst = 1'b0;
    running_edges = 0;
    read_beat = 0;
    old_transfers = 0;
    ar_waiting = 1'b0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    ar_held = '0;
    aw_held = '0;
    w_held = '0;
    current_read = '{default: 0};
    current_write = '{default: 0};
  end

  always @(posedge clk) begin
    fabric_cycle++;
    if (!rst_n) begin
      reset_edges++;
      running_edges = 0;
      if (reset_edges >= 4) begin
        reset_seen = 1'b1;
      end
    end else begin
      reset_edges = 0;
      running_edges++;
    end

    // transfers issued before a core reset must all be answered before any new one
    if (!core_rst_n) begin
      core_reset_edges++;
      core_running_edges = 0;
    end else begin
      core_reset_edges = 0;
      core_running_edges++;
    end
    if (core_reset_edges > 0) begin
      mark_old();
    end

    // reset and unknown checks
    if (reset_edges >= 4 && (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0)) begin
      report_error("AXI request valid while the fabric domain is in reset");
    end
    if (reset_seen && running_edges > 4 && $isunknown({arvalid, awvalid, wvalid, rready, bready})) begin
      report_error("AXI valid or ready is unknown");
    end
    if (arvalid === 1'b1 && $isunknown({arid, araddr, arlen, arsize, arburst})) begin
      report_error("read request carries unknown bits");
    end
    if (awvalid === 1'b1 && $isunknown({awid, awaddr, awlen, awsize, awburst})) begin
      report_error("write request carries unknown bits");
    end
    if (wvalid === 1'b1 && ($isunknown({wstrb, wlast}) || $isunknown(wdata & byte_mask_wide(wstrb)))) begin
      report_error("write data carries unknown bits");
    end

    if (!rst_n) begin
      drop_everything();
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else if (reset_seen) begin

      // stability under low ready
      if (ar_waiting && (arvalid !== 1'b1 || ar_held != {arid, araddr, arlen, arsize, arburst})) begin
        report_error("read request changed or dropped before it was accepted");
      end
      if (aw_waiting && (awvalid !== 1'b1 || aw_held != {awid, awaddr, awlen, awsize, awburst})) begin
        report_error("write request changed or dropped before it was accepted");
      end
      if (w_waiting && (wvalid !== 1'b1 || w_held != {wdata, wstrb, wlast})) begin
        report_error("write data changed or dropped before it was accepted");
      end
      if (inside_burst && wvalid !== 1'b1) begin
        report_error("wvalid fell inside a write burst");
      end
      if (running_edges > 4 && (rready !== 1'b1 || bready !== 1'b1)) begin
        report_error("rready or bready is low");
      end
      ar_waiting = arvalid === 1'b1 && !arready;
      aw_waiting = awvalid === 1'b1 && !awready;
      w_waiting = wvalid === 1'b1 && !wready;
      ar_held = {arid, araddr, arlen, arsize, arburst};
      aw_held = {awid, awaddr, awlen, awsize, awburst};
      w_held = {wdata, wstrb, wlast};

      old_transfers = count_old();
      if (old_transfers > 0 && core_running_edges > 0 && ((arvalid === 1'b1 && arready) || (awvalid === 1'b1 && awready))) begin
        report_error($sformatf("new AXI request while %0d transfers from before the core reset are unanswered", old_transfers));
      end

      // read requests
      if (arvalid === 1'b1 && arready) begin
        transfer_t read;
        read.old = 1'b0;
        read.id = arid;
        read.addr = araddr;
        read.len = arlen;
        read.size = arsize;
        read.due = fabric_cycle + random_delay(read_delay_min, read_delay_max);
        if (trace) begin
          $display("%0d AR id %0d addr %h len %0d size %0d", core_cycle, arid, araddr, arlen, arsize);
        end
        if (read_id_busy(arid)) begin
          report_error($sformatf("read %h reuses id %0d of a read still unanswered", araddr, arid));
        end
        if (watch_read_ids) begin
          read_log.push_back('{arid, araddr});
        end
        check_read_request();
        reads.push_back(read);
        read_bursts++;
        address_handshakes++;
        last_handshake_address = araddr;
        last_handshake_write = 1'b0;
      end

      // write requests and data
      if (awvalid === 1'b1 && awready) begin
        transfer_t write;
        int index;
        write.old = 1'b0;
        write.id = awid;
        write.addr = awaddr;
        write.len = awlen;
        write.size = awsize;
        write.due = 0;
        if (awburst != 2'b01) begin
          report_error($sformatf("write %h has burst type %0d, not INCR", awaddr, awburst));
        end
        if (awaddr[31]) begin
          index = find_uncached(1'b1, awaddr, awsize);
          if (index >= 0 && !expected_uncached[index].stale) begin
            check_store_order(expected_uncached[index].core, expected_uncached[index].store_limit, awaddr);
          end
        end
        if (trace) begin
          $display("%0d AW id %0d addr %h len %0d size %0d", core_cycle, awid, awaddr, awlen, awsize);
        end
        if (write_id_busy(awid)) begin
          report_error($sformatf("write %h reuses id %0d of a write still unanswered", awaddr, awid));
        end

        write_addresses.push_back(write);
        count_in_flight(awaddr, 1);
        address_handshakes++;
        last_handshake_address = awaddr;
        last_handshake_write = 1'b1;
        if (writes_seen.exists(line_key(awaddr))) begin
          writes_seen[line_key(awaddr)]++;
        end else begin
          writes_seen[line_key(awaddr)] = 1;
        end
        last_write_cycle = fabric_cycle;
      end
      if (wvalid === 1'b1 && wready) begin
        beat_t beat;
        beat.data = wdata;
        beat.strb = wstrb;
        beat.last = wlast;
        write_data.push_back(beat);
        if (inside_burst && !wlast) begin
          report_error("write burst runs past two beats without wlast");
        end
        inside_burst = !wlast;
        write_beats++;
        last_write_cycle = fabric_cycle;
      end
      pair_writes();

      // read data
      if (sending_read && rvalid) begin
        if (read_beat == int'(current_read.len)) begin
          sending_read = 1'b0;
        end else begin
          read_beat++;
        end
      end
      if (!sending_read) begin
        int index;
        index = pick_read();
        if (index >= 0) begin
          current_read = reads[index];
          reads.delete(index);
          if (trace) begin
            $display("%0d R id %0d addr %h", core_cycle, current_read.id, current_read.addr);
          end
          read_beat = 0;
          sending_read = 1'b1;
        end
      end
      if (sending_read) begin
        rvalid <= 1'b1;
        rid <= current_read.id;
        rdata <= read_beat_data(current_read.addr + 32'(read_beat * 16));
        rresp <= read_error.exists(line_key(current_read.addr)) ? read_error[line_key(current_read.addr)] : 2'b00;
        rlast <= read_beat == int'(current_read.len);
      end else begin
        rvalid <= 1'b0;
        rlast <= 1'b0;
      end

      // write responses
      if (sending_write && bvalid) begin
        if (trace) begin
          $display("%0d B id %0d addr %h resp %0d data %h strobes %h", core_cycle, bid, current_write.address.addr, bresp, current_write.data, current_write.strb);
        end
        if (bresp == 2'b00) begin
          apply_write(current_write);
        end
        count_in_flight(current_write.address.addr, -1);
        sending_write = 1'b0;
      end
      if (!sending_write) begin
        int index;
        index = pick_write();
        if (index >= 0) begin
          current_write = writes[index];
          writes.delete(index);
          sending_write = 1'b1;
        end
      end
      if (sending_write) begin
        bvalid <= 1'b1;
        bid <= current_write.address.id;
        bresp <= write_error.exists(line_key(current_write.address.addr)) ? write_error[line_key(current_write.address.addr)] : 2'b00;
      end else begin
        bvalid <= 1'b0;
      end

      arready <= ready_draw() & !hold_read_address;
      awready <= ready_draw();
      wready <= ready_draw();
    end
    axi_pending = reads.size() + write_addresses.size() + write_data.size() + writes.size() + int'(sending_read) + int'(sending_write);
  end

endmodule
