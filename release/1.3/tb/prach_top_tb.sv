// Self-checking testbench of prach_top, driven by the generated test cases
`timescale 1ns/1ps

module prach_top_tb;

  import prach_pkg::*;

  // case storage
  localparam int SCRIPT_DEPTH = 8192;
  localparam int RX_DEPTH = OCCASION_WORDS * 64;
  localparam int EXPECT_DEPTH = 16384;
  localparam int MAX_SENDS = 512;
  localparam logic [63:0] UNFILLED = 64'hFFFF_FFFF_FFFF_FFFF;

  // script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_SEND = 8'h03;
  localparam logic [7:0] OP_WAIT = 8'h04;
  localparam logic [7:0] OP_WAIT_WORDS = 8'h05;
  localparam logic [7:0] OP_READY_MODE = 8'h06;
  localparam logic [7:0] OP_START_AT = 8'h07;
  localparam logic [7:0] OP_SEND_MALFORMED = 8'h08;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ROOTS = 8'h03;
  localparam logic [7:0] REG_OCCASIONS = 8'h08;
  localparam logic [7:0] REG_DROPPED = 8'h09;
  localparam logic [7:0] REG_RX_ERRORS = 8'h0A;
  localparam logic [7:0] REG_ROOT_U = 8'h10;
  localparam logic [7:0] REG_ROOT_WIN = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h5052_4348;

  // minimum reset lengths
  localparam int CORE_RESET_MIN_CYCLES = 24;
  localparam int HOST_RESET_MIN_CYCLES = 10;
  localparam real HOST_PERIOD_NS = 20.0;

  // Inputs change just after the edge, because Verilator runs initial-block
  // non-blocking assignments as blocking ones and would race the flops.
  localparam real DRIVE_DELAY_NS = 0.1;

  // ports
  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b1;
  logic host_rst_n = 1'b1;
  logic [SCAN_WIDTH-1:0] scan_out;
  logic rx_valid = 1'b0;
  logic rx_ready;
  logic [31:0] rx_data = '0;
  logic rx_last = 1'b0;
  logic rpt_valid;
  logic rpt_ready = 1'b0;
  logic [63:0] rpt_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  prach_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({SCAN_WIDTH{1'b0}}),
    .scan_out(scan_out),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_data(rx_data),
    .rx_last(rx_last),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // run settings
  string test_name = "workload";
  string case_dir = "";
  int unsigned seed = 1;
  real clk_period_ns = 8.333;
  real host_phase_ns = 3.0;
  longint unsigned watchdog_ns = 4_000_000;
  bit rx_gaps = 1'b0;
  bit verbose = 1'b0;

  // case contents
  logic [63:0] script_mem [SCRIPT_DEPTH];
  logic [31:0] rx_mem [RX_DEPTH];
  logic [63:0] expect_mem [EXPECT_DEPTH];
  int unsigned expect_count = 0;

  // cycle counters
  longint unsigned cycle = 0;
  longint unsigned cycles_since_release = 0;
  longint unsigned host_cycle = 0;
  int unsigned host_cycles_since_core_reset = 1000;
  int unsigned host_cycles_in_core_reset = 0;

  // failure and randomness
  bit failed = 1'b0;
  logic [31:0] random_state = 32'h1;
  logic [31:0] ready_random_state = 32'h2;

  // The time stamp that the simulator puts on $fatal follows $timeformat,
  // whose unit is otherwise the 1 ps precision.
  initial $timeformat(-9, 3, " ns", 0);

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (at %0.3f ns, cycle %0d)", reason, $realtime, cycle);
    end
    $fatal(1, "BENCH FAIL %s", reason);
  endfunction

  function automatic logic [31:0] next_random();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int unsigned random_range(input int unsigned low, input int unsigned high);
    if (high <= low) begin
      return low;
    end
    return low + (next_random() % (high - low + 1));
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      cycles_since_release <= cycles_since_release + 1;
    end else begin
      cycles_since_release <= 0;
    end
  end

  always @(posedge host_clk) begin
    host_cycle <= host_cycle + 1;
    if (!rst_n) begin
      host_cycles_in_core_reset <= host_cycles_in_core_reset + 1;
    end else begin
      host_cycles_in_core_reset <= 0;
    end
    if (!rst_n) begin
      host_cycles_since_core_reset <= 0;
    end else if (host_cycles_since_core_reset < 1000) begin
      host_cycles_since_core_reset <= host_cycles_since_core_reset + 1;
    end
  end

  // register model
  logic [31:0] shadow [256];
  logic [31:0] config_snapshot [256];
  bit enable_possible = 1'b0;

  function automatic logic [31:0] rw_mask(input logic [7:0] address);
    if (address == REG_CTRL) return 32'h0000_0001;
    if (address == REG_ROOTS) return 32'h0000_000F;
    if (address == 8'h04) return 32'h0000_03FF;
    if (address == 8'h05) return 32'h0000_FFFF;
    if (address == 8'h06) return 32'h0000_03FF;
    if (address == 8'h07) return 32'h1F1F_1F1F;
    if (address >= REG_ROOT_U && address < REG_ROOT_WIN) return 32'h03FF_03FF;
    if (address >= REG_ROOT_WIN && address < 8'h20) return 32'h03FF_7F7F;
    return 32'h0;
  endfunction

  function automatic bit is_rw(input logic [7:0] address);
    return rw_mask(address) != 32'h0;
  endfunction

  function automatic logic [31:0] default_value(input logic [7:0] address);
    if (address == REG_ID) return ID_VALUE;
    if (address == REG_ROOTS) return 32'd8;
    if (address == 8'h04) return 32'd13;
    if (address == 8'h05) return 32'h0000_0A00;
    if (address == 8'h06) return 32'h0000_03FF;
    if (address == 8'h07) return 32'h0100_1F1E;
    if (address >= REG_ROOT_U && address < REG_ROOT_WIN) return 32'h0001_0001;
    if (address >= REG_ROOT_WIN && address < 8'h20) return 32'h0000_0008;
    return 32'h0;
  endfunction

  function automatic void shadow_defaults();
    for (int address = 0; address < 256; address++) begin
      shadow[address] = default_value(8'(address));
    end
  endfunction

  function automatic int unsigned effective_roots(input logic [31:0] roots);
    if (roots[3:0] == 4'd0) return 1;
    if (roots[3:0] > 4'd8) return 8;
    return roots[3:0];
  endfunction

  // report bookkeeping
  logic [63:0] expect_queue [$];
  longint unsigned latency_start [$];
  int unsigned latency_roots [$];
  int unsigned words_received = 0;
  int unsigned end_words_received = 0;
  int unsigned end_words_queued = 0;
  int unsigned dropped_since_reset = 0;
  int unsigned rx_errors_since_reset = 0;
  longint unsigned worst_r8_latency = 0;
  longint unsigned last_r1_latency = 0;
  int unsigned r8_occasions = 0;
  int unsigned r1_occasions = 0;
  longint unsigned last_latency = 0;
  real first_start_ns = -1.0;
  real last_start_ns = -1.0;
  longint unsigned shortest_latency = 0;
  int unsigned ready_mode = 0;

  function automatic string describe(input logic [63:0] word);
    if (word[63]) begin
      return $sformatf("%016h end: occasion %0d, reports %0d, dropped %0d, spare bits %02h/%06h",
                       word, word[55:40], word[39:32], word[31:24], word[62:56], word[23:0]);
    end
    return $sformatf("%016h detection: preamble %0d, doppler %0d, timing advance %0d, metric %0d",
                     word, word[62:57], $signed(word[56:52]), word[51:32], word[31:0]);
  endfunction

  function automatic void report_accepted(input logic [63:0] word);
    logic [63:0] expected;
    longint unsigned latency;
    words_received++;
    if (expect_queue.size() == 0) begin
      $display("unexpected report %s", describe(word));
      fail($sformatf("report word %0d arrived with none expected", words_received));
    end
    expected = expect_queue.pop_front();
    if (word !== expected) begin
      $display("report word %0d", words_received);
      $display("  expected %s", describe(expected));
      $display("  received %s", describe(word));
      fail($sformatf("report word %0d differs from the expected word", words_received));
    end
    if (word[63]) begin
      end_words_received++;
      dropped_since_reset += word[31:24];
      if (latency_start.size() != 0) begin
        latency = cycle - latency_start.pop_front();
        last_latency = latency;
        if (shortest_latency == 0 || latency < shortest_latency) begin
          shortest_latency = latency;
        end
        if (latency_roots.pop_front() == 8) begin
          r8_occasions++;
          if (latency > worst_r8_latency) begin
            worst_r8_latency = latency;
          end
          $display("occasion %0d (R = 8) took %0d cycles", word[55:40], latency);
        end else begin
          $display("occasion %0d took %0d cycles", word[55:40], latency);
          r1_occasions++;
          last_r1_latency = latency;
        end
      end
    end
  endfunction

  // report monitor
  always @(posedge clk) begin
    if (rst_n && rpt_valid && rpt_ready) begin
      report_accepted(rpt_data);
    end
  end

  // report back-pressure
  always @(posedge clk) begin
    logic [31:0] x;
    x = ready_random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    ready_random_state <= x;
    case (ready_mode)
      0: rpt_ready <= 1'b1;
      1: rpt_ready <= (x[2:0] > 3'd2);
      default: rpt_ready <= 1'b0;
    endcase
  end

  // start-up
  // The first reset starts from an unknown state. A flop whose asynchronous
  // reset is already low there sees no edge until its clock runs, so the
  // reset checks below apply from the first release of both resets on.
  bit core_reset_seen = 1'b0;
  bit host_reset_seen = 1'b0;
  bit startup_done = 1'b0;

  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
  end

  always @(negedge host_rst_n) begin
    host_reset_seen = 1'b1;
  end

  always @(posedge clk) begin
    if (core_reset_seen && host_reset_seen && rst_n && host_rst_n) begin
      startup_done <= 1'b1;
    end
  end

  // core-side protocol checks
  logic previous_rst_n = 1'b0;
  logic previous_rpt_valid = 1'b0;
  logic previous_rpt_ready = 1'b0;
  logic [63:0] previous_rpt_data = '0;

  always @(posedge clk) begin
    if (!rst_n && startup_done) begin
      assert (rx_ready !== 1'b1 && rpt_valid !== 1'b1)
      else fail("rx_ready or rpt_valid high while rst_n is low");
    end
    if (rst_n && cycles_since_release > 4) begin
      assert (!$isunknown(rx_ready) && !$isunknown(rpt_valid))
      else fail("rx_ready or rpt_valid unknown after reset");
    end
    if (rst_n && previous_rst_n && previous_rpt_valid && !previous_rpt_ready) begin
      assert (rpt_valid && rpt_data == previous_rpt_data)
      else fail("rpt_valid or rpt_data changed before the word was accepted");
    end
    previous_rst_n <= rst_n;
    previous_rpt_valid <= rpt_valid;
    previous_rpt_ready <= rpt_ready;
    previous_rpt_data <= rpt_data;
  end

  // host-side protocol checks
  logic previous_host_rst_n = 1'b0;
  logic previous_reg_req = 1'b0;
  logic previous_reg_ack = 1'b0;
  logic [31:0] previous_reg_rdata = '0;

  always @(posedge host_clk) begin
    if (!host_rst_n && startup_done) begin
      assert (reg_ack !== 1'b1)
      else fail("reg_ack high while host_rst_n is low");
    end else if (previous_host_rst_n) begin
      assert (!$isunknown(reg_ack))
      else fail("reg_ack unknown after reset");
      if (reg_ack && previous_reg_ack) begin
        assert (reg_rdata == previous_reg_rdata)
        else fail("reg_rdata changed while reg_ack was high");
      end
      if (reg_ack && !previous_reg_ack) begin
        assert (previous_reg_req)
        else fail("reg_ack rose without reg_req");

        // an acknowledge already in the synchronizer may still arrive
        assert (host_cycles_in_core_reset <= 3)
        else fail("reg_ack rose while the core is in reset");
      end
      // A core reset that lands on a raised acknowledge may cut it short.
      if (!reg_ack && previous_reg_ack && rst_n && host_cycles_since_core_reset > 3) begin
        assert (!previous_reg_req)
        else fail("reg_ack fell while reg_req was still high");
      end
    end
    previous_host_rst_n <= host_rst_n;
    previous_reg_req <= reg_req;
    previous_reg_ack <= reg_ack;
    previous_reg_rdata <= reg_rdata;
  end

  always @(negedge host_rst_n) begin
    #0.1;
    if (!host_rst_n && startup_done) begin
      assert (reg_ack !== 1'b1)
      else fail("reg_ack still high after host_rst_n fell");
    end
  end

  always @(negedge rst_n) begin
    #0.1;
    if (!rst_n && startup_done) begin
      assert (rx_ready !== 1'b1 && rpt_valid !== 1'b1)
      else fail("rx_ready or rpt_valid still high after rst_n fell");
    end
  end

  // resets
  int unsigned traffic_generation = 0;
  int unsigned host_generation = 0;

  task automatic pulse_core_reset(input real length_ns);
    rst_n = 1'b0;
    read_data_known = 1'b0;
    traffic_generation++;
    expect_queue.delete();
    latency_start.delete();
    latency_roots.delete();
    end_words_queued = 0;
    end_words_received = 0;
    dropped_since_reset = 0;
    rx_errors_since_reset = 0;
    enable_possible = 1'b0;
    shadow_defaults();
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // The host either drops its request with the reset or keeps it up, and
  // a request still up afterwards counts as a new one.
  bit keep_request = 1'b0;

  task automatic pulse_host_reset(input real length_ns);
    host_rst_n = 1'b0;
    read_data_known = 1'b0;
    if (!keep_request) begin
      host_generation++;
      reg_req = 1'b0;
    end
    #(length_ns);
    host_rst_n = 1'b1;
  endtask

  // register port driver
  logic [31:0] last_read_data = '0;
  bit read_data_known = 1'b0;
  bit access_started = 1'b0;
  bit access_now = 1'b0;
  int unsigned access_cycles = 0;

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata, output bit done);
    int unsigned generation;
    int unsigned waited;
    longint unsigned start_cycle;
    rdata = '0;
    done = 1'b0;
    while (!host_rst_n) begin
      @(posedge host_clk);
    end

    // right after a reset the request is up before the next edge
    if (!access_now) begin
      @(posedge host_clk);
    end
    access_now = 1'b0;
    #(DRIVE_DELAY_NS);
    generation = host_generation;
    if (write && address == REG_CTRL && wdata[0]) begin
      enable_possible = 1'b1;
    end
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    access_started = 1'b1;
    start_cycle = host_cycle;
    waited = 0;
    forever begin
      @(posedge host_clk);
      if (generation != host_generation) begin
        access_started = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;

        // read data holds from one completed read to the next
        if (write && read_data_known && reg_rdata !== last_read_data) begin
          fail($sformatf("reg_rdata changed from %08h to %08h without a read", last_read_data, reg_rdata));
        end
        if (!write) begin
          last_read_data = reg_rdata;
          read_data_known = 1'b1;
        end
        #(DRIVE_DELAY_NS);
        if (generation == host_generation) begin
          reg_req = 1'b0;
        end
        done = 1'b1;
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("no reg_ack for %s of register %02h", access_name(write), address));
      end
    end
    waited = 0;
    forever begin
      @(posedge host_clk);
      if (generation != host_generation || reg_ack !== 1'b1) begin
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("reg_ack stays high after %s of register %02h", access_name(write), address));
      end
    end
    access_cycles = int'(host_cycle - start_cycle);
    access_started = 1'b0;
    if (write && address == REG_CTRL && !wdata[0]) begin
      enable_possible = 1'b0;
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    register_access(1'b1, address, data, unused, done);
    if (!done) begin
      fail($sformatf("write of register %02h did not complete", address));
    end
    if (is_rw(address)) begin
      shadow[address] = data & rw_mask(address);
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bit done;
    register_access(1'b0, address, 32'h0, data, done);
    if (!done) begin
      fail($sformatf("read of register %02h did not complete", address));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string where);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", where, address, data, expected));
    end
  endtask

  // every RW register against the model, and the ID
  task automatic check_registers(input string where);
    expect_register(REG_ID, ID_VALUE, where);
    for (int address = 1; address < 32; address++) begin
      if (is_rw(8'(address))) begin
        expect_register(8'(address), shadow[address], where);
      end
    end
  endtask

  // counters once nothing is in flight
  task automatic check_counters(input string where);
    expect_register(REG_STATUS, 32'h0, where);
    expect_register(REG_OCCASIONS, end_words_received & 32'hFFFF, where);
    expect_register(REG_DROPPED, (dropped_since_reset > 32'hFFFF) ? 32'hFFFF : dropped_since_reset, where);
    expect_register(REG_RX_ERRORS, rx_errors_since_reset, where);
  endtask

  // ingress driver
  longint unsigned last_rx_cycle = 0;

  task automatic send_words(input int unsigned first, input int unsigned count, output bit done);
    int unsigned generation;
    int unsigned sent;
    generation = traffic_generation;
    done = 1'b0;
    sent = 0;
    if (first + count > RX_DEPTH) begin
      fail($sformatf("occasion words %0d to %0d lie outside rx.mem", first, first + count - 1));
    end
    #(DRIVE_DELAY_NS);
    while (sent < count) begin
      if (rx_gaps && next_random() % 4 == 0) begin
        rx_valid = 1'b0;
        repeat (random_range(1, 3)) @(posedge clk);
        #(DRIVE_DELAY_NS);
      end
      rx_valid = 1'b1;
      rx_data = rx_mem[first + sent];
      rx_last = (sent == count - 1);
      forever begin
        @(posedge clk);
        if (generation != traffic_generation) begin
          #(DRIVE_DELAY_NS);
          rx_valid = 1'b0;
          rx_last = 1'b0;
          return;
        end
        if (rst_n && rx_ready === 1'b1) begin
          break;
        end
      end
      if (!enable_possible) begin
        fail("rx word accepted while CTRL.enable is 0");
      end
      sent++;
      #(DRIVE_DELAY_NS);
    end
    last_rx_cycle = cycle - 1;
    rx_valid = 1'b0;
    rx_last = 1'b0;
    done = 1'b1;
  endtask

  // expected groups of the traffic occasions
  int unsigned send_count = 0;
  int unsigned send_index [MAX_SENDS];
  logic [31:0] send_config [MAX_SENDS][32];
  int unsigned group_count = 0;
  int unsigned group_first [MAX_SENDS];
  int unsigned group_length [MAX_SENDS];

  function automatic void queue_group(input int unsigned group);
    logic [63:0] word;
    if (group >= group_count) begin
      fail($sformatf("no expected reports for occasion %0d", group));
    end
    for (int unsigned n = 0; n < group_length[group]; n++) begin
      word = expect_mem[1 + group_first[group] + n];
      if (word[63]) begin
        word[55:40] = 16'(end_words_queued);
        end_words_queued++;
      end
      expect_queue.push_back(word);
    end
  endfunction

  // one whole occasion; returns when its last word is accepted
  task automatic send_occasion(input int unsigned index, input int group, output bit done);
    send_words(index * OCCASION_WORDS, OCCASION_WORDS, done);
    if (!done) begin
      return;
    end
    latency_start.push_back(last_rx_cycle);
    latency_roots.push_back(effective_roots(shadow[REG_ROOTS]));
    if (group >= 0) begin
      queue_group(group);
    end
  endtask

  // case files
  task automatic load_case();
    string folder;
    int handle;
    if (case_dir != "") begin
      folder = case_dir;
    end else if (test_name == "registers" || test_name == "host_reset" || test_name == "core_reset" ||
                 test_name == "reset_min") begin
      folder = "tests/cases/traffic";
    end else if (test_name == "workload" || test_name == "doppler" || test_name == "zones" ||
                 test_name == "stall" || test_name == "saturation" || test_name == "ingress" ||
                 test_name == "counters") begin
      folder = {"tests/cases/", test_name};
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    foreach (script_mem[n]) script_mem[n] = UNFILLED;
    foreach (expect_mem[n]) expect_mem[n] = UNFILLED;
    foreach (rx_mem[n]) rx_mem[n] = '0;
    handle = $fopen({folder, "/script.mem"}, "r");
    if (handle == 0) fail({"cannot open ", folder, "/script.mem"});
    $fclose(handle);
    handle = $fopen({folder, "/rx.mem"}, "r");
    if (handle == 0) fail({"cannot open ", folder, "/rx.mem"});
    $fclose(handle);
    handle = $fopen({folder, "/expect.mem"}, "r");
    if (handle == 0) fail({"cannot open ", folder, "/expect.mem"});
    $fclose(handle);
    $readmemh({folder, "/script.mem"}, script_mem);
    $readmemh({folder, "/rx.mem"}, rx_mem);
    $readmemh({folder, "/expect.mem"}, expect_mem);
    if (expect_mem[0] === UNFILLED || expect_mem[0] >= EXPECT_DEPTH) begin
      fail({folder, "/expect.mem has no valid word count"});
    end
    expect_count = int'(expect_mem[0]);
    for (int unsigned n = 1; n <= expect_count; n++) begin
      if (expect_mem[n] === UNFILLED) begin
        fail($sformatf("%s/expect.mem holds fewer than %0d words", folder, expect_count));
      end
    end

    // split the expected words into occasions
    group_count = 0;
    group_first[0] = 0;
    for (int unsigned n = 0; n < expect_count; n++) begin
      if (expect_mem[1 + n][63]) begin
        group_length[group_count] = n + 1 - group_first[group_count];
        group_count++;
        group_first[group_count] = n + 1;
      end
    end
    $display("case %s: %0d expected report words in %0d occasions", folder, expect_count, group_count);
  endtask

  // script interpreter
  task automatic run_script();
    logic [63:0] word;
    logic [7:0] op;
    logic [23:0] argument;
    logic [31:0] data;
    bit done;
    int unsigned line;
    line = 0;
    forever begin
      if (line >= SCRIPT_DEPTH) fail("script has no end operation");
      word = script_mem[line];
      op = word[63:56];
      argument = word[55:32];
      data = word[31:0];
      if (verbose) begin
        $display("cycle %0d: script line %0d op %02h argument %0h data %0h", cycle, line + 1, op, argument, data);
      end
      case (op)
        OP_END: begin
          break;
        end
        OP_WRITE: begin
          write_register(argument[7:0], data);
        end
        OP_READ: begin
          expect_register(argument[7:0], data, $sformatf("script line %0d", line + 1));
        end
        OP_SEND: begin
          if (send_count >= MAX_SENDS) fail("too many occasions in the script");
          send_index[send_count] = argument;
          for (int address = 0; address < 32; address++) begin
            send_config[send_count][address] = shadow[address];
          end
          send_occasion(argument, -1, done);
          if (!done) fail($sformatf("occasion %0d was not sent", argument));
          send_count++;
        end
        OP_WAIT: begin
          repeat (data) @(posedge clk);
        end
        OP_WAIT_WORDS: begin
          while (words_received < data) @(posedge clk);
        end
        OP_READY_MODE: begin
          if (data > 2) fail($sformatf("script line %0d: unknown rpt_ready mode %0d", line + 1, data));
          ready_mode = data;
        end
        OP_START_AT: begin
          if (cycles_since_release > data) begin
            $display("note: script line %0d starts at cycle %0d, after its planned cycle %0d",
                     line + 1, cycles_since_release, data);
          end
          while (cycles_since_release < data) @(posedge clk);
          if (first_start_ns < 0.0) first_start_ns = $realtime;
          last_start_ns = $realtime;
        end
        OP_SEND_MALFORMED: begin
          send_words(argument * OCCASION_WORDS, data, done);
          if (!done) fail($sformatf("malformed occasion %0d was not sent", argument));
          if (data != OCCASION_WORDS) rx_errors_since_reset++;
        end
        default: begin
          fail($sformatf("script line %0d: unknown operation %02h", line + 1, op));
        end
      endcase
      line++;
    end
  endtask

  task automatic wait_for_reports(input string where);
    longint unsigned start;
    start = cycle;
    while (expect_queue.size() != 0) begin
      @(posedge clk);
      if (cycle - start > 2_000_000) begin
        fail($sformatf("%s: %0d expected report words never arrived", where, expect_queue.size()));
      end
    end
  endtask

  // traffic of the reset runs
  int unsigned reusable_count = 0;
  int unsigned reusable [MAX_SENDS];
  int unsigned traffic_next = 0;
  int unsigned traffic_threads = 0;

  // Only occasions sent under the final configuration keep their expected reports.
  task automatic prepare_reuse();
    bit same;
    if (group_count != send_count) begin
      fail($sformatf("case sends %0d occasions but expects %0d end words", send_count, group_count));
    end
    reusable_count = 0;
    for (int unsigned k = 0; k < send_count; k++) begin
      same = 1'b1;
      for (int address = 2; address < 32; address++) begin
        if (send_config[k][address] !== shadow[address]) same = 1'b0;
      end
      if (same) begin
        reusable[reusable_count] = k;
        reusable_count++;
      end
    end
    if (reusable_count == 0) begin
      fail("no occasion of the case was sent under its final configuration");
    end
    for (int address = 0; address < 256; address++) begin
      config_snapshot[address] = shadow[address];
    end
    config_snapshot[REG_CTRL] = 32'h1;
  endtask

  task automatic send_traffic(input int unsigned occasions);
    bit done;
    int unsigned k;
    traffic_threads++;
    for (int unsigned n = 0; n < occasions; n++) begin
      k = reusable[traffic_next % reusable_count];
      traffic_next++;
      send_occasion(send_index[k], int'(k), done);
      if (!done) break;
    end
    traffic_threads--;
  endtask

  task automatic start_traffic(input int unsigned occasions);
    fork
      send_traffic(occasions);
    join_none
    #0;
  endtask

  task automatic wait_traffic_sent();
    while (traffic_threads != 0) @(posedge clk);
  endtask

  task automatic restore_configuration();
    for (int address = 2; address < 32; address++) begin
      if (is_rw(8'(address))) begin
        write_register(8'(address), config_snapshot[address]);
      end
    end
    write_register(REG_CTRL, config_snapshot[REG_CTRL]);
  endtask

  // register used by the transfer tests; it must not steer the traffic
  logic [7:0] spare_write_register;
  logic [7:0] spare_read_register;

  task automatic choose_spare_registers();
    int unsigned roots;
    roots = effective_roots(shadow[REG_ROOTS]);
    if (roots == 8) fail("traffic uses all eight roots, so no register is free for the reset tests");
    spare_write_register = REG_ROOT_U + 8'd7;
    spare_read_register = REG_ROOT_WIN + 8'd7;
  endtask

  function automatic logic [31:0] other_value(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] pattern;
    pattern = 32'h0123_4567 & rw_mask(address);
    if (value == pattern) return ~pattern & rw_mask(address);
    return pattern;
  endfunction

  // one access with a reset of one side landing in a given cycle of it
  typedef enum int {HOST_SIDE, CORE_SIDE, BOTH_SIDES} reset_kind_t;

  task automatic apply_reset(input reset_kind_t kind, input bit minimum);
    real core_ns;
    real host_ns;
    core_ns = clk_period_ns * (minimum ? CORE_RESET_MIN_CYCLES : random_range(CORE_RESET_MIN_CYCLES, 60));
    host_ns = HOST_PERIOD_NS * (minimum ? HOST_RESET_MIN_CYCLES : random_range(HOST_RESET_MIN_CYCLES, 16));
    if (verbose || kind != HOST_SIDE || !access_started) begin
      $display("cycle %0d: %s (%0.1f ns core, %0.1f ns host), %0d report words outstanding, %0d words received",
               cycle, reset_name(kind), kind == HOST_SIDE ? 0.0 : core_ns, kind == CORE_SIDE ? 0.0 : host_ns,
               expect_queue.size(), words_received);
    end
    case (kind)
      HOST_SIDE: pulse_host_reset(host_ns);
      CORE_SIDE: pulse_core_reset(core_ns);
      default: begin
        fork
          pulse_core_reset(core_ns);
          begin
            #(random_range(0, 300) * 0.1);
            pulse_host_reset(host_ns);
          end
        join
      end
    endcase
  endtask

  function automatic string reset_name(input reset_kind_t kind);
    if (kind == HOST_SIDE) return "host reset";
    if (kind == CORE_SIDE) return "core reset";
    return "reset of both sides";
  endfunction

  function automatic string access_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  task automatic reset_during_access(input reset_kind_t kind, input bit write, input int unsigned offset,
                                     input bit minimum);
    logic [7:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] result;
    logic [31:0] read_data;
    bit done;
    bit finished;
    bit pending_at_release;
    string where;
    address = write ? spare_write_register : spare_read_register;
    old_value = shadow[address];
    new_value = write ? other_value(address, old_value) : old_value;
    keep_request = offset[0];
    where = $sformatf("%s in cycle %0d of a register %s", reset_name(kind), offset, access_name(write));
    if (kind != CORE_SIDE && keep_request) begin
      where = {where, ", request kept"};
    end else if (kind != CORE_SIDE) begin
      where = {where, ", request dropped"};
    end
    finished = 1'b0;
    done = 1'b0;
    read_data = '0;
    fork
      begin
        register_access(write, address, new_value, read_data, done);
        finished = 1'b1;
      end
    join_none
    wait (access_started);
    repeat (offset) @(posedge host_clk);
    #(random_range(5, 195) * 0.1);
    apply_reset(kind, minimum);
    pending_at_release = reg_req;
    wait (finished);
    keep_request = 1'b0;

    // outcome allowed for the access in flight
    if (!write && done) begin
      if (kind != HOST_SIDE && pending_at_release) begin
        if (read_data !== default_value(address)) begin
          fail($sformatf("%s: read performed after the reset returned %08h, expected %08h", where, read_data,
                         default_value(address)));
        end
      end else if (read_data !== old_value && !(kind != HOST_SIDE && read_data === default_value(address))) begin
        fail($sformatf("%s: read returned %08h, expected %08h", where, read_data, old_value));
      end
    end
    read_register(address, result);
    if (write) begin
      if (kind != HOST_SIDE && pending_at_release) begin
        if (result !== new_value) begin
          fail($sformatf("%s: register %02h reads %08h, but the write pending at the end of the reset was %08h",
                         where, address, result, new_value));
        end
      end else if (result !== new_value && result !== (kind == HOST_SIDE ? old_value : default_value(address))) begin
        fail($sformatf("%s: register %02h reads %08h after writing %08h", where, address, result, new_value));
      end
      shadow[address] = result;
    end
    check_registers(where);
  endtask

  // cycles of one register access, counted on host_clk
  task automatic measure_access();
    logic [31:0] data;
    read_register(REG_ID, data);
    if (access_cycles < 2 || access_cycles > 60) fail($sformatf("register access takes %0d host_clk cycles", access_cycles));
    $display("a register access takes %0d host_clk cycles", access_cycles);
  endtask

  task automatic transfer_reset_sweep(input reset_kind_t kind);
    int unsigned span;
    measure_access();
    span = access_cycles + 1;
    for (int write = 1; write >= 0; write--) begin
      for (int unsigned offset = 0; offset <= span; offset++) begin
        reset_during_access(kind, write[0], offset, 1'b0);
      end
    end
  endtask

  // first access once a reset ends, a read or a write alternately
  int unsigned first_access_count = 0;

  task automatic first_access(input string where);
    logic [31:0] value;
    first_access_count++;
    access_now = 1'b1;
    if (first_access_count % 2 == 0) begin
      expect_register(spare_read_register, shadow[spare_read_register], {where, ", first access"});
    end else begin
      value = other_value(spare_write_register, shadow[spare_write_register]);
      write_register(spare_write_register, value);
      expect_register(spare_write_register, value, {where, ", first access"});
    end
  endtask

  // host_rst_n alone
  task automatic run_host_reset();
    choose_spare_registers();
    write_register(spare_read_register, other_value(spare_read_register, shadow[spare_read_register]));
    for (int unsigned round = 0; round < 2; round++) begin
      start_traffic(2);

      // while words are received
      repeat (random_range(50, 1500)) @(posedge clk);
      #(random_range(1, 199) * 0.1);
      apply_reset(HOST_SIDE, 1'b0);
      first_access("host reset while receiving");
      check_registers("host reset while receiving");

      // while the first occasion is processed
      wait_traffic_sent();
      repeat (random_range(100, shortest_latency > 200 ? int'(shortest_latency) - 100 : 200)) @(posedge clk);
      #(random_range(1, 199) * 0.1);
      apply_reset(HOST_SIDE, 1'b0);
      first_access("host reset while processing");
      check_registers("host reset while processing");
    end

    // every cycle of a transfer, with traffic running
    start_traffic(2);
    transfer_reset_sweep(HOST_SIDE);
    wait_traffic_sent();
    wait_for_reports("host reset");
    check_registers("end of host reset run");
    check_counters("end of host reset run");
  endtask

  // rst_n alone
  task automatic check_after_core_reset(input string where);
    check_registers(where);
    check_counters(where);
  endtask

  task automatic run_core_reset();
    int unsigned end_words;
    choose_spare_registers();

    // while an occasion is processed
    for (int unsigned round = 0; round < 2; round++) begin
      ready_mode = round;
      start_traffic(1);
      wait_traffic_sent();
      end_words = end_words_received;
      repeat (random_range(100, shortest_latency > 200 ? int'(shortest_latency) * 7 / 10 : 200)) @(posedge clk);
      if (end_words_received != end_words) begin
        $display("note: the occasion ended before the reset");
      end
      #(random_range(1, 80) * 0.1);
      apply_reset(CORE_SIDE, 1'b0);

      // words are offered from the first cycle but must wait for the enable
      start_traffic(1);
      first_access("core reset while processing");
      check_after_core_reset("core reset while processing");
      restore_configuration();
      wait_traffic_sent();
      wait_for_reports("after core reset");
    end

    // while words are received
    start_traffic(1);
    repeat (random_range(20, 1500)) @(posedge clk);
    #(random_range(1, 80) * 0.1);
    apply_reset(CORE_SIDE, 1'b0);
    first_access("core reset while receiving");
    check_after_core_reset("core reset while receiving");
    wait_traffic_sent();

    // every cycle of a transfer
    transfer_reset_sweep(CORE_SIDE);

    // later occasions are reported normally
    restore_configuration();
    start_traffic(2);
    wait_traffic_sent();
    wait_for_reports("end of core reset run");
    check_registers("end of core reset run");
    check_counters("end of core reset run");
  endtask

  // both resets at their minimum length from a random state
  task automatic run_reset_min();
    reset_kind_t kind;
    int unsigned roots;
    bit in_access;
    choose_spare_registers();

    // random contents in the registers that the traffic does not use
    roots = effective_roots(shadow[REG_ROOTS]);
    for (int unsigned root = roots; root < 8; root++) begin
      write_register(REG_ROOT_U + 8'(root), next_random() & rw_mask(REG_ROOT_U));
      write_register(REG_ROOT_WIN + 8'(root), next_random() & rw_mask(REG_ROOT_WIN));
      config_snapshot[REG_ROOT_U + root] = shadow[REG_ROOT_U + root];
      config_snapshot[REG_ROOT_WIN + root] = shadow[REG_ROOT_WIN + root];
    end
    ready_mode = 1;

    for (int unsigned round = 0; round < 6; round++) begin
      kind = reset_kind_t'(round % 3);
      in_access = (round >= 3);
      start_traffic(1);
      repeat (random_range(20, shortest_latency > 200 ? int'(shortest_latency) * 8 / 10 : 200)) @(posedge clk);
      if (in_access) begin
        reset_during_access(kind, round[0], random_range(0, access_cycles + 1), 1'b1);
      end else begin
        #(random_range(1, 199) * 0.1);
        apply_reset(kind, 1'b1);
        first_access("reset of minimum length");
        check_registers("reset of minimum length");
      end
      if (kind != HOST_SIDE) begin
        check_counters("reset of minimum length");
        restore_configuration();
      end
      wait_traffic_sent();
      wait_for_reports("after reset of minimum length");
    end

    start_traffic(1);
    wait_traffic_sent();
    wait_for_reports("end of minimum reset run");
    check_registers("end of minimum reset run");
    check_counters("end of minimum reset run");
  endtask

  // register map from reset
  task automatic run_registers();
    logic [31:0] patterns [4];
    logic [7:0] unmapped [10];
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    unmapped = '{8'h0B, 8'h0C, 8'h0F, 8'h20, 8'h21, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hFF};

    // reset values
    check_registers("reset value");
    check_counters("reset value");

    // each RW field on its own
    for (int address = 1; address < 32; address++) begin
      if (is_rw(8'(address))) begin
        foreach (patterns[n]) begin
          write_register(8'(address), patterns[n]);
          expect_register(8'(address), patterns[n] & rw_mask(8'(address)), "RW pattern");
        end
      end
    end

    // a distinct value in every register shows any aliasing
    for (int address = 1; address < 32; address++) begin
      if (is_rw(8'(address))) begin
        write_register(8'(address), (32'h9E37_79B9 * (address + 1)) ^ 32'(address << 3));
      end
    end
    check_registers("distinct values");

    // read-only and unmapped addresses ignore writes
    write_register(REG_ID, 32'hFFFF_FFFF);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_OCCASIONS, 32'hFFFF_FFFF);
    write_register(REG_DROPPED, 32'hFFFF_FFFF);
    write_register(REG_RX_ERRORS, 32'hFFFF_FFFF);
    foreach (unmapped[n]) begin
      write_register(unmapped[n], 32'hFFFF_FFFF);
      expect_register(unmapped[n], 32'h0, "unmapped address");
    end
    check_registers("after writes to read-only and unmapped addresses");
    check_counters("after writes to read-only and unmapped addresses");

    // back to the reset values for the occasions of the script
    for (int address = 1; address < 32; address++) begin
      if (is_rw(8'(address))) begin
        write_register(8'(address), default_value(8'(address)));
      end
    end
    check_registers("defaults restored");
  endtask

  // ROOTS of 0 acts as 1, so an R = 1 occasion must give the same reports
  task automatic run_roots_zero();
    if (effective_roots(shadow[REG_ROOTS]) != 1) begin
      fail("traffic case is not at R = 1, so ROOTS = 0 cannot be checked against it");
    end
    write_register(REG_ROOTS, 32'h0);
    start_traffic(1);
    wait_traffic_sent();
    wait_for_reports("occasion with ROOTS = 0");
    write_register(REG_ROOTS, config_snapshot[REG_ROOTS]);
  endtask

  // workload figures
  task automatic print_figures();
    if (r8_occasions == 0 || r1_occasions == 0) begin
      fail("workload needs occasions with R = 8 and with R = 1 for its figures");
    end
    if (worst_r8_latency <= last_r1_latency) begin
      fail("R = 8 occasion is no slower than the R = 1 occasion");
    end
    $display("FIGURE occasion_cycles %0d", worst_r8_latency);
    $display("FIGURE correlation_cycles %0d", (worst_r8_latency - last_r1_latency + 13) / 14);

    // power window: whole periods of the timed R = 8 occasions, from the first start to the last
    if (last_start_ns <= first_start_ns) begin
      fail("workload needs two timed occasion starts for its power window");
    end
    $display("FIGURE sustained_from_ns %0.1f", first_start_ns);
    $display("FIGURE sustained_to_ns %0.1f", last_start_ns);
  endtask

  // watchdog
  initial begin
    #1;
    #(real'(watchdog_ns));
    fail($sformatf("watchdog: run %s still going after %0d ns", test_name, watchdog_ns));
  end

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    if (clk_period_ns < 1.0) clk_period_ns = 8.333;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    host_phase_ns = 1.0 + real'((seed * 7919) % 1700) / 100.0;
    #(host_phase_ns);
    forever #(HOST_PERIOD_NS / 2.0) host_clk = ~host_clk;
  end

  // main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_dir));
    verbose = $test$plusargs("verbose");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'h1;
    ready_random_state = 32'h5bd1_e995 ^ seed;
    if (test_name == "workload") watchdog_ns = 6_000_000;
    if (test_name == "counters") watchdog_ns = 40_000_000;
    if (test_name == "host_reset" || test_name == "core_reset" || test_name == "reset_min") watchdog_ns = 5_000_000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    rx_gaps = (test_name == "ingress" || test_name == "registers" || test_name == "host_reset" ||
               test_name == "core_reset" || test_name == "reset_min");
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);
    shadow_defaults();
    load_case();

    // plain runs check expect.mem in order; the reset runs also reuse it per occasion
    for (int unsigned n = 1; n <= expect_count; n++) begin
      expect_queue.push_back(expect_mem[n]);
    end

    // power-on reset of both sides, with a falling edge so that a netlist
    // from a random state resets before the first check
    #(1.0);
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    #(36.0);
    repeat (30) @(posedge clk);
    #(1.3);
    rst_n = 1'b1;
    #(7.1);
    host_rst_n = 1'b1;
    repeat (8) @(posedge clk);

    if (test_name == "registers") begin
      run_registers();
    end

    run_script();
    wait_for_reports("end of script");
    end_words_queued = end_words_received;
    if (test_name == "workload") begin
      print_figures();
    end

    if (test_name == "registers") begin
      prepare_reuse();
      run_roots_zero();
      check_counters("end of register run");
    end

    if (test_name == "host_reset" || test_name == "core_reset" || test_name == "reset_min") begin
      prepare_reuse();
      ready_mode = 1;
      if (test_name == "host_reset") run_host_reset();
      if (test_name == "core_reset") run_core_reset();
      if (test_name == "reset_min") run_reset_min();
    end

    // no word beyond the expected ones
    ready_mode = 0;
    repeat (2000) @(posedge clk);
    if (expect_queue.size() != 0) fail("expected report words missing");
    $display("%0d report words checked, %0d resets of the core", words_received, traffic_generation);
    $display("BENCH PASS");
    $finish;
  end

endmodule
