// ============================================================================
// llc_bank_tb.sv
// Bank partition testbench: runs, reference model, checks
// ============================================================================

module llc_bank_tb;

  import llc_bank_tb_pkg::*;

  localparam int ROWS       = 256;
  localparam int LANES      = 4;
  localparam int WORD_W     = 128;
  localparam int BEAT_W     = 256;
  localparam int EXP_W      = 144;
  localparam int LATENCY    = 5;
  localparam int HISTORY    = 64;
  localparam int RESET_LEN  = 16;
  localparam int FAIL_PRINT = 40;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic               clk = 1'b0;
  logic               rst_n;
  logic               cmd_valid;
  logic               cmd_write;
  logic [7:0]         cmd_row;
  logic               cmd_half;
  logic [1:0]         cmd_inject;
  logic [BEAT_W-1:0]  wdata;
  logic               rdata_valid;
  logic [BEAT_W-1:0]  rdata;
  logic [1:0]         rdata_corrected;
  logic [1:0]         rdata_uncorrectable;
  logic [EXP_W-1:0]   exp_e_in;
  logic [EXP_W-1:0]   exp_e_out;
  logic [EXP_W-1:0]   exp_w_in;
  logic [EXP_W-1:0]   exp_w_out;
  logic               scan_en;
  logic [3:0]         scan_in;
  logic [3:0]         scan_out;

  llc_bank dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cmd_valid           (cmd_valid),
    .cmd_write           (cmd_write),
    .cmd_row             (cmd_row),
    .cmd_half            (cmd_half),
    .cmd_inject          (cmd_inject),
    .wdata               (wdata),
    .rdata_valid         (rdata_valid),
    .rdata               (rdata),
    .rdata_corrected     (rdata_corrected),
    .rdata_uncorrectable (rdata_uncorrectable),
    .exp_e_in            (exp_e_in),
    .exp_e_out           (exp_e_out),
    .exp_w_in            (exp_w_in),
    .exp_w_out           (exp_w_out),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ==========================================================================
  // Clock and run options
  // ==========================================================================

  real         period_ns = 0.937;
  string       test_name = "random";
  int unsigned seed      = 1;
  int unsigned fault_seed;
  bit          faults_on;
  string       fault_scope;
  int          fault_lane = -1;
  int          cycle_limit = 40000;

  function automatic void read_options();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    faults_on = $value$plusargs("sram_fault_seed=%d", fault_seed) != 0;

    // The bank's macros of lane n stand under instances named u_lane<n>
    if ($value$plusargs("sram_fault_scope=%s", fault_scope)) begin
      if (fault_scope.len() == 7 && fault_scope.substr(0, 5) == "u_lane")
        fault_lane = fault_scope.substr(6, 6).atoi();
      else
        fault_lane = LANES;
    end
  endfunction

  task automatic run_clock();
    real half_high = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(period_ns - half_high) clk = 1'b1;
      #(half_high) clk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Failures and counts
  // ==========================================================================

  int cycle         = 0;
  int fail_count    = 0;
  int reads         = 0;
  int writes        = 0;
  int beats         = 0;
  int corrected     = 0;
  int uncorrectable = 0;
  bit run_done      = 1'b0;

  function automatic void fail(string text);
    fail_count++;
    if (fail_count <= FAIL_PRINT)
      $display("FAIL cycle %0d: %s", cycle, text);
  endfunction

  // xorshift, so that runs repeat whatever the simulator's own seed
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic logic [BEAT_W-1:0] random_beat();
    logic [BEAT_W-1:0] value;
    for (int i = 0; i < BEAT_W / 32; i++)
      value[32*i +: 32] = random32();
    return value;
  endfunction

  function automatic logic [EXP_W-1:0] random_express();
    logic [EXP_W-1:0] value;
    for (int i = 0; i < 4; i++)
      value[32*i +: 32] = random32();
    value[143:128] = 16'(random32());
    return value;
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // Stored code words by row, lane and word; a line is known once written
  // after the last reset that could have cut a write short
  codeword_t stored [ROWS][LANES][2];
  bit        known  [ROWS][2];
  int        last_write [ROWS][2];

  typedef struct {
    int                at;
    bit                valid;
    bit                optional;
    bit                cancelled;
    bit                known;
    logic [BEAT_W-1:0] data;
    logic [1:0]        corrected;
    logic [1:0]        uncorrectable;
    int                row;
    int                half;
    int                beat;
  } beat_t;

  beat_t expected [HISTORY];

  // Positions that the SRAM faults reached, by lane and word
  bit data_reached  [LANES][2][WORD_W];
  bit check_reached [LANES][2][16];

  function automatic void model_write(int row, int half, logic [1:0] inject,
                                      logic [BEAT_W-1:0] beat0, logic [BEAT_W-1:0] beat1);
    for (int beat = 0; beat < 2; beat++) begin
      for (int word = 0; word < 2; word++) begin
        codeword_t value;
        value.data  = (beat == 0) ? beat0[WORD_W*word +: WORD_W] : beat1[WORD_W*word +: WORD_W];
        value.check = bch_encode(value.data);
        stored[row][2*half+beat][word] = value;
      end
    end
    case (inject)
      2'd1: stored[row][2*half][0].data[0]    ^= 1'b1;
      2'd2: stored[row][2*half][0].data[1:0]  ^= 2'b11;
      2'd3: stored[row][2*half][0].data[3:0]  ^= 4'b1011;
      default: ;
    endcase
    known[row][half] = 1'b1;
  endfunction

  function automatic beat_t model_read(int row, int half, int beat, int at);
    beat_t result;
    result.at        = at;
    result.valid     = 1'b1;
    result.optional  = 1'b0;
    result.cancelled = 1'b0;
    result.known     = known[row][half];
    result.row       = row;
    result.half      = half;
    result.beat      = beat;
    for (int word = 0; word < 2; word++) begin
      codeword_t raw;
      decoded_t  out;
      int        lane = 2*half + beat;
      raw = stored[row][lane][word];
      if (faults_on && (fault_lane < 0 || fault_lane == lane)) begin
        logic [WORD_W-1:0] data_mask  = data_fault(fault_seed, 8'(row));
        logic [31:0]       check_lane = check_fault(fault_seed, 8'(row));
        logic [15:0]       check_mask = check_lane[16*word +: 16];
        raw.data  ^= data_mask;
        raw.check ^= check_mask;
        for (int i = 0; i < WORD_W; i++)
          if (data_mask[i]) data_reached[lane][word][i] = 1'b1;
        for (int i = 0; i < 16; i++)
          if (check_mask[i]) check_reached[lane][word][i] = 1'b1;
      end
      out = bch_decode(raw);
      result.data[WORD_W*word +: WORD_W] = out.data;
      result.corrected[word]             = out.corrected;
      result.uncorrectable[word]         = out.uncorrectable;
    end
    return result;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic              rst_level = 1'b0;
  bit                beat1_due = 1'b0;
  logic [BEAT_W-1:0] beat1_data;
  logic [EXP_W-1:0]  sent_east [HISTORY];
  logic [EXP_W-1:0]  sent_west [HISTORY];
  int                reset_at  = -100;

  // One cycle with no command: every command input that is not sampled
  // carries random values, and both express inputs take new words
  task automatic step();
    logic [EXP_W-1:0] east, west;
    @(posedge clk);
    #(period_ns * 0.25);
    cycle++;
    east = random_express();
    west = random_express();
    sent_east[cycle % HISTORY] = east;
    sent_west[cycle % HISTORY] = west;
    exp_e_in   = east;
    exp_w_in   = west;
    rst_n      = rst_level;
    cmd_valid  = 1'b0;
    cmd_write  = 1'(random32());
    cmd_row    = 8'(random32());
    cmd_half   = 1'(random32());
    cmd_inject = 2'(random32());
    wdata      = beat1_due ? beat1_data : random_beat();
    beat1_due  = 1'b0;
  endtask

  task automatic idle(int count);
    repeat (count) step();
  endtask

  // A command in the next cycle. With accept clear it is issued where the
  // bank must ignore it, and the reference model is left as it is.
  task automatic command(bit write, int row, int half, logic [1:0] inject = 2'd0,
                         bit accept = 1'b1);
    logic [BEAT_W-1:0] beat0;
    step();
    beat0 = random_beat();
    cmd_valid  = 1'b1;
    cmd_write  = write;
    cmd_row    = 8'(row);
    cmd_half   = half[0];
    cmd_inject = write ? inject : 2'(random32());
    if (write) begin
      wdata      = beat0;
      beat1_data = random_beat();
      beat1_due  = 1'b1;
      if (accept) begin
        model_write(row, half, inject, beat0, beat1_data);
        last_write[row][half] = cycle;
        writes++;
      end
    end else if (accept) begin
      for (int beat = 0; beat < 2; beat++)
        expected[(cycle + LATENCY + beat) % HISTORY] = model_read(row, half, beat,
                                                                  cycle + LATENCY + beat);
      reads++;
    end
  endtask

  task automatic write_line(int row, int half, logic [1:0] inject = 2'd0);
    command(1'b1, row, half, inject);
    step();
  endtask

  task automatic read_line(int row, int half);
    command(1'b0, row, half);
    step();
  endtask

  // Wait until every read issued has returned
  task automatic drain();
    idle(LATENCY + 3);
  endtask

  // rst_n low in cycle a: beats due in a and a+1 may still leave, none after.
  // Writes from a-3 on may be cut short, so their lines are no longer known.
  task automatic assert_reset();
    step();
    rst_level = 1'b0;
    rst_n     = 1'b0;
    reset_at  = cycle;
    for (int at = cycle; at < cycle + HISTORY / 2; at++) begin
      beat_t entry = expected[at % HISTORY];
      if (entry.at == at && entry.valid) begin
        if (at <= reset_at + 1)
          expected[at % HISTORY].optional = 1'b1;
        else
          expected[at % HISTORY].cancelled = 1'b1;
      end
    end
  endtask

  // rst_n high from cycle r; the first command may come in r+2
  task automatic release_reset();
    step();
    rst_level = 1'b1;
    rst_n     = 1'b1;
  endtask

  function automatic void forget_lines_written_since(int since);
    for (int row = 0; row < ROWS; row++)
      for (int half = 0; half < 2; half++)
        if (last_write[row][half] >= since)
          known[row][half] = 1'b0;
  endfunction

  // ==========================================================================
  // Checks, in the middle of every cycle
  // ==========================================================================

  always @(negedge clk) begin
    int    slot;
    beat_t entry;
    bit    due;

    if (cycle >= 1) begin
      if (exp_e_out !== sent_east[(cycle - 1) % HISTORY])
        fail($sformatf("exp_e_out %h, expected %h from the cycle before",
                       exp_e_out, sent_east[(cycle - 1) % HISTORY]));
      if (exp_w_out !== sent_west[(cycle - 1) % HISTORY])
        fail($sformatf("exp_w_out %h, expected %h from the cycle before",
                       exp_w_out, sent_west[(cycle - 1) % HISTORY]));
    end

    if (cycle >= 6) begin
      // scan_out is not compared: the RTL ties it low, while in the layout's
      // netlist it is the end of a stitched chain, whose value in function
      // mode is that of a register.

      slot  = cycle % HISTORY;
      entry = expected[slot];
      due   = entry.at == cycle && entry.valid && !entry.cancelled;
      if (entry.at == cycle && entry.valid && entry.cancelled) begin
        if (rdata_valid !== 1'b0)
          fail($sformatf("beat %0d of row %0d half %0d left after the reset in cycle %0d",
                         entry.beat, entry.row, entry.half, reset_at));
      end else if (!due || (entry.optional && rdata_valid !== 1'b1)) begin
        if (rdata_valid !== 1'b0 || rdata !== '0 || rdata_corrected !== 2'b0
            || rdata_uncorrectable !== 2'b0)
          fail($sformatf("idle outputs not zero: rdata_valid %b, flags %b %b, rdata %h%s",
                         rdata_valid, rdata_corrected, rdata_uncorrectable, rdata,
                         (entry.at == cycle && entry.cancelled && rdata === entry.data)
                         ? $sformatf(", the data of beat %0d of row %0d half %0d, which the reset in cycle %0d cancelled",
                                     entry.beat, entry.row, entry.half, reset_at)
                         : ""));
      end else if (rdata_valid !== 1'b1) begin
        fail($sformatf("no beat %0d of row %0d half %0d", entry.beat, entry.row, entry.half));
      end else begin
        beats++;
        if (entry.known) begin
          if (rdata !== entry.data)
            fail($sformatf("row %0d half %0d beat %0d: rdata %h, expected %h (differs in %h)",
                           entry.row, entry.half, entry.beat, rdata, entry.data,
                           rdata ^ entry.data));
          if (rdata_corrected !== entry.corrected
              || rdata_uncorrectable !== entry.uncorrectable)
            fail($sformatf("row %0d half %0d beat %0d: corrected %b uncorrectable %b, expected %b %b",
                           entry.row, entry.half, entry.beat, rdata_corrected,
                           rdata_uncorrectable, entry.corrected, entry.uncorrectable));
          corrected     += $countones(rdata_corrected);
          uncorrectable += $countones(rdata_uncorrectable);
        end
      end
    end

    if (cycle >= cycle_limit && !run_done) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // ==========================================================================
  // Reference self-check
  // ==========================================================================

  // The code must correct every single and double error, and flag the
  // injected triple error at data bits 0, 1 and 3
  task automatic check_reference();
    codeword_t word, bad;
    decoded_t  out;
    for (int trial = 0; trial < 4; trial++) begin
      word.data  = {random32(), random32(), random32(), random32()};
      word.check = bch_encode(word.data);
      out = bch_decode(word);
      if (out.data !== word.data || out.corrected || out.uncorrectable)
        fail("reference: a code word does not decode clean");
      for (int i = 0; i < CODE_BITS; i++) begin
        bad = flip_position(word, i);
        out = bch_decode(bad);
        if (out.data !== word.data || !out.corrected || out.uncorrectable)
          fail($sformatf("reference: single error at %0d not corrected", i));
      end
      for (int pair = 0; pair < 64; pair++) begin
        int first  = random_below(CODE_BITS);
        int second = (first + 1 + random_below(CODE_BITS - 1)) % CODE_BITS;
        bad = flip_position(flip_position(word, first), second);
        out = bch_decode(bad);
        if (out.data !== word.data || !out.corrected || out.uncorrectable)
          fail($sformatf("reference: errors at %0d and %0d not corrected", first, second));
      end
      bad = word;
      bad.data[3:0] ^= 4'b1011;
      out = bch_decode(bad);
      if (!out.uncorrectable || out.corrected || out.data !== bad.data)
        fail("reference: triple error at data bits 0, 1 and 3 not flagged");
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  int recent_row [8];
  int recent_half [8];

  function automatic void remember(int row, int half);
    for (int i = 7; i > 0; i--) begin
      recent_row[i]  = recent_row[i-1];
      recent_half[i] = recent_half[i-1];
    end
    recent_row[0]  = row;
    recent_half[0] = half;
  endfunction

  // Rows near recent ones: the same, one bit apart, or the other half
  task automatic pick_line(output int row, output int half);
    int choice = random_below(10);
    int pick   = random_below(8);
    if (choice < 3) begin
      row  = random_below(ROWS);
      half = random_below(2);
    end else if (choice < 6) begin
      row  = recent_row[pick];
      half = recent_half[pick];
    end else if (choice < 8) begin
      row  = recent_row[pick] ^ (1 << random_below(8));
      half = random_below(2);
    end else begin
      row  = recent_row[pick];
      half = 1 - recent_half[pick];
    end
  endtask

  task automatic random_traffic(int count, bit with_inject);
    int row, half, gap;
    for (int n = 0; n < count; n++) begin
      bit         write  = random_below(2) == 0;
      logic [1:0] inject = 2'd0;
      pick_line(row, half);
      if (!write && !known[row][half] && random_below(4) != 0)
        write = 1'b1;
      if (write && with_inject && random_below(8) == 0)
        inject = 2'(1 + random_below(3));
      command(write, row, half, inject);
      remember(row, half);

      // Read after write at exactly two cycles
      if (write && random_below(3) == 0) begin
        step();
        command(1'b0, row, half);
      end

      case (random_below(8))
        0:       gap = 2 + random_below(6);
        1, 2:    gap = 1;
        default: gap = 0;
      endcase
      idle(1 + gap);
    end
    drain();
  endtask

  // Every line once, each with its own data, then every line read back, so
  // that any two rows or halves that alias show up
  task automatic sweep(logic [1:0] inject = 2'd0);
    for (int row = 0; row < ROWS; row++)
      for (int half = 0; half < 2; half++)
        write_line(row, half, inject);
    for (int row = 0; row < ROWS; row++)
      for (int half = 0; half < 2; half++)
        read_line(row, half);
    drain();
  endtask

  task automatic start();
    rst_level  = 1'b0;
    rst_n      = 1'b0;
    cmd_valid  = 1'b0;
    cmd_write  = 1'b0;
    cmd_row    = '0;
    cmd_half   = 1'b0;
    cmd_inject = '0;
    wdata      = '0;
    scan_en    = 1'b0;
    scan_in    = '0;
    exp_e_in   = random_express();
    exp_w_in   = random_express();
    sent_east[0] = exp_e_in;
    sent_west[0] = exp_w_in;
    for (int i = 0; i < HISTORY; i++)
      expected[i].at = -1;
    for (int row = 0; row < ROWS; row++)
      for (int half = 0; half < 2; half++) begin
        known[row][half]      = 1'b0;
        last_write[row][half] = -1000;
      end
    for (int i = 0; i < 8; i++) begin
      recent_row[i]  = i;
      recent_half[i] = 0;
    end
    idle(RESET_LEN);
    release_reset();
    idle(1);
  endtask

  task automatic run_random();
    random_traffic(3000, 1'b1);
  endtask

  task automatic run_rows();
    sweep();
    // Rows one bit apart, written back to back and read crosswise
    for (int n = 0; n < 256; n++) begin
      int row   = random_below(ROWS);
      int other = row ^ (1 << random_below(8));
      int half  = random_below(2);
      write_line(row, half);
      write_line(other, half);
      read_line(row, half);
      read_line(other, half);
    end
    drain();
  endtask

  task automatic run_inject();
    for (int n = 0; n < 300; n++) begin
      int         row    = random_below(ROWS);
      int         half   = random_below(2);
      logic [1:0] inject = 2'(n % 4);
      command(1'b1, row, half, inject);
      step();
      read_line(row, half);
      idle(random_below(3));
      read_line(row, half);
      if (n % 5 == 0) begin
        write_line(row, half);
        read_line(row, half);
      end
    end
    drain();
  endtask

  task automatic run_faults();
    sweep();
    sweep(2'd1);
    random_traffic(1000, 1'b1);
    if (fault_lane >= LANES)
      fail($sformatf("+sram_fault_scope=%s names no lane", fault_scope));
    for (int lane = 0; lane < LANES; lane++) begin
      if (fault_lane >= 0 && fault_lane != lane)
        continue;
      for (int word = 0; word < 2; word++) begin
        for (int i = 0; i < WORD_W; i++)
          if (!data_reached[lane][word][i])
            fail($sformatf("SRAM faults never reached lane %0d word %0d data bit %0d",
                           lane, word, i));
        for (int i = 0; i < 16; i++)
          if (!check_reached[lane][word][i])
            fail($sformatf("SRAM faults never reached lane %0d word %0d check bit %0d",
                           lane, word, i));
      end
    end
  endtask

  // Resets with reads and writes in flight at every offset from the
  // assertion, commands while rst_n is low and in its first high cycle
  task automatic run_reset();
    int row, half;
    for (int n = 0; n < 64; n++)
      write_line(n / 2, n % 2);
    drain();

    for (int offset = 0; offset < 8; offset++) begin
      // Traffic up to the assertion
      for (int n = 0; n < 6; n++) begin
        row  = 32 + random_below(ROWS - 32);
        half = random_below(2);
        command(random_below(2) == 0, row, half);
        step();
      end
      for (int n = 0; n < 3; n++) begin
        command(1'b0, random_below(32), random_below(2));
        step();
      end
      idle(offset);
      assert_reset();
      forget_lines_written_since(reset_at - 3);

      // Commands the bank must ignore
      for (int n = 0; n < RESET_LEN / 2 - 1; n++) begin
        command(random_below(2) == 0, random_below(32), random_below(2), 2'd0, 1'b0);
        step();
      end
      release_reset();
      cmd_valid = 1'b1;
      cmd_write = 1'b1;
      cmd_row   = 8'(random_below(32));
      step();

      // The first accepted cycle reads back what was written before
      for (int n = 0; n < 64; n++)
        read_line(n / 2, n % 2);
      drain();
    end
    random_traffic(300, 1'b1);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin
    read_options();
    random_state ^= seed * 32'h9E3779B9;
    if (random_state == 0)
      random_state = 1;
    fork
      run_clock();
    join_none
    start();
    check_reference();
    case (test_name)
      "random":     run_random();
      "rows":       run_rows();
      "inject":     run_inject();
      "faults":     run_faults();
      "reset":      run_reset();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    if (faults_on && test_name != "faults")
      fail("+sram_fault_seed is only for the faults run");
    finish_run();
  end

  function automatic void finish_run();
    run_done = 1'b1;
    $display("RUN %s: %0d cycles, %0d reads, %0d writes, %0d beats, %0d corrected and %0d uncorrectable words",
             test_name, cycle, reads, writes, beats, corrected, uncorrectable);
    if (fail_count > FAIL_PRINT)
      $display("FAIL %0d failures in all, %0d printed", fail_count, FAIL_PRINT);
    $finish(0);
  endfunction

  // The verdict comes last, after the simulator's own line for $finish
  final begin
    if (fail_count == 0 && run_done)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

endmodule
