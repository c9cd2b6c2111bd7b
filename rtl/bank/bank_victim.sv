module bank_victim
  import boyle_pkg::*;
(
  input  tag_entry_t          tags [WAYS],
  input  time_entry_t         times [WAYS],
  input  logic [WAYS-1:0]     pending_ways,
  input  logic [WAYS-1:0]     flushed_ways,
  input  logic [OFFSET_W:0]   ltime_offset,

  output logic [WAYS-1:0]     victim,
  output logic                victim_found,
  output logic                victim_owned,
  output logic                victim_shared
);

  logic [WAYS-1:0] free;
  logic [WAYS-1:0] expired;
  logic [WAYS-1:0] shared;
  logic [WAYS-1:0] owned;
  logic [WAYS-1:0] lowest;
  logic [WAYS-1:0] first_free;
  logic [WAYS-1:0] first_flushed;
  logic [WAYS-1:0] first_expired;
  logic [WAYS-1:0] first_owned;

  // lower_or_equal[i][j], i < j, compares the lease ends of two ways
  logic [WAYS-1:0] lower_or_equal [WAYS];

  // classes; a recall is pending only on a valid way, so a pending mark on an invalid way is stale
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      free[i] = tags[i].state != ST_SHARED && tags[i].state != ST_EXCLUSIVE;
      shared[i] = !pending_ways[i] && tags[i].state == ST_SHARED;
      owned[i] = !pending_ways[i] && tags[i].state == ST_EXCLUSIVE;
      expired[i] = shared[i] && {1'b0, times[i].rts} < ltime_offset;
    end
  end

  // lowest rts among shared ways, every pair compared at once
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      lower_or_equal[i] = '0;
      for (int j = i + 1; j < WAYS; j++) begin
        lower_or_equal[i][j] = times[i].rts <= times[j].rts;
      end
    end
    for (int i = 0; i < WAYS; i++) begin
      lowest[i] = shared[i];
      for (int j = 0; j < WAYS; j++) begin
        if (j < i && shared[j] && lower_or_equal[j][i]) begin
          lowest[i] = 1'b0;
        end
        if (j > i && shared[j] && !lower_or_equal[i][j]) begin
          lowest[i] = 1'b0;
        end
      end
    end
  end

  // first of each class
  always_comb begin
    first_free = '0;
    first_flushed = '0;
    first_expired = '0;
    first_owned = '0;
    for (int i = WAYS - 1; i >= 0; i--) begin
      if (free[i]) begin
        first_free = WAYS'(1) << i;
      end
      if (flushed_ways[i]) begin
        first_flushed = WAYS'(1) << i;
      end
      if (expired[i]) begin
        first_expired = WAYS'(1) << i;
      end
      if (owned[i]) begin
        first_owned = WAYS'(1) << i;
      end
    end
  end

  // a miss refills its own flushed way, because the data array holds the written-back data there and
  // memory is current only once a FILL reuses the way
  always_comb begin
    victim_owned = 1'b0;
    victim_shared = 1'b0;
    if (|free) begin
      victim = |flushed_ways ? first_flushed : first_free;
    end else if (|expired) begin
      victim = first_expired;
      victim_shared = 1'b1;
    end else if (|shared) begin
      victim = lowest;
      victim_shared = 1'b1;
    end else begin
      victim = first_owned;
      victim_owned = |owned;
    end
  end

  assign victim_found = |free || |shared || |owned;

endmodule
