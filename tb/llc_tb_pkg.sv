// ============================================================================
// llc_tb_pkg.sv
// Testbench types, flit packing and run bookkeeping
// ============================================================================

package llc_tb_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int SLICE_NODE  = 200;
  localparam int CORES       = 128;
  localparam int REQ_SLOTS   = 4;
  localparam int RSP_SLOTS   = 5;
  localparam int INIT_CYCLES = 128;
  localparam int RESET_MIN   = 16;

  // Every line of this slice carries one slice field in address bits 12:6
  localparam logic [6:0] SLICE_FIELD = 7'h2B;

  localparam int CLS_REQ = 0;
  localparam int CLS_RSP = 1;

  localparam int OP_GETS    = 0;
  localparam int OP_GETM    = 1;
  localparam int OP_PUTM    = 2;
  localparam int OP_INV     = 3;
  localparam int OP_FWDGETS = 4;
  localparam int OP_FWDGETM = 5;
  localparam int OP_MEMRD   = 6;
  localparam int OP_MEMWR   = 7;

  localparam int OP_DATAS   = 0;
  localparam int OP_DATAM   = 1;
  localparam int OP_WBACK   = 2;
  localparam int OP_RETRY   = 3;
  localparam int OP_INVACK  = 4;
  localparam int OP_FWDDATA = 5;
  localparam int OP_MEMDATA = 6;

  // Register offsets
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_WAY_MASK      = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_ERR_CLEAR     = 12'h00C;
  localparam logic [11:0] REG_TAG_ERR_CNT   = 12'h010;
  localparam logic [11:0] REG_TAG_ERR_LOG   = 12'h014;
  localparam logic [11:0] REG_DATA_ERR_CNT  = 12'h018;
  localparam logic [11:0] REG_DATA_ERR_LOG  = 12'h01C;
  localparam logic [11:0] REG_TAG_INJECT    = 12'h020;
  localparam logic [11:0] REG_DATA_INJECT   = 12'h024;
  localparam logic [11:0] REG_PROTO_ERR_CNT = 12'h028;
  localparam logic [11:0] REG_MC_NODE0      = 12'h040;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef logic [287:0] flit_t;
  typedef logic [511:0] line_t;
  typedef logic [30:0]  line_addr_t;

  typedef struct packed {
    logic       last;
    logic [7:0] tag;
    logic [3:0] opcode;
    logic       cls;
    logic [8:0] src;
    logic [8:0] dest;
  } header_t;

  // One ring message; payload holds the raw payload of every flit
  typedef struct {
    header_t      hdr;
    int           flits;
    logic [255:0] payload [3];
    logic [43:0]  addr;
    line_t        data;
    line_addr_t   line;
    longint       t_first;
    int           core;
    int           owner_key;
    bit           pass;
    bit           unexpected;
  } msg_t;

  // ==========================================================================
  // Run state shared by every part of the bench
  // ==========================================================================

  longint now        = 0;
  int     fail_count = 0;
  int     fail_limit = 10;
  bit     verbose    = 1'b0;
  string  test_name;

  function automatic void fail(string text);
    fail_count++;
    $display("FAIL [cycle %0d] %s", now, text);
  endfunction

  function automatic void note(string text);
    if (verbose)
      $display("[cycle %0d] %s", now, text);
  endfunction

  // ==========================================================================
  // Line data code
  // ==========================================================================

  // Each 128-bit word carries 16 check bits of a shortened (144,128) BCH
  // code over GF(2^8). Data bit i sits at code position 16 + i and check
  // bit k at position k.
  localparam logic [8:0]  GF_POLY       = 9'h11D;
  localparam logic [16:0] BCH_GENERATOR = 17'h16F63;
  localparam int          CODE_BITS     = 144;

  typedef struct {
    logic [127:0] data;
    bit           corrected;
    bit           uncorrectable;
  } decoded_t;

  logic [7:0] gf_power [255];
  int         gf_log   [256];
  bit         gf_ready = 1'b0;

  function automatic void gf_setup();
    logic [8:0] element;
    element = 9'd1;
    for (int p = 0; p < 255; p++) begin
      gf_power[p]          = element[7:0];
      gf_log[element[7:0]] = p;
      element = element << 1;
      if (element[8])
        element ^= GF_POLY;
    end
    gf_ready = 1'b1;
  endfunction

  // r(x) = d(x) x^16 mod g(x)
  function automatic logic [15:0] bch_check(logic [127:0] data);
    logic [15:0] remainder;
    logic        feedback;
    remainder = '0;
    for (int i = 127; i >= 0; i--) begin
      feedback  = data[i] ^ remainder[15];
      remainder = remainder << 1;
      if (feedback)
        remainder ^= BCH_GENERATOR[15:0];
    end
    return remainder;
  endfunction

  // Up to two errors are corrected where the syndromes S1 and S3 name one
  // position, or two distinct positions, within the 144; anything else is
  // uncorrectable and the word is returned as read.
  function automatic decoded_t bch_decode(logic [127:0] data, logic [15:0] check);
    logic [143:0] word;
    logic [143:0] repair;
    logic [7:0]   s1;
    logic [7:0]   s3;
    decoded_t     result;
    if (!gf_ready)
      gf_setup();
    word = {data, check};
    s1   = '0;
    s3   = '0;
    for (int p = 0; p < CODE_BITS; p++)
      if (word[p]) begin
        s1 ^= gf_power[p];
        s3 ^= gf_power[(3 * p) % 255];
      end
    result.data          = data;
    result.corrected     = 1'b0;
    result.uncorrectable = 1'b0;
    if (s1 == 0 && s3 == 0)
      return result;
    repair = '0;
    if (s1 != 0 && s3 == gf_power[(3 * gf_log[s1]) % 255]) begin
      if (gf_log[s1] < CODE_BITS)
        repair[gf_log[s1]] = 1'b1;
    end else if (s1 != 0) begin
      for (int i = 0; i < CODE_BITS; i++) begin
        logic [7:0] rest;
        int         j;
        rest = s1 ^ gf_power[i];
        if (rest == 0)
          continue;
        j = gf_log[rest];
        if (j > i && j < CODE_BITS && (gf_power[(3 * i) % 255] ^ gf_power[(3 * j) % 255]) == s3) begin
          repair[i] = 1'b1;
          repair[j] = 1'b1;
        end
      end
    end
    if (repair == 0) begin
      result.uncorrectable = 1'b1;
      return result;
    end
    result.data      = data ^ repair[143:16];
    result.corrected = 1'b1;
    return result;
  endfunction

  // ==========================================================================
  // Message helpers
  // ==========================================================================

  function automatic int flits_of(int cls, int opcode);
    if (cls == CLS_REQ)
      return (opcode == OP_PUTM || opcode == OP_MEMWR) ? 3 : 1;
    return (opcode == OP_DATAS || opcode == OP_DATAM || opcode == OP_FWDDATA ||
            opcode == OP_MEMDATA) ? 2 : 1;
  endfunction

  function automatic bit has_address(int cls, int opcode);
    return cls == CLS_REQ;
  endfunction

  function automatic bit has_line(int cls, int opcode);
    return flits_of(cls, opcode) > 1;
  endfunction

  function automatic string op_name(int cls, int opcode);
    string req_names [8] = '{"GetS", "GetM", "PutM", "Inv", "FwdGetS", "FwdGetM", "MemRd", "MemWr"};
    string rsp_names [7] = '{"DataS", "DataM", "WbAck", "Retry", "InvAck", "FwdData", "MemData"};
    if (cls == CLS_REQ && opcode < 8)
      return req_names[opcode];
    if (cls == CLS_RSP && opcode < 7)
      return rsp_names[opcode];
    return $sformatf("%s#%0d", class_name(cls), opcode);
  endfunction

  function automatic string class_name(int cls);
    if (cls == CLS_RSP)
      return "response";
    return "request";
  endfunction

  function automatic line_addr_t line_of(logic [43:0] addr);
    return addr[43:13];
  endfunction

  function automatic int set_of(line_addr_t line);
    return int'(line[6:0]);
  endfunction

  function automatic int mc_index_of(line_addr_t line);
    return int'(line[9:7]);
  endfunction

  function automatic line_addr_t make_line(int tag, int set);
    return {24'(tag), 7'(set)};
  endfunction

  function automatic logic [43:0] addr_of(line_addr_t line);
    return {line, SLICE_FIELD, 6'($urandom)};
  endfunction

  // Initial memory contents follow from the address, so no array is filled
  function automatic line_t initial_line(line_addr_t line);
    line_t value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = {line[15:0], 8'(i), 8'h5A} ^ {line[30:16], 17'h0};
    return value;
  endfunction

  function automatic line_t random_line();
    line_t value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic string msg_text(msg_t m);
    return $sformatf("%s tag %0d %0d->%0d line %h", op_name(m.hdr.cls, m.hdr.opcode),
                     m.hdr.tag, m.hdr.src, m.hdr.dest, m.line);
  endfunction

  // Build the message fields from a header and a line or address
  function automatic msg_t new_msg(int cls, int opcode, int src, int dest, int tag);
    msg_t m;
    m.hdr.last   = 1'b0;
    m.hdr.tag    = 8'(tag);
    m.hdr.opcode = 4'(opcode);
    m.hdr.cls    = 1'(cls);
    m.hdr.src    = 9'(src);
    m.hdr.dest   = 9'(dest);
    m.flits      = flits_of(cls, opcode);
    for (int i = 0; i < 3; i++)
      m.payload[i] = '0;
    m.addr       = '0;
    m.data       = '0;
    m.line       = '0;
    m.t_first    = 0;
    m.core       = -1;
    m.owner_key  = -1;
    m.pass       = 1'b0;
    m.unexpected = 1'b0;
    return m;
  endfunction

  function automatic void fill_payload(ref msg_t m);
    int first_data;
    first_data = 0;
    if (has_address(m.hdr.cls, m.hdr.opcode)) begin
      m.payload[0]       = '0;
      m.payload[0][43:0] = m.addr;
      first_data         = 1;
    end
    if (has_line(m.hdr.cls, m.hdr.opcode)) begin
      m.payload[first_data]     = m.data[255:0];
      m.payload[first_data + 1] = m.data[511:256];
    end
  endfunction

  function automatic flit_t flit_of(msg_t m, int index);
    header_t h;
    h      = m.hdr;
    h.last = (index == m.flits - 1);
    return {h, m.payload[index]};
  endfunction

endpackage
