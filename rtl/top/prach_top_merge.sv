// Arrival merge per root and report drain
//
// Each bank result becomes a preamble number (root base plus window) and is merged into a table of
// ARRIVAL_SLOTS entries keyed by preamble, keeping the highest metric and on a tie the smallest
// Doppler magnitude. An entry holds the bank, whose hypothesis is taken at the pass start. The banks
// walk in step, so the results of one cycle share a window: they are registered, reduced to the best
// one by the same rule in bank order, and looked up, read, compared and written in four stages, with
// the entry being written forwarded to the read and compare stages. Once all four banks are
// done the table is sent in slot order through the same read multiplexer, whose one-hot select
// register then walks the slots, and after the final root the end-of-occasion word follows.
module prach_top_merge
  import prach_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // pass of one root
  input  logic                                pass_start,
  input  logic [9:0]                          pass_base,
  input  logic                                pass_final,
  input  logic [NUM_BANKS-1:0][4:0]           doppler,

  // bank results
  input  logic [NUM_BANKS-1:0]                res_valid,
  input  logic [NUM_BANKS-1:0][RES_WIDTH-1:0] res_data,

  // reports
  output logic                                report_load,
  output logic [REPORT_WIDTH-1:0]             report_word,
  input  logic                                report_space,
  input  logic                                end_word_sent,
  input  logic [15:0]                         occasions,

  output logic                                idle,
  output logic                                collecting,
  output logic                                reports_pending,
  output logic [2:0]                          arrival_drops
);

  localparam int SLOTS = ARRIVAL_SLOTS;

  typedef enum logic [2:0] {
    MERGE_IDLE,
    MERGE_COLLECT,
    MERGE_DRAIN,
    MERGE_END,
    MERGE_END_WAIT
  } merge_state_t;

  merge_state_t state;
  logic [9:0]   base;
  logic         final_root;

  // hypotheses of the pass; closer[b][o] is set when bank b has the smaller Doppler magnitude
  logic [NUM_BANKS-1:0][4:0]          pass_doppler;
  logic [NUM_BANKS-1:0][4:0]          magnitude;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0] closer;

  // arrival table
  logic [SLOTS-1:0]       slot_used;
  logic [SLOTS-1:0][5:0]  slot_preamble;
  logic [SLOTS-1:0][1:0]  slot_bank;
  logic [SLOTS-1:0][19:0] slot_advance;
  logic [SLOTS-1:0][31:0] slot_metric;

  // results of the last cycle, one entry per bank
  logic [NUM_BANKS-1:0]       queued;
  logic [NUM_BANKS-1:0]       done_seen;
  logic [NUM_BANKS-1:0][5:0]  queued_window;
  logic [NUM_BANKS-1:0][19:0] queued_advance;
  logic [NUM_BANKS-1:0][31:0] queued_metric;

  // lookup stage
  logic        lookup_valid;
  logic [2:0]  lookup_count;
  logic [9:0]  lookup_preamble;
  logic [1:0]  lookup_bank;
  logic [19:0] lookup_advance;
  logic [31:0] lookup_metric;

  // read stage
  logic             read_valid;
  logic [SLOTS-1:0] read_slot;
  logic             read_new;
  logic [1:0]       read_bank;
  logic [19:0]      read_advance;
  logic [31:0]      read_metric;

  // compare stage
  logic             compare_valid;
  logic [SLOTS-1:0] compare_slot;
  logic             compare_new;
  logic [1:0]       compare_bank;
  logic [19:0]      compare_advance;
  logic [31:0]      compare_metric;
  logic [1:0]       compare_old_bank;
  logic [31:0]      compare_old_metric;

  // write stage
  logic [SLOTS-1:0] write_slot;
  logic [1:0]       write_bank;
  logic [19:0]      write_advance;
  logic [31:0]      write_metric;

  logic             drain_start;
  logic             draining;
  logic             drain_clear;

  // best result of the cycle
  // A result wins when it beats every result of a lower bank and no result of a higher bank beats it,
  // which is the outcome of taking them one by one in bank order.
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0] beats;
  logic [NUM_BANKS-1:0] best;
  logic [1:0]           best_bank;
  logic [5:0]           first_window;
  logic [19:0]          best_advance;
  logic [31:0]          best_metric;
  logic [2:0]           result_count;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int o = 0; o < NUM_BANKS; o++) begin
        beats[b][o] = (queued_metric[b] > queued_metric[o])
                   || ((queued_metric[b] == queued_metric[o]) && closer[b][o]);
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      best[b] = queued[b];
      for (int o = 0; o < NUM_BANKS; o++) begin
        if (o < b && queued[o] && !beats[b][o]) begin
          best[b] = 1'b0;
        end
        if (o > b && queued[o] && beats[o][b]) begin
          best[b] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    best_bank = '0;
    best_advance = '0;
    best_metric = '0;
    result_count = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (best[b]) begin
        best_bank = 2'(b);
        best_advance = queued_advance[b];
        best_metric = queued_metric[b];
      end
      result_count = result_count + 3'(queued[b]);
    end
    first_window = '0;
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (queued[b]) begin
        first_window = queued_window[b];
      end
    end
  end

  // tie order of the hypotheses, taken at the pass start and steady through the pass
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    assign magnitude[b] = pass_doppler[b][4] ? 5'(-pass_doppler[b]) : pass_doppler[b];
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_doppler <= doppler;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int o = 0; o < NUM_BANKS; o++) begin
        closer[b][o] <= (magnitude[b] < magnitude[o]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
      done_seen <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        queued[b] <= res_valid[b] && !res_data[b][RES_DONE];
        if (pass_start) begin
          done_seen[b] <= 1'b0;
        end else if (res_valid[b] && res_data[b][RES_DONE]) begin
          done_seen[b] <= 1'b1;
        end
      end
    end
  end

  // result entries are clocked only when a result arrives
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_queue
    logic queue_clk;

    prach_clock_gate u_queue_gate (
      .clk(clk),
      .enable(res_valid[b] && !res_data[b][RES_DONE]),
      .test_enable(scan_en),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queued_window[b] <= res_data[b][57:52];
      queued_advance[b] <= res_data[b][51:32];
      queued_metric[b] <= res_data[b][31:0];
    end
  end

  // lookup register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= |queued;
    end
  end

  always_ff @(posedge clk) begin
    if (|queued) begin
      lookup_count <= result_count;
      lookup_preamble <= base + 10'(first_window);
      lookup_bank <= best_bank;
      lookup_advance <= best_advance;
      lookup_metric <= best_metric;
    end
  end

  // lookup: match by preamble, else reserve the next free slot
  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] free_slot;
  logic             in_range;
  logic             table_full;
  logic             lookup_found;
  logic             lookup_allocate;
  logic             lookup_drop;
  logic             select_match;
  logic [SLOTS-1:0] select_other;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      match[i] = slot_used[i] && (slot_preamble[i] == lookup_preamble[5:0]);
    end
    free_slot = ~slot_used & {slot_used[SLOTS-2:0], 1'b1};
    in_range = (lookup_preamble <= 10'(MAX_PREAMBLE));
    table_full = slot_used[SLOTS-1];
    lookup_found = in_range && (|match);
    lookup_allocate = in_range && !(|match) && !table_full;
    lookup_drop = lookup_valid && !lookup_found && !lookup_allocate;
  end

  // read select: the matched or free slot of a lookup, or the slot being sent
  // The drain's one-hot pointer has a register of its own and enters on the early side of the
  // select multiplexer, so the late match decides only between it and the matched slot.
  logic [SLOTS-1:0] drain_slot;
  logic [SLOTS-1:0] drain_slot_next;

  always_comb begin
    if (drain_start) begin
      drain_slot_next = SLOTS'(1);
    end else if (report_space) begin
      drain_slot_next = drain_slot << 1;
    end else begin
      drain_slot_next = drain_slot;
    end
    select_match = in_range && !drain_start && !draining && (|match);
    select_other = (drain_start || draining) ? drain_slot_next : free_slot;
  end

  always_ff @(posedge clk) begin
    if (drain_start || draining) begin
      drain_slot <= drain_slot_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      slot_used <= '0;
      arrival_drops <= '0;
    end else begin
      read_valid <= lookup_valid && (lookup_found || lookup_allocate);
      arrival_drops <= lookup_drop ? lookup_count : 3'd0;
      if (drain_clear) begin
        slot_used <= '0;
      end else if (lookup_valid && lookup_allocate) begin
        slot_used <= slot_used | free_slot;
      end
    end
  end

  // A free slot takes the looked-up preamble on every lookup, allocated or not. Only slot_used makes
  // it an entry, so the match stays off these enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (lookup_valid && free_slot[i]) begin
        slot_preamble[i] <= lookup_preamble[5:0];
      end
    end
    read_slot <= select_match ? match : select_other;
    read_new <= !lookup_found;
    read_bank <= lookup_bank;
    read_advance <= lookup_advance;
    read_metric <= lookup_metric;
  end

  // one entry multiplexer: the entry being replaced, or the slot being sent while draining
  logic [5:0]       entry_preamble;
  logic [1:0]       entry_bank;
  logic [19:0]      entry_advance;
  logic [31:0]      entry_metric;
  logic             read_forward;

  always_comb begin
    entry_preamble = '0;
    entry_bank = '0;
    entry_advance = '0;
    entry_metric = '0;
    for (int i = 0; i < SLOTS; i++) begin
      entry_preamble = entry_preamble | (read_slot[i] ? slot_preamble[i] : 6'd0);
      entry_bank = entry_bank | (read_slot[i] ? slot_bank[i] : 2'd0);
      entry_advance = entry_advance | (read_slot[i] ? slot_advance[i] : 20'd0);
      entry_metric = entry_metric | (read_slot[i] ? slot_metric[i] : 32'd0);
    end
    read_forward = |(read_slot & write_slot);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_slot <= read_slot;
    compare_new <= read_new;
    compare_bank <= read_bank;
    compare_advance <= read_advance;
    compare_metric <= read_metric;
    if (read_forward) begin
      compare_old_metric <= write_metric;
      compare_old_bank <= write_bank;
    end else begin
      compare_old_metric <= entry_metric;
      compare_old_bank <= entry_bank;
    end
  end

  // replace rule, against the entry being written in this cycle if it is the same one
  // both candidates are compared and the result is chosen, to keep the multiplexer off the comparator
  logic compare_forward;
  logic beats_old;
  logic beats_written;
  logic replace;

  assign compare_forward = |(compare_slot & write_slot);
  assign beats_old = (compare_metric > compare_old_metric)
                  || ((compare_metric == compare_old_metric) && closer[compare_bank][compare_old_bank]);
  assign beats_written = (compare_metric > write_metric)
                      || ((compare_metric == write_metric) && closer[compare_bank][write_bank]);
  assign replace = compare_new || (compare_forward ? beats_written : beats_old);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else begin
      write_slot <= (compare_valid && replace) ? compare_slot : '0;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= compare_bank;
    write_advance <= compare_advance;
    write_metric <= compare_metric;
  end

  // table entries are clocked only when written
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clk;

    prach_clock_gate u_slot_gate (
      .clk(clk),
      .enable(write_slot[i]),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_bank[i] <= write_bank;
      slot_advance[i] <= write_advance;
      slot_metric[i] <= write_metric;
    end
  end

  // root and occasion sequencing
  logic       results_settled;
  logic [7:0] detections;
  logic [7:0] drops;

  // slots fill from 0 upward, so the drain ends at the first unused slot or past the last
  assign results_settled = (&done_seen) && !(|queued) && !lookup_valid && !read_valid && !compare_valid
                        && !(|write_slot);
  assign drain_start = (state == MERGE_COLLECT) && results_settled;
  assign draining = (state == MERGE_DRAIN);
  assign drain_clear = draining && !(|(drain_slot & slot_used));

  always_comb begin
    report_load = 1'b0;
    report_word = '0;
    if (draining) begin
      report_load = !drain_clear;
      report_word = {1'b0, entry_preamble, pass_doppler[entry_bank], entry_advance, entry_metric};
    end else if (state == MERGE_END) begin
      report_load = 1'b1;
      report_word = {1'b1, 7'd0, occasions, detections, drops, 24'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= MERGE_IDLE;
      base <= '0;
      final_root <= 1'b0;
      detections <= '0;
      drops <= '0;
    end else begin
      if (drops > 8'hFF - 8'(arrival_drops)) begin
        drops <= 8'hFF;
      end else begin
        drops <= drops + 8'(arrival_drops);
      end

      case (state)
        MERGE_IDLE: begin
          if (pass_start) begin
            base <= pass_base;
            final_root <= pass_final;
            state <= MERGE_COLLECT;
          end
        end

        MERGE_COLLECT: begin
          if (drain_start) begin
            state <= MERGE_DRAIN;
          end
        end

        MERGE_DRAIN: begin
          if (drain_clear) begin
            state <= final_root ? MERGE_END : MERGE_IDLE;
          end else if (report_space) begin
            detections <= detections + 8'd1;
          end
        end

        MERGE_END: begin
          if (report_space) begin
            state <= MERGE_END_WAIT;
          end
        end

        default: begin
          if (end_word_sent) begin
            detections <= '0;
            drops <= '0;
            state <= MERGE_IDLE;
          end
        end
      endcase
    end
  end

  assign idle = (state == MERGE_IDLE);
  assign collecting = (state == MERGE_COLLECT) || pass_start;
  assign reports_pending = (|slot_used) || (state == MERGE_DRAIN) || (state == MERGE_END) || (state == MERGE_END_WAIT);

  // checks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        same_window: assert (!queued[b] || (queued_window[b] == first_window));
        results_in_pass: assert (!res_valid[b] || (state == MERGE_COLLECT));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      one_best: assert (!(|queued) || $onehot(best));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      pass_when_idle: assert (!pass_start || (state == MERGE_IDLE));
    end
  end

endmodule
