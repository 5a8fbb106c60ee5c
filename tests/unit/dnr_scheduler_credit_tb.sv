// ============================================================================
// dnr_scheduler_credit_tb.sv : live FIFO credits of the scheduler
// ============================================================================

module dnr_scheduler_credit_tb;

  import dnr_core_pkg::*;

  localparam int     LIVE_DEPTH     = 8;
  localparam int     HEIGHT         = 32;
  localparam int     REDUCE_LATENCY = 4;
  localparam longint WATCHDOG       = 64'd200_000;

  logic                 clock = 1'b0;
  logic                 reset_n = 1'b0;
  logic                 stripe_start = 1'b0;
  logic [11:0]          stripe_height = 12'(HEIGHT);
  logic                 pixel_valid = 1'b0;
  logic [11:0]          pixel_luma = '0;
  logic [11:0]          pixel_nir = '0;
  logic                 pixel_pop;
  logic [3:0][4:0]      predict_unreserved;
  logic [3:0]           predict_reserve;
  logic [3:1][4:0]      window_unreserved;
  logic [3:1]           window_reserve;
  logic [4:0]           collapse_unreserved;
  logic                 collapse_reserve;
  logic [3:1][4:0]      live_unreserved;
  logic [3:1][4:0]      live_occupied;
  logic [3:1]           live_reserve;
  logic                 reduced_valid;
  logic [1:0]           reduced_level;
  logic                 f0_space_ok = 1'b1;
  logic                 f1_space_ok = 1'b1;
  logic                 c2_space_ok = 1'b1;
  logic                 bank_read;
  logic [7:0]           bank_read_address;
  logic                 bank_write;
  logic [1:0]           bank_write_bank;
  logic [7:0]           bank_write_address;
  logic [63:0]          bank_write_data;
  logic                 load0;
  logic                 load0_odd;
  logic [4:0][2:0]      load0_source;
  logic [23:0]          load0_live;
  logic [3:1]           load_coarse;
  logic [3:1][4:0][2:0] load_source;
  logic [3:1]           load_live;
  logic [3:1][1:0]      load_slot;
  logic [3:0]           predict_shift;
  logic                 collapse_shift;
  logic                 issue;
  logic [1:0]           issue_level;
  logic                 issue_first;
  logic                 issue_second;
  logic                 issue_penultimate;
  logic                 issue_last;
  window_tag_t          issue_tag;
  logic                 schedule_busy;

  always #0.5 clock = ~clock;

  dnr_scheduler #(
    .LIVE_DEPTH (LIVE_DEPTH)
  ) dut (.*);

  // ==========================================================================
  // Row stores
  // ==========================================================================

  // Readers that are always ahead, so only the bench's holds stop a level
  logic window3_hold = 1'b0;

  assign predict_unreserved  = {4{5'd4}};
  assign collapse_unreserved = 5'd4;
  assign window_unreserved   = {(window3_hold ? 5'd0 : 5'd8), 5'd8, 5'd8};

  // ==========================================================================
  // Engine and live FIFOs
  // ==========================================================================

  // A producing window returns its coarse sample REDUCE_LATENCY cycles after
  // the issue, as in the engine. Level-3 windows produce the residual.
  logic [REDUCE_LATENCY:1]       reduce_valid_delay;
  logic [REDUCE_LATENCY:1][1:0]  reduce_level_delay;
  logic [3:1][31:0]              pushed;
  logic [3:1][31:0]              live_head;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reduce_valid_delay <= '0;
    end else begin
      reduce_valid_delay <= {reduce_valid_delay[REDUCE_LATENCY-1:1], issue && issue_tag.produce && issue_level != 2'd3};
    end
    reduce_level_delay <= {reduce_level_delay[REDUCE_LATENCY-1:1], issue_level + 2'd1};
  end

  assign reduced_valid = reduce_valid_delay[REDUCE_LATENCY];
  assign reduced_level = reduce_level_delay[REDUCE_LATENCY];

  // Each level's samples carry their own sequence number
  generate
    for (genvar level = 1; level <= 3; level++) begin : g_live
      dnr_hold_fifo #(
        .WIDTH     (32),
        .DEPTH     (LIVE_DEPTH),
        .POP_DELAY (2)
      ) u_live_fifo (
        .clock      (clock),
        .reset_n    (reset_n),
        .push       (reduced_valid && reduced_level == 2'(level)),
        .push_data  (pushed[level]),
        .reserve    (live_reserve[level]),
        .head       (live_head[level]),
        .occupied   (live_occupied[level]),
        .unreserved (live_unreserved[level])
      );
    end
  endgenerate

  always_ff @(posedge clock) begin
    if (!reset_n || stripe_start) begin
      pushed <= '0;
    end else begin
      for (int level = 1; level <= 3; level++) begin
        if (reduced_valid && reduced_level == 2'(level)) begin
          pushed[level] <= pushed[level] + 32'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int          errors = 0;
  longint      cycle = 0;
  int          pixels = 0;
  int          taken [3:1] = '{0, 0, 0};
  int          peak [3:1] = '{0, 0, 0};
  int          full_cycles [3:1] = '{0, 0, 0};
  int          overruns [3:1] = '{0, 0, 0};
  int          order_errors = 0;

  always_ff @(posedge clock) begin
    cycle <= cycle + 1;
  end

  // Every sample is taken once and in order. A push into a full FIFO
  // overwrites the oldest entry, which shows here as a skipped number.
  always @(posedge clock) begin
    if (reset_n) begin
      if (pixel_pop) begin
        pixels++;
      end
      for (int level = 1; level <= 3; level++) begin
        if (load_live[level]) begin
          if (live_head[level] !== 32'(taken[level])) begin
            order_errors++;
            errors++;
            if (order_errors <= 5) begin
              $display("ORDER level %0d: took sample %0d, want %0d (cycle %0d)", level, live_head[level], taken[level], cycle);
            end
          end
          taken[level]++;
        end
        if (int'(live_occupied[level]) > peak[level]) begin
          peak[level] = int'(live_occupied[level]);
        end
        if (live_occupied[level] == 5'(LIVE_DEPTH)) begin
          full_cycles[level]++;
        end
        if (live_occupied[level] > 5'(LIVE_DEPTH)) begin
          if (overruns[level] == 0) begin
            $display("OVERRUN level %0d: %0d samples held in a FIFO of %0d (cycle %0d)", level, live_occupied[level], LIVE_DEPTH, cycle);
          end
          overruns[level]++;
          errors++;
        end
      end
    end
  end

  always @(posedge clock) begin
    if (cycle > WATCHDOG) begin
      $display("BENCH FAIL: schedule still busy after %0d cycles", WATCHDOG);
      $finish;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Pixels with 10% bubbles
  always @(posedge clock) begin
    if (!pixel_valid || pixel_pop) begin
      pixel_valid <= ($urandom_range(99) >= 10);
      pixel_luma <= 12'($urandom);
      pixel_nir <= 12'($urandom);
    end
  end

  // Each hold stalls one level while the level below goes on producing, which
  // the pacing of the whole core has not been seen to do. A hold starts once
  // the level has taken the given number of samples.
  typedef enum {HOLD_F1, HOLD_C2, HOLD_WINDOW3} hold_t;

  typedef struct {
    hold_t kind;
    int    level;
    int    after;
    int    cycles;
  } hold_step_t;

  // Level-1 sample 600 is mid-row. From sample 1014 the level-1 FIFO fills
  // just as level 0 reaches the tail window that yields the row's last sample.
  hold_step_t holds [4] = '{
    '{HOLD_F1,      1, 600,  120},
    '{HOLD_F1,      1, 1014, 120},
    '{HOLD_C2,      2, 300,  400},
    '{HOLD_WINDOW3, 3, 70,   600}
  };

  task automatic apply_hold(input hold_step_t step);
    int full_before;
    while (taken[step.level] < step.after) begin
      @(posedge clock);
    end
    full_before = full_cycles[step.level];
    case (step.kind)
      HOLD_F1:      f1_space_ok <= 1'b0;
      HOLD_C2:      c2_space_ok <= 1'b0;
      HOLD_WINDOW3: window3_hold <= 1'b1;
    endcase
    repeat (step.cycles) @(posedge clock);
    f1_space_ok <= 1'b1;
    c2_space_ok <= 1'b1;
    window3_hold <= 1'b0;
    if (full_cycles[step.level] == full_before) begin
      $display("CREDIT level %0d: the FIFO did not fill in the hold after sample %0d", step.level, step.after);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (5) @(posedge clock);
    reset_n <= 1'b1;
    repeat (5) @(posedge clock);
    stripe_start <= 1'b1;
    @(posedge clock);
    stripe_start <= 1'b0;
    @(posedge clock);

    foreach (holds[index]) begin
      apply_hold(holds[index]);
    end
    while (schedule_busy) begin
      @(posedge clock);
    end
    repeat (20) @(posedge clock);

    // Totals of one stripe
    if (pixels != 512 * HEIGHT) begin
      $display("PIXELS %0d taken, want %0d", pixels, 512 * HEIGHT);
      errors++;
    end
    for (int level = 1; level <= 3; level++) begin
      $display("level %0d: %0d samples taken, peak %0d of %0d held, full for %0d cycles",
               level, taken[level], peak[level], LIVE_DEPTH, full_cycles[level]);
      if (taken[level] != (512 >> level) * (HEIGHT >> level)) begin
        $display("SAMPLES level %0d: %0d taken, want %0d", level, taken[level], (512 >> level) * (HEIGHT >> level));
        errors++;
      end
      if (peak[level] != LIVE_DEPTH) begin
        $display("CREDIT level %0d: the FIFO never filled, so its credit was not exercised", level);
        errors++;
      end
    end

    $display("cycles %0d errors %0d", cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
