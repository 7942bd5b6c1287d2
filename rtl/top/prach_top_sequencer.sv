// Occasion, root, antenna and transform sequencer
//
// Every correlation issues a 1,024-word load, a 20-cycle drain and ten stages of 512 butterflies
// and 20 drain cycles, one word a cycle from the issue register. The issue word then runs down a
// timeline whose taps give the symbol-buffer read and the broadcast control in step with the
// reference pipeline. After antenna 1 of a root the pass pulse waits for an idle merge, and the next
// root's load starts in the same cycle. The configuration is shadowed when an occasion starts.
module prach_top_sequencer
  import prach_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // live configuration
  input  logic [3:0]                        roots,
  input  logic [9:0]                        ncs,
  input  logic [15:0]                       threshold,
  input  logic [9:0]                        scale,
  input  logic [NUM_BANKS-1:0][4:0]         doppler,
  input  logic [NUM_BANKS-1:0]              bank_enable,
  input  logic [MAX_ROOTS-1:0][9:0]         root_u,
  input  logic [MAX_ROOTS-1:0][9:0]         root_q,
  input  logic [MAX_ROOTS-1:0][6:0]         root_zones,
  input  logic [MAX_ROOTS-1:0][6:0]         root_group,
  input  logic [MAX_ROOTS-1:0][9:0]         root_dstart,

  // shadowed configuration
  output logic [9:0]                        shadow_ncs,
  output logic [15:0]                       shadow_threshold,
  output logic [9:0]                        shadow_scale,
  output logic [NUM_BANKS-1:0][4:0]         shadow_doppler,
  output logic [NUM_BANKS-1:0]              shadow_bank_enable,
  output logic [6:0]                        pass_zones,
  output logic [6:0]                        pass_group,
  output logic [9:0]                        pass_dstart,

  // symbol buffers
  input  logic [1:0]                        buffer_full,
  output logic                              release_valid,
  output logic                              release_buffer,
  output logic                              read_valid,
  output logic                              read_buffer,
  output logic                              read_ram,
  output logic [8:0]                        read_row,
  output logic                              read_antenna,

  // reference generator
  output logic                              setup_start,
  output logic [9:0]                        setup_u,
  output logic [9:0]                        setup_q,
  input  logic                              setup_busy,
  output logic                              issue_valid,
  output logic                              issue_load,
  output logic                              issue_zero,
  output logic [9:0]                        issue_index,
  output logic [3:0]                        issue_stage,

  // broadcast control, aligned with the reference output
  output logic                              control_valid,
  output logic [BC_CTRL_WIDTH-1:0]          control,

  // merge
  output logic                              pass_start,
  output logic [9:0]                        pass_base,
  output logic                              pass_final,
  input  logic                              merge_idle,
  input  logic                              merge_collecting,

  output logic                              busy
);

  localparam int DRAIN_CYCLES = 20;
  localparam int READ_TAP = REFERENCE_LATENCY - 2;
  localparam logic [9:0] LOAD_LAST = 10'(FFT_POINTS - 1);
  localparam logic [9:0] BUTTERFLY_LAST = 10'(FFT_POINTS / 2 - 1);
  localparam logic [9:0] DRAIN_LAST = 10'(DRAIN_CYCLES - 1);
  localparam logic [3:0] STAGE_LAST = 4'(FFT_STAGES - 1);

  typedef struct packed {
    logic       valid;
    logic [1:0] phase;
    logic [3:0] stage;
    logic       antenna;
    logic [2:0] root;
    logic       first;
    logic       last;
    logic       pass;
    logic       read;
    logic       zero;
    logic       release_buffer;
    logic       buffer;
    logic [9:0] index;
  } issue_t;

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_SETUP,
    SEQ_RUN,
    SEQ_PASS
  } seq_state_t;

  typedef enum logic [1:0] {
    SEGMENT_LOAD,
    SEGMENT_LOAD_DRAIN,
    SEGMENT_FFT,
    SEGMENT_FFT_DRAIN
  } segment_t;

  // shadow registers
  logic [2:0]                    roots_last;
  logic [MAX_ROOTS-1:0][9:0]     shadow_u;
  logic [MAX_ROOTS-1:0][9:0]     shadow_q;
  logic [MAX_ROOTS-1:0][6:0]     shadow_zones;
  logic [MAX_ROOTS-1:0][6:0]     shadow_group;
  logic [MAX_ROOTS-1:0][9:0]     shadow_dstart;
  logic                          shadow_load;
  logic                          shadow_clk;

  // the shadow is clocked only when an occasion starts, and during reset to take its reset value
  prach_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(shadow_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      roots_last <= '0;
      shadow_ncs <= '0;
      shadow_threshold <= '0;
      shadow_scale <= '0;
      shadow_doppler <= '0;
      shadow_u <= '0;
      shadow_q <= '0;
      shadow_zones <= '0;
      shadow_group <= '0;
      shadow_dstart <= '0;
    end else begin
      if (roots == 4'd0) begin
        roots_last <= 3'd0;
      end else if (roots > 4'(MAX_ROOTS)) begin
        roots_last <= 3'(MAX_ROOTS - 1);
      end else begin
        roots_last <= 3'(roots - 4'd1);
      end
      shadow_ncs <= ncs;
      shadow_threshold <= threshold;
      shadow_scale <= scale;
      shadow_doppler <= doppler;
      shadow_u <= root_u;
      shadow_q <= root_q;
      shadow_zones <= root_zones;
      shadow_group <= root_group;
      shadow_dstart <= root_dstart;
    end
  end

  // The bank mask is kept off the shadow's clock gate and loads through an enable instead, so that
  // a metal-only change can build it from plain spare flops on the free-running clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_bank_enable <= '1;
    end else if (shadow_load) begin
      shadow_bank_enable <= bank_enable;
    end
  end

  // schedule counters
  seq_state_t state;
  segment_t   segment;
  logic [9:0] step;
  logic [3:0] stage;
  logic       antenna;
  logic [2:0] root;
  logic       buffer;
  logic [9:0] base;
  logic       setup_request;
  logic [2:0] setup_root;
  logic       final_root;
  issue_t     issue;

  assign shadow_load = (state == SEQ_IDLE) && buffer_full[buffer] && !merge_collecting;
  assign setup_start = setup_request;
  assign setup_u = shadow_u[setup_root];
  assign setup_q = shadow_q[setup_root];

  // current root's flags and window settings
  // These are registered behind root, which keeps the root compare and the 8:1 selects out of the
  // schedule's next-state logic. The selects take the issue register's copy of root, so that root
  // itself drives only a few loads. root changes only on an occasion's start or on a pass, and the
  // schedule reads these no earlier than the end of the next load.
  logic [6:0] current_zones;
  logic [6:0] current_group;
  logic [9:0] current_dstart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_root <= 1'b1;
    end else begin
      final_root <= (root == roots_last);
    end
  end

  always_ff @(posedge clk) begin
    current_zones <= shadow_zones[issue.root];
    current_group <= shadow_group[issue.root];
    current_dstart <= shadow_dstart[issue.root];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      segment <= SEGMENT_LOAD;
      step <= '0;
      stage <= '0;
      antenna <= 1'b0;
      root <= '0;
      buffer <= 1'b0;
      base <= '0;
      setup_request <= 1'b0;
      setup_root <= '0;
      issue <= '0;
      pass_start <= 1'b0;
      pass_base <= '0;
      pass_final <= 1'b0;
      pass_zones <= '0;
      pass_group <= '0;
      pass_dstart <= '0;
    end else begin
      issue <= '0;
      issue.buffer <= buffer;
      issue.antenna <= antenna;
      issue.root <= root;
      issue.stage <= stage;
      setup_request <= 1'b0;
      pass_start <= 1'b0;
      if (pass_start) begin
        base <= base + 10'(pass_zones);
      end

      case (state)
        SEQ_IDLE: begin
          if (shadow_load) begin
            setup_request <= 1'b1;
            setup_root <= '0;
            root <= '0;
            antenna <= 1'b0;
            base <= '0;
            state <= SEQ_SETUP;
          end
        end

        SEQ_SETUP: begin
          segment <= SEGMENT_LOAD;
          step <= '0;
          stage <= '0;
          if (!setup_request && !setup_busy) begin
            state <= SEQ_RUN;
          end
        end

        SEQ_RUN: begin
          case (segment)
            SEGMENT_LOAD: begin
              issue.valid <= 1'b1;
              issue.phase <= PHASE_LOAD;
              issue.index <= step;
              issue.first <= (step == '0);
              issue.last <= (step == LOAD_LAST);
              issue.zero <= (step >= 10'(NUM_SUBCARRIERS));
              issue.read <= (step < 10'(NUM_SUBCARRIERS));
              if (step == LOAD_LAST) begin
                issue.release_buffer <= antenna && final_root;
                if (antenna && final_root) begin
                  buffer <= !buffer;
                end
                segment <= SEGMENT_LOAD_DRAIN;
                step <= '0;
              end else begin
                step <= step + 10'd1;
              end
            end

            SEGMENT_LOAD_DRAIN: begin
              issue.phase <= PHASE_LOAD;
              if (step == DRAIN_LAST) begin
                if (antenna && !final_root) begin
                  setup_request <= 1'b1;
                  setup_root <= root + 3'd1;
                end
                segment <= SEGMENT_FFT;
                stage <= '0;
                step <= '0;
              end else begin
                step <= step + 10'd1;
              end
            end

            SEGMENT_FFT: begin
              issue.valid <= 1'b1;
              issue.phase <= PHASE_FFT;
              issue.index <= step;
              issue.first <= (step == '0);
              issue.last <= (step == BUTTERFLY_LAST);
              if (step == BUTTERFLY_LAST) begin
                segment <= SEGMENT_FFT_DRAIN;
                step <= '0;
              end else begin
                step <= step + 10'd1;
              end
            end

            default: begin
              issue.phase <= PHASE_FFT;
              if (step != DRAIN_LAST) begin
                step <= step + 10'd1;
              end else if (stage != STAGE_LAST) begin
                segment <= SEGMENT_FFT;
                stage <= stage + 4'd1;
                step <= '0;
              end else if (!antenna) begin
                segment <= SEGMENT_LOAD;
                antenna <= 1'b1;
                stage <= '0;
                step <= '0;
              end else begin
                state <= SEQ_PASS;
              end
            end
          endcase
        end

        default: begin
          // the pass pulse of this root and the next root's first load word share a cycle
          if (merge_idle) begin
            issue.pass <= 1'b1;
            pass_start <= 1'b1;
            pass_base <= base;
            pass_final <= final_root;
            pass_zones <= current_zones;
            pass_group <= current_group;
            pass_dstart <= current_dstart;
            if (final_root) begin
              state <= SEQ_IDLE;
            end else begin
              issue.valid <= 1'b1;
              issue.phase <= PHASE_LOAD;
              issue.first <= 1'b1;
              issue.read <= 1'b1;
              issue.antenna <= 1'b0;
              issue.root <= root + 3'd1;
              issue.stage <= '0;
              root <= root + 3'd1;
              antenna <= 1'b0;
              segment <= SEGMENT_LOAD;
              stage <= '0;
              step <= 10'd1;
              state <= SEQ_RUN;
            end
          end
        end
      endcase
    end
  end

  // timelines from the issue register: the broadcast control to the broadcast register input,
  // the read flags to the symbol-buffer address
  typedef struct packed {
    logic       valid;
    logic [1:0] phase;
    logic [3:0] stage;
    logic       antenna;
    logic [2:0] root;
    logic       first;
    logic       last;
    logic       pass;
  } control_t;

  typedef struct packed {
    logic read;
    logic release_buffer;
    logic buffer;
  } read_t;

  control_t control_line [REFERENCE_LATENCY+1];
  read_t    read_line [READ_TAP+1];

  assign control_line[0] = '{valid: issue.valid, phase: issue.phase, stage: issue.stage, antenna: issue.antenna,
                             root: issue.root, first: issue.first, last: issue.last, pass: issue.pass};
  assign read_line[0] = '{read: issue.read, release_buffer: issue.release_buffer, buffer: issue.buffer};

  for (genvar j = 1; j <= REFERENCE_LATENCY; j++) begin : g_control_line
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        control_line[j] <= '0;
      end else begin
        control_line[j] <= control_line[j-1];
      end
    end
  end

  for (genvar j = 1; j <= READ_TAP; j++) begin : g_read_line
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_line[j] <= '0;
      end else begin
        read_line[j] <= read_line[j-1];
      end
    end
  end

  // read index; the words of a load are issued back to back from index 0
  logic       read_load;
  logic [9:0] read_index;

  assign read_load = control_line[READ_TAP-1].valid && (control_line[READ_TAP-1].phase == PHASE_LOAD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
    end else if (read_load) begin
      if (control_line[READ_TAP-1].first) begin
        read_index <= '0;
      end else begin
        read_index <= read_index + 10'd1;
      end
    end
  end

  assign issue_valid = issue.valid;
  assign issue_load = (issue.phase == PHASE_LOAD);
  assign issue_zero = issue.zero;
  assign issue_index = issue.index;
  assign issue_stage = issue.stage;

  assign read_valid = read_line[READ_TAP].read;
  assign read_buffer = read_line[READ_TAP].buffer;
  assign read_ram = read_index[9];
  assign read_row = read_index[8:0];
  assign read_antenna = control_line[READ_TAP].antenna;
  assign release_valid = read_line[READ_TAP].release_buffer;
  assign release_buffer = read_line[READ_TAP].buffer;

  assign control_valid = control_line[REFERENCE_LATENCY].valid;
  assign control = {control_line[REFERENCE_LATENCY].pass, control_line[REFERENCE_LATENCY].last,
                    control_line[REFERENCE_LATENCY].first, control_line[REFERENCE_LATENCY].root,
                    control_line[REFERENCE_LATENCY].antenna, control_line[REFERENCE_LATENCY].stage,
                    control_line[REFERENCE_LATENCY].phase};

  assign busy = (state != SEQ_IDLE);

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      load_after_setup: assert (!(issue.valid && issue_load && setup_busy));
      read_from_full_buffer: assert (!read_valid || buffer_full[read_buffer]);
      read_in_load: assert (!read_valid || (control_line[READ_TAP].valid
                                            && (control_line[READ_TAP].phase == PHASE_LOAD)));
      final_root_current: assert (!((state == SEQ_PASS)
                                    || ((state == SEQ_RUN) && (segment == SEGMENT_LOAD) && (step == LOAD_LAST))
                                    || ((state == SEQ_RUN) && (segment == SEGMENT_LOAD_DRAIN) && (step == DRAIN_LAST)))
                                  || (final_root == (root == roots_last)));
      window_current: assert ((state != SEQ_PASS) || ((current_zones == shadow_zones[root])
                                                       && (current_group == shadow_group[root])
                                                       && (current_dstart == shadow_dstart[root])));
    end
  end

endmodule
