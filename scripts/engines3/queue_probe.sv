// Seed write queue probe for the sweep builds only; the project bench never reaches inside dtf
module queue_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] count,
  input logic       write_first,
  input logic       seed_drop,
  input logic       track_last
);

  int largest = 0;
  int write_first_cycles = 0;
  int drops = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (int'(count) > largest)
        largest = int'(count);
      if (write_first)
        write_first_cycles++;
      if (seed_drop)
        drops++;
    end
  end

  // A failing run stops with $fatal, which skips final blocks, so the totals
  // so far are printed at every track_last as well.
  always @(negedge clk)
    if (track_last)
      $display("PROBE queue_largest %0d write_first_cycles %0d seed_drops %0d", largest, write_first_cycles, drops);

  final
    $display("PROBE queue_largest %0d write_first_cycles %0d seed_drops %0d", largest, write_first_cycles, drops);

endmodule

// The RTL before write_first has no such request, so its builds tie it low.
`ifdef QUEUE_WITHOUT_WRITE_FIRST
bind dtf queue_probe u_queue_probe (
  .clk(clk), .rst_n(rst_n), .count(8'(u_seed_buffer.u_write_queue.count)), .write_first(1'b0),
  .seed_drop(u_seed_buffer.seed_drop), .track_last(track_last)
);
`else
bind dtf queue_probe u_queue_probe (
  .clk(clk), .rst_n(rst_n), .count(8'(u_seed_buffer.u_write_queue.count)),
  .write_first(u_seed_buffer.write_first), .seed_drop(u_seed_buffer.seed_drop), .track_last(track_last)
);
`endif
