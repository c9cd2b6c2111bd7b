module slice_time
  import boyle_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        pts_valid,
  input  logic [1:0][TIME_W-1:0] pts,
  input  logic              mts_valid,
  input  logic [TIME_W-1:0] mts,
  input  logic              write_valid,
  input  logic [TIME_W-1:0] write_time,
  input  logic              enable,

  output logic [TIME_W-1:0] ltime,
  output logic [TIME_W-1:0] mtime,
  output logic              ltime_send,
  output logic              mtime_send
);

  // LTIME beats go out at most once every 16 cycles to keep the links quiet
  localparam int INTERVAL_W = 4;

  logic                  best_valid;
  logic                  reported_valid;
  logic [TIME_W-1:0]     reported_mts;
  logic [TIME_W-1:0]     best_pts;
  logic [3:0][TIME_W-1:0] ltime_candidates;
  logic [3:0][TIME_W-1:0] mtime_candidates;
  logic [3:0]            ltime_wins;
  logic [3:0]            mtime_wins;
  logic                  ltime_moves;
  logic                  mtime_moves;
  logic [TIME_W-1:0]     floor;
  logic                  write_load;
  logic                  write_loaded;
  logic [TIME_W-1:0]     mtime_held;
  logic                  ltime_dirty;
  logic [INTERVAL_W-1:0] interval;

  // the latest of up to four valid times, all pairs compared at once, ties to the lower index
  function automatic logic [3:0] latest(input logic [3:0] valid, input logic [3:0][TIME_W-1:0] value);
    logic [3:0] wins;

    for (int candidate = 0; candidate < 4; candidate++) begin
      wins[candidate] = valid[candidate];
      for (int other = 0; other < 4; other++) begin
        if (other < candidate) begin
          wins[candidate] &= !valid[other] || time_after(value[candidate], value[other]);
        end else if (other > candidate) begin
          wins[candidate] &= !valid[other] || !time_after(value[other], value[candidate]);
        end
      end
    end
    latest = wins;
  endfunction

  function automatic logic [TIME_W-1:0] pick(input logic [3:0] wins, input logic [3:0][TIME_W-1:0] value);
    pick = '0;
    for (int candidate = 0; candidate < 4; candidate++) begin
      pick |= value[candidate] & {TIME_W{wins[candidate]}};
    end
  endfunction

  // pts of the requests leaving for the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_pts <= '0;
    end else begin
      best_valid <= |pts_valid;
      if (pts_valid[0] && (!pts_valid[1] || !time_after(pts[1], pts[0]))) begin
        best_pts <= pts[0];
      end else if (pts_valid[1]) begin
        best_pts <= pts[1];
      end
    end
  end

  // bank reports wait a cycle, away from the return arbitration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reported_valid <= 1'b0;
      reported_mts <= '0;
    end else begin
      reported_valid <= mts_valid;
      reported_mts <= mts;
    end
  end

  // MTIME is held within 2^30 of LTIME
  assign floor = {ltime[TIME_W-1:30] - 2'd1, ltime[29:0]};

  // a write while the ports are disabled replaces the held value instead of competing with it
  assign write_load = write_valid && !enable;
  assign mtime_held = write_load ? write_time : mtime;

  // the held value is candidate 0, so it changes only when another one is strictly later
  assign mtime_candidates = {reported_mts, write_time, floor, mtime_held};
  // The floor is off in the cycle of a load and the next one, until LTIME has followed the loaded
  // value, or a value more than 2^30 after LTIME would be lost.
  assign mtime_wins = latest({reported_valid, write_valid && enable, !write_load && !write_loaded, 1'b1},
                             mtime_candidates);
  assign mtime_moves = !mtime_wins[0] || write_load;
  assign ltime_candidates = {TIME_W'(0), best_pts, mtime, ltime};
  assign ltime_wins = latest({1'b0, best_valid, 1'b1, 1'b1}, ltime_candidates);
  assign ltime_moves = !ltime_wins[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ltime <= '0;
      mtime <= '0;
      mtime_send <= 1'b0;
      write_loaded <= 1'b0;
      ltime_send <= 1'b0;
      ltime_dirty <= 1'b0;
      interval <= '0;
    end else begin
      ltime <= pick(ltime_wins, ltime_candidates);
      mtime <= pick(mtime_wins, mtime_candidates);
      mtime_send <= mtime_moves;
      write_loaded <= write_load;
      interval <= interval + 1'b1;
      ltime_send <= (interval == '0) && (ltime_dirty || ltime_moves);
      if (interval == '0) begin
        ltime_dirty <= 1'b0;
      end else if (ltime_moves) begin
        ltime_dirty <= 1'b1;
      end
    end
  end

endmodule
