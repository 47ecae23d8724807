// ============================================================================
// sf_store.sv
// Station hit store, crossing slots and hit broadcast
// ============================================================================
module sf_store
  import sf_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic [11:0]         bx_count,
  input  logic                bx_phase,
  input  logic [5:0]          close_delay,
  // decoded hits at the store input, one per link
  input  logic [3:0]          hit_valid,
  input  decoded_hit_t        hit [4],
  // broadcast to the four finders of the station
  output logic [3:0]          bcast_valid,
  output ring_entry_t         bcast_entry [4],
  output logic                bcast_slot_start,
  output logic [11:0]         bcast_slot,
  // counters, cleared together
  input  logic                counter_clear,
  output logic [31:0]         count_stored,
  output logic [31:0]         count_late,
  output logic [31:0]         count_late_at_write,
  output logic [31:0]         count_early,
  output logic [31:0]         count_overflow,
  output logic [31:0]         count_queue_overflow
);
  // ==========================================================================
  // Accept rule and link queues
  // ==========================================================================
  // Every rule works on the crossing of the input cycle, which travels with
  // the hit through both pipeline stages. A link's queue is a ring of two
  // places. A presented hit is loaded into the place that follows the hits
  // still waiting after this cycle's write, so the front needs no bypass of
  // the input and a place is never moved.
  function automatic logic at_or_after_close(input logic [11:0] distance,
                                             input logic [5:0]  close);
    return !distance[11] && (distance[10:6] != '0 || distance[5:0] >= close);
  endfunction

  logic [11:0]  crossing;
  logic         crossing_phase;
  logic [3:0]   late;
  logic [3:0]   early;
  logic [3:0]   lost;
  logic [1:0]   queue_size [4];
  logic [3:0]   entering;
  logic [3:0]   head;
  decoded_hit_t place [4][2];

  // lowest link with a waiting hit
  logic [3:0]   pending;
  logic [3:0]   taken;
  logic [3:0]   head_next;
  logic [1:0]   remaining [4];
  logic [1:0]   chosen;
  logic         write_request;

  always_comb begin
    for (int k = 0; k < 4; k++)
      pending[k] = queue_size[k] != 2'd0 || entering[k];
    chosen        = 2'd0;
    write_request = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (pending[k]) begin
        chosen        = 2'(k);
        write_request = 1'b1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      taken[k]     = write_request && chosen == 2'(k);
      head_next[k] = head[k] ^ taken[k];
      remaining[k] = queue_size[k] + 2'(entering[k]) - 2'(taken[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      crossing       <= '0;
      crossing_phase <= 1'b0;
      late           <= '0;
      early          <= '0;
      lost           <= '0;
      entering       <= '0;
      head           <= '0;
      for (int k = 0; k < 4; k++)
        queue_size[k] <= '0;
    end else begin
      crossing       <= bx_count;
      crossing_phase <= bx_phase;
      head           <= head_next;
      for (int k = 0; k < 4; k++) begin
        /* verilator lint_off UNUSEDSIGNAL */
        decoded_hit_t current;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [11:0]  distance;
        logic         is_early;
        logic         is_late;
        logic         accepted;
        current       = hit[k];
        distance      = bx_count - current.slot;
        is_early      = distance[11] && distance[10:3] != 8'hFF;
        is_late       = at_or_after_close(distance, close_delay);
        accepted      = hit_valid[k] && !is_early && !is_late;
        early[k]      <= hit_valid[k] && is_early;
        late[k]       <= hit_valid[k] && is_late;
        entering[k]   <= accepted && remaining[k] != 2'd2;
        lost[k]       <= accepted && remaining[k] == 2'd2;
        queue_size[k] <= remaining[k];
      end
    end

    for (int k = 0; k < 4; k++)
      if (remaining[k] != 2'd2)
        place[k][head_next[k] ^ remaining[k][0]] <= hit[k];
  end

  // stage 1 to stage 2
  decoded_hit_t chosen_hit;
  logic [11:0]  closing_now;
  logic [11:0]  closing_next;

  // the front of the chosen link, an AND-OR over all eight places
  always_comb begin
    chosen_hit = '0;
    for (int k = 0; k < 4; k++)
      for (int j = 0; j < 2; j++)
        if (taken[k] && head[k] == 1'(j))
          chosen_hit = chosen_hit | place[k][j];
  end

  assign closing_now  = crossing - {6'd0, close_delay};
  assign closing_next = closing_now + 12'd1;

  logic         pick_request;
  decoded_hit_t pick_hit;
  logic [11:0]  pick_waited;
  logic [5:0]   pick_close;
  logic         pick_phase;
  logic         pick_clear;
  logic [11:0]  pick_closing_next;
  logic         pick_on_close;
  logic         pick_on_next;
  logic [6:0]   read_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_request <= 1'b0;
      pick_phase   <= 1'b0;
      pick_clear   <= 1'b0;
    end else begin
      pick_request <= write_request;
      pick_phase   <= crossing_phase;
      pick_clear   <= !crossing_phase;
    end
    pick_hit          <= chosen_hit;
    // crossings waited, for the late test of the write
    pick_waited       <= crossing - chosen_hit.slot;
    pick_close        <= close_delay;
    pick_closing_next <= closing_next;
    pick_on_close     <= !crossing_phase && chosen_hit.slot[5:0] == closing_now[5:0];
    pick_on_next      <= chosen_hit.slot[5:0] == closing_next[5:0];
    // a slot is read in the last cycle before it closes and the first after
    read_address      <= crossing_phase ? {closing_next[5:0], 1'b0} : {closing_now[5:0], 1'b1};
  end

  // ==========================================================================
  // Stage 2, slot count, overflow and write
  // ==========================================================================
  // A slot's count is its valid flag and the index of its last entry. The
  // index sits in LUT RAM, read at the written slot and at the slot that
  // closes. The flags stay in flops, because a reset must empty every slot
  // at once and LUT RAM keeps its contents through a reset.
  logic [5:0]         pick_slot;
  logic [5:0]         close_slot;
  logic [63:0]        slot_valid;
  logic [2:0]         slot_last [64];
  logic [3:0]         write_count;
  logic [3:0]         next_count;
  logic               write_late;
  logic               write_full;
  logic               write_enable;
  logic [2:0]         write_entry;
  ring_entry_t        write_data;
  logic [3:0]         closed_count;

  assign pick_slot  = pick_hit.slot[5:0];
  assign close_slot = read_address[6:1];

  always_comb begin
    // with CLOSE above 54 an early hit can reach the slot closing now
    write_count  = slot_valid[pick_slot] && !pick_on_close ? {1'b0, slot_last[pick_slot]} + 4'd1
                                                          : 4'd0;
    next_count   = slot_valid[close_slot] ? {1'b0, slot_last[close_slot]} + 4'd1 : 4'd0;
    write_late   = pick_request && at_or_after_close(pick_waited, pick_close);
    write_full   = pick_request && !write_late && write_count[3];
    write_enable = pick_request && !write_late && !write_full;
    write_entry  = write_count[2:0];
    write_data   = '{1'b0, pick_hit.chamber, pick_hit.layer, pick_hit.y,
                     pick_hit.slot[5:0], pick_hit.fine};

    // count of the slot closing next, with this cycle's write
    closed_count = write_enable && pick_on_next ? write_count + 4'd1 : next_count;
  end

  always_ff @(posedge clk) begin
    if (write_enable)
      slot_last[pick_slot] <= write_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (write_enable && pick_slot == 6'(i))
          slot_valid[i] <= 1'b1;
        else if (pick_clear && close_slot == 6'(i))
          slot_valid[i] <= 1'b0;
      end
    end
  end

  // four banks by entry modulo 4, each 64 slots by two entries
  ring_entry_t read_data [4];

  // A read that meets a write of its address is the patched case below,
  // so the banks need not keep the old data on a collision
  for (genvar b = 0; b < 4; b++) begin : banks
    (* no_rw_check *)
    logic [35:0] memory [128];
    logic [35:0] bank_read;
    logic        bank_write;

    assign bank_write = write_enable && write_entry[1:0] == 2'(b);

    always_ff @(posedge clk) begin
      if (bank_write)
        memory[{pick_slot, write_entry[2]}] <= write_data;
      bank_read <= memory[read_address];
    end

    assign read_data[b] = bank_read;
  end

  // ==========================================================================
  // Close and broadcast
  // ==========================================================================
  // The first half of slot s is read in the last cycle of crossing
  // s + CLOSE - 1 of the input timing, the cycle in which that crossing's
  // last write reaches the banks. Such a write to entries 0 to 3 is
  // missed by the read and is patched into the output instead.
  logic [3:0]  broadcast_count;
  logic [3:0]  patch_select;
  ring_entry_t patch_data;

  always_comb begin
    for (int b = 0; b < 4; b++)
      bcast_entry[b] = patch_select[b] ? patch_data : read_data[b];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      broadcast_count  <= '0;
      bcast_valid      <= '0;
      bcast_slot_start <= 1'b0;
      bcast_slot       <= '0;
      patch_select     <= '0;
    end else begin
      bcast_slot_start <= 1'b0;
      bcast_valid      <= '0;
      patch_select     <= '0;
      if (pick_phase) begin
        broadcast_count  <= closed_count;
        bcast_slot_start <= 1'b1;
        bcast_slot       <= pick_closing_next;
        for (int b = 0; b < 4; b++) begin
          bcast_valid[b]  <= closed_count > 4'(b);
          patch_select[b] <= write_enable && pick_on_next && write_entry == 3'(b);
        end
      end else begin
        for (int b = 0; b < 4; b++)
          bcast_valid[b] <= broadcast_count > 4'(b + 4);
      end
    end
    patch_data <= write_data;
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  function automatic logic [2:0] ones(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // events are registered first to keep the counter carry chains short
  logic       stored_event;
  logic       overflow_event;
  logic       late_event;
  logic [2:0] late_total;
  logic [2:0] early_inputs;
  logic [2:0] losses;

  always_ff @(posedge clk) begin
    if (reset) begin
      stored_event         <= 1'b0;
      overflow_event       <= 1'b0;
      late_event           <= 1'b0;
      late_total           <= '0;
      early_inputs         <= '0;
      losses               <= '0;
      count_stored         <= '0;
      count_late           <= '0;
      count_late_at_write  <= '0;
      count_early          <= '0;
      count_overflow       <= '0;
      count_queue_overflow <= '0;
    end else begin
      stored_event         <= write_enable;
      overflow_event       <= write_full;
      late_event           <= write_late;
      late_total           <= ones(late) + 3'(write_late);
      early_inputs         <= ones(early);
      losses               <= ones(lost);

      // the events of the clear cycle are counted
      if (counter_clear) begin
        count_stored         <= 32'(stored_event);
        count_late           <= 32'(late_total);
        count_late_at_write  <= 32'(late_event);
        count_early          <= 32'(early_inputs);
        count_overflow       <= 32'(overflow_event);
        count_queue_overflow <= 32'(losses);
      end else begin
        count_stored         <= count_stored + 32'(stored_event);
        count_late           <= count_late + 32'(late_total);
        count_late_at_write  <= count_late_at_write + 32'(late_event);
        count_early          <= count_early + 32'(early_inputs);
        count_overflow       <= count_overflow + 32'(overflow_event);
        count_queue_overflow <= count_queue_overflow + 32'(losses);
      end
    end
  end

endmodule
