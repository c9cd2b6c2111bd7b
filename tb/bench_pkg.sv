`timescale 1ns/1ps

package bench_pkg;

  localparam int CORES = 32;
  localparam int RESPONSE_LIMIT = 4000;
  localparam logic [3:0] SLICE = 4'd5;

  // request and response opcodes
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_WRITEBACK = 2;
  localparam int GRANT_S = 0;
  localparam int GRANT_E = 1;
  localparam int WB_ACK = 2;
  localparam int RETRY = 3;
  localparam int NACK = 4;
  localparam int VDIFF_NONE = 'h7FF;

  // recall opcodes
  localparam int RECALL = 1;
  localparam int FLUSH = 2;

  typedef logic [31:0] stamp_t;
  typedef logic [36:0] line_t;

  typedef struct {
    int op;
    int core;
    int txn;
    line_t line;
    stamp_t pts;
    int vdiff;
    longint value;
    int sends;
    bit raw;
  } request_t;

  typedef struct {
    int op;
    int core;
    int txn;
    stamp_t wts;
    stamp_t rts;
    bit data;
    logic [14:0] zero;
  } response_t;

  // run settings, written by the test sequence
  int cycle = 0;
  int response_stall[2] = '{0, 0};
  bit response_hold[2] = '{0, 0};
  int command_stall = 0;
  int recall_stall = 0;
  bit recall_hold = 0;
  bit hold_all = 0;
  int fill_delay = 0;
  int read_delay = 0;
  int writeback_delay = 0;
  int slot_delay[2] = '{0, 0};
  int recall_delay = 0;
  bit recall_delay_fixed = 0;
  int grant_delay = 0;
  bit quiet_only = 0;
  bit walks_allowed = 0;
  bit rotate_banks = 0;
  int bank_rotation[2] = '{0, 0};
  int trace_set = 0;

  // crossbar and data-array pairing state
  longint slot_return[2][$];
  longint writeback_data[2][int];
  int writeback_pushed[2] = '{0, 0};
  longint memory[line_t];

  int error_count = 0;
  int check_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void expect_true(bit condition, string message);
    check_count++;
    if (!condition)
      fail(message);
  endfunction

  // serial-number order
  function automatic bit is_after(stamp_t a, stamp_t b);
    stamp_t difference;
    difference = a - b;
    return difference != 0 && !difference[31];
  endfunction

  function automatic bit not_before(stamp_t a, stamp_t b);
    return !is_after(b, a);
  endfunction

  function automatic stamp_t later_of(stamp_t a, stamp_t b);
    return is_after(a, b) ? a : b;
  endfunction

  // line address fields
  function automatic logic [21:0] tag_of(line_t line);
    return line[36:15];
  endfunction

  function automatic logic [7:0] set_of(line_t line);
    return line[14:7];
  endfunction

  function automatic logic [2:0] fold(logic [7:0] set, logic [21:0] tag);
    return set[2:0] ^ set[5:3] ^ {set[7:6], tag[0]} ^ tag[3:1];
  endfunction

  function automatic int bank_of(line_t line);
    return int'(line[6:4] ^ fold(set_of(line), tag_of(line)));
  endfunction

  function automatic line_t make_line(logic [21:0] tag, logic [7:0] set, int bank);
    logic [2:0] field;
    field = 3'(bank) ^ fold(set, tag);
    return {tag, set, field, SLICE};
  endfunction

  function automatic int place_of(int bank, int set, int way);
    return bank * 2048 + set * 8 + way;
  endfunction

  function automatic int set_key(line_t line);
    return bank_of(line) * 256 + int'(set_of(line));
  endfunction

  // data values name the line and its version
  function automatic longint value_of(line_t line, int version);
    return {line, 27'(version)};
  endfunction

  function automatic line_t line_of_value(longint value);
    return value[63:27];
  endfunction

  function automatic int version_of_value(longint value);
    return int'(value[26:0]);
  endfunction

  function automatic logic [95:0] pack_request(request_t request);
    return {3'(request.op), 7'(request.core), 6'(request.txn), request.line, request.pts, 11'(request.vdiff)};
  endfunction

  function automatic response_t unpack_response(logic [95:0] data);
    response_t response;
    response.op = int'(data[95:93]);
    response.core = int'(data[92:86]);
    response.txn = int'(data[85:80]);
    response.wts = data[79:48];
    response.rts = data[47:16];
    response.data = data[15];
    response.zero = data[14:0];
    return response;
  endfunction

  function automatic string line_name(line_t line);
    return $sformatf("line %h (bank %0d set %0d)", line, bank_of(line), set_of(line));
  endfunction

endpackage
