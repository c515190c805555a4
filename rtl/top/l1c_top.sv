module l1c_top
  import l1c_pkg::*;
(
  input  logic clk_core,
  input  logic clk_fabric,
  input  logic rst_core_n,
  input  logic rst_fabric_n,

  // core 0
  input  logic core0_if_req_valid,
  output logic core0_if_req_ready,
  input  logic [1:0] core0_if_req_op,
  input  logic [31:0] core0_if_req_addr,
  output logic core0_if_rsp_valid,
  output logic [63:0] core0_if_rsp_data,
  output logic [1:0] core0_if_rsp_status,
  input  logic core0_ls_req_valid,
  output logic core0_ls_req_ready,
  input  logic [1:0] core0_ls_req_op,
  input  logic [31:0] core0_ls_req_addr,
  input  logic [63:0] core0_ls_req_wdata,
  input  logic [7:0] core0_ls_req_wstrb,
  output logic core0_ls_rsp_valid,
  output logic [63:0] core0_ls_rsp_data,
  output logic [1:0] core0_ls_rsp_status,

  // core 1
  input  logic core1_if_req_valid,
  output logic core1_if_req_ready,
  input  logic [1:0] core1_if_req_op,
  input  logic [31:0] core1_if_req_addr,
  output logic core1_if_rsp_valid,
  output logic [63:0] core1_if_rsp_data,
  output logic [1:0] core1_if_rsp_status,
  input  logic core1_ls_req_valid,
  output logic core1_ls_req_ready,
  input  logic [1:0] core1_ls_req_op,
  input  logic [31:0] core1_ls_req_addr,
  input  logic [63:0] core1_ls_req_wdata,
  input  logic [7:0] core1_ls_req_wstrb,
  output logic core1_ls_rsp_valid,
  output logic [63:0] core1_ls_rsp_data,
  output logic [1:0] core1_ls_rsp_status,

  // core 2
  input  logic core2_if_req_valid,
  output logic core2_if_req_ready,
  input  logic [1:0] core2_if_req_op,
  input  logic [31:0] core2_if_req_addr,
  output logic core2_if_rsp_valid,
  output logic [63:0] core2_if_rsp_data,
  output logic [1:0] core2_if_rsp_status,
  input  logic core2_ls_req_valid,
  output logic core2_ls_req_ready,
  input  logic [1:0] core2_ls_req_op,
  input  logic [31:0] core2_ls_req_addr,
  input  logic [63:0] core2_ls_req_wdata,
  input  logic [7:0] core2_ls_req_wstrb,
  output logic core2_ls_rsp_valid,
  output logic [63:0] core2_ls_rsp_data,
  output logic [1:0] core2_ls_rsp_status,

  // core 3
  input  logic core3_if_req_valid,
  output logic core3_if_req_ready,
  input  logic [1:0] core3_if_req_op,
  input  logic [31:0] core3_if_req_addr,
  output logic core3_if_rsp_valid,
  output logic [63:0] core3_if_rsp_data,
  output logic [1:0] core3_if_rsp_status,
  input  logic core3_ls_req_valid,
  output logic core3_ls_req_ready,
  input  logic [1:0] core3_ls_req_op,
  input  logic [31:0] core3_ls_req_addr,
  input  logic [63:0] core3_ls_req_wdata,
  input  logic [7:0] core3_ls_req_wstrb,
  output logic core3_ls_rsp_valid,
  output logic [63:0] core3_ls_rsp_data,
  output logic [1:0] core3_ls_rsp_status,

  // AXI4 master, fabric clock
  output logic [AXI_ID_BITS-1:0] axi_awid,
  output logic [31:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [AXI_DATA_BITS-1:0] axi_wdata,
  output logic [AXI_DATA_BITS/8-1:0] axi_wstrb,
  output logic axi_wlast,
  output logic axi_wvalid,
  input  logic axi_wready,
  input  logic [AXI_ID_BITS-1:0] axi_bid,
  input  logic [1:0] axi_bresp,
  input  logic axi_bvalid,
  output logic axi_bready,
  output logic [AXI_ID_BITS-1:0] axi_arid,
  output logic [31:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  output logic axi_arvalid,
  input  logic axi_arready,
  input  logic [AXI_ID_BITS-1:0] axi_rid,
  input  logic [AXI_DATA_BITS-1:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,
  input  logic axi_rvalid,
  output logic axi_rready,

  // message link, fabric clock
  input  logic msg_valid,
  output logic msg_ready,
  input  logic [31:0] msg_data,
  output logic msg_seed_req,

  // sticky error flags, core clock
  output logic [7:0] err_flags,

  // test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [PARTS*PART_SCAN_CHAINS+TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [PARTS*PART_SCAN_CHAINS+TOP_SCAN_CHAINS-1:0] scan_out,
  input  logic bist_run,
  output logic bist_done,
  output logic bist_fail
);

  // resets
  // each reset pin is also synchronized into the other domain, where it clears that half of every crossing FIFO
  logic core_rst_n;
  logic core_fifo_hold_n;
  logic core_pin_in_fabric;
  logic core_hold_in_fabric;
  logic core_up_in_fabric;
  logic core_fifo_rst_n;
  logic fabric_rst_n;
  logic fabric_fifo_hold_n;
  logic fabric_pin_in_core;
  logic fabric_hold_in_core;
  logic fabric_up_in_core;
  logic fabric_fifo_rst_n;
  logic core_write_hold_n;
  logic core_write_fifo_rst_n;

  l1c_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .rst_sync_n(core_rst_n)
  );

  l1c_reset_sync u_fabric_reset (
    .clk(clk_fabric),
    .rst_async_n(rst_fabric_n),
    .rst_sync_n(fabric_rst_n)
  );

  l1c_reset_sync u_fabric_reset_in_core (
    .clk(clk_core),
    .rst_async_n(rst_fabric_n),
    .rst_sync_n(fabric_pin_in_core)
  );

  l1c_reset_sync u_core_reset_in_fabric (
    .clk(clk_fabric),
    .rst_async_n(rst_core_n),
    .rst_sync_n(core_pin_in_fabric)
  );

  // the local FIFO half enters reset two cycles after the local logic, so the other domain always sees the reset before the pointers move
  l1c_reset_sync u_core_fifo_hold (
    .clk(clk_core),
    .rst_async_n(core_rst_n),
    .rst_sync_n(core_fifo_hold_n)
  );

  l1c_reset_sync u_fabric_fifo_hold (
    .clk(clk_fabric),
    .rst_async_n(fabric_rst_n),
    .rst_sync_n(fabric_fifo_hold_n)
  );

  // A FIFO half leaves a reset of the other domain only once that domain's own half has been released, and that release
  // has crossed. The other half's cleared pointers then have crossed too, so no stale word is read after a short reset.
  l1c_sync u_fabric_hold_in_core (
    .clk(clk_core),
    .async_in(fabric_fifo_hold_n),
    .sync_out(fabric_hold_in_core)
  );

  l1c_sync u_core_hold_in_fabric (
    .clk(clk_fabric),
    .async_in(core_fifo_hold_n),
    .sync_out(core_hold_in_fabric)
  );

  assign fabric_up_in_core = fabric_pin_in_core & fabric_hold_in_core;
  assign core_up_in_fabric = core_pin_in_fabric & core_hold_in_fabric;
  assign core_fifo_rst_n = core_fifo_hold_n & fabric_up_in_core;
  assign fabric_fifo_rst_n = fabric_fifo_hold_n & core_up_in_fabric;

  // copy of the core FIFO hold for the write request FIFO's write half, placed beside that half
  // It samples core_rst_n, a register of its own domain, so it cannot disagree with u_core_fifo_hold.
  l1c_reset_sync u_core_write_hold (
    .clk(clk_core),
    .rst_async_n(core_rst_n),
    .rst_sync_n(core_write_hold_n)
  );

  assign core_write_fifo_rst_n = core_write_hold_n & fabric_up_in_core;

  // partition links
  logic [1:0] part_if_req_op [PARTS];
  logic [31:0] part_if_req_addr [PARTS];
  logic [PARTS-1:0] part_if_req_valid;
  logic [PARTS-1:0] part_if_req_ready;
  logic [PARTS-1:0] part_if_rsp_valid;
  logic [63:0] part_if_rsp_data [PARTS];
  logic [1:0] part_if_rsp_status [PARTS];
  logic [PARTS-1:0] part_ls_req_valid;
  logic [PARTS-1:0] part_ls_req_ready;
  logic [1:0] part_ls_req_op [PARTS];
  logic [31:0] part_ls_req_addr [PARTS];
  logic [63:0] part_ls_req_wdata [PARTS];
  logic [7:0] part_ls_req_wstrb [PARTS];
  logic [PARTS-1:0] part_ls_rsp_valid;
  logic [63:0] part_ls_rsp_data [PARTS];
  logic [1:0] part_ls_rsp_status [PARTS];

  // miss channels and store links as the partitions drive them, ahead of the drop-point registers
  logic [2*PARTS-1:0] sent_mr_valid;
  logic [2*PARTS-1:0] sent_mr_ready;
  logic [29*2*PARTS-1:0] sent_mr_addr;
  logic [2*PARTS-1:0] sent_mr_uncached;
  logic [8*2*PARTS-1:0] sent_mr_strb;
  logic [PARTS-1:0] sent_st_valid;
  logic [29*PARTS-1:0] sent_st_addr;
  logic [64*PARTS-1:0] sent_st_data;
  logic [8*PARTS-1:0] sent_st_strb;
  logic [PARTS-1:0] sent_st_uncached;

  // the same links behind the drop-point registers, as the refill buffer and the write-combining buffer take them
  logic [2*PARTS-1:0] mr_valid;
  logic [2*PARTS-1:0] mr_ready;
  logic [29*2*PARTS-1:0] mr_addr;
  logic [2*PARTS-1:0] mr_uncached;
  logic [8*2*PARTS-1:0] mr_strb;

  logic [PARTS-1:0] rf_valid;
  logic [PARTS-1:0] rf_cache;
  logic [2*PARTS-1:0] rf_word;
  logic [PARTS-1:0] rf_last;
  logic [PARTS-1:0] rf_error;
  logic [64*PARTS-1:0] rf_data;

  logic [PARTS-1:0] st_valid;
  logic [29*PARTS-1:0] st_addr;
  logic [64*PARTS-1:0] st_data;
  logic [8*PARTS-1:0] st_strb;
  logic [PARTS-1:0] st_uncached;
  logic [PARTS-1:0] st_credit;

  logic [PARTS-1:0] renewal_key_valid;
  logic [3:0] renewal_key_index;
  logic [KEY_BITS-1:0] renewal_key_data;
  logic [PARTS-1:0] renewal_sweep_req;
  logic [PARTS-1:0] renewal_sweep_rekey;
  logic [2*PARTS-1:0] renewal_sweep_cache;
  logic [2*PARTS-1:0] renewal_lock_en;
  logic [PARTS-1:0] key_valid;
  logic [4*(PARTS/2)-1:0] key_index;
  logic [KEY_BITS*(PARTS/2)-1:0] key_data;
  logic [PARTS-1:0] ctl_sweep_req;
  logic [PARTS-1:0] ctl_sweep_rekey;
  logic [2*PARTS-1:0] ctl_sweep_cache;
  logic [PARTS-1:0] ctl_sweep_done;
  logic [2*PARTS-1:0] ctl_lock_en;

  logic [PARTS-1:0] part_bist_done;
  logic [PARTS-1:0] part_bist_fail;
  logic bist_run_q;
  logic bist_active;
  (* keep *) logic bist_select_wcb;
  (* keep *) logic bist_select_refill;
  logic bist_ce;
  logic bist_we;
  logic [5:0] bist_addr;
  logic [255:0] bist_wdata;
  logic buffer_bist_done;
  logic buffer_bist_fail;

  // core ports, wired straight to their partitions
  assign part_if_req_valid = {core3_if_req_valid, core2_if_req_valid, core1_if_req_valid, core0_if_req_valid};
  assign part_if_req_op = '{core0_if_req_op, core1_if_req_op, core2_if_req_op, core3_if_req_op};
  assign part_if_req_addr = '{core0_if_req_addr, core1_if_req_addr, core2_if_req_addr, core3_if_req_addr};
  assign part_ls_req_valid = {core3_ls_req_valid, core2_ls_req_valid, core1_ls_req_valid, core0_ls_req_valid};
  assign part_ls_req_op = '{core0_ls_req_op, core1_ls_req_op, core2_ls_req_op, core3_ls_req_op};
  assign part_ls_req_addr = '{core0_ls_req_addr, core1_ls_req_addr, core2_ls_req_addr, core3_ls_req_addr};
  assign part_ls_req_wdata = '{core0_ls_req_wdata, core1_ls_req_wdata, core2_ls_req_wdata, core3_ls_req_wdata};
  assign part_ls_req_wstrb = '{core0_ls_req_wstrb, core1_ls_req_wstrb, core2_ls_req_wstrb, core3_ls_req_wstrb};

  assign core0_if_req_ready = part_if_req_ready[0];
  assign core0_if_rsp_valid = part_if_rsp_valid[0];
  assign core0_if_rsp_data = part_if_rsp_data[0];
  assign core0_if_rsp_status = part_if_rsp_status[0];
  assign core0_ls_req_ready = part_ls_req_ready[0];
  assign core0_ls_rsp_valid = part_ls_rsp_valid[0];
  assign core0_ls_rsp_data = part_ls_rsp_data[0];
  assign core0_ls_rsp_status = part_ls_rsp_status[0];

  assign core1_if_req_ready = part_if_req_ready[1];
  assign core1_if_rsp_valid = part_if_rsp_valid[1];
  assign core1_if_rsp_data = part_if_rsp_data[1];
  assign core1_if_rsp_status = part_if_rsp_status[1];
  assign core1_ls_req_ready = part_ls_req_ready[1];
  assign core1_ls_rsp_valid = part_ls_rsp_valid[1];
  assign core1_ls_rsp_data = part_ls_rsp_data[1];
  assign core1_ls_rsp_status = part_ls_rsp_status[1];

  assign core2_if_req_ready = part_if_req_ready[2];
  assign core2_if_rsp_valid = part_if_rsp_valid[2];
  assign core2_if_rsp_data = part_if_rsp_data[2];
  assign core2_if_rsp_status = part_if_rsp_status[2];
  assign core2_ls_req_ready = part_ls_req_ready[2];
  assign core2_ls_rsp_valid = part_ls_rsp_valid[2];
  assign core2_ls_rsp_data = part_ls_rsp_data[2];
  assign core2_ls_rsp_status = part_ls_rsp_status[2];

  assign core3_if_req_ready = part_if_req_ready[3];
  assign core3_if_rsp_valid = part_if_rsp_valid[3];
  assign core3_if_rsp_data = part_if_rsp_data[3];
  assign core3_if_rsp_status = part_if_rsp_status[3];
  assign core3_ls_req_ready = part_ls_req_ready[3];
  assign core3_ls_rsp_valid = part_ls_rsp_valid[3];
  assign core3_ls_rsp_data = part_ls_rsp_data[3];
  assign core3_ls_rsp_status = part_ls_rsp_status[3];

  // partitions
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic [31:3] fetch_miss_addr;
    logic [31:3] data_miss_addr;
    logic [31:3] store_addr;

    assign sent_mr_addr[29*(2*p) +: 29] = fetch_miss_addr;
    assign sent_mr_addr[29*(2*p+1) +: 29] = data_miss_addr;
    assign sent_st_addr[29*p +: 29] = store_addr;

    l1c_part u_part (
      .clk_core(clk_core),
      .rst_core_n(rst_core_n),
      .if_req_valid(part_if_req_valid[p]),
      .if_req_ready(part_if_req_ready[p]),
      .if_req_op(part_if_req_op[p]),
      .if_req_addr(part_if_req_addr[p]),
      .if_rsp_valid(part_if_rsp_valid[p]),
      .if_rsp_data(part_if_rsp_data[p]),
      .if_rsp_status(part_if_rsp_status[p]),
      .ls_req_valid(part_ls_req_valid[p]),
      .ls_req_ready(part_ls_req_ready[p]),
      .ls_req_op(part_ls_req_op[p]),
      .ls_req_addr(part_ls_req_addr[p]),
      .ls_req_wdata(part_ls_req_wdata[p]),
      .ls_req_wstrb(part_ls_req_wstrb[p]),
      .ls_rsp_valid(part_ls_rsp_valid[p]),
      .ls_rsp_data(part_ls_rsp_data[p]),
      .ls_rsp_status(part_ls_rsp_status[p]),
      .mr_ic_valid(sent_mr_valid[2*p]),
      .mr_ic_ready(sent_mr_ready[2*p]),
      .mr_ic_addr(fetch_miss_addr),
      .mr_ic_uncached(sent_mr_uncached[2*p]),
      .mr_ic_strb(sent_mr_strb[8*(2*p) +: 8]),
      .mr_dc_valid(sent_mr_valid[2*p+1]),
      .mr_dc_ready(sent_mr_ready[2*p+1]),
      .mr_dc_addr(data_miss_addr),
      .mr_dc_uncached(sent_mr_uncached[2*p+1]),
      .mr_dc_strb(sent_mr_strb[8*(2*p+1) +: 8]),
      .rf_valid(rf_valid[p]),
      .rf_cache(rf_cache[p]),
      .rf_word(rf_word[2*p +: 2]),
      .rf_last(rf_last[p]),
      .rf_error(rf_error[p]),
      .rf_data(rf_data[64*p +: 64]),
      .st_valid(sent_st_valid[p]),
      .st_credit(st_credit[p]),
      .st_addr(store_addr),
      .st_data(sent_st_data[64*p +: 64]),
      .st_strb(sent_st_strb[8*p +: 8]),
      .st_uncached(sent_st_uncached[p]),
      .key_valid(key_valid[p]),
      .key_index(key_index[4*(p/2) +: 4]),
      .key_data(key_data[KEY_BITS*(p/2) +: KEY_BITS]),
      .ctl_sweep_req(ctl_sweep_req[p]),
      .ctl_sweep_rekey(ctl_sweep_rekey[p]),
      .ctl_sweep_cache(ctl_sweep_cache[2*p +: 2]),
      .ctl_sweep_done(ctl_sweep_done[p]),
      .ctl_lock_en(ctl_lock_en[2*p +: 2]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in[PART_SCAN_CHAINS*p +: PART_SCAN_CHAINS]),
      .scan_out(scan_out[PART_SCAN_CHAINS*p +: PART_SCAN_CHAINS]),
      .bist_run(bist_run_q),
      .bist_done(part_bist_done[p]),
      .bist_fail(part_bist_fail[p])
    );
  end

  // top chains are stitched in layout
  assign scan_out[PARTS*PART_SCAN_CHAINS +: TOP_SCAN_CHAINS] = '0;

  // message link
  logic command_push;
  logic [2:0] command_push_kind;
  logic [127:0] command_push_payload;
  logic [2:0] command_level;
  logic command_valid;
  logic command_ready;
  logic [130:0] command;
  logic invalidate_done_toggle;
  logic seed_wait;
  logic [7:0] error_clear;
  logic [PARTS-1:0] rekey_flush;

  l1c_msg_rx u_msg_rx (
    .clk(clk_fabric),
    .rst_n(fabric_rst_n),
    .core_running(core_up_in_fabric),
    .msg_valid(msg_valid),
    .msg_ready(msg_ready),
    .msg_data(msg_data),
    .msg_seed_req(msg_seed_req),
    .command_valid(command_push),
    .command_kind(command_push_kind),
    .command_payload(command_push_payload),
    .command_level(command_level),
    .invalidate_done_toggle(invalidate_done_toggle),
    .seed_wait(seed_wait)
  );

  // a core reset alone clears the command FIFO, so a packet taken whole before a fabric reset still takes effect
  l1c_async_fifo #(
    .WIDTH(131),
    .ADDR_BITS(2)
  ) u_command_fifo (
    .wr_clk(clk_fabric),
    .wr_rst_n(core_up_in_fabric),
    .wr_valid(command_push),
    .wr_ready(),
    .wr_data({command_push_kind, command_push_payload}),
    .wr_level(command_level),
    .rd_clk(clk_core),
    .rd_rst_n(core_fifo_hold_n),
    .rd_valid(command_valid),
    .rd_ready(command_ready),
    .rd_data(command)
  );

  // key renewal
  l1c_key_renewal u_key_renewal (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .command_valid(command_valid),
    .command_ready(command_ready),
    .command_kind(command[130:128]),
    .command_payload(command[127:0]),
    .invalidate_done_toggle(invalidate_done_toggle),
    .seed_wait(seed_wait),
    .error_clear(error_clear),
    .rekey_flush(rekey_flush),
    .key_valid(renewal_key_valid),
    .key_index(renewal_key_index),
    .key_data(renewal_key_data),
    .ctl_sweep_req(renewal_sweep_req),
    .ctl_sweep_rekey(renewal_sweep_rekey),
    .ctl_sweep_cache(renewal_sweep_cache),
    .ctl_sweep_done(ctl_sweep_done),
    .ctl_lock_en(renewal_lock_en)
  );

  // key and control drop registers
  // Every partition takes the key link and its controls from a register stage beside it, so no path from the
  // renewal unit crosses the strip into a partition in one cycle, and all four see one latency.
  // The sweep handshake is four-phase, so the added cycle on its request needs nothing else.
  for (genvar p = 0; p < PARTS; p++) begin : g_drop
    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        key_valid[p] <= 1'b0;
        ctl_sweep_req[p] <= 1'b0;
        ctl_sweep_rekey[p] <= 1'b0;
        ctl_sweep_cache[2*p +: 2] <= '0;
        ctl_lock_en[2*p +: 2] <= '0;
      end else begin
        key_valid[p] <= renewal_key_valid[p];
        ctl_sweep_req[p] <= renewal_sweep_req[p];
        ctl_sweep_rekey[p] <= renewal_sweep_rekey[p];
        ctl_sweep_cache[2*p +: 2] <= renewal_sweep_cache[2*p +: 2];
        ctl_lock_en[2*p +: 2] <= renewal_lock_en[2*p +: 2];
      end
    end
  end

  // store link and miss channel drop registers
  // Each partition's store link and its two miss channels are registered beside it, so no path from a
  // partition crosses the band to a store intake or a refill channel in one cycle. A store reaches its
  // intake queue one cycle later, and the credit that it returns comes back one cycle later; the twelve
  // credits cover that round trip. A miss request waits in its register until its refill channel takes it.
  // The partition sees ready from that register, and the register is empty whenever ready is high, so no
  // request is lost; a partition sends the next request on a channel only after the refill of the last
  // one, which the channel took before it began.
  for (genvar p = 0; p < PARTS; p++) begin : g_link_drop
    logic store_valid;
    logic [28:0] store_addr;
    logic [63:0] store_data;
    logic [7:0] store_strb;
    logic store_uncached;

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        store_valid <= 1'b0;
      end else begin
        store_valid <= sent_st_valid[p];
      end
    end

    always_ff @(posedge clk_core) begin
      store_addr <= sent_st_addr[29*p +: 29];
      store_data <= sent_st_data[64*p +: 64];
      store_strb <= sent_st_strb[8*p +: 8];
      store_uncached <= sent_st_uncached[p];
    end

    assign st_valid[p] = store_valid;
    assign st_addr[29*p +: 29] = store_addr;
    assign st_data[64*p +: 64] = store_data;
    assign st_strb[8*p +: 8] = store_strb;
    assign st_uncached[p] = store_uncached;

    for (genvar k = 0; k < 2; k++) begin : g_channel
      localparam int C = 2 * p + k;
      logic miss_valid;
      logic miss_ready;
      logic [28:0] miss_addr;
      logic miss_uncached;
      logic [7:0] miss_strb;
      logic taken;
      logic held;

      assign taken = sent_mr_valid[C] & miss_ready;
      assign held = miss_valid & ~mr_ready[C];

      always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
          miss_valid <= 1'b0;
          miss_ready <= 1'b0;
        end else begin
          miss_valid <= held | taken;
          miss_ready <= ~(held | taken);
        end
      end

      always_ff @(posedge clk_core) begin
        if (taken) begin
          miss_addr <= sent_mr_addr[29*C +: 29];
          miss_uncached <= sent_mr_uncached[C];
          miss_strb <= sent_mr_strb[8*C +: 8];
        end
      end

      assign sent_mr_ready[C] = miss_ready;
      assign mr_valid[C] = miss_valid;
      assign mr_addr[29*C +: 29] = miss_addr;
      assign mr_uncached[C] = miss_uncached;
      assign mr_strb[8*C +: 8] = miss_strb;
    end
  end

  // The wide key words are registered once for each pair of partitions, so only one copy of the bus passes
  // each buffer memory, where the band has tracks on M6 alone.
  for (genvar q = 0; q < PARTS / 2; q++) begin : g_key_drop
    always_ff @(posedge clk_core) begin
      key_index[4*q +: 4] <= renewal_key_index;
      key_data[KEY_BITS*q +: KEY_BITS] <= renewal_key_data;
    end
  end

  // write-combining buffer
  logic check_valid;
  logic check_close;
  logic [LINE_BITS-1:0] check_line;
  logic [1:0] check_part;
  logic [2:0] check_channel;
  logic check_uncached;
  logic [6:0] check_snapshot;
  logic check_done;
  logic check_hazard;
  logic [2*PARTS-1:0] check_registers;
  logic [2*PARTS-1:0] registers_flushed;
  logic [6:0] snapshot_pointer;
  logic [2*PARTS-1:0] read_done;
  logic write_push;
  logic [2:0] write_push_level;
  logic [326:0] write_push_data;
  logic write_ack_valid;
  logic [6:0] write_ack;
  logic [255:0] wcb_ram_rdata;

  l1c_wcb u_wcb (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .fabric_running(fabric_up_in_core),
    .st_valid(st_valid),
    .st_addr(st_addr),
    .st_data(st_data),
    .st_strb(st_strb),
    .st_uncached(st_uncached),
    .st_credit(st_credit),
    .rekey_flush(rekey_flush),
    .check_valid(check_valid),
    .check_close(check_close),
    .check_line(check_line),
    .check_part(check_part),
    .check_channel(check_channel),
    .check_uncached(check_uncached),
    .check_snapshot(check_snapshot),
    .check_done(check_done),
    .check_hazard(check_hazard),
    .check_registers(check_registers),
    .registers_flushed(registers_flushed),
    .snapshot_pointer(snapshot_pointer),
    .read_done(read_done),
    .write_valid(write_push),
    .write_level(write_push_level),
    .write_request(write_push_data),
    .response_valid(write_ack_valid),
    .response(write_ack),
    .error_clear(error_clear),
    .err_flags(err_flags),
    .bist_active(bist_select_wcb),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .ram_rdata(wcb_ram_rdata)
  );

  // refill buffer
  logic read_push;
  logic read_push_ready;
  logic [38:0] read_push_data;
  logic read_data_valid;
  logic read_data_ready;
  logic [132:0] read_data;
  logic [255:0] refill_ram_rdata;

  l1c_refill u_refill (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .fabric_running(fabric_up_in_core),
    .mr_valid(mr_valid),
    .mr_ready(mr_ready),
    .mr_addr(mr_addr),
    .mr_uncached(mr_uncached),
    .mr_strb(mr_strb),
    .check_valid(check_valid),
    .check_close(check_close),
    .check_line(check_line),
    .check_part(check_part),
    .check_channel(check_channel),
    .check_uncached(check_uncached),
    .check_snapshot(check_snapshot),
    .check_done(check_done),
    .check_hazard(check_hazard),
    .check_registers(check_registers),
    .registers_flushed(registers_flushed),
    .snapshot_pointer(snapshot_pointer),
    .read_done(read_done),
    .request_valid(read_push),
    .request_ready(read_push_ready),
    .request(read_push_data),
    .response_valid(read_data_valid),
    .response_ready(read_data_ready),
    .response(read_data),
    .rf_valid(rf_valid),
    .rf_cache(rf_cache),
    .rf_word(rf_word),
    .rf_last(rf_last),
    .rf_error(rf_error),
    .rf_data(rf_data),
    .bist_active(bist_select_refill),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .ram_rdata(refill_ram_rdata)
  );

  // crossings between the core and the AXI master
  logic read_request_valid;
  logic read_request_ready;
  logic [38:0] read_request;
  logic write_request_valid;
  logic write_request_ready;
  logic [326:0] write_request;
  logic read_response_valid;
  logic [132:0] read_response;
  logic [3:0] read_response_level;
  logic write_response_valid;
  logic [6:0] write_response;
  logic [4:0] write_response_level;

  l1c_async_fifo #(
    .WIDTH(39),
    .ADDR_BITS(2)
  ) u_read_request_fifo (
    .wr_clk(clk_core),
    .wr_rst_n(core_fifo_rst_n),
    .wr_valid(read_push),
    .wr_ready(read_push_ready),
    .wr_data(read_push_data),
    .wr_level(),
    .rd_clk(clk_fabric),
    .rd_rst_n(fabric_fifo_rst_n),
    .rd_valid(read_request_valid),
    .rd_ready(read_request_ready),
    .rd_data(read_request)
  );

  l1c_async_fifo #(
    .WIDTH(327),
    .ADDR_BITS(2)
  ) u_write_request_fifo (
    .wr_clk(clk_core),
    .wr_rst_n(core_write_fifo_rst_n),
    .wr_valid(write_push),
    .wr_ready(),
    .wr_data(write_push_data),
    .wr_level(write_push_level),
    .rd_clk(clk_fabric),
    .rd_rst_n(fabric_fifo_rst_n),
    .rd_valid(write_request_valid),
    .rd_ready(write_request_ready),
    .rd_data(write_request)
  );

  l1c_async_fifo #(
    .WIDTH(133),
    .ADDR_BITS(3)
  ) u_read_response_fifo (
    .wr_clk(clk_fabric),
    .wr_rst_n(fabric_fifo_rst_n),
    .wr_valid(read_response_valid),
    .wr_ready(),
    .wr_data(read_response),
    .wr_level(read_response_level),
    .rd_clk(clk_core),
    .rd_rst_n(core_fifo_rst_n),
    .rd_valid(read_data_valid),
    .rd_ready(read_data_ready),
    .rd_data(read_data)
  );

  l1c_async_fifo #(
    .WIDTH(7),
    .ADDR_BITS(4)
  ) u_write_response_fifo (
    .wr_clk(clk_fabric),
    .wr_rst_n(fabric_fifo_rst_n),
    .wr_valid(write_response_valid),
    .wr_ready(),
    .wr_data(write_response),
    .wr_level(write_response_level),
    .rd_clk(clk_core),
    .rd_rst_n(core_fifo_rst_n),
    .rd_valid(write_ack_valid),
    .rd_ready(1'b1),
    .rd_data(write_ack)
  );

  // AXI4 master
  l1c_axi_master #(
    .READ_BEATS(8),
    .WRITE_SLOTS(16)
  ) u_axi_master (
    .clk(clk_fabric),
    .rst_n(fabric_rst_n),
    .core_running(core_up_in_fabric),
    .read_request_valid(read_request_valid),
    .read_request_ready(read_request_ready),
    .read_request(read_request),
    .write_request_valid(write_request_valid),
    .write_request_ready(write_request_ready),
    .write_request(write_request),
    .read_response_valid(read_response_valid),
    .read_response(read_response),
    .read_response_level(read_response_level),
    .write_response_valid(write_response_valid),
    .write_response(write_response),
    .write_response_level(write_response_level),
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
    .axi_rready(axi_rready)
  );

  // march test of the two buffer macros
  l1c_bist_march #(
    .MACROS(2),
    .WIDTH(256),
    .ADDR_BITS(6),
    .REDUCE_FIRST(1'b1)
  ) u_bist (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .run(bist_run_q),
    .done(buffer_bist_done),
    .fail(buffer_bist_fail),
    .active(bist_active),
    .ram_ce(bist_ce),
    .ram_we(bist_we),
    .ram_addr(bist_addr),
    .ram_wdata(bist_wdata),
    .ram_rdata({refill_ram_rdata, wcb_ram_rdata})
  );

  // march test select of each buffer macro
  // The engine's active flag takes each buffer macro's inputs from the engine and holds the macro's own users off.
  // It fans out to every input multiplexer of both macros, at the band's two ends, so each macro gets a registered
  // copy that is placed beside it. A copy rises one cycle after the flag, together with the engine's first macro
  // enable, which is registered too, and falls one cycle after the flag, when the engine has flushed its reads.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      bist_select_wcb <= 1'b0;
      bist_select_refill <= 1'b0;
    end else begin
      bist_select_wcb <= bist_active;
      bist_select_refill <= bist_active;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      bist_run_q <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_run_q <= bist_run;
      bist_done <= buffer_bist_done & (&part_bist_done);
      bist_fail <= buffer_bist_fail | (|part_bist_fail);
    end
  end

endmodule
