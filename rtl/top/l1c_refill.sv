module l1c_refill
  import l1c_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic fabric_running,

  input  logic [2*PARTS-1:0] mr_valid,
  output logic [2*PARTS-1:0] mr_ready,
  input  logic [29*2*PARTS-1:0] mr_addr,
  input  logic [2*PARTS-1:0] mr_uncached,
  input  logic [8*2*PARTS-1:0] mr_strb,

  output logic check_valid,
  output logic check_close,
  output logic [LINE_BITS-1:0] check_line,
  output logic [1:0] check_part,
  output logic [2:0] check_channel,
  output logic check_uncached,
  output logic [6:0] check_snapshot,
  input  logic check_done,
  input  logic check_hazard,
  input  logic [2*PARTS-1:0] check_registers,
  input  logic [2*PARTS-1:0] registers_flushed,
  input  logic [6:0] snapshot_pointer,
  output logic [2*PARTS-1:0] read_done,

  output logic request_valid,
  input  logic request_ready,
  output logic [38:0] request,

  input  logic response_valid,
  output logic response_ready,
  input  logic [132:0] response,

  output logic [PARTS-1:0] rf_valid,
  output logic [PARTS-1:0] rf_cache,
  output logic [2*PARTS-1:0] rf_word,
  output logic [PARTS-1:0] rf_last,
  output logic [PARTS-1:0] rf_error,
  output logic [64*PARTS-1:0] rf_data,

  input  logic bist_active,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [5:0] bist_addr,
  input  logic [255:0] bist_wdata,
  output logic [255:0] ram_rdata
);

  localparam int CHANNELS = 2 * PARTS;

  typedef enum logic [2:0] {
    CHANNEL_IDLE,
    CHANNEL_CLOSE,
    CHANNEL_FLUSH,
    CHANNEL_CHECK,
    CHANNEL_REQUEST,
    CHANNEL_WAIT,
    CHANNEL_FULL,
    CHANNEL_DELIVER
  } channel_state_t;

  channel_state_t channel_state [CHANNELS];
  logic [28:0] channel_addr [CHANNELS];
  logic [CHANNELS-1:0] channel_uncached;
  logic [2:0] channel_size [CHANNELS];
  logic [2:0] channel_offset [CHANNELS];
  logic [CHANNELS-1:0] channel_beat;
  logic [CHANNELS-1:0] channel_error;
  logic [2*PARTS-1:0] channel_registers [CHANNELS];
  logic [6:0] channel_snapshot [CHANNELS];

  logic reset_n;
  logic running;

  logic [CHANNELS-1:0] accept;
  logic [CHANNELS-1:0] wants_check;
  logic [CHANNELS-1:0] wants_request;
  logic [CHANNELS-1:0] wants_delivery;

  logic [2:0] check_pointer;
  logic check_busy;
  logic check_found;
  logic [2:0] check_pick;

  logic [2:0] request_pointer;
  logic request_found;
  logic [2:0] request_pick;
  logic request_load;
  logic request_pick_valid;
  logic [2:0] request_channel;

  logic [2:0] response_channel;
  logic response_last;
  logic response_error;
  logic stage_valid;
  logic stage_last;
  logic [2:0] stage_channel;
  logic stage_beat;
  logic [127:0] stage_data;
  logic stage_write;

  logic [2:0] deliver_pointer;
  logic deliver_found;
  logic [2:0] deliver_pick;
  logic deliver_active;
  logic [2:0] deliver_channel;
  logic [2:0] deliver_phase;
  logic deliver_read;
  logic [63:0] deliver_hold;

  logic bus_valid;
  logic [1:0] bus_part;
  logic bus_cache;
  logic [1:0] bus_word;
  logic bus_last;
  logic bus_error;
  logic [63:0] bus_data;

  logic ram_ce;
  logic ram_we;
  logic [5:0] ram_addr;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    running <= fabric_running;
  end

  // miss request intake
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mr_ready <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        mr_ready[c] <= (channel_state[c] == CHANNEL_IDLE) & ~accept[c];
      end
    end
  end

  assign accept = mr_valid & mr_ready;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      wants_check[c] = (channel_state[c] == CHANNEL_CLOSE) | (channel_state[c] == CHANNEL_CHECK);
      wants_request[c] = (channel_state[c] == CHANNEL_REQUEST);
      wants_delivery[c] = (channel_state[c] == CHANNEL_FULL);
    end
  end

  // hazard check, one channel at a time
  l1c_round_robin #(
    .N(CHANNELS)
  ) u_check_pick (
    .request(wants_check),
    .pointer(check_pointer),
    .found(check_found),
    .pick(check_pick)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
      check_busy <= 1'b0;
      check_pointer <= '0;
    end else begin
      check_valid <= 1'b0;
      if (!check_busy && check_found) begin
        check_valid <= 1'b1;
        check_busy <= 1'b1;
        check_pointer <= check_pick + 3'd1;
      end else if (check_done) begin
        check_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!check_busy && check_found) begin
      check_channel <= check_pick;
      check_close <= (channel_state[check_pick] == CHANNEL_CLOSE);
      check_line <= channel_addr[check_pick][27:2];
      check_part <= check_pick[2:1];
      check_uncached <= channel_uncached[check_pick];
      check_snapshot <= channel_snapshot[check_pick];
    end
  end

  // read requests to the fabric
  l1c_round_robin #(
    .N(CHANNELS)
  ) u_request_pick (
    .request(wants_request),
    .pointer(request_pointer),
    .found(request_found),
    .pick(request_pick)
  );

  // the pick is registered and checked again when it is used, and the picked request waits in a register, which keeps the pick and size logic off the FIFO
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_pick_valid <= 1'b0;
    end else begin
      request_pick_valid <= request_found;
    end
    request_channel <= request_pick;
  end

  assign request_load = request_pick_valid & wants_request[request_channel] & (~request_valid | request_ready) & running;

  always_ff @(posedge clk) begin
    if (!reset_n || !running) begin
      request_valid <= 1'b0;
    end else if (request_load) begin
      request_valid <= 1'b1;
    end else if (request_ready) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    logic [28:0] addr;
    addr = channel_addr[request_channel];
    if (request_load) begin
      if (channel_uncached[request_channel]) begin
        request <= {request_channel, 1'b0, channel_size[request_channel], addr, channel_offset[request_channel]};
      end else begin
        request <= {request_channel, 1'b1, 3'd4, addr[28:2], 5'b00000};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_pointer <= '0;
    end else if (request_load) begin
      request_pointer <= request_channel + 3'd1;
    end
  end

  // read data into the buffer, one beat an entry
  // each beat waits in a register, so the macro's controls come from flops
  assign {response_channel, response_last, response_error} = response[132:128];
  assign response_ready = ~stage_valid | stage_write;

  always_ff @(posedge clk) begin
    if (!reset_n || !running) begin
      stage_valid <= 1'b0;
    end else if (response_ready) begin
      stage_valid <= response_valid & (channel_state[response_channel] == CHANNEL_WAIT);
    end
  end

  always_ff @(posedge clk) begin
    if (response_ready && response_valid) begin
      stage_channel <= response_channel;
      stage_beat <= channel_beat[response_channel];
      stage_last <= response_last;
      stage_data <= response[127:0];
    end
  end

  // channel states
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic checked;
    logic beat_taken;
    logic beat_written;
    logic delivered;

    assign checked = check_done & (check_channel == 3'(c));

    assign beat_taken = response_valid & response_ready & (response_channel == 3'(c)) & (channel_state[c] == CHANNEL_WAIT);
    assign beat_written = stage_write & stage_last & (stage_channel == 3'(c));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        read_done[c] <= 1'b0;
      end else begin
        read_done[c] <= (channel_state[c] == CHANNEL_WAIT) & running & beat_written;
      end
    end

    assign delivered = deliver_active & (deliver_channel == 3'(c)) & (deliver_phase == (channel_uncached[c] ? 3'd1 : 3'd4));

    logic [7:0] strobes;
    logic [2:0] size;
    logic [2:0] offset;

    // an uncacheable read asks for exactly the strobed bytes when they form one aligned field, and a fetch reads all eight
    assign strobes = (c % 2 == 0) ? 8'hff : mr_strb[8*c +: 8];

    always_comb begin
      size = 3'd3;
      offset = 3'd0;
      case (strobes)
        8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80: begin
          size = 3'd0;
          for (int b = 0; b < 8; b++) begin
            if (strobes[b]) begin
              offset = 3'(b);
            end
          end
        end
        8'h03, 8'h0c, 8'h30, 8'hc0: begin
          size = 3'd1;
          offset = {strobes[7:4] != 4'h0, (strobes[7:6] != 2'b00) | (strobes[3:2] != 2'b00), 1'b0};
        end
        8'h0f, 8'hf0: begin
          size = 3'd2;
          offset = {strobes[7:4] != 4'h0, 2'b00};
        end
        default: ;
      endcase
    end

    // the miss waits for the line registers it closed, then for the entries that exist once they are closed
    always_ff @(posedge clk) begin
      if (channel_state[c] == CHANNEL_CLOSE && checked) begin
        channel_registers[c] <= check_registers & ~registers_flushed;
      end else begin
        channel_registers[c] <= channel_registers[c] & ~registers_flushed;
      end
      if (channel_state[c] == CHANNEL_FLUSH) begin
        channel_snapshot[c] <= snapshot_pointer;
      end
    end

    always_ff @(posedge clk) begin
      if (accept[c]) begin
        channel_addr[c] <= mr_addr[29*c +: 29];
        channel_uncached[c] <= mr_uncached[c];
        channel_size[c] <= size;
        channel_offset[c] <= offset;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        channel_state[c] <= CHANNEL_IDLE;
        channel_beat[c] <= 1'b0;
        channel_error[c] <= 1'b0;
      end else begin
        case (channel_state[c])
          CHANNEL_IDLE: begin
            if (accept[c]) begin
              channel_state[c] <= CHANNEL_CLOSE;
              channel_beat[c] <= 1'b0;
              channel_error[c] <= 1'b0;
            end
          end

          CHANNEL_CLOSE: begin
            if (checked) begin
              channel_state[c] <= CHANNEL_FLUSH;
            end
          end

          CHANNEL_FLUSH: begin
            if (channel_registers[c] == '0) begin
              channel_state[c] <= CHANNEL_CHECK;
            end
          end

          CHANNEL_CHECK: begin
            if (checked && !check_hazard) begin
              channel_state[c] <= CHANNEL_REQUEST;
            end
          end

          CHANNEL_REQUEST: begin
            if (request_load && request_channel == 3'(c)) begin
              channel_state[c] <= CHANNEL_WAIT;
            end
          end

          CHANNEL_WAIT: begin
            if (!running) begin
              channel_beat[c] <= 1'b0;
              if (channel_uncached[c]) begin
                channel_state[c] <= CHANNEL_FULL;
                channel_error[c] <= 1'b1;
              end else begin
                channel_state[c] <= CHANNEL_REQUEST;
                channel_error[c] <= 1'b0;
              end
            end else begin
              if (beat_taken) begin
                channel_beat[c] <= 1'b1;
                channel_error[c] <= channel_error[c] | response_error;
              end
              if (beat_written) begin
                channel_state[c] <= CHANNEL_FULL;
              end
            end
          end

          CHANNEL_FULL: begin
            if (deliver_active && deliver_phase == 3'd0 && deliver_channel == 3'(c)) begin
              channel_state[c] <= CHANNEL_DELIVER;
            end
          end

          CHANNEL_DELIVER: begin
            if (delivered) begin
              channel_state[c] <= CHANNEL_IDLE;
            end
          end

          default: channel_state[c] <= CHANNEL_IDLE;
        endcase
      end
    end
  end

  // delivery over the refill bus
  l1c_round_robin #(
    .N(CHANNELS)
  ) u_deliver_pick (
    .request(wants_delivery),
    .pointer(deliver_pointer),
    .found(deliver_found),
    .pick(deliver_pick)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      deliver_active <= 1'b0;
      deliver_phase <= '0;
      deliver_pointer <= '0;
    end else if (!deliver_active) begin
      if (deliver_found) begin
        deliver_active <= 1'b1;
        deliver_phase <= '0;
        deliver_channel <= deliver_pick;
        deliver_pointer <= deliver_pick + 3'd1;
      end
    end else begin
      deliver_phase <= deliver_phase + 3'd1;
      if (deliver_phase == (channel_uncached[deliver_channel] ? 3'd1 : 3'd4)) begin
        deliver_active <= 1'b0;
      end
    end
  end

  assign deliver_read = deliver_active & ((deliver_phase == 3'd0) | (deliver_phase == 3'd2));

  // refill buffer macro, reads for delivery first
  assign stage_write = stage_valid & ~deliver_read & ~bist_active;
  assign ram_ce = deliver_read | stage_write;
  assign ram_we = ~deliver_read;
  assign ram_addr = deliver_read ? {2'b00, deliver_channel, deliver_phase[1]} : {2'b00, stage_channel, stage_beat};

  l1c_line_ram u_ram (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata({128'd0, stage_data}),
    .rdata(ram_rdata),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= deliver_active & (deliver_phase != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    logic error;
    logic [63:0] word;
    error = channel_error[deliver_channel];
    word = deliver_hold;
    if (deliver_phase == 3'd1 || deliver_phase == 3'd3) begin
      word = ram_rdata[63:0];
      if (channel_uncached[deliver_channel] && channel_addr[deliver_channel][0]) begin
        word = ram_rdata[127:64];
      end
      deliver_hold <= ram_rdata[127:64];
    end
    bus_part <= deliver_channel[2:1];
    bus_cache <= deliver_channel[0];
    bus_word <= channel_uncached[deliver_channel] ? channel_addr[deliver_channel][1:0] : 2'(deliver_phase - 3'd1);
    bus_last <= (deliver_phase == (channel_uncached[deliver_channel] ? 3'd1 : 3'd4));
    bus_error <= error;
    bus_data <= error ? 64'd0 : word;
  end

  // drop point registers, one per partition so that every partition sees the same latency
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rf_valid <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        rf_valid[p] <= bus_valid & (bus_part == 2'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (bus_valid && bus_part == 2'(p)) begin
        rf_cache[p] <= bus_cache;
        rf_word[2*p +: 2] <= bus_word;
        rf_last[p] <= bus_last;
        rf_error[p] <= bus_error;
        rf_data[64*p +: 64] <= bus_data;
      end
    end
  end

endmodule
