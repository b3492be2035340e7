// ----------------------------------------------------------------------
// mcs_tb.sv    self-checking testbench of the engine top
// ----------------------------------------------------------------------

module mcs_tb;

  timeunit 1ns;
  timeprecision 1fs;

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  localparam logic [31:0] P              = 32'h7800_0001;
  localparam logic [31:0] ID_VALUE       = 32'h4D43_5331;
  localparam logic [31:0] MAP_IDENTITY   = 32'h00FA_C688;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_MAP       = 12'h00C;

  localparam int          ERR_FRAMING    = 1;
  localparam int          ERR_VALUE      = 2;
  localparam int          ERR_RESERVED   = 3;
  localparam int          ERR_CHALLENGE  = 4;

  localparam int          BEATS          = 256;
  localparam int          ROUNDS         = 12;
  localparam int          POLY_BEATS     = 27;
  localparam int          CORE_RESET_MIN = 48;
  localparam int          APB_RESET_MIN  = 4;
  localparam int          APB_WAIT_LIMIT = 64;
  localparam int          RUN_LIMIT      = 40000;
  localparam real         PCLK_PERIOD    = 10.0;
  localparam real         APB_DRIVE      = 2.5;
  localparam real         CORE_SETTLE_NS = 60.0;

  localparam int          CASES          = 6;
  localparam int          MIXED          = 0;
  localparam int          WORKLOAD       = 1;
  localparam int          EDGES          = 2;
  localparam int          CLAIM_A        = 3;
  localparam int          CLAIM_B        = 4;
  localparam int          GROUP7         = 5;

  localparam int          FEED_NOW       = 0;
  localparam int          FEED_RANDOM    = 1;
  localparam int          READY_HIGH     = 0;
  localparam int          READY_RANDOM   = 1;

  localparam int          DONT_CARE      = -1;

  // ----------------------------------------------------------------------
  // Ports of the design
  // ----------------------------------------------------------------------

  logic         clk            = 1'b0;
  logic         rst_n          = 1'b0;
  logic [255:0] trace_tdata    = '0;
  logic         trace_tvalid   = 1'b0;
  logic         trace_tready;
  logic         trace_tlast    = 1'b0;
  logic [127:0] chal_data      = '0;
  logic         chal_valid     = 1'b0;
  logic         chal_ready;
  logic [127:0] poly_data;
  logic         poly_valid;
  logic         poly_ready     = 1'b0;
  logic         poly_last;
  logic         pclk           = 1'b0;
  logic         presetn        = 1'b0;
  logic [11:0]  apb_paddr      = '0;
  logic         apb_psel       = 1'b0;
  logic         apb_penable    = 1'b0;
  logic         apb_pwrite     = 1'b0;
  logic [31:0]  apb_pwdata     = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;
  logic [139:0] scan_in        = '0;
  logic [139:0] scan_out;

  mcs_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .trace_tdata  (trace_tdata),
    .trace_tvalid (trace_tvalid),
    .trace_tready (trace_tready),
    .trace_tlast  (trace_tlast),
    .chal_data    (chal_data),
    .chal_valid   (chal_valid),
    .chal_ready   (chal_ready),
    .poly_data    (poly_data),
    .poly_valid   (poly_valid),
    .poly_ready   (poly_ready),
    .poly_last    (poly_last),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ----------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------

  string        test_name      = "basic";
  int           seed           = 1;
  int           race_stride    = 1;
  real          clk_period     = 0.9434;
  real          pclk_phase     = 3.3;
  real          control_delay      = 0.09;
  real          drive_delay      = 0.28;
  bit           clocks_on      = 1'b1;
  bit           failed         = 1'b0;
  bit           tests_go       = 1'b0;
  longint       edge_limit     = 200000;
  int unsigned  random_state            = 32'h2545_F491;

  logic [255:0] trace_vec [CASES][BEATS];
  logic [127:0] chal_vec  [CASES][ROUNDS];
  logic [127:0] poly_vec  [CASES][POLY_BEATS];

  // clock edges and reset levels
  longint       clk_edges      = 0;
  logic         core_reset_level      = 1'b0;
  int           core_reset_count      = 0;
  logic         apb_reset_level     = 1'b0;
  int           apb_reset_count     = 0;
  bit           core_defined   = 1'b0;

  // transfers seen at the last negative edge, completing at the next rising edge
  bit           trace_now       = 1'b0;
  bit           chal_now        = 1'b0;
  bit           poly_now        = 1'b0;
  bit           trace_fired    = 1'b0;
  logic [255:0] trace_sampled     = '0;
  logic [127:0] chal_sampled      = '0;
  logic [127:0] poly_sampled      = '0;
  logic         last_sampled      = 1'b0;

  // trace source
  logic [255:0] trace_queue  [$];
  bit           trace_queue_last  [$];
  bit           trace_queue_fault [$];
  int           trace_gap_pct  = 0;
  bit           trace_pause    = 1'b0;
  longint       trace_taken    = 0;
  longint       dropped_beats  = 0;
  bit           drop_open      = 1'b0;

  // transcript unit
  logic [127:0] chal_queue  [$];
  bit           chal_queue_fault [$];
  int           ready_mode     = READY_HIGH;
  int           poly_force     = DONT_CARE;
  int           poly_block_at  = 99;
  int           chal_hold      = 0;

  // run bookkeeping
  bit           run_live       = 1'b0;
  bit           run_done       = 1'b0;
  int           run_gen        = 0;
  int           run_case       = MIXED;
  int           run_beats      = 0;
  int           run_polys      = 0;
  int           run_chals      = 0;
  logic [127:0] expected_poly [POLY_BEATS];
  longint       first_beat_edge = 0;
  longint       last_beat_edge = 0;
  longint       poly_edge [POLY_BEATS];
  real          poly_time [POLY_BEATS];
  longint       chal_edge [ROUNDS + 1];
  real          chal_time [ROUNDS + 1];

  // last APB access
  real          apb_setup_time = 0.0;
  real          apb_end_time   = 0.0;

  // reset race sweep
  logic [31:0]  race_map       = 32'h00FA_C688;
  int           race_okay      = 0;
  int           race_error     = 0;
  int           race_first     = 0;
  int           race_last      = 0;
  int           race_wrong     = 0;

  // ----------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------

  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s (%0.3f ns)", test_name, message, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  final begin
    if (failed)
      $display("run of %s: %0d trace beats, %0d challenges, %0d polynomial beats, %0d beats queued, drop %b",
               case_name(run_case), run_beats, run_chals, run_polys, trace_queue.size(), drop_open);
  end

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic string case_name(int id);
    case (id)
      MIXED:    return "mixed";
      WORKLOAD: return "workload";
      EDGES:    return "edges";
      CLAIM_A:  return "claim_a";
      CLAIM_B:  return "claim_b";
      default:  return "group7";
    endcase
  endfunction

  // bank of group g in nibble g
  function automatic logic [31:0] map_of(logic [31:0] nibbles);
    logic [31:0] value = '0;
    for (int g = 0; g < 8; g++)
      value[3*g +: 3] = nibbles[4*g +: 3];
    return value;
  endfunction

  function automatic bit element_ok(logic [127:0] element);
    for (int limb = 0; limb < 4; limb++)
      if (element[32*limb +: 32] >= P)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit beat_ok(logic [255:0] beat);
    if (beat[255:192] != '0)
      return 1'b0;
    for (int record = 0; record < 2; record++)
      if (beat[96*record + 32 +: 32] >= P || beat[96*record + 64 +: 32] >= P)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic clk_tick(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(control_delay);
  endtask

  task automatic wait_ns(real delay);
    #(delay);
    clk_tick();
  endtask

  // ----------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------

  task automatic load_vectors();
    logic [255:0] beats [BEATS];
    logic [127:0] chals [ROUNDS];
    logic [127:0] polys [POLY_BEATS];
    for (int c = 0; c < CASES; c++) begin
      foreach (beats[i]) beats[i] = '1;
      foreach (chals[i]) chals[i] = '1;
      foreach (polys[i]) polys[i] = '1;
      $readmemh({"tests/cases/", case_name(c), "_trace.hex"}, beats);
      $readmemh({"tests/cases/", case_name(c), "_chal.hex"}, chals);
      $readmemh({"tests/cases/", case_name(c), "_poly.hex"}, polys);
      foreach (beats[i]) begin
        if (!beat_ok(beats[i]))
          fail($sformatf("case %s: trace beat %0d missing or invalid", case_name(c), i));
        trace_vec[c][i] = beats[i];
      end
      foreach (chals[i]) begin
        if (!element_ok(chals[i]))
          fail($sformatf("case %s: challenge %0d missing or invalid", case_name(c), i + 1));
        chal_vec[c][i] = chals[i];
      end
      foreach (polys[i]) begin
        if (!element_ok(polys[i]))
          fail($sformatf("case %s: polynomial beat %0d missing or invalid", case_name(c), i));
        poly_vec[c][i] = polys[i];
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  task automatic clk_gen();
    while (clocks_on) begin
      #(clk_period / 2.0);
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  endtask

  task automatic pclk_gen();
    #(pclk_phase);
    while (clocks_on) begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  endtask

  // ----------------------------------------------------------------------
  // Monitors
  // ----------------------------------------------------------------------

  // Handshakes are judged half a cycle before the edge that completes them,
  // because the bench drives its inputs shortly after each rising edge. No
  // output counts before the first reset has acted.
  always @(negedge clk) begin
    int next_edge;
    trace_now   = core_defined && trace_tvalid === 1'b1 && trace_tready === 1'b1;
    chal_now    = core_defined && chal_valid === 1'b1 && chal_ready === 1'b1;
    poly_now    = core_defined && poly_valid === 1'b1 && poly_ready === 1'b1;
    trace_sampled = trace_tdata;
    chal_sampled  = chal_data;
    poly_sampled  = poly_data;
    last_sampled  = poly_last;
    next_edge  = (rst_n === core_reset_level) ? core_reset_count + 1 : 1;

    if (core_defined) begin
      if (rst_n === 1'b0 && next_edge >= 4 && (trace_now || chal_now || poly_now))
        fail($sformatf("transfer at edge %0d after rst_n fell", next_edge));
      if (rst_n === 1'b1 && next_edge <= 5 && (trace_now || chal_now || poly_now))
        fail($sformatf("transfer at edge %0d after rst_n rose", next_edge));
      if (poly_valid === 1'b1 && !run_live)
        fail("poly_valid high with no run");
      if (chal_ready === 1'b1 && !(run_live && run_chals < ROUNDS && run_polys == 2 * run_chals + 3))
        fail($sformatf("chal_ready high out of turn (%0d challenges, %0d beats taken)", run_chals, run_polys));
    end
  end

  always @(posedge clk) begin
    clk_edges++;
    if (rst_n !== core_reset_level) begin
      core_reset_level = rst_n;
      core_reset_count = 1;
      if (rst_n === 1'b1) begin
        run_live  = 1'b0;
        drop_open = 1'b0;
        run_gen++;
      end
    end else begin
      core_reset_count++;
    end
    if (core_reset_level === 1'b0 && core_reset_count >= 6)
      core_defined = 1'b1;
    if (clk_edges > edge_limit)
      fail("watchdog: run too long");

    trace_fired = trace_now;
    if (trace_now)
      take_trace();
    if (chal_now)
      take_chal();
    if (poly_now)
      take_poly();
    trace_now = 1'b0;
    chal_now  = 1'b0;
    poly_now  = 1'b0;
  end

  always @(posedge pclk) begin
    if (presetn !== apb_reset_level) begin
      apb_reset_level = presetn;
      apb_reset_count = 1;
    end else begin
      apb_reset_count++;
    end
  end

  // apb_pready stays low from edge 2 of presetn low until the first access
  // that can be served, whose setup phase comes at edge 3 after the release
  always @(negedge pclk) begin
    if (apb_reset_level === 1'b0 && apb_reset_count >= 2 && apb_pready !== 1'b0)
      fail($sformatf("apb_pready high after edge %0d of presetn low", apb_reset_count));
    if (apb_reset_level === 1'b1 && apb_reset_count <= 2 && apb_pready !== 1'b0)
      fail($sformatf("apb_pready high after edge %0d of presetn high", apb_reset_count));
  end

  // ----------------------------------------------------------------------
  // Transfers
  // ----------------------------------------------------------------------

  function automatic void take_trace();
    logic [255:0] beat;
    bit           last;
    bit           fault;
    if (trace_queue.size() == 0)
      fail("trace beat taken while none was offered");
    beat  = trace_queue.pop_front();
    last  = trace_queue_last.pop_front();
    fault = trace_queue_fault.pop_front();
    if (beat !== trace_sampled)
      fail("trace source out of step");
    trace_taken++;

    if (drop_open) begin
      dropped_beats++;
      if (last)
        drop_open = 1'b0;
    end else if (run_live && run_beats < BEATS) begin
      if (run_beats == 0)
        first_beat_edge = clk_edges;
      run_beats++;
      if (run_beats == BEATS)
        last_beat_edge = clk_edges;
    end else begin
      fail("trace beat taken while no run takes a trace");
    end

    if (fault) begin
      run_live = 1'b0;
      if (!last)
        drop_open = 1'b1;
    end
  endfunction

  function automatic void take_chal();
    bit fault;
    if (chal_queue.size() == 0)
      fail("challenge taken while none was offered");
    if (chal_queue.pop_front() !== chal_sampled)
      fail("challenge source out of step");
    fault = chal_queue_fault.pop_front();
    run_chals++;
    chal_edge[run_chals] = clk_edges;
    chal_time[run_chals] = $realtime;
    if (fault)
      run_live = 1'b0;
  endfunction

  function automatic void take_poly();
    int index = run_polys;
    if (index >= POLY_BEATS)
      fail("polynomial beat after the last");
    if (index >= 3 && run_chals < (index - 1) / 2)
      fail($sformatf("polynomial beat %0d before challenge %0d", index, (index - 1) / 2));
    if (poly_sampled !== expected_poly[index])
      fail($sformatf("%s: polynomial beat %0d is %h, model %h",
                     case_name(run_case), index, poly_sampled, expected_poly[index]));
    if (last_sampled !== (index == POLY_BEATS - 1))
      fail($sformatf("poly_last is %b on beat %0d", last_sampled, index));
    poly_edge[index] = clk_edges;
    poly_time[index] = $realtime;
    run_polys++;
    if (index == POLY_BEATS - 1) begin
      run_live = 1'b0;
      run_done = 1'b1;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Trace source, challenge source and polynomial sink
  // ----------------------------------------------------------------------

  task automatic trace_driver();
    forever begin
      @(posedge clk);
      #(drive_delay);
      if (trace_queue.size() > 0 && ((trace_tvalid && !trace_fired) ||
                                 (!trace_pause && random_range(0, 99) >= trace_gap_pct))) begin
        trace_tvalid = 1'b1;
        trace_tdata  = trace_queue[0];
        trace_tlast  = trace_queue_last[0];
      end else begin
        trace_tvalid = 1'b0;
        for (int word = 0; word < 8; word++)
          trace_tdata[32*word +: 32] = random_word();
        trace_tlast  = random_word() % 2 == 1;
      end
    end
  endtask

  task automatic chal_driver();
    forever begin
      @(posedge clk);
      #(drive_delay);
      if (chal_queue.size() > 0) begin
        chal_valid = 1'b1;
        chal_data  = chal_queue[0];
      end else begin
        chal_valid = 1'b0;
        chal_data  = {random_word(), random_word(), random_word(), random_word()};
      end
    end
  endtask

  task automatic poly_driver();
    int  stretch = 0;
    bit  level   = 1'b1;
    forever begin
      @(posedge clk);
      #(drive_delay);
      if (stretch == 0) begin
        level   = !level;
        stretch = level ? random_range(1, 24) : random_range(1, 40);
      end
      stretch--;
      if (poly_force != DONT_CARE)
        poly_ready = poly_force[0];
      else if (run_polys >= poly_block_at)
        poly_ready = 1'b0;
      else if (ready_mode == READY_HIGH)
        poly_ready = 1'b1;
      else
        poly_ready = level;
    end
  endtask

  function automatic void push_beat(logic [255:0] beat, bit last, bit fault);
    trace_queue.push_back(beat);
    trace_queue_last.push_back(last);
    trace_queue_fault.push_back(fault);
  endfunction

  function automatic void queue_trace(int id);
    for (int i = 0; i < BEATS; i++)
      push_beat(trace_vec[id][i], i == BEATS - 1, 1'b0);
  endfunction

  function automatic void queue_chal(logic [127:0] value, bit fault);
    chal_queue.push_back(value);
    chal_queue_fault.push_back(fault);
  endfunction

  // the trace source and the transcript unit are reset with rst_n
  function automatic void sources_reset();
    trace_queue.delete();
    trace_queue_last.delete();
    trace_queue_fault.delete();
    chal_queue.delete();
    chal_queue_fault.delete();
    trace_pause   = 1'b0;
    trace_gap_pct = 0;
    poly_force    = DONT_CARE;
    poly_block_at = 99;
    chal_hold     = 0;
  endfunction

  // Challenges of one run, from first_round on. A bad round gets a limb of p.
  task automatic feeder(int id, int policy, int first_round, int bad_round, int generation);
    for (int round = first_round; round <= ROUNDS; round++) begin
      logic [127:0] value = chal_vec[id][round - 1];
      bit           early = policy == FEED_NOW || round == 1 || round == 7 || random_range(0, 99) < 25;
      if (round == bad_round)
        value[95:64] = P;
      while (run_chals < round - 1 || (!early && run_polys < 2 * round + 1)) begin
        clk_tick();
        if (generation != run_gen || !run_live)
          return;
      end
      if (policy == FEED_RANDOM)
        clk_tick(random_range(0, early ? 20 : 40));
      while (chal_hold == round) begin
        clk_tick();
        if (generation != run_gen)
          return;
      end
      if (generation != run_gen || !run_live)
        return;
      queue_chal(value, round == bad_round);
    end
  endtask

  // ----------------------------------------------------------------------
  // APB master
  // ----------------------------------------------------------------------

  // One process drives the bus; tests hand it their accesses.
  bit           apb_request    = 1'b0;
  bit           apb_done       = 1'b0;
  bit           request_write      = 1'b0;
  logic [11:0]  request_address    = '0;
  logic [31:0]  request_wdata      = '0;
  logic [31:0]  response_rdata      = '0;
  bit           response_error      = 1'b0;
  bit           response_abandoned  = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit abandoned);
    request_write   = write;
    request_address = address;
    request_wdata   = wdata;
    apb_request = 1'b1;
    wait (apb_done);
    apb_request = 1'b0;
    rdata       = response_rdata;
    error       = response_error;
    abandoned   = response_abandoned;
    wait (!apb_done);
  endtask

  // An access asked for in the cycle that ends the previous one follows it
  // with no idle cycle, as APB allows.
  task automatic apb_server();
    real ended = -1.0;
    forever begin
      wait (apb_request);
      apb_transfer(request_write, request_address, request_wdata, $realtime == ended,
                   response_rdata, response_error, response_abandoned);
      ended    = $realtime;
      apb_done = 1'b1;
      wait (!apb_request);
      apb_done = 1'b0;
    end
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input bit back_to_back,
                              output logic [31:0] rdata, output bit error, output bit abandoned);
    int waited = 0;
    rdata     = '0;
    error     = 1'b0;
    abandoned = 1'b0;
    if (!back_to_back) begin
      @(posedge pclk);
      #(APB_DRIVE);
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge pclk);
    apb_setup_time = $realtime;
    #(APB_DRIVE);
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        @(posedge pclk);
        apb_end_time = $realtime;
        break;
      end
      if (presetn === 1'b0) begin
        abandoned = 1'b1;
        @(posedge pclk);
        break;
      end
      waited++;
      if (waited > APB_WAIT_LIMIT)
        fail($sformatf("APB access to %h never ends", address));
    end
    #(APB_DRIVE);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pwdata  = {random_word()};
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output bit error);
    bit abandoned;
    apb_access(1'b0, address, '0, rdata, error, abandoned);
    if (abandoned)
      fail("APB read abandoned");
    if (error && rdata !== '0)
      fail($sformatf("read of %h with PSLVERR returns %h", address, rdata));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, output bit error);
    logic [31:0] rdata;
    bit          abandoned;
    apb_access(1'b1, address, wdata, rdata, error, abandoned);
    if (abandoned)
      fail("APB write abandoned");
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value, bit error_expected, string what);
    logic [31:0] rdata;
    bit          error;
    apb_read(address, rdata, error);
    if (error !== error_expected)
      fail($sformatf("%s: read of %h gives PSLVERR %b", what, address, error));
    if (rdata !== value)
      fail($sformatf("%s: read of %h gives %h, expected %h", what, address, rdata, value));
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] value, bit error_expected, string what);
    bit error;
    apb_write(address, value, error);
    if (error !== error_expected)
      fail($sformatf("%s: write of %h to %h gives PSLVERR %b", what, value, address, error));
  endtask

  task automatic read_status(output logic [31:0] status, input string what);
    bit error;
    apb_read(ADDR_STATUS, status, error);
    if (error)
      fail($sformatf("%s: STATUS read gives PSLVERR", what));
    if (status[31:12] !== '0)
      fail($sformatf("%s: STATUS reserved bits set (%h)", what, status));
  endtask

  task automatic check_status(int busy, int done, int error, int round_low, int round_high, string what);
    logic [31:0] status;
    read_status(status, what);
    if (busy != DONT_CARE && status[0] !== busy[0])
      fail($sformatf("%s: STATUS %h, BUSY should be %0d", what, status, busy));
    if (done != DONT_CARE && status[1] !== done[0])
      fail($sformatf("%s: STATUS %h, DONE should be %0d", what, status, done));
    if (error != DONT_CARE && status[7:4] !== error[3:0])
      fail($sformatf("%s: STATUS %h, ERROR should be %0d", what, status, error));
    if (round_low != DONT_CARE && (int'(status[11:8]) < round_low || int'(status[11:8]) > round_high))
      fail($sformatf("%s: STATUS %h, ROUND should be %0d to %0d", what, status, round_low, round_high));
  endtask

  task automatic check_status_zero(string what);
    logic [31:0] status;
    read_status(status, what);
    if (status !== '0)
      fail($sformatf("%s: STATUS %h, expected 0", what, status));
  endtask

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  task automatic core_reset_pulse(int edges);
    @(posedge clk);
    #(control_delay);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(control_delay);
    rst_n = 1'b1;
  endtask

  // Returns after edge 1 of the release, so that the next access has its
  // setup phase at edge 3.
  task automatic apb_reset_pulse(int edges);
    @(posedge pclk);
    #(APB_DRIVE);
    presetn = 1'b0;
    repeat (edges) @(posedge pclk);
    #(APB_DRIVE);
    presetn = 1'b1;
    @(posedge pclk);
  endtask

  // With an access started at the same time, presetn falls just after its
  // setup edge, which no handshake through two synchronizers can beat.
  task automatic apb_reset_in_access();
    repeat (2) @(posedge pclk);
    #(APB_DRIVE);
    presetn = 1'b0;
    repeat (APB_RESET_MIN) @(posedge pclk);
    #(APB_DRIVE);
    presetn = 1'b1;
    @(posedge pclk);
  endtask

  task automatic both_resets();
    fork
      core_reset_pulse(CORE_RESET_MIN);
      apb_reset_pulse(APB_RESET_MIN);
    join
    wait_ns(CORE_SETTLE_NS);
  endtask

  // rst_n in a run, with the sources held busy through the reset. After edge
  // 5 of the release the next run's first beat and first challenge are
  // offered, with poly_ready high, so all three wait from edge 6 on.
  task automatic core_reset_in_run(int edges, int next_id, int ready_edge, int chal_edge_low);
    int id = run_case;
    int round = run_chals + 1;
    @(posedge clk);
    #(control_delay);
    rst_n = 1'b0;
    for (int e = 1; e <= edges; e++) begin
      clk_tick();
      if (e == ready_edge)
        poly_force = 1;
      if (e == chal_edge_low && round <= ROUNDS && chal_queue.size() == 0)
        queue_chal(chal_vec[id][round - 1], 1'b0);
    end
    rst_n = 1'b1;
    clk_tick(5);
    sources_reset();
    queue_trace(next_id);
    queue_chal(chal_vec[next_id][0], 1'b0);
    poly_force = 1;
    wait_ns(CORE_SETTLE_NS);
  endtask

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  // a run may start from the setup phase of its START on
  function automatic void arm_run(int id);
    run_case  = id;
    foreach (expected_poly[i]) expected_poly[i] = poly_vec[id][i];
    run_beats = 0;
    run_polys = 0;
    run_chals = 0;
    run_done  = 1'b0;
    run_live  = 1'b1;
    run_gen++;
  endfunction

  task automatic start_run(int id);
    bit error;
    arm_run(id);
    apb_write(ADDR_CTRL, 32'h1, error);
    if (error)
      fail($sformatf("START of %s refused", case_name(id)));
  endtask

  task automatic start_feeder(int id, int policy, int first_round, int bad_round);
    int generation = run_gen;
    fork
      feeder(id, policy, first_round, bad_round, generation);
    join_none
  endtask

  task automatic wait_done(string what);
    int cycles = 0;
    while (!run_done) begin
      if (!run_live)
        fail($sformatf("%s: run ended before its last beat", what));
      clk_tick();
      cycles++;
      if (cycles > RUN_LIMIT)
        fail($sformatf("%s: run does not finish (%0d beats, %0d challenges, %0d trace beats)",
                       what, run_polys, run_chals, run_beats));
    end
  endtask

  task automatic wait_beats(int count, string what);
    int cycles = 0;
    while (run_polys < count) begin
      if (!run_live)
        fail($sformatf("%s: run ended early", what));
      clk_tick();
      cycles++;
      if (cycles > RUN_LIMIT)
        fail($sformatf("%s: beat %0d does not come", what, count - 1));
    end
  endtask

  task automatic wait_chals(int count, string what);
    int cycles = 0;
    while (run_chals < count) begin
      clk_tick();
      cycles++;
      if (cycles > RUN_LIMIT)
        fail($sformatf("%s: challenge %0d is not taken", what, count));
    end
  endtask

  task automatic wait_trace(int count, string what);
    int cycles = 0;
    while (run_beats < count) begin
      clk_tick();
      cycles++;
      if (cycles > 8 * BEATS)
        fail($sformatf("%s: trace beat %0d is not taken", what, count - 1));
    end
  endtask

  task automatic wait_poly_valid(string what);
    int cycles = 0;
    while (poly_valid !== 1'b1) begin
      clk_tick();
      cycles++;
      if (cycles > RUN_LIMIT)
        fail($sformatf("%s: poly_valid does not rise", what));
    end
  endtask

  task automatic wait_chal_ready(string what);
    int cycles = 0;
    while (chal_ready !== 1'b1) begin
      clk_tick();
      cycles++;
      if (cycles > RUN_LIMIT)
        fail($sformatf("%s: chal_ready does not rise", what));
    end
  endtask

  // START with the trace already offered, then every beat against the model
  task automatic full_run(int id, int policy, string what);
    if (trace_queue.size() == 0)
      queue_trace(id);
    start_run(id);
    start_feeder(id, policy, 1, 0);
    wait_done(what);
    check_status(0, 1, 0, DONT_CARE, DONT_CARE, what);
  endtask

  // ----------------------------------------------------------------------
  // basic: a run with STATUS in each phase, then a second run
  // ----------------------------------------------------------------------

  task automatic test_basic();
    expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID after reset");
    expect_read(ADDR_MAP, MAP_IDENTITY, 1'b0, "GROUP_MAP after reset");
    check_status_zero("idle after reset");

    queue_trace(MIXED);
    clk_tick(40);
    start_run(MIXED);
    chal_hold = 5;
    start_feeder(MIXED, FEED_NOW, 1, 0);

    wait_trace(100, "intake");
    trace_pause = 1'b1;
    clk_tick(8);
    check_status(1, 0, 0, 0, 0, "intake");
    trace_pause = 1'b0;

    wait_beats(11, "round 5");
    wait_chal_ready("round 5");
    check_status(1, 0, 0, 5, 5, "waiting for challenge 5");
    chal_hold = 0;

    poly_block_at = 25;
    wait_chals(ROUNDS, "final fold");
    wait_poly_valid("final fold");
    clk_tick(10);
    check_status(1, 0, 0, 13, 13, "final beats waiting");
    poly_block_at = 99;

    wait_done("mixed");
    check_status(0, 1, 0, DONT_CARE, DONT_CARE, "after the run");

    // second run with no reset between
    full_run(EDGES, FEED_NOW, "edges after mixed");
  endtask

  // ----------------------------------------------------------------------
  // workload: full rate, figures of the rate
  // ----------------------------------------------------------------------

  task automatic test_workload();
    longint delay_2;
    longint delay_3;
    longint intake;
    longint cycles;
    queue_trace(WORKLOAD);
    full_run(WORKLOAD, FEED_NOW, "workload");

    delay_2     = poly_edge[3] - chal_edge[1];
    delay_3     = poly_edge[5] - chal_edge[2];
    intake = last_beat_edge - first_beat_edge + 1;
    cycles = poly_edge[POLY_BEATS - 1] - first_beat_edge + 1;
    $display("workload: intake %0d cycles, D_2 %0d, D_3 %0d", intake, delay_2, delay_3);
    if (intake > BEATS + 8)
      fail($sformatf("intake of a full-rate trace takes %0d cycles", intake));
    if ((delay_2 - delay_3) % 96 == 0)
      $display("FIGURE pair_cycles %0d", (delay_2 - delay_3) / 96);
    else
      $display("FIGURE pair_cycles %0.3f", real'(delay_2 - delay_3) / 96.0);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE power_from_ns %0.3f", chal_time[1]);
    $display("FIGURE power_to_ns %0.3f", poly_time[3]);
    if (delay_2 - delay_3 > 36 * 96)
      fail($sformatf("pair cost %0.3f cycles is above 36", real'(delay_2 - delay_3) / 96.0));
  endtask

  // ----------------------------------------------------------------------
  // backpressure: gaps everywhere, then a second run back to back
  // ----------------------------------------------------------------------

  task automatic test_backpressure();
    trace_gap_pct = 35;
    ready_mode    = READY_RANDOM;

    queue_trace(EDGES);
    start_run(EDGES);
    chal_hold = 3;
    start_feeder(EDGES, FEED_RANDOM, 1, 0);
    wait_beats(7, "round 3");
    queue_trace(CLAIM_B);
    wait_chal_ready("round 3");
    check_status(1, 0, 0, 3, 3, "waiting for challenge 3");
    chal_hold = 0;
    wait_done("edges");

    start_run(CLAIM_B);
    start_feeder(CLAIM_B, FEED_RANDOM, 1, 0);
    check_status(1, 0, 0, 0, 1, "second run");
    wait_done("claim_b");
    check_status(0, 1, 0, DONT_CARE, DONT_CARE, "after the second run");
  endtask

  // ----------------------------------------------------------------------
  // groupmap: other maps, bad writes and accesses while busy
  // ----------------------------------------------------------------------

  task automatic test_groupmap();
    logic [31:0] reverse = map_of(32'h0123_4567);
    logic [31:0] corners = map_of(32'h0653_4217);
    logic [31:0] rotate  = map_of(32'h6305_2741);

    expect_write(ADDR_MAP, reverse, 1'b0, "reverse map");
    expect_read(ADDR_MAP, reverse, 1'b0, "reverse map");
    queue_trace(GROUP7);
    start_run(GROUP7);
    start_feeder(GROUP7, FEED_NOW, 1, 0);
    clk_tick(300);
    expect_write(ADDR_MAP, corners, 1'b1, "GROUP_MAP write in a run");
    expect_read(ADDR_MAP, reverse, 1'b0, "GROUP_MAP after a write in a run");
    expect_write(ADDR_CTRL, 32'h1, 1'b1, "START in a run");
    wait_beats(9, "group7");
    expect_write(ADDR_MAP, map_of(32'h7654_3217), 1'b1, "bad GROUP_MAP in a run");
    expect_write(ADDR_CTRL, 32'h1, 1'b1, "START in round 5");
    check_status(1, 0, 0, 4, ROUNDS, "after START in a run");
    wait_done("group7, reversed map");

    expect_write(ADDR_MAP, map_of(32'h0000_0000), 1'b1, "all groups in bank 0");
    expect_write(ADDR_MAP, map_of(32'h6654_3210), 1'b1, "bank 6 twice");
    expect_write(ADDR_MAP, 32'h00FF_FFFF, 1'b1, "all groups in bank 7");
    expect_write(ADDR_MAP, {8'h00, MAP_IDENTITY[23:3], 3'd1}, 1'b1, "bank 1 twice");
    expect_read(ADDR_MAP, reverse, 1'b0, "GROUP_MAP after bad writes");
    expect_write(ADDR_MAP, {8'hA5, rotate[23:0]}, 1'b0, "map with bits 31:24 set");
    expect_read(ADDR_MAP, rotate, 1'b0, "bits 31:24 read as 0");

    expect_write(ADDR_MAP, corners, 1'b0, "corner map");
    expect_read(ADDR_MAP, corners, 1'b0, "corner map");
    queue_trace(MIXED);
    start_run(MIXED);
    start_feeder(MIXED, FEED_NOW, 1, 0);
    wait_beats(3, "mixed");
    expect_write(ADDR_MAP, reverse, 1'b1, "GROUP_MAP write in round 1");
    wait_done("mixed, corner map");
    expect_read(ADDR_MAP, corners, 1'b0, "corner map after the run");
  endtask

  // ----------------------------------------------------------------------
  // claim: two traces with different claims
  // ----------------------------------------------------------------------

  task automatic test_claim();
    if (poly_vec[CLAIM_A][0] === poly_vec[CLAIM_B][0])
      fail("claim_a and claim_b have the same claim");
    full_run(CLAIM_A, FEED_NOW, "claim_a");
    full_run(CLAIM_B, FEED_NOW, "claim_b");
  endtask

  // ----------------------------------------------------------------------
  // errors: every input error, each followed by a good run
  // ----------------------------------------------------------------------

  typedef enum int {
    EARLY_LAST,
    MISSING_LAST,
    VALUE_10,
    VALUE_255,
    VALUE_256,
    RESERVED,
    VALUE_AND_RESERVED,
    LAST_AND_VALUE,
    BAD_CHALLENGE
  } fault_t;

  task automatic error_case(fault_t kind, int base, int next_id, bit complete);
    logic [255:0] beats [BEATS];
    bit           lasts [BEATS];
    int           fault_at = -1;
    int           length   = BEATS;
    int           tail     = 0;
    int           code;
    int           cycles   = 0;
    string        what     = kind.name();

    foreach (beats[i]) begin
      beats[i] = trace_vec[base][i];
      lasts[i] = i == BEATS - 1;
    end
    case (kind)
      EARLY_LAST: begin
        fault_at        = 99;
        lasts[99]       = 1'b1;
        length          = 100;
        code            = ERR_FRAMING;
      end
      MISSING_LAST: begin
        fault_at        = 255;
        lasts[255]      = 1'b0;
        tail            = 150;
        code            = ERR_FRAMING;
      end
      VALUE_10: begin
        fault_at        = 9;
        beats[9][63:32] = P;
        beats[19][200]  = 1'b1;
        code            = ERR_VALUE;
      end
      VALUE_255: begin
        fault_at           = 254;
        beats[254][191:160] = P;
        code               = ERR_VALUE;
      end
      VALUE_256: begin
        fault_at            = 255;
        beats[255][159:128] = P;
        code                = ERR_VALUE;
      end
      RESERVED: begin
        fault_at        = 49;
        beats[49][192]  = 1'b1;
        code            = ERR_RESERVED;
      end
      VALUE_AND_RESERVED: begin
        fault_at        = 29;
        beats[29][255]  = 1'b1;
        beats[29][95:64] = 32'hFFFF_FFFF;
        code            = ERR_VALUE;
      end
      LAST_AND_VALUE: begin
        fault_at        = 99;
        lasts[99]       = 1'b1;
        beats[99][63:32] = P;
        beats[99][230]  = 1'b1;
        length          = 100;
        code            = ERR_FRAMING;
      end
      default: begin
        code            = ERR_CHALLENGE;
      end
    endcase

    for (int i = 0; i < length; i++)
      push_beat(beats[i], lasts[i], i == fault_at);
    for (int i = 0; i < tail; i++)
      push_beat(trace_vec[base][i], i == tail - 1, 1'b0);
    queue_trace(next_id);

    start_run(base);
    if (kind == BAD_CHALLENGE) begin
      start_feeder(base, FEED_NOW, 1, 3);
      wait_beats(7, what);
      wait_chals(3, what);
    end else begin
      while (run_live) begin
        clk_tick();
        cycles++;
        if (cycles > 4 * BEATS)
          fail($sformatf("%s: faulty beat not taken", what));
      end
    end

    if (kind == MISSING_LAST) begin
      // the rest of the trace comes slowly, so that START lands in the drop
      trace_gap_pct = 60;
      clk_tick(40);
      check_status(0, 0, code, DONT_CARE, DONT_CARE, what);
      if (!drop_open)
        fail($sformatf("%s: drop over before START", what));
      start_run(next_id);
      if (!drop_open)
        fail($sformatf("%s: drop over before START was accepted", what));
      check_status(1, 0, 0, 0, 0, {what, ", START in the drop"});
      trace_gap_pct = 0;
    end else begin
      cycles = 0;
      while (drop_open) begin
        clk_tick();
        cycles++;
        if (cycles > 2 * BEATS)
          fail($sformatf("%s: faulty trace not dropped", what));
      end
      clk_tick(40);
      check_status(0, 0, code, DONT_CARE, DONT_CARE, what);
      if (trace_queue.size() != BEATS)
        fail($sformatf("%s: %0d beats of the next trace taken", what, BEATS - trace_queue.size()));
      start_run(next_id);
      check_status(1, 0, 0, DONT_CARE, DONT_CARE, {what, ", START clears ERROR"});
    end

    if (complete) begin
      start_feeder(next_id, FEED_NOW, 1, 0);
      wait_done({what, ", next run"});
      check_status(0, 1, 0, DONT_CARE, DONT_CARE, {what, ", next run"});
    end else begin
      start_feeder(next_id, FEED_NOW, 1, 1);
      wait_beats(3, {what, ", next run"});
      wait_chals(1, {what, ", next run"});
      clk_tick(8);
      check_status(0, 0, ERR_CHALLENGE, DONT_CARE, DONT_CARE, {what, ", next run"});
    end
  endtask

  task automatic test_errors();
    fault_t kinds [9] = '{EARLY_LAST, MISSING_LAST, VALUE_10, VALUE_255, VALUE_256,
                          RESERVED, VALUE_AND_RESERVED, LAST_AND_VALUE, BAD_CHALLENGE};
    int     bases [9] = '{MIXED, WORKLOAD, EDGES, MIXED, CLAIM_A, GROUP7, CLAIM_B, MIXED, EDGES};
    int     nexts [9] = '{EDGES, CLAIM_A, GROUP7, CLAIM_B, MIXED, WORKLOAD, EDGES, GROUP7, MIXED};
    foreach (kinds[k])
      error_case(kinds[k], bases[k], nexts[k], k == 8);
  endtask

  // ----------------------------------------------------------------------
  // reset_core: rst_n alone in each phase of a run
  // ----------------------------------------------------------------------

  task automatic after_core_reset(logic [31:0] map, int next_id, string what);
    check_status_zero({what, ", STATUS"});
    expect_read(ADDR_MAP, map, 1'b0, {what, ", GROUP_MAP"});
    start_run(next_id);
    poly_force = DONT_CARE;
    start_feeder(next_id, FEED_NOW, 2, 0);
    wait_done({what, ", next run"});
    check_status(0, 1, 0, DONT_CARE, DONT_CARE, {what, ", next run"});
  endtask

  // value fault on beat 10, rst_n after 20 beats of the drop
  task automatic core_reset_in_drop(int base, int next_id);
    logic [255:0] beat;
    longint       dropped_before;
    int           cycles = 0;

    for (int i = 0; i < BEATS; i++) begin
      beat = trace_vec[base][i];
      if (i == 9)
        beat[63:32] = P;
      push_beat(beat, i == BEATS - 1, i == 9);
    end
    start_run(base);
    while (run_live) begin
      clk_tick();
      cycles++;
      if (cycles > 4 * BEATS)
        fail("reset in a drop: faulty beat not taken");
    end

    trace_gap_pct  = 60;
    dropped_before = dropped_beats;
    cycles         = 0;
    while (dropped_beats < dropped_before + 20) begin
      if (!drop_open)
        fail("reset in a drop: drop over after fewer than 20 beats");
      clk_tick();
      cycles++;
      if (cycles > 4 * BEATS)
        fail("reset in a drop: beats not dropped");
    end
    if (!drop_open)
      fail("reset in a drop: drop over before rst_n");
    core_reset_in_run(CORE_RESET_MIN, next_id, 0, 0);
  endtask

  task automatic test_reset_core();
    logic [31:0] map = map_of(32'h0653_4217);
    expect_write(ADDR_MAP, map, 1'b0, "corner map");

    queue_trace(MIXED);
    start_run(MIXED);
    start_feeder(MIXED, FEED_NOW, 1, 0);
    wait_trace(100, "mixed");
    core_reset_in_run(CORE_RESET_MIN, EDGES, 0, 0);
    after_core_reset(map, EDGES, "reset in intake");

    queue_trace(CLAIM_A);
    start_run(CLAIM_A);
    start_feeder(CLAIM_A, FEED_NOW, 1, 0);
    wait_chals(1, "claim_a");
    clk_tick(700);
    core_reset_in_run(3 * CORE_RESET_MIN, CLAIM_B, 0, 2);
    after_core_reset(map, CLAIM_B, "reset in round 2");

    queue_trace(GROUP7);
    poly_block_at = 0;
    start_run(GROUP7);
    start_feeder(GROUP7, FEED_NOW, 1, 0);
    wait_poly_valid("group7");
    clk_tick(30);
    core_reset_in_run(CORE_RESET_MIN, MIXED, 2, 0);
    after_core_reset(map, MIXED, "reset with beats waiting");

    core_reset_in_drop(EDGES, CLAIM_A);
    after_core_reset(map, CLAIM_A, "reset in a drop");

    queue_trace(WORKLOAD);
    chal_hold = 1;
    start_run(WORKLOAD);
    start_feeder(WORKLOAD, FEED_NOW, 1, 0);
    wait_beats(3, "workload");
    wait_chal_ready("workload");
    clk_tick(20);
    core_reset_in_run(CORE_RESET_MIN, EDGES, 0, 2);
    check_status_zero("reset waiting for a challenge");
    start_run(EDGES);
    poly_force = DONT_CARE;
    start_feeder(EDGES, FEED_NOW, 2, 0);
    wait_beats(5, "edges after reset");
    expect_read(ADDR_MAP, map, 1'b0, "GROUP_MAP after five resets");
  endtask

  // ----------------------------------------------------------------------
  // reset_apb_race: rst_n falls in every clk cycle of an access to the core
  // ----------------------------------------------------------------------

  function automatic logic [31:0] other_map(logic [31:0] map);
    logic [31:0] map_a = map_of(32'h0123_4567);
    logic [31:0] map_b = map_of(32'h6305_2741);
    return (map == map_a) ? map_b : map_a;
  endfunction

  // kind 0 reads STATUS, 1 writes START, 2 writes GROUP_MAP
  task automatic core_access(input int kind, input logic [31:0] map,
                             output logic [31:0] rdata, output bit error, output bit abandoned);
    case (kind)
      0:       apb_access(1'b0, ADDR_STATUS, '0, rdata, error, abandoned);
      1:       apb_access(1'b1, ADDR_CTRL, 32'h1, rdata, error, abandoned);
      default: apb_access(1'b1, ADDR_MAP, map, rdata, error, abandoned);
    endcase
  endtask

  // rst_n falls offset clk periods after the setup phase, for the minimum length
  task automatic race_access(input int kind, input logic [31:0] map, input int offset,
                             output logic [31:0] rdata, output bit error, output bit abandoned,
                             output real fall, output real rise);
    real target;
    int  lead = 4 + int'($ceil(-offset * clk_period / PCLK_PERIOD));

    // the access has its setup phase at pclk edge lead + 2 from here
    if (lead < 4)
      lead = 4;
    @(posedge pclk);
    target = $realtime + (lead + 2) * PCLK_PERIOD + offset * clk_period;
    fork
      begin
        repeat (lead) @(posedge pclk);
        core_access(kind, map, rdata, error, abandoned);
      end
      begin
        #(target - $realtime);
        @(posedge clk);
        #(control_delay);
        fall  = $realtime;
        rst_n = 1'b0;
        repeat (CORE_RESET_MIN) @(posedge clk);
        #(control_delay);
        rst_n = 1'b1;
        rise  = $realtime;
      end
    join
  endtask

  task automatic race_step(int kind, int offset);
    logic [31:0] wvalue = other_map(race_map);
    logic [31:0] rdata;
    bit          error;
    bit          abandoned;
    real         fall   = 0.0;
    real         rise   = 0.0;
    bit          must_ok;
    bit          must_fail;

    if (kind == 1)
      arm_run(WORKLOAD);
    race_access(kind, wvalue, offset, rdata, error, abandoned, fall, rise);

    // The pclk side sees a change of the core reset a pclk period after it
    // at the earliest, and 4 clk edges plus 2 pclk periods after it at the
    // latest. PSLVERR is required when the setup and enable phases both
    // find the core in reset, OKAY when the fall comes too late to be seen.
    must_ok   = fall >= apb_end_time - PCLK_PERIOD;
    must_fail = fall <= apb_setup_time - 4.0 * clk_period - 2.0 * PCLK_PERIOD - 5.0 &&
                rise >= apb_setup_time + PCLK_PERIOD + 2.0;
    if (abandoned)
      fail("access abandoned");
    if (must_ok && error)
      fail($sformatf("kind %0d: PSLVERR with rst_n falling %0.3f ns after the setup phase, access ended at %0.3f ns",
                     kind, fall - apb_setup_time, apb_end_time - apb_setup_time));
    if (must_fail && !error)
      fail($sformatf("kind %0d: OKAY with rst_n falling %0.3f ns before the setup phase",
                     kind, apb_setup_time - fall));
    if (error && rdata !== '0)
      fail("PRDATA not 0 with PSLVERR");
    if (kind == 0 && rdata !== '0)
      fail($sformatf("STATUS of an idle core reads %h", rdata));
    if (error) begin
      if (race_error == 0)
        race_first = offset;
      race_last = offset;
      race_error++;
    end else begin
      race_okay++;
    end

    wait_ns(CORE_SETTLE_NS);
    if (kind == 2) begin
      if (!error)
        race_map = wvalue;
      expect_read(ADDR_MAP, race_map, 1'b0, "GROUP_MAP after a write that met rst_n");
    end
  endtask

  task automatic test_reset_apb_race();
    logic [31:0] rdata;
    bit          error;
    int          last_offset;
    string       names [3] = '{"STATUS read", "START", "GROUP_MAP write"};

    // length of one access to the core
    apb_read(ADDR_STATUS, rdata, error);
    if (error || rdata !== '0)
      fail("STATUS of an idle core");
    last_offset = int'((apb_end_time - apb_setup_time) / clk_period) + 3;
    $display("reset_apb_race: access length %0.3f ns, rst_n falls from %0d to %0d clk periods after the setup phase",
             apb_end_time - apb_setup_time, -CORE_RESET_MIN - 2, last_offset);

    // idle beats on offer throughout: no reset may leave a run behind
    for (int i = 0; i < 8; i++)
      queue_trace(WORKLOAD);
    poly_force = 1;

    for (int kind = 0; kind < 3; kind++) begin
      race_okay  = 0;
      race_error = 0;
      for (int offset = -CORE_RESET_MIN - 2; offset <= last_offset; offset += race_stride) begin
        if (trace_queue.size() < BEATS)
          queue_trace(WORKLOAD);
        race_step(kind, offset);
      end
      $display("reset_apb_race: %s, %0d OKAY, %0d PSLVERR from offset %0d to %0d",
               names[kind], race_okay, race_error, race_first, race_last);
      if (race_okay == 0 || race_error == 0)
        fail($sformatf("%s: sweep gives one outcome only", names[kind]));
    end

    check_status_zero("after the sweep");
    sources_reset();
    queue_trace(MIXED);
    start_run(MIXED);
    start_feeder(MIXED, FEED_NOW, 1, 0);
    wait_beats(3, "START after the sweep");
  endtask

  // ----------------------------------------------------------------------
  // reset_run_race: rst_n falls in every clk cycle of an access in a run
  // ----------------------------------------------------------------------

  // The trace is offered in one cycle of ten, so the run is still in intake
  // (STATUS 0x001) when the access reaches the core.
  task automatic start_slow_run();
    queue_trace(WORKLOAD);
    trace_gap_pct = 90;
    start_run(WORKLOAD);
  endtask

  // A wrong answer is counted and shown rather than ending the test, so that
  // one run lists every offset that misses.
  task automatic run_race_step(int kind, int offset, string what);
    logic [31:0] wvalue = other_map(race_map);
    logic [31:0] rdata;
    logic [31:0] map;
    bit          error;
    bit          map_error;
    bit          abandoned;
    real         fall   = 0.0;
    real         rise   = 0.0;
    real         delay;
    string       wrong  = "";

    start_slow_run();
    race_access(kind, wvalue, offset, rdata, error, abandoned, fall, rise);
    sources_reset();
    delay = fall - apb_setup_time;

    // answer of the access
    if (abandoned)
      wrong = "access abandoned";
    else if (error && rdata !== '0)
      wrong = $sformatf("PSLVERR with PRDATA %h", rdata);
    else if (kind != 0 && !error)
      wrong = "OKAY";
    else if (kind == 0 && !error && rdata !== 32'h001)
      wrong = $sformatf("OKAY with PRDATA %h", rdata);

    wait_ns(CORE_SETTLE_NS);
    check_status_zero({what, ", STATUS after the reset"});
    if (kind == 2) begin
      apb_read(ADDR_MAP, map, map_error);
      if (map_error)
        fail("GROUP_MAP read gives PSLVERR");
      if (map !== race_map)
        wrong = {wrong, (wrong == "") ? "" : ", ", $sformatf("GROUP_MAP %h, was %h", map, race_map)};
      race_map = map;
    end

    if (error)
      race_error++;
    else
      race_okay++;
    if (wrong != "") begin
      race_wrong++;
      $display("reset_run_race: %s, offset %0d, rst_n fell %0.3f ns after the setup phase: %s",
               what, offset, delay, wrong);
    end
  endtask

  task automatic test_reset_run_race();
    logic [31:0] rdata;
    logic [31:0] expected;
    bit          error;
    bit          abandoned;
    real         length = 0.0;
    int          last_offset;
    int          wrong [3];
    string       names [3] = '{"STATUS read", "START", "GROUP_MAP write"};

    // answers and length of each access in a run
    start_slow_run();
    for (int kind = 0; kind < 3; kind++) begin
      expected = (kind == 0) ? 32'h001 : 32'h000;
      core_access(kind, other_map(race_map), rdata, error, abandoned);
      if (abandoned || error !== (kind != 0) || rdata !== expected)
        fail($sformatf("%s in a run gives PSLVERR %b, PRDATA %h", names[kind], error, rdata));
      if (apb_end_time - apb_setup_time > length)
        length = apb_end_time - apb_setup_time;
    end
    expect_read(ADDR_MAP, race_map, 1'b0, "GROUP_MAP after a write in a run");
    core_reset_pulse(CORE_RESET_MIN);
    sources_reset();
    wait_ns(CORE_SETTLE_NS);
    last_offset = int'(length / clk_period) + 3;
    $display("reset_run_race: access length %0.3f ns in a run, rst_n falls from 0 to %0d clk periods after the setup phase",
             length, last_offset);

    for (int kind = 0; kind < 3; kind++) begin
      race_okay  = 0;
      race_error = 0;
      race_wrong = 0;
      for (int offset = 0; offset <= last_offset; offset += race_stride)
        run_race_step(kind, offset, names[kind]);
      wrong[kind] = race_wrong;
      $display("reset_run_race: %s, %0d OKAY, %0d PSLVERR, %0d wrong",
               names[kind], race_okay, race_error, race_wrong);
    end
    if (wrong.sum() > 0)
      fail($sformatf("wrong answers with rst_n in the access: %0d STATUS read, %0d START, %0d GROUP_MAP write",
                     wrong[0], wrong[1], wrong[2]));

    check_status_zero("after the sweep");
    queue_trace(MIXED);
    start_run(MIXED);
    start_feeder(MIXED, FEED_NOW, 1, 0);
    wait_beats(3, "START after the sweep");
  endtask

  // ----------------------------------------------------------------------
  // reset_apb: presetn alone, both resets, and both during START
  // ----------------------------------------------------------------------

  task automatic test_reset_apb();
    logic [31:0] rotate = map_of(32'h6305_2741);
    logic [31:0] rdata;
    bit          error;
    bit          abandoned;

    // presetn alone, while a STATUS read waits for the core
    expect_write(ADDR_MAP, rotate, 1'b0, "rotated map");
    queue_trace(MIXED);
    start_run(MIXED);
    chal_hold = 2;
    start_feeder(MIXED, FEED_NOW, 1, 0);
    wait_beats(5, "round 2");
    wait_chal_ready("round 2");
    fork
      apb_access(1'b0, ADDR_STATUS, '0, rdata, error, abandoned);
      apb_reset_in_access();
    join
    if (!abandoned)
      fail("STATUS read not abandoned at presetn");
    expect_read(ADDR_MAP, MAP_IDENTITY, 1'b0, "GROUP_MAP after presetn");
    check_status(1, 0, 0, 2, 2, "STATUS after presetn");
    chal_hold = 0;
    wait_beats(13, "round 6");
    apb_reset_pulse(APB_RESET_MIN);
    wait_done("mixed across presetn");
    expect_read(ADDR_MAP, MAP_IDENTITY, 1'b0, "GROUP_MAP after the run");
    check_status(0, 1, 0, DONT_CARE, DONT_CARE, "after the run across presetn");

    // both resets in a run
    expect_write(ADDR_MAP, rotate, 1'b0, "rotated map");
    queue_trace(EDGES);
    start_run(EDGES);
    start_feeder(EDGES, FEED_NOW, 1, 0);
    wait_chals(1, "edges");
    clk_tick(900);
    both_resets();
    sources_reset();
    check_status_zero("after both resets");
    expect_read(ADDR_MAP, MAP_IDENTITY, 1'b0, "GROUP_MAP after both resets");
    full_run(CLAIM_A, FEED_NOW, "claim_a after both resets");

    // both resets while START waits for its acknowledge, rst_n first and presetn first
    for (int order = 0; order < 2; order++) begin
      queue_trace(MIXED);
      arm_run(MIXED);
      fork
        apb_access(1'b1, ADDR_CTRL, 32'h1, rdata, error, abandoned);
        apb_reset_in_access();
        begin
          repeat (2) @(posedge pclk);
          #(order * 1.2 * PCLK_PERIOD);
          core_reset_pulse(CORE_RESET_MIN);
        end
      join
      if (!abandoned)
        fail($sformatf("START ended with PSLVERR %b before the resets", error));
      wait_ns(CORE_SETTLE_NS);
      clk_tick(1200);
      check_status_zero("after both resets during START");
      expect_write(ADDR_MAP, rotate, 1'b0, "GROUP_MAP write after both resets");
      expect_read(ADDR_MAP, rotate, 1'b0, "GROUP_MAP after both resets");
      sources_reset();
    end
    queue_trace(GROUP7);
    start_run(GROUP7);
    start_feeder(GROUP7, FEED_NOW, 1, 0);
    wait_beats(3, "START after both resets");
  endtask

  // ----------------------------------------------------------------------
  // registers: map, local accesses, core in reset, presetn timing
  // ----------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] reverse = map_of(32'h0123_4567);
    logic [31:0] corners = map_of(32'h0653_4217);
    logic [11:0] unmapped [7] = '{12'h010, 12'h014, 12'h01C, 12'h100, 12'h40C, 12'h808, 12'hFFC};
    logic [31:0] rdata;
    bit          error;
    bit          abandoned;

    for (int a = 0; a < 4; a++) begin
      expect_read(ADDR_ID | 12'(a), ID_VALUE, 1'b0, "ID");
      expect_read(ADDR_CTRL | 12'(a), 32'h0, 1'b0, "CTRL");
      expect_read(ADDR_MAP | 12'(a), MAP_IDENTITY, 1'b0, "GROUP_MAP");
    end
    expect_read(ADDR_STATUS + 3, 32'h0, 1'b0, "STATUS");
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, 1'b1, "unmapped read");
      expect_write(unmapped[i], (i % 2 == 1) ? reverse : 32'h1, 1'b1, "unmapped write");
    end
    expect_read(ADDR_MAP, MAP_IDENTITY, 1'b0, "GROUP_MAP after unmapped writes");

    // CTRL without START, with a trace on offer
    queue_trace(MIXED);
    expect_write(ADDR_CTRL, 32'h0, 1'b0, "CTRL 0");
    expect_write(ADDR_CTRL + 2, 32'hFFFF_FFFE, 1'b0, "CTRL without START");
    clk_tick(200);
    check_status_zero("after CTRL without START");

    expect_write(ADDR_MAP + 1, {8'hC3, corners[23:0]}, 1'b0, "map with bits 31:24 set");
    expect_read(ADDR_MAP, corners, 1'b0, "bits 31:24 read as 0");
    expect_write(ADDR_MAP, 32'h0000_0000, 1'b1, "all groups in bank 0");
    expect_write(ADDR_MAP, map_of(32'h0653_4211), 1'b1, "bank 1 twice");
    expect_write(ADDR_MAP, 32'hFFFF_FFFF, 1'b1, "all ones");
    expect_read(ADDR_MAP, corners, 1'b0, "GROUP_MAP after bad writes");

    // accesses while the core is in reset
    clk_tick();
    rst_n = 1'b0;
    wait_ns(CORE_SETTLE_NS);
    expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID, core in reset");
    expect_read(ADDR_CTRL, 32'h0, 1'b0, "CTRL, core in reset");
    expect_read(ADDR_MAP, corners, 1'b0, "GROUP_MAP, core in reset");
    expect_write(ADDR_CTRL, 32'h0, 1'b0, "CTRL 0, core in reset");
    expect_read(ADDR_STATUS, 32'h0, 1'b1, "STATUS, core in reset");
    expect_write(ADDR_CTRL, 32'h1, 1'b1, "START, core in reset");
    expect_write(ADDR_MAP, reverse, 1'b1, "GROUP_MAP write, core in reset");
    expect_read(ADDR_MAP, corners, 1'b0, "GROUP_MAP after a write in reset");
    clk_tick();
    rst_n = 1'b1;
    wait_ns(CORE_SETTLE_NS);
    check_status_zero("after a long rst_n");
    if (trace_queue.size() != BEATS)
      fail("a run started while the core was in reset");

    // presetn while a STATUS read waits for the core, then an access at edge 3
    fork
      apb_access(1'b0, ADDR_STATUS, '0, rdata, error, abandoned);
      apb_reset_in_access();
    join
    if (!abandoned)
      fail("STATUS read not abandoned at presetn");
    expect_read(ADDR_MAP, MAP_IDENTITY, 1'b0, "GROUP_MAP at edge 3 after presetn");
    check_status_zero("after presetn");
    apb_reset_pulse(APB_RESET_MIN);
    expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID at edge 3 after presetn");
    apb_reset_pulse(APB_RESET_MIN);
    expect_write(ADDR_MAP, reverse, 1'b0, "GROUP_MAP write at edge 3 after presetn");
    expect_read(ADDR_MAP, reverse, 1'b0, "GROUP_MAP after presetn");

    start_run(MIXED);
    start_feeder(MIXED, FEED_NOW, 1, 0);
    wait_beats(3, "START after register checks");
  endtask

  // ----------------------------------------------------------------------
  // test_mode: resets follow their pins, function unchanged
  // ----------------------------------------------------------------------

  task automatic test_test_mode();
    expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID in test mode");
    check_status_zero("idle in test mode");
    queue_trace(CLAIM_A);
    start_run(CLAIM_A);
    start_feeder(CLAIM_A, FEED_NOW, 1, 0);
    wait_beats(5, "claim_a in test mode");
    clk_tick(100);
    core_reset_in_run(CORE_RESET_MIN, GROUP7, 2, 0);
    check_status_zero("after rst_n in test mode");
    start_run(GROUP7);
    poly_force = DONT_CARE;
    start_feeder(GROUP7, FEED_NOW, 2, 0);
    wait_beats(5, "group7 in test mode");
  endtask

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------

  initial begin : main
    real fraction;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("race_stride=%d", race_stride));
    void'($value$plusargs("period_ns=%f", clk_period));
    if (clk_period <= 0.0 || race_stride < 1)
      fail("bad plusargs");
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    control_delay = 0.1 * clk_period;
    drive_delay = 0.3 * clk_period;

    // pclk rises away from the clk edges at the start, in a different phase for each seed
    pclk_phase = 1.0 + (seed * 1.618034 - $floor(seed * 1.618034)) * 8.0;
    fraction = pclk_phase / clk_period - $floor(pclk_phase / clk_period);
    if (fraction < 0.25 || fraction > 0.75)
      pclk_phase += 0.5 * clk_period;
    test_mode = test_name == "test_mode";
    $display("%s: seed %0d, clk %0.4f ns, pclk phase %0.3f ns", test_name, seed, clk_period, pclk_phase);

    if (!(test_name inside {"basic", "workload", "backpressure", "groupmap", "claim", "errors",
                             "reset_core", "reset_apb_race", "reset_run_race", "reset_apb", "registers",
                             "test_mode"}))
      fail({"unknown test ", test_name});
    load_vectors();
    fork
      clk_gen();
      pclk_gen();
      trace_driver();
      chal_driver();
      poly_driver();
      apb_server();
    join_none

    // both resets at their minimum lengths
    fork
      begin
        repeat (APB_RESET_MIN) @(posedge pclk);
        #(APB_DRIVE);
        presetn = 1'b1;
      end
      begin
        repeat (CORE_RESET_MIN) @(posedge clk);
        #(control_delay);
        rst_n = 1'b1;
      end
    join
    wait_ns(CORE_SETTLE_NS);

    tests_go = 1'b1;
  end

  // The run ends by stopping the clocks rather than by $finish, whose
  // message would follow BENCH PASS as the last line.
  task automatic bench_pass();
    clocks_on = 1'b0;
    #(2.0 * PCLK_PERIOD);
    $display("cycles %0d, trace beats %0d, dropped %0d", clk_edges, trace_taken, dropped_beats);
    $display("BENCH PASS");
  endtask

  // One process a test: Verilator inlines every task, and a single process
  // holding all tests takes many minutes to compile.
  initial begin wait (tests_go); if (test_name == "basic")          begin test_basic();          bench_pass(); end end
  initial begin wait (tests_go); if (test_name == "workload")       begin test_workload();       bench_pass(); end end
  initial begin wait (tests_go); if (test_name == "backpressure")   begin test_backpressure();   bench_pass(); end end
  initial begin wait (tests_go); if (test_name == "groupmap")       begin test_groupmap();       bench_pass(); end end
  initial begin wait (tests_go); if (test_name == "claim")          begin test_claim();          bench_pass(); end end
  initial begin wait (tests_go); if (test_name == "errors")         begin test_errors();         bench_pass(); end end
  initial begin wait (tests_go); if (test_name == "reset_core")     begin test_reset_core();     bench_pass(); end end
  initial begin wait (tests_go); if (test_name == "reset_apb_race") begin test_reset_apb_race(); bench_pass(); end end
  initial begin wait (tests_go); if (test_name == "reset_run_race") begin test_reset_run_race(); bench_pass(); end end
  initial begin wait (tests_go); if (test_name == "reset_apb")      begin test_reset_apb();      bench_pass(); end end
  initial begin wait (tests_go); if (test_name == "registers")      begin test_registers();      bench_pass(); end end
  initial begin wait (tests_go); if (test_name == "test_mode")      begin test_test_mode();      bench_pass(); end end

endmodule
