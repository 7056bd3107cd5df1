// Seeds waiting for the seed buffer port. Entries load through their own clock
// gates and are read through a one-hot pointer into a head register, so that
// the SRAM inputs come from flops. While the count is DEPTH - 1, write_first
// asks the port for a write in every cycle, so that a push never finds the
// queue full. The slot of a push is registered as a
// one-hot load select that drives the gate enables directly, and the word
// follows from a stage register one cycle later. An entry or head is marked
// dead when a new seed event opens in its buffer, and a dead head is
// discarded, not written.
module seed_write_queue #(
  parameter int DEPTH = 80
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [56:0] push_word,
  input  logic        push_buffer,
  output logic        write_first,

  input  logic        open_event,
  input  logic        open_buffer,

  input  logic        pop,
  output logic        head_valid,
  output logic        head_live,
  output logic [56:0] head_word,
  output logic        head_buffer,

  output logic [1:0]  live_in_buffer
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]        write_select;
  logic [DEPTH-1:0]        read_select;
  logic [COUNT_BITS-1:0]   count;
  logic                    load;
  logic [DEPTH-1:0]        live;
  logic [DEPTH-1:0]        load_select;
  logic [56:0]             stage_word;
  logic                    stage_buffer;
  logic [DEPTH-1:0]        entry_clk;
  logic [DEPTH-1:0][56:0]  entry_word;
  logic [DEPTH-1:0]        entry_buffer;

  logic [COUNT_BITS-1:0]   next_count;

  assign load = (count != '0) & (~head_valid | pop);

  always_comb begin
    next_count = count;
    if (push && !load) begin
      next_count = count + 1'b1;
    end else if (load && !push) begin
      next_count = count - 1'b1;
    end
  end

  // one-hot pointers, fill count and write-first request
  // write_first is high in exactly the cycles whose count is DEPTH - 1 (it is
  // registered from the next count). The port then writes the head, or a dead
  // head is discarded, so a load takes an entry in every such cycle and the
  // count cannot rise: it never passes DEPTH - 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
      write_first <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (load) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= next_count;
      write_first <= next_count >= COUNT_BITS'(DEPTH - 1);
    end
  end

  // A push into a full queue would overwrite a waiting seed.
  no_push_when_full: assert property (@(posedge clk) disable iff (!rst_n)
                                      !(push && count == COUNT_BITS'(DEPTH)));

  // Slot decode a cycle ahead of the entries
  // The incoming word's cone (slice limits, accept) ends at these flops, so
  // every entry's gate enable is a flop output with the whole cycle to spare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_select <= '0;
    end else begin
      load_select <= write_select & {DEPTH{push}};
    end
  end

  always_ff @(posedge clk) begin
    stage_word <= push_word;
    stage_buffer <= push_buffer;
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [56:0] word;
    logic        buffer;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (load_select[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= stage_word;
      buffer <= stage_buffer;
    end

    // The entry is counted and live from the cycle after its push, one cycle
    // before its flops load, so its buffer comes from the stage register then.
    assign entry_word[i] = word;
    assign entry_buffer[i] = load_select[i] ? stage_buffer : buffer;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live[i] <= 1'b0;
      end else if (push && write_select[i]) begin
        live[i] <= 1'b1;
      end else if (load && read_select[i]) begin
        live[i] <= 1'b0;
      end else if (open_event && entry_buffer[i] == open_buffer) begin
        live[i] <= 1'b0;
      end
    end
  end

  // head register
  // A seed pushed into an empty queue can be read in the very next cycle,
  // before its entry has loaded, and is then taken from the stage register.
  logic [56:0] read_word;
  logic [56:0] stored_word;
  logic        read_staged;
  logic        read_buffer;
  logic        read_live;

  always_comb begin
    stored_word = '0;
    read_buffer = 1'b0;
    read_live = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      stored_word = stored_word | (entry_word[i] & {57{read_select[i]}});
      read_buffer = read_buffer | (entry_buffer[i] & read_select[i]);
      read_live = read_live | (live[i] & read_select[i]);
    end
  end

  assign read_staged = |(load_select & read_select);
  assign read_word = read_staged ? stage_word : stored_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_live <= 1'b0;
    end else if (load) begin
      head_valid <= 1'b1;
      head_live <= read_live & ~(open_event & (read_buffer == open_buffer));
    end else begin
      if (pop) begin
        head_valid <= 1'b0;
      end
      if (open_event && head_buffer == open_buffer) begin
        head_live <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head_word <= read_word;
      head_buffer <= read_buffer;
    end
  end

  always_comb begin
    live_in_buffer = '0;
    for (int i = 0; i < DEPTH; i++) begin
      live_in_buffer[entry_buffer[i]] = live_in_buffer[entry_buffer[i]] | live[i];
    end
    live_in_buffer[head_buffer] = live_in_buffer[head_buffer] | (head_valid & head_live);
  end

endmodule
