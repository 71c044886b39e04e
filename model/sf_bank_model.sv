// Bank reference model

package sf_bank_model_pkg;
  import sf_pkg::*;

  typedef struct {
    bit        hit;
    bit [15:0] presence;
    bit [15:0] snoop;
    bit [7:0]  status;
    bit        bi_valid;
    bit [7:0]  bi_set;
    bit [29:0] bi_tag;
    bit [15:0] bi_presence;
    bit [1:0]  bi_reason;
    bit        trn_valid;
    bit [11:0] trn_sig;
    bit        trn_up;
    bit        writes;
  } sf_bank_result_t;

  // Stored word error after an injected write
  localparam bit [1:0] ERROR_NONE = 2'd0;
  localparam bit [1:0] ERROR_SINGLE = 2'd1;
  localparam bit [1:0] ERROR_DOUBLE = 2'd2;

  class sf_bank_model;

    // Configuration inputs
    bit [15:0] way_disable;
    bit [1:0]  sample_select;

    // Tag ways and replacement values
    bit [1:0]  entry_state [SETS][WAYS];
    bit [29:0] entry_tag [SETS][WAYS];
    bit [15:0] entry_presence [SETS][WAYS];
    bit [1:0]  entry_error [SETS][WAYS];
    bit [1:0]  rrpv_value [SETS][WAYS];

    // Sampler rows
    bit        sampler_valid [SAMPLED_SETS][WAYS];
    bit        sampler_reref [SAMPLED_SETS][WAYS];
    bit [11:0] sampler_sig [SAMPLED_SETS][WAYS];

    // Victims waiting for their back-invalidation to leave, oldest first
    bit [7:0]  victim_set [$];
    bit [29:0] victim_tag [$];
    bit [15:0] victim_presence [$];

    // Error counters and the armed injection
    bit [15:0] corrected_count;
    bit [15:0] uncorrectable_count;
    bit        inject_armed;
    int        inject_way;
    bit        inject_double;

    // Side results of the last lookup
    int        last_injected;
    int        last_writes;
    int        last_way;

    function new();
      reset();
    endfunction

    // Reset also returns the configuration inputs to their reset values, as the
    // configuration registers that drive them are reset with the bank.
    function void reset();
      way_disable = '0;
      sample_select = '0;
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          entry_state[s][w] = STATE_INVALID;
          entry_tag[s][w] = '0;
          entry_presence[s][w] = '0;
          entry_error[s][w] = ERROR_NONE;
          rrpv_value[s][w] = 2'd3;
        end
      end
      for (int r = 0; r < SAMPLED_SETS; r++) begin
        for (int w = 0; w < WAYS; w++) begin
          sampler_valid[r][w] = 1'b0;
          sampler_reref[r][w] = 1'b0;
          sampler_sig[r][w] = '0;
        end
      end
      victim_set.delete();
      victim_tag.delete();
      victim_presence.delete();
      corrected_count = '0;
      uncorrectable_count = '0;
      inject_armed = 1'b0;
      inject_way = 0;
      inject_double = 1'b0;
      last_injected = -1;
      last_writes = 0;
      last_way = -1;
    endfunction

    function void configure(bit [15:0] way_disable, bit [1:0] sample_select);
      this.way_disable = way_disable;
      this.sample_select = sample_select;
    endfunction

    function void arm_injection(int way, bit double_error);
      inject_armed = 1'b1;
      inject_way = way;
      inject_double = double_error;
    endfunction

    function bit way_enabled(int way);
      return !way_disable[way];
    endfunction

    function bit [15:0] saturating_increment(bit [15:0] count);
      return (count == 16'hffff) ? count : count + 16'd1;
    endfunction

    function sf_bank_result_t lookup(bit [2:0] op, bit [3:0] cluster, bit [7:0] set, bit [29:0] tag,
                                     bit [11:0] sig, bit [1:0] insert_rrpv);
      sf_bank_result_t result;
      bit [15:0] cluster_bit;
      bit [15:0] pending;
      bit [WAYS-1:0] tag_write;
      bit        sampler_write;
      bit        sampled;
      bit        set_poisoned;
      bit        met_double;
      bit        allocating;
      bit        freed;
      int        row;
      int        hit_way;
      int        alloc_way;
      bit [1:0]  old_state;
      bit [15:0] old_presence;
      bit [1:0]  new_state;
      bit [15:0] new_presence;

      result = '{default: 0};
      cluster_bit = 16'b1 << cluster;
      tag_write = '0;
      sampler_write = 1'b0;
      sampled = (set[1:0] == sample_select);
      row = int'(set[7:2]);
      allocating = (op == BOP_READ_SHARED) || (op == BOP_READ_UNIQUE);
      last_injected = -1;
      last_way = -1;

      // Check and correct every enabled way
      met_double = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        if (way_enabled(w) && entry_error[set][w] == ERROR_SINGLE) begin
          result.status[ST_BIT_CORRECTED] = 1'b1;
          entry_error[set][w] = ERROR_NONE;
          tag_write[w] = 1'b1;
        end
        if (way_enabled(w) && entry_error[set][w] == ERROR_DOUBLE) begin
          met_double = 1'b1;
          entry_error[set][w] = ERROR_NONE;
          entry_state[set][w] = STATE_POISONED;
          entry_tag[set][w] = '0;
          entry_presence[set][w] = '0;
          tag_write[w] = 1'b1;
        end
      end

      // Count one of each kind for the lookup, however many words it met.
      // The corrected count follows status bit 4, because Verilator 5.046
      // dropped a separate flag set in the same branch.
      if (result.status[ST_BIT_CORRECTED]) begin
        corrected_count = saturating_increment(corrected_count);
      end
      if (met_double) begin
        uncorrectable_count = saturating_increment(uncorrectable_count);
      end

      // Match the ways and the pending victims
      set_poisoned = 1'b0;
      hit_way = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (way_enabled(w) && entry_state[set][w] == STATE_POISONED) begin
          set_poisoned = 1'b1;
        end
        if (hit_way < 0 && way_enabled(w) && entry_tag[set][w] == tag &&
            (entry_state[set][w] == STATE_SHARED || entry_state[set][w] == STATE_EXCLUSIVE)) begin
          hit_way = w;
        end
      end
      pending = '0;
      foreach (victim_set[i]) begin
        if (victim_set[i] == set && victim_tag[i] == tag) begin
          pending |= victim_presence[i];
        end
      end

      if (hit_way >= 0) begin
        // Serve a hit
        old_state = entry_state[set][hit_way];
        old_presence = entry_presence[set][hit_way];
        new_state = old_state;
        new_presence = old_presence;
        freed = 1'b0;
        result.hit = 1'b1;
        result.presence = old_presence | pending;
        last_way = hit_way;
        case (op)
          BOP_READ_SHARED: begin
            result.snoop = (old_state == STATE_EXCLUSIVE) ? (old_presence & ~cluster_bit) : 16'h0;
            result.snoop |= pending & ~cluster_bit;
            new_presence = old_presence | cluster_bit;
            new_state = (new_presence == cluster_bit) ? STATE_EXCLUSIVE : STATE_SHARED;
            rrpv_value[set][hit_way] = 2'd0;
          end
          BOP_READ_UNIQUE: begin
            result.snoop = (old_presence & ~cluster_bit) | (pending & ~cluster_bit);
            new_presence = cluster_bit;
            new_state = STATE_EXCLUSIVE;
            rrpv_value[set][hit_way] = 2'd0;
          end
          BOP_EVICT: begin
            new_presence = old_presence & ~cluster_bit;
            if (new_presence == 16'h0) begin
              new_state = STATE_INVALID;
              freed = 1'b1;
            end
          end
          BOP_QUERY: begin
            result.snoop = ((old_state == STATE_EXCLUSIVE) ? old_presence : 16'h0) | pending;
          end
          BOP_INVALIDATE: begin
            result.snoop = old_presence | pending;
            new_presence = '0;
            new_state = STATE_INVALID;
            freed = 1'b1;
          end
          default: begin
            $error("bank model: unexpected operation %0d", op);
          end
        endcase
        if (new_state != old_state || new_presence != old_presence) begin
          entry_state[set][hit_way] = new_state;
          entry_presence[set][hit_way] = new_presence;
          tag_write[hit_way] = 1'b1;
        end

        // Train on the first re-reference of a sampled line
        if (sampled && allocating && sampler_valid[row][hit_way] && !sampler_reref[row][hit_way]) begin
          result.trn_valid = 1'b1;
          result.trn_sig = sampler_sig[row][hit_way];
          result.trn_up = 1'b1;
          sampler_reref[row][hit_way] = 1'b1;
          sampler_write = 1'b1;
        end

        // Drop the sampler entry of a freed line
        if (sampled && freed && sampler_valid[row][hit_way]) begin
          sampler_valid[row][hit_way] = 1'b0;
          sampler_write = 1'b1;
        end
      end else begin
        // Serve a miss
        result.presence = set_poisoned ? 16'hffff : pending;
        if (set_poisoned) begin
          result.status[ST_BIT_POISONED] = 1'b1;
          if (op != BOP_EVICT) begin
            result.snoop = 16'hffff;
          end
        end else if (allocating) begin
          result.snoop = pending & ~cluster_bit;
        end else if (op != BOP_EVICT) begin
          result.snoop = pending;
        end

        if (allocating) begin
          alloc_way = choose_way(set);
          if (alloc_way >= 0) begin
            last_way = alloc_way;

            // Evict the old line
            if (entry_state[set][alloc_way] != STATE_INVALID && entry_presence[set][alloc_way] != 16'h0) begin
              result.bi_valid = 1'b1;
              result.bi_set = set;
              result.bi_tag = entry_tag[set][alloc_way];
              result.bi_presence = entry_presence[set][alloc_way];
              result.bi_reason = (entry_state[set][alloc_way] == STATE_EXCLUSIVE) ? BI_EVICT_EXCLUSIVE : BI_EVICT_SHARED;
              if (victim_set.size() >= VICTIM_DEPTH) begin
                $error("bank model: victim buffer overflow at set %0d", set);
              end
              victim_set.push_back(result.bi_set);
              victim_tag.push_back(result.bi_tag);
              victim_presence.push_back(result.bi_presence);
            end

            // Insert the new line
            entry_state[set][alloc_way] = STATE_EXCLUSIVE;
            entry_tag[set][alloc_way] = tag;
            entry_presence[set][alloc_way] = set_poisoned ? 16'hffff : cluster_bit;
            rrpv_value[set][alloc_way] = insert_rrpv;
            tag_write[alloc_way] = 1'b1;

            // Train down on a sampled line never re-referenced
            if (sampled) begin
              if (sampler_valid[row][alloc_way] && !sampler_reref[row][alloc_way]) begin
                result.trn_valid = 1'b1;
                result.trn_sig = sampler_sig[row][alloc_way];
                result.trn_up = 1'b0;
              end
              sampler_valid[row][alloc_way] = 1'b1;
              sampler_reref[row][alloc_way] = 1'b0;
              sampler_sig[row][alloc_way] = sig;
              sampler_write = 1'b1;
            end
          end
        end
      end

      // Queue the writes and apply an armed injection
      last_writes = 0;
      for (int w = 0; w < WAYS; w++) begin
        if (tag_write[w]) begin
          last_writes++;
          if (inject_armed && inject_way == w) begin
            entry_error[set][w] = inject_double ? ERROR_DOUBLE : ERROR_SINGLE;
            inject_armed = 1'b0;
            last_injected = int'(set);
          end
        end
      end
      result.writes = (tag_write != '0) || sampler_write;
      if (last_writes == 0 && result.writes) begin
        last_writes = 1;
      end
      return result;
    endfunction

    // Pick the way for an allocation and age the set, -1 when no way can take it
    function int choose_way(bit [7:0] set);
      bit [1:0] largest;
      bit       any_candidate;

      any_candidate = 1'b0;
      largest = 2'd0;
      for (int w = 0; w < WAYS; w++) begin
        if (way_enabled(w) && entry_state[set][w] != STATE_POISONED) begin
          if (entry_state[set][w] == STATE_INVALID) begin
            return w;
          end
          any_candidate = 1'b1;
          if (rrpv_value[set][w] > largest) begin
            largest = rrpv_value[set][w];
          end
        end
      end
      if (!any_candidate) begin
        return -1;
      end

      // Age every candidate so the largest value reaches 3
      for (int w = 0; w < WAYS; w++) begin
        if (way_enabled(w) && entry_state[set][w] != STATE_POISONED) begin
          rrpv_value[set][w] = rrpv_value[set][w] + (2'd3 - largest);
        end
      end
      for (int w = 0; w < WAYS; w++) begin
        if (way_enabled(w) && entry_state[set][w] != STATE_POISONED && rrpv_value[set][w] == 2'd3) begin
          return w;
        end
      end
      $error("bank model: no victim after aging set %0d", set);
      return -1;
    endfunction

    function void release_victim();
      if (victim_set.size() == 0) begin
        $error("bank model: release with no victim held");
        return;
      end
      void'(victim_set.pop_front());
      void'(victim_tag.pop_front());
      void'(victim_presence.pop_front());
    endfunction

    function bit victims_full();
      return victim_set.size() >= VICTIM_DEPTH;
    endfunction

    function int victim_count();
      return victim_set.size();
    endfunction

    function bit [15:0] err_corrected();
      return corrected_count;
    endfunction

    function bit [15:0] err_uncorrectable();
      return uncorrectable_count;
    endfunction

    function bit [1:0] rrpv(int set, int way);
      return rrpv_value[set][way];
    endfunction

    // Tag writes of the last lookup, at least one when it wrote only the sampler
    function int last_tag_writes();
      return last_writes;
    endfunction

    // Set whose write took the armed injection in the last lookup, else -1
    function int last_injected_set();
      return last_injected;
    endfunction

    // Way that the last lookup hit or allocated, else -1
    function int last_lookup_way();
      return last_way;
    endfunction

    function bit entry_valid(int set, int way);
      return entry_state[set][way] == STATE_SHARED || entry_state[set][way] == STATE_EXCLUSIVE;
    endfunction

  endclass

endpackage
