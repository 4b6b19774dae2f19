module wga_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ring packet
  localparam int PADS = 4;
  localparam int FLITS = 6 + PADS;
  localparam int READ_FLIT = 3 + PADS;
  localparam int TAIL_FLIT = 5 + PADS;
  localparam int STATUS_ACCEPTED = 1;
  localparam int STATUS_REFUSED = 2;

  // registers
  localparam logic [7:0] CTRL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] PERF_POSITIONS = 8'h03;
  localparam logic [7:0] PERF_SPAN = 8'h04;
  localparam logic [7:0] CHANNELS = 8'h10;
  localparam logic [7:0] KERNEL = 8'h11;
  localparam logic [7:0] INPUT = 8'h12;
  localparam logic [7:0] OUTPUT = 8'h13;
  localparam logic [7:0] BASE = 8'h14;
  localparam logic [7:0] START = 8'h15;

  // host limits
  localparam int RETRY_LIMIT = 3000;
  localparam int RING_TIMEOUT = 48;
  localparam int DRAIN_CYCLES = 1500;
  localparam int RESET_STRETCH = 16;
  localparam real SLOW_RING_PERIOD = 80.0;

  // the node takes its first header after a ring reset at the fourth
  // ring_clk edge after ring_rst_n rises, and needs the flit before it idle
  localparam int RING_RELEASE_EDGES = 4;

  logic clk;
  logic rst_n;
  logic load_valid;
  logic load_ready;
  logic [127:0] load_data;
  logic grad_valid;
  logic grad_ready;
  logic [127:0] grad_data;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  wga_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_data(load_data),
    .grad_valid(grad_valid),
    .grad_ready(grad_ready),
    .grad_data(grad_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "smoke";
  int seed = 1;
  real period_ns = 1.25;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 0.0;
  bit clocks_on = 1'b0;
  bit verbose = 1'b0;
  int errors = 0;

  // clocks
  initial begin
    clk = 1'b0;
    wait (clocks_on);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_on);
    #(ring_phase_ns);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // verdict
  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s (core cycle %0d, ring cycle %0d, %0.3f ns)", message, cycle, ring_cycle, $realtime);
    if (errors >= 10) begin
      finish_run();
    end
  endtask

  // case contents
  typedef struct packed {
    logic [7:0] kind;
    logic [7:0] address;
    logic [31:0] data;
  } command_t;

  command_t ring_commands[$];
  logic [127:0] load_beats[$];
  logic [127:0] expected_beats[$];
  longint figures[string];

  task automatic read_case(input string name);
    int file;
    int count;
    string line;
    string path;
    string figure;
    longint value;
    logic [7:0] address;
    logic [31:0] data;
    command_t command;
    logic [127:0] beat;

    ring_commands.delete();
    load_beats.delete();
    expected_beats.delete();
    figures.delete();
    path = {"tests/cases/", name, ".txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      finish_run();
    end

    while ($fgets(line, file) > 0) begin
      if (line.len() < 3 || line[0] == "#") begin
        continue;
      end
      case (line[0])
        "W", "N", "Q": begin
          count = $sscanf(line.substr(2, line.len() - 1), "%h %h", address, data);
          if (count != 2) fail({"bad line in ", path, ": ", line});
          command.kind = line[0];
          command.address = address;
          command.data = data;
          ring_commands.push_back(command);
        end
        "L", "E": begin
          count = $sscanf(line.substr(2, line.len() - 1), "%h", beat);
          if (count != 1) fail({"bad line in ", path, ": ", line});
          if (line[0] == "L") begin
            load_beats.push_back(beat);
          end else begin
            expected_beats.push_back(beat);
          end
        end
        "P": begin
          count = $sscanf(line.substr(2, line.len() - 1), "%s %d", figure, value);
          if (count != 2) fail({"bad line in ", path, ": ", line});
          figures[figure] = value;
        end
        default: fail({"bad line in ", path, ": ", line});
      endcase
    end
    $fclose(file);
    if (figures.exists("positions")) begin
      positions += figures["positions"];
    end
    $display("case %s: %0d ring commands, %0d load beats, %0d expected beats",
             name, ring_commands.size(), load_beats.size(), expected_beats.size());
  endtask

  bit load_run = 1'b0;
  bit load_wait_ready = 1'b0;
  int load_taken = 0;
  int grad_seen = 0;
  logic [7:0] last_job = 8'h00;
  longint positions = 0;

  // core reset monitor
  bit core_quiet = 1'b0;
  bit load_enable_sent = 1'b0;
  event core_reset_seen;

  initial begin
    forever begin
      @(negedge rst_n);
      load_enable_sent = 1'b0;
      load_run = 1'b0;
      last_job = 8'h00;
      positions = 0;
      repeat (3) @(posedge clk);
      core_quiet = 1'b1;
      expected_beats.delete();
      grad_seen = 0;
      -> core_reset_seen;
      wait (rst_n);
      repeat (RESET_STRETCH) @(posedge clk);
      core_quiet = 1'b0;
    end
  end

  // ring reset monitor
  bit ring_quiet = 1'b0;

  initial begin
    forever begin
      @(negedge ring_rst_n);
      repeat (3) @(posedge ring_clk);
      ring_quiet = 1'b1;
      wait (ring_rst_n);
      repeat (2) @(posedge ring_clk);
      ring_quiet = 1'b0;
    end
  end

  // load port
  bit load_move = 1'b0;
  bit load_ready_before = 1'b0;
  int hold_index = -1;
  bit hold_taken = 1'b0;
  bit hold_active = 1'b0;
  bit hold_follows = 1'b0;
  longint hold_cycle = 0;
  longint move_cycle = 0;
  int load_gap_percent = 0;

  initial begin
    load_valid = 1'b0;
    load_data = '0;
    forever begin
      @(negedge clk);
      if (load_move) begin
        if (load_taken == hold_index) begin
          hold_taken = 1'b1;
          hold_active = 1'b1;
          hold_follows = cycle == move_cycle + 1;
          hold_cycle = cycle;
        end
        move_cycle = cycle;
        load_taken++;
        load_valid = 1'b0;
      end
      if (!load_run) begin
        load_valid = 1'b0;
      end else if (!load_valid && load_taken < load_beats.size()) begin
        if ((!load_wait_ready || load_ready) && $urandom_range(99) >= load_gap_percent) begin
          load_valid = 1'b1;
          load_data = load_beats[load_taken];
          load_wait_ready = 1'b0;
        end
      end

      #(period_ns * 0.3);
      load_move = load_valid && load_ready;
      if (verbose && load_ready != load_ready_before) begin
        $display("%0d load_ready %0d, %0d beats taken", cycle, load_ready, load_taken + int'(load_move));
      end
      load_ready_before = load_ready;
      if (core_quiet && load_ready) begin
        fail("load_ready high during core reset");
      end
      if (hold_active && cycle >= hold_cycle + 2 && load_ready) begin
        fail("load_ready high while a header waits for a buffer that is not free");
        hold_active = 1'b0;
      end
      if (!load_enable_sent && load_ready && !core_quiet && rst_n && cycle > 4) begin
        fail("load_ready high with CTRL.LOAD_EN not set");
      end
    end
  end

  // gradient port
  bit grad_check = 1'b0;
  bit grad_hold_low = 1'b0;
  int grad_take_limit = -1;
  int grad_stall_percent = 0;
  bit grad_offered = 1'b0;
  logic [127:0] grad_offered_data = '0;

  initial begin
    grad_ready = 1'b0;
    forever begin
      @(negedge clk);
      grad_ready = grad_check && !grad_hold_low && (grad_take_limit < 0 || grad_seen < grad_take_limit) &&
                   $urandom_range(99) >= grad_stall_percent;

      #(period_ns * 0.3);
      if (core_quiet && grad_valid) begin
        fail("grad_valid high during core reset");
      end
      if (grad_offered && !core_quiet && rst_n && (!grad_valid || grad_data !== grad_offered_data)) begin
        fail($sformatf("gradient beat %h withdrawn before it was taken", grad_offered_data));
      end
      grad_offered = grad_valid && !grad_ready;
      grad_offered_data = grad_data;
      if (grad_valid && grad_ready) begin
        if (grad_seen >= expected_beats.size()) begin
          fail($sformatf("extra gradient beat %h", grad_data));
        end else if (grad_data !== expected_beats[grad_seen]) begin
          fail($sformatf("gradient beat %0d is %h, expected %h", grad_seen, grad_data, expected_beats[grad_seen]));
        end
        grad_seen++;
      end
    end
  end

  // a core reset may withdraw an offered beat
  always @(negedge rst_n) grad_offered = 1'b0;

  // ring output frames
  logic [16*16-1:0] frame_flits[$];
  int frame_lengths[$];
  logic [16*16-1:0] frame_now = '0;
  int frame_length = 0;

  initial begin
    forever begin
      @(negedge ring_clk);
      #(ring_period_ns * 0.3);
      if (ring_quiet && ring_out_valid) begin
        fail("ring_out_valid high during ring reset");
      end
      if (ring_out_valid) begin
        if (frame_length < 16) begin
          frame_now[16*frame_length +: 16] = ring_out_data;
        end
        frame_length++;
      end else if (frame_length > 0) begin
        frame_flits.push_back(frame_now);
        frame_lengths.push_back(frame_length);
        frame_now = '0;
        frame_length = 0;
      end
    end
  end

  // ring host
  logic [15:0] packet[FLITS];
  bit ring_reset_armed = 1'b0;
  int ring_reset_flit = 0;
  bit ring_reset_keep_sending = 1'b0;
  real ring_reset_ns = 15.0;
  longint ring_release_cycle = 0;
  bit core_reset_armed = 1'b0;
  int core_reset_flit = 0;
  int core_reset_cycles = 1;
  real core_reset_delay_ns = 0.0;
  int truncate_flit = -1;
  int fragment_length = 0;
  longint packet_first_cycle = 0;

  task automatic pulse_core_reset(input int width, input real delay_ns);
    #(delay_ns);
    rst_n = 1'b0;
    #(real'(width) * period_ns);
    rst_n = 1'b1;
  endtask

  real ring_reset_delay_ns = 1.3;

  task automatic pulse_ring_reset();
    #(ring_reset_delay_ns);
    ring_rst_n = 1'b0;
    #(ring_reset_ns);
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
  endtask

  task automatic send_packet(input bit write, input logic [7:0] address, input logic [31:0] data);
    bit sending;
    bit cut;

    cut = ring_reset_armed;
    packet[0] = {write, 2'b00, 5'd0, address};
    packet[1] = write ? data[15:0] : 16'h0000;
    packet[2] = write ? data[31:16] : 16'h0000;
    for (int i = 3; i < FLITS; i++) begin
      packet[i] = 16'h0000;
    end
    if (write && address == CTRL && data[0]) begin
      load_enable_sent = 1'b1;
    end
    if (frame_flits.size() != 0 && fragment_length == 0) begin
      fail("ring frame returned with no packet outstanding");
      frame_flits.delete();
      frame_lengths.delete();
    end

    sending = 1'b1;
    @(negedge ring_clk);
    while (ring_cycle < packet_first_cycle) begin
      @(negedge ring_clk);
    end
    packet_first_cycle = 0;
    for (int i = 0; i < FLITS; i++) begin
      if (!sending) begin
        break;
      end
      if (i > 0) begin
        @(negedge ring_clk);
      end
      if (cut && i == ring_reset_flit + 1 && !ring_reset_keep_sending) begin
        sending = 1'b0;
      end
      if (truncate_flit >= 0 && i == truncate_flit + 1) begin
        sending = 1'b0;
      end
      if (ring_reset_armed && i == ring_reset_flit) begin
        ring_reset_armed = 1'b0;
        fork
          pulse_ring_reset();
        join_none
      end
      if (core_reset_armed && i == core_reset_flit) begin
        core_reset_armed = 1'b0;
        fork
          pulse_core_reset(core_reset_cycles, core_reset_delay_ns);
        join_none
      end
      ring_in_valid = sending;
      ring_in_data = sending ? packet[i] : 16'h0000;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
    truncate_flit = -1;
  endtask

  // returned frame
  // the fragment of a packet cut just before may still arrive ahead of it
  task automatic receive_packet(input bit write, output int status, output logic [31:0] read_data);
    logic [16*16-1:0] flits;
    int length;
    int waited;

    status = -1;
    read_data = '0;
    waited = 0;
    if (fragment_length > 0) begin
      while (frame_flits.size() == 0 && waited < RING_TIMEOUT) begin
        @(negedge ring_clk);
        waited++;
      end
      if (frame_flits.size() == 0 || frame_lengths[0] != fragment_length) begin
        fail($sformatf("a packet cut after %0d flits returned %0d flits", fragment_length,
                       frame_flits.size() > 0 ? frame_lengths[0] : 0));
      end else begin
        void'(frame_flits.pop_front());
        void'(frame_lengths.pop_front());
      end
      fragment_length = 0;
      waited = 0;
    end
    while (frame_flits.size() == 0 && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (frame_flits.size() == 0) begin
      return;
    end

    flits = frame_flits.pop_front();
    length = frame_lengths.pop_front();
    if (length != FLITS) begin
      fail($sformatf("ring frame of %0d flits returned for a packet of %0d", length, FLITS));
      return;
    end
    if (flits[15:0] !== {packet[0][15:13], 5'd31, packet[0][7:0]}) begin
      fail($sformatf("returned header %h, sent %h", flits[15:0], packet[0]));
    end
    for (int i = 1; i < READ_FLIT; i++) begin
      if (flits[16*i +: 16] !== packet[i]) begin
        fail($sformatf("returned flit %0d is %h, sent %h", i, flits[16*i +: 16], packet[i]));
      end
    end
    if (write && flits[16*READ_FLIT +: 32] !== 32'h0) begin
      fail($sformatf("write packet returned data flits %h", flits[16*READ_FLIT +: 32]));
    end
    if (flits[16*TAIL_FLIT+2 +: 14] !== 14'h0) begin
      fail($sformatf("tail flit %h has bits set above the status", flits[16*TAIL_FLIT +: 16]));
    end
    read_data = flits[16*READ_FLIT +: 32];
    status = int'(flits[16*TAIL_FLIT +: 2]);
    if (frame_flits.size() != 0) begin
      fail("more than one ring frame returned for one packet");
      frame_flits.delete();
      frame_lengths.delete();
    end
  endtask

  // callers hand their packets to one host process, because tasks with
  // delays are inlined into every calling process and the build grows
  bit host_write;
  bit host_receive;
  logic [7:0] host_address;
  logic [31:0] host_data;
  int host_status;
  logic [31:0] host_read_data;
  int host_requests = 0;
  int host_answers = 0;

  initial begin
    forever begin
      wait (host_requests != host_answers);
      send_packet(host_write, host_address, host_data);
      host_status = -1;
      host_read_data = '0;
      if (host_receive) begin
        receive_packet(host_write, host_status, host_read_data);
      end
      if (verbose) begin
        $display("%0d ring %s %h %h status %0d read %h", cycle, host_write ? "write" : "read", host_address,
                 host_data, host_status, host_read_data);
      end
      if (host_write && host_address == CTRL && !host_data[0] && host_status == STATUS_ACCEPTED) begin
        load_enable_sent = 1'b0;
      end
      host_answers++;
    end
  end

  task automatic host_call(input bit write, input logic [7:0] address, input logic [31:0] data, input bit receive);
    host_write = write;
    host_address = address;
    host_data = data;
    host_receive = receive;
    host_requests++;
    wait (host_answers == host_requests);
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output int status, output logic [31:0] read_data);
    host_call(write, address, data, 1'b1);
    status = host_status;
    read_data = host_read_data;
  endtask

  bit ring_abort = 1'b0;

  // shadow of writable registers
  logic [31:0] written[logic [7:0]];

  function automatic logic [31:0] register_mask(input logic [7:0] address);
    case (address)
      CTRL: return 32'h0000_0001;
      CHANNELS: return 32'h0000_01ff;
      KERNEL: return 32'h0007_7377;
      INPUT: return 32'h0000_ffff;
      OUTPUT: return 32'h00ff_ffff;
      BASE: return 32'h0000_03ff;
      default: return 32'h0000_0000;
    endcase
  endfunction

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    int status;
    logic [31:0] read_data;

    for (int attempt = 0; attempt < RETRY_LIMIT; attempt++) begin
      if (ring_abort) begin
        return;
      end
      ring_access(1'b1, address, data, status, read_data);
      if (status == STATUS_ACCEPTED) begin
        if (register_mask(address) != 0) begin
          written[address] = data & register_mask(address);
        end
        if (address == START) begin
          last_job = data[7:0];
        end
        return;
      end
      if (status != STATUS_REFUSED) begin
        fail($sformatf("write of %h to register %h returned status %0d", data, address, status));
        return;
      end
      repeat ($urandom_range(3)) @(negedge ring_clk);
    end
    fail($sformatf("write of %h to register %h refused %0d times", data, address, RETRY_LIMIT));
  endtask

  task automatic ring_write_refused(input logic [7:0] address, input logic [31:0] data);
    int status;
    logic [31:0] read_data;

    ring_access(1'b1, address, data, status, read_data);
    if (status != STATUS_REFUSED) begin
      fail($sformatf("write of %h to register %h returned status %0d, expected refused", data, address, status));
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] read_data);
    int status;

    ring_access(1'b0, address, 32'h0, status, read_data);
    if (status != STATUS_ACCEPTED) begin
      fail($sformatf("read of register %h returned status %0d", address, status));
    end
  endtask

  task automatic ring_read_check(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] read_data;

    ring_read(address, read_data);
    if (read_data !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, read_data, expected));
    end
  endtask

  // read while the core leaves reset
  task automatic ring_read_retry(input logic [7:0] address, output logic [31:0] read_data);
    int status;

    for (int attempt = 0; attempt < RETRY_LIMIT; attempt++) begin
      ring_access(1'b0, address, 32'h0, status, read_data);
      if (status == STATUS_ACCEPTED) begin
        return;
      end
      if (status != STATUS_REFUSED) begin
        fail($sformatf("read of register %h returned status %0d", address, status));
        return;
      end
    end
    fail($sformatf("read of register %h refused %0d times", address, RETRY_LIMIT));
  endtask

  task automatic run_command(input command_t command);
    case (command.kind)
      "W": ring_write(command.address, command.data);
      "N": ring_write_refused(command.address, command.data);
      "Q": ring_read_check(command.address, command.data);
      default: fail("unknown ring command");
    endcase
  endtask

  // streams
  bit ring_done = 1'b0;

  task automatic run_ring_commands();
    ring_done = 1'b0;
    foreach (ring_commands[i]) begin
      if (ring_abort) begin
        break;
      end
      run_command(ring_commands[i]);
    end
    ring_done = 1'b1;
  endtask

  task automatic start_streams(input int load_gap, input int grad_stall);
    load_gap_percent = load_gap;
    grad_stall_percent = grad_stall;
    load_taken = 0;
    grad_seen = 0;
    ring_abort = 1'b0;
    load_run = 1'b1;
    grad_check = 1'b1;
  endtask

  task automatic wait_streams();
    wait (ring_done && load_taken == load_beats.size() && grad_seen >= expected_beats.size());
  endtask

  // end of a case
  task automatic finish_case();
    logic [31:0] status;
    logic [31:0] counted;
    logic [31:0] span;

    grad_stall_percent = 0;
    grad_hold_low = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk);
    ring_read(STATUS, status);
    if (status[2:0] !== 3'b000 || status[15:8] !== last_job) begin
      fail($sformatf("STATUS reads %h at the end, expected job %h and idle", status, last_job));
    end
    ring_read(PERF_POSITIONS, counted);
    ring_read(PERF_SPAN, span);
    if (longint'(counted) != positions) begin
      fail($sformatf("PERF_POSITIONS reads %0d, the cases broadcast %0d", counted, positions));
    end
    if (span < counted || longint'(span) > cycle) begin
      fail($sformatf("PERF_SPAN reads %0d for %0d positions in %0d cycles", span, counted, cycle));
    end
  endtask

  // status polling
  // a poll takes about 100 cycles, so an unload shows once 200 beats have left
  task automatic poll_status();
    logic [31:0] status;
    bit unload_seen;
    int first_beat;

    unload_seen = 1'b0;
    first_beat = grad_seen;
    while (load_taken < load_beats.size() || grad_seen < expected_beats.size()) begin
      ring_read(STATUS, status);
      if (status[15:8] !== last_job || status[31:16] !== 16'h0 || status[7:3] !== 5'h0) begin
        fail($sformatf("STATUS reads %h while job %h runs", status, last_job));
      end
      unload_seen |= status[2];
    end
    if (grad_seen - first_beat >= 200 && !unload_seen) begin
      fail($sformatf("STATUS never showed an unload while %0d beats left", grad_seen - first_beat));
    end
  endtask

  task automatic run_case(input string name, input int load_gap, input int grad_stall, input bit poll = 1'b0);
    read_case(name);
    start_streams(load_gap, grad_stall);
    run_ring_commands();
    if (poll) begin
      poll_status();
    end
    wait_streams();
    finish_case();
  endtask

  // start-up
  task automatic power_on();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    clocks_on = 1'b1;
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #2.9;
    ring_rst_n = 1'b1;
    #3.7;
    rst_n = 1'b1;
    repeat (RING_RELEASE_EDGES + 2) @(posedge ring_clk);

    // frames seen before the ring reset acted are not judged
    frame_flits.delete();
    frame_lengths.delete();
    frame_length = 0;
  endtask

  // runs
  task automatic test_workload();
    logic [31:0] counted;
    logic [31:0] span;

    run_case("workload", 0, 0);
    if (!figures.exists("positions")) begin
      fail("the workload case gives no positions figure");
    end
    ring_read(PERF_POSITIONS, counted);
    ring_read(PERF_SPAN, span);
    if (span != 0) begin
      $display("FIGURE positions_per_cycle %.4f", real'(counted) / real'(span));
    end
  endtask

  task automatic test_backpressure();
    read_case("next_job_shape");
    start_streams(20, 0);
    fork
      run_ring_commands();
      begin
        wait (grad_seen >= 3);
        grad_hold_low = 1'b1;
        repeat (3000) @(posedge clk);
        grad_hold_low = 1'b0;
      end
    join
    wait_streams();
    finish_case();
  endtask

  task automatic start_ring_stream();
    ring_abort = 1'b0;
    ring_done = 1'b0;
    fork
      run_ring_commands();
    join_none
  endtask

  task automatic stop_ring_stream();
    ring_abort = 1'b1;
    wait (ring_done);
    ring_abort = 1'b0;
  endtask

  task automatic check_reset_values();
    logic [31:0] value;

    ring_read_retry(STATUS, value);
    if (value !== 32'h0) begin
      fail($sformatf("STATUS reads %h after a core reset", value));
    end
    ring_read_check(CTRL, 32'h0000_0000);
    ring_read_check(CHANNELS, 32'h0000_0001);
    ring_read_check(KERNEL, 32'h0000_0111);
    ring_read_check(INPUT, 32'h0000_0101);
    ring_read_check(OUTPUT, 32'h0001_0101);
    ring_read_check(BASE, 32'h0000_0000);
    ring_read_check(PERF_POSITIONS, 32'h0000_0000);
    ring_read_check(PERF_SPAN, 32'h0000_0000);
  endtask

  // core reset in mid-traffic
  task automatic core_reset_round(input int width, input int flit, input int loads, input int beats);
    int status;
    logic [31:0] read_data;

    read_case("collisions");
    start_streams(0, 0);
    start_ring_stream();
    wait (load_taken >= loads && grad_seen >= beats);
    stop_ring_stream();

    core_reset_cycles = width;
    core_reset_flit = flit;
    core_reset_delay_ns = 5.4;
    core_reset_armed = 1'b1;
    ring_access(1'b1, START, 32'h0000_00a0 + width, status, read_data);
    if (status != STATUS_ACCEPTED && status != STATUS_REFUSED) begin
      fail($sformatf("START write cut by a %0d cycle core reset returned status %0d", width, status));
    end
    wait (rst_n);
    check_reset_values();
  endtask

  // core reset at one cycle of a START handshake
  task automatic start_reset_round(input int width, input int offset);
    int status;
    logic [31:0] read_data;
    logic [31:0] value;
    logic [7:0] job;

    job = 8'h20 + 8'(offset) + 8'(width);
    core_reset_cycles = width;
    core_reset_flit = 2;
    core_reset_delay_ns = ring_period_ns / 2.0 + real'(offset) * period_ns + 0.3;
    core_reset_armed = 1'b1;
    ring_access(1'b1, START, {24'h0, job}, status, read_data);
    if (status != STATUS_ACCEPTED && status != STATUS_REFUSED) begin
      fail($sformatf("START cut by a %0d cycle core reset at cycle %0d of its handshake returned status %0d",
                     width, offset, status));
    end
    wait (rst_n);
    ring_read_retry(STATUS, value);
    if (value[15:8] != 8'h00 && (value[15:8] != job || status != STATUS_ACCEPTED)) begin
      fail($sformatf("STATUS reads %h after START %h returned status %0d and a %0d cycle core reset at cycle %0d",
                     value, job, status, width, offset));
    end
  endtask

  task automatic start_reset_sweep(input int width, input int step);
    for (int offset = 0; offset < 48; offset += step) begin
      start_reset_round(width, offset);
    end
  endtask

  // second core reset while a request is up
  task automatic double_reset_sweep();
    int status;
    logic [31:0] read_data;

    for (int delay = 0; delay < 10; delay++) begin
      fork
        pulse_core_reset(4, 0.3);
      join_none
      wait (!rst_n);
      wait (rst_n);
      repeat (delay) @(negedge ring_clk);
      core_reset_cycles = 16;
      core_reset_flit = 2;
      core_reset_delay_ns = 5.0 + real'(2 + 8 * (delay % 2)) * period_ns + 0.3;
      core_reset_armed = 1'b1;
      ring_access(1'b1, CHANNELS, 32'h0000_0100 + delay, status, read_data);
      if (status != STATUS_ACCEPTED && status != STATUS_REFUSED) begin
        fail($sformatf("write cut by a second core reset %0d ring cycles after the first returned status %0d", delay, status));
      end
      wait (rst_n);
      ring_write(CHANNELS, 32'h0000_0010 + delay);
      ring_read_check(CHANNELS, 32'h0000_0010 + delay);
    end
  endtask

  task automatic pulse_core_reset_after(input int cycles);
    repeat (cycles) @(negedge clk);
    pulse_core_reset(1, 0.0);
  endtask

  // core resets that fit between two ring edges
  // only the echo of the core reset indication lets the ring side see such a
  // reset, and the packet at the next ring edge must then be refused
  task automatic slow_ring_reset_sweep();
    int status;
    logic [31:0] read_data;
    logic [31:0] value;
    bit write;
    string kind;
    real normal_period_ns;

    normal_period_ns = ring_period_ns;
    ring_period_ns = SLOW_RING_PERIOD;
    repeat (2) @(posedge ring_clk);

    for (int round = 0; round < 8; round++) begin
      write = round[0];
      kind = write ? "write" : "read";
      @(posedge ring_clk);
      fork
        pulse_core_reset_after(1 + 8 * round);
      join_none
      ring_access(write, write ? CHANNELS : STATUS, 32'h0000_0020 + round, status, read_data);
      if (status != STATUS_REFUSED) begin
        fail($sformatf("%s sampled at the first ring edge after a core reset in cycle %0d of the ring cycle returned status %0d",
                       kind, 1 + 8 * round, status));
      end
      ring_read_retry(STATUS, value);
      if (value !== 32'h0) begin
        fail($sformatf("STATUS reads %h after a core reset", value));
      end
      ring_read_check(CHANNELS, 32'h0000_0001);
    end

    for (int offset = 0; offset < 208; offset += (offset < 8) ? 2 : 16) begin
      start_reset_round(1, offset);
    end

    ring_period_ns = normal_period_ns;
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic test_core_reset();
    int status;
    logic [31:0] read_data;

    core_reset_round(1, 2, 150, 0);
    core_reset_round(4, 5, 0, 5);
    start_reset_sweep(1, 1);
    start_reset_sweep(4, 1);
    start_reset_sweep(40, 4);
    double_reset_sweep();
    slow_ring_reset_sweep();

    read_case("collisions");
    start_streams(0, 0);
    start_ring_stream();
    wait (load_taken >= 400 && grad_seen >= 1);
    stop_ring_stream();

    fork
      pulse_core_reset(40, 0.4);
    join_none
    @(core_reset_seen);
    read_case("smoke");
    load_wait_ready = 1'b1;
    grad_take_limit = expected_beats.size() - 1;
    start_streams(0, 0);
    if (ring_commands.size() == 0 || ring_commands[0].kind != "W") begin
      fail("the smoke case does not open with a write");
    end
    ring_access(1'b1, ring_commands[0].address, ring_commands[0].data, status, read_data);
    if (status != STATUS_REFUSED) begin
      fail($sformatf("write during a core reset returned status %0d, expected refused", status));
    end
    run_ring_commands();
    check_last_beat_status();
    wait_streams();
    finish_case();
  endtask

  // last gradient beat held at the port
  task automatic check_last_beat_status();
    logic [31:0] status;

    wait (grad_seen == grad_take_limit);
    do begin
      @(negedge clk);
    end while (!grad_valid);
    ring_read(STATUS, status);
    if (status[2] !== 1'b1 || status[15:8] !== last_job) begin
      fail($sformatf("STATUS reads %h while the last gradient beat of job %h waits, expected the unload in progress",
                     status, last_job));
    end

    grad_take_limit = -1;
    wait (grad_seen == expected_beats.size());
    ring_read(STATUS, status);
    if (status[2] !== 1'b0) begin
      fail($sformatf("STATUS reads %h after the last gradient beat was taken, expected no unload", status));
    end
  endtask

  // packet cut by a ring reset
  // only a reset near the tail lets the whole frame through
  task automatic check_lost_packet(input int flit);
    if (!ring_reset_keep_sending || flit >= 6) begin
      repeat (2) @(negedge ring_clk);
      #(ring_period_ns * 0.4);
    end
    while (frame_flits.size() != 0) begin
      void'(frame_flits.pop_front());
      if (frame_lengths.pop_front() >= FLITS && flit < FLITS - 2) begin
        fail($sformatf("packet caught by a ring reset at flit %0d returned whole", flit));
      end
    end
  endtask

  task automatic ring_reset_rounds(input logic [31:0] data);
    int status;
    logic [31:0] read_data;

    for (int flit = 0; flit < FLITS; flit++) begin
      ring_reset_flit = flit;
      ring_reset_keep_sending = flit % 2;
      ring_reset_ns = ring_reset_keep_sending ? 11.0 : 17.0 + real'(flit);
      ring_reset_armed = 1'b1;
      host_call(1'b1, START, data, 1'b0);
      wait (ring_rst_n);
      check_lost_packet(flit);

      packet_first_cycle = ring_release_cycle + RING_RELEASE_EDGES - 1;
      ring_access(1'b1, START, data, status, read_data);
      if (status == STATUS_ACCEPTED) begin
        last_job = data[7:0];
      end else if (status != STATUS_REFUSED) begin
        fail($sformatf("first packet after a ring reset at flit %0d returned status %0d", flit, status));
      end
    end
  endtask

  // valid falling after each flit
  // a cut at flit 2 leaves its request open, so the repeat must be refused
  task automatic truncation_sweep();
    logic [31:0] data;
    int status;
    logic [31:0] read_data;

    for (int flit = 0; flit < FLITS - 1; flit++) begin
      data = 32'h0000_0200 + flit;
      truncate_flit = flit;
      host_call(1'b1, BASE, data, 1'b0);
      fragment_length = flit + 1;
      ring_access(1'b1, BASE, data, status, read_data);
      if ((flit < 2 && status != STATUS_ACCEPTED) || (flit == 2 && status != STATUS_REFUSED)) begin
        fail($sformatf("write sent again at once after a cut at flit %0d returned status %0d", flit, status));
      end
      if (status == STATUS_ACCEPTED) begin
        written[BASE] = data & register_mask(BASE);
      end else begin
        ring_write(BASE, data);
      end
      ring_read_check(BASE, data & register_mask(BASE));
    end
  endtask

  // ring reset at each cycle of a write handshake
  task automatic handshake_ring_reset_sweep();
    logic [31:0] data;
    int status;
    logic [31:0] read_data;

    for (int offset = 0; offset < 24; offset++) begin
      data = 32'h0000_0300 + offset;
      ring_reset_flit = 2;
      ring_reset_keep_sending = 1'b0;
      ring_reset_ns = 10.0;
      ring_reset_delay_ns = 5.0 + real'(offset) * period_ns + 0.2;
      ring_reset_armed = 1'b1;
      host_call(1'b1, BASE, data, 1'b0);
      wait (ring_rst_n);
      check_lost_packet(2);

      packet_first_cycle = ring_release_cycle + RING_RELEASE_EDGES - 1;
      ring_access(1'b1, BASE, data, status, read_data);
      if (status == STATUS_ACCEPTED) begin
        written[BASE] = data & register_mask(BASE);
      end else if (status == STATUS_REFUSED) begin
        ring_write(BASE, data);
      end else begin
        fail($sformatf("first packet after a ring reset at cycle %0d of a write handshake returned status %0d",
                       offset, status));
      end
      ring_read_check(BASE, data & register_mask(BASE));
    end
    ring_reset_delay_ns = 1.3;
  endtask

  task automatic test_ring_reset();
    int starts;

    read_case("padding_stride");
    start_streams(0, 0);
    ring_done = 1'b0;
    starts = 0;
    foreach (ring_commands[i]) begin
      if (ring_commands[i].kind == "W" && ring_commands[i].address == START) begin
        starts++;
        if (starts == 2) begin
          ring_reset_rounds(ring_commands[i].data);
        end
      end
      run_command(ring_commands[i]);
    end
    truncation_sweep();
    handshake_ring_reset_sweep();
    ring_done = 1'b1;
    wait_streams();
    finish_case();

    foreach (written[address]) begin
      ring_read_check(address, written[address]);
    end
  endtask

  function automatic int count_chunks();
    int chunks;
    int index;

    chunks = 0;
    index = 0;
    while (index < load_beats.size()) begin
      if (load_beats[index][3:0] inside {[1:4]} && load_beats[index][5]) begin
        chunks++;
      end
      index += 1 + int'(load_beats[index][40:32]);
    end
    return chunks;
  endfunction

  // the sequencer takes the buffers in turn from reset on, so the sides of a
  // replayed stream follow on from the chunks loaded before it
  task automatic set_sides(input int chunks);
    int index;

    index = 0;
    while (index < load_beats.size()) begin
      if (load_beats[index][3:0] inside {[1:4]}) begin
        load_beats[index][4] = chunks[0];
        if (load_beats[index][5]) begin
          chunks++;
        end
      end
      index += 1 + int'(load_beats[index][40:32]);
    end
  endtask

  // every chunk committed by a header without data beats
  task automatic append_split_commits(input logic [127:0] beats[$]);
    logic [127:0] header;
    int index;
    int length;

    index = 0;
    while (index < beats.size()) begin
      header = beats[index];
      length = int'(header[40:32]);
      load_beats.push_back(header & ~(128'h1 << 5));
      for (int i = 1; i <= length; i++) begin
        load_beats.push_back(beats[index + i]);
      end
      if (header[3:0] inside {[1:4]} && header[5]) begin
        load_beats.push_back({96'h0, 32'h20} | (header & 128'h1f));
      end
      index += 1 + length;
    end
  endtask

  // the copy opens with an empty burst of an undefined kind, and every chunk
  // of it is committed by a header without data beats
  task automatic append_copy(input logic [127:0] beats[$], input logic [127:0] expected[$]);
    load_beats.push_back(128'h0);
    append_split_commits(beats);
    foreach (expected[i]) begin
      expected_beats.push_back(expected[i]);
    end
    if (figures.exists("positions")) begin
      positions += figures["positions"];
    end
  endtask

  // chunk 1 into side B ahead of chunk 0 into side A, so that the first
  // header of chunk 2 follows the commit of side A in the next beat
  task automatic swap_first_chunks(output int behind);
    logic [127:0] header;
    logic [127:0] swapped[$];
    int ends[3];
    int index;
    int chunk;

    behind = -1;
    ends[0] = 0;
    index = 0;
    chunk = 0;
    while (chunk < 2 && index < load_beats.size()) begin
      header = load_beats[index];
      index += 1 + int'(header[40:32]);
      if (header[3:0] inside {[1:4]} && header[5]) begin
        if (header[4] != chunk[0]) begin
          fail($sformatf("chunk %0d of the stream is committed to side %0d", chunk, header[4]));
        end
        chunk++;
        ends[chunk] = index;
      end
    end
    if (chunk < 2 || ends[2] >= load_beats.size()) begin
      fail("the stream has no third chunk");
      return;
    end

    for (int i = ends[1]; i < ends[2]; i++) begin
      swapped.push_back(load_beats[i]);
    end
    for (int i = 0; i < ends[1]; i++) begin
      swapped.push_back(load_beats[i]);
    end
    for (int i = 0; i < ends[2]; i++) begin
      load_beats[i] = swapped[i];
    end
    behind = ends[2];
  endtask

  task automatic watch_header(input int index);
    hold_index = index;
    hold_taken = 1'b0;
    hold_active = 1'b0;
    hold_follows = 1'b0;
  endtask

  // the header must have waited from two cycles after it was taken until the
  // job starts, since side A cannot be free before its chunk has run
  task automatic run_held_commands();
    ring_done = 1'b0;
    foreach (ring_commands[i]) begin
      if (hold_index >= 0 && ring_commands[i].kind == "W" && ring_commands[i].address == START) begin
        if (!hold_taken) begin
          fail("the header behind the commit of side A was not taken before the job started");
        end else if (!hold_follows) begin
          fail("the header behind the commit of side A was not taken in the cycle after it");
        end
        watch_header(-1);
      end
      run_command(ring_commands[i]);
    end
    ring_done = 1'b1;
  endtask

  task automatic test_forwarding();
    logic [127:0] beats[$];
    int chunks;
    int behind;

    // commit by the last data beat
    read_case("forwarding");
    chunks = count_chunks();
    swap_first_chunks(behind);
    watch_header(behind);
    start_streams(0, 0);
    run_held_commands();
    wait_streams();
    finish_case();

    // commit by a header without data beats
    read_case("forwarding");
    beats = load_beats;
    load_beats.delete();
    append_split_commits(beats);
    set_sides(chunks);
    swap_first_chunks(behind);
    watch_header(behind);
    start_streams(0, 0);
    run_held_commands();
    wait_streams();
    finish_case();
  endtask

  task automatic test_registers();
    logic [7:0] running;
    logic [7:0] pending;
    int chunks;

    run_case("registers", 0, 0);
    chunks = count_chunks();

    running = last_job + 8'd1;
    pending = last_job + 8'd2;
    read_case("smoke");
    append_copy(load_beats, expected_beats);
    set_sides(chunks);
    start_streams(0, 0);
    load_run = 1'b0;
    foreach (ring_commands[i]) begin
      if (ring_commands[i].kind == "W" && ring_commands[i].address == START) begin
        ring_write(START, {24'h0, running});
      end else begin
        run_command(ring_commands[i]);
      end
    end
    ring_write(START, {24'h0, pending});
    ring_write_refused(START, {24'h0, pending + 8'd1});
    ring_read_check(STATUS, {16'h0, pending, 8'h03});
    ring_write(START, {24'h0, pending});
    ring_read_check(STATUS, {16'h0, pending, 8'h03});
    ring_done = 1'b1;
    load_run = 1'b1;
    wait_streams();
    finish_case();
  endtask

  function automatic logic [31:0] random_legal(input logic [7:0] address);
    logic [31:0] fields;

    case (address)
      CHANNELS: fields = $urandom_range(256, 1);
      KERNEL: fields = {13'h0, 3'($urandom_range(6)), 1'b0, 3'($urandom_range(6)), 2'b0,
                        2'($urandom_range(3, 1)), 1'b0, 3'($urandom_range(7, 1)), 1'b0, 3'($urandom_range(7, 1))};
      INPUT: fields = {16'h0, 8'($urandom_range(255, 1)), 8'($urandom_range(255, 1))};
      OUTPUT: fields = {8'h0, 8'($urandom_range(255, 1)), 8'($urandom_range(255, 1)), 8'($urandom_range(255, 1))};
      default: fields = $urandom_range(1023);
    endcase
    return fields | ($urandom() & ~register_mask(address));
  endfunction

  // ring_clk runs slightly slow here, so its phase sweeps the core period
  task automatic test_ring_phases();
    logic [127:0] beats[$];
    logic [127:0] expected[$];
    logic [7:0] address;
    logic [31:0] data;
    logic [7:0] addresses[5] = '{CHANNELS, KERNEL, INPUT, OUTPUT, BASE};

    read_case("smoke");
    beats = load_beats;
    expected = expected_beats;
    append_copy(beats, expected);
    hold_index = load_beats.size() + 1;
    append_copy(beats, expected);
    set_sides(0);
    start_streams(10, 10);

    // with no job started, the third header finds side A still ready

    foreach (ring_commands[i]) begin
      if (ring_commands[i].kind != "W" || ring_commands[i].address != START) begin
        run_command(ring_commands[i]);
      end
    end
    wait (hold_taken);
    repeat (400) @(posedge clk);
    hold_active = 1'b0;
    hold_index = -1;
    for (int job = 1; job <= 3; job++) begin
      ring_write(START, job);
    end
    ring_done = 1'b1;

    for (int i = 0; i < 60; i++) begin
      address = addresses[$urandom_range(4)];
      data = random_legal(address);
      ring_write(address, data);
      ring_read_check(address, data & register_mask(address));
    end
    wait_streams();
    finish_case();
  endtask

  task automatic run_main_test();
    case (test_name)
      "workload": test_workload();
      "short_blocks": run_case("short_blocks", 10, 10, 1'b1);
      "collisions": run_case("collisions", 0, 5, 1'b1);
      "forwarding": test_forwarding();
      "valid_rows": run_case("valid_rows", 10, 10, 1'b1);
      "specials": run_case("specials", 0, 0, 1'b1);
      "padding_stride": run_case("padding_stride", 15, 15, 1'b1);
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "registers": test_registers();
      "ring_phases": test_ring_phases();
      "smoke": run_case("smoke", 0, 0);
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase
  endtask

  // watchdog at about three times a passing run
  longint watchdog_cycles = 40000;

  initial begin
    wait (clocks_on);
    case (test_name)
      "core_reset": watchdog_cycles = 250000;
      "ring_reset", "registers", "ring_phases": watchdog_cycles = 60000;
      default: watchdog_cycles = 40000;
    endcase
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    while (cycle < watchdog_cycles) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog after %0d cycles: ring commands done %0d, load beats %0d of %0d, gradient beats %0d of %0d",
                   watchdog_cycles, ring_done, load_taken, load_beats.size(), grad_seen, expected_beats.size()));
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    foreach (test_name[i]) begin
      ring_phase_ns += 0.173 * real'(test_name[i]) + 0.29 * real'(seed);
    end
    while (ring_phase_ns >= 1.25) begin
      ring_phase_ns -= 1.25;
    end
    if (ring_phase_ns < 0.05 || (ring_phase_ns > 0.575 && ring_phase_ns < 0.675) || ring_phase_ns > 1.2) begin
      ring_phase_ns += 0.3;
    end
    if (test_name == "ring_phases") begin
      ring_period_ns = 10.0125;
    end
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns from %0.3f ns", test_name, seed, period_ns, ring_period_ns, ring_phase_ns);

    power_on();
    run_main_test();
    finish_run();
  end

endmodule
