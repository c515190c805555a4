module l1c_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  // kept apart from equal copies, which stand beside the logic they serve
  (* keep *) logic reset_stage1;
  (* keep *) logic reset_stage2;

  // the raw reset is sampled as data, since no scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    reset_stage1 <= rst_async_n;
    reset_stage2 <= reset_stage1;
  end

  assign rst_sync_n = reset_stage2;

endmodule
