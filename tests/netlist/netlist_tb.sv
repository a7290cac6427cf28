// ==========================================================================
// netlist_tb.sv : checks on the placed netlist of eri_engine
// ==========================================================================
`timescale 1ns/1ps

module netlist_tb;

  // ========================================================================
  // Design ports
  // ========================================================================
  reg          core_clk;
  reg          core_rst_n;
  reg          row_clk;
  reg          row_rst_n;
  reg          apb_clk;
  reg          apb_rst_n;
  reg  [511:0] row_in_data;
  reg  [31:0]  row_in_side;
  wire [511:0] row_out_data;
  wire [31:0]  row_out_side;
  reg          qin_valid;
  reg          qin_last;
  reg  [255:0] qin_data;
  wire         qin_ready;
  wire         iout_valid;
  wire         iout_last;
  wire [127:0] iout_data;
  reg          iout_ready;
  reg  [11:0]  apb_paddr;
  reg          apb_psel;
  reg          apb_penable;
  reg          apb_pwrite;
  reg  [31:0]  apb_pwdata;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  reg          pwr_req;
  wire         pwr_ack;
  reg          test_mode;
  reg          scan_en;
  reg  [10:0]  scan_in;
  wire [10:0]  scan_out;

  eri_engine dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .row_clk      (row_clk),
    .row_rst_n    (row_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .row_in_data  (row_in_data),
    .row_in_side  (row_in_side),
    .row_out_data (row_out_data),
    .row_out_side (row_out_side),
    .qin_valid    (qin_valid),
    .qin_last     (qin_last),
    .qin_data     (qin_data),
    .qin_ready    (qin_ready),
    .iout_valid   (iout_valid),
    .iout_last    (iout_last),
    .iout_data    (iout_data),
    .iout_ready   (iout_ready),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .pwr_req      (pwr_req),
    .pwr_ack      (pwr_ack),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Written with the netlist: force_eri_outputs, release_eri_outputs and
  // aon_flop_state, the QN pins of every always-on flip-flop.
  `include "eri_outputs.svh"
  `include "aon_flops.svh"

  // ========================================================================
  // Registers
  // ========================================================================
  localparam [11:0] REG_ID          = 12'h000;
  localparam [11:0] REG_PWR_STATUS  = 12'h004;
  localparam [11:0] REG_CTRL        = 12'h104;
  localparam [11:0] REG_STATUS      = 12'h108;
  localparam [11:0] REG_TABLE_ADDR  = 12'h10C;
  localparam [11:0] REG_TABLE_DATA  = 12'h110;
  localparam [11:0] REG_QUARTETS    = 12'h11C;
  localparam [11:0] REG_BIST_CTRL   = 12'h120;
  localparam [11:0] REG_BIST_STATUS = 12'h124;

  localparam [31:0] ID_VALUE        = 32'h45524931;

  // ========================================================================
  // Verdicts
  // ========================================================================
  string   test_name;
  int      failures;
  int      passes;

  initial begin
    failures = 0;
    passes   = 0;
  end

  task automatic summary(input bit ok, input string name, input string detail);
    if (ok) begin
      $display("PASS  %s  %s", name, detail);
      passes++;
    end else begin
      $display("FAIL  %s  %s", name, detail);
      failures++;
    end
  endtask

  task automatic verdict(input bit ok, input string name, input string detail);
    summary(ok, name, ok ? detail : $sformatf("%s at %0.3f ns", detail, $realtime));
  endtask

  // A failed step ends the run, because every later check depends on it.
  task automatic stop(input string name, input string detail);
    verdict(1'b0, name, detail);
    finish_run();
  endtask

  task automatic finish_run();
    report_monitors();
    if (failures == 0 && passes > 0) begin
      $display("NETLIST PASS %s, %0d checks", test_name, passes);
    end else begin
      $display("NETLIST FAIL %s, %0d of %0d checks failed", test_name, failures, failures + passes);
      $error("netlist check %s failed", test_name);
    end
    $finish;
  endtask

  // ========================================================================
  // Clocks
  // ========================================================================
  // Functional runs use the nominal periods with drifting phases. Scan
  // shift runs every clock at 10 ns, all rising together.
  real     core_half;
  real     row_half;
  real     apb_half;
  real     core_offset;
  real     row_offset;
  real     apb_offset;

  initial begin
    test_name = "known";
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "scan") begin
      core_half   = 5.0;
      row_half    = 5.0;
      apb_half    = 5.0;
      core_offset = 2.0;
      row_offset  = 2.0;
      apb_offset  = 2.0;
    end else begin
      core_half   = 0.625;
      row_half    = 0.499;
      apb_half    = 5.017;
      core_offset = 0.137;
      row_offset  = 0.419;
      apb_offset  = 2.903;
    end
  end

  initial begin
    core_clk = 1'b0;
    #0.01;
    #(core_offset);
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    row_clk = 1'b0;
    #0.01;
    #(row_offset);
    forever #(row_half) row_clk = ~row_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #0.01;
    #(apb_offset);
    forever #(apb_half) apb_clk = ~apb_clk;
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_apb(input int cycles);
    repeat (cycles) @(posedge apb_clk);
    #1.0;
  endtask

  // ========================================================================
  // Random numbers
  // ========================================================================
  function automatic [31:0] xorshift(input [31:0] value);
    reg [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // ========================================================================
  // Monitors
  // ========================================================================
  // Outputs are sampled on the falling edges, away from the rising edges
  // at which the netlist's flip-flops change.
  bit      known_on;
  bit      off_on;
  longint  known_samples;
  longint  off_samples;
  longint  flop_samples;
  string   known_first;
  string   off_first;
  string   flop_first;

  initial begin
    known_on      = 0;
    off_on        = 0;
    known_samples = 0;
    off_samples   = 0;
    flop_samples  = 0;
    known_first   = "";
    off_first     = "";
    flop_first    = "";
  end

  always @(negedge core_clk) begin
    if (known_on) begin
      known_samples++;
      if (known_first == "" && $isunknown({qin_ready, iout_valid, iout_last}))
        known_first = $sformatf("qin_ready %b iout_valid %b iout_last %b at %0.3f ns",
                                qin_ready, iout_valid, iout_last, $realtime);
      if (known_first == "" && iout_valid === 1'b1 && $isunknown(iout_data))
        known_first = $sformatf("iout_data %032h while valid at %0.3f ns", iout_data, $realtime);
    end
    if (off_on) begin
      off_samples++;
      if (off_first == "" && $isunknown({qin_ready, iout_valid, iout_last, iout_data, scan_out,
                                         apb_prdata, apb_pready, apb_pslverr, pwr_ack,
                                         row_out_data, row_out_side}))
        off_first = $sformatf("an output is unknown at %0.3f ns", $realtime);
      if (off_first == "" && {qin_ready, iout_valid, iout_last, iout_data, scan_out[7:0]} !== '0)
        off_first = $sformatf("switched outputs not clamped at %0.3f ns: qin_ready %b iout_valid %b scan_out %03h",
                              $realtime, qin_ready, iout_valid, scan_out);
    end
  end

  always @(negedge apb_clk) begin
    if (known_on && known_first == "" && $isunknown({apb_pready, apb_pslverr, pwr_ack}))
      known_first = $sformatf("apb_pready %b apb_pslverr %b pwr_ack %b at %0.3f ns",
                              apb_pready, apb_pslverr, pwr_ack, $realtime);
  end

  // always-on flip-flops, on both always-on clocks
  task automatic sample_flops();
    int index;
    flop_samples++;
    if (flop_first == "" && $isunknown(aon_flop_state)) begin
      for (index = 0; index < AON_FLOP_COUNT; index++)
        if ($isunknown(aon_flop_state[index]))
          break;
      flop_first = $sformatf("%s unknown at %0.3f ns", aon_flop_name(index), $realtime);
    end
  endtask

  always @(negedge apb_clk)
    if (off_on)
      sample_flops();

  always @(negedge row_clk)
    if (off_on)
      sample_flops();

  task automatic report_monitors();
    if (known_samples > 0)
      summary(known_first == "", "known/control",
              known_first == "" ? $sformatf("control outputs known in %0d core_clk samples", known_samples)
                                : known_first);
    if (off_samples > 0) begin
      summary(off_first == "", "off/outputs",
              off_first == "" ? $sformatf("every output known and clamped in %0d core_clk samples", off_samples)
                              : off_first);
      summary(flop_first == "", "off/aon_flops",
              flop_first == "" ? $sformatf("%0d always-on flip-flops known in %0d samples", AON_FLOP_COUNT, flop_samples)
                               : flop_first);
    end
    if (row_checked > 0 || row_first != "")
      summary(row_first == "", "row_bus",
              row_first == "" ? $sformatf("%0d words bit-exact two row_clk cycles later", row_checked)
                              : row_first);
  endtask

  // ========================================================================
  // Row bus
  // ========================================================================
  // Inputs change on the falling edge. The word sent at falling edge k is
  // taken at rising edges k+1 and k+2 and seen at falling edge k+2.
  reg  [543:0] row_sent_one;
  reg  [543:0] row_sent_two;
  reg  [31:0]  row_random;
  bit          row_on;
  int          row_armed;
  longint      row_checked;
  string       row_first;

  initial begin
    row_in_data  = '0;
    row_in_side  = '0;
    row_sent_one = '0;
    row_sent_two = '0;
    row_random   = 32'h6D2B79F5;
    row_on       = 0;
    row_armed    = 0;
    row_checked  = 0;
    row_first    = "";
  end

  always @(negedge row_clk) begin
    reg [543:0] word;
    if (row_on && row_armed >= 2) begin
      row_checked++;
      if (row_first == "" && {row_out_side, row_out_data} !== row_sent_two)
        row_first = $sformatf("row_out differs from the word sent two cycles before at %0.3f ns", $realtime);
    end
    for (int part = 0; part < 17; part++) begin
      row_random = xorshift(row_random);
      word[32 * part +: 32] = row_random;
    end
    row_sent_two = row_sent_one;
    row_sent_one = word;
    {row_in_side, row_in_data} = word;
    row_armed = row_on ? row_armed + 1 : 0;
  end

  // ========================================================================
  // APB master
  // ========================================================================
  // Inputs change 1 ns after a rising edge and the answer is sampled on the
  // falling edge.
  task automatic apb_access(input bit write, input [11:0] address, input [31:0] data,
                            output [31:0] read_data, output bit error, output int cycles);
    reg ready;
    @(posedge apb_clk);
    #1.0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    cycles = 1;
    do begin
      @(negedge apb_clk);
      ready     = apb_pready;
      read_data = apb_prdata;
      error     = apb_pslverr;
      @(posedge apb_clk);
      #1.0;
      cycles++;
      if (cycles > 400)
        stop("apb", $sformatf("access to %03h not answered in 400 cycles", address));
    end while (ready !== 1'b1);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    if ($isunknown(error) || (!write && !error && $isunknown(read_data)))
      stop("apb", $sformatf("access to %03h answered with unknown data %08h or error %b",
                            address, read_data, error));
  endtask

  task automatic apb_read(input [11:0] address, output [31:0] data);
    bit error;
    int cycles;
    apb_access(1'b0, address, 32'h0, data, error, cycles);
    if (error)
      stop("apb", $sformatf("read of %03h answered with apb_pslverr", address));
  endtask

  task automatic apb_write(input [11:0] address, input [31:0] data);
    reg [31:0] ignored;
    bit error;
    int cycles;
    apb_access(1'b1, address, data, ignored, error, cycles);
    if (error)
      stop("apb", $sformatf("write of %08h to %03h answered with apb_pslverr", data, address));
  endtask

  task automatic apb_refused_at_once(input bit write, input [11:0] address, input string name);
    reg [31:0] ignored;
    bit error;
    int cycles;
    apb_access(write, address, 32'h0, ignored, error, cycles);
    verdict(error === 1'b1 && cycles == 2, name,
            $sformatf("access to %03h: apb_pslverr %b after %0d cycles", address, error, cycles));
  endtask

  task automatic expect_register(input [11:0] address, input [31:0] mask, input [31:0] value,
                                 input string name);
    reg [31:0] data;
    apb_read(address, data);
    verdict((data & mask) === value, name, $sformatf("register %03h reads %08h, expected %08h under mask %08h",
                                                      address, data, value, mask));
  endtask

  // ========================================================================
  // Power sequence
  // ========================================================================
  task automatic power_up(input string name);
    reg [31:0] status;
    int polls;
    @(posedge apb_clk);
    #1.0;
    pwr_req = 1'b1;
    polls = 0;
    do begin
      apb_read(REG_PWR_STATUS, status);
      polls++;
      if (polls > 64)
        stop(name, $sformatf("power-up not finished, PWR_STATUS %08h", status));
    end while (!status[5]);
    verdict(status[5:0] === 6'h32 && pwr_ack === 1'b1, name,
            $sformatf("PWR_STATUS %08h after %0d polls", status, polls));
  endtask

  task automatic power_down(input string name);
    int waited;
    @(posedge apb_clk);
    #1.0;
    pwr_req = 1'b0;
    waited = 0;
    while (pwr_ack !== 1'b0) begin
      @(posedge apb_clk);
      waited++;
      if (waited > 200000)
        stop(name, "pwr_ack still high");
    end
    expect_register(REG_PWR_STATUS, 32'h3F, 32'h0C, name);
  endtask

  // ========================================================================
  // Vectors of the top-level testbench
  // ========================================================================
  // Formats as written by the model's case generator.
  localparam int QUARTET_DEPTH = 512;
  localparam int BEAT_DEPTH    = 2048;
  localparam int RESULT_DEPTH  = 16384;
  localparam int TABLE_DEPTH   = 4096;

  reg  [63:0]  quartet_mem [0:QUARTET_DEPTH-1];
  reg  [259:0] beat_mem    [0:BEAT_DEPTH-1];
  reg  [131:0] result_mem  [0:RESULT_DEPTH-1];
  reg  [63:0]  table_mem   [0:TABLE_DEPTH-1];
  int          quartet_total;
  int          table_total;

  task automatic load_vectors(input string run);
    string base;
    base = {"tests/cases/", run};
    $readmemh({base, "_quartets.hex"}, quartet_mem);
    $readmemh({base, "_beats.hex"}, beat_mem);
    $readmemh({base, "_results.hex"}, result_mem);
    $readmemh({base, "_table.hex"}, table_mem);
    quartet_total = 0;
    while (quartet_total < QUARTET_DEPTH && quartet_mem[quartet_total][59] !== 1'b1) begin
      if ($isunknown(quartet_mem[quartet_total]))
        stop("vectors", $sformatf("quartet list of %s unreadable", run));
      quartet_total++;
    end
    table_total = 0;
    while (table_total < TABLE_DEPTH && table_mem[table_total][63] !== 1'b1) begin
      if ($isunknown(table_mem[table_total]))
        stop("vectors", $sformatf("table list of %s unreadable", run));
      table_total++;
    end
    if (quartet_total == 0 || table_total == 0)
      stop("vectors", $sformatf("no vectors in tests/cases/%s_*.hex", run));
  endtask

  task automatic load_table(input int group);
    int previous;
    int count;
    reg [63:0] entry;
    previous = -2;
    count = 0;
    for (int index = 0; index < table_total; index++) begin
      entry = table_mem[index];
      if (int'(entry[59:56]) == group) begin
        if (entry[62])
          stop("vectors", "raw table words are not used here");
        if (int'(entry[42:32]) != previous + 1)
          apb_write(REG_TABLE_ADDR, {21'h0, entry[42:32]});
        apb_write(REG_TABLE_DATA, entry[31:0]);
        previous = int'(entry[42:32]);
        count++;
      end
    end
    $display("netlist: %0d table words loaded at %0.3f ns", count, $realtime);
  endtask

  // ========================================================================
  // Quartet stream
  // ========================================================================
  // The source offers one group back to back; the sink takes results at a
  // set rate and compares them in order. Handshakes use the outputs seen
  // at the falling edge before the rising one.
  int      source_list [$];
  int      expect_list [$];
  int      source_position;
  int      source_beat;
  int      result_beat;
  int      sink_percent;
  int      quartets_checked;
  bit      stream_failed;
  bit      sink_on;
  bit      junk_on;
  reg [31:0] source_random;
  reg [31:0] sink_random;
  reg        seen_qin_ready;
  reg        seen_iout_valid;
  reg        seen_iout_last;
  reg [127:0] seen_iout_data;

  initial begin
    source_position  = 0;
    source_beat      = 0;
    result_beat      = 0;
    sink_percent     = 100;
    quartets_checked = 0;
    stream_failed    = 0;
    sink_on          = 0;
    junk_on          = 0;
    source_random    = 32'h3C6EF372;
    sink_random      = 32'h1F123BB5;
  end

  always @(negedge core_clk) begin
    seen_qin_ready  = qin_ready;
    seen_iout_valid = iout_valid;
    seen_iout_last  = iout_last;
    seen_iout_data  = iout_data;
  end

  always @(posedge core_clk) begin : source
    int q;
    reg [259:0] beat;
    if (qin_valid && seen_qin_ready === 1'b1 && source_position < source_list.size()) begin
      q = source_list[source_position];
      if (source_beat == int'(quartet_mem[q][39:32]) - 1) begin
        source_position++;
        source_beat = 0;
      end else begin
        source_beat++;
      end
    end
    if (source_position < source_list.size()) begin
      q = source_list[source_position];
      beat = beat_mem[int'(quartet_mem[q][55:40]) + source_beat];
      qin_valid <= 1'b1;
      qin_last  <= beat[256];
      qin_data  <= beat[255:0];
    end else if (junk_on) begin
      source_random = xorshift(source_random);
      qin_valid <= 1'b1;
      qin_last  <= source_random[0];
      qin_data  <= {8{source_random}};
    end else begin
      qin_valid <= 1'b0;
      qin_last  <= 1'b0;
      qin_data  <= '0;
    end
  end

  always @(posedge core_clk) begin : sink
    int q;
    reg [131:0] expected;
    if (sink_on && iout_ready && seen_iout_valid === 1'b1) begin
      if (expect_list.size() == 0) begin
        if (!stream_failed)
          verdict(1'b0, "stream", $sformatf("result beat %032h with no quartet outstanding", seen_iout_data));
        stream_failed = 1;
      end else begin
        q = expect_list[0];
        expected = result_mem[int'(quartet_mem[q][31:16]) + result_beat];
        if (!stream_failed && ({seen_iout_last, seen_iout_data} !== expected[128:0])
            && (quartet_mem[q][56] || seen_iout_last !== expected[128])) begin
          $display("FAIL  stream  quartet %0d beat %0d: expected %0d %032h, got %0d %032h at %0.3f ns",
                   q, result_beat, expected[128], expected[127:0], seen_iout_last, seen_iout_data, $realtime);
          stream_failed = 1;
        end
        if (expected[128]) begin
          void'(expect_list.pop_front());
          quartets_checked++;
          result_beat = 0;
        end else begin
          result_beat++;
        end
      end
    end
    sink_random = xorshift(sink_random);
    iout_ready <= (sink_random % 100) < sink_percent;
  end

  task automatic stream_group(input int group, input string name);
    int count;
    int checked_before;
    int waited;
    count = 0;
    checked_before = quartets_checked;
    for (int q = 0; q < quartet_total; q++)
      if (int'(quartet_mem[q][63:60]) == group) begin
        source_list.push_back(q);
        expect_list.push_back(q);
        count++;
      end
    waited = 0;
    while ((source_position < source_list.size() || expect_list.size() != 0) && !stream_failed) begin
      @(posedge core_clk);
      waited++;
      if (waited > count * 100000)
        stop(name, $sformatf("%0d quartets still owed results", expect_list.size()));
    end
    verdict(!stream_failed && quartets_checked - checked_before == count, name,
            $sformatf("%0d of %0d quartets of group %0d match the model", quartets_checked - checked_before,
                      count, group));
    if (stream_failed)
      finish_run();
  endtask

  // ========================================================================
  // Start-up
  // ========================================================================
  task automatic initial_resets();
    core_rst_n  = 1'b0;
    row_rst_n   = 1'b0;
    apb_rst_n   = 1'b0;
    pwr_req     = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    qin_valid   = 1'b0;
    qin_last    = 1'b0;
    qin_data    = '0;
    iout_ready  = 1'b0;
    #61.3;
    row_rst_n = 1'b1;
    #7.9;
    apb_rst_n = 1'b1;
    #11.7;
    core_rst_n = 1'b1;
    wait_apb(4);
    row_on = 1;
    sink_on = 1;
  endtask

  // ========================================================================
  // Run: known
  // ========================================================================
  // Control outputs stay known from the end of the resets through the
  // power-up, a table load, a quartet stream and a power-down.
  task automatic run_known();
    initial_resets();
    known_on = 1;
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "known/id");
    expect_register(REG_PWR_STATUS, 32'h3F, 32'h0C, "known/power_on_state");
    wait_core(200);
    power_up("known/power_up");
    load_vectors("row_reset");
    load_table(0);
    apb_write(REG_CTRL, 32'h3);
    sink_percent = 70;
    stream_group(0, "known/stream");
    power_down("known/power_down");
    wait_core(200);
  endtask

  // ========================================================================
  // Run: power_off
  // ========================================================================
  // With the domain off every net that the switched domain drives out of
  // itself is forced unknown, as the supply would leave it.
  task automatic run_power_off();
    reg [31:0] data;
    initial_resets();
    known_on = 1;
    load_vectors("power_down");
    power_up("off/first_power_up");
    load_table(0);
    apb_write(REG_CTRL, 32'h3);
    sink_percent = 60;
    stream_group(0, "off/stream_before");
    power_down("off/power_down");

    known_on = 0;
    force_eri_outputs();
    off_on = 1;
    sink_percent = 50;
    for (int round = 0; round < 8; round++) begin
      expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, $sformatf("off/id_%0d", round));
      apb_read(REG_PWR_STATUS, data);
      if (data[5:0] !== 6'h0C)
        verdict(1'b0, "off/pwr_status", $sformatf("PWR_STATUS %08h while off", data));
      apb_refused_at_once(round[0], REG_STATUS, $sformatf("off/datapath_refused_%0d", round));
      junk_on = round[1];
      wait_core(150);
    end
    junk_on = 0;
    wait_core(4);
    off_on = 0;
    release_eri_outputs();

    // power up again from a reset datapath
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    wait_core(40);
    #0.3;
    core_rst_n = 1'b1;
    wait_core(8);
    known_on = 1;
    power_up("off/power_up_again");
    expect_register(REG_CTRL, 32'h3, 32'h0, "off/ctrl_after_power_up");
    load_table(0);
    apb_write(REG_CTRL, 32'h3);
    sink_percent = 80;
    stream_group(1, "off/stream_after");
    expect_register(REG_QUARTETS, 32'hFFFF_FFFF, quartets_checked - group_size(0),
                    "off/quartets_after");
  endtask

  function automatic int group_size(input int group);
    int count;
    count = 0;
    for (int q = 0; q < quartet_total; q++)
      if (int'(quartet_mem[q][63:60]) == group)
        count++;
    return count;
  endfunction

  // ========================================================================
  // Run: bist
  // ========================================================================
  task automatic wait_bist(output [31:0] status);
    int polls;
    polls = 0;
    do begin
      wait_apb(50);
      apb_read(REG_BIST_STATUS, status);
      polls++;
      if (polls > 4000)
        stop("bist", $sformatf("BIST not done, BIST_STATUS %08h", status));
    end while (status[0] || !status[1]);
  endtask

  task automatic run_bist();
    reg [31:0] status;
    initial_resets();
    known_on = 1;
    power_up("bist/power_up");
    expect_register(REG_STATUS, 32'h0000_000F, 32'h1, "bist/stopped_idle");

    apb_write(REG_BIST_CTRL, {5'h0, 11'h7FF, 15'h0, 1'b1});
    expect_register(REG_BIST_STATUS, 32'h1, 32'h1, "bist/busy");
    wait_bist(status);
    verdict(status[2] === 1'b0 && status[26:16] === 11'h0, "bist/all_macros",
            $sformatf("BIST_STATUS %08h after March C- on all 11 macros", status));

    // a fault injected into macro 2 must be found there and nowhere else
    apb_write(REG_BIST_CTRL, {1'b1, 4'h0, 11'h204, 15'h0, 1'b1});
    wait_bist(status);
    verdict(status[2] === 1'b1 && status[26:16] === 11'h004, "bist/injected_fault",
            $sformatf("BIST_STATUS %08h with a fault injected into macro 2", status));
  endtask

  // ========================================================================
  // Run: scan
  // ========================================================================
  // +scan_plan=FILE: one line a chain, [16] output inverted, [15:0]
  // length, from the flow's chain report. Every chain is flushed with zeros and
  // then shifted with a pattern, alternating ones and zeros on chain 10
  // and random bits elsewhere. Output k must equal the input of k - length
  // + 1 rising edges before, inverted as the report says, so the length
  // shows at the first edge of the pattern.
  localparam int CHAINS = 11;

  reg  [16:0]  plan [0:CHAINS-1];
  reg  [CHAINS-1:0] history [$];

  task automatic run_scan();
    int longest;
    int total;
    int flush;
    int length;
    int edge_count;
    int errors [0:CHAINS-1];
    int checked [0:CHAINS-1];
    string first [0:CHAINS-1];
    reg [31:0] random;
    reg [CHAINS-1:0] next_in;
    reg [CHAINS-1:0] expected;
    reg [CHAINS-1:0] seen;
    string plan_file;

    if (!$value$plusargs("scan_plan=%s", plan_file))
      stop("scan/plan", "no +scan_plan given");
    $readmemh(plan_file, plan);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(plan[chain]) || plan[chain][15:0] == 0)
        stop("scan/plan", $sformatf("no length for chain %0d in %s", chain, plan_file));
      if (int'(plan[chain][15:0]) > longest)
        longest = int'(plan[chain][15:0]);
      errors[chain] = 0;
      checked[chain] = 0;
      first[chain] = "";
    end

    core_rst_n  = 1'b0;
    row_rst_n   = 1'b0;
    apb_rst_n   = 1'b0;
    pwr_req     = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    qin_valid   = 1'b0;
    qin_last    = 1'b0;
    qin_data    = '0;
    iout_ready  = 1'b0;
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    scan_in     = '0;

    // All three clocks rise together. Inputs change on the falling edge
    // and outputs are read just before the next rising edge.
    flush = longest + 16;
    total = flush + longest + 64;
    random = 32'h2545F491;
    edge_count = 0;
    @(negedge core_clk);
    for (int step = 0; step < total; step++) begin
      next_in = '0;
      if (step >= flush) begin
        random = xorshift(random);
        next_in = random[CHAINS-1:0];
        next_in[10] = ~step[0] ^ flush[0];
      end
      scan_in = next_in;
      history.push_back(next_in);
      @(posedge core_clk);
      edge_count++;
      #4.5;
      seen = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = int'(plan[chain][15:0]);
        if (edge_count < length)
          continue;
        expected[chain] = history[edge_count - length][chain] ^ plan[chain][16];
        checked[chain]++;
        if (seen[chain] !== expected[chain]) begin
          errors[chain]++;
          if (first[chain] == "")
            first[chain] = $sformatf("edge %0d: scan_out %b, expected %b", edge_count, seen[chain],
                                     expected[chain]);
        end
      end
      @(negedge core_clk);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      summary(errors[chain] == 0 && checked[chain] > longest, $sformatf("scan/chain_%0d", chain),
              errors[chain] == 0
                ? $sformatf("%0d flops, output %s, %0d bits checked", plan[chain][15:0],
                            plan[chain][16] ? "inverted" : "true", checked[chain])
                : $sformatf("%0d of %0d bits wrong, first at %s", errors[chain], checked[chain], first[chain]));
  endtask

  // ========================================================================
  // Main
  // ========================================================================
  initial begin
    #0.5;
    case (test_name)
      "known":     run_known();
      "power_off": run_power_off();
      "bist":      run_bist();
      "scan":      run_scan();
      default:     stop("run", $sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #(test_name == "scan" ? 100.0e3 : 2.0e6);
    stop("watchdog", "run not finished");
  end

endmodule
