// Self-checking top-level testbench of msr_top
module msr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Sizes and limits
  localparam int NUM_BEAMS = 6;
  localparam int NUM_ELEMENTS = 8;
  localparam int NUM_WEIGHTS = NUM_BEAMS * NUM_ELEMENTS;
  localparam int NUM_COUNTERS = 12;
  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_APB_LINES = 8192;
  localparam int MAX_REPLIES = 8192;
  localparam int LATENCY_LIMIT = 1200;
  localparam int PENDING_LIMIT = 1024;
  localparam int PAUSE_CYCLES = 1500;
  localparam int SNAPSHOT_SPACING = 12;
  localparam int APB_TIMEOUT_CYCLES = 1000;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int SETTLE_APB_CYCLES = 40;
  localparam real APB_PERIOD_NS = 20.0;

  // Register map
  localparam logic [31:0] ID_VALUE = 32'h4D53_5201;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COMMIT = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_DEADLINE = 12'h018;
  localparam logic [11:0] ADDR_CNT_CLEAR = 12'h01C;
  localparam logic [11:0] ADDR_THRESH = 12'h020;
  localparam logic [11:0] ADDR_COUNTERS = 12'h040;
  localparam logic [11:0] ADDR_WEIGHT = 12'h100;
  localparam int COUNTER_SNAPSHOTS = 0;
  localparam int COUNTER_LOST = 1;
  localparam int COUNTER_LATE = 9;
  localparam logic [31:0] DEADLINE_RESET = 32'd72;
  localparam logic [6:0] IRQ_LOST = 7'h02;

  // Ports
  logic         core_clk;
  logic         core_rst_n;
  logic         apb_clk;
  logic         apb_rst_n;
  logic         smp_valid;
  logic [127:0] smp_data;
  logic         smp_tsync;
  logic         rpl_tvalid;
  logic         rpl_tready;
  logic [63:0]  rpl_tdata;
  logic         rpl_tlast;
  logic         irq;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  msr_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .smp_tsync   (smp_tsync),
    .rpl_tvalid  (rpl_tvalid),
    .rpl_tready  (rpl_tready),
    .rpl_tdata   (rpl_tdata),
    .rpl_tlast   (rpl_tlast),
    .irq         (irq),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run state
  string test_name;
  string cases_dir;
  real core_period_ns;
  int unsigned seed;
  longint unsigned core_cycle;
  longint unsigned watchdog_limit;
  bit outputs_armed;
  int core_low_cycles;
  int apb_low_cycles;
  bit apb_answered;
  int apb_completions;

  // BENCH FAIL goes out before $error, because Verilator stops at the first $error
  task automatic fail(input string message);
    $display("BENCH FAIL %s at %0.1f ns, core cycle %0d: %s", test_name, $realtime, core_cycle, message);
    $error("%s", message);
    $finish;
  endtask

  function automatic int unsigned next_random(input int unsigned state);
    int unsigned value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic string counter_name(input int index);
    case (index)
      0: return "SNAPSHOTS";
      1: return "LOST_SNAPSHOTS";
      2: return "DETECTIONS";
      3: return "DROPPED_NO_SLOT";
      4: return "DROPPED_LOAD";
      5: return "OVERWRITTEN";
      6: return "CRC_FAILED";
      7: return "CORRECTED";
      8: return "MERGED";
      9: return "LATE_COPIES";
      10: return "UNMERGED";
      default: return "REPLIES_SENT";
    endcase
  endfunction

  function automatic logic [11:0] thresh_address(input int beam);
    return ADDR_THRESH + 12'(4 * beam);
  endfunction

  function automatic logic [11:0] weight_address(input int index);
    return ADDR_WEIGHT + 12'(32 * (index / NUM_ELEMENTS)) + 12'(4 * (index % NUM_ELEMENTS));
  endfunction

  // Writable bits of each read-write setting, zero for anything else
  function automatic logic [31:0] setting_mask(input logic [11:0] address);
    if (address == ADDR_CTRL)
      return 32'h1;
    if (address == ADDR_IRQ_ENABLE)
      return 32'h7F;
    if (address == ADDR_DEADLINE)
      return 32'h3FF;
    for (int beam = 0; beam < NUM_BEAMS; beam++)
      if (address == thresh_address(beam))
        return 32'hFFF;
    return 32'h0;
  endfunction

  // Clocks. The bench changes every input on the falling edge of its clock, because Verilator lets an input
  // that changes on the rising edge reach flops behind a clock gate in the same edge.
  initial begin : core_clock
    string text;
    core_period_ns = 10.0;
    if ($value$plusargs("period_ns=%s", text))
      core_period_ns = text.atoreal();
    core_clk = 1'b0;
    if (core_period_ns > 0.0)
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // apb_clk starts 3.7 ns late so that its edges stay clear of core_clk's
  initial begin : apb_clock
    apb_clk = 1'b0;
    #3.7;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge core_clk)
    if (core_cycle > watchdog_limit)
      fail($sformatf("watchdog: test still running after %0d core cycles", core_cycle));

  // Control outputs known once the first reset has acted
  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_low_cycles++;
    else
      core_low_cycles = 0;
    if (outputs_armed && $isunknown({rpl_tvalid, irq}))
      fail($sformatf("unknown control output: rpl_tvalid %b, irq %b", rpl_tvalid, irq));
    if (core_low_cycles >= 2 && (rpl_tvalid || irq))
      fail($sformatf("core in reset but rpl_tvalid %b, irq %b", rpl_tvalid, irq));
  end

  // APB completer rules. An access phase that is held after its apb_pready must not see a second one.
  always @(posedge apb_clk) begin
    if (!apb_rst_n)
      apb_low_cycles++;
    else
      apb_low_cycles = 0;
    if (outputs_armed && $isunknown({apb_pready, apb_pslverr}))
      fail($sformatf("unknown APB output: apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
    if (outputs_armed && (apb_pready || apb_pslverr) && !(apb_psel && apb_penable))
      fail($sformatf("apb_pready %b, apb_pslverr %b outside an access phase (psel %b, penable %b)",
                     apb_pready, apb_pslverr, apb_psel, apb_penable));
    if (apb_low_cycles >= 2 && (apb_pready || apb_pslverr))
      fail($sformatf("APB in reset but apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
    if (!(apb_psel && apb_penable)) begin
      apb_answered = 1'b0;
    end else if (apb_pready) begin
      if (apb_answered)
        fail($sformatf("apb_pready again in an access phase of %03h that had already completed", apb_paddr));
      apb_answered = 1'b1;
      apb_completions++;
    end
  end

  // Scenario data
  logic [31:0]  case_info [8];
  logic [151:0] samples [MAX_SAMPLES];
  logic [79:0]  apb_lines [MAX_APB_LINES];
  logic [223:0] expected [MAX_REPLIES];
  logic [19:0]  counters_expected [NUM_COUNTERS];
  string case_name;
  int sample_count;
  int apb_count;
  int expect_count;
  int drain_cycles;
  longint unsigned valid_cycle [MAX_SAMPLES];
  bit reply_seen [MAX_REPLIES];

  // Case progress
  bit setup_done;
  bit samples_done;
  bit case_abort;
  int snapshots_driven;
  longint unsigned case_start_cycle;
  longint unsigned last_valid_cycle;
  logic [15:0] counters_read [NUM_COUNTERS];
  logic [31:0] settings [logic [11:0]];
  bit interrupts_written;
  bit apb_reset_wanted;
  int apb_reset_snapshot;
  bit apb_reset_done;

  // Reply checking
  bit check_latency;
  longint unsigned worst_latency;
  int isolated_replies;
  int replies_received;

  // Lines that hold anything but white space
  function automatic int count_lines(input string path);
    int handle;
    int lines;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    lines = 0;
    while ($fgets(text, handle) > 0)
      for (int i = 0; i < text.len(); i++)
        if (!(text[i] inside {" ", "\t", "\r", "\n"})) begin
          lines++;
          break;
        end
    $fclose(handle);
    return lines;
  endfunction

  task automatic check_file(input string folder, input string file, input int lines);
    int found;
    found = count_lines({folder, "/", file});
    if (found < 0)
      fail($sformatf("cannot open %s/%s", folder, file));
    if (found != lines)
      fail($sformatf("%s/%s has %0d lines, expected %0d", folder, file, found, lines));
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {cases_dir, "/", name};
    check_file(folder, "info.hex", 8);
    check_file(folder, "counters.hex", NUM_COUNTERS);
    case_name = name;
    for (int i = 0; i < 8; i++)
      case_info[i] = 'x;
    $readmemh({folder, "/info.hex"}, case_info);
    if ($isunknown(case_info[4]))
      fail($sformatf("case %s: info.hex has fewer than 8 lines", name));
    sample_count = int'(case_info[0]);
    apb_count = int'(case_info[1]);
    expect_count = int'(case_info[2]);
    drain_cycles = int'(case_info[3]);
    if (case_info[4] != NUM_BEAMS)
      fail($sformatf("case %s was made for %0d beams, the design has %0d", name, case_info[4], NUM_BEAMS));
    if (sample_count < 1 || sample_count > MAX_SAMPLES || apb_count > MAX_APB_LINES || expect_count > MAX_REPLIES)
      fail($sformatf("case %s: %0d samples, %0d APB lines, %0d replies exceed the bench's arrays",
                     name, sample_count, apb_count, expect_count));
    check_file(folder, "samples.hex", sample_count);
    check_file(folder, "apb.hex", apb_count);
    check_file(folder, "expect.hex", expect_count);
    $readmemh({folder, "/samples.hex"}, samples, 0, sample_count - 1);
    if (apb_count > 0)
      $readmemh({folder, "/apb.hex"}, apb_lines, 0, apb_count - 1);
    if (expect_count > 0)
      $readmemh({folder, "/expect.hex"}, expected, 0, expect_count - 1);
    for (int i = 0; i < NUM_COUNTERS; i++)
      counters_expected[i] = 'x;
    $readmemh({folder, "/counters.hex"}, counters_expected);
    for (int i = 0; i < NUM_COUNTERS; i++)
      if ($isunknown(counters_expected[i]))
        fail($sformatf("case %s: counters.hex line %0d is missing or unreadable", name, i));
    for (int i = 0; i < sample_count; i++)
      if ($isunknown(samples[i]))
        fail($sformatf("case %s: samples.hex line %0d is missing or unreadable", name, i));
    for (int i = 0; i < apb_count; i++)
      if ($isunknown(apb_lines[i]))
        fail($sformatf("case %s: apb.hex line %0d is missing or unreadable", name, i));
    for (int i = 0; i < expect_count; i++) begin
      if ($isunknown(expected[i]))
        fail($sformatf("case %s: expect.hex line %0d is missing or unreadable", name, i));
      reply_seen[i] = 1'b0;
    end
    $display("case %s: %0d snapshots, %0d APB accesses, %0d replies, %0d drain cycles, seed %0d",
             name, sample_count, apb_count, expect_count, drain_cycles, case_info[5]);
  endtask

  // Reply stream sink
  typedef enum int {READY_ALWAYS, READY_PATTERN, READY_HOLD} ready_mode_t;
  ready_mode_t ready_mode;
  int unsigned ready_state;
  int stall_left;
  logic [63:0] sink_beats [3];
  int sink_count;
  bit sink_first_seen;
  longint unsigned sink_first_cycle;
  bit sink_held;
  logic [63:0] sink_held_data;
  logic sink_held_last;
  bit core_reset_event;
  int discarded_beats;
  bit cut_armed;
  bit cut_started;
  int stalled_cycles;
  int stall_run;
  int longest_stall;

  // Ready toggles at random, and a beat on offer starts a stall of 20 to 275 cycles one time in eight
  always @(negedge core_clk) begin
    case (ready_mode)
      READY_ALWAYS:
        rpl_tready <= 1'b1;
      READY_HOLD:
        rpl_tready <= 1'b0;
      default: begin
        ready_state = next_random(ready_state);
        if (stall_left > 0) begin
          stall_left--;
          rpl_tready <= 1'b0;
        end else if (rpl_tvalid && ready_state[6:4] == 3'd0) begin
          stall_left = 20 + int'(ready_state[31:24]);
          rpl_tready <= 1'b0;
        end else begin
          rpl_tready <= ready_state[0];
        end
      end
    endcase
  end

  always @(negedge core_rst_n)
    core_reset_event = 1'b1;

  always @(posedge core_clk) begin
    if (!core_rst_n || core_reset_event) begin
      // DR-3: the sink resets with core_rst_n and drops a cut reply
      core_reset_event = 1'b0;
      if (sink_count != 0)
        $display("sink: core reset discards %0d beat(s) of a cut reply", sink_count);
      discarded_beats += sink_count;
      sink_count = 0;
      sink_first_seen = 1'b0;
      sink_held = 1'b0;
    end else begin
      if (sink_held) begin
        if (!rpl_tvalid)
          fail("rpl_tvalid fell before its beat was taken");
        if (rpl_tdata !== sink_held_data || rpl_tlast !== sink_held_last)
          fail($sformatf("beat changed while stalled: %016h tlast %b became %016h tlast %b",
                         sink_held_data, sink_held_last, rpl_tdata, rpl_tlast));
      end
      stall_run = sink_held ? stall_run + 1 : 0;
      if (stall_run > longest_stall)
        longest_stall = stall_run;
      sink_held = 1'b0;
      if (rpl_tvalid) begin
        if ($isunknown({rpl_tdata, rpl_tlast}))
          fail($sformatf("unknown bits in a valid beat: %016h tlast %b", rpl_tdata, rpl_tlast));
        if (!sink_first_seen && sink_count == 0) begin
          sink_first_seen = 1'b1;
          sink_first_cycle = core_cycle;
        end
        if (rpl_tready) begin
          if (rpl_tlast != (sink_count == 2))
            fail($sformatf("rpl_tlast %b on beat %0d of a reply, it belongs on beat 2 only", rpl_tlast, sink_count));
          sink_beats[sink_count] = rpl_tdata;
          sink_count++;
          if (cut_armed) begin
            cut_armed = 1'b0;
            cut_started = 1'b1;
            ready_mode = READY_HOLD;
          end
          if (sink_count == 3) begin
            receive_reply({sink_beats[0], sink_beats[1], sink_beats[2]}, sink_first_cycle);
            sink_count = 0;
            sink_first_seen = 1'b0;
          end
        end else begin
          sink_held = 1'b1;
          sink_held_data = rpl_tdata;
          sink_held_last = rpl_tlast;
          stalled_cycles++;
        end
      end
    end
  end

  function automatic string describe(input logic [191:0] reply);
    logic [63:0] beat1;
    logic [63:0] beat2;
    string length;
    beat1 = reply[127:64];
    beat2 = reply[63:0];
    length = beat1[15] ? "112 bits" : "56 bits";
    if (beat2[7])
      length = {length, ", unmerged"};
    return $sformatf("%016h %016h %016h (DF %0d, address %06h, beam %0d, %0d flips, score %0d, time tag %08h, %s)",
                     reply[191:128], beat1, beat2, beat2[4:0], beat2[31:8], beat1[14:12], beat1[11:10],
                     beat1[9:0], beat2[63:32], length);
  endfunction

  function automatic string expect_flags(input int index);
    string flags;
    flags = "";
    if (expected[index][223])
      flags = {flags, " isolated"};
    if (expected[index][222])
      flags = {flags, " optional"};
    if (reply_seen[index])
      flags = {flags, " received"};
    return flags;
  endfunction

  // Expected replies that share the received reply's address or first beat, else the next ones due
  task automatic show_candidates(input logic [191:0] reply);
    int shown;
    shown = 0;
    for (int i = 0; i < expect_count && shown < 8; i++)
      if (expected[i][31:8] == reply[31:8] || expected[i][191:128] == reply[191:128]) begin
        $display("  expected %0d%s, last chip at snapshot %0d: %s", i, expect_flags(i), expected[i][221:192],
                 describe(expected[i][191:0]));
        $display("    differs from the received reply in %016h %016h %016h", expected[i][191:128] ^ reply[191:128],
                 expected[i][127:64] ^ reply[127:64], expected[i][63:0] ^ reply[63:0]);
        shown++;
      end
    for (int i = 0; i < expect_count && shown < 4; i++)
      if (!reply_seen[i] && expected[i][31:8] != reply[31:8] && expected[i][191:128] != reply[191:128]) begin
        $display("  expected %0d%s, last chip at snapshot %0d: %s", i, expect_flags(i), expected[i][221:192],
                 describe(expected[i][191:0]));
        shown++;
      end
  endtask

  task automatic receive_reply(input logic [191:0] reply, input longint unsigned first_cycle);
    int index;
    int line;
    bit again;
    longint unsigned latency;
    index = -1;
    again = 1'b0;
    for (int i = 0; i < expect_count; i++)
      if (expected[i][191:0] == reply) begin
        if (!reply_seen[i]) begin
          index = i;
          break;
        end
        again = 1'b1;
      end
    if (index < 0) begin
      $display("  received at core cycle %0d: %s", first_cycle, describe(reply));
      show_candidates(reply);
      fail(again ? "a reply arrived twice" : expect_count == 0 ? "a reply outside any case" :
           $sformatf("a reply that case %s does not expect", case_name));
    end
    reply_seen[index] = 1'b1;
    replies_received++;
    line = int'(expected[index][221:192]);
    if (line >= sample_count || line >= snapshots_driven)
      fail($sformatf("reply %0d arrived before its last chip (snapshot %0d) was driven: %s", index, line, describe(reply)));
    if (expected[index][223] && check_latency) begin
      latency = first_cycle - valid_cycle[line];
      isolated_replies++;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > longint'(LATENCY_LIMIT))
        fail($sformatf("reply %0d left %0d cycles after its last chip, the limit is %0d: %s",
                       index, latency, LATENCY_LIMIT, describe(reply)));
    end
  endtask

  task automatic check_missing();
    int missing;
    missing = 0;
    for (int i = 0; i < expect_count; i++)
      if (!reply_seen[i] && !expected[i][222]) begin
        if (missing < 8)
          $display("  missing %0d%s, last chip at snapshot %0d: %s", i, expect_flags(i), expected[i][221:192],
                   describe(expected[i][191:0]));
        missing++;
      end
    if (missing > 0)
      fail($sformatf("%0d expected replies of case %s never arrived", missing, case_name));
    if (sink_count != 0)
      fail($sformatf("the stream stopped after %0d beats of a reply", sink_count));
  endtask

  // APB manager
  real access_setup_ns;
  real access_done_ns;
  int apb_hold_cycles;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input logic [2:0] protection, input bit start_now,
                              output logic [31:0] read_data, output logic error, output bit aborted);
    int waited;
    int completions;
    aborted = 1'b0;
    error = 1'b0;
    read_data = '0;
    if (!start_now)
      @(negedge apb_clk);
    completions = apb_completions;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : 32'h0;
    apb_pstrb <= write ? strobe : 4'h0;
    apb_pprot <= protection;
    // A setup phase in the last cycle of an APB reset goes on to its access phase like any other
    @(posedge apb_clk);
    access_setup_ns = $realtime;
    @(negedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready)
        break;
      waited++;
      // DR-1: an access must end even when the core is held in reset
      if (waited > APB_TIMEOUT_CYCLES)
        fail($sformatf("APB %0s of %03h hangs: no apb_pready after %0d cycles",
                       write ? "write" : "read", address, waited));
    end
    access_done_ns = $realtime;
    if (!aborted) begin
      error = apb_pslverr;
      read_data = apb_prdata;
      if (!write && $isunknown(apb_prdata))
        fail($sformatf("APB read of %03h returned unknown bits %h", address, apb_prdata));
      repeat (apb_hold_cycles) @(posedge apb_clk);
    end
    @(negedge apb_clk);
    if (!aborted && apb_completions != completions + 1)
      fail($sformatf("APB %0s of %03h completed %0d times", write ? "write" : "read", address,
                     apb_completions - completions));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_pstrb <= 4'h0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    bit aborted;
    apb_transfer(1'b1, address, data, 4'hF, 3'b000, 1'b0, unused, error, aborted);
    if (aborted)
      fail($sformatf("APB write of %03h cut by an APB reset", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    bit aborted;
    apb_transfer(1'b0, address, 32'h0, 4'h0, 3'b000, 1'b0, data, error, aborted);
    if (aborted)
      fail($sformatf("APB read of %03h cut by an APB reset", address));
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic error;
    apb_write(address, data, error);
    if (error)
      fail($sformatf("write of %08h to %03h ended with apb_pslverr", data, address));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("read of %0s (%03h) ended with apb_pslverr", what, address));
    if (data !== value)
      fail($sformatf("%0s (%03h) reads %08h, expected %08h", what, address, data, value));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("read of %03h ended with apb_pslverr", address));
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input string what);
    logic [31:0] unused;
    logic error;
    bit aborted;
    apb_transfer(1'b1, address, data, strobe, 3'b000, 1'b0, unused, error, aborted);
    if (!error)
      fail($sformatf("%0s: write of %08h to %03h with strobe %b completed without apb_pslverr",
                     what, data, address, strobe));
  endtask

  task automatic read_refused(input logic [11:0] address, input string what);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (!error)
      fail($sformatf("%0s: read of %03h completed without apb_pslverr", what, address));
    if (data !== 32'h0)
      fail($sformatf("%0s: failed read of %03h returned %08h, not 0", what, address, data));
  endtask

  // Resets
  task automatic settle_apb(input int cycles);
    repeat (cycles) @(negedge apb_clk);
  endtask

  // Case driving
  task automatic drive_samples();
    longint unsigned previous;
    longint unsigned target;
    longint unsigned reset_start;
    longint unsigned reset_end;
    logic [151:0] word;
    int unsigned noise;
    noise = seed ^ 32'h5A5A_0F0F;
    @(negedge core_clk);
    previous = core_cycle;
    case_start_cycle = core_cycle;
    for (int line = 0; line < sample_count && !case_abort; line++) begin
      word = samples[line];
      if (word[151:136] == 16'd0)
        fail($sformatf("samples.hex line %0d has a gap of 0", line));
      target = previous + longint'(word[151:136]);
      reset_start = target - 30;
      reset_end = target - 30 + longint'(CORE_RESET_CYCLES);
      if (word[135] && word[151:136] < 16'd31)
        fail($sformatf("samples.hex line %0d asks for a core reset with a gap of only %0d", line, word[151:136]));
      while (core_cycle < target && !case_abort) begin
        // Idle data changes every cycle, so only smp_valid may pick it up
        noise = next_random(noise);
        smp_valid <= 1'b0;
        smp_tsync <= 1'b0;
        smp_data <= {4{noise}};
        if (word[135]) begin
          if (core_cycle == reset_start)
            settings.delete();
          core_rst_n = !(core_cycle >= reset_start && core_cycle < reset_end);
        end
        @(negedge core_clk);
      end
      if (case_abort)
        break;
      if (word[151:136] >= 16'(PAUSE_CYCLES) && ready_mode == READY_ALWAYS)
        check_paused_replies(line);
      smp_valid <= 1'b1;
      smp_data <= word[127:0];
      smp_tsync <= word[132];
      valid_cycle[line] = core_cycle;
      @(negedge core_clk);
      snapshots_driven = line + 1;
      last_valid_cycle = target;
      previous = target;
    end
    smp_valid <= 1'b0;
    smp_tsync <= 1'b0;
    samples_done = 1'b1;
  endtask

  // A reply reaches the merge within LATENCY_LIMIT cycles of its last chip and waits at most PENDING_LIMIT
  // more, so the replies of chips older than both must be out by the end of a pause in the stream
  task automatic check_paused_replies(input int line);
    longint unsigned waited;
    for (int i = 0; i < expect_count; i++) begin
      if (expected[i][222] || reply_seen[i] || int'(expected[i][221:192]) >= line)
        continue;
      waited = core_cycle - valid_cycle[expected[i][221:192]];
      if (waited > longint'(LATENCY_LIMIT + PENDING_LIMIT + 8))
        fail($sformatf("reply %0d still not sent %0d cycles after its last chip, with the stream stopped: %s",
                       i, waited, describe(expected[i][191:0])));
    end
  endtask

  // An APB reset between two accesses of the case, then an access in the first cycle after its release
  task automatic apb_reset_in_traffic();
    logic [31:0] data;
    logic error;
    bit aborted;
    apb_reset_done = 1'b1;
    $display("APB reset after snapshot %0d, core cycle %0d, with %0d settings to read back",
             snapshots_driven, core_cycle, settings.num());
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    settle_apb(8);
    apb_rst_n = 1'b1;
    apb_transfer(1'b0, ADDR_ID, 32'h0, 4'h0, 3'b000, 1'b1, data, error, aborted);
    if (aborted || error || data !== ID_VALUE)
      fail($sformatf("read of ID in the first cycle after an APB reset: data %08h, pslverr %b", data, error));
    // The core keeps its settings through an APB reset
    foreach (settings[address])
      read_check(address, settings[address], "setting after an APB reset");
  endtask

  task automatic run_apb_lines();
    logic [79:0] line;
    int index;
    int op;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic error;
    for (int i = 0; i < apb_count && !case_abort; i++) begin
      line = apb_lines[i];
      index = int'(line[79:56]);
      op = int'(line[55:52]);
      address = line[43:32];
      value = line[31:0];
      if (index > 0 && !setup_done)
        setup_done = 1'b1;
      if (index == 0 && setup_done)
        fail($sformatf("apb.hex line %0d: snapshot index 0 after lines of later snapshots", i));
      if (index > 0)
        wait (snapshots_driven > index || case_abort || samples_done);
      if (case_abort)
        break;
      if (apb_reset_snapshot > 0 && !apb_reset_done && index >= apb_reset_snapshot)
        apb_reset_in_traffic();
      case (op)
        1: apb_write(address, value, error);
        2, 3: apb_read(address, data, error);
        default: fail($sformatf("apb.hex line %0d: unknown op %0d", i, op));
      endcase
      if (case_abort)
        break;
      if (error !== line[48])
        fail($sformatf("apb.hex line %0d: %0s of %03h ended with apb_pslverr %b, expected %b",
                       i, op == 1 ? "write" : "read", address, error, line[48]));
      if (op == 2 && data !== value)
        fail($sformatf("apb.hex line %0d: read of %03h returned %08h, expected %08h", i, address, data, value));
      if (op == 1 && !error && setting_mask(address) != 0)
        settings[address] = value & setting_mask(address);
      if (op == 1 && (address == ADDR_IRQ_STATUS || address == ADDR_IRQ_ENABLE))
        interrupts_written = 1'b1;
    end
    setup_done = 1'b1;
    if (apb_reset_snapshot > 0 && !apb_reset_done && !case_abort) begin
      wait (snapshots_driven > apb_reset_snapshot || samples_done);
      apb_reset_in_traffic();
    end
  endtask

  task automatic read_counters();
    logic [31:0] data;
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      read_value(ADDR_COUNTERS + 12'(4 * i), data);
      if (data[31:16] != 16'h0)
        fail($sformatf("%0s reads %08h, its upper 16 bits must be zero", counter_name(i), data));
      counters_read[i] = data[15:0];
    end
  endtask

  task automatic check_counters();
    read_counters();
    for (int i = 0; i < NUM_COUNTERS; i++)
      if (counters_expected[i][16] && counters_read[i] != counters_expected[i][15:0])
        fail($sformatf("case %s: %0s reads %0d, expected %0d", case_name, counter_name(i),
                       counters_read[i], counters_expected[i][15:0]));
  endtask

  // Each sticky status bit is set exactly when its counters moved, and irq follows each enable alone
  task automatic check_interrupts();
    logic [6:0] events;
    logic [31:0] data;
    events[0] = counters_read[11] != 0;
    events[1] = counters_read[1] != 0;
    events[2] = counters_read[3] != 0 || counters_read[4] != 0;
    events[3] = counters_read[5] != 0;
    events[4] = counters_read[9] != 0;
    events[5] = counters_read[10] != 0;
    events[6] = counters_read[6] != 0;
    read_check(ADDR_IRQ_STATUS, {25'h0, events}, $sformatf("IRQ_STATUS at the end of case %s", case_name));
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      write_ok(ADDR_IRQ_ENABLE, 32'h1 << bit_index);
      check_irq(events[bit_index], $sformatf("with IRQ_ENABLE bit %0d alone", bit_index));
    end
    write_ok(ADDR_IRQ_ENABLE, 32'h7F);
    write_ok(ADDR_IRQ_STATUS, {25'h0, events});
    read_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing every event");
    check_irq(1'b0, "after clearing every event");
    write_ok(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // One pass of a case. Returns early, without the final checks, when case_abort cuts it
  task automatic run_case(input string name);
    longint unsigned span;
    load_case(name);
    setup_done = 1'b0;
    samples_done = 1'b0;
    case_abort = 1'b0;
    snapshots_driven = 0;
    apb_reset_done = 1'b0;
    apb_reset_snapshot = apb_reset_wanted ? sample_count / 2 : 0;
    settings.delete();
    interrupts_written = 1'b0;
    replies_received = 0;
    stalled_cycles = 0;
    longest_stall = 0;
    span = longint'(drain_cycles) + 40 * longint'(apb_count) + 20000;
    for (int i = 0; i < sample_count; i++)
      span += longint'(samples[i][151:136]);
    watchdog_limit = core_cycle + span;
    fork
      run_apb_lines();
      begin
        wait (setup_done);
        drive_samples();
      end
    join
    if (case_abort)
      return;
    // The sink takes every beat while the case drains
    ready_mode = READY_ALWAYS;
    while (core_cycle < last_valid_cycle + longint'(drain_cycles))
      @(negedge core_clk);
    check_counters();
    if (!interrupts_written)
      check_interrupts();
    check_missing();
    $display("case %s: %0d replies matched, counters checked, %0d core cycles", name, replies_received,
             core_cycle - case_start_cycle);
    if (stalled_cycles > 0)
      $display("sink: a beat waited in %0d cycles, the longest stall %0d cycles", stalled_cycles, longest_stall);
  endtask

  // Directed snapshots, kept to the same acceptance rule as the design
  bit stream_running;
  bit any_accepted;
  longint unsigned last_accepted_cycle;
  int snapshots_accepted;
  int snapshots_lost;
  int unsigned stream_noise;

  task automatic send_snapshot();
    stream_noise = next_random(stream_noise);
    smp_valid <= 1'b1;
    smp_data <= {stream_noise, ~stream_noise, stream_noise ^ 32'h3C3C_A5A5, stream_noise + 32'd1};
    if (!any_accepted || core_cycle - last_accepted_cycle >= longint'(SNAPSHOT_SPACING)) begin
      any_accepted = 1'b1;
      last_accepted_cycle = core_cycle;
      snapshots_accepted++;
    end else begin
      snapshots_lost++;
    end
    @(negedge core_clk);
    smp_valid <= 1'b0;
  endtask

  task automatic send_snapshots(input int count, input int gap);
    @(negedge core_clk);
    for (int i = 0; i < count; i++) begin
      send_snapshot();
      repeat (gap - 1) @(negedge core_clk);
    end
  endtask

  task automatic run_stream(input int gap);
    @(negedge core_clk);
    while (stream_running) begin
      send_snapshot();
      repeat (gap - 1) @(negedge core_clk);
    end
  endtask

  task automatic forget_snapshots();
    any_accepted = 1'b0;
    snapshots_accepted = 0;
    snapshots_lost = 0;
  endtask

  // Tests
  task automatic test_case_run(input string name);
    check_latency = 1'b1;
    run_case(name);
  endtask

  // A second case in the same run starts from a core reset, as the model does
  task automatic restart_core();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    settle_apb(SETTLE_APB_CYCLES);
  endtask

  task automatic test_case_pair(input string first, input string second);
    test_case_run(first);
    restart_core();
    test_case_run(second);
  endtask

  task automatic test_workload();
    check_latency = 1'b1;
    run_case("workload");
    // DR-6: late copies are counted, and counters.hex holds LATE_COPIES at zero
    if (isolated_replies == 0)
      fail("the workload has no isolated reply, so its latency cannot be measured");
    $display("FIGURE decode_latency_cycles %0d", worst_latency);
    $display("FIGURE lost_snapshots %0d", counters_read[COUNTER_LOST]);
    $display("FIGURE late_copies %0d", counters_read[COUNTER_LATE]);
  endtask

  task automatic test_backpressure(input string name);
    check_latency = 1'b0;
    ready_mode = READY_PATTERN;
    // DR-3: stall a reply after its first beat, reset the core under it, then run the case whole
    cut_armed = 1'b1;
    cut_started = 1'b0;
    fork
      run_case(name);
      begin
        wait (cut_started || samples_done);
        if (cut_started) begin
          repeat (16) @(negedge core_clk);
          if (!rpl_tvalid)
            fail("rpl_tvalid fell during a stall in mid-reply");
          case_abort = 1'b1;
          discarded_beats = 0;
          @(negedge core_clk);
          core_rst_n = 1'b0;
          repeat (CORE_RESET_CYCLES) @(negedge core_clk);
          core_rst_n = 1'b1;
          if (discarded_beats == 0)
            fail("the core reset in mid-reply left no cut beats in the sink");
        end
      end
    join
    if (!cut_started)
      fail($sformatf("case %s sent no reply to cut", name));
    cut_armed = 1'b0;
    settle_apb(SETTLE_APB_CYCLES);
    $display("core reset in mid-reply done, running case %s under backpressure", name);
    ready_mode = READY_PATTERN;
    run_case(name);
  endtask

  // The stream is held twice, from a tenth of the case's lines to two fifths and from three fifths to nine
  // tenths, so that replies and their slots pile up behind it
  task automatic test_held_stream(input string name);
    check_latency = 1'b0;
    ready_mode = READY_ALWAYS;
    fork
      run_case(name);
      begin
        @(negedge core_clk);
        wait (setup_done);
        hold_stream(sample_count / 10, sample_count * 2 / 5);
        hold_stream(sample_count * 3 / 5, sample_count * 9 / 10);
      end
    join
  endtask

  task automatic hold_stream(input int first, input int last);
    wait (snapshots_driven >= first);
    ready_mode = READY_HOLD;
    $display("stream held at snapshot %0d", snapshots_driven);
    wait (snapshots_driven >= last);
    ready_mode = READY_ALWAYS;
    $display("stream released at snapshot %0d, a beat has waited in %0d cycles", snapshots_driven, stalled_cycles);
  endtask

  // DR-1, DR-2, R2-1: a core reset placed before, during and after each phase of an access. The access must
  // end, an access that overlaps the reset must end with apb_pslverr, and a read must carry either the
  // register or, with apb_pslverr, zero.
  task automatic sweep_core_reset(input bit write, input real pulse_ns, input real first_ns, input real last_ns,
                                  input real step_ns);
    localparam logic [31:0] WRITTEN = 32'h0000_0A5C;
    int lead_cycles;
    int steps;
    real offset;
    real reset_start;
    real reset_end;
    real setup_ns;
    real done_ns;
    logic [31:0] data;
    logic [31:0] after;
    logic error;
    bit aborted;
    bit must_fail;
    bit must_pass;
    int refused;
    refused = 0;
    lead_cycles = int'(-first_ns / APB_PERIOD_NS) + 2;
    steps = int'((last_ns - first_ns) / step_ns) + 1;
    for (int step = 0; step < steps; step++) begin
      offset = first_ns + step * step_ns;
      @(negedge apb_clk);
      fork
        begin
          // The setup phase is sampled half a period after the access is driven
          #(lead_cycles * APB_PERIOD_NS + APB_PERIOD_NS / 2.0 + offset);
          core_rst_n = 1'b0;
          reset_start = $realtime;
          #(pulse_ns);
          core_rst_n = 1'b1;
          reset_end = $realtime;
        end
        begin
          settle_apb(lead_cycles);
          if (write)
            apb_transfer(1'b1, thresh_address(3), WRITTEN, 4'hF, 3'b000, 1'b1, data, error, aborted);
          else
            apb_transfer(1'b0, ADDR_ID, 32'h0, 4'h0, 3'b000, 1'b1, data, error, aborted);
          setup_ns = access_setup_ns;
          done_ns = access_done_ns;
        end
      join
      refused += int'(error);
      // The reset synchroniser asserts at once and two stages follow it, so the bridge ends an access in
      // progress within four apb_clk cycles, the last one being the bench's sampling edge
      if (reset_start >= setup_ns && reset_start < done_ns && done_ns - reset_start > 4.0 * APB_PERIOD_NS)
        fail($sformatf("%0s ended %0.1f ns after a core reset that began during it (access %0.1f to %0.1f ns)",
                       write ? "write" : "read", done_ns - reset_start, setup_ns, done_ns));
      must_fail = reset_start <= done_ns - 5 * APB_PERIOD_NS && reset_end >= setup_ns;
      must_pass = reset_start > done_ns || reset_end < setup_ns - 20 * APB_PERIOD_NS;
      if (must_fail && !error)
        fail($sformatf("%0s with core reset from %0.1f to %0.1f ns, access %0.1f to %0.1f ns, ended without apb_pslverr",
                       write ? "write" : "read", reset_start, reset_end, setup_ns, done_ns));
      if (must_pass && error)
        fail($sformatf("%0s clear of a core reset (%0.1f to %0.1f ns, access %0.1f to %0.1f ns) ended with apb_pslverr",
                       write ? "write" : "read", reset_start, reset_end, setup_ns, done_ns));
      if (!write && error && data !== 32'h0)
        fail($sformatf("read of ID failed across a core reset but returned %08h", data));
      if (!write && !error && data !== ID_VALUE)
        fail($sformatf("read of ID across a core reset (%0.1f to %0.1f ns, access %0.1f to %0.1f ns) returned %08h without apb_pslverr",
                       reset_start, reset_end, setup_ns, done_ns, data));
      settle_apb(SETTLE_APB_CYCLES);
      read_value(thresh_address(3), after);
      if (write) begin
        if (error && after !== 32'h0)
          fail($sformatf("write refused across a core reset left THRESH[3] at %08h", after));
        if (!error && after !== 32'h0 && after !== WRITTEN)
          fail($sformatf("write across a core reset left THRESH[3] at %08h", after));
        if (must_pass && reset_end < setup_ns && after !== WRITTEN)
          fail($sformatf("write after a core reset left THRESH[3] at %08h", after));
      end else if (after !== 32'h0) begin
        fail($sformatf("THRESH[3] reads %08h after a core reset", after));
      end
    end
    $display("core reset of %0.1f ns swept over %0d %0ss, %0d ended with apb_pslverr", pulse_ns, steps,
             write ? "write" : "read", refused);
  endtask

  // An access driven in the same instant as a core reset's release, at several phases of both clocks
  task automatic core_release_access();
    localparam logic [31:0] WRITTEN = 32'h0000_0C35;
    logic [31:0] data;
    logic error;
    bit aborted;
    for (int phase = 0; phase < 8; phase++) begin
      @(negedge apb_clk);
      core_rst_n = 1'b0;
      #(200.0 + phase * 2.6 + 0.3);
      core_rst_n = 1'b1;
      apb_transfer(1'b1, thresh_address(2), WRITTEN, 4'hF, 3'b000, 1'b1, data, error, aborted);
      settle_apb(SETTLE_APB_CYCLES);
      read_value(thresh_address(2), data);
      if (data !== (error ? 32'h0 : WRITTEN))
        fail($sformatf("write in the first cycle after a core reset ended with pslverr %b, THRESH[2] reads %08h",
                       error, data));
      @(negedge apb_clk);
      core_rst_n = 1'b0;
      #(200.0 + phase * 2.6 + 1.7);
      core_rst_n = 1'b1;
      apb_transfer(1'b0, ADDR_ID, 32'h0, 4'h0, 3'b000, 1'b1, data, error, aborted);
      if (data !== (error ? 32'h0 : ID_VALUE))
        fail($sformatf("read of ID in the first cycle after a core reset: data %08h, pslverr %b", data, error));
      settle_apb(SETTLE_APB_CYCLES);
    end
  endtask

  // An access whose setup phase is the last apb_clk cycle of a core reset is refused, once, and has no effect
  task automatic core_reset_last_cycle_access();
    logic [31:0] data;
    logic error;
    bit aborted;
    for (int phase = 0; phase < 4; phase++) begin
      @(negedge apb_clk);
      core_rst_n = 1'b0;
      settle_apb(10);
      fork
        apb_transfer(phase[0], phase[0] ? thresh_address(4) : ADDR_ID, 32'h0000_0B17, phase[0] ? 4'hF : 4'h0,
                     3'b000, 1'b1, data, error, aborted);
        begin
          @(posedge apb_clk);
          #(0.7 + phase * 4.1);
          core_rst_n = 1'b1;
        end
      join
      if (aborted || !error || (!phase[0] && data !== 32'h0))
        fail($sformatf("%0s with its setup phase in the last cycle of a core reset: data %08h, pslverr %b",
                       phase[0] ? "write" : "read", data, error));
      settle_apb(SETTLE_APB_CYCLES);
      read_check(thresh_address(4), 32'h0, "THRESH[4] after a write in the last cycle of a core reset");
    end
  endtask

  // R2-1: the release of a core reset reaches the bridge through four apb_clk stages. Writes set up on the
  // first four edges after core_rst_n rises are refused, and one on the sixth lands.
  task automatic core_release_edges();
    logic [31:0] data;
    logic error;
    bit aborted;
    for (int edge_index = 1; edge_index <= 6; edge_index++) begin
      if (edge_index == 5)
        continue;
      @(negedge apb_clk);
      core_rst_n = 1'b0;
      settle_apb(4);
      @(posedge apb_clk);
      #1.3;
      core_rst_n = 1'b1;
      repeat (edge_index - 1) @(posedge apb_clk);
      @(negedge apb_clk);
      apb_transfer(1'b1, thresh_address(1), 32'h0000_0300 + 32'(edge_index), 4'hF, 3'b000, 1'b1, data, error,
                   aborted);
      if (error != (edge_index <= 4))
        fail($sformatf("write set up on apb_clk edge %0d after a core reset ended with pslverr %b", edge_index, error));
      settle_apb(SETTLE_APB_CYCLES);
      read_check(thresh_address(1), error ? 32'h0 : 32'h0000_0300 + 32'(edge_index),
                 $sformatf("THRESH[1] after a write on apb_clk edge %0d after a core reset", edge_index));
    end
  endtask

  task automatic test_reset();
    check_latency = 1'b1;
    run_case("reset");
    watchdog_limit = core_cycle + 400000;
    sweep_core_reset(1'b0, 200.0, -700.3, 299.7, 6.5);
    sweep_core_reset(1'b1, 200.0, -700.3, 299.7, 13.0);
    // DR-1: a core reset shorter than an apb_clk cycle must still end the access
    sweep_core_reset(1'b0, 1.5 * core_period_ns, -100.3, 299.7, 6.5);
    core_release_access();
    core_reset_last_cycle_access();
    core_release_edges();
    read_check(ADDR_ID, ID_VALUE, "ID after the reset sweeps");
  endtask

  // DR-2: an APB reset swept across a write's capture edge and acknowledge window. The write lands whole or
  // not at all, never at a half-cleared address or value, and lands for sure once apb_pready was seen.
  task automatic sweep_apb_reset_write();
    localparam logic [31:0] BEFORE = 32'h0000_03C6;
    localparam logic [31:0] AFTER = 32'h0000_0A5F;
    logic [11:0] neighbours [5];
    logic [31:0] neighbour_values [5];
    logic [31:0] data;
    logic error;
    bit aborted;
    real offset;
    int landed;
    landed = 0;
    // Every address that a half-cleared 034 can reach, except ID and IRQ_STATUS
    neighbours[0] = ADDR_CTRL;
    neighbours[1] = ADDR_IRQ_ENABLE;
    neighbours[2] = thresh_address(0);
    neighbours[3] = thresh_address(1);
    neighbours[4] = thresh_address(4);
    neighbour_values = '{32'h0, 32'h0, 32'h0000_0123, 32'h0000_0456, 32'h0000_0789};
    for (int i = 0; i < 5; i++)
      write_ok(neighbours[i], neighbour_values[i]);
    write_ok(thresh_address(5), BEFORE);
    for (int step = 0; step < 90; step++) begin
      offset = -9.35 + step * 3.7;
      @(negedge apb_clk);
      fork
        begin
          #(APB_PERIOD_NS / 2.0 + offset);
          apb_rst_n = 1'b0;
          #(50.0 + (step % 4) * 17.0);
          apb_rst_n = 1'b1;
        end
        apb_transfer(1'b1, thresh_address(5), AFTER, 4'hF, 3'b000, 1'b1, data, error, aborted);
      join
      settle_apb(20);
      read_value(thresh_address(5), data);
      if (!aborted && (error || data !== AFTER))
        fail($sformatf("write completed before an APB reset (offset %0.1f ns) but THRESH[5] reads %08h, pslverr %b",
                       offset, data, error));
      if (data !== AFTER && data !== BEFORE)
        fail($sformatf("APB reset %0.1f ns after the setup edge left THRESH[5] at %08h, neither %08h nor %08h",
                       offset, data, BEFORE, AFTER));
      for (int i = 0; i < 5; i++)
        read_check(neighbours[i], neighbour_values[i], "register near THRESH[5] after an APB reset");
      landed += int'(data == AFTER);
      write_ok(thresh_address(5), BEFORE);
    end
    $display("APB reset swept over 90 writes, %0d landed", landed);
  endtask

  // Weight tables as software sees them
  logic [15:0] weight_table [2][NUM_WEIGHTS];
  bit active_bank;

  task automatic weight_write(input int index, input logic [15:0] value);
    write_ok(weight_address(index), {16'h0, value});
    weight_table[!active_bank][index] = value;
  endtask

  task automatic weight_check(input int index);
    read_check(weight_address(index), {16'h0, weight_table[!active_bank][index]},
               $sformatf("WEIGHT[%0d][%0d] of the inactive table %0d", index / NUM_ELEMENTS, index % NUM_ELEMENTS,
                         !active_bank));
  endtask

  task automatic commit_check();
    logic [31:0] data;
    write_ok(ADDR_COMMIT, 32'h1);
    active_bank = !active_bank;
    // DR-8: the commit's write completes after the flip
    read_value(ADDR_STATUS, data);
    if (data[0] !== active_bank)
      fail($sformatf("STATUS reads %08h right after COMMIT, the active table should be %0d", data, active_bank));
  endtask

  task automatic fill_weights(input int unsigned base);
    int unsigned value;
    value = base;
    for (int i = 0; i < NUM_WEIGHTS; i++) begin
      value = next_random(value);
      weight_write(i, value[15:0]);
    end
  endtask

  // DR-2: the same sweep on COMMIT. A commit flips the tables once or not at all, and once for sure when the
  // write completed before the APB reset.
  task automatic sweep_apb_reset_commit();
    logic [31:0] data;
    logic error;
    bit aborted;
    real offset;
    bit flipped;
    int flips;
    flips = 0;
    read_value(ADDR_STATUS, data);
    active_bank = data[0];
    fill_weights(32'h1357_9BDF);
    commit_check();
    fill_weights(32'h2468_ACE0);
    for (int step = 0; step < 40; step++) begin
      offset = -9.35 + step * 7.9;
      @(negedge apb_clk);
      fork
        begin
          #(APB_PERIOD_NS / 2.0 + offset);
          apb_rst_n = 1'b0;
          #(60.0 + (step % 3) * 23.0);
          apb_rst_n = 1'b1;
        end
        apb_transfer(1'b1, ADDR_COMMIT, 32'h1, 4'hF, 3'b000, 1'b1, data, error, aborted);
      join
      settle_apb(20);
      read_value(ADDR_STATUS, data);
      flipped = data[0] != active_bank;
      if (!aborted && !flipped)
        fail($sformatf("COMMIT completed before an APB reset (offset %0.1f ns) but the tables did not flip", offset));
      flips += int'(flipped);
      active_bank = data[0];
      weight_check(0);
      weight_check(NUM_WEIGHTS - 1);
    end
    $display("APB reset swept over 40 commits, %0d flipped the tables", flips);
  endtask

  // An access driven in the same instant as an APB reset's release must complete normally
  task automatic apb_release_access();
    logic [31:0] data;
    logic error;
    bit aborted;
    for (int phase = 0; phase < 8; phase++) begin
      @(negedge apb_clk);
      apb_rst_n = 1'b0;
      #(80.0 + phase * 2.6 + 0.3);
      apb_rst_n = 1'b1;
      apb_transfer(1'b1, thresh_address(2), 32'h0000_0100 + 32'(phase), 4'hF, 3'b000, 1'b1, data, error, aborted);
      if (aborted || error)
        fail($sformatf("write in the first cycle after an APB reset ended with pslverr %b", error));
      read_check(thresh_address(2), 32'h0000_0100 + 32'(phase), "THRESH[2] written just after an APB reset");
    end
  endtask

  // An access whose setup phase is the last apb_clk cycle of an APB reset is taken in its access phase
  // and completes once
  task automatic apb_reset_last_cycle_access();
    logic [31:0] data;
    logic error;
    bit aborted;
    for (int phase = 0; phase < 4; phase++) begin
      @(negedge apb_clk);
      apb_rst_n = 1'b0;
      settle_apb(4);
      fork
        apb_transfer(1'b1, thresh_address(4), 32'h0000_0200 + 32'(phase), 4'hF, 3'b000, 1'b1, data, error, aborted);
        begin
          @(posedge apb_clk);
          #(0.7 + phase * 4.1);
          apb_rst_n = 1'b1;
        end
      join
      if (aborted || error)
        fail($sformatf("write with its setup phase in the last cycle of an APB reset: aborted %b, pslverr %b",
                       aborted, error));
      read_check(thresh_address(4), 32'h0000_0200 + 32'(phase), "THRESH[4] written in the last cycle of an APB reset");
    end
  endtask

  task automatic test_apb_reset(input string name);
    check_latency = 1'b1;
    // The core keeps running through an APB reset, so the case's replies and counters still hold
    apb_reset_wanted = 1'b1;
    run_case(name);
    apb_reset_wanted = 1'b0;
    watchdog_limit = core_cycle + 400000;
    sweep_apb_reset_write();
    sweep_apb_reset_commit();
    apb_release_access();
    apb_reset_last_cycle_access();
  endtask

  task automatic check_irq(input logic level, input string when);
    repeat (2) @(negedge core_clk);
    if (irq !== level)
      fail($sformatf("irq is %b %0s, expected %b", irq, when, level));
  endtask

  task automatic check_snapshot_counters(input string when);
    read_check(ADDR_COUNTERS + 12'(4 * COUNTER_SNAPSHOTS), 32'(snapshots_accepted), {"SNAPSHOTS ", when});
    read_check(ADDR_COUNTERS + 12'(4 * COUNTER_LOST), 32'(snapshots_lost), {"LOST_SNAPSHOTS ", when});
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    logic error;
    bit aborted;
    logic [11:0] unmapped [10];
    watchdog_limit = core_cycle + 300000;

    // Reset values
    read_check(ADDR_ID, ID_VALUE, "ID");
    read_check(ADDR_CTRL, 32'h0, "CTRL");
    read_value(ADDR_STATUS, data);
    if (data[31:2] != 30'h0 || data[0] !== 1'b0)
      fail($sformatf("STATUS reads %08h after reset", data));
    read_check(ADDR_COMMIT, 32'h0, "COMMIT");
    read_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    read_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    read_check(ADDR_DEADLINE, DEADLINE_RESET, "DEADLINE");
    read_check(ADDR_CNT_CLEAR, 32'h0, "CNT_CLEAR");
    for (int beam = 0; beam < NUM_BEAMS; beam++)
      read_check(thresh_address(beam), 32'h0, $sformatf("THRESH[%0d]", beam));
    for (int i = 0; i < NUM_COUNTERS; i++)
      read_check(ADDR_COUNTERS + 12'(4 * i), 32'h0, counter_name(i));
    for (int i = 0; i < NUM_WEIGHTS; i++) begin
      weight_table[0][i] = 16'h0;
      weight_table[1][i] = 16'h0;
      weight_check(i);
    end
    active_bank = 1'b0;
    for (int poll = 0; poll < 100; poll++) begin
      read_value(ADDR_STATUS, data);
      if (data[1])
        break;
    end
    if (data !== 32'h2)
      fail($sformatf("STATUS reads %08h long after reset, MERGE_READY should be set", data));
    check_irq(1'b0, "after reset");

    // Read-write fields
    write_ok(ADDR_CTRL, 32'hFFFF_FFFF);
    read_check(ADDR_CTRL, 32'h1, "CTRL after writing all ones");
    write_ok(ADDR_CTRL, 32'h0);
    read_check(ADDR_CTRL, 32'h0, "CTRL after writing zero");
    write_ok(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    read_check(ADDR_IRQ_ENABLE, 32'h7F, "IRQ_ENABLE after writing all ones");
    write_ok(ADDR_IRQ_ENABLE, 32'h0);
    write_ok(ADDR_DEADLINE, 32'hFFFF_FFFF);
    read_check(ADDR_DEADLINE, 32'h3FF, "DEADLINE after writing all ones");
    write_ok(ADDR_DEADLINE, 32'h0000_0155);
    read_check(ADDR_DEADLINE, 32'h0000_0155, "DEADLINE");
    write_ok(ADDR_DEADLINE, DEADLINE_RESET);
    for (int beam = 0; beam < NUM_BEAMS; beam++)
      write_ok(thresh_address(beam), 32'hFFFF_F000 | (32'h0A5 << beam));
    for (int beam = 0; beam < NUM_BEAMS; beam++)
      read_check(thresh_address(beam), (32'h0A5 << beam) & 32'hFFF, $sformatf("THRESH[%0d]", beam));
    write_ok(thresh_address(0), 32'hFFFF_FFFF);
    read_check(thresh_address(0), 32'hFFF, "THRESH[0] after writing all ones");
    write_ok(ADDR_COMMIT, 32'h0);
    write_ok(ADDR_COMMIT, 32'h2);
    read_check(ADDR_STATUS, 32'h2, "STATUS after COMMIT writes without bit 0");

    // Weights: reads return the inactive table, and a commit swaps the tables
    for (int i = 0; i < NUM_WEIGHTS; i++)
      weight_write(i, 16'(32'h0101 * i) ^ 16'h8040);
    write_ok(weight_address(0), 32'hFFFF_FFFF);
    weight_table[!active_bank][0] = 16'hFFFF;
    for (int i = 0; i < NUM_WEIGHTS; i++)
      weight_check(i);
    commit_check();
    for (int i = 0; i < NUM_WEIGHTS; i++)
      weight_check(i);
    fill_weights(32'hC0DE_0001);
    for (int i = 0; i < NUM_WEIGHTS; i++)
      weight_check(i);
    commit_check();
    for (int i = 0; i < NUM_WEIGHTS; i++)
      weight_check(i);

    // DR-8: a weight write right after COMMIT goes to the new inactive table, with the stream paused
    for (int round = 0; round < 4; round++) begin
      commit_check();
      weight_write(round, 16'hA000 + 16'(round));
      weight_check(round);
      commit_check();
      weight_check(round);
    end

    // An access phase held past its apb_pready completes once, so a COMMIT flips the tables once
    apb_hold_cycles = 24;
    commit_check();
    weight_check(0);
    read_check(ADDR_ID, ID_VALUE, "ID with its access phase held");
    apb_hold_cycles = 0;

    // DR-8: the same with the stream running, at several phases of the broadcast
    forget_snapshots();
    stream_running = 1'b1;
    fork
      run_stream(SNAPSHOT_SPACING);
      begin
        for (int round = 0; round < 12; round++) begin
          repeat (round % 5) @(negedge core_clk);
          commit_check();
          weight_write(8 + round, 16'hB000 + 16'(round));
          weight_check(8 + round);
          commit_check();
          weight_check(8 + round);
        end
        stream_running = 1'b0;
      end
    join

    // Snapshot counters and the 12-cycle rule
    settle_apb(4);
    send_snapshots(3, SNAPSHOT_SPACING - 1);
    send_snapshots(3, SNAPSHOT_SPACING);
    settle_apb(4);
    check_snapshot_counters("after directed snapshots");
    check_irq(1'b0, "with every interrupt disabled");
    read_check(ADDR_IRQ_STATUS, {25'h0, IRQ_LOST}, "IRQ_STATUS after lost snapshots");

    // Interrupt enable and RW1C status
    write_ok(ADDR_IRQ_ENABLE, {25'h0, ~IRQ_LOST});
    check_irq(1'b0, "with the lost-snapshot interrupt alone disabled");
    write_ok(ADDR_IRQ_ENABLE, {25'h0, IRQ_LOST});
    check_irq(1'b1, "with a lost snapshot pending and enabled");
    write_ok(ADDR_IRQ_STATUS, 32'h0);
    write_ok(ADDR_IRQ_STATUS, {25'h0, ~IRQ_LOST});
    read_check(ADDR_IRQ_STATUS, {25'h0, IRQ_LOST}, "IRQ_STATUS after clearing other bits");
    check_irq(1'b1, "after clearing other status bits");
    write_ok(ADDR_IRQ_STATUS, {25'h0, IRQ_LOST});
    read_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after its write-one-to-clear");
    check_irq(1'b0, "after the status bit was cleared");
    send_snapshots(2, 5);
    settle_apb(2);
    check_irq(1'b1, "after a new lost snapshot");
    write_ok(ADDR_IRQ_ENABLE, 32'h0);
    check_irq(1'b0, "after the enable was cleared");
    read_check(ADDR_IRQ_STATUS, {25'h0, IRQ_LOST}, "IRQ_STATUS after a new lost snapshot");
    write_ok(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    read_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing all ones");

    // APB errors: unmapped, unaligned, read-only and partial strobes, each with no effect
    unmapped = '{12'h038, 12'h03C, 12'h070, 12'h0FC, 12'h1C0, 12'h1FC, 12'h200, 12'h804, 12'h904, 12'hFFC};
    for (int i = 0; i < 10; i++) begin
      read_refused(unmapped[i], "unmapped address");
      write_refused(unmapped[i], 32'hFFFF_FFFF, 4'hF, "unmapped address");
    end
    for (int offset = 1; offset < 4; offset++) begin
      read_refused(ADDR_ID + 12'(offset), "unaligned address");
      read_refused(ADDR_CTRL + 12'(offset), "unaligned address");
      write_refused(ADDR_CTRL + 12'(offset), 32'hFFFF_FFFF, 4'hF, "unaligned address");
      write_refused(ADDR_DEADLINE + 12'(offset), 32'hFFFF_FFFF, 4'hF, "unaligned address");
      write_refused(weight_address(0) + 12'(offset), 32'hFFFF_FFFF, 4'hF, "unaligned address");
    end
    write_refused(ADDR_ID, 32'h0, 4'hF, "read-only register");
    write_refused(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, "read-only register");
    for (int i = 0; i < NUM_COUNTERS; i++)
      write_refused(ADDR_COUNTERS + 12'(4 * i), 32'h0000_FFFF, 4'hF, "read-only counter");
    write_refused(ADDR_CTRL, 32'hFFFF_FFFF, 4'b0001, "partial strobe");
    write_refused(ADDR_CTRL, 32'hFFFF_FFFF, 4'b1110, "partial strobe");
    write_refused(ADDR_DEADLINE, 32'h0000_0001, 4'b0001, "partial strobe");
    write_refused(ADDR_DEADLINE, 32'h0000_0000, 4'b0011, "partial strobe");
    write_refused(ADDR_DEADLINE, 32'h0000_0000, 4'b0000, "partial strobe");
    write_refused(thresh_address(2), 32'h0000_0FFF, 4'b0011, "partial strobe");
    write_refused(weight_address(5), 32'h0000_5555, 4'b0011, "partial strobe");
    write_refused(ADDR_IRQ_ENABLE, 32'h0000_007F, 4'b0111, "partial strobe");
    write_refused(ADDR_COMMIT, 32'h0000_0001, 4'b0001, "partial strobe");
    write_refused(ADDR_CNT_CLEAR, 32'h0, 4'b1000, "partial strobe");
    send_snapshots(2, 3);
    settle_apb(2);
    write_refused(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 4'b0001, "partial strobe");
    read_check(ADDR_ID, ID_VALUE, "ID after refused writes");
    read_check(ADDR_CTRL, 32'h0, "CTRL after refused writes");
    read_check(ADDR_DEADLINE, DEADLINE_RESET, "DEADLINE after refused writes");
    read_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after refused writes");
    read_check(ADDR_IRQ_STATUS, {25'h0, IRQ_LOST}, "IRQ_STATUS after a refused clear");
    read_check(ADDR_STATUS, {30'h0, 1'b1, active_bank}, "STATUS after refused writes");
    for (int beam = 0; beam < NUM_BEAMS; beam++)
      read_check(thresh_address(beam), beam == 0 ? 32'hFFF : (32'h0A5 << beam) & 32'hFFF,
                 $sformatf("THRESH[%0d] after refused writes", beam));
    for (int i = 0; i < NUM_WEIGHTS; i++)
      weight_check(i);
    check_snapshot_counters("after refused writes");

    // APB4 protection bits are not checked
    apb_transfer(1'b1, ADDR_DEADLINE, 32'h0000_0033, 4'hF, 3'b111, 1'b0, data, error, aborted);
    if (error)
      fail("write with apb_pprot 111 ended with apb_pslverr");
    apb_transfer(1'b0, ADDR_DEADLINE, 32'h0, 4'h0, 3'b101, 1'b0, data, error, aborted);
    if (error || data !== 32'h0000_0033)
      fail($sformatf("read with apb_pprot 101 returned %08h, pslverr %b", data, error));

    // CNT_CLEAR zeroes every counter
    write_ok(ADDR_CNT_CLEAR, 32'hDEAD_BEEF);
    for (int i = 0; i < NUM_COUNTERS; i++)
      read_check(ADDR_COUNTERS + 12'(4 * i), 32'h0, {counter_name(i), " after CNT_CLEAR"});
    snapshots_accepted = 0;
    snapshots_lost = 0;
    send_snapshots(2, SNAPSHOT_SPACING);
    settle_apb(2);
    check_snapshot_counters("after CNT_CLEAR");

    // Counters stop at 0xFFFF: smp_valid high in every cycle loses 11 snapshots in 12
    @(negedge core_clk);
    smp_valid <= 1'b1;
    repeat (72000) @(negedge core_clk);
    smp_valid <= 1'b0;
    settle_apb(2);
    snapshots_accepted += 6000;
    read_check(ADDR_COUNTERS + 12'(4 * COUNTER_LOST), 32'h0000_FFFF, "LOST_SNAPSHOTS after 66000 lost snapshots");
    read_check(ADDR_COUNTERS + 12'(4 * COUNTER_SNAPSHOTS), 32'(snapshots_accepted), "SNAPSHOTS after 72000 cycles of smp_valid");

    // A core reset returns every register to its reset value, and the sample port ignores smp_valid meanwhile
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    send_snapshots(2, SNAPSHOT_SPACING);
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    settle_apb(SETTLE_APB_CYCLES);
    read_check(ADDR_CTRL, 32'h0, "CTRL after a core reset");
    read_check(ADDR_DEADLINE, DEADLINE_RESET, "DEADLINE after a core reset");
    read_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after a core reset");
    read_check(thresh_address(1), 32'h0, "THRESH[1] after a core reset");
    for (int i = 0; i < NUM_COUNTERS; i++)
      read_check(ADDR_COUNTERS + 12'(4 * i), 32'h0, {counter_name(i), " after a core reset"});
    read_value(ADDR_STATUS, data);
    if (data[0] !== 1'b0)
      fail($sformatf("STATUS reads %08h after a core reset, table 0 should be active", data));
    for (int i = 0; i < NUM_WEIGHTS; i += 7)
      read_check(weight_address(i), 32'h0, "WEIGHT after a core reset");
  endtask

  // Main sequence
  initial begin : main
    string text;
    test_name = "none";
    cases_dir = "tests/cases";
    seed = 1;
    core_period_ns = 10.0;
    core_cycle <= 0;
    watchdog_limit = 2_000_000;
    outputs_armed = 1'b0;
    core_low_cycles = 0;
    apb_low_cycles = 0;
    apb_answered = 1'b0;
    apb_completions = 0;
    apb_hold_cycles = 0;
    ready_mode = READY_ALWAYS;
    stall_left = 0;
    sink_count = 0;
    sink_first_seen = 1'b0;
    sink_first_cycle = 0;
    sink_held = 1'b0;
    sink_held_data = '0;
    sink_held_last = 1'b0;
    core_reset_event = 1'b0;
    discarded_beats = 0;
    stalled_cycles = 0;
    stall_run = 0;
    longest_stall = 0;
    cut_armed = 1'b0;
    cut_started = 1'b0;
    check_latency = 1'b0;
    worst_latency = 0;
    isolated_replies = 0;
    replies_received = 0;
    sample_count = 0;
    apb_count = 0;
    expect_count = 0;
    drain_cycles = 0;
    snapshots_driven = 0;
    setup_done = 1'b0;
    samples_done = 1'b0;
    case_abort = 1'b0;
    apb_reset_wanted = 1'b0;
    apb_reset_snapshot = 0;
    apb_reset_done = 1'b0;
    stream_running = 1'b0;
    active_bank = 1'b0;
    forget_snapshots();

    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    smp_valid <= 1'b0;
    smp_data <= '0;
    smp_tsync <= 1'b0;
    rpl_tready <= 1'b1;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= '0;
    apb_pwdata <= '0;
    apb_pstrb <= '0;
    apb_pprot <= '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("cases=%s", text))
      cases_dir = text;
    if ($value$plusargs("seed=%s", text))
      seed = text.atoi();
    if ($value$plusargs("period_ns=%s", text))
      core_period_ns = text.atoreal();
    if (seed == 0)
      seed = 1;
    ready_state = seed;
    stream_noise = seed ^ 32'h1234_5678;
    if (!(core_period_ns > 0.0))
      fail("+period_ns must be a positive number of nanoseconds");
    $display("test %s, core_clk period %0.3f ns, seed %0d", test_name, core_period_ns, seed);

    // Both resets from time 0, with outputs judged once the resets have acted
    settle_apb(6);
    outputs_armed = 1'b1;
    apb_rst_n = 1'b1;
    settle_apb(2);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    settle_apb(SETTLE_APB_CYCLES);

    case (test_name)
      "workload": test_workload();
      "overlap": test_case_run("overlap");
      // DR-7: an error in each DF bit, alone and paired with another weak bit
      "correct": test_case_run("correct");
      // R2-2, R2-3: the CRC rules of each format, DF4 from 0x4840D6 and DF11 with a weak bit 0, then
      // thresholds at a preamble's exact score and one above it
      "formats": test_case_pair("formats", "boundary");
      // DR-8: weights written right after a commit, with the stream running and paused
      "commit": test_case_run("commit");
      // DR-6, DR-14, DR-15, R2-4: copies in every beam, merge index collisions, smp_tsync in a reply, short deadline,
      // then replies pending on neighbouring merge indexes, a late copy and a pending reply in a stopped stream
      "merge": test_case_pair("merge", "collide");
      // DR-5: detections past the load bound are dropped and counted, and every admitted reply is decoded,
      // then a short and a long reply on every candidate entry of every slicer
      "load": test_case_pair("load", "entries");
      "lost": test_case_run("lost");
      "backpressure": begin
        test_backpressure("overlap");
        restart_core();
        test_held_stream("stall");
      end
      "reset": test_reset();
      "apb_reset": test_apb_reset("overlap");
      "registers": test_registers();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
