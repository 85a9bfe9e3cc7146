module sched #(
  parameter int PAIRS = 6,
  parameter int CHANNELS = PAIRS - 4,
  parameter int K = PAIRS / CHANNELS
) (
  input  logic clk,
  input  logic rst_n,

  input  logic ofdm_written,
  input  logic [CHANNELS-1:0] scqam_written,
  input  logic queue_high,

  output logic [PAIRS-1:0] read_enable,
  output logic [7*PAIRS-1:0] read_row,
  output logic [PAIRS*PAIRS-1:0] cross_select,

  output logic coef_read,
  output logic [5:0] coef_read_addr,
  output logic [3:0] tap_index,

  output logic [PAIRS-1:0] load_newer,
  output logic [PAIRS-1:0] load_older,
  output logic [PAIRS-1:0] tap_valid,
  output logic [1:0] tap_mode,
  output logic tap_first,
  output logic tap_last,
  output logic [PAIRS-1:0] pair_enable,

  output logic dump_valid,
  output logic [PAIRS-1:0] dump_pairs,
  output logic dump_scqam,

  input  logic [31:0] swap_count,
  input  logic swap_arm,
  output logic swap_armed,
  output logic swap_done,
  output logic swap_busy,
  output logic active_set
);

  localparam int HALF = (PAIRS + 1) / 2;
  localparam int SCQAM_PAIRS = CHANNELS * K;
  localparam int CREDIT_BITS = 10;
  localparam logic [PAIRS-1:0] ALL_PAIRS = '1;
  localparam logic [PAIRS-1:0] SCQAM_MASK = PAIRS'((1 << SCQAM_PAIRS) - 1);

  // ring position plus a constant
  function automatic logic [7:0] ring_add(input logic [4:0] row, input logic [2:0] col, input int words,
                                          input bit long_ring);
    logic [3:0] sum;
    logic carry;
    logic [4:0] next_row;
    logic [2:0] next_col;
    sum = {1'b0, col} + 4'(words % PAIRS);
    carry = sum >= 4'(PAIRS);
    next_col = carry ? 3'(sum - 4'(PAIRS)) : sum[2:0];
    next_row = row + 5'(words / PAIRS) + {4'b0, carry};
    if (!long_ring) next_row[4] = row[4];
    return {next_row, next_col};
  endfunction

  function automatic logic [2:0] bank_add(input logic [2:0] col, input int offset);
    logic [3:0] sum;
    sum = {1'b0, col} + 4'(offset % PAIRS);
    return (sum >= 4'(PAIRS)) ? 3'(sum - 4'(PAIRS)) : sum[2:0];
  endfunction

  // OFDM walker start
  function automatic logic [10:0] ofdm_start(input logic [3:0] row, input logic [2:0] col, input int words,
                                             input bit late);
    logic [7:0] position;
    position = ring_add({late, row}, col, words, 1'b0);
    return {position, bank_add(position[2:0], late ? HALF : 0)};
  endfunction

  function automatic int channel_offset(input int channel);
    return (PAIRS == 7) ? 2 * channel : channel;
  endfunction

  function automatic logic at_least(input logic [CREDIT_BITS-1:0] credit, input int bound);
    return int'($signed(credit)) >= bound;
  endfunction

  // issue stage, where an OFDM batch may wait at t = 0
  logic issue_valid;
  logic issue_wait;
  logic issue_scqam;
  logic [5:0] issue_t;
  logic issue_last;
  logic issue_up;
  logic issue_read;
  logic [PAIRS-1:0] issue_pairs;

  // plan for the next OFDM batch, from the swap state
  logic plan_split;
  logic plan_advance;
  logic plan_fire;
  logic plan_set;
  logic [PAIRS-1:0] plan_pairs;

  // slot and batch state
  logic [31:0] slot_first;
  logic [31:0] slot_next;
  logic [3:0] ofdm_base_row;
  logic [2:0] ofdm_base_col;
  logic ofdm_parity;
  logic [4:0] scqam_base_row;
  logic [2:0] scqam_base_col;
  logic split_pending;
  logic [PAIRS-1:0] split_mask;

  // readiness
  logic [CREDIT_BITS-1:0] ofdm_credit;
  logic ofdm_reached;
  logic ofdm_near;
  logic [CREDIT_BITS-1:0] scqam_credit [CHANNELS];
  logic [CHANNELS-1:0] scqam_reached;
  logic [CHANNELS-1:0] scqam_near;
  logic ofdm_ready;
  logic scqam_ready;

  // swap
  logic armed;
  logic done;
  logic busy;
  logic set_reg;
  logic [31:0] swap_difference;
  logic [PAIRS-1:0] swap_carry;
  logic [PAIRS-1:0] swap_nonneg;
  logic [PAIRS-1:0] swap_prefix;
  logic [PAIRS-1:0] swap_mask;

  // walkers
  logic [4:0] down_row [PAIRS];
  logic [2:0] down_col [PAIRS];
  logic [2:0] down_bank [PAIRS];
  logic [4:0] up_row [PAIRS];
  logic [2:0] up_col [PAIRS];
  logic [2:0] up_bank [PAIRS];
  logic [10:0] ofdm_up_start [PAIRS];
  logic [10:0] ofdm_down_start [PAIRS];
  logic [10:0] scqam_down_start [PAIRS];

  // issue pipeline, stages 1 to 5
  logic [PAIRS-1:0] pair_reads;
  logic [2:0] pair_bank [PAIRS];
  logic [6:0] pair_row [PAIRS];
  logic [PAIRS-1:0] read_enable_next;
  logic [7*PAIRS-1:0] read_row_next;
  logic [PAIRS-1:0] pair_read [1:3];
  logic [2:0] pair_bank_1 [PAIRS];
  logic [2:0] pair_bank_2 [PAIRS];
  logic [2:0] pair_bank_3 [PAIRS];
  logic stage_valid [1:5];
  logic stage_scqam [1:5];
  logic [PAIRS-1:0] stage_pairs [1:5];
  logic stage_first [1:5];
  logic stage_last [1:5];
  logic [3:0] stage_t [1:3];
  logic stage_odd [4:5];
  logic fire_1;
  logic fire_2;
  logic coef_read_1;
  logic [5:0] coef_addr_1;
  logic [PAIRS-1:0] tap_tail [1:3];
  logic [3:0] dump_delay;

  // a word written in the previous cycle is not yet in the registered flags, so it selects between them
  assign ofdm_ready = ofdm_written ? ofdm_near : ofdm_reached;

  always_comb begin
    scqam_ready = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      scqam_ready = scqam_ready && (scqam_written[c] ? scqam_near[c] : scqam_reached[c]);
    end
  end

  // An OFDM batch leaves t = 0 only while no write queue is filling, since it then blocks every bank
  // for 16 cycles. A ready SC-QAM batch displaces a waiting OFDM batch, except a second half that may go.
  logic running;
  logic second_may_go;
  logic displace;
  logic go;
  logic issuing;
  logic load;
  logic [PAIRS-1:0] pairs_now;

  assign running = issue_valid && !issue_wait;
  assign second_may_go = split_pending && !queue_high;
  assign displace = issue_wait && scqam_ready && !second_may_go;
  assign go = issue_wait && ofdm_ready && !queue_high && (split_pending || !scqam_ready);
  assign issuing = running || go;
  assign load = !issue_valid || (running && issue_last) || displace;
  assign pairs_now = issue_wait ? plan_pairs : issue_pairs;

  // issue stage state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_wait <= 1'b0;
      issue_last <= 1'b0;
      issue_up <= 1'b0;
      issue_read <= 1'b0;
    end else if (load) begin
      issue_valid <= 1'b1;
      issue_wait <= !scqam_ready;
      issue_last <= 1'b0;
      issue_up <= 1'b0;
      issue_read <= 1'b1;
    end else begin
      issue_wait <= issue_wait && !go;
      issue_last <= issuing && issue_t == (issue_scqam ? 6'd62 : 6'd14);
      if (issuing) begin
        issue_up <= !issue_scqam && !issue_t[0];
        issue_read <= !issue_scqam || issue_t[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      issue_scqam <= scqam_ready;
      issue_t <= '0;
      issue_pairs <= SCQAM_MASK;
    end else if (issuing) begin
      issue_t <= issue_t + 6'd1;
    end
    if (go) begin
      issue_pairs <= plan_pairs;
    end
  end

  always_ff @(posedge clk) begin
    plan_split <= !split_pending && armed && !swap_mask[0] && swap_mask[PAIRS-1];
    plan_advance <= split_pending || !armed || swap_mask[0] || !swap_mask[PAIRS-1];
    plan_fire <= split_pending || (armed && swap_mask[0]);
    plan_set <= set_reg ^ (split_pending || (armed && swap_mask[0]));
    if (split_pending) begin
      plan_pairs <= split_mask;
    end else if (armed && !swap_mask[0] && swap_mask[PAIRS-1]) begin
      plan_pairs <= ~swap_mask;
    end else begin
      plan_pairs <= ALL_PAIRS;
    end
  end

  // slot bookkeeping
  logic ofdm_advance;
  logic scqam_advance;

  assign ofdm_advance = go && plan_advance;
  assign scqam_advance = load && scqam_ready;

  // the next slot index settles over three cycles, long before the next OFDM batch
  logic [8:0] slot_low;
  logic [20:0] slot_middle;

  always_ff @(posedge clk) begin
    slot_low <= {1'b0, slot_first[7:0]} + 9'(PAIRS);
    slot_middle <= {{1'b0, slot_first[19:8]} + 13'(slot_low[8]), slot_low[7:0]};
    slot_next <= {slot_first[31:20] + 12'(slot_middle[20]), slot_middle[19:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_first <= 32'd31;
      ofdm_base_row <= '0;
      ofdm_base_col <= '0;
      ofdm_parity <= 1'b0;
      split_pending <= 1'b0;
    end else if (go) begin
      if (plan_advance) begin
        slot_first <= slot_next;
        {ofdm_base_row, ofdm_base_col} <= 7'(ring_add({1'b0, ofdm_base_row}, ofdm_base_col,
                                                      ofdm_parity ? HALF : PAIRS / 2, 1'b0));
        ofdm_parity <= ofdm_parity ^ PAIRS[0];
      end
      split_pending <= plan_split;
    end
  end

  always_ff @(posedge clk) begin
    if (go && plan_split) begin
      split_mask <= ~plan_pairs;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scqam_base_row <= '0;
      scqam_base_col <= '0;
    end else if (scqam_advance) begin
      {scqam_base_row, scqam_base_col} <= ring_add(scqam_base_row, scqam_base_col, 8 * K, 1'b1);
    end
  end

  // Credit is the written words less those that the next batch needs. The flags compare the present
  // credit with constants, so that the late start signal only selects.
  logic [CREDIT_BITS-1:0] ofdm_kept;
  logic [CREDIT_BITS-1:0] ofdm_spent;

  assign ofdm_kept = ofdm_credit + CREDIT_BITS'(ofdm_written);
  assign ofdm_spent = ofdm_credit + (ofdm_written ? CREDIT_BITS'(1 - PAIRS) : CREDIT_BITS'(-PAIRS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ofdm_credit <= CREDIT_BITS'(-(30 + PAIRS));
      ofdm_reached <= 1'b0;
      ofdm_near <= 1'b0;
    end else if (ofdm_advance) begin
      ofdm_credit <= ofdm_spent;
      ofdm_reached <= ofdm_written ? at_least(ofdm_credit, PAIRS - 1) : at_least(ofdm_credit, PAIRS);
      ofdm_near <= ofdm_written ? at_least(ofdm_credit, PAIRS - 2) : at_least(ofdm_credit, PAIRS - 1);
    end else begin
      ofdm_credit <= ofdm_kept;
      ofdm_reached <= ofdm_written ? at_least(ofdm_credit, -1) : at_least(ofdm_credit, 0);
      ofdm_near <= ofdm_written ? at_least(ofdm_credit, -2) : at_least(ofdm_credit, -1);
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    logic [CREDIT_BITS-1:0] kept;
    logic [CREDIT_BITS-1:0] spent;

    assign kept = scqam_credit[c] + CREDIT_BITS'(scqam_written[c]);
    assign spent = scqam_credit[c] + (scqam_written[c] ? CREDIT_BITS'(1 - 8 * K) : CREDIT_BITS'(-8 * K));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        scqam_credit[c] <= CREDIT_BITS'(-(24 + 8 * K));
        scqam_reached[c] <= 1'b0;
        scqam_near[c] <= 1'b0;
      end else if (scqam_advance) begin
        scqam_credit[c] <= spent;
        scqam_reached[c] <= scqam_written[c] ? at_least(scqam_credit[c], 8 * K - 1) : at_least(scqam_credit[c], 8 * K);
        scqam_near[c] <= scqam_written[c] ? at_least(scqam_credit[c], 8 * K - 2) : at_least(scqam_credit[c], 8 * K - 1);
      end else begin
        scqam_credit[c] <= kept;
        scqam_reached[c] <= scqam_written[c] ? at_least(scqam_credit[c], -1) : at_least(scqam_credit[c], 0);
        scqam_near[c] <= scqam_written[c] ? at_least(scqam_credit[c], -2) : at_least(scqam_credit[c], -1);
      end
    end
  end

  // swap compare
  logic [16:0] swap_low;

  always_ff @(posedge clk) begin
    swap_low <= {1'b0, slot_first[14:0], 1'b1} - {1'b0, swap_count[15:0]};
    swap_difference <= {{slot_first[30:15]} - swap_count[31:16] - 16'(swap_low[16]), swap_low[15:0]};
  end

  // the sign of difference + 2i only differs from the sign of difference when the low nibble carries
  // into a run of ones, so one wide AND replaces a 32-bit adder per pair
  always_comb begin
    for (int i = 0; i < PAIRS; i++) begin
      swap_carry[i] = ({1'b0, swap_difference[3:0]} + 5'(2 * i)) >= 5'd16;
    end
  end

  always_ff @(posedge clk) begin
    swap_nonneg <= ~({PAIRS{swap_difference[31]}} ^ (swap_carry & {PAIRS{&swap_difference[30:4]}}));
  end

  // first output at or past the count and every later one
  always_comb begin
    logic reached;
    reached = 1'b0;
    for (int i = 0; i < PAIRS; i++) begin
      reached = reached || swap_nonneg[i];
      swap_prefix[i] = reached;
    end
  end

  always_ff @(posedge clk) begin
    swap_mask <= swap_prefix;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      done <= 1'b0;
      busy <= 1'b0;
      set_reg <= 1'b0;
    end else begin
      if (swap_arm) begin
        armed <= 1'b1;
        done <= 1'b0;
        busy <= 1'b1;
      end
      if (go && plan_fire) begin
        armed <= 1'b0;
        set_reg <= !set_reg;
      end
      if (fire_2) begin
        done <= 1'b1;
        busy <= 1'b0;
      end
    end
  end

  assign swap_armed = armed;
  assign swap_done = done;
  assign swap_busy = busy;
  assign active_set = set_reg;

  // walker start positions
  for (genvar i = 0; i < PAIRS; i++) begin : pair
    localparam int EVEN_DELTA = i / 2;
    localparam int ODD_DELTA = (i + 1) / 2;
    localparam bit EVEN_LATE = (i % 2) == 1;
    localparam int CHANNEL = (i < SCQAM_PAIRS) ? i / K : 0;
    localparam int OUTPUT = (i < SCQAM_PAIRS) ? i % K : 0;
    localparam logic [1:0] REGION = (i < SCQAM_PAIRS) ? 2'(CHANNEL + 1) : 2'd0;

    always_ff @(posedge clk) begin
      if (ofdm_parity) begin
        ofdm_up_start[i] <= ofdm_start(ofdm_base_row, ofdm_base_col, ODD_DELTA, !EVEN_LATE);
        ofdm_down_start[i] <= ofdm_start(ofdm_base_row, ofdm_base_col, ODD_DELTA + 15, !EVEN_LATE);
      end else begin
        ofdm_up_start[i] <= ofdm_start(ofdm_base_row, ofdm_base_col, EVEN_DELTA, EVEN_LATE);
        ofdm_down_start[i] <= ofdm_start(ofdm_base_row, ofdm_base_col, EVEN_DELTA + 15, EVEN_LATE);
      end
    end

    if (i < SCQAM_PAIRS) begin : scqam
      logic [7:0] position;

      assign position = ring_add(scqam_base_row, scqam_base_col, 8 * OUTPUT + 31, 1'b1);

      always_ff @(posedge clk) begin
        scqam_down_start[i] <= {position, bank_add(position[2:0], channel_offset(CHANNEL))};
      end
    end else begin : idle
      assign scqam_down_start[i] = '0;
    end

    // walker steps
    always_ff @(posedge clk) begin
      if (load) begin
        {down_row[i], down_col[i], down_bank[i]} <= scqam_ready ? scqam_down_start[i] : ofdm_down_start[i];
        {up_row[i], up_col[i], up_bank[i]} <= ofdm_up_start[i];
      end else if (issuing && issue_t[0]) begin
        if (up_col[i] == 3'(PAIRS - 1)) begin
          up_col[i] <= '0;
          up_row[i][3:0] <= up_row[i][3:0] + 4'd1;
        end else begin
          up_col[i] <= up_col[i] + 3'd1;
        end
        up_bank[i] <= (up_bank[i] == 3'(PAIRS - 1)) ? 3'd0 : up_bank[i] + 3'd1;
      end else if (issuing) begin
        if (down_col[i] == 3'd0) begin
          down_col[i] <= 3'(PAIRS - 1);
          if (issue_scqam) begin
            down_row[i] <= down_row[i] - 5'd1;
          end else begin
            down_row[i][3:0] <= down_row[i][3:0] - 4'd1;
          end
        end else begin
          down_col[i] <= down_col[i] - 3'd1;
        end
        down_bank[i] <= (down_bank[i] == 3'd0) ? 3'(PAIRS - 1) : down_bank[i] - 3'd1;
      end
    end

    // read of this pair
    assign pair_reads[i] = issuing && issue_read && pairs_now[i];
    assign pair_bank[i] = issue_up ? up_bank[i] : down_bank[i];
    assign pair_row[i] = {issue_scqam ? REGION : 2'd0, issue_up ? up_row[i] : down_row[i]};

    always_ff @(posedge clk) begin
      pair_bank_1[i] <= pair_bank[i];
      pair_bank_2[i] <= pair_bank_1[i];
      pair_bank_3[i] <= pair_bank_2[i];
    end
  end

  // bank requests
  always_comb begin
    read_enable_next = '0;
    read_row_next = '0;
    for (int b = 0; b < PAIRS; b++) begin
      for (int i = 0; i < PAIRS; i++) begin
        if (pair_reads[i] && pair_bank[i] == 3'(b)) begin
          read_enable_next[b] = 1'b1;
          read_row_next[7*b +: 7] = read_row_next[7*b +: 7] | pair_row[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
      pair_read[1] <= '0;
    end else begin
      read_enable <= read_enable_next;
      pair_read[1] <= pair_reads;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= read_row_next;
  end

  // issue pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= 5; s++) begin
        stage_valid[s] <= 1'b0;
      end
      pair_read[2] <= '0;
      pair_read[3] <= '0;
      fire_1 <= 1'b0;
      fire_2 <= 1'b0;
      coef_read_1 <= 1'b0;
      coef_read <= 1'b0;
    end else begin
      stage_valid[1] <= issuing;
      for (int s = 2; s <= 5; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
      pair_read[2] <= pair_read[1];
      pair_read[3] <= pair_read[2];
      fire_1 <= go && plan_fire;
      fire_2 <= fire_1;
      coef_read_1 <= issuing && issue_t[3:0] == 4'd0;
      coef_read <= coef_read_1;
    end
  end

  always_ff @(posedge clk) begin
    stage_scqam[1] <= issue_scqam;
    stage_pairs[1] <= pairs_now;
    stage_first[1] <= issue_t == 6'd0;
    stage_last[1] <= issue_last;
    stage_t[1] <= issue_t[3:0];
    for (int s = 2; s <= 5; s++) begin
      stage_scqam[s] <= stage_scqam[s-1];
      stage_pairs[s] <= stage_pairs[s-1];
      stage_first[s] <= stage_first[s-1];
      stage_last[s] <= stage_last[s-1];
    end
    stage_t[2] <= stage_t[1];
    stage_t[3] <= stage_t[2];
    stage_odd[4] <= stage_t[3][0];
    stage_odd[5] <= stage_odd[4];
  end

  // coefficient word reads
  always_ff @(posedge clk) begin
    coef_addr_1 <= issue_scqam ? {4'd0, issue_t[5:4]} : {5'd2, plan_set};
    coef_read_addr <= coef_addr_1;
  end

  always_ff @(posedge clk) begin
    tap_index <= stage_t[3];
  end

  // crossbar selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_select <= '0;
    end else begin
      for (int i = 0; i < PAIRS; i++) begin
        for (int b = 0; b < PAIRS; b++) begin
          cross_select[i*PAIRS+b] <= pair_read[3][i] && pair_bank_3[i] == 3'(b);
        end
      end
    end
  end

  // lane controls, and a pair's clock from the operand edge of its first word through the accumulate
  // edge of its last tap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_newer <= '0;
      load_older <= '0;
      tap_valid <= '0;
      tap_first <= 1'b0;
      tap_last <= 1'b0;
      tap_tail[1] <= '0;
      tap_tail[2] <= '0;
      tap_tail[3] <= '0;
      pair_enable <= '0;
      dump_delay <= '0;
      dump_valid <= 1'b0;
    end else begin
      load_newer <= (stage_valid[4] && !stage_odd[4]) ? stage_pairs[4] : '0;
      load_older <= (stage_valid[4] && !stage_scqam[4] && stage_odd[4]) ? stage_pairs[4] : '0;
      tap_valid <= stage_valid[5] ? stage_pairs[5] : '0;
      tap_first <= stage_valid[5] && stage_first[5];
      tap_last <= stage_valid[5] && stage_last[5];
      tap_tail[1] <= tap_valid;
      tap_tail[2] <= tap_tail[1];
      tap_tail[3] <= tap_tail[2];
      pair_enable <= (stage_valid[4] ? stage_pairs[4] : '0) | (stage_valid[5] ? stage_pairs[5] : '0)
                     | tap_valid | tap_tail[1] | tap_tail[2] | tap_tail[3];
      dump_delay <= {dump_delay[2:0], tap_last};
      dump_valid <= dump_delay[3];
    end
  end

  always_ff @(posedge clk) begin
    tap_mode <= {stage_scqam[5], stage_odd[5]};
  end

  // the dump pairs are held from the batch's last tap until the next batch's
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_pairs <= '0;
      dump_scqam <= 1'b0;
    end else if (stage_valid[5] && stage_last[5]) begin
      dump_pairs <= stage_pairs[5];
      dump_scqam <= stage_scqam[5];
    end
  end

endmodule
