module l1c_bist_march #(
  parameter int MACROS = 1,
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 8,
  parameter bit REDUCE_FIRST = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  output logic done,
  output logic fail,

  output logic active,
  output logic ram_ce,
  output logic ram_we,
  output logic [ADDR_BITS-1:0] ram_addr,
  output logic [WIDTH-1:0] ram_wdata,
  input  logic [MACROS-1:0][WIDTH-1:0] ram_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    FLUSH,
    FINISHED
  } bist_state_t;

  bist_state_t state;
  logic run_meta;
  logic run_seen;
  logic start;
  logic [2:0] element;
  logic [2:0] next_element;
  logic element_reads;
  logic element_writes;
  logic element_down;
  logic element_last;
  logic reading;
  logic [ADDR_BITS-1:0] step;
  logic last_step;
  logic read_value;
  logic write_value;
  logic issue_read;
  logic issue_value;
  logic check;
  logic expected;
  logic [MACROS-1:0] mismatch;
  logic [1:0] flush_count;

  // elements of March C-: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign next_element = element + 3'd1;

  // the step always counts up and a down element inverts it into the address, so the
  // end test and the count do not depend on the element
  assign last_step = &step;

  // start on the rising edge of run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_meta <= 1'b0;
      run_seen <= 1'b0;
    end else begin
      run_meta <= run;
      run_seen <= run_meta;
    end
  end

  assign start = run_meta & ~run_seen;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      element_reads <= 1'b0;
      element_writes <= 1'b1;
      element_down <= 1'b0;
      element_last <= 1'b0;
      step <= '0;
      reading <= 1'b0;
      flush_count <= '0;
    end else if (start) begin
      state <= MARCH;
      element <= '0;
      element_reads <= 1'b0;
      element_writes <= 1'b1;
      element_down <= 1'b0;
      element_last <= 1'b0;
      step <= '0;
      reading <= 1'b0;
    end else begin
      case (state)
        MARCH: begin
          if (reading && element_writes) begin
            reading <= 1'b0;
          end else if (!last_step) begin
            step <= step + 1'b1;
            reading <= element_reads;
          end else if (element_last) begin
            state <= FLUSH;
            flush_count <= '0;
          end else begin
            element <= next_element;
            element_reads <= 1'b1;
            element_writes <= next_element != 3'd5;
            element_down <= next_element == 3'd3 || next_element == 3'd4;
            element_last <= next_element == 3'd5;
            step <= '0;
            reading <= 1'b1;
          end
        end
        FLUSH: begin
          flush_count <= flush_count + 2'd1;
          if (flush_count == 2'd2) begin
            state <= FINISHED;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign active = (state == MARCH) | (state == FLUSH);

  // the macro pins get their own registers, which keeps their large load off the sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
    end else begin
      ram_ce <= state == MARCH;
    end
  end

  always_ff @(posedge clk) begin
    ram_we <= ~reading;
    ram_addr <= step ^ {ADDR_BITS{element_down}};
    ram_wdata <= {WIDTH{write_value}};
    issue_value <= read_value;
    expected <= issue_value;
  end

  assign issue_read = ram_ce & ~ram_we;

  // compare one cycle after each read
  // Every word written is all zeros or all ones. With REDUCE_FIRST each word is reduced to its all-ones and
  // any-one flags before the expected value picks one, so the reduction can stand at its memory and only
  // the two flags travel, where the memories lie far apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      mismatch <= '0;
      fail <= 1'b0;
    end else begin
      check <= issue_read;
      for (int macro = 0; macro < MACROS; macro++) begin
        if (REDUCE_FIRST) begin
          mismatch[macro] <= check & (expected ? ~&ram_rdata[macro] : |ram_rdata[macro]);
        end else begin
          mismatch[macro] <= check & (ram_rdata[macro] != {WIDTH{expected}});
        end
      end
      if (start) begin
        fail <= 1'b0;
      end else if (|mismatch) begin
        fail <= 1'b1;
      end
    end
  end

  assign done = state == FINISHED;

endmodule
