// Register reads and scan_en as the testbench sees them, printed for the gate bench
module register_monitor (
  input logic        clk,
  input int          cycle,
  input logic        rst_csr_n,
  input logic        seen_phase,
  input logic        seen_rvalid,
  input logic [31:0] seen_rdata,
  input logic        csr_rready,
  input bit          access_open,
  input logic [95:0] access,
  input logic        scan_en,
  input bit          done
);

  int reads = 0;
  int checked = 0;
  int scan_en_high = 0;
  bit reported = 1'b0;

  // A read ends at the clk_csr edge that finds csr_rvalid and csr_rready
  // high, which is where the testbench compares the data.
  always @(posedge clk) begin
    if (seen_phase && rst_csr_n && access_open && !access[79] && seen_rvalid && csr_rready) begin
      reads++;
      if (access[78]) begin
        checked++;
        $display("MONITOR read %03h at cycle %0d: %08h, expected %08h", access[71:60], cycle, seen_rdata, access[31:0]);
      end else
        $display("MONITOR read %03h at cycle %0d: %08h, not checked", access[71:60], cycle, seen_rdata);
    end

    if (scan_en !== 1'b0) begin
      scan_en_high++;
      if (scan_en_high <= 5)
        $display("MONITOR scan_en %b at cycle %0d", scan_en, cycle);
    end

    // printed ahead of the testbench's verdict, which comes after its settling cycles
    if (done && !reported) begin
      reported = 1'b1;
      $display("MONITOR reads %0d checked %0d scan_en_high %0d", reads, checked, scan_en_high);
    end
  end

endmodule

bind dtf_tb register_monitor u_register_monitor (
  .clk(clk), .cycle(cycle), .rst_csr_n(rst_csr_n), .seen_phase(seen_phase), .seen_rvalid(seen_rvalid),
  .seen_rdata(seen_rdata), .csr_rready(csr_rready), .access_open(access_open),
  .access(csr_access[access_number]), .scan_en(scan_en), .done(stream_done && csr_done)
);
