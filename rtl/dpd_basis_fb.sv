// ============================================================================
// dpd_basis_fb.sv
// Feedback front end, capture queue and capture log
// ============================================================================

module dpd_basis_fb #(
  parameter int NUM_BRANCHES = 4
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic [31:0]                fb_in_tdata,
  input  logic                       fb_in_tvalid,
  input  logic [31:0]                out_tdata,
  input  logic                       out_tvalid,
  input  logic                       out_page,

  input  logic                       adapt,
  input  logic [15:0]                update_stride,
  input  logic [15:0]                fb_delay,
  input  logic [3*NUM_BRANCHES-1:0]  tap_bus,
  input  logic [3*NUM_BRANCHES-1:0]  delay_bus,
  input  logic                       change_pending,
  input  logic                       drop,
  input  logic [1:0]                 est_cfg,
  input  logic [23:0]                update_count,

  output logic                       snap_valid,
  input  logic                       snap_release,
  output logic [32*NUM_BRANCHES-1:0] snap_sample,
  output logic [15*NUM_BRANCHES-1:0] snap_envelope,
  output logic [31:0]                snap_output,
  output logic [31:0]                snap_beat,

  input  logic                       drop_log_valid,
  input  logic [31:0]                drop_log_beat,
  output logic                       drop_log_ready,

  input  logic                       push_valid,
  input  logic [3:0]                 push_type,
  input  logic [1:0]                 push_cfg,
  input  logic [31:0]                push_beat,
  input  logic [23:0]                push_count,
  output logic                       push_ready,

  input  logic                       flip,
  input  logic [1:0]                 flip_cfg,
  input  logic                       flip_page,

  output logic [31:0]                out_beat,
  output logic [31:0]                flip_beat,

  input  logic                       log_pop,
  output logic [63:0]                log_head,
  output logic [5:0]                 log_count,
  output logic                       log_overflow
);

  localparam int K = NUM_BRANCHES;

  localparam logic [3:0] LOG_SKIPPED      = 4'd2;
  localparam logic [3:0] LOG_SKIPPED_LATE = 4'd3;
  localparam logic [3:0] LOG_DROPPED      = 4'd4;
  localparam logic [3:0] LOG_FLIP         = 4'd7;

  // --------------------------------------------------------------------------
  // Beat counters
  // --------------------------------------------------------------------------

  logic [31:0] out_count;
  logic        out_started;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count   <= '0;
      out_started <= 1'b0;
    end else if (out_tvalid) begin
      out_count   <= out_count + 32'd1;
      out_started <= 1'b1;
    end
  end

  assign out_beat = out_count;

  // --------------------------------------------------------------------------
  // Feedback input and envelope
  // --------------------------------------------------------------------------

  // The port is registered raw because the feedback input budget leaves
  // no room for logic in front of the first flop.
  logic [31:0] fb_data_a;
  logic        fb_valid_a;
  logic        fb_seen_a;
  logic [31:0] fb_count;
  logic        fb_counted_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      fb_data_a  <= '0;
      fb_valid_a <= 1'b0;
      fb_seen_a  <= 1'b0;
    end else begin
      fb_data_a  <= fb_in_tdata;
      fb_valid_a <= fb_in_tvalid;
      fb_seen_a  <= out_started | out_tvalid;
    end
  end

  assign fb_counted_a = fb_valid_a & fb_seen_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      fb_count <= '0;
    end else if (fb_counted_a) begin
      fb_count <= fb_count + 32'd1;
    end
  end

  // Squares are split into byte partial products to fit the cycle
  logic [31:0]        fb_data_b;
  logic [31:0]        fb_index_b;
  logic               fb_valid_b;
  logic signed [7:0]  i_high;
  logic signed [7:0]  q_high;
  logic [7:0]         i_low;
  logic [7:0]         q_low;
  logic [14:0]        i_high_square;
  logic [14:0]        q_high_square;
  logic signed [16:0] i_cross;
  logic signed [16:0] q_cross;
  logic [15:0]        i_low_square;
  logic [15:0]        q_low_square;

  assign i_high = fb_data_a[15:8];
  assign i_low  = fb_data_a[7:0];
  assign q_high = fb_data_a[31:24];
  assign q_low  = fb_data_a[23:16];

  always_ff @(posedge clk) begin
    if (rst) begin
      fb_valid_b <= 1'b0;
    end else begin
      fb_valid_b <= fb_counted_a;
    end
  end

  always_ff @(posedge clk) begin
    if (fb_counted_a) begin
      fb_data_b     <= fb_data_a;
      fb_index_b    <= fb_count;
      i_high_square <= 15'(i_high * i_high);
      q_high_square <= 15'(q_high * q_high);
      i_cross       <= 17'(i_high * $signed({1'b0, i_low}));
      q_cross       <= 17'(q_high * $signed({1'b0, q_low}));
      i_low_square  <= 16'(i_low * i_low);
      q_low_square  <= 16'(q_low * q_low);
    end
  end

  // envelope, bits 31:15 only
  logic signed [33:0] envelope_sum;
  logic [16:0]        envelope_b;
  logic [31:0]        fb_data_c;
  logic [31:0]        fb_index_c;
  logic [16:0]        fb_env_c;
  logic               fb_valid_c;

  assign envelope_sum = $signed({3'd0, i_high_square, 16'd0}) + $signed({3'd0, q_high_square, 16'd0}) +
                        (34'(i_cross) <<< 9) + (34'(q_cross) <<< 9) +
                        $signed({18'd0, i_low_square}) + $signed({18'd0, q_low_square});
  assign envelope_b   = 17'(envelope_sum >>> 15);

  always_ff @(posedge clk) begin
    if (rst) begin
      fb_valid_c <= 1'b0;
    end else begin
      fb_valid_c <= fb_valid_b;
    end
  end

  always_ff @(posedge clk) begin
    if (fb_valid_b) begin
      fb_data_c  <= fb_data_b;
      fb_index_c <= fb_index_b;
      fb_env_c   <= envelope_b;
    end
  end

  // clamp to Q0.15
  logic [14:0] clamped_c;

  assign clamped_c = (fb_env_c[16:15] != 2'b00) ? 15'h7fff : fb_env_c[14:0];

  // --------------------------------------------------------------------------
  // Feedback delay lines
  // --------------------------------------------------------------------------

  logic [31:0] sample_line [8];
  logic [14:0] env_line [8];
  logic [31:0] line_index;
  logic        line_pulse;
  logic        line_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 8; i++) begin
        sample_line[i] <= '0;
        env_line[i]    <= '0;
      end
    end else if (fb_valid_c) begin
      sample_line[0] <= fb_data_c;
      env_line[0]    <= clamped_c;
      for (int i = 1; i < 8; i++) begin
        sample_line[i] <= sample_line[i-1];
        env_line[i]    <= env_line[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_index <= '0;
      line_pulse <= 1'b0;
      line_seen  <= 1'b0;
    end else begin
      line_pulse <= fb_valid_c;
      if (fb_valid_c) begin
        line_index <= fb_index_c;
        line_seen  <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stride remainder
  // --------------------------------------------------------------------------

  // The remainder of out_count by the stride is kept incrementally. A new
  // stride restarts it with a bit-serial division of a copy of the count,
  // and captures are held off until the remainder is below the stride again.
  logic [15:0] stride_seen;
  logic        stride_dividing;
  logic        divide_finish;
  logic [4:0]  divide_step;
  logic [31:0] divide_count;
  logic [16:0] divide_origin;
  logic [16:0] divide_rem;
  logic [16:0] divide_shifted;
  logic [16:0] beats_passed;
  logic [16:0] remainder;
  logic [16:0] remainder_added;
  logic [16:0] remainder_next;
  logic        stride_ready;

  assign divide_shifted  = {divide_rem[15:0], divide_count[31]};
  assign beats_passed    = out_count[16:0] - divide_origin[16:0];
  assign remainder_added = remainder + {16'd0, out_tvalid};
  assign remainder_next  = (remainder_added >= {1'b0, update_stride}) ?
                           remainder_added - {1'b0, update_stride} : remainder_added;
  assign stride_ready    = !stride_dividing && !divide_finish &&
                           (update_stride != 16'd0) &&
                           (stride_seen == update_stride) &&
                           (remainder < {1'b0, update_stride});

  always_ff @(posedge clk) begin
    if (rst) begin
      stride_seen     <= 16'h0400;
      stride_dividing <= 1'b0;
      divide_finish   <= 1'b0;
      divide_step     <= '0;
      divide_count    <= '0;
      divide_origin   <= '0;
      divide_rem      <= '0;
      remainder       <= '0;
    end else if (stride_seen != update_stride) begin
      stride_seen     <= update_stride;
      stride_dividing <= (update_stride != 16'd0);
      divide_finish   <= 1'b0;
      divide_step     <= '0;
      divide_count    <= out_count;
      divide_origin   <= out_count[16:0];
      divide_rem      <= '0;
    end else if (stride_dividing) begin
      divide_step  <= divide_step + 5'd1;
      divide_count <= {divide_count[30:0], 1'b0};
      if (divide_shifted >= {1'b0, update_stride}) begin
        divide_rem <= divide_shifted - {1'b0, update_stride};
      end else begin
        divide_rem <= divide_shifted;
      end
      if (divide_step == 5'd31) begin
        stride_dividing <= 1'b0;
        divide_finish   <= 1'b1;
      end
    end else if (divide_finish) begin
      divide_finish <= 1'b0;
      remainder     <= divide_rem + beats_passed + {16'd0, out_tvalid};
    end else if (update_stride != 16'd0) begin
      remainder <= remainder_next;
    end
  end

  // --------------------------------------------------------------------------
  // Capture schedule
  // --------------------------------------------------------------------------

  logic        capture_due;
  logic        schedule_event;
  logic [3:0]  schedule_type;
  logic        enqueue;
  logic [3:0]  queue_count;

  assign capture_due    = out_tvalid && adapt && stride_ready && (remainder == 17'd0);
  assign enqueue        = capture_due && !change_pending && (queue_count != 4'd8);
  assign schedule_event = capture_due && (change_pending || (queue_count == 4'd8));
  assign schedule_type  = change_pending ? LOG_DROPPED : LOG_SKIPPED;

  // --------------------------------------------------------------------------
  // Pending capture queue
  // --------------------------------------------------------------------------

  logic [31:0] queue_beat [8];
  logic [31:0] queue_output [8];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [2:0]  queue_read_next;
  logic [3:0]  queue_count_next;
  logic        dequeue;
  logic        flushing;
  logic [31:0] head_target;
  logic        head_ready;
  logic [31:0] head_distance;
  logic        head_match;
  logic        head_late;
  logic        snap_take;
  logic        pop_log;
  logic        pop_log_grant;

  assign queue_read_next  = dequeue ? queue_read + 3'd1 : queue_read;
  assign queue_count_next = queue_count + {3'd0, enqueue} - {3'd0, dequeue};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      queue_read  <= queue_read_next;
      queue_count <= queue_count_next;
      if (enqueue) begin
        queue_write <= queue_write + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      queue_beat[queue_write]   <= out_count;
      queue_output[queue_write] <= out_tdata;
    end
  end

  // Head target for the next cycle, for both outcomes of this cycle's pop.
  // An entry written this cycle into the head slot is not readable yet, so
  // the head waits one cycle for it.
  logic [31:0] target_here;
  logic [31:0] target_after;

  assign target_here  = queue_beat[queue_read] + {16'd0, fb_delay};
  assign target_after = queue_beat[queue_read + 3'd1] + {16'd0, fb_delay};

  always_ff @(posedge clk) begin
    if (rst) begin
      head_target <= '0;
      head_ready  <= 1'b0;
    end else begin
      head_target <= dequeue ? target_after : target_here;
      head_ready  <= (queue_count_next != 4'd0) && !(enqueue && (queue_write == queue_read_next));
    end
  end

  assign head_distance = line_index - head_target;
  assign head_match    = head_ready && !flushing && !drop && line_pulse && (head_distance == 32'd0);
  assign head_late     = head_ready && !flushing && !drop && line_seen && !head_distance[31] && !head_match;
  assign snap_take     = head_match && !snap_valid;

  // late and dropped entries leave through the log
  assign pop_log = head_ready && (flushing || (head_match && !snap_take) || head_late);
  assign dequeue = snap_take || (pop_log && pop_log_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      flushing <= 1'b0;
    end else if (drop) begin
      flushing <= 1'b1;
    end else if (queue_count == 4'd0) begin
      flushing <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Tap latch
  // --------------------------------------------------------------------------

  logic        snap_drop_pending;
  logic [31:0] snap_drop_beat;
  logic        snap_drop_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_valid <= 1'b0;
    end else if (drop) begin
      snap_valid <= 1'b0;
    end else if (snap_take) begin
      snap_valid <= 1'b1;
    end else if (snap_release) begin
      snap_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_take) begin
      snap_beat   <= queue_beat[queue_read];
      snap_output <= queue_output[queue_read];
      for (int k = 0; k < K; k++) begin
        snap_sample[32*k +: 32]   <= sample_line[tap_bus[3*k +: 3]];
        snap_envelope[15*k +: 15] <= env_line[delay_bus[3*k +: 3]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_drop_pending <= 1'b0;
      snap_drop_beat    <= '0;
    end else if (drop && snap_valid) begin
      snap_drop_pending <= 1'b1;
      snap_drop_beat    <= snap_beat;
    end else if (snap_drop_grant) begin
      snap_drop_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Flip beat
  // --------------------------------------------------------------------------

  // The first beat with the new page marks the flip. A sample that read the
  // old page leaves the pipeline within 12 cycles of the flip, so after 16
  // cycles without a new-page beat the next output beat is the flip beat and
  // the entry is logged at once. Flips are at least one rebuild apart, so a
  // second flip never finds the first one waiting.
  localparam logic [4:0] FLIP_WAIT = 5'd16;

  logic        flip_armed;
  logic        flip_armed_page;
  logic [1:0]  flip_armed_cfg;
  logic [4:0]  flip_wait;
  logic        flip_seen;
  logic        flip_event_pending;
  logic [31:0] flip_event_beat;
  logic [1:0]  flip_event_cfg;
  logic        flip_event_grant;

  assign flip_seen = flip_armed &&
                     (flip || (flip_wait == 5'd0) || (out_tvalid && (out_page == flip_armed_page)));

  always_ff @(posedge clk) begin
    if (rst) begin
      flip_armed      <= 1'b0;
      flip_armed_page <= 1'b0;
      flip_armed_cfg  <= '0;
      flip_wait       <= '0;
    end else if (flip) begin
      flip_armed      <= 1'b1;
      flip_armed_page <= flip_page;
      flip_armed_cfg  <= flip_cfg;
      flip_wait       <= FLIP_WAIT;
    end else if (flip_seen) begin
      flip_armed <= 1'b0;
    end else if (flip_armed) begin
      flip_wait <= flip_wait - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flip_event_pending <= 1'b0;
      flip_event_beat    <= '0;
      flip_event_cfg     <= '0;
      flip_beat          <= '0;
    end else if (flip_seen) begin
      flip_event_pending <= 1'b1;
      flip_event_beat    <= out_count;
      flip_event_cfg     <= flip_armed_cfg;
      flip_beat          <= out_count;
    end else if (flip_event_grant) begin
      flip_event_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Log arbiter
  // --------------------------------------------------------------------------

  // The schedule never waits. Output beats are two cycles apart, which
  // leaves every other source at least every second cycle.
  logic        log_write;
  logic [61:0] log_entry;

  assign pop_log_grant    = !schedule_event;
  assign snap_drop_grant  = snap_drop_pending && !schedule_event && !pop_log;
  assign drop_log_ready   = !schedule_event && !pop_log && !snap_drop_pending;
  assign flip_event_grant = flip_event_pending && !schedule_event && !pop_log &&
                            !snap_drop_pending && !drop_log_valid;
  assign push_ready       = !schedule_event && !pop_log && !snap_drop_pending &&
                            !drop_log_valid && !flip_event_pending;

  always_comb begin
    log_write = 1'b1;
    log_entry = '0;
    if (schedule_event) begin
      log_entry = {schedule_type, est_cfg, update_count, out_count};
    end else if (pop_log) begin
      log_entry = {(flushing ? LOG_DROPPED : LOG_SKIPPED_LATE), est_cfg, update_count, queue_beat[queue_read]};
    end else if (snap_drop_pending) begin
      log_entry = {LOG_DROPPED, est_cfg, update_count, snap_drop_beat};
    end else if (drop_log_valid) begin
      log_entry = {LOG_DROPPED, est_cfg, update_count, drop_log_beat};
    end else if (flip_event_pending) begin
      log_entry = {LOG_FLIP, flip_event_cfg, update_count, flip_event_beat};
    end else if (push_valid) begin
      log_entry = {push_type, push_cfg, push_count, push_beat};
    end else begin
      log_write = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Capture log
  // --------------------------------------------------------------------------

  logic [61:0] log_memory [32];
  logic [4:0]  log_write_ptr;
  logic [4:0]  log_read_ptr;
  logic        log_take;
  logic        log_store;
  logic [61:0] log_head_entry;

  assign log_take  = log_pop && (log_count != 6'd0);
  assign log_store = log_write && ((log_count != 6'd32) || log_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      log_write_ptr <= '0;
      log_read_ptr  <= '0;
      log_count     <= '0;
      log_overflow  <= 1'b0;
    end else begin
      log_overflow <= log_write && !log_store;
      if (log_store) begin
        log_write_ptr <= log_write_ptr + 5'd1;
      end
      if (log_take) begin
        log_read_ptr <= log_read_ptr + 5'd1;
      end
      log_count <= log_count + {5'd0, log_store} - {5'd0, log_take};
    end
  end

  always_ff @(posedge clk) begin
    if (log_store) begin
      log_memory[log_write_ptr] <= log_entry;
    end
  end

  assign log_head_entry = log_memory[log_read_ptr];
  assign log_head       = (log_count == 6'd0) ? 64'd0 :
                          {log_head_entry[61:58], 2'b00, log_head_entry[57:0]};

endmodule
