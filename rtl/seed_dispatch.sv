// Dispatch of the started event's seeds to the engines. Every engine has a
// vector of the seed buffer entries it has still to take, and a registered
// look-ahead that holds the lowest of them. Engines with a look-ahead and a
// credit ask for the port, one read is granted per cycle in round robin, and
// the word goes to the engine two cycles later. No read is granted while the
// write queue asks for the port (write_first).
module seed_dispatch #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          start,
  input  logic [NUM_ENGINES-1:0][127:0] load_mask,
  input  logic                          set_valid,
  input  logic [1:0]                    set_slice,
  input  logic [6:0]                    set_index,
  input  logic                          writes_waiting,
  input  logic                          write_first,

  output logic                          read_en,
  output logic [6:0]                    read_index,
  input  logic [63:0]                   read_word,

  output logic [NUM_ENGINES-1:0]        seed_push,
  output logic [63:0]                   seed_word,
  input  logic [NUM_ENGINES-1:0]        seed_credit,
  output logic [NUM_ENGINES-1:0]        seeds_done
);

  localparam int ENGINE_BITS = (NUM_ENGINES > 1) ? $clog2(NUM_ENGINES) : 1;
  localparam logic [2:0] CREDITS = 3'd4;

  logic [NUM_ENGINES-1:0][127:0] pending;
  logic [NUM_ENGINES-1:0]        ahead_valid;
  logic [NUM_ENGINES-1:0][6:0]   ahead_index;
  logic [NUM_ENGINES-1:0][2:0]   credits;
  logic [NUM_ENGINES-1:0]        request;
  logic [NUM_ENGINES-1:0]        grant;
  logic [ENGINE_BITS-1:0]        last_grant;
  logic [NUM_ENGINES-1:0]        reading;
  logic [NUM_ENGINES-1:0]        done_flag;

  // requests and round robin
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      request[e] = ahead_valid[e] & (credits[e] != 3'd0) & ~write_first;
    end
  end

  always_comb begin
    logic found;
    found = 1'b0;
    grant = '0;
    for (int offset = 1; offset <= NUM_ENGINES; offset++) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (!found && last_grant == ENGINE_BITS'(e) && request[(e + offset) % NUM_ENGINES]) begin
          grant[(e + offset) % NUM_ENGINES] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  always_comb begin
    read_index = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (grant[e]) begin
        read_index = ahead_index[e];
      end
    end
  end

  assign read_en = |grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (grant[e]) begin
          last_grant <= ENGINE_BITS'(e);
        end
      end
    end
  end

  // per-engine state
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    logic [127:0]    clear_bits;
    logic [127:0]    set_bits;
    logic [7:0][127:0] node_valid;
    logic [7:0][127:0][6:0] node_index;

    always_comb begin
      clear_bits = '0;
      clear_bits[ahead_index[e]] = grant[e];
      set_bits = '0;
      set_bits[set_index] = set_valid && set_slice == 2'(e);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[e] <= '0;
      end else if (start) begin
        pending[e] <= load_mask[e] | set_bits;
      end else begin
        pending[e] <= (pending[e] & ~clear_bits) | set_bits;
      end
    end

    // Lowest pending entry, as a tree of 2:1 choices so that the depth is
    // seven muxes and not a chain of 128.
    always_comb begin
      node_valid = '0;
      node_index = '0;
      node_valid[0] = pending[e];
      for (int level = 1; level < 8; level++) begin
        for (int i = 0; i < (128 >> level); i++) begin
          node_valid[level][i] = node_valid[level-1][2*i] | node_valid[level-1][2*i+1];
          if (node_valid[level-1][2*i]) begin
            node_index[level][i] = node_index[level-1][2*i];
          end else begin
            node_index[level][i] = node_index[level-1][2*i+1] | (7'd1 << (level - 1));
          end
        end
      end
    end

    // The look-ahead is dropped for a cycle after a grant, because the
    // pending vector it came from still held the granted entry.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ahead_valid[e] <= 1'b0;
        ahead_index[e] <= '0;
      end else begin
        ahead_valid[e] <= node_valid[7][0] & ~grant[e] & ~start;
        ahead_index[e] <= node_index[7][0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[e] <= CREDITS;
      end else if (start) begin
        credits[e] <= CREDITS;
      end else begin
        credits[e] <= credits[e] - {2'b0, grant[e]} + {2'b0, seed_credit[e]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done_flag[e] <= 1'b1;
      end else if (start) begin
        done_flag[e] <= 1'b0;
      end else begin
        done_flag[e] <= ~writes_waiting & ~|pending[e] & ~ahead_valid[e] & ~reading[e] & ~seed_push[e];
      end
    end
  end

  // read and push stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= '0;
      seed_push <= '0;
    end else begin
      reading <= grant;
      seed_push <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (|reading) begin
      seed_word <= read_word;
    end
  end

  assign seeds_done = done_flag & ~{NUM_ENGINES{start}};

endmodule
