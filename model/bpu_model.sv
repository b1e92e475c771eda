// ----------------------------------------------------------------------------
// bpu_model.sv
// Cycle-exact behavioural model of the predictor
// ----------------------------------------------------------------------------
module bpu_model #(
  parameter int POSITIONS = bpu_pkg::POSITIONS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fetch_valid,
  input  logic [42:0] fetch_addr,
  input  logic [7:0]  fetch_mask,
  input  logic [5:0]  fetch_tag,
  input  logic        upd_valid,
  input  logic [5:0]  upd_tag,
  input  logic [2:0]  upd_slot,
  input  logic        upd_taken,
  input  logic        upd_mispredict,
  input  logic [13:0] threshold,
  output logic        fetch_ready,
  output logic        upd_ready,
  output logic        pred_valid,
  output logic [5:0]  pred_tag,
  output logic [7:0]  pred_taken,
  output logic        ready,
  output logic [31:0] blocks,
  output logic [31:0] trainings
);

  localparam int DEPTH     = 4 * POSITIONS;
  localparam int INIT_ROWS = 128;

  // ==========================================================================
  // State
  // ==========================================================================

  // Tables
  logic signed [7:0]     weight_table      [DEPTH][128][8];
  logic signed [7:0]     bias_weight_table [256][8];
  logic [1:0]            bias_state_table  [256][8];
  logic [DEPTH-1:0][7:0] index_store       [64];

  // Per-tag table
  logic                  tag_entry_valid   [64];
  logic [7:0]            tag_bias_index    [64];
  logic [7:0]            tag_perceptron    [64];
  logic [7:0]            tag_margin        [64];

  // Recency stack, {taken, hash} per entry, entry 0 most recent
  logic [DEPTH-1:0][12:0] stack;
  logic                   push_valid;
  logic [12:0]            push_entry;

  // Blocks in F0 to F5, indexed by stage
  logic                  stage_valid [6];
  logic [5:0]            stage_tag   [6];
  logic [7:0]            stage_mask  [6];
  logic [42:0]           stage_addr  [6];
  logic [7:0][1:0]       stage_state [6];
  int                    stage_sum   [6][8];

  // Updates, indexed by edges since acceptance
  logic                  update_valid      [7];
  logic                  update_train      [7];
  logic [5:0]            update_tag        [7];
  logic [2:0]            update_slot       [7];
  logic                  update_taken      [7];
  logic                  update_mispredict;
  logic [7:0]            update_bias_index [7];
  logic [DEPTH-1:0][7:0] update_rows       [7];

  // Reset and initialization
  logic                  sync_first;
  logic                  sync_second;
  logic                  core_reset;
  logic                  init_busy;
  logic [6:0]            init_row;

  // Record of the last prediction
  int                    last_sum_value    [8];
  logic [7:0]            last_perceptron;
  logic [7:0]            last_margin;

  // ==========================================================================
  // Hashes
  // ==========================================================================

  function automatic logic [7:0] bias_index(input logic [42:0] address);
    logic [37:0] b;
    b = address[42:5];
    return b[7:0] ^ b[15:8] ^ b[23:16] ^ b[31:24] ^ {2'b00, b[37:32]};
  endfunction

  function automatic logic [11:0] block_hash(input logic [42:0] address);
    logic [37:0] b;
    b = address[42:5];
    return b[11:0] ^ b[23:12] ^ b[35:24] ^ {10'b0, b[37:36]};
  endfunction

  function automatic logic [11:0] branch_hash(input logic [42:0] address, input logic [2:0] slot);
    logic [40:0] a;
    a = {address[42:5], slot};
    return a[11:0] ^ a[23:12] ^ a[35:24] ^ {7'b0, a[40:36]};
  endfunction

  function automatic logic [11:0] slice_key(input int slice);
    case (slice)
      0:       return 12'h000;
      1:       return 12'h5a3;
      2:       return 12'hc36;
      default: return 12'h9f1;
    endcase
  endfunction

  function automatic logic [6:0] fold7(input logic [11:0] value);
    return value[6:0] ^ {2'b00, value[11:7]};
  endfunction

  function automatic logic [11:0] rotl12(input logic [11:0] value, input int places);
    logic [23:0] doubled;
    doubled = {value, value} << places;
    return doubled[23:12];
  endfunction

  // Row index at a global stack position
  function automatic logic [6:0] row_index(input logic [42:0] address, input int position,
                                           input logic [11:0] entry_hash);
    int          slice;
    int          local_position;
    logic [11:0] slice_hash;
    logic [6:0]  address_part;
    slice          = position / POSITIONS;
    local_position = position % POSITIONS;
    slice_hash     = block_hash(address) ^ slice_key(slice);
    address_part   = fold7(rotl12(slice_hash, local_position % 12)) ^ 7'((37 * local_position) % 128);
    return address_part ^ fold7(entry_hash);
  endfunction

  // ==========================================================================
  // Datapath
  // ==========================================================================

  function automatic logic signed [7:0] saturate(input int value);
    if (value > 127) begin
      return 8'sd127;
    end
    if (value < -127) begin
      return -8'sd127;
    end
    return 8'(value);
  endfunction

  // Index-store row of a block, {taken, row} per position
  function automatic logic [DEPTH-1:0][7:0] index_record(input logic [42:0] address);
    logic [DEPTH-1:0][7:0] record;
    logic [12:0]           entry;
    for (int position = 0; position < DEPTH; position++) begin
      entry            = stack[position];
      record[position] = {entry[12], row_index(address, position, entry[11:0])};
    end
    return record;
  endfunction

  function automatic int perceptron_sum(input logic [7:0] index, input logic [DEPTH-1:0][7:0] record,
                                        input int slot);
    int         sum;
    logic [7:0] entry;
    int         weight_value;
    sum = int'(bias_weight_table[index][slot]);
    for (int position = 0; position < DEPTH; position++) begin
      entry        = record[position];
      weight_value = int'(weight_table[position][entry[6:0]][slot]);
      sum          = entry[7] ? sum + weight_value : sum - weight_value;
    end
    return sum;
  endfunction

  // Deduplicating push
  // With no match the deepest entry is the one removed, so both cases share one shift.
  function automatic logic [DEPTH-1:0][12:0] pushed_stack(input logic [DEPTH-1:0][12:0] current,
                                                          input logic [12:0] entry);
    logic [DEPTH-1:0][12:0] result;
    logic [12:0]            held;
    int                     removed;
    result  = current;
    removed = DEPTH - 1;
    for (int position = DEPTH - 1; position >= 0; position--) begin
      held = current[position];
      if (held[11:0] == entry[11:0]) begin
        removed = position;
      end
    end
    for (int position = removed; position > 0; position--) begin
      result[position] = current[position - 1];
    end
    result[0] = entry;
    return result;
  endfunction

  // ==========================================================================
  // Timing
  // ==========================================================================
  // Edge e is the first to sample a new level of rst_n, r = e + 1 is the
  // edge at which the synchronizer output rises, m accepts a block and u
  // accepts an update.
  //
  //   e + 1         core reset asserted or released, fetch_ready and
  //                 upd_ready 0 from here while it is asserted
  //   e + 2         registers cleared, outputs 0
  //   r + 1 + n     init row n written (n = 0 to 127)
  //   r + 128       fetch_ready, upd_ready and ready rise
  //
  //   m             tag entry invalidated
  //   m + 1         bias detector read
  //   m + 3         stack, weights and bias weight read, index store written
  //   m + 6         threshold sampled, prediction, tag entry and push registered
  //   m + 7         stack written, BLOCKS counts
  //
  //   u             tag entry read as it stands after u
  //   u + 1         train decision, fetch_ready low, TRAININGS counts
  //   u + 2         bias-detector bit set
  //   u + 4         index store read
  //   u + 7         weights and bias weight written
  //
  // Every read at an edge sees the state before that edge, so a write at the
  // same edge is not seen. Trainings land one per edge and each steps the
  // weight as left by all earlier trainings, which is what the forwarding of
  // the two pending writes gives.

  // Reset synchronizer
  always_ff @(posedge clk) begin
    sync_first  <= rst_n;
    sync_second <= sync_first;
  end

  // An unknown synchronizer output is taken as reset.
  assign core_reset = (sync_second !== 1'b1);

  // No transfer is accepted while the core reset is asserted, its first
  // cycle included
  logic fetch_ready_q;
  logic upd_ready_q;

  assign fetch_ready = fetch_ready_q && !core_reset;
  assign upd_ready   = upd_ready_q && !core_reset;

  always_ff @(posedge clk) begin
    logic                  accept_fetch;
    logic                  accept_update;
    logic                  initialized;
    logic                  entry_valid;
    logic                  train_decision;
    logic [5:0]            decision_tag;
    logic [2:0]            decision_slot;
    logic [DEPTH-1:0][7:0] block_record;
    logic [1:0]            state;
    int                    sum;
    logic                  slot_taken;
    logic                  found;
    logic [7:0]            taken_vector;
    logic [7:0]            perceptron_mask;
    logic [7:0]            margin_mask;
    logic [2:0]            push_slot;
    logic [7:0]            trained_index;
    logic [2:0]            trained_slot;
    logic [7:0]            trained_entry;
    logic                  trained_taken;

    if (core_reset) begin

      // Core reset
      fetch_ready_q <= 1'b0;
      upd_ready_q   <= 1'b0;
      ready       <= 1'b0;
      pred_valid  <= 1'b0;
      pred_tag    <= '0;
      pred_taken  <= '0;
      blocks      <= '0;
      trainings   <= '0;
      init_busy   <= 1'b1;
      init_row    <= '0;
      stack       <= '0;
      push_valid  <= 1'b0;
      push_entry  <= '0;
      for (int tag = 0; tag < 64; tag++) begin
        tag_entry_valid[tag] <= 1'b0;
        tag_bias_index[tag]  <= '0;
        tag_perceptron[tag]  <= '0;
        tag_margin[tag]      <= '0;
      end
      for (int stage = 0; stage < 6; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
      for (int age = 0; age < 7; age++) begin
        update_valid[age] <= 1'b0;
        update_train[age] <= 1'b0;
      end
      for (int slot = 0; slot < 8; slot++) begin
        last_sum_value[slot] <= 0;
      end
      last_perceptron <= '0;
      last_margin     <= '0;

    end else begin

      accept_fetch  = fetch_valid && fetch_ready;
      accept_update = upd_valid && upd_ready;
      initialized   = !init_busy || (init_row == 7'(INIT_ROWS - 1));

      // Table initialization
      // The 64-row macros take the low six bits of the row, so each of their
      // rows is cleared twice.
      if (init_busy) begin
        for (int position = 0; position < DEPTH; position++) begin
          for (int slot = 0; slot < 8; slot++) begin
            weight_table[position][init_row][slot] <= '0;
          end
        end
        for (int slot = 0; slot < 8; slot++) begin
          bias_weight_table[{1'b0, init_row}][slot] <= '0;
          bias_weight_table[{1'b1, init_row}][slot] <= '0;
          for (int field = 0; field < 4; field++) begin
            bias_state_table[{init_row[5:0], 2'(field)}][slot] <= '0;
          end
        end
        index_store[init_row[5:0]] <= '0;
        init_row <= init_row + 7'd1;
        if (initialized) begin
          init_busy <= 1'b0;
        end
      end

      // U0 to U1: train decision
      decision_tag   = update_tag[0];
      decision_slot  = update_slot[0];
      entry_valid    = update_valid[0] && tag_entry_valid[decision_tag];
      train_decision = entry_valid && tag_perceptron[decision_tag][decision_slot]
                       && (update_mispredict || tag_margin[decision_tag][decision_slot]);
      if (train_decision) begin
        trainings <= trainings + 32'd1;
      end

      // Ready outputs
      fetch_ready_q <= initialized && !train_decision;
      upd_ready_q   <= initialized;
      ready       <= initialized;

      // Update shift
      update_valid[0]      <= accept_update;
      update_tag[0]        <= upd_tag;
      update_slot[0]       <= upd_slot;
      update_taken[0]      <= upd_taken;
      update_mispredict    <= upd_mispredict;
      update_valid[1]      <= entry_valid;
      update_train[1]      <= train_decision;
      update_bias_index[1] <= tag_bias_index[decision_tag];
      for (int age = 1; age < 7; age++) begin
        update_tag[age]   <= update_tag[age - 1];
        update_slot[age]  <= update_slot[age - 1];
        update_taken[age] <= update_taken[age - 1];
      end
      for (int age = 2; age < 7; age++) begin
        update_valid[age]      <= update_valid[age - 1];
        update_train[age]      <= update_train[age - 1];
        update_bias_index[age] <= update_bias_index[age - 1];
      end
      update_rows[4] <= index_store[update_tag[3]];
      for (int age = 5; age < 7; age++) begin
        update_rows[age] <= update_rows[age - 1];
      end

      // U2: bias-detector bit
      if (update_valid[1]) begin
        bias_state_table[update_bias_index[1]][update_slot[1]] <=
          bias_state_table[update_bias_index[1]][update_slot[1]] | (update_taken[1] ? 2'b01 : 2'b10);
      end

      // U7: weight and bias-weight steps
      if (update_train[6]) begin
        trained_index = update_bias_index[6];
        trained_slot  = update_slot[6];
        trained_taken = update_taken[6];
        bias_weight_table[trained_index][trained_slot] <=
          saturate(int'(bias_weight_table[trained_index][trained_slot]) + (trained_taken ? 1 : -1));
        for (int position = 0; position < DEPTH; position++) begin
          trained_entry = update_rows[6][position];
          weight_table[position][trained_entry[6:0]][trained_slot] <=
            saturate(int'(weight_table[position][trained_entry[6:0]][trained_slot])
                     + ((trained_entry[7] == trained_taken) ? 1 : -1));
        end
      end

      // Block shift
      stage_valid[0] <= accept_fetch;
      stage_tag[0]   <= fetch_tag;
      stage_mask[0]  <= fetch_mask;
      stage_addr[0]  <= fetch_addr;
      for (int stage = 1; stage < 6; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
        stage_tag[stage]   <= stage_tag[stage - 1];
        stage_mask[stage]  <= stage_mask[stage - 1];
        stage_addr[stage]  <= stage_addr[stage - 1];
      end
      for (int stage = 2; stage < 6; stage++) begin
        stage_state[stage] <= stage_state[stage - 1];
      end
      for (int stage = 4; stage < 6; stage++) begin
        for (int slot = 0; slot < 8; slot++) begin
          stage_sum[stage][slot] <= stage_sum[stage - 1][slot];
        end
      end

      // F0 to F1: bias-detector read
      for (int slot = 0; slot < 8; slot++) begin
        stage_state[1][slot] <= bias_state_table[bias_index(stage_addr[0])][slot];
      end

      // F2 to F3: stack and weight read, index-store write
      if (stage_valid[2]) begin
        block_record = index_record(stage_addr[2]);
        for (int slot = 0; slot < 8; slot++) begin
          stage_sum[3][slot] <= perceptron_sum(bias_index(stage_addr[2]), block_record, slot);
        end
        index_store[stage_tag[2]] <= block_record;
      end

      // F5: slot predictions and first-taken select
      found           = 1'b0;
      taken_vector    = '0;
      perceptron_mask = '0;
      margin_mask     = '0;
      push_slot       = '0;
      for (int slot = 0; slot < 8; slot++) begin
        state      = stage_state[5][slot];
        sum        = stage_sum[5][slot];
        slot_taken = (state == 2'b01) || ((state == 2'b11) && (sum >= 0));
        if (stage_mask[5][slot] && !found) begin
          if (state == 2'b11) begin
            perceptron_mask[slot] = 1'b1;
            push_slot             = 3'(slot);
          end
          if (slot_taken) begin
            taken_vector[slot] = 1'b1;
            found              = 1'b1;
          end
        end
        if ((sum >= -int'(threshold)) && (sum <= int'(threshold))) begin
          margin_mask[slot] = 1'b1;
        end
      end

      // F5 to F6: prediction, tag entry and push
      if (stage_valid[5]) begin
        pred_valid                    <= 1'b1;
        pred_tag                      <= stage_tag[5];
        pred_taken                    <= taken_vector;
        tag_entry_valid[stage_tag[5]] <= 1'b1;
        tag_bias_index[stage_tag[5]]  <= bias_index(stage_addr[5]);
        tag_perceptron[stage_tag[5]]  <= perceptron_mask;
        tag_margin[stage_tag[5]]      <= margin_mask;
        push_valid                    <= |perceptron_mask;
        push_entry                    <= {taken_vector[push_slot], branch_hash(stage_addr[5], push_slot)};
        for (int slot = 0; slot < 8; slot++) begin
          last_sum_value[slot] <= stage_sum[5][slot];
        end
        last_perceptron <= perceptron_mask;
        last_margin     <= margin_mask;
      end else begin
        pred_valid <= 1'b0;
        pred_tag   <= '0;
        pred_taken <= '0;
        push_valid <= 1'b0;
      end

      // Invalidate on acceptance
      // Placed after the tag-entry write so that the clear wins at a shared edge.
      if (accept_fetch) begin
        tag_entry_valid[fetch_tag] <= 1'b0;
      end

      // F6: stack write and block count
      if (push_valid) begin
        stack <= pushed_stack(stack, push_entry);
      end
      if (pred_valid) begin
        blocks <= blocks + 32'd1;
      end

    end
  end

  // ==========================================================================
  // Testbench queries
  // ==========================================================================
  // Call these away from the rising edge of clk to avoid a race with the
  // updates above.

  function automatic logic signed [7:0] weight(input int position, input int row, input int slot);
    return weight_table[position][row][slot];
  endfunction

  function automatic logic signed [7:0] bias_weight(input int index, input int slot);
    return bias_weight_table[index][slot];
  endfunction

  function automatic logic [1:0] bias_state(input int index, input int slot);
    return bias_state_table[index][slot];
  endfunction

  function automatic logic [12:0] stack_entry(input int position);
    return stack[position];
  endfunction

  function automatic logic [7:0] index_entry(input int tag, input int position);
    return index_store[tag][position];
  endfunction

  function automatic logic tag_valid(input int tag);
    return tag_entry_valid[tag];
  endfunction

  function automatic logic [7:0] tag_bias(input int tag);
    return tag_bias_index[tag];
  endfunction

  function automatic logic [7:0] tag_perceptron_mask(input int tag);
    return tag_perceptron[tag];
  endfunction

  function automatic logic [7:0] tag_margin_mask(input int tag);
    return tag_margin[tag];
  endfunction

  function automatic logic trains(input int tag, input int slot, input logic mispredict);
    return tag_entry_valid[tag] && tag_perceptron[tag][slot] && (mispredict || tag_margin[tag][slot]);
  endfunction

  function automatic int last_sum(input int slot);
    return last_sum_value[slot];
  endfunction

  function automatic logic [7:0] last_perceptron_mask();
    return last_perceptron;
  endfunction

  function automatic logic [7:0] last_margin_mask();
    return last_margin;
  endfunction

endmodule
