// Slice testbench model of the cores

  // Holders and fills of each line, one bit a core
  bit [127:0] holders [longint];
  bit [127:0] filling [longint];
  bit [15:0]  evicting [longint];

  // Lines with at least one holder, for picking eviction notices
  longint held_lines [$];
  int     held_position [longint];

  function automatic bit [127:0] cluster_cores(int cluster);
    bit [127:0] cores;
    cores = '0;
    cores[cluster * 8 +: 8] = 8'hff;
    return cores;
  endfunction

  function automatic bit [15:0] clusters_of(bit [127:0] cores);
    bit [15:0] clusters;
    clusters = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      clusters[c] = |cores[c * 8 +: 8];
    end
    return clusters;
  endfunction

  function automatic bit [127:0] holders_of(bit [45:0] line);
    longint key;
    key = longint'(line);
    return holders.exists(key) ? holders[key] : '0;
  endfunction

  function automatic bit [127:0] filling_of(bit [45:0] line);
    longint key;
    key = longint'(line);
    return filling.exists(key) ? filling[key] : '0;
  endfunction

  function automatic bit [15:0] evicting_of(bit [45:0] line);
    longint key;
    key = longint'(line);
    return evicting.exists(key) ? evicting[key] : '0;
  endfunction

  // Keep the list of held lines in step with the holder masks
  function automatic void set_holders(bit [45:0] line, bit [127:0] cores);
    longint key;
    int     position;
    key = longint'(line);
    if (cores != '0) begin
      holders[key] = cores;
      if (!held_position.exists(key)) begin
        held_position[key] = held_lines.size();
        held_lines.push_back(key);
      end
    end else begin
      if (holders.exists(key)) begin
        holders.delete(key);
      end
      if (held_position.exists(key)) begin
        position = held_position[key];
        held_lines[position] = held_lines[held_lines.size() - 1];
        held_position[held_lines[position]] = position;
        void'(held_lines.pop_back());
        held_position.delete(key);
      end
    end
  endfunction

  function automatic void set_filling(bit [45:0] line, int core, bit value);
    longint key;
    key = longint'(line);
    if (!filling.exists(key)) begin
      filling[key] = '0;
    end
    filling[key][core] = value;
    if (filling[key] == '0) begin
      filling.delete(key);
    end
  endfunction

  function automatic void set_evicting(bit [45:0] line, int cluster, bit value);
    longint key;
    key = longint'(line);
    if (!evicting.exists(key)) begin
      evicting[key] = '0;
    end
    evicting[key][cluster] = value;
    if (evicting[key] == '0) begin
      evicting.delete(key);
    end
  endfunction

  function automatic void drop_clusters(bit [45:0] line, bit [15:0] clusters);
    bit [127:0] cores;
    cores = holders_of(line);
    for (int c = 0; c < CLUSTERS; c++) begin
      if (clusters[c]) begin
        cores &= ~cluster_cores(c);
      end
    end
    set_holders(line, cores);
  endfunction

  function automatic void clear_cores();
    holders.delete();
    filling.delete();
    evicting.delete();
    held_lines.delete();
    held_position.delete();
  endfunction

  // Core may ask for the line: no fill of its own and no notice of its cluster in flight
  function automatic bit may_read(bit [45:0] line, int core, bit upgrade);
    if (filling_of(line)[core]) begin
      return 1'b0;
    end
    if (evicting_of(line)[core / 8]) begin
      return 1'b0;
    end
    if (!upgrade && holders_of(line)[core]) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Eviction notice is legal when the core is the last of its cluster to hold the line
  function automatic bit may_evict(bit [45:0] line, int core);
    bit [127:0] others;
    others = cluster_cores(core / 8);
    others[core] = 1'b0;
    if (!holders_of(line)[core]) begin
      return 1'b0;
    end
    if ((holders_of(line) & others) != '0) begin
      return 1'b0;
    end
    if ((filling_of(line) & cluster_cores(core / 8)) != '0) begin
      return 1'b0;
    end
    return !evicting_of(line)[core / 8];
  endfunction

  // Silent drop by a core while another core of its cluster keeps the line
  function automatic bit may_drop(bit [45:0] line, int core);
    bit [127:0] others;
    others = cluster_cores(core / 8);
    others[core] = 1'b0;
    return holders_of(line)[core] && (holders_of(line) & others) != '0;
  endfunction

  function automatic void drop_core(bit [45:0] line, int core);
    bit [127:0] cores;
    cores = holders_of(line);
    cores[core] = 1'b0;
    set_holders(line, cores);
  endfunction

  // Effects of presenting a request
  function automatic void core_present(int opcode, bit [45:0] line, int core);
    bit [127:0] cores;
    case (opcode)
      OP_READ_SHARED, OP_READ_UNIQUE: begin
        set_filling(line, core, 1'b1);
      end
      OP_EVICT: begin
        cores = holders_of(line);
        cores[core] = 1'b0;
        set_holders(line, cores);
        set_evicting(line, core / 8, 1'b1);
      end
      default: begin
      end
    endcase
  endfunction

  // Effects of a lookup response
  function automatic void core_respond(int opcode, bit [45:0] line, int core, bit [15:0] snoop);
    bit [127:0] cores;
    bit [15:0]  snooped;
    case (opcode)
      OP_READ_SHARED: begin
        set_filling(line, core, 1'b0);
        cores = holders_of(line);
        cores[core] = 1'b1;
        set_holders(line, cores);
      end
      OP_READ_UNIQUE: begin
        set_filling(line, core, 1'b0);
        snooped = snoop;
        snooped[core / 8] = 1'b0;
        drop_clusters(line, snooped);
        cores = holders_of(line);
        cores[core] = 1'b1;
        set_holders(line, cores);
      end
      OP_EVICT: begin
        set_evicting(line, core / 8, 1'b0);
      end
      OP_INVALIDATE: begin
        drop_clusters(line, snoop);
      end
      default: begin
      end
    endcase
  endfunction
