module wga_seq (
  input  logic        clk,
  input  logic        rst,

  input  logic        desc_valid,
  output logic        desc_pop,
  input  logic        desc_chunk_first,
  input  logic        desc_last_chunk,
  input  logic [7:0]  desc_base_quad,
  input  logic [10:0] desc_tile_end,
  input  logic [1:0]  desc_tag,

  output logic        pass_valid,
  input  logic        pass_take,
  output logic        pass_side,

  output logic [1:0]  buffer_free,
  input  logic        commit_valid,
  input  logic        commit_side,
  input  logic        chunk_done,
  input  logic        chunk_side,

  output logic        unload_push,
  input  logic        unload_space,
  input  logic        unload_head_valid,
  input  logic [1:0]  unload_head_tag,
  input  logic [8:0]  unload_head_retired,
  input  logic [7:0]  unload_head_last_quad,
  input  logic        unload_next_valid,
  input  logic [1:0]  unload_next_tag,
  input  logic [7:0]  unload_next_first_quad,
  input  logic [7:0]  unload_next_last_quad,

  input  logic        bc_valid,
  output logic [31:0] perf_positions,
  output logic [31:0] perf_span
);

  typedef enum logic [1:0] {
    FREE,
    READY,
    OWNED
  } buffer_t;

  // the last pass of a chunk is read by the partitions after it leaves the broadcast register
  localparam int RELEASE_DELAY = 8;

  buffer_t buffer [2];
  logic    take_side;
  logic    chunk_side_q;

  // a commit takes effect one edge after its pulse, so a side being committed is not free
  assign buffer_free[0] = (buffer[0] == FREE) && !(commit_valid && !commit_side);
  assign buffer_free[1] = (buffer[1] == FREE) && !(commit_valid && commit_side);

  // next-job word rule against every older job still being unloaded
  logic wait_head;
  logic wait_next;
  logic pass_ok;

  always_comb begin
    wait_head = unload_head_valid && (unload_head_tag != desc_tag)
             && (unload_head_retired <= {1'b0, unload_head_last_quad})
             && ({unload_head_retired, 2'b00} < desc_tile_end)
             && (desc_base_quad <= unload_head_last_quad);
    wait_next = unload_next_valid && (unload_next_tag != desc_tag)
             && (unload_next_first_quad <= unload_next_last_quad)
             && ({1'b0, unload_next_first_quad, 2'b00} < desc_tile_end)
             && (desc_base_quad <= unload_next_last_quad);
  end

  // evaluated one cycle ahead, so cleared whenever the next pass changes
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_ok <= 1'b0;
    end else begin
      pass_ok <= desc_valid && !desc_pop && !wait_head && !wait_next;
    end
  end

  assign pass_valid = desc_valid && pass_ok
                   && (!desc_chunk_first || (buffer[take_side] == READY))
                   && (!(desc_chunk_first && desc_last_chunk) || unload_space);
  assign pass_side = desc_chunk_first ? take_side : chunk_side_q;
  assign desc_pop = pass_take;
  assign unload_push = pass_take && desc_chunk_first && desc_last_chunk;

  // release after the partitions have read the last position
  logic [RELEASE_DELAY-1:0] release_valid;
  logic [RELEASE_DELAY-1:0] release_side;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= '0;
    end else begin
      release_valid <= {release_valid[RELEASE_DELAY-2:0], chunk_done};
    end
    release_side <= {release_side[RELEASE_DELAY-2:0], chunk_side};
  end

  // chunk buffer ownership
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer[0] <= FREE;
      buffer[1] <= FREE;
      take_side <= 1'b0;
      chunk_side_q <= 1'b0;
    end else begin
      if (commit_valid) begin
        buffer[commit_side] <= READY;
      end
      if (pass_take && desc_chunk_first) begin
        buffer[take_side] <= OWNED;
        take_side <= ~take_side;
        chunk_side_q <= take_side;
      end
      if (release_valid[RELEASE_DELAY-1]) begin
        buffer[release_side[RELEASE_DELAY-1]] <= FREE;
      end
    end
  end

  // performance counters
  logic        perf_started;
  logic [31:0] perf_tick;

  always_ff @(posedge clk) begin
    if (rst) begin
      perf_positions <= '0;
      perf_span <= '0;
      perf_started <= 1'b0;
      perf_tick <= '0;
    end else begin
      if (perf_started) begin
        perf_tick <= perf_tick + 32'd1;
      end
      if (bc_valid) begin
        perf_positions <= perf_positions + 32'd1;
        if (perf_started) begin
          perf_span <= perf_tick + 32'd1;
        end else begin
          perf_started <= 1'b1;
          perf_span <= 32'd1;
          perf_tick <= 32'd1;
        end
      end
    end
  end

  // assertions wait for a reset of eight edges or more, because the state
  // before it is arbitrary and can hold a shorter pulse of its own.
  logic [2:0] reset_edges;
  logic       reset_seen;

  initial begin
    reset_edges = 3'd0;
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd7) begin
      reset_edges <= reset_edges + 3'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  // ownership and word-rule invariants
  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      if (commit_valid) begin
        assert (buffer[commit_side] == FREE);
      end
      if (release_valid[RELEASE_DELAY-1]) begin
        assert (buffer[release_side[RELEASE_DELAY-1]] == OWNED);
      end
      if (pass_take) begin
        assert (!wait_head && !wait_next);
      end
    end
  end

endmodule
