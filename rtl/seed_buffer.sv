// Seed buffer. Accepted seeds are counted against the per-slice and per-event
// limits, wait in the write queue and are written in arrival order to the
// 256x64 SRAM at {buffer, arrival number}, with the slice of every stored seed
// kept in flops. Dispatch reads take the port first, and a write goes in every
// cycle that dispatch leaves free, except while the write queue asks for the
// port (write_first): dispatch then waits and the queue writes a seed a cycle.
module seed_buffer #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   open_event,
  input  logic                   open_buffer,
  input  logic                   in_valid,
  input  logic [63:7]            in_word,
  input  logic                   in_buffer,

  input  logic                   start,
  input  logic                   start_buffer,

  output logic [NUM_ENGINES-1:0] seed_push,
  output logic [63:0]            seed_word,
  input  logic [NUM_ENGINES-1:0] seed_credit,
  output logic [NUM_ENGINES-1:0] seeds_done,

  output logic [7:0]             seed_total,
  output logic                   seed_drop
);

  // Forty entries per engine. The queue never fills (write_first), and its
  // depth sets how many seeds can wait before dispatch has to (Derwent-DTF
  // specification, Budgets, Seed write queue).
  localparam int QUEUE_DEPTH = 40 * NUM_ENGINES;
  localparam int SLICE_LIMIT = dtf_pkg::SLICE_SEEDS;
  localparam int EVENT_LIMIT = dtf_pkg::EVENT_SEEDS;

  // per-buffer counts, cleared when a seed event opens
  logic [1:0][7:0]                  event_count;
  logic [1:0][NUM_ENGINES-1:0][6:0] slice_count;
  logic [1:0][7:0]                  write_count;

  logic [1:0]  in_slice;
  logic [7:0]  in_event_count;
  logic [6:0]  in_slice_count;
  logic        in_slice_ok;
  logic        write_first;
  logic        accept;

  assign in_slice = in_word[63:62];
  assign in_slice_ok = 32'(in_slice) < NUM_ENGINES;

  always_comb begin
    in_event_count = event_count[in_buffer];
    in_slice_count = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (in_slice == 2'(e)) begin
        in_slice_count = slice_count[in_buffer][e];
      end
    end
    if (open_event && open_buffer == in_buffer) begin
      in_event_count = '0;
      in_slice_count = '0;
    end
  end

  assign accept = in_valid & in_slice_ok &
                  (in_slice_count < 7'(SLICE_LIMIT)) & (in_event_count < 8'(EVENT_LIMIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_count <= '0;
      slice_count <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (open_event && open_buffer == 1'(b)) begin
          event_count[b] <= '0;
          slice_count[b] <= '0;
        end
      end
      if (accept) begin
        event_count[in_buffer] <= in_event_count + 1'b1;
        for (int e = 0; e < NUM_ENGINES; e++) begin
          if (in_slice == 2'(e)) begin
            slice_count[in_buffer][e] <= in_slice_count + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_drop <= 1'b0;
    end else begin
      seed_drop <= in_valid & ~accept;
    end
  end

  // write queue
  // An accepted seed's slice is below NUM_ENGINES, so with two engines the
  // slice's high bit is queued as a constant zero, and neither the queue nor
  // the slice flops keep it.
  localparam logic WIDE_SLICE = (NUM_ENGINES > 2);

  logic [56:0] queue_word;
  logic        head_valid;
  logic        head_live;
  logic [56:0] head_word;
  logic        head_buffer;
  logic        pop;
  logic [1:0]  live_in_buffer;

  assign queue_word = {in_word[63] & WIDE_SLICE, in_word[62:7]};

  seed_write_queue #(
    .DEPTH(QUEUE_DEPTH)
  ) u_write_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (accept),
    .push_word     (queue_word),
    .push_buffer   (in_buffer),
    .write_first   (write_first),
    .open_event    (open_event),
    .open_buffer   (open_buffer),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_live     (head_live),
    .head_word     (head_word),
    .head_buffer   (head_buffer),
    .live_in_buffer(live_in_buffer)
  );

  // port: dispatch read first, else the queue head; the queue's head first
  // while it asks for the port
  logic       read_en;
  logic [6:0] read_index;
  logic       write_en;
  logic [6:0] write_index;
  logic       ram_ce;
  logic [7:0] ram_addr;
  logic [63:0] ram_rdata;

  logic       active;
  logic       active_buffer;

  assign write_en = head_valid & head_live & ~read_en;
  assign pop = head_valid & (~head_live | ~read_en);
  assign write_index = write_count[head_buffer][6:0];
  assign ram_ce = read_en | write_en;
  assign ram_addr = read_en ? {active_buffer, read_index} : {head_buffer, write_index};

  sram_256x64 u_sram (
    .clk  (clk),
    .ce   (ram_ce),
    .we   (write_en),
    .addr (ram_addr),
    .wdata({head_word, 7'b0}),
    .rdata(ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (open_event && open_buffer == 1'(b)) begin
          write_count[b] <= '0;
        end else if (write_en && head_buffer == 1'(b)) begin
          write_count[b] <= write_count[b] + 1'b1;
        end
      end
    end
  end

  // Each write is recorded for a cycle before it reaches the slice flops and
  // the dispatch vectors, to keep the port decision off their wide enables.
  logic       target_buffer;
  logic       target_active;
  logic       record_valid;
  logic       record_target;
  logic       record_buffer;
  logic [6:0] record_index;
  logic [1:0] record_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_buffer <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      active_buffer <= start_buffer;
    end else if (open_event && open_buffer == active_buffer) begin
      active <= 1'b0;
    end
  end

  assign target_buffer = start ? start_buffer : active_buffer;
  assign target_active = start | active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_target <= 1'b0;
    end else begin
      record_valid <= write_en;
      record_target <= write_en & target_active & (head_buffer == target_buffer);
    end
  end

  always_ff @(posedge clk) begin
    if (write_en) begin
      record_buffer <= head_buffer;
      record_index <= write_index;
      record_slice <= head_word[56:55];
    end
  end

  // slice of every stored seed
  logic [1:0][127:0][1:0] stored_slice;

  always_ff @(posedge clk) begin
    if (record_valid) begin
      stored_slice[record_buffer][record_index] <= record_slice;
    end
  end

  // dispatch vectors at the start, with the write still in the record
  logic [NUM_ENGINES-1:0][127:0] load_mask;
  logic                          writes_waiting;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      logic [1:0] slice;
      slice = stored_slice[start_buffer][i];
      if (record_valid && record_buffer == start_buffer && record_index == 7'(i)) begin
        slice = record_slice;
      end
      for (int e = 0; e < NUM_ENGINES; e++) begin
        load_mask[e][i] = (8'(i) < write_count[start_buffer]) & (slice == 2'(e));
      end
    end
  end

  assign writes_waiting = live_in_buffer[active_buffer] | record_target;

  assign seed_total = event_count[active_buffer];

  seed_dispatch #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_dispatch (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .load_mask     (load_mask),
    .set_valid     (record_target),
    .set_slice     (record_slice),
    .set_index     (record_index),
    .writes_waiting(writes_waiting),
    .write_first   (write_first),
    .read_en       (read_en),
    .read_index    (read_index),
    .read_word     (ram_rdata),
    .seed_push     (seed_push),
    .seed_word     (seed_word),
    .seed_credit   (seed_credit),
    .seeds_done    (seeds_done)
  );

endmodule
