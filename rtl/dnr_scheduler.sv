// ============================================================================
// dnr_scheduler.sv : window slot schedule over the four levels
// ============================================================================

module dnr_scheduler
  import dnr_core_pkg::*;
#(
  parameter int LIVE_DEPTH = 8
) (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   stripe_start,
  input  logic [11:0]            stripe_height,

  // Pixels
  input  logic                   pixel_valid,
  input  logic [11:0]            pixel_luma,
  input  logic [11:0]            pixel_nir,
  output logic                   pixel_pop,

  // Holding FIFOs
  input  logic [3:0][4:0]        predict_unreserved,
  output logic [3:0]             predict_reserve,
  input  logic [3:1][4:0]        window_unreserved,
  output logic [3:1]             window_reserve,
  input  logic [4:0]             collapse_unreserved,
  output logic                   collapse_reserve,
  input  logic [3:1][4:0]        live_unreserved,
  input  logic [3:1][4:0]        live_occupied,
  output logic [3:1]             live_reserve,
  input  logic                   reduced_valid,
  input  logic [1:0]             reduced_level,

  // Result space
  input  logic                   f0_space_ok,
  input  logic                   f1_space_ok,
  input  logic                   c2_space_ok,

  // Level-0 banks
  output logic                   bank_read,
  output logic [7:0]             bank_read_address,
  output logic                   bank_write,
  output logic [1:0]             bank_write_bank,
  output logic [7:0]             bank_write_address,
  output logic [63:0]            bank_write_data,

  // Column loads
  output logic                   load0,
  output logic                   load0_odd,
  output logic [4:0][2:0]        load0_source,
  output logic [23:0]            load0_live,
  output logic [3:1]             load_coarse,
  output logic [3:1][4:0][2:0]   load_source,
  output logic [3:1]             load_live,
  output logic [3:1][1:0]        load_slot,
  output logic [3:0]             predict_shift,
  output logic                   collapse_shift,

  // Window issue
  output logic                   issue,
  output logic [1:0]             issue_level,
  output logic                   issue_first,
  output logic                   issue_second,
  output logic                   issue_penultimate,
  output logic                   issue_last,
  output window_tag_t            issue_tag,

  // Stripe progress
  output logic                   schedule_busy
);

  localparam logic [2:0] LIVE = 3'd4;

  // ==========================================================================
  // Level state
  // ==========================================================================

  // Pass n of level l has window rows n-4 .. n, with n the live row. Step k
  // loads column k (k < W) and issues window k-2 (k >= 2). Level 0 runs the
  // two tail windows of a pass with the first two loads of the next one.
  logic [3:0]             active;
  logic [3:0][12:0]       pass;
  logic [3:0][9:0]        step;

  logic [3:0][12:0]       height;
  logic [3:0][9:0]        width;

  always_comb begin
    for (int level = 0; level < 4; level++) begin
      height[level] = 13'(stripe_height) >> level;
      width[level] = 10'd512 >> level;
    end
  end

  // ==========================================================================
  // Pass flags
  // ==========================================================================

  // Everything that depends on the pass number alone is decoded one pass
  // ahead and registered, which keeps the row arithmetic off the choice.
  typedef struct packed {
    logic            live;
    logic            loads;
    logic            windows;
    logic            tail_windows;
    logic            last;
    logic            seed;
    logic            tail_seed;
    logic            single;
    logic            tail_single;
    logic            produce;
    logic            top_border;
    logic            bottom_border;
    logic            tail_top_border;
    logic            tail_bottom_border;
    logic [4:0][2:0] source;
  } pass_flags_t;

  // Window row of the pass, mirrored at both borders of the level
  function automatic logic [12:0] mirrored_row(input logic [12:0] live_row, input logic [12:0] rows, input logic [2:0] index);
    logic signed [13:0] row;
    row = signed'(14'(live_row)) - 14'sd4 + 14'(index);
    if (row < 0) begin
      row = -row;
    end
    if (row >= signed'(14'(rows))) begin
      row = signed'(14'(rows) << 1) - 14'sd2 - row;
    end
    return row[12:0];
  endfunction

  // Rows not yet produced (the first level-3 windows) take the live row
  function automatic logic [2:0] row_source(input logic [12:0] live_row, input logic [12:0] rows, input logic [12:0] row);
    if (row >= live_row) begin
      return (live_row < rows) ? LIVE : {1'b0, live_row[1:0]};
    end
    return {1'b0, row[1:0]};
  endfunction

  // Coarse row A of the detail row (the table of the prediction rows)
  function automatic logic signed [13:0] newer_row(input int level, input logic [12:0] live_row);
    logic signed [13:0] detail;
    if (level == 3) begin
      detail = signed'(14'(live_row));
      return (detail >>> 1) - (detail[0] ? 14'sd1 : 14'sd2);
    end
    detail = signed'(14'(live_row)) - 14'sd2;
    return (detail >>> 1) - (detail[0] ? 14'sd0 : 14'sd1);
  endfunction

  // Seed rows have no coarse row A
  function automatic logic seed_of(input int level, input logic [12:0] live_row);
    return newer_row(level, live_row) < 0;
  endfunction

  // Rows whose prediction has coarse row A alone pass fusion unchanged
  function automatic logic single_of(input int level, input logic [12:0] live_row);
    return newer_row(level, live_row) == 0;
  endfunction

  function automatic pass_flags_t flags_of(input int level, input logic [12:0] live_row, input logic [12:0] rows,
                                          input logic [4:0][12:0] window_rows);
    pass_flags_t flags;
    flags.live = live_row < rows;
    if (level == 0) begin
      flags.loads = live_row <= rows + 13'd1;
      flags.windows = live_row >= 13'd2 && live_row <= rows + 13'd1;
      flags.tail_windows = live_row >= 13'd3 && live_row <= rows + 13'd2;
      flags.last = live_row == rows + 13'd2;
      flags.produce = live_row >= 13'd2 && !live_row[0];
    end else begin
      flags.loads = 1'b1;
      flags.windows = (level == 3) || live_row >= 13'd2;
      flags.tail_windows = 1'b0;
      flags.last = (level == 3) ? (live_row == rows - 13'd1) : (live_row == rows + 13'd1);
      flags.produce = live_row >= 13'd2 && !live_row[0];
    end
    flags.seed = seed_of(level, live_row);
    flags.tail_seed = seed_of(level, live_row - 13'd1);
    flags.single = single_of(level, live_row);
    flags.tail_single = single_of(level, live_row - 13'd1);

    // The reduce extends the level linearly, not mirrored, when its window
    // is centred on row 0 (n = 2) or on row H_l - 2 (n = H_l).
    flags.top_border = live_row == 13'd2;
    flags.bottom_border = live_row == rows;
    flags.tail_top_border = live_row == 13'd3;
    flags.tail_bottom_border = live_row == rows + 13'd1;

    for (int row = 0; row < 5; row++) begin
      flags.source[row] = row_source(live_row, rows, window_rows[row]);
    end
    return flags;
  endfunction

  // The decode of the next pass runs over three cycles; a pass lasts at
  // least 64 steps, so it is ready long before the pass ends.
  pass_flags_t [3:0]        flags;
  pass_flags_t [3:0]        flags_ahead;
  logic [3:0][12:0]         ahead_row;
  logic [3:0][12:0]         ahead_row_s2;
  logic [3:0][12:0]         ahead_row_s3;
  logic [3:0][4:0][12:0]    ahead_window_rows;
  logic [3:0][4:0][12:0]    start_window_rows;

  always_comb begin
    for (int level = 0; level < 4; level++) begin
      for (int row = 0; row < 5; row++) begin
        start_window_rows[level][row] = mirrored_row(13'd0, height[level], 3'(row));
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int level = 0; level < 4; level++) begin
      ahead_row[level] <= pass[level] + 13'd1;
      ahead_row_s2[level] <= ahead_row[level];
      for (int row = 0; row < 5; row++) begin
        ahead_window_rows[level][row] <= mirrored_row(ahead_row[level], height[level], 3'(row));
      end
      ahead_row_s3[level] <= ahead_row_s2[level];
      flags_ahead[level] <= flags_of(level, ahead_row_s2[level], height[level], ahead_window_rows[level]);
    end
  end

  // ==========================================================================
  // Step analysis
  // ==========================================================================

  logic [3:0]             has_load;
  logic [3:0]             has_live;
  logic [3:0]             has_issue;
  logic [3:0]             has_shift;
  logic [3:0]             has_pop;
  logic [3:0]             is_last_step;
  logic [3:0]             pass_end;
  logic [3:0]             issue_odd_row;
  logic [3:0]             issue_seed;
  logic [3:0]             issue_single;
  logic [3:0]             issue_top_border;
  logic [3:0]             issue_bottom_border;
  logic [3:0][9:0]        issue_column;
  logic [3:0]             produces;

  always_comb begin
    // Level 0
    has_load[0] = flags[0].loads;
    has_live[0] = flags[0].live;
    if (step[0] >= 10'd2) begin
      has_issue[0] = flags[0].windows;
      issue_odd_row[0] = pass[0][0];
      issue_seed[0] = flags[0].seed;
      issue_single[0] = flags[0].single;
      issue_top_border[0] = flags[0].top_border;
      issue_bottom_border[0] = flags[0].bottom_border;
      issue_column[0] = step[0] - 10'd2;
      produces[0] = flags[0].windows && !pass[0][0] && !step[0][0];
    end else begin
      has_issue[0] = flags[0].tail_windows;
      issue_odd_row[0] = !pass[0][0];
      issue_seed[0] = flags[0].tail_seed;
      issue_single[0] = flags[0].tail_single;
      issue_top_border[0] = flags[0].tail_top_border;
      issue_bottom_border[0] = flags[0].tail_bottom_border;
      issue_column[0] = width[0] - 10'd2 + step[0];
      produces[0] = flags[0].tail_windows && pass[0][0] && !step[0][0];
    end
    has_shift[0] = !step[0][0];
    has_pop[0] = has_shift[0] && flags[0].windows && step[0] <= width[0] - 10'd2;
    pass_end[0] = step[0] == width[0] - 10'd1;
    is_last_step[0] = flags[0].last && step[0] == 10'd1;

    // Coarse levels
    for (int level = 1; level < 4; level++) begin
      has_load[level] = step[level] < width[level];
      has_live[level] = has_load[level] && flags[level].live;
      has_issue[level] = flags[level].windows && step[level] >= 10'd2;
      issue_odd_row[level] = pass[level][0];
      issue_seed[level] = flags[level].seed;
      issue_single[level] = flags[level].single;
      issue_top_border[level] = flags[level].top_border;
      issue_bottom_border[level] = flags[level].bottom_border;
      issue_column[level] = step[level] - 10'd2;
      produces[level] = has_issue[level] && flags[level].produce && !step[level][0];
      has_shift[level] = !step[level][0] && step[level] <= width[level];
      has_pop[level] = has_shift[level] && flags[level].windows && step[level] <= width[level] - 10'd2;
      pass_end[level] = flags[level].windows ? (step[level] == width[level] + 10'd1) : (step[level] == width[level] - 10'd1);
      is_last_step[level] = pass_end[level] && flags[level].last;
    end
  end

  // ==========================================================================
  // Readiness
  // ==========================================================================

  logic [3:1][4:0] live_in_flight;
  logic [3:0]      space_next;
  logic [3:0]      result_space;
  logic [3:0]      ready;

  always_comb begin
    for (int level = 0; level < 3; level++) begin
      space_next[level] = (live_occupied[level + 1] + live_in_flight[level + 1]) < 5'(LIVE_DEPTH);
    end
    space_next[3] = 1'b1;
    result_space[0] = f0_space_ok;
    result_space[1] = f1_space_ok;
    result_space[2] = c2_space_ok;
    result_space[3] = 1'b1;

    ready[0] = active[0]
               && (!has_live[0] || pixel_valid)
               && (!has_pop[0] || predict_unreserved[0] != '0)
               && (!has_issue[0] || result_space[0])
               && (!produces[0] || space_next[0]);
    for (int level = 1; level < 4; level++) begin
      ready[level] = active[level]
                     && (!has_load[level] || window_unreserved[level] != '0)
                     && (!has_live[level] || live_unreserved[level] != '0)
                     && (!has_pop[level] || predict_unreserved[level] != '0)
                     && (!(has_pop[level] && level == 2) || collapse_unreserved != '0)
                     && (!has_issue[level] || result_space[level])
                     && (!produces[level] || space_next[level]);
    end
  end

  // ==========================================================================
  // Choice
  // ==========================================================================

  // One coarse level acts a cycle, coarse windows ahead of coarse loads.
  // Level 0 acts beside it unless both would use the engine.
  logic [3:0] act;
  logic       coarse_issue;

  always_comb begin
    act = '0;
    for (int level = 1; level < 4; level++) begin
      if (ready[level] && !has_issue[level]) begin
        act = 4'(1 << level);
      end
    end
    for (int level = 1; level < 4; level++) begin
      if (ready[level] && has_issue[level]) begin
        act = 4'(1 << level);
      end
    end
    coarse_issue = |(act[3:1] & has_issue[3:1]);
    act[0] = ready[0] && !(coarse_issue && has_issue[0]);
  end

  assign pixel_pop        = act[0] & has_live[0];
  assign predict_reserve  = act & has_pop;
  assign window_reserve   = act[3:1] & has_load[3:1];
  assign live_reserve     = act[3:1] & has_live[3:1];
  assign collapse_reserve = act[2] & has_pop[2];

  // ==========================================================================
  // Level state update
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      active <= '0;
      pass <= '0;
      step <= '0;
    end else if (stripe_start) begin
      active <= '1;
      pass <= '0;
      step <= '0;
    end else begin
      for (int level = 0; level < 4; level++) begin
        if (act[level]) begin
          if (is_last_step[level]) begin
            active[level] <= 1'b0;
          end
          if (pass_end[level]) begin
            pass[level] <= pass[level] + 13'd1;
            step[level] <= 10'd0;
          end else begin
            step[level] <= step[level] + 10'd1;
          end
        end
      end
    end
  end

  // The flags of the next pass were decoded in an earlier cycle, since a
  // pass lasts at least 64 steps.
  always_ff @(posedge clock) begin
    for (int level = 0; level < 4; level++) begin
      if (stripe_start) begin
        flags[level] <= flags_of(level, 13'd0, height[level], start_window_rows[level]);
      end else if (act[level] && pass_end[level]) begin
        flags[level] <= flags_ahead[level];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      live_in_flight <= '0;
    end else begin
      for (int level = 1; level < 4; level++) begin
        live_in_flight[level] <= live_in_flight[level]
                                 + 5'(act[level - 1] && produces[level - 1])
                                 - 5'(reduced_valid && reduced_level == 2'(level));
      end
    end
  end

  assign schedule_busy = |active;

  // ==========================================================================
  // Issued window
  // ==========================================================================

  logic [1:0]  chosen_level;
  logic        chosen_issue;
  window_tag_t tag_next;
  logic [9:0]  column_next;

  always_comb begin
    chosen_level = 2'd0;
    for (int level = 1; level < 4; level++) begin
      if (act[level] && has_issue[level]) begin
        chosen_level = 2'(level);
      end
    end
    chosen_issue = (act[0] && has_issue[0]) || coarse_issue;
    column_next = issue_column[chosen_level];
    tag_next.level = chosen_level;
    tag_next.odd_column = column_next[0];
    tag_next.weights = {chosen_level == 2'd3, issue_odd_row[chosen_level]};
    tag_next.seed = issue_seed[chosen_level];
    tag_next.single = issue_single[chosen_level];
    tag_next.produce = produces[chosen_level];
    tag_next.top_border = issue_top_border[chosen_level];
    tag_next.bottom_border = issue_bottom_border[chosen_level];
  end

  // ==========================================================================
  // Stage 1: bank requests and descriptors
  // ==========================================================================

  logic [11:0]     previous_luma;
  logic [11:0]     previous_nir;
  logic            load0_s1;
  logic            load0_odd_s1;
  logic [4:0][2:0] load0_source_s1;
  logic [23:0]     load0_live_s1;
  logic [3:1]      load_coarse_s1;
  logic [3:1]      load_live_s1;
  logic [3:1][1:0] load_slot_s1;
  logic [3:1][4:0][2:0] load_source_s1;
  logic [3:0]      predict_shift_s1;
  logic            collapse_shift_s1;
  logic            issue_s1;
  logic            issue_s2;
  window_tag_t     tag_s1;
  window_tag_t     tag_s2;
  logic [9:0]      column_s1;
  logic [9:0]      column_s2;
  logic [9:0]      width_s1;
  logic [9:0]      width_s2;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bank_read <= 1'b0;
      bank_write <= 1'b0;
      load0_s1 <= 1'b0;
      load_coarse_s1 <= '0;
      load_live_s1 <= '0;
      predict_shift_s1 <= '0;
      collapse_shift_s1 <= 1'b0;
      issue_s1 <= 1'b0;
    end else begin
      bank_read <= act[0] && has_load[0] && !step[0][0];
      bank_write <= act[0] && has_live[0] && step[0][0];
      load0_s1 <= act[0];
      load_coarse_s1 <= act[3:1];
      load_live_s1 <= act[3:1] & has_live[3:1];
      predict_shift_s1 <= act & has_shift;
      collapse_shift_s1 <= act[2] && has_shift[2];
      issue_s1 <= chosen_issue;
    end
  end

  always_ff @(posedge clock) begin
    if (act[0]) begin
      bank_read_address <= step[0][8:1];
      bank_write_bank <= pass[0][1:0];
      bank_write_address <= step[0][8:1];
      bank_write_data <= {4'd0, pixel_nir, 4'd0, pixel_luma, 4'd0, previous_nir, 4'd0, previous_luma};
      load0_odd_s1 <= step[0][0];
      load0_source_s1 <= flags[0].source;
      load0_live_s1 <= {pixel_nir, pixel_luma};
    end
    if (pixel_pop) begin
      previous_luma <= pixel_luma;
      previous_nir <= pixel_nir;
    end
    for (int level = 1; level < 4; level++) begin
      if (act[level]) begin
        load_source_s1[level] <= flags[level].source;
        load_slot_s1[level] <= pass[level][1:0];
      end
    end
    if (chosen_issue) begin
      tag_s1 <= tag_next;
      column_s1 <= column_next;
      width_s1 <= width[chosen_level];
    end
  end

  // ==========================================================================
  // Stage 2: column loads
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      load0 <= 1'b0;
      load_coarse <= '0;
      load_live <= '0;
      predict_shift <= '0;
      collapse_shift <= 1'b0;
      issue_s2 <= 1'b0;
    end else begin
      load0 <= load0_s1;
      load_coarse <= load_coarse_s1;
      load_live <= load_live_s1;
      predict_shift <= predict_shift_s1;
      collapse_shift <= collapse_shift_s1;
      issue_s2 <= issue_s1;
    end
  end

  always_ff @(posedge clock) begin
    if (load0_s1) begin
      load0_odd <= load0_odd_s1;
      load0_source <= load0_source_s1;
      load0_live <= load0_live_s1;
    end
    for (int level = 1; level < 4; level++) begin
      if (load_coarse_s1[level]) begin
        load_source[level] <= load_source_s1[level];
        load_slot[level] <= load_slot_s1[level];
      end
    end
    if (issue_s1) begin
      tag_s2 <= tag_s1;
      column_s2 <= column_s1;
      width_s2 <= width_s1;
    end
  end

  // ==========================================================================
  // Stage 3: window issue
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      issue <= 1'b0;
    end else begin
      issue <= issue_s2;
    end
  end

  always_ff @(posedge clock) begin
    if (issue_s2) begin
      issue_level <= tag_s2.level;
      issue_tag <= tag_s2;
      issue_first <= column_s2 == 10'd0;
      issue_second <= column_s2 == 10'd1;
      issue_penultimate <= column_s2 == width_s2 - 10'd2;
      issue_last <= column_s2 == width_s2 - 10'd1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!(bank_read && bank_write)) else $error("dnr_scheduler: bank read and write in one cycle");
      assert (!(act[1] && act[2]) && !(act[1] && act[3]) && !(act[2] && act[3])) else $error("dnr_scheduler: two coarse levels in one cycle");
      for (int level = 0; level < 4; level++) begin
        assert (!(act[level] && pass_end[level]) || ahead_row_s3[level] == pass[level] + 13'd1)
          else $error("dnr_scheduler: level %0d pass flags not ready", level);
      end
      assert (!(act[0] && has_issue[0] && coarse_issue)) else $error("dnr_scheduler: two windows in one cycle");
      for (int level = 1; level < 4; level++) begin
        assert (live_in_flight[level] <= 5'(LIVE_DEPTH)) else $error("dnr_scheduler: live samples overrun");
      end
    end
  end

endmodule
