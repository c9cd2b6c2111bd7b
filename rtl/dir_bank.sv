module dir_bank
  import boyle_pkg::*;
#(
  parameter int RECALL_DEPTH = boyle_pkg::RECALL_DEPTH
) (
  input  logic                        core_clk,
  input  logic                        rst_n,

  // request link
  input  logic                        req_valid,
  input  logic [LINK_REQ_W-1:0]       req_data,
  output logic                        req_credit,
  output logic                        wb_credit,

  // result link
  output logic                        res_valid,
  output logic [LINK_RES_W-1:0]       res_data,
  input  logic                        res_credit,
  input  logic                        recall_credit,

  // test
  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  localparam int INDEX_W = $clog2(RECALL_DEPTH);

  logic                reset_n;

  logic                ltime_load;
  logic                mtime_load;
  logic                lease_load;
  logic [TIME_W-1:0]   update_time;
  logic                request_valid;
  link_req_t           request;
  logic                request_pop;
  logic                writeback_valid;
  link_req_t           writeback;
  logic                writeback_pop;

  logic                clearing;
  logic                walking;
  logic [SET_W-1:0]    pointer;
  logic                step_forced;
  logic                hold_requests;
  logic [TIME_W-1:0]   base;
  logic [TIME_W-1:0]   new_base;
  logic [OFFSET_W:0]   delta_negated;
  logic [TIME_W-1:0]   ltime;
  logic [TIME_W-1:0]   fill_time;
  logic [OFFSET_W-1:0] lease;
  logic [TIME_W-1:0]   mts;
  logic                mts_beat_due;
  logic                mts_beat_sent;

  logic                issue;
  logic                step_issue;
  logic                read_tags;
  logic                read_times;
  logic [SET_W-1:0]    read_set;
  logic [TAG_W-1:0]    search_tag;
  logic                search_replay;
  logic                stage_valid;
  logic                stage_walk;
  logic                stage_replay;
  logic [INDEX_W-1:0]  stage_replay_index;
  link_req_t           stage_request;
  logic [SET_W-1:0]    stage_set;
  logic [TIME_W-1:0]   stage_base;
  logic [TIME_W-OFFSET_W-1:0] stage_base_high_next;
  logic                pts_lease_fits;
  logic [OFFSET_W-1:0] pts_lease_offset;
  logic                version_valid;
  logic [OFFSET_W-1:0] version_offset;
  logic                owner_rts_fits;
  logic [OFFSET_W-1:0] owner_rts_offset;
  logic [OFFSET_W-1:0] owner_wts_offset;
  logic [OFFSET_W:0]   ltime_offset;

  logic                replay_valid;
  logic [INDEX_W-1:0]  replay_index;
  link_req_t           replay_request;
  logic                line_parked;
  logic                line_ready;
  logic                line_flush;
  logic [WAYS-1:0]     pending_ways;
  logic                buffer_full;
  logic                buffer_busy;
  logic                recall_valid;
  link_recall_t        recall;
  logic                recall_sent;

  tag_entry_t          tag_read_data [WAYS];
  time_entry_t         time_read_data [WAYS];
  tag_entry_t          tag_write_data [WAYS];
  time_entry_t         time_write_data [WAYS];
  tag_entry_t          tag_update_data [WAYS];
  time_entry_t         time_update_data [WAYS];
  logic                tag_update_write;
  logic                time_update_write;

  logic                update_done;
  logic                step_done;
  logic                line_filled;
  logic                push_first;
  logic [LINK_RES_W-1:0] first_beat;
  logic                push_second;
  logic [LINK_RES_W-1:0] second_beat;
  logic                parity_report;
  logic [WAY_W-1:0]    parity_way;
  logic [TAG_W-1:0]    parity_tag;
  logic                park;
  logic                park_replay;
  logic [TAG_W-1:0]    park_key_tag;
  logic [WAY_W-1:0]    park_way;
  logic                park_way_valid;
  logic [CORE_W-1:0]   park_owner;
  logic                park_flush;
  logic                park_recall;
  logic                park_ready;
  logic                release_entry;
  logic                line_accept;
  logic                line_hold;
  logic                walk_request;
  logic [TIME_W-1:0]   walk_request_base;
  logic [OFFSET_W:0]   walk_request_offset;
  logic                mts_raise;
  logic [TIME_W-1:0]   mts_raise_base;
  logic [OFFSET_W-1:0] mts_raise_offset;
  logic                result_room;

  // rst_n comes from the top's synchronizer across the die, so it is registered once here
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // chains are stitched after placement
  assign scan_out = '0;

  bank_ingress u_ingress (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_credit      (req_credit),
    .wb_credit       (wb_credit),
    .ltime_load      (ltime_load),
    .mtime_load      (mtime_load),
    .lease_load      (lease_load),
    .update_time     (update_time),
    .request_valid   (request_valid),
    .request         (request),
    .request_pop     (request_pop),
    .writeback_valid (writeback_valid),
    .writeback       (writeback),
    .writeback_pop   (writeback_pop)
  );

  bank_walk u_walk (
    .clk                 (core_clk),
    .reset_n             (reset_n),
    .ltime_load          (ltime_load),
    .mtime_load          (mtime_load),
    .lease_load          (lease_load),
    .update_time         (update_time),
    .lookup_busy         (issue || stage_valid),
    .step_issue          (step_issue),
    .step_done           (step_done),
    .line_filled         (line_filled),
    .walk_request        (walk_request),
    .walk_request_base   (walk_request_base),
    .walk_request_offset (walk_request_offset),
    .mts_raise           (mts_raise),
    .mts_raise_base      (mts_raise_base),
    .mts_raise_offset    (mts_raise_offset),
    .mts_beat_sent       (mts_beat_sent),
    .clearing            (clearing),
    .walking             (walking),
    .pointer             (pointer),
    .step_forced         (step_forced),
    .hold_requests       (hold_requests),
    .base                (base),
    .new_base            (new_base),
    .delta_negated       (delta_negated),
    .ltime               (ltime),
    .fill_time           (fill_time),
    .lease               (lease),
    .mts                 (mts),
    .mts_beat_due        (mts_beat_due)
  );

  bank_issue #(
    .RECALL_DEPTH (RECALL_DEPTH)
  ) u_issue (
    .clk                (core_clk),
    .reset_n            (reset_n),
    .writeback_valid    (writeback_valid),
    .writeback          (writeback),
    .writeback_pop      (writeback_pop),
    .replay_valid       (replay_valid),
    .replay_index       (replay_index),
    .replay_request     (replay_request),
    .request_valid      (request_valid),
    .request            (request),
    .request_pop        (request_pop),
    .clearing           (clearing),
    .walking            (walking),
    .pointer            (pointer),
    .step_forced        (step_forced),
    .hold_requests      (hold_requests),
    .result_room        (result_room),
    .buffer_busy        (buffer_busy),
    .base               (base),
    .new_base           (new_base),
    .ltime              (ltime),
    .lease              (lease),
    .update_done        (update_done),
    .issue              (issue),
    .step_issue         (step_issue),
    .read_tags          (read_tags),
    .read_times         (read_times),
    .read_set           (read_set),
    .search_tag         (search_tag),
    .search_replay      (search_replay),
    .stage_valid        (stage_valid),
    .stage_walk         (stage_walk),
    .stage_replay       (stage_replay),
    .stage_replay_index (stage_replay_index),
    .stage_request      (stage_request),
    .stage_set          (stage_set),
    .stage_base         (stage_base),
    .stage_base_high_next (stage_base_high_next),
    .pts_lease_fits     (pts_lease_fits),
    .pts_lease_offset   (pts_lease_offset),
    .version_valid      (version_valid),
    .version_offset     (version_offset),
    .owner_rts_fits     (owner_rts_fits),
    .owner_rts_offset   (owner_rts_offset),
    .owner_wts_offset   (owner_wts_offset),
    .ltime_offset       (ltime_offset)
  );

  bank_recall_buffer #(
    .DEPTH (RECALL_DEPTH)
  ) u_recall_buffer (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .search         (issue),
    .search_tag     (search_tag),
    .search_set     (read_set),
    .search_replay  (search_replay),
    .search_index   (replay_index),
    .line_parked    (line_parked),
    .line_ready     (line_ready),
    .line_flush     (line_flush),
    .pending_ways   (pending_ways),
    .full           (buffer_full),
    .park           (park),
    .park_replay    (park_replay),
    .park_index     (stage_replay_index),
    .park_key_tag   (park_key_tag),
    .park_way       (park_way),
    .park_way_valid (park_way_valid),
    .park_owner     (park_owner),
    .park_flush     (park_flush),
    .park_recall    (park_recall),
    .park_ready     (park_ready),
    .park_request   (stage_request[LINK_REQ_W-3:0]),
    .release_entry  (release_entry),
    .release_index  (stage_replay_index),
    .line_accept    (line_accept),
    .line_hold      (line_hold),
    .busy           (buffer_busy),
    .replay_valid   (replay_valid),
    .replay_index   (replay_index),
    .replay_request (replay_request),
    .recall_valid   (recall_valid),
    .recall         (recall),
    .recall_sent    (recall_sent)
  );

  // the clear writes one set a cycle, and a lookup reads in its first cycle and writes in its second
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      tag_write_data[i] = clearing ? '0 : tag_update_data[i];
      time_write_data[i] = clearing ? '0 : time_update_data[i];
    end
  end

  bank_arrays u_arrays (
    .clk             (core_clk),
    .tag_enable      (clearing || read_tags || tag_update_write),
    .tag_write       (clearing || tag_update_write),
    .time_enable     (clearing || read_times || time_update_write),
    .time_write      (clearing || time_update_write),
    .address         (clearing ? pointer : (stage_valid ? stage_set : read_set)),
    .tag_write_data  (tag_write_data),
    .time_write_data (time_write_data),
    .tag_read_data   (tag_read_data),
    .time_read_data  (time_read_data)
  );

  bank_update u_update (
    .stage_valid         (stage_valid),
    .stage_walk          (stage_walk),
    .stage_replay        (stage_replay),
    .stage_request       (stage_request),
    .stage_set           (stage_set),
    .stage_base          (stage_base),
    .stage_base_high_next (stage_base_high_next),
    .pts_lease_fits      (pts_lease_fits),
    .pts_lease_offset    (pts_lease_offset),
    .version_valid       (version_valid),
    .version_offset      (version_offset),
    .owner_rts_fits      (owner_rts_fits),
    .owner_rts_offset    (owner_rts_offset),
    .owner_wts_offset    (owner_wts_offset),
    .ltime_offset        (ltime_offset),
    .fill_time           (fill_time),
    .lease               (lease),
    .delta_negated       (delta_negated),
    .tags                (tag_read_data),
    .times               (time_read_data),
    .line_parked         (line_parked),
    .line_ready          (line_ready),
    .line_flush          (line_flush),
    .pending_ways        (pending_ways),
    .buffer_full         (buffer_full),
    .update_done         (update_done),
    .step_done           (step_done),
    .line_filled         (line_filled),
    .tag_write           (tag_update_write),
    .time_write          (time_update_write),
    .tag_write_data      (tag_update_data),
    .time_write_data     (time_update_data),
    .push_first          (push_first),
    .first_beat          (first_beat),
    .push_second         (push_second),
    .second_beat         (second_beat),
    .parity_report       (parity_report),
    .parity_way          (parity_way),
    .parity_tag          (parity_tag),
    .park                (park),
    .park_replay         (park_replay),
    .park_key_tag        (park_key_tag),
    .park_way            (park_way),
    .park_way_valid      (park_way_valid),
    .park_owner          (park_owner),
    .park_flush          (park_flush),
    .park_recall         (park_recall),
    .park_ready          (park_ready),
    .release_entry       (release_entry),
    .line_accept         (line_accept),
    .line_hold           (line_hold),
    .walk_request        (walk_request),
    .walk_request_base   (walk_request_base),
    .walk_request_offset (walk_request_offset),
    .mts_raise           (mts_raise),
    .mts_raise_base      (mts_raise_base),
    .mts_raise_offset    (mts_raise_offset)
  );

  bank_result u_result (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .push_first    (push_first),
    .first_beat    (first_beat),
    .push_second   (push_second),
    .second_beat   (second_beat),
    .parity_report (parity_report),
    .parity_set    (stage_set),
    .parity_way    (parity_way),
    .parity_tag    (parity_tag),
    .recall_valid  (recall_valid),
    .recall        (recall),
    .recall_sent   (recall_sent),
    .recall_credit (recall_credit),
    .mts_beat_due  (mts_beat_due),
    .mts           (mts),
    .walking       (walking),
    .mts_beat_sent (mts_beat_sent),
    .lookup_busy   (stage_valid),
    .result_room   (result_room),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_credit    (res_credit)
  );

endmodule
