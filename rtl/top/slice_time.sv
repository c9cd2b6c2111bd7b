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

  output logic [TIME_W-1:0] ltime,
  output logic [TIME_W-1:0] mtime,
  output logic              ltime_send,
  output logic              mtime_send
);

  // LTIME beats go out at most once every 16 cycles to keep the links quiet
  localparam int INTERVAL_W = 4;

  logic                  best_valid;
  logic [TIME_W-1:0]     best_pts;
  logic [TIME_W-1:0]     ltime_next;
  logic [TIME_W-1:0]     mtime_next;
  logic [TIME_W-1:0]     floor;
  logic                  ltime_dirty;
  logic [INTERVAL_W-1:0] interval;

  // largest of up to four valid times, all pairs compared at once
  function automatic logic [TIME_W-1:0] latest(input logic [3:0] valid, input logic [3:0][TIME_W-1:0] value);
    logic [3:0] wins;

    latest = value[0];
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
    for (int candidate = 3; candidate >= 0; candidate--) begin
      if (wins[candidate]) begin
        latest = value[candidate];
      end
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

  // MTIME is held within 2^30 of LTIME
  assign floor = {ltime[TIME_W-1:30] - 2'd1, ltime[29:0]};

  assign mtime_next = latest({mts_valid, write_valid, 1'b1, 1'b1}, {mts, write_time, floor, mtime});
  assign ltime_next = latest({1'b0, best_valid, 1'b1, 1'b1}, {TIME_W'(0), best_pts, mtime, ltime});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ltime <= '0;
      mtime <= '0;
      mtime_send <= 1'b0;
      ltime_send <= 1'b0;
      ltime_dirty <= 1'b0;
      interval <= '0;
    end else begin
      ltime <= ltime_next;
      mtime <= mtime_next;
      mtime_send <= mtime_next != mtime;
      interval <= interval + 1'b1;
      ltime_send <= (interval == '0) && (ltime_dirty || (ltime_next != ltime));
      if (interval == '0) begin
        ltime_dirty <= 1'b0;
      end else if (ltime_next != ltime) begin
        ltime_dirty <= 1'b1;
      end
    end
  end

endmodule
