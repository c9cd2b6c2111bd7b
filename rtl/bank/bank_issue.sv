module bank_issue
  import boyle_pkg::*;
#(
  parameter int RECALL_DEPTH = boyle_pkg::RECALL_DEPTH,
  localparam int INDEX_W = $clog2(RECALL_DEPTH)
) (
  input  logic                clk,
  input  logic                reset_n,

  // sources
  input  logic                writeback_valid,
  input  link_req_t           writeback,
  output logic                writeback_pop,
  input  logic                replay_valid,
  input  logic [INDEX_W-1:0]  replay_index,
  input  link_req_t           replay_request,
  input  logic                request_valid,
  input  link_req_t           request,
  output logic                request_pop,

  // bank state
  input  logic                clearing,
  input  logic                walking,
  input  logic [SET_W-1:0]    pointer,
  input  logic                step_forced,
  input  logic                hold_requests,
  input  logic                result_room,
  input  logic                buffer_busy,
  input  logic [TIME_W-1:0]   base,
  input  logic [TIME_W-1:0]   new_base,
  input  logic [TIME_W-1:0]   ltime,
  input  logic [OFFSET_W-1:0] lease,
  input  logic                update_done,

  // read cycle
  output logic                issue,
  output logic                step_issue,
  output logic                read_tags,
  output logic                read_times,
  output logic [SET_W-1:0]    read_set,
  output logic [TAG_W-1:0]    search_tag,
  output logic                search_replay,

  // update cycle
  output logic                stage_valid,
  output logic                stage_walk,
  output logic                stage_replay,
  output logic [INDEX_W-1:0]  stage_replay_index,
  output link_req_t           stage_request,
  output logic [SET_W-1:0]    stage_set,
  output logic [TIME_W-1:0]   stage_base,
  output logic [TIME_W-OFFSET_W-1:0] stage_base_high_next,
  output logic                pts_lease_fits,
  output logic [OFFSET_W-1:0] pts_lease_offset,
  output logic                version_valid,
  output logic [OFFSET_W-1:0] version_offset,
  output logic                owner_rts_fits,
  output logic [OFFSET_W-1:0] owner_rts_offset,
  output logic [OFFSET_W-1:0] owner_wts_offset,
  output logic [OFFSET_W:0]   ltime_offset
);

  logic                pick_step;
  logic                pick_writeback;
  logic                pick_replay;
  logic                pick_request;
  link_req_t           picked;
  logic                use_new_base;
  logic [TIME_W-1:0]   set_base;
  logic [OFFSET_W:0]   ltime_clamped;
  logic [OFFSET_W:0]   pts_offset;
  logic [OFFSET_W+1:0] pts_lease_sum;
  logic [TIME_W-1:0]   version_difference;
  logic [OFFSET_W:0]   owner_wts_difference;

  // held to the bank base, with the top value standing for every time past the range
  function automatic logic [OFFSET_W:0] clamp_offset(input logic [TIME_W-1:0] time_value,
                                                     input logic [TIME_W-1:0] base_value);
    logic [TIME_W-1:0] difference;
    difference = time_value - base_value;
    if (difference[TIME_W-1]) begin
      clamp_offset = '0;
    end else if (difference[TIME_W-2:OFFSET_W] != '0) begin
      clamp_offset = {1'b1, OFFSET_W'(0)};
    end else begin
      clamp_offset = {1'b0, difference[OFFSET_W-1:0]};
    end
  endfunction

  // source choice
  always_comb begin
    pick_step = 1'b0;
    pick_writeback = 1'b0;
    pick_replay = 1'b0;
    pick_request = 1'b0;
    if (!clearing && !stage_valid && result_room && !buffer_busy) begin
      if (walking && step_forced) begin
        pick_step = 1'b1;
      end else if (writeback_valid) begin
        pick_writeback = 1'b1;
      end else if (replay_valid) begin
        pick_replay = 1'b1;
      end else if (walking) begin
        pick_step = 1'b1;
      end else if (request_valid && !hold_requests) begin
        pick_request = 1'b1;
      end
    end
  end

  assign issue = pick_step || pick_writeback || pick_replay || pick_request;
  assign step_issue = pick_step;
  assign writeback_pop = pick_writeback;
  assign request_pop = pick_request;

  always_comb begin
    picked = request;
    if (pick_writeback) begin
      picked = writeback;
    end else if (pick_replay) begin
      picked = replay_request;
    end
  end

  assign read_set = pick_step ? pointer : picked.set;
  assign read_tags = pick_step || ((pick_writeback || pick_replay || pick_request) && picked.op != BOP_ILLEGAL);
  assign read_times = read_tags;
  assign search_tag = picked.tag;
  assign search_replay = pick_replay;

  // offsets from both bases at once, then the set's base is chosen by the walk pointer
  assign use_new_base = walking && picked.set < pointer;
  assign set_base = use_new_base ? new_base : base;

  assign pts_offset = use_new_base ? clamp_offset(picked.pts, new_base) : clamp_offset(picked.pts, base);
  assign version_difference = use_new_base ? picked.pts - TIME_W'(picked.vdiff) - new_base
                                            : picked.pts - TIME_W'(picked.vdiff) - base;
  assign ltime_clamped = use_new_base ? clamp_offset(ltime, new_base) : clamp_offset(ltime, base);
  assign pts_lease_sum = {1'b0, pts_offset} + {2'b00, lease};
  assign owner_wts_difference = {1'b0, pts_offset[OFFSET_W-1:0]} - {6'b0, picked.vdiff};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else if (issue) begin
      stage_valid <= 1'b1;
    end else if (update_done) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage_walk <= pick_step;
      stage_replay <= pick_replay;
      stage_replay_index <= replay_index;
      stage_request <= picked;
      stage_set <= read_set;
      stage_base <= set_base;
      stage_base_high_next <= set_base[TIME_W-1:OFFSET_W] + 1'b1;
      pts_lease_fits <= pts_lease_sum[OFFSET_W+1:OFFSET_W] == 2'b00;
      pts_lease_offset <= pts_lease_sum[OFFSET_W-1:0];
      version_valid <= picked.vdiff != VDIFF_NONE && version_difference[TIME_W-1:OFFSET_W] == '0;
      version_offset <= version_difference[OFFSET_W-1:0];
      owner_rts_fits <= !pts_offset[OFFSET_W];
      owner_rts_offset <= pts_offset[OFFSET_W-1:0];
      owner_wts_offset <= owner_wts_difference[OFFSET_W] ? '0 : owner_wts_difference[OFFSET_W-1:0];
      ltime_offset <= ltime_clamped;
    end
  end

endmodule
