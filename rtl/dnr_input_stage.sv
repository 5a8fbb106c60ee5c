// ============================================================================
// dnr_input_stage.sv : pixel stream slave, framing and stripe state
// ============================================================================

module dnr_input_stage (
  input  logic        clock,
  input  logic        reset_n,

  // Pixel in
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  // Configuration
  input  logic        config_ready,
  input  logic [11:0] config_height,

  // Pixels to the scheduler
  output logic        pixel_valid,
  output logic [11:0] pixel_luma,
  output logic [11:0] pixel_nir,
  input  logic        pixel_pop,

  // Stripe state
  input  logic        stripe_output_done,
  output logic        stripe_start,
  output logic [11:0] stripe_height,
  output logic        stripe_active,
  output logic        stripe_boundary,
  output logic        line_error,
  output logic        stripe_done
);

  localparam int FIFO_DEPTH = 4;

  typedef enum logic [1:0] {
    EXPECT  = 2'd0,
    RECEIVE = 2'd1,
    DRAIN   = 2'd2
  } state_t;

  state_t      state;
  logic [8:0]  column;
  logic [11:0] row;
  logic        space_ready;
  logic        accept;
  logic        push;
  logic        last_pixel;
  logic [4:0]  occupied;
  logic [4:0]  unreserved;
  logic [23:0] head;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  always_comb begin
    case (state)
      EXPECT:  s_axis_tready = config_ready;
      RECEIVE: s_axis_tready = space_ready;
      default: s_axis_tready = 1'b0;
    endcase
  end

  assign accept     = s_axis_tvalid & s_axis_tready;
  assign push       = accept & ((state == RECEIVE) | s_axis_tuser);
  assign last_pixel = (column == 9'd511) && (row == stripe_height - 12'd1);

  // ==========================================================================
  // Pixel FIFO
  // ==========================================================================

  dnr_hold_fifo #(
    .WIDTH     (24),
    .DEPTH     (FIFO_DEPTH),
    .POP_DELAY (0)
  ) u_fifo (
    .clock      (clock),
    .reset_n    (reset_n),
    .push       (push),
    .push_data  (s_axis_tdata),
    .reserve    (pixel_pop),
    .head       (head),
    .occupied   (occupied),
    .unreserved (unreserved)
  );

  assign pixel_valid = unreserved != '0;
  assign pixel_luma  = head[11:0];
  assign pixel_nir   = head[23:12];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      space_ready <= 1'b0;
    end else begin
      space_ready <= (occupied + 5'(push) - 5'(pixel_pop)) < 5'(FIFO_DEPTH);
    end
  end

  // ==========================================================================
  // Framing
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= EXPECT;
      column <= '0;
      row <= '0;
      stripe_height <= 12'd32;
      stripe_start <= 1'b0;
      line_error <= 1'b0;
      stripe_done <= 1'b0;
    end else begin
      stripe_start <= 1'b0;
      line_error <= 1'b0;
      stripe_done <= 1'b0;
      case (state)
        EXPECT: begin
          if (accept && s_axis_tuser) begin
            state <= RECEIVE;
            column <= 9'd1;
            row <= '0;
            stripe_height <= config_height;
            stripe_start <= 1'b1;
            line_error <= s_axis_tlast;
          end
        end
        RECEIVE: begin
          if (accept) begin
            column <= column + 9'd1;
            if (column == 9'd511) begin
              row <= row + 12'd1;
            end
            line_error <= s_axis_tuser | (s_axis_tlast != (column == 9'd511));
            if (last_pixel) begin
              state <= DRAIN;
            end
          end
        end
        default: begin
          if (stripe_output_done) begin
            state <= EXPECT;
            stripe_done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign stripe_active   = state != EXPECT;
  assign stripe_boundary = state == EXPECT;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!(state == EXPECT && push && occupied != '0)) else $error("dnr_input_stage: stripe start with pixels left");
    end
  end

endmodule
