// Frame tracker: symbol and carrier counters, processing range and pilot flags.
module mer_fe_tracker
  import mer_pkg::*;
#(
  parameter int CARRIERS = 4096
) (
  input  logic clk,
  input  logic rst_n,
  input  logic link_rst_n,
  input  logic link_up,
  input  mer_config_t cfg,
  input  logic cfg_break,
  input  logic bist_running,
  input  logic hold_request,
  output logic held,
  output mer_config_t active,
  output logic restart,
  output logic frame_locked,
  input  logic fifo_empty,
  input  logic [21:0] fifo_data,
  output logic fifo_read,
  input  logic class_disturbed,
  output logic class_read,
  output logic [7:0] class_address,
  input  logic [31:0] class_word,
  output mer_fe_cell_t cell_out
);

  // ACTIVE CONFIGURATION
  mer_config_t latched;
  logic break_pending;
  logic break_now;
  logic first_break;               // first break after a core reset
  logic config_pending;            // break from a host write, not from BIST
  logic config_now;
  logic apply;
  logic [1:0] dy_mask;
  logic [5:0] dx_last;
  logic [15:0] start_negative;
  logic start_in_window;
  logic start_column_open;

  // HEAD CELL
  logic head_valid;
  logic [21:0] head;
  logic head_symbol;
  logic head_frame;
  logic mark;

  // SYMBOL STATE
  logic locked;
  logic [11:0] symbol_number;
  logic frame_end;
  logic symbol_done;
  logic [2:0] clean;
  logic symbol_writes;
  logic symbol_take;
  logic symbol_pn;
  logic [1:0] symbol_low;
  logic [1:0] symbol_phase;

  // CARRIER STATE, FOR THE NEXT CELL
  logic [15:0] carrier;             // carrier minus window start
  logic [4:0] offset;
  logic [1:0] column_phase;         // column number mod 4
  logic [10:0] column_index;
  logic [10:0] prbs;
  logic [14:0] remaining;           // cells left in the symbol
  logic in_window;
  logic beyond;                     // past the window's last carrier
  logic columns_open;               // at or past the first column of the range
  logic end_passed;                 // range-closing column already passed
  logic first_pending;
  logic kept_last;

  // CURRENT CELL
  logic [15:0] carrier_now;
  logic [4:0] offset_now;
  logic [1:0] column_phase_now;
  logic [10:0] column_index_before;
  logic [10:0] column_index_now;
  logic [10:0] prbs_now;
  logic [14:0] remaining_now;
  logic in_window_now;
  logic beyond_now;
  logic columns_open_now;
  logic end_passed_now;
  logic first_now;
  logic symbol_ok;
  logic broken;
  logic locked_now;
  logic column;
  logic column_in_range;
  logic keep_column;
  logic keep;
  logic run;
  logic consume;
  logic [15:0] carrier_next;
  logic in_window_next;
  logic beyond_next;
  logic offset_wrap;
  logic next_column_exists;
  logic last_now;

  // NEW SYMBOL
  logic [11:0] symbol_number_new;
  logic frame_end_new;
  logic writes_new;
  logic [2:0] clean_new;
  logic [2:0] take_threshold;
  logic [31:0] frame_pn;

  // HOLD AND RESTART
  logic [6:0] hold_count;
  logic link_up_before;
  logic link_seen;
  logic link_restart;
  logic class_stale;

  // STAGES
  logic stage_a_valid;
  logic [9:0] stage_a_re;
  logic [9:0] stage_a_im;
  logic stage_a_start;
  logic stage_a_last;
  logic stage_a_in_window;
  logic [CARRIER_BITS-1:0] stage_a_carrier;
  logic stage_a_column;
  logic [COLUMN_BITS-1:0] stage_a_column_index;
  logic [4:0] stage_a_offset;
  logic [1:0] stage_a_column_phase;
  logic stage_a_prbs;
  logic [1:0] age;
  mer_fe_cell_t stage_b;
  logic [1:0] class_now;

  // ACTIVE CONFIGURATION
  always_comb begin
    active = latched;
    active.period = cfg.period;
    active.chan_shift = cfg.chan_shift;
    active.run = cfg.run;
  end

  assign dy_mask = latched.dy4 ? 2'b11 : 2'b01;
  assign dx_last = latched.dx - 6'd1;
  assign start_negative = -{1'b0, latched.window_start};
  assign start_in_window = latched.window_start == '0;
  assign start_column_open = latched.window_start < 15'(latched.dx);
  assign take_threshold = latched.dy4 ? 3'd7 : 3'd4;
  assign frame_pn = latched.frame_pn;

  // A break waits for a symbol mark at the head. A write in the latching
  // cycle keeps it pending, in case the register changes after cfg_break.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latched <= '0;
      break_pending <= 1'b1;
      break_now <= 1'b0;
      first_break <= 1'b1;
      config_pending <= 1'b0;
      config_now <= 1'b0;
    end else begin
      if (apply) begin
        latched <= cfg;
      end
      if (cfg_break || bist_running) begin
        break_pending <= 1'b1;
      end else if (apply) begin
        break_pending <= 1'b0;
      end
      if (apply) begin
        break_now <= 1'b1;
      end else if (consume && mark) begin
        break_now <= 1'b0;
      end
      if (consume && mark && break_now) begin
        first_break <= 1'b0;
      end
      if (cfg_break) begin
        config_pending <= 1'b1;
      end else if (apply) begin
        config_pending <= 1'b0;
      end
      if (apply) begin
        config_now <= config_pending || cfg_break;
      end else if (consume && mark) begin
        config_now <= 1'b0;
      end
    end
  end

  // HEAD CELL
  assign head_symbol = head[20];
  assign head_frame = head[21];
  assign mark = head_symbol || head_frame;

  assign run = head_valid && !hold_request && !held;
  assign apply = run && mark && break_pending && !stage_a_valid;
  assign consume = run && !(mark && break_pending) && !(keep && kept_last);
  assign fifo_read = (!head_valid || consume) && !fifo_empty;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      head_valid <= 1'b0;
      head <= '0;
    end else begin
      if (fifo_read) begin
        head <= fifo_data;
      end
      if (fifo_read) begin
        head_valid <= 1'b1;
      end else if (consume) begin
        head_valid <= 1'b0;
      end
    end
  end

  // CURRENT CELL
  always_comb begin
    if (mark) begin
      carrier_now = start_negative;
      offset_now = '0;
      column_phase_now = '0;
      column_index_before = '1;
      prbs_now = latched.prbs_init;
      remaining_now = latched.symbol_cells;
      in_window_now = start_in_window;
      beyond_now = 1'b0;
      columns_open_now = start_column_open;
      end_passed_now = 1'b0;
      first_now = 1'b1;
    end else begin
      carrier_now = carrier;
      offset_now = offset;
      column_phase_now = column_phase;
      column_index_before = column_index;
      prbs_now = prbs;
      remaining_now = remaining;
      in_window_now = in_window;
      beyond_now = beyond;
      columns_open_now = columns_open;
      end_passed_now = end_passed;
      first_now = first_pending;
    end
  end

  // Frame lock
  always_comb begin
    if (head_frame) begin
      symbol_ok = symbol_done && frame_end;
    end else if (head_symbol) begin
      symbol_ok = symbol_done && !frame_end;
    end else begin
      symbol_ok = !symbol_done;
    end
  end

  assign broken = locked && !symbol_ok;
  assign locked_now = head_frame || (locked && symbol_ok);

  // Processing range
  assign column = offset_now == '0;
  assign column_in_range = column && columns_open_now;
  assign keep_column = column_in_range && !end_passed_now;
  assign keep = locked_now && (in_window_now || keep_column);
  assign column_index_now = column_in_range ? column_index_before + 11'd1 : column_index_before;

  // Next carrier
  assign carrier_next = carrier_now + 16'd1;
  assign in_window_next = !carrier_next[15] && carrier_next[14:0] < 15'(CARRIERS);
  assign beyond_next = !carrier_next[15] && !in_window_next;
  assign offset_wrap = {1'b0, offset_now} == dx_last;

  // Last processed cell of the symbol
  assign next_column_exists = 15'(latched.dx - {1'b0, offset_now}) < remaining_now;
  assign last_now = (keep_column && beyond_now) || remaining_now == 15'd1 || (!in_window_next && !next_column_exists);

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      locked <= 1'b0;
      carrier <= '0;
      offset <= '0;
      column_phase <= '0;
      column_index <= '0;
      prbs <= '0;
      remaining <= '0;
      symbol_done <= 1'b0;
      in_window <= 1'b0;
      beyond <= 1'b0;
      columns_open <= 1'b0;
      end_passed <= 1'b0;
      first_pending <= 1'b0;
      kept_last <= 1'b0;
    end else begin
      kept_last <= consume && keep;
      if (consume) begin
        locked <= locked_now;
        carrier <= carrier_next;
        offset <= offset_wrap ? 5'd0 : offset_now + 5'd1;
        column_phase <= offset_wrap ? column_phase_now + 2'd1 : column_phase_now;
        column_index <= column_index_now;
        prbs <= {prbs_now[0] ^ prbs_now[2], prbs_now[10:1]};
        remaining <= remaining_now - 15'd1;
        symbol_done <= remaining_now == 15'd1;
        in_window <= in_window_next;
        beyond <= beyond_next;
        columns_open <= columns_open_now || $signed(carrier_next) > -$signed(16'(latched.dx));
        end_passed <= end_passed_now || (column_in_range && beyond_now);
        first_pending <= first_now && !keep;
      end
    end
  end

  // NEW SYMBOL
  assign symbol_number_new = head_frame ? 12'd0 : symbol_number + 12'd1;
  assign frame_end_new = symbol_number_new == latched.frame_len - 12'd1;
  assign writes_new = symbol_number_new >= 12'(latched.frame_skip) && !(latched.frame_close && frame_end_new);

  always_comb begin
    if (head_frame || break_now || !symbol_writes) begin
      clean_new = 3'd0;
    end else if (clean == 3'd7) begin
      clean_new = 3'd7;
    end else begin
      clean_new = clean + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      symbol_number <= '0;
      frame_end <= 1'b0;
      clean <= '0;
      symbol_writes <= 1'b0;
      symbol_take <= 1'b0;
      symbol_pn <= 1'b0;
      symbol_low <= '0;
      symbol_phase <= '0;
    end else if (consume && mark) begin
      symbol_number <= symbol_number_new;
      frame_end <= frame_end_new;
      clean <= clean_new;
      symbol_writes <= locked_now && writes_new;
      symbol_take <= locked_now && writes_new && clean_new >= take_threshold;
      symbol_pn <= frame_pn[symbol_number_new[4:0]];
      symbol_low <= symbol_number_new[1:0];
      symbol_phase <= (symbol_number_new[1:0] + 2'd1) & dy_mask;
    end
  end

  assign frame_locked = locked;

  // HOLD
  // Count from the request rather than from the last cell, because no cell is
  // taken after it. Held then rises 128 cycles after hold_request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
      held <= 1'b0;
    end else if (!hold_request) begin
      hold_count <= '0;
      held <= 1'b0;
    end else if (!held) begin
      hold_count <= hold_count + 7'd1;
      held <= hold_count == 7'd127;
    end
  end

  // RESTART
  // A front-end reset breaks the history without resetting the core, so the
  // link coming back up raises restart. After a core reset it raises nothing,
  // and neither does the first break, because u_acc was reset as well. The end
  // of BIST restarts only the clean count here, since u_acc abandons the period
  // itself when BIST ends. A host write taken where the tracker relocks raises
  // nothing, because the period was already abandoned when lock was lost.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_up_before <= 1'b0;
    end else begin
      link_up_before <= link_up;
    end
  end

  assign link_restart = link_up && !link_up_before && link_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_seen <= 1'b0;
      restart <= 1'b0;
    end else begin
      link_seen <= link_seen || link_up;
      restart <= link_restart || (consume && (broken || (mark && config_now && locked && !first_break)));
    end
  end

  // CLASS MAP READ
  // Host reads and BIST leave other words in the read data register, so the
  // first window cell after them reads its word again.
  assign class_read = consume && keep && in_window_now && (carrier_now[3:0] == 4'd0 || class_stale);
  assign class_address = carrier_now[11:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_stale <= 1'b1;
    end else if (class_disturbed) begin
      class_stale <= 1'b1;
    end else if (class_read) begin
      class_stale <= 1'b0;
    end
  end

  // STAGE A
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      stage_a_valid <= 1'b0;
      stage_a_re <= '0;
      stage_a_im <= '0;
      stage_a_start <= 1'b0;
      stage_a_last <= 1'b0;
      stage_a_in_window <= 1'b0;
      stage_a_carrier <= '0;
      stage_a_column <= 1'b0;
      stage_a_column_index <= '0;
      stage_a_offset <= '0;
      stage_a_column_phase <= '0;
      stage_a_prbs <= 1'b0;
    end else begin
      stage_a_valid <= consume && keep;
      if (consume && keep) begin
        stage_a_re <= head[9:0];
        stage_a_im <= head[19:10];
        stage_a_start <= first_now;
        stage_a_last <= last_now;
        stage_a_in_window <= in_window_now;
        stage_a_carrier <= carrier_now[CARRIER_BITS-1:0];
        stage_a_column <= column;
        stage_a_column_index <= column_index_now;
        stage_a_offset <= offset_now;
        stage_a_column_phase <= column_phase_now;
        stage_a_prbs <= prbs_now[0];
      end
    end
  end

  // STAGE B
  assign age = (symbol_low - stage_a_column_phase) & dy_mask;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      stage_b <= '0;
    end else begin
      stage_b.valid <= stage_a_valid;
      if (stage_a_valid) begin
        stage_b.y_re <= stage_a_re;
        stage_b.y_im <= stage_a_im;
        stage_b.sym_start <= stage_a_start;
        stage_b.sym_last <= stage_a_last;
        stage_b.in_window <= stage_a_in_window;
        stage_b.carrier <= stage_a_carrier;
        stage_b.column <= stage_a_column;
        stage_b.column_index <= stage_a_column_index;
        stage_b.offset <= stage_a_offset;
        stage_b.pilot <= symbol_writes && stage_a_column && age == 2'd0;
        stage_b.pilot_sign <= stage_a_prbs ^ symbol_pn;
        stage_b.pilot_age <= age;
        stage_b.delayed_pilot <= stage_a_column && age == (2'd3 & dy_mask);
        stage_b.take <= symbol_take;
        stage_b.phase <= symbol_phase;
      end
    end
  end

  // OUTPUT
  // The class word of stage B's cell arrives in the read data register now.
  assign class_now = class_word[{stage_b.carrier[3:0], 1'b0} +: 2];

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      cell_out <= '0;
    end else begin
      cell_out.valid <= stage_b.valid;
      if (stage_b.valid) begin
        cell_out <= stage_b;
        cell_out.cell_class <= stage_b.in_window ? class_now : CLASS_SKIP;
      end
    end
  end

endmodule
