// Gemlik-CT displacement engine and stash
//
// We hold the entry in flight and the eight stash entries, each with the way
// and bucket it is tied to, and compare all nine with every event in T1.
// Events change them in T3 only, and background operations at their commit
// point only, so a match seen in T1 still holds in T3. A chain step moves the
// entry in flight into its other bucket, taking the older resident's slot when
// the bucket is full, and a stash retry moves a stash entry into the first
// empty slot of its buckets. Both check the age of every entry they move. The
// move into the reserved stash slot after the last step touches no bucket, so
// no event cancels it, and events on the entry itself are settled against it.
module gct_displace
  import gct_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic slot_b,
  input  logic slot_c,
  input  logic issue_valid,
  input  event_t issue_event,
  input  logic [STAMP_BITS-1:0] now,
  input  logic [10:0] timeout,

  input  logic t3_valid,
  input  event_t t3_event,
  input  logic t3_refresh_other,
  input  logic t3_close_other,
  input  logic t3_to_stash,
  input  logic t3_to_fly,
  input  entry_t t3_victim,
  input  logic t3_victim_way,
  input  logic [BUCKET_BITS-1:0] t3_victim_bucket,
  output logic other_hit,
  output logic other_init_low,
  output logic [SRC_BITS-1:0] other_src,
  output logic stash_free,
  output logic fly_idle,

  output logic fly_request,
  output logic [1:0] fly_touch,
  output logic [1:0] fly_read,
  output logic [BUCKET_BITS-1:0] fly_bucket0,
  output logic [BUCKET_BITS-1:0] fly_bucket1,
  output logic retry_request,
  output logic [BUCKET_BITS-1:0] retry_bucket0,
  output logic [BUCKET_BITS-1:0] retry_bucket1,
  input  logic grant_fly,
  input  logic grant_retry,
  input  logic grant_sweep,

  input  logic [7:0] op_step,
  input  logic commit_ok,
  input  logic commit_drop,
  input  logic [WORD_BITS-1:0] bg_word0,
  input  logic [WORD_BITS-1:0] bg_word1,
  output logic op_effect,
  output logic [1:0] bg_write,
  output logic [3:0] bg_put,
  output entry_t bg_entry,
  output logic push_valid,
  output logic [SRC_BITS-1:0] push_src,

  input  logic [2:0] check_slot,
  output logic check_valid,
  output logic [SRC_BITS-1:0] check_src,
  output logic [STAMP_BITS-1:0] check_stamp,
  output logic [BUCKET_BITS-1:0] check_bucket0,
  output logic [BUCKET_BITS-1:0] check_bucket1,
  input  logic check_close,

  output logic chain_busy,
  output logic [3:0] stash_used,
  output logic stat_chain_stash
);

  // An entry held outside the table, with its way and bucket
  typedef struct packed {
    logic init_low;
    logic [FP_BITS-1:0] fp;
    logic [SRC_BITS-1:0] src;
    logic [STAMP_BITS-1:0] stamp;
    logic way;
    logic [BUCKET_BITS-1:0] bucket;
  } held_t;

  function automatic entry_t held_entry(input held_t held);
    entry_t entry;
    entry.valid = 1'b1;
    entry.init_low = held.init_low;
    entry.fp = held.fp;
    entry.src = held.src;
    entry.stamp = held.stamp;
    return entry;
  endfunction

  function automatic logic held_match(input held_t held, input event_t event_in);
    logic [BUCKET_BITS-1:0] bucket;
    bucket = held.way ? event_in.i1 : event_in.i0;
    return (held.fp == event_in.fp) & (held.bucket == bucket);
  endfunction

  // Way-0 and way-1 buckets of a held entry
  function automatic logic [2*BUCKET_BITS-1:0] held_buckets(input held_t held);
    logic [BUCKET_BITS-1:0] other;
    other = held.bucket ^ alt_offset(held.fp);
    return held.way ? {held.bucket, other} : {other, held.bucket};
  endfunction

  logic [7:0] stash_valid;
  logic [7:0] stash_reserved;
  held_t [7:0] stash;
  logic fly_busy;
  held_t fly;
  logic [3:0] fly_count;
  logic restarted;
  logic [7:0] stash_set;
  logic [7:0] stash_clear;
  logic chain_end;
  logic park_store;
  logic fly_load;
  logic own_chain;
  logic own_park;
  logic own_retry;
  logic park_fresh;
  logic park_close;
  logic park_refresh;
  logic park_leave;
  logic result_effect;
  logic result_outcome;
  logic result_swap;
  logic result_store;

  // T1 compares
  logic [7:0] stash_match;
  logic fly_match;

  // A park that commits in this slot B moves the entry in flight into its
  // reserved slot, so an event compared now is matched against the slot.
  logic fly_hit;

  assign fly_hit = held_match(fly, issue_event);

  always_ff @(posedge clk) begin
    if (slot_b) begin
      for (int s = 0; s < STASH_SLOTS; s++) begin
        stash_match[s] <= issue_valid & ((stash_valid[s] & held_match(stash[s], issue_event))
                                         | (park_store & stash_reserved[s] & fly_hit));
      end
      fly_match <= issue_valid & fly_busy & ~park_leave & fly_hit;
    end
  end

  // T2 select of the matched entry
  held_t match_held;

  always_comb begin
    match_held = fly;
    for (int s = 0; s < STASH_SLOTS; s++) begin
      if (stash_match[s]) begin
        match_held = stash[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_c) begin
      other_hit <= (stash_match != 8'd0) | fly_match;
      other_init_low <= match_held.init_low;
      other_src <= match_held.src;
    end
  end

  // Free slots, first one first
  logic [7:0] free;
  logic [7:0] first_free;

  assign free = ~stash_valid & ~stash_reserved;
  assign stash_free = free != 8'd0;
  assign fly_idle = ~fly_busy;

  always_comb begin
    first_free = 8'd0;
    for (int s = 7; s >= 0; s--) begin
      if (free[s]) begin
        first_free = 8'd1 << s;
      end
    end
  end

  // Retry candidate, the first valid slot from the pointer on. It is found a
  // cycle ahead of the grant, so we hold the retry back for a cycle after a
  // commit changes the stash.
  logic [2:0] retry_pointer;
  logic [15:0] rotated;
  logic [2:0] offset;
  logic [2:0] candidate;
  logic candidate_valid;
  logic stash_changed;

  assign rotated = {stash_valid, stash_valid} >> retry_pointer;

  always_comb begin
    offset = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (rotated[i]) begin
        offset = 3'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= 3'd0;
      candidate_valid <= 1'b0;
      stash_changed <= 1'b0;
      retry_pointer <= 3'd0;
    end else begin
      candidate <= retry_pointer + offset;
      candidate_valid <= stash_valid != 8'd0;
      stash_changed <= (commit_ok & (own_retry | result_store)) | check_close;
      if (grant_retry) begin
        retry_pointer <= candidate + 3'd1;
      end
    end
  end

  // Requests
  logic park;
  logic [2*BUCKET_BITS-1:0] fly_pair;
  logic [2*BUCKET_BITS-1:0] retry_pair;
  logic [2*BUCKET_BITS-1:0] check_pair;

  assign park = fly_count == 4'(MAX_CHAIN);
  assign fly_pair = held_buckets(fly);
  assign fly_request = fly_busy;
  assign fly_touch = park ? 2'b00 : 2'b11;
  assign fly_read = park ? 2'b00 : (fly.way ? 2'b01 : 2'b10);
  assign fly_bucket0 = fly_pair[BUCKET_BITS-1:0];
  assign fly_bucket1 = fly_pair[2*BUCKET_BITS-1:BUCKET_BITS];

  assign retry_pair = held_buckets(stash[candidate]);
  assign retry_request = candidate_valid & ~stash_changed;
  assign retry_bucket0 = retry_pair[BUCKET_BITS-1:0];
  assign retry_bucket1 = retry_pair[2*BUCKET_BITS-1:BUCKET_BITS];

  assign check_pair = held_buckets(stash[check_slot]);
  assign check_valid = stash_valid[check_slot];
  assign check_src = stash[check_slot].src;
  assign check_stamp = stash[check_slot].stamp;
  assign check_bucket0 = check_pair[BUCKET_BITS-1:0];
  assign check_bucket1 = check_pair[2*BUCKET_BITS-1:BUCKET_BITS];

  // Operation snapshot
  held_t snap;
  logic [2:0] snap_slot;
  logic [STAMP_BITS-1:0] snap_now;
  logic snap_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_chain <= 1'b0;
      own_park <= 1'b0;
      own_retry <= 1'b0;
    end else if (grant_fly | grant_retry | grant_sweep) begin
      own_chain <= grant_fly & ~park;
      own_park <= grant_fly & park;
      own_retry <= grant_retry;
    end else if (park_close) begin
      own_park <= 1'b0;
    end
  end

  // Events on the entry during its park
  // A close ends the chain at once and the park then does nothing. A refresh
  // makes the entry young again, so the park stores it whatever its age check
  // of the older stamp found.
  assign park_close = own_park & (op_step != 8'd0) & t3_close_other & fly_match;
  assign park_refresh = own_park & (op_step != 8'd0) & t3_refresh_other & fly_match;
  assign park_leave = commit_ok & own_park;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      park_fresh <= 1'b0;
    end else if (grant_fly | grant_retry | grant_sweep) begin
      park_fresh <= 1'b0;
    end else if (park_refresh) begin
      park_fresh <= 1'b1;
    end
  end

  gct_clock_gate u_snap_gate (
    .clk(clk),
    .enable(grant_fly | grant_retry),
    .scan_en(scan_en),
    .gclk(snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap <= grant_fly ? fly : stash[candidate];
    snap_slot <= candidate;
    snap_now <= now;
  end

  // Steps 0 and 1: age of the moved entry
  logic [10:0] snap_age;
  logic snap_stale;

  always_ff @(posedge clk) begin
    if (op_step[0]) begin
      snap_age <= stamp_age(snap_now, snap.stamp);
    end
    if (op_step[1]) begin
      snap_stale <= age_stale(snap_age, timeout);
    end
  end

  // Step 3: ages in the buckets read
  entry_t [3:0] read_entry;
  logic [3:0] read_full;
  logic [3:0][10:0] read_age;
  logic [3:0] read_stale;
  logic [1:0] read_older;

  assign read_entry[0] = bg_word0[63:0];
  assign read_entry[1] = bg_word0[127:64];
  assign read_entry[2] = bg_word1[63:0];
  assign read_entry[3] = bg_word1[127:64];

  always_ff @(posedge clk) begin
    if (op_step[3]) begin
      for (int k = 0; k < 4; k++) begin
        read_full[k] <= read_entry[k].valid;
        read_age[k] <= stamp_age(snap_now, read_entry[k].stamp);
      end
    end
  end

  // Step 4: decision
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_stale[k] = read_full[k] & age_stale(read_age[k], timeout);
    end
  end

  assign read_older[0] = read_age[1] > read_age[0];
  assign read_older[1] = read_age[3] > read_age[2];

  logic target_way;
  logic [1:0] target_full;
  logic target_slot;
  logic [3:0] slot_mask;
  logic [3:0] retry_first;
  logic chain_swap;
  logic victim_stale;
  logic retry_place;

  assign target_way = ~snap.way;
  assign target_full = target_way ? read_full[3:2] : read_full[1:0];
  assign target_slot = target_full[0] & (~target_full[1] | (target_way ? read_older[1] : read_older[0]));
  assign slot_mask = 4'd1 << {target_way, target_slot};
  assign victim_stale = (read_stale & slot_mask) != 4'd0;
  assign chain_swap = ~snap_stale & (target_full == 2'b11) & ~victim_stale;

  assign retry_first[0] = ~read_full[0];
  assign retry_first[1] = read_full[0] & ~read_full[1];
  assign retry_first[2] = read_full[0] & read_full[1] & ~read_full[2];
  assign retry_first[3] = read_full[0] & read_full[1] & read_full[2] & ~read_full[3];
  assign retry_place = ~snap_stale & (read_full != 4'hF);

  held_t next_fly;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_effect <= 1'b0;
      result_outcome <= 1'b0;
      result_swap <= 1'b0;
      result_store <= 1'b0;
      bg_write <= 2'b00;
      bg_put <= 4'd0;
    end else if (op_step[4]) begin
      result_effect <= own_chain | own_park | (own_retry & (snap_stale | retry_place));
      result_outcome <= ((own_chain | (own_park & ~park_fresh) | own_retry) & snap_stale)
                      | (own_chain & ~snap_stale & (target_full == 2'b11) & victim_stale);
      result_swap <= own_chain & chain_swap;
      result_store <= own_park & (~snap_stale | park_fresh);
      bg_write[0] <= (own_chain & ~snap_stale & ~target_way) | (own_retry & retry_place & (retry_first[1:0] != 2'b00));
      bg_write[1] <= (own_chain & ~snap_stale & target_way) | (own_retry & retry_place & (retry_first[3:2] != 2'b00));
      bg_put <= ({4{own_chain & ~snap_stale}} & slot_mask) | ({4{own_retry & retry_place}} & retry_first);
    end else if (park_close) begin
      result_effect <= 1'b0;
      result_outcome <= 1'b0;
      result_store <= 1'b0;
    end else if (park_refresh) begin
      result_outcome <= 1'b0;
      result_store <= 1'b1;
    end
  end

  // The resident that a swap lifts out stays readable in the background
  // capture until the next operation reads, so only its slot is kept.
  logic [1:0] victim_slot;
  logic [BUCKET_BITS-1:0] target_bucket;
  entry_t victim;

  always_ff @(posedge clk) begin
    if (op_step[4]) begin
      victim_slot <= {target_way, target_slot};
      target_bucket <= snap.bucket ^ alt_offset(snap.fp);
    end
  end

  assign victim = read_entry[victim_slot];
  assign next_fly.init_low = victim.init_low;
  assign next_fly.fp = victim.fp;
  assign next_fly.src = victim.src;
  assign next_fly.stamp = victim.stamp;
  assign next_fly.way = victim_slot[1];
  assign next_fly.bucket = target_bucket;
  assign bg_entry = held_entry(snap);
  assign push_src = snap_stale ? snap.src : victim.src;

  assign op_effect = result_effect;
  assign push_valid = commit_ok & result_outcome;

  // Commit

  assign chain_end = (t3_close_other & fly_match) | (commit_ok & (own_chain | own_park) & ~result_swap);
  assign park_store = commit_ok & result_store;
  assign fly_load = t3_to_fly | (t3_refresh_other & fly_match) | (commit_ok & result_swap);

  assign stash_set = ({8{t3_to_stash}} & first_free) | ({8{park_store}} & stash_reserved);
  assign stash_clear = ({8{t3_close_other & ~fly_match}} & stash_match)
                     | ({8{commit_ok & own_retry}} & (8'd1 << snap_slot))
                     | ({8{check_close}} & (8'd1 << check_slot));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stash_valid <= 8'd0;
      stash_reserved <= 8'd0;
      fly_busy <= 1'b0;
      fly_count <= 4'd0;
      restarted <= 1'b0;
    end else begin
      stash_valid <= (stash_valid | stash_set) & ~stash_clear;
      if (t3_to_fly) begin
        stash_reserved <= first_free;
        fly_busy <= 1'b1;
        fly_count <= 4'd0;
      end else if (chain_end) begin
        stash_reserved <= 8'd0;
        fly_busy <= 1'b0;
      end else if ((commit_ok & result_swap) | (commit_drop & own_chain & ~restarted)) begin
        fly_count <= fly_count + 4'd1;
      end
      if (t3_to_fly) begin
        restarted <= 1'b1;
      end else if (grant_fly) begin
        restarted <= 1'b0;
      end
    end
  end

  // In-flight entry
  logic fly_clk;

  gct_clock_gate u_fly_gate (
    .clk(clk),
    .enable(fly_load),
    .scan_en(scan_en),
    .gclk(fly_clk)
  );

  always_ff @(posedge fly_clk) begin
    if (!t3_valid) begin
      fly <= next_fly;
    end else if (t3_refresh_other) begin
      fly.stamp <= t3_event.stamp;
    end else begin
      fly.init_low <= t3_victim.init_low;
      fly.fp <= t3_victim.fp;
      fly.src <= t3_victim.src;
      fly.stamp <= t3_victim.stamp;
      fly.way <= t3_victim_way;
      fly.bucket <= t3_victim_bucket;
    end
  end

  // Stash entries
  held_t new_held;

  assign new_held.init_low = t3_event.sender_low;
  assign new_held.fp = t3_event.fp;
  assign new_held.src = t3_event.src;
  assign new_held.stamp = t3_event.stamp;
  assign new_held.way = 1'b0;
  assign new_held.bucket = t3_event.i0;

  for (genvar s = 0; s < STASH_SLOTS; s++) begin : g_slot
    logic load_full;
    logic load_stamp;
    logic slot_clk;

    assign load_full = stash_set[s];
    assign load_stamp = t3_refresh_other & ~fly_match & stash_match[s];

    gct_clock_gate u_slot_gate (
      .clk(clk),
      .enable(load_full | load_stamp),
      .scan_en(scan_en),
      .gclk(slot_clk)
    );

    held_t held;

    // Select by the kind of cycle, so that the free-slot search stays off the
    // data path: a T3 load is a refresh or a new entry, any other is a park.
    always_ff @(posedge slot_clk) begin
      if (t3_refresh_other) begin
        held.stamp <= t3_event.stamp;
      end else if (t3_valid) begin
        held <= new_held;
      end else begin
        held <= fly;
      end
    end

    assign stash[s] = held;
  end

  // Status
  logic [3:0] used_count;

  always_comb begin
    used_count = 4'd0;
    for (int s = 0; s < STASH_SLOTS; s++) begin
      used_count = used_count + {3'd0, stash_valid[s] | stash_reserved[s]};
    end
  end

  // CHAIN is registered with the count, so that a read never sees the chain
  // without its reserved slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stash_used <= 4'd0;
      chain_busy <= 1'b0;
      stat_chain_stash <= 1'b0;
    end else begin
      stash_used <= used_count;
      chain_busy <= fly_busy;
      stat_chain_stash <= park_store;
    end
  end

  // Checks
  logic [8:0] match_set;

  assign match_set = {stash_match, fly_match};

  // The match flags have no reset and are first loaded in the slot B after
  // reset, and they then hold for a frame, so they are checked in slot C.
  assert property (@(posedge clk) disable iff (!rst_n) !slot_c || (match_set & (match_set - 9'd1)) == 9'd0);
  assert property (@(posedge clk) disable iff (!rst_n)
    (stash_reserved & (stash_reserved - 8'd1)) == 8'd0 && (fly_busy == (stash_reserved != 8'd0)));
  assert property (@(posedge clk) disable iff (!rst_n) (stash_reserved & stash_valid) == 8'd0);
  assert property (@(posedge clk) disable iff (!rst_n) fly_count <= 4'(MAX_CHAIN));

  // Claims find their entry still in place
  assert property (@(posedge clk) disable iff (!rst_n)
    (t3_close_other || t3_refresh_other) -> (fly_match ? fly_busy : ((stash_match & stash_valid) != 8'd0)));
  assert property (@(posedge clk) disable iff (!rst_n)
    commit_ok && (own_chain || own_park) -> fly_busy);
  assert property (@(posedge clk) disable iff (!rst_n)
    commit_ok && own_retry -> stash_valid[snap_slot]);
  assert property (@(posedge clk) disable iff (!rst_n) check_close -> stash_valid[check_slot]);

  // New entries only go to free slots, and events never meet a commit
  assert property (@(posedge clk) disable iff (!rst_n) (stash_set & (stash_valid | (park_store ? 8'd0 : stash_reserved))) == 8'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !(t3_valid && op_step[7]));

endmodule
