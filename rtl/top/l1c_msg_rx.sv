module l1c_msg_rx
  import l1c_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_running,

  input  logic msg_valid,
  output logic msg_ready,
  input  logic [31:0] msg_data,
  output logic msg_seed_req,

  output logic command_valid,
  output logic [2:0] command_kind,
  output logic [127:0] command_payload,
  input  logic [2:0] command_level,

  input  logic invalidate_done_toggle,
  input  logic seed_wait
);

  logic accept;

  logic in_packet;
  logic [7:0] remaining;
  logic [7:0] packet_type;
  logic length_ok;
  logic [1:0] word_index;
  logic [95:0] seed_words;
  logic last_word;
  logic invalidate_ending;

  logic [31:0] kept_interval;
  logic [2*PARTS-1:0] kept_lock_enable;

  logic core_running_q;
  logic [2:0] settle_count;
  logic [1:0] resend_step;
  logic resend_busy;

  logic invalidate_wait;
  logic invalidate_toggle_seen;
  logic invalidate_toggle_synced;
  logic seed_wait_synced;

  logic command_space;
  logic ready_q;

  assign accept = msg_valid & msg_ready;

  // packet parser
  assign last_word = in_packet & (remaining == 8'd1);
  assign invalidate_ending = accept & last_word & length_ok & (packet_type == MSG_INVALIDATE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      remaining <= '0;
      packet_type <= '0;
      length_ok <= 1'b0;
      word_index <= '0;
    end else if (accept) begin
      if (!in_packet) begin
        in_packet <= (msg_data[7:0] != 8'd0);
        remaining <= msg_data[7:0];
        packet_type <= msg_data[31:24];
        word_index <= '0;
        case (msg_data[31:24])
          MSG_SEED: length_ok <= (msg_data[7:0] == 8'd4);
          MSG_INTERVAL, MSG_LOCK_ENABLE, MSG_INVALIDATE, MSG_CLEAR_ERRORS: length_ok <= (msg_data[7:0] == 8'd1);
          default: length_ok <= 1'b0;
        endcase
      end else begin
        in_packet <= ~last_word;
        remaining <= remaining - 8'd1;
        word_index <= word_index + 2'd1;
      end
    end
  end

  // Each seed word has a select of its own. With the variable part-select that stood here, the mutation
  // check's reading of the RTL kept words 0 and 3 and lost words 1 and 2.
  always_ff @(posedge clk) begin
    for (int word = 0; word < 3; word++) begin
      if (accept && in_packet && !last_word && word_index == 2'(word)) begin
        seed_words[32*word +: 32] <= msg_data;
      end
    end
  end

  // commands into the core domain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_kind <= '0;
      kept_interval <= '0;
      kept_lock_enable <= '0;
      resend_step <= 2'd2;
    end else begin
      command_valid <= 1'b0;
      if (accept && last_word && length_ok) begin
        command_valid <= 1'b1;
        command_kind <= packet_type[2:0];
        if (packet_type == MSG_INTERVAL) begin
          kept_interval <= msg_data;
        end
        if (packet_type == MSG_LOCK_ENABLE) begin
          kept_lock_enable <= msg_data[2*PARTS-1:0];
        end
      end else if (resend_busy && settle_count == '1 && command_level == '0 && !command_valid) begin
        command_valid <= 1'b1;
        command_kind <= resend_step[0] ? MSG_LOCK_ENABLE[2:0] : MSG_INTERVAL[2:0];
        resend_step <= resend_step + 2'd1;
      end
      if (!core_running) begin
        resend_step <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && last_word && packet_type == MSG_SEED) begin
      command_payload <= {msg_data, seed_words};
    end else if (accept && last_word) begin
      command_payload <= {96'd0, msg_data};
    end else if (resend_busy) begin
      command_payload <= {96'd0, resend_step[0] ? {{(32-2*PARTS){1'b0}}, kept_lock_enable} : kept_interval};
    end
  end

  // resend after a core reset
  // a fabric reset alone sends nothing, because the core domain still holds the values that the fabric side lost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_running_q <= 1'b0;
      settle_count <= '0;
    end else begin
      core_running_q <= core_running;
      if (!core_running) begin
        settle_count <= '0;
      end else if (settle_count != '1) begin
        settle_count <= settle_count + 3'd1;
      end
    end
  end

  assign resend_busy = core_running_q & ~resend_step[1];

  // invalidate handshake
  l1c_sync u_invalidate_sync (
    .clk(clk),
    .async_in(invalidate_done_toggle),
    .sync_out(invalidate_toggle_synced)
  );

  // kept through a fabric reset, because the sweep of an invalidate taken before it still runs
  always_ff @(posedge clk) begin
    if (!core_running) begin
      invalidate_wait <= 1'b0;
      invalidate_toggle_seen <= invalidate_toggle_synced;
    end else if (invalidate_ending) begin
      invalidate_wait <= 1'b1;
    end else if (invalidate_toggle_synced != invalidate_toggle_seen) begin
      invalidate_wait <= 1'b0;
      invalidate_toggle_seen <= invalidate_toggle_synced;
    end
  end

  // ready and seed request
  // the command FIFO has four slots and up to two pushes can follow a ready cycle
  assign command_space = (command_level <= 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= core_running & core_running_q & ~resend_busy & ~invalidate_wait & ~invalidate_ending & command_space;
    end
  end

  // the synchronized reset closes the port in the cycle before it clears the parser
  assign msg_ready = ready_q & rst_n;

  l1c_sync u_seed_sync (
    .clk(clk),
    .async_in(seed_wait),
    .sync_out(seed_wait_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_seed_req <= 1'b1;
    end else begin
      msg_seed_req <= seed_wait_synced | ~core_running;
    end
  end

endmodule
