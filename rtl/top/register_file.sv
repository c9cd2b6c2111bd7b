module register_file
  import boyle_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                request,
  input  logic [3:0]          request_index,
  input  logic                request_write,
  input  logic [31:0]         request_wdata,
  output logic                acknowledge,
  output logic [31:0]         response_data,
  output logic                reset_pending,
  input  logic                reset_seen,

  input  logic [TIME_W-1:0]   ltime,
  input  logic [TIME_W-1:0]   mtime,
  input  logic                clear_done,
  input  logic                walk_active,
  input  logic                ports_open,
  input  logic [1:0]          request_accepted,
  input  logic [1:0]          retry_sent,
  input  logic                parity_seen,
  input  logic                recall_sent,

  output logic                enable,
  output logic [OFFSET_W-1:0] lease,
  output logic                lease_send,
  output logic                mtime_write,
  output logic [TIME_W-1:0]   mtime_value
);

  localparam logic [3:0] INDEX_CONTROL = 4'd4;
  localparam logic [3:0] INDEX_LEASE = 4'd5;
  localparam logic [3:0] INDEX_LTIME = 4'd6;
  localparam logic [3:0] INDEX_MTIME = 4'd7;
  localparam logic [3:0] INDEX_STATUS = 4'd8;
  localparam logic [3:0] INDEX_REQUEST_COUNT = 4'd9;
  localparam logic [3:0] INDEX_RETRY_COUNT = 4'd10;
  localparam logic [3:0] INDEX_PARITY_ERRORS = 4'd11;
  localparam logic [3:0] INDEX_RECALL_COUNT = 4'd12;

  logic        request_sync;
  logic        reset_seen_sync;
  logic        armed;
  logic        access;
  logic        write;
  logic [31:0] read_value;
  logic [31:0] request_count;
  logic [31:0] retry_count;
  logic [31:0] parity_errors;
  logic [31:0] recall_count;
  logic [1:0]  accepted_seen;
  logic [1:0]  retry_seen;
  logic        parity_error_seen;
  logic        recall_seen;

  sync_2ff u_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  sync_2ff u_reset_seen (
    .clk (clk),
    .d   (reset_seen),
    .q   (reset_seen_sync)
  );

  // A request still up from before a core reset is never served. The hclk side sees the reset some
  // edges after this side has left it, and may raise a request meanwhile, so every request waits
  // until the hclk side has answered reset_pending and has held its request low since.
  assign access = armed && request_sync && !acknowledge;
  assign write = access && request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_pending <= 1'b1;
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (reset_seen_sync) begin
        reset_pending <= 1'b0;
      end
      if (!request_sync) begin
        armed <= !reset_pending;
        acknowledge <= 1'b0;
      end else if (access) begin
        acknowledge <= 1'b1;
      end
    end
  end

  always_comb begin
    case (request_index)
      INDEX_CONTROL:       read_value = {31'd0, enable};
      INDEX_LEASE:         read_value = {16'd0, lease};
      INDEX_LTIME:         read_value = ltime;
      INDEX_MTIME:         read_value = mtime;
      INDEX_STATUS:        read_value = {29'd0, ports_open, walk_active, clear_done};
      INDEX_REQUEST_COUNT: read_value = request_count;
      INDEX_RETRY_COUNT:   read_value = retry_count;
      INDEX_PARITY_ERRORS: read_value = parity_errors;
      INDEX_RECALL_COUNT:  read_value = recall_count;
      default:             read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_data <= '0;
    end else if (access) begin
      response_data <= read_value;
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      lease <= OFFSET_W'(10);
      lease_send <= 1'b0;
      mtime_write <= 1'b0;
      mtime_value <= '0;
    end else begin
      lease_send <= write && (request_index == INDEX_LEASE);
      mtime_write <= write && (request_index == INDEX_MTIME);
      if (write && (request_index == INDEX_CONTROL)) begin
        enable <= request_wdata[0];
      end
      if (write && (request_index == INDEX_LEASE)) begin
        lease <= request_wdata[OFFSET_W-1:0];
      end
      if (write && (request_index == INDEX_MTIME)) begin
        mtime_value <= request_wdata;
      end
    end
  end

  // counters, one cycle behind their events to keep the adders off the port and return paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_seen <= '0;
      retry_seen <= '0;
      parity_error_seen <= 1'b0;
      recall_seen <= 1'b0;
      request_count <= '0;
      retry_count <= '0;
      parity_errors <= '0;
      recall_count <= '0;
    end else begin
      accepted_seen <= request_accepted;
      retry_seen <= retry_sent;
      parity_error_seen <= parity_seen;
      recall_seen <= recall_sent;
      request_count <= request_count + 32'(accepted_seen[0]) + 32'(accepted_seen[1]);
      retry_count <= retry_count + 32'(retry_seen[0]) + 32'(retry_seen[1]);
      recall_count <= recall_count + 32'(recall_seen);
      if (write && (request_index == INDEX_PARITY_ERRORS)) begin
        parity_errors <= '0;
      end else begin
        parity_errors <= parity_errors + 32'(parity_error_seen);
      end
    end
  end

endmodule
