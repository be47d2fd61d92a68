// Snoop filter reference model

package sf_ref_model;

  import sf_pkg::*;

  localparam int SLICES = 4;
  localparam longint COUNT_MAX = 64'hFFFF_FFFF;

  // Probe type 0 only marks the requester's read as ordered
  localparam logic [1:0] PROBE_TYPE_ORDER = 2'd0;

  typedef struct packed {
    logic [CORES-1:0] sharers;
    logic [CORE_W-1:0] owner;
    logic [2:0] state;
    logic [TAG_W-1:0] tag;
  } entry_t;

  typedef enum int {
    OUT_FWD,
    OUT_BINV,
    OUT_RESULT
  } out_kind_t;

  typedef struct {
    out_kind_t kind;
    logic [79:0] flit;
    int slice;
    int set;
    logic [LINE_W-1:0] line;
  } out_t;

  // Slice of a line: the two-bit fold over the whole line address
  function automatic logic [1:0] line_slice(input logic [LINE_W-1:0] line);
    return {^(line & 40'hAA_AAAA_AAAA), ^(line & 40'h55_5555_5555)};
  endfunction

  // Line address back from slice, tag and set
  function automatic logic [LINE_W-1:0] line_from(input logic [1:0] slice, input logic [TAG_W-1:0] tag,
                                                 input logic [7:0] set);
    logic [LINE_W-3:0] upper;
    upper = {tag, set};
    return {upper, slice[1] ^ (^(upper & 38'h2A_AAAA_AAAA)), slice[0] ^ (^(upper & 38'h15_5555_5555))};
  endfunction

  // Request flit fields
  function automatic logic [63:0] make_request(input logic [2:0] opcode, input logic [2:0] core,
                                                input logic [7:0] txn, input logic [LINE_W-1:0] line,
                                                input logic [2:0] missed, input bit reading = 1'b0);
    logic [63:0] flit;
    flit = '0;
    flit[2:0] = opcode;
    flit[5:3] = core;
    flit[13:6] = txn;
    flit[53:14] = line;
    flit[56:54] = (opcode == OP_PMISS) ? missed : 3'd0;
    flit[57] = (opcode == OP_PMISS) ? reading : 1'b0;
    return flit;
  endfunction

  function automatic logic [79:0] make_probe(input logic [1:0] kind, input logic dirty,
                                              input logic [CORES-1:0] targets, input logic [2:0] forwarder,
                                              input logic [LINE_W-1:0] line, input logic [2:0] requester,
                                              input logic [7:0] txn);
    logic [79:0] flit;
    flit = '0;
    flit[1:0] = kind;
    flit[2] = dirty;
    flit[10:3] = targets;
    flit[13:11] = forwarder;
    flit[53:14] = line;
    flit[56:54] = requester;
    flit[64:57] = txn;
    return flit;
  endfunction

  function automatic logic [63:0] make_result(input logic [2:0] kind, input logic [2:0] core,
                                               input logic [7:0] info, input logic [LINE_W-1:0] line,
                                               input logic [2:0] way);
    logic [63:0] flit;
    flit = '0;
    flit[2:0] = kind;
    flit[5:3] = core;
    flit[13:6] = info;
    flit[53:14] = line;
    flit[56:54] = way;
    return flit;
  endfunction

  // Lowest sharer above core, wrapping round
  function automatic int next_core(input int core, input logic [CORES-1:0] sharers);
    for (int step = 1; step < CORES; step++) begin
      int candidate;
      candidate = (core + step) % CORES;
      if (sharers[candidate]) begin
        return candidate;
      end
    end
    return core;
  endfunction

  function automatic entry_t remove_core(input entry_t entry, input int core);
    entry_t updated;
    updated = entry;
    updated.sharers[core] = 1'b0;
    if (updated.sharers == '0) begin
      return '0;
    end
    if (updated.owner == core[2:0]) begin
      updated.owner = 3'(next_core(core, updated.sharers));
      if (updated.state == ST_SD) begin
        updated.state = ST_SC;
      end
    end
    return updated;
  endfunction

  // Pseudo-LRU victim walk over the candidate ways
  function automatic int plru_victim(input logic [PLRU_W-1:0] bits, input logic [WAYS-1:0] candidates);
    int low;
    int count;
    int node;
    low = 0;
    count = WAYS;
    node = 0;
    while (count > 1) begin
      int left_count;
      int right_count;
      bit left_free;
      bit right_free;
      bit go_right;
      left_count = (count + 1) / 2;
      right_count = count / 2;
      left_free = 1'b0;
      right_free = 1'b0;
      for (int way = low; way < low + left_count; way++) begin
        left_free |= candidates[way];
      end
      for (int way = low + left_count; way < low + count; way++) begin
        right_free |= candidates[way];
      end
      go_right = bits[node];
      if (go_right && !right_free) begin
        go_right = 1'b0;
      end else if (!go_right && !left_free) begin
        go_right = 1'b1;
      end
      if (go_right) begin
        node = node + left_count;
        low = low + left_count;
        count = right_count;
      end else begin
        node = node + 1;
        count = left_count;
      end
    end
    return low;
  endfunction

  // Point every node on the path away from the way
  function automatic logic [PLRU_W-1:0] plru_touch(input logic [PLRU_W-1:0] bits, input int way);
    logic [PLRU_W-1:0] updated;
    int low;
    int count;
    int node;
    updated = bits;
    low = 0;
    count = WAYS;
    node = 0;
    while (count > 1) begin
      int left_count;
      left_count = (count + 1) / 2;
      if (way < low + left_count) begin
        updated[node] = 1'b1;
        node = node + 1;
        count = left_count;
      end else begin
        updated[node] = 1'b0;
        node = node + left_count;
        low = low + left_count;
        count = count / 2;
      end
    end
    return updated;
  endfunction

  class sf_model;

    entry_t entry[SLICES][SETS][WAYS];

    // Bits that an injection flipped in each stored word. The decoder's verdict depends only on how many of
    // them fall in bits 50:0, so the check-bit code itself is not modelled.
    logic [63:0] flip[SLICES][SETS][WAYS];
    logic [PLRU_W-1:0] plru[SLICES][SETS];

    bit scrub_valid[SLICES];
    int scrub_set[SLICES];
    int scrub_way[SLICES];
    entry_t scrub_entry[SLICES];
    longint scrub_time[SLICES];
    longint last_time[SLICES];
    bit last_write_valid[SLICES];
    int last_write_set[SLICES];
    int last_write_way[SLICES];

    bit inject_armed[SLICES];
    logic [63:0] inject_mask[SLICES];

    logic [WAYS-1:0] way_mask;
    longint corrected;
    longint uncorrected;

    out_t outs[$];

    // Summary of the last lookup
    bit hit;
    int hit_way;
    bit allocated;
    int alloc_way;
    bit victim;
    entry_t victim_entry;
    int error_way;
    bit error_taken;
    bit writes;

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SLICES; s++) begin
        for (int set = 0; set < SETS; set++) begin
          for (int way = 0; way < WAYS; way++) begin
            entry[s][set][way] = '0;
            flip[s][set][way] = '0;
          end
          plru[s][set] = '0;
        end
        scrub_valid[s] = 1'b0;
        scrub_set[s] = 0;
        scrub_way[s] = 0;
        scrub_entry[s] = '0;
        scrub_time[s] = 0;
        last_time[s] = -1000;
        last_write_valid[s] = 1'b0;
        last_write_set[s] = 0;
        last_write_way[s] = 0;
        inject_armed[s] = 1'b0;
        inject_mask[s] = '0;
      end
      way_mask = '0;
      corrected = 0;
      uncorrected = 0;
      outs.delete();
    endfunction

    // Configuration as the clk side applies it
    function void set_way_mask(input logic [31:0] value);
      way_mask = value[WAYS-1:0];
      way_mask[0] = 1'b0;
    endfunction

    function void arm_inject(input int slice, input logic [63:0] mask);
      inject_armed[slice] = 1'b1;
      inject_mask[slice] = mask;
    endfunction

    function void clear_corrected();
      corrected = 0;
    endfunction

    function void clear_uncorrected();
      uncorrected = 0;
    endfunction

    // Queries for stimulus
    function int find_way(input logic [LINE_W-1:0] line);
      int s;
      int set;
      s = line_slice(line);
      set = line[9:2];
      for (int way = 0; way < WAYS; way++) begin
        if (is_valid(s, set, way) && entry[s][set][way].tag == line[LINE_W-1:10]) begin
          return way;
        end
      end
      return -1;
    endfunction

    function entry_t get_entry(input logic [LINE_W-1:0] line);
      int way;
      way = find_way(line);
      if (way < 0) begin
        return '0;
      end
      return entry[line_slice(line)][line[9:2]][way];
    endfunction

    function int valid_ways(input int s, input int set);
      int count;
      count = 0;
      for (int way = 0; way < WAYS; way++) begin
        if (is_valid(s, set, way)) begin
          count++;
        end
      end
      return count;
    endfunction

    function int flip_count(input int s, input int set, input int way);
      int count;
      count = $countones(flip[s][set][way][50:0]);
      return (count > 2) ? 2 : count;
    endfunction

    function bit is_valid(input int s, input int set, input int way);
      return flip_count(s, set, way) < 2 && entry[s][set][way].state >= ST_UD && entry[s][set][way].state <= ST_SC;
    endfunction

    // Write the scrub register into its way
    function void apply_scrub(input int s);
      entry[s][scrub_set[s]][scrub_way[s]] = scrub_entry[s];
      flip[s][scrub_set[s]][scrub_way[s]] = '0;
      scrub_valid[s] = 1'b0;
      last_write_valid[s] = 1'b1;
      last_write_set[s] = scrub_set[s];
      last_write_way[s] = scrub_way[s];
    endfunction

    function void count_error(input int kind);
      if (kind == 1) begin
        if (corrected < COUNT_MAX) corrected++;
      end else begin
        if (uncorrected < COUNT_MAX) uncorrected++;
      end
    endfunction

    function void push_probe(input out_kind_t kind, input logic [79:0] flit, input int s, input int set,
                             input logic [LINE_W-1:0] line);
      out_t item;
      item.kind = kind;
      item.flit = flit;
      item.slice = s;
      item.set = set;
      item.line = line;
      outs.push_back(item);
    endfunction

    function void push_result(input logic [63:0] flit, input int s, input int set, input logic [LINE_W-1:0] line);
      out_t item;
      item.kind = OUT_RESULT;
      item.flit = {16'd0, flit};
      item.slice = s;
      item.set = set;
      item.line = line;
      outs.push_back(item);
    endfunction

    // One lookup in the order in which the slice takes it.
    // back_to_back says that the slice read this set in the slot right after the previous write, which
    // then reaches this lookup through forwarding and carries no error.
    function void lookup(input logic [63:0] flit, input longint now, input bit back_to_back);
      logic [2:0] op;
      logic [2:0] core;
      logic [7:0] txn;
      logic [LINE_W-1:0] line;
      logic [2:0] missed;
      bit reading;
      logic [TAG_W-1:0] tag;
      int s;
      int set;
      int errors[WAYS];
      bit valid[WAYS];
      entry_t seen[WAYS];
      entry_t current;
      entry_t updated;
      int write_way;
      bit touch;
      bit scrub_was_pending;
      bit scrub_loaded;
      logic [WAYS-1:0] candidates;
      logic [CORES-1:0] others;
      int forwarder;
      logic [63:0] main_result;
      bit has_result;

      op = flit[2:0];
      core = flit[5:3];
      txn = flit[13:6];
      line = flit[53:14];
      missed = flit[56:54];
      reading = flit[57];
      tag = line[LINE_W-1:10];
      s = line_slice(line);
      set = line[9:2];
      outs.delete();

      // The model sees send times only. A pending scrub counts as written once two lookups of the slice are
      // six cycles apart, which leaves an idle update slot between them, or 40 cycles after it was loaded,
      // by when scrub_hold has made room. Stimulus whose outcome depends on the exact slot stays clear of both.
      if (scrub_valid[s] && !back_to_back && (now - last_time[s] >= 6 || now - scrub_time[s] >= 40)) begin
        apply_scrub(s);
      end
      last_time[s] = now;

      // Read and correct every way. A way that waits for its scrub reads as the scrub register's entry with no
      // error, unless the write register holds a newer word for it.
      for (int way = 0; way < WAYS; way++) begin
        bit forwarded;
        forwarded = back_to_back && last_write_valid[s] && last_write_set[s] == set && last_write_way[s] == way;
        seen[way] = entry[s][set][way];
        errors[way] = forwarded ? 0 : flip_count(s, set, way);
        if (!forwarded && scrub_valid[s] && scrub_set[s] == set && scrub_way[s] == way) begin
          seen[way] = scrub_entry[s];
          errors[way] = 0;
        end
        valid[way] = errors[way] < 2 && seen[way].state >= ST_UD && seen[way].state <= ST_SC;
      end

      // Match the tag
      hit = 1'b0;
      hit_way = -1;
      for (int way = 0; way < WAYS; way++) begin
        if (!hit && valid[way] && seen[way].tag == tag) begin
          hit = 1'b1;
          hit_way = way;
        end
      end

      current = hit ? seen[hit_way] : '0;
      updated = current;
      write_way = -1;
      touch = 1'b0;
      allocated = 1'b0;
      alloc_way = -1;
      victim = 1'b0;
      victim_entry = '0;
      has_result = 1'b0;
      main_result = '0;

      // Apply the protocol table. Every forward probe also names the requester, for which it only marks the
      // read as ordered, and a read answered from memory gets an ORDER probe for the same purpose.
      case (op)
        OP_RDS, OP_RDU: begin
          if (hit) begin
            write_way = hit_way;
            touch = 1'b1;
            others = current.sharers & ~(CORES'(1) << core);
            if (op == OP_RDS) begin
              if (core != current.owner) begin
                push_probe(OUT_FWD, make_probe(PROBE_FWD_S, 1'b0, (CORES'(1) << current.owner) | (CORES'(1) << core),
                                               current.owner, line, core, txn), s, set, line);
                updated.sharers[core] = 1'b1;
                if (current.state == ST_UC) begin
                  updated.state = ST_SC;
                  updated.owner = core;
                end else if (current.state == ST_UD) begin
                  updated.state = ST_SD;
                end else if (current.state == ST_SC) begin
                  updated.owner = core;
                end
              end else if (others != '0) begin
                forwarder = next_core(core, current.sharers);
                push_probe(OUT_FWD, make_probe(PROBE_FWD_S, 1'b0, (CORES'(1) << forwarder) | (CORES'(1) << core),
                                               forwarder[2:0], line, core, txn), s, set, line);
              end else begin
                has_result = 1'b1;
                main_result = make_result(RESULT_READ, core, txn, line, 3'd0);
              end
            end else begin
              if (core != current.owner) begin
                push_probe(OUT_FWD, make_probe(PROBE_FWD_U, 1'b0, others | (CORES'(1) << core), current.owner, line,
                                               core, txn), s, set, line);
              end else if (others != '0) begin
                forwarder = next_core(core, current.sharers);
                push_probe(OUT_FWD, make_probe(PROBE_FWD_U, 1'b0, others | (CORES'(1) << core), forwarder[2:0], line,
                                               core, txn), s, set, line);
              end else begin
                has_result = 1'b1;
                main_result = make_result(RESULT_READ, core, txn, line, 3'd0);
              end
              updated.state = ST_UD;
              updated.owner = core;
              updated.sharers = CORES'(1) << core;
            end
          end else begin
            allocated = 1'b1;
            touch = 1'b1;
            candidates = ~way_mask;
            candidates[0] = 1'b1;
            for (int way = 0; way < WAYS; way++) begin
              if (alloc_way < 0 && candidates[way] && !valid[way]) begin
                alloc_way = way;
              end
            end
            if (alloc_way < 0) begin
              alloc_way = plru_victim(plru[s][set], candidates);
              victim = 1'b1;
              victim_entry = seen[alloc_way];
            end
            write_way = alloc_way;
            updated.tag = tag;
            updated.state = (op == OP_RDS) ? ST_UC : ST_UD;
            updated.owner = core;
            updated.sharers = CORES'(1) << core;
            has_result = 1'b1;
            main_result = make_result(RESULT_READ, core, txn, line, 3'd0);
          end
          if (has_result) begin
            push_probe(OUT_FWD, make_probe(PROBE_TYPE_ORDER, 1'b0, CORES'(1) << core, 3'd0, line, core, txn), s, set,
                       line);
          end
        end
        OP_EVC, OP_EVD: begin
          if (hit) begin
            write_way = hit_way;
            if (current.sharers[core]) begin
              updated = remove_core(current, core);
            end
          end
          if (op == OP_EVD) begin
            has_result = 1'b1;
            main_result = make_result(RESULT_WRITEBACK, core, txn, line, 3'd0);
          end
        end
        OP_WB: begin
          if (hit) begin
            write_way = hit_way;
            if (core == current.owner) begin
              if (current.state == ST_UD) begin
                updated.state = ST_UC;
              end else if (current.state == ST_SD) begin
                updated.state = ST_SC;
              end
            end
          end
          has_result = 1'b1;
          main_result = make_result(RESULT_WRITEBACK, core, txn, line, 3'd0);
        end
        OP_PMISS: begin
          // A missed core that is still reading the line stays a sharer, and the lookup writes nothing
          if (hit && !reading) begin
            write_way = hit_way;
            updated = remove_core(current, missed);
          end
          has_result = 1'b1;
          main_result = make_result(RESULT_READ, core, txn, line, 3'd0);

          // Mark the READ as a probe-miss redirect
          main_result[57] = 1'b1;
        end
        OP_PWB: begin
          has_result = 1'b1;
          main_result = make_result(RESULT_WRITEBACK, core, txn, line, 3'd0);
        end
        default: begin
        end
      endcase

      // Select the error to take. The written way comes first, and a way that is waiting for its scrub is never
      // taken again.
      error_way = -1;
      error_taken = 1'b0;
      if (write_way >= 0 && errors[write_way] > 0) begin
        error_way = write_way;
      end
      for (int way = 0; way < WAYS; way++) begin
        if (error_way < 0 && errors[way] > 0) begin
          error_way = way;
        end
      end
      if (error_way >= 0) begin
        error_taken = !(scrub_valid[s] && scrub_set[s] == set && scrub_way[s] == error_way) &&
                      ((error_way == write_way) || (!scrub_valid[s] && (errors[error_way] == 1 || !victim)));
      end

      // Write the directory
      writes = write_way >= 0;
      scrub_was_pending = scrub_valid[s];
      scrub_loaded = 1'b0;
      if (writes) begin
        entry[s][set][write_way] = updated;
        flip[s][set][write_way] = inject_armed[s] ? inject_mask[s] : '0;
        inject_armed[s] = 1'b0;
        last_write_valid[s] = 1'b1;
        last_write_set[s] = set;
        last_write_way[s] = write_way;
        if (scrub_valid[s] && scrub_set[s] == set && scrub_way[s] == write_way) begin
          scrub_valid[s] = 1'b0;
          scrub_was_pending = 1'b0;
        end
      end else begin
        last_write_valid[s] = 1'b0;
      end
      if (touch) begin
        plru[s][set] = plru_touch(plru[s][set], write_way);
      end

      // Take the error
      if (error_taken) begin
        count_error(errors[error_way]);
        if (error_way != write_way) begin
          scrub_valid[s] = 1'b1;
          scrub_set[s] = set;
          scrub_way[s] = error_way;
          scrub_entry[s] = (errors[error_way] == 1) ? entry[s][set][error_way] : '0;
          scrub_time[s] = now;
          scrub_loaded = 1'b1;
        end
      end

      // Results in slice order
      if (has_result) begin
        push_result(main_result, s, set, line);
      end
      if (victim) begin
        logic [LINE_W-1:0] victim_line;
        logic dirty;
        victim_line = line_from(2'(s), victim_entry.tag, 8'(set));
        dirty = victim_entry.state == ST_UD || victim_entry.state == ST_SD;
        push_probe(OUT_BINV, make_probe(PROBE_BINV, dirty, victim_entry.sharers, victim_entry.owner,
                                        victim_line, 3'd0, 8'd0), s, set, victim_line);
        if (dirty) begin
          push_result(make_result(RESULT_BINV, victim_entry.owner, victim_entry.sharers, victim_line, 3'd0),
                      s, set, victim_line);
        end
      end
      if (error_taken && errors[error_way] == 2) begin
        logic [63:0] error_flit;
        error_flit = make_result(RESULT_ERROR, core, txn, '0, 3'(error_way));
        error_flit[21:14] = 8'(set);
        error_flit[23:22] = 2'(s);
        push_result(error_flit, s, set, line);
      end

      // A lookup without a write leaves its update slot to the scrub
      if (!writes && scrub_was_pending && !scrub_loaded) begin
        apply_scrub(s);
      end
    endfunction

  endclass

endpackage
