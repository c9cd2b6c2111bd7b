module register_port #(
  parameter int RECALL_DEPTH = boyle_pkg::RECALL_DEPTH
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic [3:0]  slice_id,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        request,
  output logic [3:0]  request_index,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        core_reset_pending,
  output logic        core_reset_seen
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    ERROR
  } state_t;

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_FABRIC_STATUS = 10'd1;
  localparam logic [9:0] WORD_CORE_FIRST = 10'd4;
  localparam logic [9:0] WORD_CORE_LAST = 10'd12;

  state_t      state;
  logic        started;
  logic        hreadyout;
  logic        hresp;
  logic        acknowledge_sync;
  logic        core_reset_sync;
  logic        core_reset_pending_sync;
  logic        core_blocked;
  logic [1:0]  settle;
  logic        accept;
  logic        held;
  logic        held_accept;
  logic [11:0] held_addr;
  logic        held_write;
  logic [2:0]  held_size;
  logic        write;
  logic [11:0] addr;
  logic [2:0]  size;
  logic [9:0]  word;
  logic        word_access;
  logic        fabric_register;
  logic        core_register;
  logic [31:0] fabric_data;

  sync_2ff u_acknowledge (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // the core reset's view asserts without a clock edge, so the state machine reads it only through this
  sync_2ff u_core_reset (
    .clk (hclk),
    .d   (core_in_reset),
    .q   (core_reset_sync)
  );

  sync_2ff u_core_reset_pending (
    .clk (hclk),
    .d   (core_reset_pending),
    .q   (core_reset_pending_sync)
  );

  // The core side serves no request after its reset until core_reset_seen answers its pending flag,
  // and the port raises no request from the edge that sets core_reset_seen until the flag has been
  // seen low and core_reset_seen has fallen again.
  assign core_blocked = core_reset_sync || core_reset_pending_sync || core_reset_seen;

  // outputs follow hresetn at once, and wait states cover the end of the port's own reset
  assign ahb_hreadyout = !hresetn || (rst_n && hreadyout);
  assign ahb_hresp = rst_n && hresp;

  // an address phase taken while the port is still in reset is held for its first cycle out of it
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      held_accept <= ahb_hsel && ahb_htrans[1];
      held_addr <= ahb_haddr;
      held_write <= ahb_hwrite;
      held_size <= ahb_hsize;
    end
  end

  // address phase decode
  assign held = !started && held_accept;
  assign accept = held || (ahb_hsel && ahb_htrans[1] && ahb_hready);
  assign addr = held ? held_addr : ahb_haddr;
  assign write = held ? held_write : ahb_hwrite;
  assign size = held ? held_size : ahb_hsize;
  assign word = addr[11:2];
  assign word_access = (size == 3'b010) && (addr[1:0] == 2'b00);
  assign fabric_register = (word == WORD_ID) || (word == WORD_FABRIC_STATUS);
  assign core_register = (word >= WORD_CORE_FIRST) && (word <= WORD_CORE_LAST);

  always_comb begin
    fabric_data = '0;
    if (!write && (word == WORD_ID)) begin
      fabric_data = {8'd0, 8'(RECALL_DEPTH), 8'd8, 4'd0, slice_id};
    end else if (!write && (word == WORD_FABRIC_STATUS)) begin
      fabric_data = {31'd0, core_blocked};
    end
  end

  // The request level stays up, with index and data steady, until the acknowledge arrives. A fabric
  // reset drops only the level: index and data keep their values, so that an access which the core side
  // takes after the reset is still the one that was asked for.
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state <= IDLE;
      started <= 1'b0;
      hreadyout <= 1'b0;
      hresp <= 1'b0;
      ahb_hrdata <= '0;
      request <= 1'b0;
      settle <= '0;
      core_reset_seen <= 1'b0;
    end else begin
      started <= 1'b1;
      core_reset_seen <= core_reset_pending_sync;
      case (state)
        IDLE: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (accept) begin
            if (!word_access || !(fabric_register || (core_register && !core_blocked))) begin
              hreadyout <= 1'b0;
              hresp <= 1'b1;
              state <= ERROR;
            end else if (fabric_register) begin
              ahb_hrdata <= fabric_data;
            end else begin
              hreadyout <= 1'b0;
              request_index <= word[3:0];
              request_write <= write;
              state <= START;
            end
          end
        end

        // write data is valid in the first data-phase cycle
        START: begin
          if (core_blocked) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else if (!acknowledge_sync) begin
            request_wdata <= ahb_hwdata;
            request <= 1'b1;
            state <= WAIT;
          end
        end

        // A core reset clears the answer, so it ends the access even once the acknowledge is seen. The
        // data is taken with the acknowledge and answered three edges later, by when a core reset that
        // could have cleared it has come through the synchronizer.
        WAIT: begin
          if (core_blocked) begin
            request <= 1'b0;
            hresp <= 1'b1;
            settle <= '0;
            state <= ERROR;
          end else if (settle != '0) begin
            settle <= settle + 1'b1;
            if (settle == 2'd3) begin
              hreadyout <= 1'b1;
              state <= IDLE;
            end
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            ahb_hrdata <= response_data;
            settle <= 2'd1;
          end
        end

        default: begin
          hreadyout <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
