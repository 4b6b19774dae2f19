module wga_unload
  import wga_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push,
  input  logic [1:0]   push_tag,
  input  logic [7:0]   push_first_quad,
  input  logic [7:0]   push_last_quad,
  input  logic [3:0]   push_keep_first,
  input  logic [3:0]   push_keep_last,
  output logic         space,
  output logic         busy,

  output logic         head_valid,
  output logic [1:0]   head_tag,
  output logic [8:0]   head_retired,
  output logic [7:0]   head_last_quad,
  output logic         next_valid,
  output logic [1:0]   next_tag,
  output logic [7:0]   next_first_quad,
  output logic [7:0]   next_last_quad,

  input  logic         tile_done,
  input  logic [10:0]  tile_end,
  input  logic [1:0]   tile_tag,
  input  logic         tile_job_last,

  output logic [3:0]   ul_rd_valid,
  input  logic [3:0]   ul_rd_ready,
  output logic [31:0]  ul_rd_addr,
  input  logic [3:0]   ul_data_valid,
  input  logic [511:0] ul_data,

  output logic         grad_valid,
  input  logic         grad_ready,
  output logic [127:0] grad_data
);

  // a tile is written at most PART_WRITE_LAT cycles after it leaves the broadcast register
  localparam int WRITE_DELAY = PART_WRITE_LAT + 1;
  // tile ends are block ends, at least DRAIN_ALIGNED cycles apart
  localparam int EVENT_DEPTH = WRITE_DELAY / DRAIN_ALIGNED + 2;
  localparam int EW = $clog2(EVENT_DEPTH);
  localparam int QW = $clog2(UL_QUEUE + 1);

  // tile written events
  logic [WRITE_DELAY-1:0] event_line;
  logic [10:0]            event_end [EVENT_DEPTH];
  logic [1:0]             event_tag [EVENT_DEPTH];
  logic                   event_last [EVENT_DEPTH];
  logic [EW-1:0]          event_write;
  logic [EW-1:0]          event_read;
  logic                   written_valid;
  logic [10:0]            written_end;
  logic [1:0]             written_tag;
  logic                   written_last;

  assign written_valid = event_line[WRITE_DELAY-1];
  assign written_end = event_end[event_read];
  assign written_tag = event_tag[event_read];
  assign written_last = event_last[event_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      event_line <= '0;
      event_write <= '0;
      event_read <= '0;
    end else begin
      event_line <= {event_line[WRITE_DELAY-2:0], tile_done};
      if (tile_done) begin
        event_write <= (event_write == EW'(EVENT_DEPTH - 1)) ? '0 : event_write + 1'b1;
      end
      if (written_valid) begin
        event_read <= (event_read == EW'(EVENT_DEPTH - 1)) ? '0 : event_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_done) begin
      event_end[event_write] <= tile_end;
      event_tag[event_write] <= tile_tag;
      event_last[event_write] <= tile_job_last;
    end
  end

  // job queue, slot 0 is being unloaded
  logic        job_valid [2];
  logic [1:0]  job_tag [2];
  logic [7:0]  job_first [2];
  logic [7:0]  job_last [2];
  logic [3:0]  job_keep_first [2];
  logic [3:0]  job_keep_last [2];
  logic [10:0] job_written [2];
  logic        job_all [2];
  logic [10:0] written_next [2];
  logic        all_next [2];
  logic        job_done;
  logic        out_valid;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      written_next[slot] = job_written[slot];
      all_next[slot] = job_all[slot];
      if (written_valid && job_valid[slot] && (job_tag[slot] == written_tag)) begin
        written_next[slot] = written_end;
        all_next[slot] = job_all[slot] || written_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid[0] <= 1'b0;
      job_valid[1] <= 1'b0;
    end else if (job_done) begin
      job_valid[0] <= job_valid[1] || push;
      job_valid[1] <= job_valid[1] && push;
    end else begin
      job_valid[0] <= job_valid[0] || push;
      job_valid[1] <= job_valid[1] || (job_valid[0] && push);
    end
  end

  always_ff @(posedge clk) begin
    if (job_done) begin
      if (job_valid[1]) begin
        job_tag[0] <= job_tag[1];
        job_first[0] <= job_first[1];
        job_last[0] <= job_last[1];
        job_keep_first[0] <= job_keep_first[1];
        job_keep_last[0] <= job_keep_last[1];
        job_written[0] <= written_next[1];
        job_all[0] <= all_next[1];
      end else begin
        job_tag[0] <= push_tag;
        job_first[0] <= push_first_quad;
        job_last[0] <= push_last_quad;
        job_keep_first[0] <= push_keep_first;
        job_keep_last[0] <= push_keep_last;
        job_written[0] <= '0;
        job_all[0] <= 1'b0;
      end
      job_tag[1] <= push_tag;
      job_first[1] <= push_first_quad;
      job_last[1] <= push_last_quad;
      job_keep_first[1] <= push_keep_first;
      job_keep_last[1] <= push_keep_last;
      job_written[1] <= '0;
      job_all[1] <= 1'b0;
    end else begin
      if (!job_valid[0]) begin
        job_tag[0] <= push_tag;
        job_first[0] <= push_first_quad;
        job_last[0] <= push_last_quad;
        job_keep_first[0] <= push_keep_first;
        job_keep_last[0] <= push_keep_last;
        job_written[0] <= '0;
        job_all[0] <= 1'b0;
      end else begin
        job_written[0] <= written_next[0];
        job_all[0] <= all_next[0];
      end
      if (!job_valid[1]) begin
        job_tag[1] <= push_tag;
        job_first[1] <= push_first_quad;
        job_last[1] <= push_last_quad;
        job_keep_first[1] <= push_keep_first;
        job_keep_last[1] <= push_keep_last;
        job_written[1] <= '0;
        job_all[1] <= 1'b0;
      end else begin
        job_written[1] <= written_next[1];
        job_all[1] <= all_next[1];
      end
    end
  end

  assign space = !job_valid[1];
  assign busy = job_valid[0] || out_valid;
  assign head_valid = job_valid[0];
  assign head_tag = job_tag[0];
  assign head_last_quad = job_last[0];
  assign next_valid = job_valid[1];
  assign next_tag = job_tag[1];
  assign next_first_quad = job_first[1];
  assign next_last_quad = job_last[1];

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

  // per-partition request, return and fifo state of the head job
  logic          started;
  logic [7:0]    request_quad [4];
  logic          request_done [4];
  logic [8:0]    return_quad [4];
  logic [QW-1:0] in_flight [4];
  logic [3:0]    request;
  logic [3:0]    fifo_pop;
  logic [2:0]    fifo_count [4];
  logic [1:0]    fifo_write [4];
  logic [1:0]    fifo_read [4];
  logic [127:0]  fifo_head [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else if (job_done) begin
      started <= 1'b0;
    end else if (job_valid[0]) begin
      started <= 1'b1;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_part
    logic readable;

    assign readable = job_all[0] || ({1'b0, request_quad[part], 2'b11} < job_written[0]);
    assign request[part] = started && !request_done[part] && ul_rd_ready[part]
                        && (in_flight[part] < QW'(UL_QUEUE)) && readable;

    always_ff @(posedge clk) begin
      if (rst) begin
        ul_rd_valid[part] <= 1'b0;
        in_flight[part] <= '0;
      end else begin
        ul_rd_valid[part] <= request[part];
        if (request[part] && !fifo_pop[part]) begin
          in_flight[part] <= in_flight[part] + 1'b1;
        end else if (fifo_pop[part] && !request[part]) begin
          in_flight[part] <= in_flight[part] - 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!started) begin
        request_quad[part] <= job_first[0];
        request_done[part] <= 1'b0;
        return_quad[part] <= {1'b0, job_first[0]};
      end else begin
        if (request[part]) begin
          request_quad[part] <= request_quad[part] + 8'd1;
          request_done[part] <= request_quad[part] == job_last[0];
        end
        if (ul_data_valid[part]) begin
          return_quad[part] <= return_quad[part] + 9'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (request[part]) begin
        ul_rd_addr[8*part +: 8] <= request_quad[part];
      end
    end

    // return fifo, one clock gate per entry
    logic [127:0] fifo_entry [4];

    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      logic         entry_clk;
      logic [127:0] entry_data;

      wga_clock_gate u_gate (
        .clk(clk),
        .enable(ul_data_valid[part] && (fifo_write[part] == entry[1:0])),
        .reset(rst),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= ul_data[128*part +: 128];
      end

      assign fifo_entry[entry] = entry_data;
    end

    assign fifo_head[part] = fifo_entry[fifo_read[part]];

    always_ff @(posedge clk) begin
      if (rst) begin
        fifo_count[part] <= '0;
        fifo_write[part] <= '0;
        fifo_read[part] <= '0;
      end else begin
        if (ul_data_valid[part]) begin
          fifo_write[part] <= fifo_write[part] + 2'd1;
        end
        if (fifo_pop[part]) begin
          fifo_read[part] <= fifo_read[part] + 2'd1;
        end
        if (ul_data_valid[part] && !fifo_pop[part]) begin
          fifo_count[part] <= fifo_count[part] + 3'd1;
        end else if (fifo_pop[part] && !ul_data_valid[part]) begin
          fifo_count[part] <= fifo_count[part] - 3'd1;
        end
      end
    end

    always @(posedge clk) begin
      if (!rst && reset_seen) begin
        assert (in_flight[part] <= QW'(UL_QUEUE));
        assert (!ul_data_valid[part] || (fifo_count[part] < 3'd4) || fifo_pop[part]);
      end
    end
  end

  // quads leave partition-minor, edge words outside the job are zero
  logic [7:0]   out_quad;
  logic [1:0]   out_part;
  logic         send;
  logic [3:0]   keep;
  logic [127:0] out_word;

  assign send = started && (fifo_count[out_part] != 3'd0) && (!out_valid || grad_ready);
  assign job_done = send && (out_part == 2'd3) && (out_quad == job_last[0]);
  assign out_word = fifo_head[out_part];

  for (genvar part = 0; part < 4; part++) begin : g_pop
    assign fifo_pop[part] = send && (out_part == 2'(part));
  end

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      keep[word] = ((out_quad != job_first[0]) || job_keep_first[0][word])
                && ((out_quad != job_last[0]) || job_keep_last[0][word]);
    end
  end

  always_ff @(posedge clk) begin
    if (!started) begin
      out_quad <= job_first[0];
      out_part <= '0;
    end else if (send) begin
      out_part <= out_part + 2'd1;
      if (out_part == 2'd3) begin
        out_quad <= out_quad + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (send) begin
      out_valid <= 1'b1;
    end else if (grad_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      for (int word = 0; word < 4; word++) begin
        grad_data[32*word +: 32] <= keep[word] ? out_word[32*word +: 32] : 32'd0;
      end
    end
  end

  assign grad_valid = out_valid && !rst;

  // quads read from all four partitions, for the next-job word rule
  logic [8:0] low_pair [2];

  assign low_pair[0] = (return_quad[0] < return_quad[1]) ? return_quad[0] : return_quad[1];
  assign low_pair[1] = (return_quad[2] < return_quad[3]) ? return_quad[2] : return_quad[3];

  always_ff @(posedge clk) begin
    if (job_done) begin
      head_retired <= {1'b0, job_valid[1] ? job_first[1] : push_first_quad};
    end else if (!started) begin
      head_retired <= {1'b0, job_first[0]};
    end else begin
      head_retired <= (low_pair[0] < low_pair[1]) ? low_pair[0] : low_pair[1];
    end
  end

endmodule
