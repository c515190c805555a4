module l1c_store_intake
  import l1c_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic st_valid,
  input  logic [31:3] st_addr,
  input  logic [63:0] st_data,
  input  logic [7:0] st_strb,
  input  logic st_uncached,
  output logic st_credit,

  output logic [2:0] flush_request,
  output logic flush_older,
  input  logic flush_grant,
  input  logic [1:0] flush_source,
  output logic [31:3] flush_addr,
  output logic [31:0] flush_mask,
  output logic [255:0] flush_data,
  output logic flush_uncached,
  output logic flush_late,

  input  logic store_release,
  output logic [1:0] flushed,

  input  logic [1:0] force_flush,
  input  logic force_flush_all,

  output logic [1:0] open_valid,
  output logic [2*LINE_BITS-1:0] open_line
);

  localparam int QUEUE_BITS = $clog2(STORE_CREDITS);
  localparam int COUNT_BITS = $clog2(STORE_CREDITS + 1);

  typedef struct packed {
    logic [31:3] addr;
    logic [63:0] data;
    logic [7:0] strb;
    logic uncached;
  } store_t;

  logic reset_n;

  typedef struct packed {
    logic [31:3] addr;
    logic [7:0] strb;
    logic uncached;
  } head_t;

  store_t queue [STORE_CREDITS];
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [COUNT_BITS-1:0] queue_count;
  head_t head;
  head_t head_stay;
  head_t head_step;
  logic popped;
  logic [STORE_CREDITS-1:0] head_onehot;
  logic [63:0] data_q;
  logic [31:0] data_mask;
  logic [1:0] data_write;
  logic head_valid;
  logic [LINE_BITS-1:0] head_line;
  logic [31:0] head_mask;
  logic head_pop;

  logic [1:0] line_valid;
  logic [LINE_BITS-1:0] line_address [2];
  logic [31:0] line_mask [2];
  logic [255:0] line_data [2];
  logic [7:0] line_age [2];
  logic [1:0] line_full;
  logic [1:0] line_expired;
  logic [1:0] line_forced;
  logic older;

  logic [1:0] match;
  logic [1:0] match_stay;
  logic [1:0] match_step;
  logic [31:0] mask_stay;
  logic [31:0] mask_step;
  logic [1:0] full_stay;
  logic [1:0] full_step;
  logic [1:0] free;
  logic [1:0] fills;
  logic [1:0] write_line;
  logic allocate;
  logic [1:0] evict;
  logic [1:0] wants;
  logic want_store;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // intake queue, one slot per credit, written straight from the store link
  // the head is read into registers a cycle after its slot is written, so the placement logic starts from flops and the link input only enables the queue
  assign head_line = head.addr[30:5];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (st_valid) begin
        queue_tail <= (queue_tail == QUEUE_BITS'(STORE_CREDITS - 1)) ? '0 : queue_tail + QUEUE_BITS'(1);
      end
      queue_count <= head_pop ? queue_count + COUNT_BITS'(st_valid) - COUNT_BITS'(1) : queue_count + COUNT_BITS'(st_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (st_valid) begin
      queue[queue_tail] <= '{addr: st_addr, data: st_data, strb: st_strb, uncached: st_uncached};
    end
  end

  // both the head slot and the one after it are read from the pointer into registers, and the pop of the cycle only picks between them later
  always_ff @(posedge clk) begin
    head_t stay;
    head_t step;
    stay = '0;
    step = '0;
    for (int k = 0; k < STORE_CREDITS; k++) begin
      if (head_onehot[k]) begin
        stay = stay | {queue[k].addr, queue[k].strb, queue[k].uncached};
      end
      if (head_onehot[(k + STORE_CREDITS - 1) % STORE_CREDITS]) begin
        step = step | {queue[k].addr, queue[k].strb, queue[k].uncached};
      end
    end
    head_stay <= stay;
    head_step <= step;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      popped <= 1'b0;
    end else begin
      popped <= head_pop;
    end
  end

  assign head = popped ? head_step : head_stay;

  // the line compare and the mask are formed for both head candidates, so the pop flag only selects between results
  assign mask_stay = {24'd0, head_stay.strb} << (8 * head_stay.addr[4:3]);
  assign mask_step = {24'd0, head_step.strb} << (8 * head_step.addr[4:3]);
  assign head_mask = popped ? mask_step : mask_stay;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      match_stay[i] = line_valid[i] & (line_address[i] == head_stay.addr[30:5]);
      match_step[i] = line_valid[i] & (line_address[i] == head_step.addr[30:5]);
      full_stay[i] = ((line_mask[i] | mask_stay) == '1);
      full_step[i] = ((line_mask[i] | mask_step) == '1);
    end
  end

  assign match = popped ? match_step : match_stay;

  // the data of the placed store follows a cycle later, read by the pointer of that cycle, and is written into its line register then
  always_ff @(posedge clk) begin
    logic [63:0] data;
    data = '0;
    for (int k = 0; k < STORE_CREDITS; k++) begin
      if (head_onehot[k]) begin
        data = data | queue[k].data;
      end
    end
    data_q <= data;
    data_mask <= head_mask;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_write <= '0;
    end else begin
      data_write <= write_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_onehot <= STORE_CREDITS'(1);
    end else if (head_pop) begin
      head_onehot <= {head_onehot[STORE_CREDITS-2:0], head_onehot[STORE_CREDITS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_pop ? (queue_count != COUNT_BITS'(1)) : (queue_count != '0);
    end
  end



  // placement of the head store
  // a line register keeps taking stores to its line while it waits for its flush grant
  // A store placed in the cycle before the grant is written into the macro a cycle late (flush_late). In the grant
  // cycle itself the register is taken over for a new line, or reopened for the same one.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      flushed[i] = flush_grant & (flush_source == 2'(i));
      free[i] = ~line_valid[i] | flushed[i];
    end
    write_line = '0;
    allocate = 1'b0;
    evict = '0;
    if (head_valid && !head.uncached) begin
      if (match[0] && !flushed[0]) begin
        write_line[0] = 1'b1;
      end else if (match[1] && !flushed[1]) begin
        write_line[1] = 1'b1;
      end else if ((match & flushed) != '0) begin
        write_line = match & flushed;
        allocate = 1'b1;
      end else if (free[0]) begin
        write_line[0] = 1'b1;
        allocate = 1'b1;
      end else if (free[1]) begin
        write_line[1] = 1'b1;
        allocate = 1'b1;
      end else begin
        evict[older] = 1'b1;
      end
    end
  end

  assign head_pop = (write_line != '0) | (flush_grant & (flush_source == 2'd2));

  // open line registers
  for (genvar i = 0; i < 2; i++) begin : g_line
    logic line_clock;
    logic [LINE_BITS-1:0] address;
    logic [255:0] data;

    l1c_clock_gate u_gate (
      .clk(clk),
      .enable(data_write[i]),
      .test_mode(test_mode),
      .clk_gated(line_clock)
    );


    always_ff @(posedge line_clock) begin
      for (int b = 0; b < 32; b++) begin
        if (data_mask[b]) begin
          data[8*b +: 8] <= data_q[8*(b%8) +: 8];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write_line[i] && allocate) begin
        address <= head_line;
      end
    end

    assign line_data[i] = data;
    assign line_address[i] = address;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        line_valid[i] <= 1'b0;
        line_mask[i] <= '0;
        line_age[i] <= '0;
        line_full[i] <= 1'b0;
        line_expired[i] <= 1'b0;
        line_forced[i] <= 1'b0;
      end else begin
        if (write_line[i]) begin
          line_valid[i] <= 1'b1;
          line_mask[i] <= (allocate ? 32'd0 : line_mask[i]) | head_mask;
          line_full[i] <= fills[i];
        end else if (flushed[i]) begin
          line_valid[i] <= 1'b0;
          line_full[i] <= 1'b0;
        end

        // the age runs from the store that opened the register, so later stores to its line never delay its write
        if (write_line[i] && allocate) begin
          line_age[i] <= '0;
          line_expired[i] <= 1'b0;
        end else if (flushed[i]) begin
          line_age[i] <= '0;
          line_expired[i] <= 1'b0;
        end else if (line_valid[i] && !line_expired[i]) begin
          line_age[i] <= line_age[i] + 8'd1;
          line_expired[i] <= (line_age[i] == 8'hfe);
        end
        if (flushed[i] || !line_valid[i]) begin
          line_forced[i] <= 1'b0;
        end else if (force_flush[i] || force_flush_all) begin
          line_forced[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      older <= 1'b0;
    end else if (allocate) begin
      older <= ~write_line[1];
    end else if (flushed[older]) begin
      older <= ~older;
    end
  end

  // flush requests
  // a register is flushed as soon as a store fills its mask, so a sequential stream finds a free register when it crosses into the next line
  // an uncacheable store leaves only when both line registers are empty and every entry of the core has been answered
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      fills[i] = write_line[i] & ~allocate & (popped ? full_step[i] : full_stay[i]);
      wants[i] = fills[i] | (line_valid[i] & (line_forced[i] | line_expired[i] | line_full[i] | evict[i] | (head_valid & head.uncached)));
    end
    want_store = head_valid & head.uncached & (line_valid == '0) & store_release;
  end

  // one request per line register and one for the uncached store, each held until its grant
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_request <= '0;
    end else begin
      flush_request[1:0] <= wants & ~flushed;
      flush_request[2] <= want_store & ~(flush_grant & (flush_source == 2'd2));
    end
  end

  assign flush_older = older;

  always_comb begin
    case (flush_source)
      2'd0: begin
        flush_addr = {1'b0, line_address[0], 2'b00};
        flush_mask = line_mask[0];
        flush_data = line_data[0];
        flush_uncached = 1'b0;
      end
      2'd1: begin
        flush_addr = {1'b0, line_address[1], 2'b00};
        flush_mask = line_mask[1];
        flush_data = line_data[1];
        flush_uncached = 1'b0;
      end
      default: begin
        flush_addr = head.addr;
        flush_mask = head_mask;
        flush_data = {4{data_q}};
        flush_uncached = 1'b1;
      end
    endcase
  end

  // a store placed in the cycle before the grant reaches the register at the end of the grant cycle
  assign flush_late = flush_grant & ~flush_source[1] & data_write[flush_source[0]];

  // credit return
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      st_credit <= 1'b0;
    end else begin
      st_credit <= head_pop;
    end
  end

  // line registers seen by the miss check
  assign open_valid = line_valid;
  assign open_line = {line_address[1], line_address[0]};

endmodule
