module l1c_axi_master
  import l1c_pkg::*;
#(
  parameter int READ_BEATS = 8,
  parameter int WRITE_SLOTS = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic core_running,

  input  logic read_request_valid,
  output logic read_request_ready,
  input  logic [38:0] read_request,

  input  logic write_request_valid,
  output logic write_request_ready,
  input  logic [326:0] write_request,

  output logic read_response_valid,
  output logic [132:0] read_response,
  input  logic [$clog2(READ_BEATS):0] read_response_level,

  output logic write_response_valid,
  output logic [6:0] write_response,
  input  logic [$clog2(WRITE_SLOTS):0] write_response_level,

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
  output logic axi_rready
);

  localparam int SLOT_BITS = $clog2(WRITE_SLOTS);
  localparam int BEAT_BITS = $clog2(READ_BEATS);

  logic core_running_q;
  logic draining;
  logic quiet;
  logic issue_allowed;

  logic [BEAT_BITS:0] read_beats_out;
  logic ar_fire;
  logic ar_load;
  logic [BEAT_BITS:0] ar_beats;

  logic r_valid_q;
  logic response_ready;
  logic [2:0] r_id_q;
  logic [AXI_DATA_BITS-1:0] r_data_q;
  logic [1:0] r_resp_q;
  logic r_last_q;

  logic b_valid_q;
  logic [SLOT_BITS-1:0] b_id_q;
  logic [1:0] b_resp_q;

  logic [WRITE_SLOTS-1:0] slot_busy;
  logic [5:0] slot_entry [WRITE_SLOTS];
  logic [SLOT_BITS:0] slots_used;
  logic slot_free;
  logic [SLOT_BITS-1:0] free_slot;
  logic aw_load;
  logic aw_fire;
  logic w_fire;
  logic [AXI_DATA_BITS-1:0] second_data;
  logic [AXI_DATA_BITS/8-1:0] second_strb;
  logic b_release;
  logic [SLOT_BITS-1:0] b_slot;

  // write request fields
  logic [5:0] wr_entry;
  logic wr_uncached;
  logic [31:0] wr_addr;
  logic [AXI_DATA_BITS-1:0] wr_data0;
  logic [AXI_DATA_BITS/8-1:0] wr_strb0;
  logic [AXI_DATA_BITS-1:0] wr_data1;
  logic [AXI_DATA_BITS/8-1:0] wr_strb1;

  assign {wr_entry, wr_uncached, wr_addr, wr_data1, wr_strb1, wr_data0, wr_strb0} = write_request;

  // core reset
  // every response is dropped and nothing new is issued until each transaction from before the reset has answered, so an ID is never reused while an old one is out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_running_q <= 1'b0;
      draining <= 1'b0;
    end else begin
      core_running_q <= core_running;
      if (!core_running) begin
        draining <= 1'b1;
      end else if (quiet) begin
        draining <= 1'b0;
      end
    end
  end

  assign quiet = (read_beats_out == '0) & (slot_busy == '0) & ~axi_arvalid & ~axi_awvalid & ~axi_wvalid & ~r_valid_q & ~b_valid_q;
  assign issue_allowed = core_running & core_running_q & ~draining;

  // response inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
      response_ready <= 1'b0;
    end else begin
      r_valid_q <= axi_rvalid & axi_rready;
      b_valid_q <= axi_bvalid & axi_bready;
      response_ready <= 1'b1;
    end
  end

  // the synchronized reset closes both channels in the cycle before it clears the master
  assign axi_rready = response_ready & rst_n;
  assign axi_bready = response_ready & rst_n;

  always_ff @(posedge clk) begin
    r_id_q <= axi_rid[2:0];
    r_data_q <= axi_rdata;
    r_resp_q <= axi_rresp;
    r_last_q <= axi_rlast;
    b_id_q <= axi_bid[SLOT_BITS-1:0];
    b_resp_q <= axi_bresp;
  end

  // read address channel
  // a read is issued only while the response FIFO has room for every beat still to come, because rready never falls
  // arready only clears arvalid, which keeps the port input one gate from its register at the cost of one idle cycle per read
  assign ar_fire = axi_arvalid & axi_arready;
  assign ar_beats = (axi_arlen == 8'd0) ? (BEAT_BITS+1)'(1) : (BEAT_BITS+1)'(2);
  assign ar_load = issue_allowed & read_request_valid & ~axi_arvalid & (read_beats_out + read_response_level + (BEAT_BITS+1)'(2) <= (BEAT_BITS+1)'(READ_BEATS));
  assign read_request_ready = ar_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      read_beats_out <= '0;
    end else begin
      if (ar_load) begin
        axi_arvalid <= 1'b1;
      end else if (ar_fire) begin
        axi_arvalid <= 1'b0;
      end
      read_beats_out <= read_beats_out + (ar_fire ? ar_beats : '0) - (r_valid_q ? (BEAT_BITS+1)'(1) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arid <= '0;
      axi_araddr <= '0;
      axi_arlen <= '0;
      axi_arsize <= '0;
      axi_arburst <= 2'b01;
    end else if (ar_load) begin
      axi_arid <= {3'b100, read_request[38:36]};
      axi_araddr <= read_request[31:0];
      axi_arlen <= read_request[35] ? 8'd1 : 8'd0;
      axi_arsize <= read_request[34:32];
      axi_arburst <= 2'b01;
    end
  end

  // read data into the core domain
  assign read_response_valid = r_valid_q & ~draining & core_running;
  assign read_response = {r_id_q, r_last_q, (r_resp_q != 2'b00), r_data_q};

  // write slots
  always_comb begin
    slot_free = 1'b0;
    free_slot = '0;
    for (int i = WRITE_SLOTS - 1; i >= 0; i--) begin
      if (!slot_busy[i]) begin
        slot_free = 1'b1;
        free_slot = SLOT_BITS'(i);
      end
    end
  end

  always_comb begin
    slots_used = '0;
    for (int i = 0; i < WRITE_SLOTS; i++) begin
      slots_used = slots_used + (SLOT_BITS+1)'(slot_busy[i]);
    end
  end

  // write address and data
  // both beats are taken from the FIFO together, so a burst is never cut by a reset of the core side
  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire = axi_wvalid & axi_wready;
  assign aw_load = issue_allowed & write_request_valid & (~axi_awvalid | aw_fire) & (~axi_wvalid | (w_fire & axi_wlast)) & slot_free & (slots_used + write_response_level < (SLOT_BITS+1)'(WRITE_SLOTS));
  assign write_request_ready = aw_load;
  assign b_slot = b_id_q;
  assign b_release = b_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      slot_busy <= '0;
    end else begin
      if (aw_load) begin
        axi_awvalid <= 1'b1;
      end else if (aw_fire) begin
        axi_awvalid <= 1'b0;
      end
      if (aw_load) begin
        axi_wvalid <= 1'b1;
      end else if (w_fire && axi_wlast) begin
        axi_wvalid <= 1'b0;
      end
      for (int i = 0; i < WRITE_SLOTS; i++) begin
        if (aw_load && free_slot == SLOT_BITS'(i)) begin
          slot_busy[i] <= 1'b1;
        end else if (b_release && b_slot == SLOT_BITS'(i)) begin
          slot_busy[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awid <= '0;
      axi_awaddr <= '0;
      axi_awlen <= '0;
      axi_awsize <= '0;
      axi_awburst <= 2'b01;
      axi_wstrb <= '0;
      axi_wlast <= 1'b0;
    end else if (aw_load) begin
      axi_awid <= AXI_ID_BITS'(free_slot);
      axi_awaddr <= wr_addr;
      axi_awlen <= wr_uncached ? 8'd0 : 8'd1;
      axi_awsize <= wr_uncached ? 3'd3 : 3'd4;
      axi_awburst <= 2'b01;
      axi_wstrb <= wr_strb0;
      axi_wlast <= wr_uncached;
    end else if (w_fire && !axi_wlast) begin
      axi_wstrb <= second_strb;
      axi_wlast <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      slot_entry[free_slot] <= wr_entry;
      axi_wdata <= wr_data0;
      second_data <= wr_data1;
      second_strb <= wr_strb1;
    end else if (w_fire && !axi_wlast) begin
      axi_wdata <= second_data;
    end
  end

  // write responses into the core domain
  assign write_response_valid = b_valid_q & ~draining & core_running;
  assign write_response = {slot_entry[b_slot], (b_resp_q != 2'b00)};

endmodule
