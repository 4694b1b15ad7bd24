`timescale 1ns/1ps

module cgra_tb;

  localparam logic [31:0] REG_INFO = 32'h0000;
  localparam logic [31:0] REG_TIMER_CTRL = 32'h0004;
  localparam logic [31:0] REG_SLOT_LEN = 32'h0008;
  localparam logic [31:0] REG_SLOT_COUNT = 32'h000C;
  localparam logic [31:0] REG_TIMER = 32'h0010;
  localparam logic [31:0] REG_ARM = 32'h0014;
  localparam logic [31:0] REG_STOP = 32'h0018;
  localparam logic [31:0] REG_STATE = 32'h001C;
  localparam logic [31:0] REG_FLAGS = 32'h0020;
  localparam logic [31:0] REG_MASK = 32'h0024;
  localparam logic [31:0] REG_SELECT = 32'h0028;
  localparam logic [31:0] REG_CTX_DATA = 32'h0040;
  localparam logic [31:0] REG_CTX_WRITE = 32'h0060;
  localparam logic [31:0] REG_BANK = 32'h1000;
  localparam logic [31:0] REG_CTX_READ = 32'h2000;

  localparam int STREAM_WORDS = 131072;
  localparam int EGRESS_WORDS = 131072;
  localparam int AGC_WORDS = 65536;
  localparam logic [31:0] UNWRITTEN = 32'h5EC7_1E57;

  // every bench input changes this long after the clock edge, because Verilator lets a process that wakes on
  // the edge update a signal before the flops of that same edge sample it
  localparam real DRIVE_DELAY = 0.1;

  // the last round of a slot ends this many cycles before the earliest boundary, and the next round starts this
  // many cycles after the latest one, to cover the unknown pipeline depth between the pins and the slot marking
  localparam int BEFORE_MARGIN = 8;
  localparam int AFTER_MARGIN = 16;

  // clocks and resets
  real period_ns = 1.01725;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.01725;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // hclk runs at 2.5 ns with a fractional phase so that its edges walk across those of clk
  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // design ports
  logic [31:0] dfe_in_data = '0;
  logic [2:0]  dfe_in_tag = '0;
  logic        dfe_in_valid = 1'b0;
  logic [15:0] dfe_agc_data;
  logic [2:0]  dfe_agc_tag;
  logic        dfe_agc_valid;
  logic [31:0] egr_data;
  logic [2:0]  egr_tag;
  logic        egr_valid;
  logic        egr_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [2:0]  ahb_hburst = 3'b000;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic        ahb_hmastlock = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  cgra_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .dfe_in_data(dfe_in_data),
    .dfe_in_tag(dfe_in_tag),
    .dfe_in_valid(dfe_in_valid),
    .dfe_agc_data(dfe_agc_data),
    .dfe_agc_tag(dfe_agc_tag),
    .dfe_agc_valid(dfe_agc_valid),
    .egr_data(egr_data),
    .egr_tag(egr_tag),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // hready from the slave of the data phase
  logic data_phase_dut = 1'b0;
  logic other_ready = 1'b1;

  assign ahb_hready = data_phase_dut ? ahb_hreadyout : other_ready;

  always @(posedge hclk) begin
    if (!hresetn)
      data_phase_dut <= 1'b0;
    else if (ahb_hready)
      data_phase_dut <= ahb_hsel;
  end

  int monitor_errors;

  ahb_monitor u_monitor (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata),
    .errors(monitor_errors)
  );

  // verdict
  int failures = 0;
  string test_name = "";

  function automatic void fail(input string text);
    failures++;
    if (failures <= 60)
      $display("BENCH FAIL %s (at %0.3f ns)", text, $realtime);
  endfunction

  task automatic finish_run();
    repeat (4) @(posedge hclk);
    if (failures + monitor_errors > 0)
      $display("BENCH FAIL %s: %0d checks failed, %0d protocol errors", test_name, failures, monitor_errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // random numbers
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // ahb master
  typedef struct {
    bit          sel;
    bit [1:0]    trans;
    bit          write;
    bit [2:0]    size;
    bit [31:0]   addr;
    bit [31:0]   wdata;
    int          other_wait;
    bit          resp;
    bit [31:0]   rdata;
    bit          done;
    bit          aborted;
    longint      accepted_cycle;
    longint      done_cycle;
  } transfer_t;

  transfer_t transfers [64];
  int transfer_count = 0;
  bit ahb_in_use = 1'b0;
  bit ahb_random_sideband = 1'b0;

  function automatic transfer_t make_transfer(input bit write, input bit [31:0] addr, input bit [31:0] wdata,
                                              input bit [2:0] size = 3'b010, input bit [1:0] trans = 2'b10,
                                              input bit sel = 1'b1, input int other_wait = 0);
    transfer_t x;
    x.sel = sel;
    x.trans = trans;
    x.write = write;
    x.size = size;
    x.addr = addr;
    x.wdata = wdata;
    x.other_wait = other_wait;
    x.resp = 1'b0;
    x.rdata = '0;
    x.done = 1'b0;
    x.aborted = 1'b0;
    x.accepted_cycle = 0;
    x.done_cycle = 0;
    return x;
  endfunction

  task automatic drive_address(input int index);
    ahb_hsel <= transfers[index].sel;
    ahb_htrans <= transfers[index].trans;
    ahb_hwrite <= transfers[index].write;
    ahb_hsize <= transfers[index].size;
    ahb_haddr <= transfers[index].addr;
    if (ahb_random_sideband) begin
      ahb_hburst <= 3'(random_word());
      ahb_hprot <= 4'(random_word());
      ahb_hmastlock <= 1'(random_word());
    end else begin
      ahb_hburst <= 3'b000;
      ahb_hprot <= 4'b0011;
      ahb_hmastlock <= 1'b0;
    end
  endtask

  task automatic drive_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_haddr <= random_word() & 32'hFFFF_FFFC;
  endtask

  // the master resets asynchronously, so the bus goes idle as the pin falls
  always @(negedge hresetn) begin
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  end

  // the bus and the case runner each live in one process, because Verilator copies a task into every caller
  bit ahb_request = 1'b0;
  bit ahb_presented = 1'b0;

  // with presented set, the caller has already put the first address phase on the bus
  task automatic ahb_execute(input bit presented = 1'b0);
    if (ahb_in_use)
      fail("two processes drive the AHB master at once");
    ahb_in_use = 1'b1;
    ahb_presented = presented;
    ahb_request = 1'b1;
    wait (!ahb_request);
    ahb_in_use = 1'b0;
  endtask

  initial begin : ahb_agent
    int address_index;
    int data_index;
    int waits;
    int other_left;
    forever begin
      wait (ahb_request);
      address_index = 0;
      data_index = -1;
      waits = 0;
      other_left = 0;
      if (!ahb_presented) begin
        @(posedge hclk);
        #(DRIVE_DELAY);
        if (hresetn)
          drive_address(0);
      end
      forever begin
        bit ready;
        bit resp;
        bit [31:0] rdata;
        @(posedge hclk);
        ready = ahb_hready;
        resp = ahb_hresp;
        rdata = ahb_hrdata;
        #(DRIVE_DELAY);
        if (!hresetn) begin
          for (int i = 0; i < transfer_count; i++)
            if (!transfers[i].done)
              transfers[i].aborted = 1'b1;
          drive_idle();
          other_ready <= 1'b1;
          break;
        end
        if (ready) begin
          if (data_index >= 0) begin
            transfers[data_index].resp = transfers[data_index].sel ? resp : 1'b0;
            transfers[data_index].rdata = rdata;
            transfers[data_index].done = 1'b1;
            transfers[data_index].done_cycle = cycle;
          end
          if (address_index >= transfer_count) begin
            ahb_hwdata <= random_word();
            break;
          end
          data_index = address_index;
          address_index++;
          transfers[data_index].accepted_cycle = cycle;
          ahb_hwdata <= transfers[data_index].write ? transfers[data_index].wdata : random_word();
          if (!transfers[data_index].sel && transfers[data_index].trans[1] && transfers[data_index].other_wait > 0) begin
            other_ready <= 1'b0;
            other_left = transfers[data_index].other_wait;
          end
          if (address_index < transfer_count)
            drive_address(address_index);
          else
            drive_idle();
          waits = 0;
        end else begin
          waits++;
          if (other_left > 0) begin
            other_left--;
            if (other_left == 0)
              other_ready <= 1'b1;
          end
          if (waits > 4000) begin
            fail($sformatf("AHB transfer to 0x%08x hung with HREADYOUT low", transfers[data_index].addr));
            for (int i = 0; i < transfer_count; i++)
              if (!transfers[i].done)
                transfers[i].aborted = 1'b1;
            drive_idle();
            break;
          end
        end
      end
      ahb_request = 1'b0;
    end
  end

  task automatic ahb_single(input bit write, input bit [31:0] addr, input bit [31:0] wdata, output bit resp,
                            output bit [31:0] rdata, output bit aborted, input bit [2:0] size = 3'b010);
    transfers[0] = make_transfer(write, addr, wdata, size);
    transfer_count = 1;
    ahb_execute();
    resp = transfers[0].resp;
    rdata = transfers[0].rdata;
    aborted = transfers[0].aborted;
  endtask

  task automatic reg_write(input bit [31:0] addr, input bit [31:0] data);
    bit resp;
    bit aborted;
    bit [31:0] rdata;
    ahb_single(1'b1, addr, data, resp, rdata, aborted);
    if (aborted || resp)
      fail($sformatf("write of 0x%08x to 0x%04x got %s, expected OKAY", data, addr[15:0], aborted ? "no response" : "ERROR"));
  endtask

  task automatic reg_read(input bit [31:0] addr, output bit [31:0] data);
    bit resp;
    bit aborted;
    ahb_single(1'b0, addr, 32'h0, resp, data, aborted);
    if (aborted || resp)
      fail($sformatf("read of 0x%04x got %s, expected OKAY", addr[15:0], aborted ? "no response" : "ERROR"));
  endtask

  task automatic check_read(input bit [31:0] addr, input bit [31:0] expected, input string what,
                            input bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read 0x%08x from 0x%04x, expected 0x%08x", what, data & mask, addr[15:0], expected & mask));
  endtask

  task automatic expect_error(input bit write, input bit [31:0] addr, input string what,
                              input bit [2:0] size = 3'b010, input bit [31:0] wdata = 32'hFFFF_FFFF);
    bit resp;
    bit aborted;
    bit [31:0] rdata;
    ahb_single(write, addr, wdata, resp, rdata, aborted, size);
    if (aborted || !resp)
      fail($sformatf("%s: %s of 0x%08x got %s, expected ERROR", what, write ? "write" : "read", addr,
                     aborted ? "no response" : "OKAY"));
  endtask

  // timer phase, kept as bounds on the clk cycle of one slot boundary
  longint origin_low = 0;
  longint origin_high = 0;
  int slot_cycles = 1024;

  function automatic longint boundary_low(input longint n);
    return origin_low + n * slot_cycles;
  endfunction

  function automatic longint boundary_high(input longint n);
    return origin_high + n * slot_cycles;
  endfunction

  function automatic longint next_boundary_index(input longint after);
    longint n;
    n = (after - origin_low) / slot_cycles;
    while (boundary_low(n) < after)
      n++;
    while (n > 0 && boundary_low(n - 1) >= after)
      n--;
    return n;
  endfunction

  // the value was sampled at a clk edge between acceptance and response of the read
  task automatic timer_observed(input bit [31:0] value, input longint accepted, input longint done);
    longint low;
    longint high;
    longint shift;
    if (value[15:0] >= slot_cycles || value[31:24] != 0)
      fail($sformatf("TIMER read 0x%08x does not fit SLOT_LEN %0d", value, slot_cycles - 1));
    low = accepted - value[15:0] - 1;
    high = done - value[15:0] + 1;
    shift = (origin_low - low + slot_cycles / 2) / slot_cycles;
    if (origin_low - low + slot_cycles / 2 < 0)
      shift = shift - 1;
    low += shift * slot_cycles;
    high += shift * slot_cycles;
    if (low > origin_high || high < origin_low) begin
      fail($sformatf("TIMER read %0d at cycles %0d..%0d does not follow the slot grid %0d..%0d", value[15:0],
                     accepted, done, origin_low, origin_high));
      origin_low = low;
      origin_high = high;
    end else begin
      if (low > origin_low)
        origin_low = low;
      if (high < origin_high)
        origin_high = high;
    end
  endtask

  bit timer_known = 1'b0;

  task automatic read_timer();
    bit resp;
    bit aborted;
    bit [31:0] value;
    ahb_single(1'b0, REG_TIMER, 32'h0, resp, value, aborted);
    if (!resp && !aborted && timer_known)
      timer_observed(value, transfers[0].accepted_cycle, transfers[0].done_cycle);
  endtask

  // restart the timer and take the restart as the first boundary
  task automatic restart_timer(input int length);
    slot_cycles = length;
    reg_write(REG_TIMER_CTRL, 32'h0);
    reg_write(REG_SLOT_LEN, length - 1);
    reg_write(REG_SLOT_COUNT, 32'h0);
    reg_write(REG_TIMER_CTRL, 32'h1);
    timer_known = 1'b1;
    origin_low = transfers[0].accepted_cycle - 1;
    origin_high = transfers[0].done_cycle + 1;
  endtask

  // exact slot phase, as a cycle in which a tag-0 sample driven at the pins is the first at or after a boundary
  bit phase_known = 1'b0;
  longint phase_cycle = 0;

  function automatic longint exact_boundary(input longint after);
    longint n;
    n = (after - phase_cycle) / slot_cycles;
    while (phase_cycle + n * slot_cycles < after)
      n++;
    while (phase_cycle + (n - 1) * slot_cycles >= after)
      n--;
    return phase_cycle + n * slot_cycles;
  endfunction

  task automatic wait_cycle(input longint target);
    while (cycle < target)
      next_cycle();
  endtask

  // case files
  logic [31:0] case_params [0:7];
  logic [31:0] case_ctx [0:511];
  logic [31:0] case_bank [0:1023];
  logic [31:0] case_stream [0:STREAM_WORDS-1];
  logic [31:0] case_egress [0:EGRESS_WORDS-1];
  logic [15:0] case_agc [0:AGC_WORDS-1];
  int case_rounds;
  int case_slot_rounds;
  int case_egress_words;
  int case_agc_words;
  logic [7:0] case_tiles;
  int case_bank_words;
  int case_alus;
  logic [31:0] case_flags;

  function automatic bit file_present(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string folder;
    string files [6];
    folder = {"tests/cases/", name, "/"};
    files = '{"params.hex", "ctx.hex", "bank.hex", "stream.hex", "egress.hex", "agc.hex"};
    ok = 1'b1;
    foreach (files[i])
      if (!file_present({folder, files[i]})) begin
        fail($sformatf("case %s has no %s", name, files[i]));
        ok = 1'b0;
      end
    if (!ok)
      return;
    foreach (case_params[i])
      case_params[i] = UNWRITTEN;
    foreach (case_ctx[i])
      case_ctx[i] = UNWRITTEN;
    $readmemh({folder, "params.hex"}, case_params);
    $readmemh({folder, "ctx.hex"}, case_ctx);
    if (case_params[7] === UNWRITTEN || case_ctx[511] === UNWRITTEN) begin
      fail($sformatf("case %s: params.hex or ctx.hex is short", name));
      ok = 1'b0;
      return;
    end
    case_rounds = case_params[0];
    case_slot_rounds = case_params[1];
    case_egress_words = case_params[2];
    case_agc_words = case_params[3];
    case_tiles = case_params[4][7:0];
    case_bank_words = case_params[5];
    case_alus = case_params[6];
    case_flags = case_params[7];
    if (case_rounds * 8 > STREAM_WORDS || case_egress_words * 8 > EGRESS_WORDS || case_agc_words * 8 > AGC_WORDS ||
        case_bank_words > 1024) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      ok = 1'b0;
      return;
    end
    case_stream[case_rounds * 8 - 1] = UNWRITTEN;
    $readmemh({folder, "stream.hex"}, case_stream);
    if (case_bank_words > 0) begin
      case_bank[case_bank_words - 1] = UNWRITTEN;
      $readmemh({folder, "bank.hex"}, case_bank);
    end
    if (case_egress_words > 0) begin
      case_egress[case_egress_words * 8 - 1] = UNWRITTEN;
      $readmemh({folder, "egress.hex"}, case_egress);
    end
    if (case_agc_words > 0) begin
      case_agc[case_agc_words * 8 - 1] = UNWRITTEN[15:0];
      $readmemh({folder, "agc.hex"}, case_agc);
    end
    if (case_stream[case_rounds * 8 - 1] === UNWRITTEN ||
        (case_bank_words > 0 && case_bank[case_bank_words - 1] === UNWRITTEN) ||
        (case_egress_words > 0 && case_egress[case_egress_words * 8 - 1] === UNWRITTEN) ||
        (case_agc_words > 0 && case_agc[case_agc_words * 8 - 1] === UNWRITTEN[15:0])) begin
      fail($sformatf("case %s: a hex file is shorter than params.hex says", name));
      ok = 1'b0;
    end
    $display("case %s: %0d rounds, %0d per slot, %0d egress and %0d AGC words per tile, tiles 0x%02x, flags 0x%08x",
             name, case_rounds, case_slot_rounds, case_egress_words, case_agc_words, case_tiles, case_flags);
  endtask

  // program load, skipping unchanged CTX_DATA slices
  logic [31:0] ctx_data_shadow [8];
  bit ctx_shadow_valid = 1'b0;

  task automatic write_step(input int step, input logic [255:0] word);
    for (int k = 0; k < 8; k++)
      if (!ctx_shadow_valid || ctx_data_shadow[k] !== word[32*k +: 32]) begin
        reg_write(REG_CTX_DATA + 4 * k, word[32*k +: 32]);
        ctx_data_shadow[k] = word[32*k +: 32];
      end
    ctx_shadow_valid = 1'b1;
    reg_write(REG_CTX_WRITE, step);
  endtask

  task automatic load_program(input logic [7:0] mask);
    logic [255:0] word;
    reg_write(REG_MASK, mask);
    for (int s = 0; s < 64; s++) begin
      for (int k = 0; k < 8; k++)
        word[32*k +: 32] = case_ctx[8*s + k];
      write_step(s, word);
    end
    for (int w = 0; w < case_bank_words; w++)
      reg_write(REG_BANK + 4 * w, case_bank[w]);
  endtask

  // dfe ingress
  longint valid_cycles = 0;

  always @(posedge clk)
    if (dfe_in_valid)
      valid_cycles <= valid_cycles + 1;

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic send_sample(input logic [31:0] data, input logic [2:0] tag);
    dfe_in_valid = 1'b1;
    dfe_in_data = data;
    dfe_in_tag = tag;
    next_cycle();
    dfe_in_valid = 1'b0;
    dfe_in_data = random_word();
    dfe_in_tag = 3'(random_word());
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  // egress and agc
  typedef logic [31:0] word_queue_t[$];

  bit score_egress = 1'b0;
  bit collect_egress = 1'b0;
  int egress_count [8];
  int egress_matched = 0;
  word_queue_t egress_seen [8];
  int agc_count [8];
  int longest_burst = 0;
  int burst = 0;
  int score_egress_words = 0;
  int score_agc_words = 0;
  logic [7:0] score_tiles = '0;
  bit score_agc = 1'b0;

  task automatic clear_scoreboard();
    for (int t = 0; t < 8; t++) begin
      egress_count[t] = 0;
      agc_count[t] = 0;
      egress_seen[t].delete();
    end
    egress_matched = 0;
    longest_burst = 0;
  endtask

  always @(posedge clk) begin
    if (egr_valid && egr_ready) begin
      burst++;
      if (burst > longest_burst)
        longest_burst = burst;
      if (collect_egress)
        egress_seen[egr_tag].push_back(egr_data);
      if (score_egress) begin
        if (!score_tiles[egr_tag])
          fail($sformatf("egress word 0x%08x from unused tile %0d", egr_data, egr_tag));
        else if (egress_count[egr_tag] >= score_egress_words)
          fail($sformatf("extra egress word 0x%08x from tile %0d", egr_data, egr_tag));
        else if (egr_data !== case_egress[score_egress_words * egr_tag + egress_count[egr_tag]])
          fail($sformatf("tile %0d egress word %0d is 0x%08x, expected 0x%08x", egr_tag, egress_count[egr_tag],
                         egr_data, case_egress[score_egress_words * egr_tag + egress_count[egr_tag]]));
        else
          egress_matched++;
      end
      egress_count[egr_tag]++;
    end else begin
      burst = 0;
    end
  end

  always @(posedge clk) begin
    if (dfe_agc_valid) begin
      if (score_agc) begin
        if (!score_tiles[dfe_agc_tag])
          fail($sformatf("AGC word 0x%04x from unused tile %0d", dfe_agc_data, dfe_agc_tag));
        else if (agc_count[dfe_agc_tag] >= score_agc_words)
          fail($sformatf("extra AGC word 0x%04x from tile %0d", dfe_agc_data, dfe_agc_tag));
        else if (dfe_agc_data !== case_agc[score_agc_words * dfe_agc_tag + agc_count[dfe_agc_tag]])
          fail($sformatf("tile %0d AGC word %0d is 0x%04x, expected 0x%04x", dfe_agc_tag, agc_count[dfe_agc_tag],
                         dfe_agc_data, case_agc[score_agc_words * dfe_agc_tag + agc_count[dfe_agc_tag]]));
      end
      agc_count[dfe_agc_tag]++;
    end
  end

  // agc arbitration reference
  // Each tile word is scheduled for the cycle in which it would reach dfe_agc with no other word waiting, as
  // measured per tile before the run. The merge adds the same delay for every tile, so the model leaves it out.
  localparam int AGC_FIFO_WORDS = 2;

  typedef struct {
    longint due;
    logic [2:0] tile;
    logic [15:0] data;
  } agc_word_t;

  bit agc_calibrating = 1'b0;
  bit agc_order_on = 1'b0;
  longint agc_sent [8];
  int agc_latency [8];
  agc_word_t agc_seen [$];
  agc_word_t agc_scheduled [8][$];
  logic [15:0] agc_fifo [8][$];
  logic [2:0] agc_last = 3'd7;
  bit agc_granted = 1'b0;
  logic [7:0] agc_dropped = '0;
  int agc_order_words = 0;
  int agc_order_contended = 0;
  int agc_order_drops = 0;
  int agc_order_errors = 0;

  function automatic string agc_text(input bit valid, input logic [2:0] tile, input logic [15:0] data);
    return valid ? $sformatf("tile %0d word 0x%04x", tile, data) : "no word";
  endfunction

  function automatic string tile_list(input logic [7:0] tiles);
    string text;
    text = "";
    for (int t = 0; t < 8; t++)
      if (tiles[t])
        text = {text, text == "" ? "" : " ", $sformatf("%0d", t)};
    return text == "" ? "none" : text;
  endfunction

  always @(posedge clk) begin
    if (agc_calibrating) begin
      if (dfe_in_valid)
        agc_sent[dfe_in_tag] = cycle;
      if (dfe_agc_valid)
        agc_seen.push_back('{cycle, dfe_agc_tag, dfe_agc_data});
    end

    if (agc_order_on) begin
      bit found;
      logic [2:0] tile;
      logic [7:0] waiting;
      logic [15:0] data;

      // each sample makes its tile send Q, then I in the next step
      if (dfe_in_valid) begin
        agc_scheduled[dfe_in_tag].push_back('{cycle + agc_latency[dfe_in_tag], dfe_in_tag, dfe_in_data[15:0]});
        agc_scheduled[dfe_in_tag].push_back('{cycle + agc_latency[dfe_in_tag] + 1, dfe_in_tag, dfe_in_data[31:16]});
      end

      // arrivals, then the previous grant leaves
      // A word that meets a full FIFO is dropped even when the grant of that same edge frees an entry.
      for (int t = 0; t < 8; t++)
        if (agc_scheduled[t].size() > 0 && agc_scheduled[t][0].due == cycle) begin
          if (agc_fifo[t].size() >= AGC_FIFO_WORDS) begin
            agc_dropped[t] = 1'b1;
            agc_order_drops++;
          end else begin
            agc_fifo[t].push_back(agc_scheduled[t][0].data);
          end
          void'(agc_scheduled[t].pop_front());
        end
      if (agc_granted)
        void'(agc_fifo[agc_last].pop_front());

      // round robin from the tile after the last grant
      found = 1'b0;
      tile = agc_last;
      waiting = '0;
      for (int step = 1; step <= 8; step++)
        if (agc_fifo[3'(agc_last + step)].size() > 0) begin
          waiting[3'(agc_last + step)] = 1'b1;
          if (!found) begin
            found = 1'b1;
            tile = 3'(agc_last + step);
          end
        end
      data = found ? agc_fifo[tile][0] : '0;

      if (dfe_agc_valid !== found || (found && (dfe_agc_tag !== tile || dfe_agc_data !== data))) begin
        agc_order_errors++;
        if (agc_order_errors <= 10)
          fail($sformatf("AGC order in cycle %0d: dfe_agc shows %s, expected %s (last grant tile %0d, %s %s)",
                         cycle, agc_text(dfe_agc_valid, dfe_agc_tag, dfe_agc_data), agc_text(found, tile, data),
                         agc_last, "waiting tiles", tile_list(waiting)));
      end

      if (found) begin
        agc_order_words++;
        if ($countones(waiting) > 1)
          agc_order_contended++;
        agc_last = tile;
      end
      agc_granted = found;
    end
  end

  // egress handshake and reset behaviour
  int core_reset_edges = 0;
  int since_core_reset = 100;
  logic held_valid = 1'b0;
  logic [31:0] held_data;
  logic [2:0] held_tag;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      since_core_reset <= 0;
      if (core_reset_edges >= 3 && egr_valid)
        fail("egr_valid high during rst_n");
      if (core_reset_edges >= 3 && dfe_agc_valid)
        fail("dfe_agc_valid high during rst_n");
    end else begin
      core_reset_edges <= 0;
      if (since_core_reset < 100)
        since_core_reset <= since_core_reset + 1;
    end
    if (held_valid && rst_n && since_core_reset >= 8 &&
        (egr_valid !== 1'b1 || egr_data !== held_data || egr_tag !== held_tag))
      fail($sformatf("egress word 0x%08x of tile %0d not held while egr_ready was low", held_data, held_tag));
    held_valid <= egr_valid && !egr_ready;
    held_data <= egr_data;
    held_tag <= egr_tag;
  end

  // egr_ready drops last exactly one cycle, except for a requested hold
  int ready_drop_percent = 0;
  int ready_hold = 0;

  always @(posedge clk) begin
    if (ready_hold > 0) begin
      egr_ready <= 1'b0;
      ready_hold <= ready_hold - 1;
    end else if (!egr_ready || ready_drop_percent == 0)
      egr_ready <= 1'b1;
    else
      egr_ready <= random_range(1, 100) > ready_drop_percent;
  end

  // grant order while every egress FIFO holds words
  int rotation_skip = 0;
  int rotation_words = 0;
  int rotation_checked = 0;
  logic [2:0] rotation_tag;

  always @(posedge clk) begin
    if (egr_valid && egr_ready && ready_hold == 0 && rotation_words > 0) begin
      if (rotation_skip > 0) begin
        rotation_skip <= rotation_skip - 1;
      end else begin
        if (egr_tag !== 3'(rotation_tag + 3'd1))
          fail($sformatf("egress word from tile %0d follows tile %0d while every FIFO holds words", egr_tag,
                         rotation_tag));
        rotation_checked <= rotation_checked + 1;
        rotation_words <= rotation_words - 1;
      end
      rotation_tag <= egr_tag;
    end
  end

  // gap modes are 0 none, 1 sparse and short, 2 every round withheld 1 to 7 cycles, 3 random, 4 frequent and short
  int gap_mode = 0;

  function automatic int gap_before_sample(input int tag);
    case (gap_mode)
      1: return random_range(1, 16) == 1 ? random_range(1, 4) : 0;
      2: return tag == 0 ? random_range(1, 7) : 0;
      3: return random_range(1, 8) == 1 ? random_range(1, 6) : 0;
      4: return random_range(1, 4) == 1 ? random_range(1, 2) : 0;
      default: return 0;
    endcase
  endfunction

  task automatic reset_core_pulse(input real width);
    timer_known = 1'b0;
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  task automatic reset_host_pulse(input real width);
    hresetn = 1'b0;
    #(width);
    hresetn = 1'b1;
  endtask

  task automatic wait_state(input logic [15:0] expected, input logic [15:0] mask, input string what);
    bit [31:0] state;
    int tries;
    tries = 0;
    reg_read(REG_STATE, state);
    while ((state[15:0] & mask) !== (expected & mask) && tries < 400) begin
      idle_cycles(16);
      reg_read(REG_STATE, state);
      tries++;
    end
    if ((state[15:0] & mask) !== (expected & mask))
      fail($sformatf("%s: STATE stays 0x%04x, expected 0x%04x", what, state[15:0] & mask, expected & mask));
  endtask

  function automatic logic [15:0] state_of(input logic [7:0] tiles, input logic [1:0] value);
    logic [15:0] state;
    state = '0;
    for (int t = 0; t < 8; t++)
      if (tiles[t])
        state[2*t +: 2] = value;
    return state;
  endfunction

  task automatic read_until_okay(input bit [31:0] addr, output bit [31:0] data, output bit ok);
    bit resp;
    bit aborted;
    ok = 1'b0;
    for (int i = 0; i < 80 && !ok; i++) begin
      ahb_single(1'b0, addr, 32'h0, resp, data, aborted);
      ok = !resp && !aborted;
      if (!ok)
        idle_cycles(4);
    end
    if (!ok)
      fail($sformatf("read of 0x%04x still refused long after the reset", addr[15:0]));
  endtask

  task automatic fresh_core();
    bit [31:0] data;
    bit ok;
    reset_core_pulse(20.0);
    idle_cycles(8);
    read_until_okay(REG_STATE, data, ok);
    ctx_shadow_valid = 1'b0;
  endtask

  // run one case: program, start, stream, compare
  int slot_length_override = 0;
  bit streaming = 1'b0;
  int stream_round = 0;
  bit stream_abort = 1'b0;
  int reset_round = -1;
  bit reset_is_core = 1'b0;
  int ready_high_from = -1;

  bit case_request = 1'b0;
  string case_request_name;
  bit case_request_sustained;
  bit case_result;

  // a sustained run streams one sample in every cycle across the slot boundaries and prints the figures
  task automatic run_case(input string name, input bit sustained, output bit ok);
    case_request_name = name;
    case_request_sustained = sustained;
    case_request = 1'b1;
    wait (!case_request);
    ok = case_result;
  endtask

  // case runner
  initial begin : case_agent
    forever begin
      wait (case_request);
      case_body(case_request_name, case_request_sustained, case_result);
      case_request = 1'b0;
    end
  end

  // measured window of the sustained run
  longint window_from_cycle = 0;
  longint window_to_cycle = 0;
  longint window_from_ns = 0;
  longint window_to_ns = 0;
  longint window_samples = 0;

  // Round 0 opens 4 cycles after a boundary and the rounds follow without a gap, so every later boundary
  // also comes 4 cycles before the tag-0 sample of the round it marks. The window holds the whole slots
  // after the first one.
  task automatic stream_sustained(input string name);
    longint first_boundary;
    longint valid_from;
    int slot_length;
    int slots;

    slot_length = case_slot_rounds * 8;
    slots = case_rounds / case_slot_rounds;
    first_boundary = exact_boundary(cycle + 16);
    window_from_cycle = first_boundary + slot_length;
    window_to_cycle = first_boundary + longint'(slots) * slot_length;
    streaming = 1'b1;
    wait_cycle(first_boundary + 4);
    fork
      begin
        for (int r = 0; r < case_rounds; r++) begin
          stream_round = r;
          if (r % case_slot_rounds == 0 && cycle != first_boundary + 4 + 8 * longint'(r))
            fail($sformatf("case %s: round %0d opens in cycle %0d, %0d cycles after its boundary", name, r,
                           cycle, cycle - (first_boundary + 8 * longint'(r))));
          for (int t = 0; t < 8; t++) begin
            if (cycle == window_from_cycle) begin
              window_from_ns = longint'($ceil($realtime));
              valid_from = valid_cycles;
            end
            if (cycle == window_to_cycle) begin
              window_to_ns = longint'($floor($realtime));
              window_samples = valid_cycles - valid_from;
            end
            send_sample(case_stream[8 * r + t], 3'(t));
          end
        end
        if (cycle <= window_to_cycle)
          fail($sformatf("case %s: the stream ended in cycle %0d, before the window's end in cycle %0d", name, cycle,
                         window_to_cycle));
        streaming = 1'b0;
      end
      begin
        while (streaming) begin
          idle_cycles(random_range(40, 200));
          if (streaming)
            read_timer();
        end
      end
    join
  endtask

  task automatic stream_gapped(input string name);
    longint first_boundary;
    longint deadline;
    bit late;

    // stream the rounds, holding dfe_in_valid low around every boundary
    first_boundary = next_boundary_index(cycle + 1);
    if (case_slot_rounds == 0)
      first_boundary--;
    late = 1'b0;
    streaming = 1'b1;
    stream_abort = 1'b0;
    fork
      begin
        for (int r = 0; r < case_rounds && !stream_abort; r++) begin
          stream_round = r;
          if (r == ready_high_from) begin
            ready_drop_percent = 0;
            gap_mode = 0;
            longest_burst = 0;
          end
          if (reset_is_core && reset_round >= 0 && r == reset_round + 20)
            stream_abort = 1'b1;
          if (r == reset_round) begin
            if (reset_is_core) begin
              score_egress = 1'b0;
              score_agc = 1'b0;
              fork
                reset_core_pulse(10.0);
              join_none
            end else begin
              fork
                reset_host_pulse(10.0);
              join_none
            end
          end
          if (case_slot_rounds > 0 && r % case_slot_rounds == 0)
            wait_cycle(boundary_high(first_boundary + r / case_slot_rounds) + AFTER_MARGIN);
          for (int t = 0; t < 8; t++) begin
            int gap;
            int remaining;
            longint slack;
            if (case_slot_rounds > 0) begin
              deadline = boundary_low(first_boundary + r / case_slot_rounds + 1) - BEFORE_MARGIN;
              remaining = ((r / case_slot_rounds + 1) * case_slot_rounds - r) * 8 - t;
              if (remaining > (case_rounds - r) * 8 - t)
                remaining = (case_rounds - r) * 8 - t;
            end else begin
              deadline = boundary_low(first_boundary + 1) - BEFORE_MARGIN;
              remaining = (case_rounds - r) * 8 - t;
            end
            gap = gap_before_sample(t);
            slack = deadline - cycle - remaining - 1;
            if (gap > slack)
              gap = slack > 0 ? int'(slack) : 0;
            idle_cycles(gap);
            if (cycle + 1 > deadline && !late) begin
              fail($sformatf("case %s: round %0d does not fit before the next slot boundary", name, r));
              late = 1'b1;
            end
            send_sample(case_stream[8 * r + t], 3'(t));
          end
        end
        streaming = 1'b0;
      end
      begin
        while (streaming && case_slot_rounds > 0) begin
          idle_cycles(random_range(40, 200));
          if (streaming && hresetn && rst_n)
            read_timer();
        end
      end
    join
  endtask

  task automatic case_body(input string name, input bit sustained, output bit ok);
    bit [31:0] info;
    bit [31:0] flags;
    int last_progress;
    int slot_length;
    bit complete;

    load_case(name, ok);
    if (!ok)
      return;

    // the expected data assumes registers that only rst_n clears
    fresh_core();
    if (ready_high_from == -2)
      ready_high_from = case_rounds / 2;

    reg_read(REG_INFO, info);
    if (info[15:8] < case_alus) begin
      fail($sformatf("case %s needs %0d ALU cells, INFO says %0d", name, case_alus, info[15:8]));
      ok = 1'b0;
      return;
    end

    // a sustained run needs the slot phase to the cycle, and tile 0 finds it before it takes its program
    if (sustained) begin
      if (case_slot_rounds == 0) begin
        fail($sformatf("case %s has no slots to stream across", name));
        ok = 1'b0;
        return;
      end
      restart_timer(case_slot_rounds * 8);
      load_echo_loop(8'h01);
      find_phase();
      if (!phase_known) begin
        ok = 1'b0;
        return;
      end
    end

    // program every used tile
    load_program(case_tiles);
    reg_write(REG_FLAGS, 32'hFFFF_FFFF);

    // scoreboard
    clear_scoreboard();
    score_tiles = case_tiles;
    score_egress_words = case_egress_words;
    score_agc_words = case_agc_words;
    score_egress = 1'b1;
    score_agc = 1'b1;

    // slots of 1,024 cycles when the rounds fit with the margins, else longer
    if (case_slot_rounds == 0)
      slot_length = 65536;
    else if (slot_length_override > 0)
      slot_length = slot_length_override;
    else begin
      slot_length = 1024;
      while (case_slot_rounds * 8 + 56 > slot_length)
        slot_length += 64;
    end
    reg_write(REG_ARM, case_tiles);
    if (!sustained)
      restart_timer(slot_length);
    wait_state(state_of(case_tiles, 2'd2), 16'hFFFF, $sformatf("case %s start", name));
    if (sustained) begin
      stream_sustained(name);
    end else begin
      read_timer();
      stream_gapped(name);
    end

    if (reset_round >= 0 && reset_is_core)
      return;

    // wait for every word, then a while longer for extras
    last_progress = 0;
    complete = 1'b0;
    while (!complete && last_progress < 20000) begin
      int matched_before;
      matched_before = egress_matched;
      idle_cycles(64);
      complete = 1'b1;
      for (int t = 0; t < 8; t++)
        if (case_tiles[t] && (egress_count[t] < case_egress_words || agc_count[t] < case_agc_words))
          complete = 1'b0;
      last_progress = (egress_matched == matched_before) ? last_progress + 64 : 0;
    end
    idle_cycles(400);
    for (int t = 0; t < 8; t++)
      if (case_tiles[t] && (egress_count[t] < case_egress_words || agc_count[t] < case_agc_words))
        fail($sformatf("case %s: tile %0d delivered %0d of %0d egress and %0d of %0d AGC words", name, t,
                       egress_count[t], case_egress_words, agc_count[t], case_agc_words));

    reg_read(REG_FLAGS, flags);
    if (flags !== case_flags)
      fail($sformatf("case %s: FLAGS 0x%08x, expected 0x%08x", name, flags, case_flags));

    // figures of the measured window, the samples in it counted as delivered in the share of words matched
    if (sustained) begin
      longint delivered;
      longint expected_words;
      longint window_cycles;
      expected_words = longint'(case_egress_words) * $countones(case_tiles);
      delivered = expected_words > 0 ? window_samples * egress_matched / expected_words : 0;
      window_cycles = window_to_cycle - window_from_cycle;
      $display("%s: %0d samples in the %0d cycles from %0d to %0d ns, %0d of %0d egress words matched", name,
               window_samples, window_cycles, window_from_ns, window_to_ns, egress_matched, expected_words);
      $display("FIGURE power_from_ns %0d", window_from_ns);
      $display("FIGURE power_to_ns %0d", window_to_ns);
      $display("FIGURE samples_per_kcycle %0d", window_cycles > 0 ? delivered * 1000 / window_cycles : 0);
    end

    // back to idle
    reg_write(REG_STOP, case_tiles);
    wait_state(16'h0, 16'hFFFF, $sformatf("case %s stop", name));
    score_egress = 1'b0;
    score_agc = 1'b0;
  endtask

  // power-on
  task automatic power_on();
    rst_n = 1'b0;
    hresetn = 1'b0;
    #40;
    rst_n = 1'b1;
    hresetn = 1'b1;
    idle_cycles(20);
  endtask

  // watchdog
  real watchdog_us = 600.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0.1f us", test_name, watchdog_us));
    $display("BENCH FAIL watchdog");
    $finish;
  end


  // host run
  // the restart write and a TIMER read take the same handshake path, so the core sees both at the same
  // delay after acceptance, give or take the synchronizer phase
  localparam int TIMER_JITTER = 4;

  function automatic bit timer_fits(input bit [31:0] value, input longint earliest, input longint latest,
                                    input int slot_length, input int slots);
    for (longint elapsed = earliest; elapsed <= latest; elapsed++)
      if (elapsed >= 0 && value[15:0] == elapsed % slot_length && value[23:16] == (elapsed / slot_length) % slots)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic rw_check(input bit [31:0] addr, input bit [31:0] mask, input string name);
    reg_write(addr, 32'hFFFF_FFFF);
    check_read(addr, mask, {name, " all ones"});
    reg_write(addr, 32'h5A5A_A5A5);
    check_read(addr, 32'h5A5A_A5A5 & mask, {name, " pattern"});
    reg_write(addr, 32'hA5A5_5A5A);
    check_read(addr, 32'hA5A5_5A5A & mask, {name, " inverse pattern"});
  endtask

  function automatic logic [31:0] ctx_read_address(input int step, input int slice);
    return REG_CTX_READ + 32'(step * 32 + slice * 4);
  endfunction

  function automatic logic [255:0] random_step();
    logic [255:0] word;
    for (int k = 0; k < 8; k++)
      word[32*k +: 32] = random_word();
    return word;
  endfunction

  task automatic check_step(input int tile, input int step, input logic [255:0] word, input string what);
    reg_write(REG_SELECT, tile);
    for (int k = 0; k < 8; k++)
      check_read(ctx_read_address(step, k), word[32*k +: 32], $sformatf("%s, tile %0d step %0d slice %0d", what, tile, step, k));
  endtask

  task automatic check_bank(input int tile, input int address, input logic [31:0] value, input string what);
    reg_write(REG_SELECT, tile);
    check_read(REG_BANK + 4 * address, value, $sformatf("%s, tile %0d bank word %0d", what, tile, address));
  endtask

  task automatic sample_burst(input int tag, input int count, input int spacing);
    for (int i = 0; i < count; i++) begin
      send_sample(random_word(), 3'(tag));
      idle_cycles(spacing);
    end
  endtask

  task automatic run_host();
    bit [31:0] data;
    bit [31:0] previous;
    logic [255:0] words [4];
    logic [31:0] bank_values [8];
    int bank_addresses [8];
    int slots_seen;
    longint restart_accepted;
    longint elapsed;
    logic [255:0] flood;
    logic [31:0] holes [8];

    ahb_random_sideband = 1'b1;

    // reset values
    reg_read(REG_INFO, data);
    if (data[7:0] != 8 || data[15:8] < 4 || data[15:8] > 8 || data[23:16] != 64 || data[31:24] != 0)
      fail($sformatf("INFO reads 0x%08x", data));
    check_read(REG_TIMER_CTRL, 32'h0, "TIMER_CTRL reset value");
    check_read(REG_SLOT_LEN, 32'd1023, "SLOT_LEN reset value");
    check_read(REG_SLOT_COUNT, 32'h0, "SLOT_COUNT reset value");
    check_read(REG_TIMER, 32'h0, "TIMER reset value");
    check_read(REG_ARM, 32'h0, "ARM reset value");
    check_read(REG_STATE, 32'h0, "STATE reset value");
    check_read(REG_FLAGS, 32'h0, "FLAGS reset value");
    check_read(REG_MASK, 32'h0, "MASK reset value");
    check_read(REG_SELECT, 32'h0, "SELECT reset value");
    for (int k = 0; k < 8; k++)
      check_read(REG_CTX_DATA + 4 * k, 32'h0, $sformatf("CTX_DATA%0d reset value", k));

    // read and write
    rw_check(REG_SLOT_LEN, 32'h0000_FFFF, "SLOT_LEN");
    reg_write(REG_SLOT_LEN, 32'd1023);
    rw_check(REG_SLOT_COUNT, 32'h0000_00FF, "SLOT_COUNT");
    reg_write(REG_SLOT_COUNT, 32'h0);
    rw_check(REG_MASK, 32'h0000_00FF, "MASK");
    rw_check(REG_SELECT, 32'h0000_0007, "SELECT");
    for (int k = 0; k < 8; k++)
      rw_check(REG_CTX_DATA + 4 * k, 32'hFFFF_FFFF, $sformatf("CTX_DATA%0d", k));
    ctx_shadow_valid = 1'b0;
    reg_write(32'hABCD_0024, 32'h0000_0096);
    check_read(REG_MASK, 32'h0000_0096, "MASK written through haddr[31:16] = 0xABCD");
    check_read(32'h7F00_0024, 32'h0000_0096, "MASK read through haddr[31:16] = 0x7F00");

    // timer
    reg_write(REG_SLOT_LEN, 32'd63);
    reg_write(REG_SLOT_COUNT, 32'd3);
    reg_write(REG_TIMER_CTRL, 32'h1);
    restart_accepted = transfers[0].accepted_cycle;
    check_read(REG_TIMER_CTRL, 32'h1, "TIMER_CTRL enabled");
    slots_seen = 0;
    for (int i = 0; i < 12; i++) begin
      reg_read(REG_TIMER, data);
      elapsed = transfers[0].accepted_cycle - restart_accepted;
      if (data[15:0] > 63 || data[23:16] > 3 || data[31:24] != 0)
        fail($sformatf("TIMER 0x%08x outside SLOT_LEN 63 and SLOT_COUNT 3", data));
      else if (!timer_fits(data, elapsed - TIMER_JITTER, elapsed + TIMER_JITTER, 64, 4))
        fail($sformatf("TIMER 0x%08x read %0d cycles after the restart was accepted, expected cycle %0d of slot %0d within %0d cycles",
                       data, elapsed, elapsed % 64, (elapsed / 64) % 4, TIMER_JITTER));
      slots_seen |= 1 << data[23:16];
      idle_cycles(random_range(20, 90));
    end
    if (slots_seen < 3 || $countones(slots_seen) < 3)
      fail($sformatf("TIMER slot field took only the values 0x%0x over a frame and more", slots_seen));
    reg_write(REG_TIMER_CTRL, 32'h0);
    reg_read(REG_TIMER, previous);
    idle_cycles(50);
    check_read(REG_TIMER, previous, "TIMER holds while disabled");
    reg_write(REG_TIMER_CTRL, 32'h1);
    reg_read(REG_TIMER, data);
    if (data[23:16] != 0 || data[15:0] > 40)
      fail($sformatf("TIMER 0x%08x right after a restart, expected slot 0 near cycle 0", data));
    reg_write(REG_TIMER_CTRL, 32'h0);
    reg_write(REG_SLOT_LEN, 32'd1023);
    reg_write(REG_SLOT_COUNT, 32'h0);

    // arm, state and stop with the timer off
    reg_write(REG_ARM, 32'h0000_005A);
    check_read(REG_ARM, 32'h0000_005A, "ARM after arming 0x5a");
    check_read(REG_STATE, state_of(8'h5A, 2'd1), "STATE with tiles 1, 3, 4, 6 armed");
    reg_write(REG_STOP, 32'h0000_000A);
    check_read(REG_ARM, 32'h0000_0050, "ARM after STOP 0x0a");
    check_read(REG_STATE, state_of(8'h50, 2'd1), "STATE after STOP 0x0a");
    reg_write(REG_STOP, 32'hFFFF_FFFF);
    check_read(REG_ARM, 32'h0, "ARM after STOP 0xff");
    check_read(REG_STATE, 32'h0, "STATE after STOP 0xff");
    reg_write(REG_ARM, 32'hFFFF_FF00);
    check_read(REG_ARM, 32'h0, "ARM after writing bits above tile 7");

    // context broadcast and readback
    for (int i = 0; i < 4; i++)
      words[i] = random_step();
    words[3] = ~words[0];
    reg_write(REG_MASK, 32'hFF);
    write_step(5, words[0]);
    write_step(62, words[1]);
    write_step(0, words[2]);
    for (int t = 0; t < 8; t++) begin
      check_step(t, 5, words[0], "broadcast step");
      reg_write(REG_SELECT, t);
      check_read(ctx_read_address(62, t), words[1][32*t +: 32], $sformatf("broadcast step 62 slice %0d, tile %0d", t, t));
      check_read(ctx_read_address(0, 7 - t), words[2][32*(7-t) +: 32], $sformatf("broadcast step 0, tile %0d", t));
    end
    reg_write(REG_MASK, 32'h21);
    write_step(5, words[3]);
    for (int t = 0; t < 8; t++) begin
      reg_write(REG_SELECT, t);
      check_read(ctx_read_address(5, t), (t == 0 || t == 5) ? words[3][32*t +: 32] : words[0][32*t +: 32],
                 $sformatf("step 5 slice %0d after a write with MASK 0x21, tile %0d", t, t));
    end

    // bank broadcast and readback, bank edges included
    bank_addresses = '{0, 255, 256, 511, 512, 767, 768, 1023};
    reg_write(REG_MASK, 32'hFF);
    for (int i = 0; i < 8; i++) begin
      bank_values[i] = random_word();
      reg_write(REG_BANK + 4 * bank_addresses[i], bank_values[i]);
    end
    for (int t = 0; t < 8; t++) begin
      reg_write(REG_SELECT, t);
      for (int i = 0; i < 8; i++)
        check_read(REG_BANK + 4 * bank_addresses[i], bank_values[i], $sformatf("broadcast bank word %0d, tile %0d",
                   bank_addresses[i], t));
    end
    reg_write(REG_MASK, 32'h12);
    data = random_word();
    reg_write(REG_BANK + 4 * 511, data);
    for (int t = 0; t < 8; t++)
      check_bank(t, 511, (t == 1 || t == 4) ? data : bank_values[3], "bank word 511 after a write with MASK 0x12");
    bank_values[3] = data;

    // an empty mask writes nothing
    reg_write(REG_MASK, 32'h0);
    reg_write(REG_BANK + 4 * 1023, ~bank_values[7]);
    write_step(62, ~words[1]);
    check_bank(6, 1023, bank_values[7], "bank word after a write with an empty MASK");
    reg_write(REG_SELECT, 2);
    check_read(ctx_read_address(62, 2), words[1][95:64], "context after CTX_WRITE with an empty MASK");

    // size, alignment, holes and direction
    reg_write(REG_MASK, 32'h3C);
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(1'b1, REG_MASK, $sformatf("HSIZE %0d", size), 3'(size), 32'hC3);
        expect_error(1'b0, REG_MASK, $sformatf("HSIZE %0d", size), 3'(size));
      end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b1, REG_MASK + offset, "unaligned address", 3'b010, 32'hC3);
      expect_error(1'b0, REG_MASK + offset, "unaligned address");
    end
    holes = '{32'h002C, 32'h0030, 32'h003C, 32'h0064, 32'h0100, 32'h0FFC, 32'h2800, 32'hFFFC};
    foreach (holes[i]) begin
      expect_error(1'b1, holes[i], "unmapped address", 3'b010, 32'hC3);
      expect_error(1'b0, holes[i], "unmapped address");
    end
    check_read(REG_MASK, 32'h3C, "MASK after refused writes");
    reg_read(REG_INFO, previous);
    expect_error(1'b1, REG_INFO, "write to INFO");
    check_read(REG_INFO, previous, "INFO after a refused write");
    expect_error(1'b1, REG_TIMER, "write to TIMER");
    check_read(REG_TIMER, 32'h0, "TIMER after a refused write", 32'h00FF_0000);
    expect_error(1'b1, REG_STATE, "write to STATE");
    check_read(REG_STATE, 32'h0, "STATE after a refused write");
    reg_write(REG_SELECT, 3);
    expect_error(1'b1, ctx_read_address(5, 3), "write to the context read window", 3'b010, ~words[0][127:96]);
    check_read(ctx_read_address(5, 3), words[0][127:96], "context after a refused write to the read window");
    expect_error(1'b0, REG_STOP, "read of STOP");
    expect_error(1'b0, REG_CTX_WRITE, "read of CTX_WRITE");

    // armed tile
    reg_write(REG_ARM, 32'h04);
    reg_write(REG_MASK, 32'h04);
    expect_error(1'b1, REG_BANK + 4 * 0, "bank write to armed tile 2", 3'b010, ~bank_values[0]);
    expect_error(1'b1, REG_CTX_WRITE, "CTX_WRITE to armed tile 2", 3'b010, 32'd5);
    reg_write(REG_MASK, 32'h06);
    expect_error(1'b1, REG_BANK + 4 * 0, "bank write to tiles 1 and 2 with 2 armed", 3'b010, ~bank_values[0]);
    reg_write(REG_SELECT, 2);
    expect_error(1'b0, REG_BANK + 4 * 0, "bank read of armed tile 2");
    expect_error(1'b0, ctx_read_address(5, 0), "context read of armed tile 2");
    reg_write(REG_STOP, 32'h04);
    check_bank(1, 0, bank_values[0], "tile 1 bank after a refused broadcast");
    check_bank(2, 0, bank_values[0], "tile 2 bank after a refused write");
    check_step(2, 5, words[0], "tile 2 context after a refused CTX_WRITE");

    // a running tile: an all-zero program never pops and never halts
    reg_write(REG_MASK, 32'h08);
    for (int s = 0; s < 64; s++)
      write_step(s, '0);
    reg_write(REG_ARM, 32'h08);
    restart_timer(1024);
    wait_state(state_of(8'h08, 2'd2), 16'hFFFF, "tile 3 running");
    expect_error(1'b1, REG_BANK + 4 * 0, "bank write to running tile 3", 3'b010, ~bank_values[0]);
    expect_error(1'b1, REG_CTX_WRITE, "CTX_WRITE to running tile 3", 3'b010, 32'd5);
    reg_write(REG_SELECT, 3);
    expect_error(1'b0, REG_BANK + 4 * 0, "bank read of running tile 3");
    reg_write(REG_ARM, 32'h08);
    check_read(REG_ARM, 32'h0, "ARM of a running tile is ignored");

    // overflow after the 20 samples that a tile which never pops can hold
    reg_write(REG_FLAGS, 32'hFFFF_FFFF);
    send_sample(random_word(), 3'd0);
    sample_burst(3, 20, 2);
    sample_burst(5, 24, 1);
    idle_cycles(60);
    check_read(REG_FLAGS, 32'h0, "FLAGS after 20 samples into a tile that never pops");
    send_sample(random_word(), 3'd3);
    idle_cycles(60);
    check_read(REG_FLAGS, 32'h0000_0008, "FLAGS after the 21st sample");
    reg_write(REG_FLAGS, 32'hFFFF_FFF7);
    check_read(REG_FLAGS, 32'h0000_0008, "FLAGS after writing ones to other bits");
    reg_write(REG_FLAGS, 32'h0000_0008);
    check_read(REG_FLAGS, 32'h0, "FLAGS after writing one to bit 3");
    reg_write(REG_STOP, 32'h08);
    wait_state(16'h0, 16'hFFFF, "tile 3 stopped");
    check_bank(3, 0, bank_values[0], "tile 3 bank after refused writes while running");
    reg_write(REG_TIMER_CTRL, 32'h0);

    // egress and AGC drops from words in every step of every tile
    flood = '0;
    flood[15:0] = 16'h1234;
    flood[30] = 1'b1;
    flood[34:31] = 4'd13;
    flood[39] = 1'b1;
    flood[43:40] = 4'd13;
    reg_write(REG_MASK, 32'hFF);
    for (int s = 0; s < 64; s++)
      write_step(s, flood);
    reg_write(REG_ARM, 32'hFF);
    restart_timer(1024);
    wait_state(16'hAAAA, 16'hFFFF, "flooding tiles running");
    idle_cycles(100);
    reg_write(REG_STOP, 32'hFF);
    wait_state(16'h0, 16'hFFFF, "flooding tiles stopped");
    idle_cycles(100);
    check_read(REG_FLAGS, 32'hFF00_FF00, "FLAGS after every tile sent a word in every step");
    reg_write(REG_FLAGS, 32'h00FF_FF00);
    check_read(REG_FLAGS, 32'hFF00_0000, "FLAGS after clearing the egress drop bits");
    reg_write(REG_FLAGS, 32'hFF00_0000);
    check_read(REG_FLAGS, 32'h0, "FLAGS after clearing the AGC drop bits");
    reg_write(REG_TIMER_CTRL, 32'h0);

    // idle and busy transfers between back-to-back ones
    transfers[0] = make_transfer(1'b0, REG_MASK, 0, 3'b010, 2'b00);
    transfers[1] = make_transfer(1'b0, REG_MASK, 0, 3'b010, 2'b01);
    transfers[2] = make_transfer(1'b1, REG_MASK, 32'h0000_00A5);
    transfers[3] = make_transfer(1'b0, REG_MASK, 0);
    transfers[4] = make_transfer(1'b1, REG_SELECT, 32'h0000_0006);
    transfers[5] = make_transfer(1'b0, REG_SELECT, 0);
    transfers[6] = make_transfer(1'b0, REG_INFO, 0, 3'b010, 2'b00);
    transfers[7] = make_transfer(1'b1, REG_CTX_DATA + 8, 32'h1234_5678);
    transfers[8] = make_transfer(1'b1, REG_CTX_DATA + 12, 32'h9ABC_DEF0, 3'b010, 2'b11);
    transfers[9] = make_transfer(1'b0, REG_CTX_DATA + 8, 0);
    transfers[10] = make_transfer(1'b0, REG_CTX_DATA + 12, 0, 3'b010, 2'b11);
    transfers[11] = make_transfer(1'b0, REG_MASK, 0, 3'b010, 2'b01);
    transfers[12] = make_transfer(1'b1, REG_MASK, 32'h0000_0011);
    transfers[13] = make_transfer(1'b0, 32'h0000_0030, 0);
    transfers[14] = make_transfer(1'b0, REG_MASK, 0);
    transfer_count = 15;
    ahb_execute();
    ctx_shadow_valid = 1'b0;
    for (int i = 0; i < 15; i++)
      if (!transfers[i].done || transfers[i].resp != (i == 13))
        fail($sformatf("back-to-back transfer %0d to 0x%04x: %s", i, transfers[i].addr[15:0],
                       !transfers[i].done ? "no response" : (transfers[i].resp ? "ERROR" : "OKAY, expected ERROR")));
    if (transfers[3].rdata !== 32'hA5 || transfers[5].rdata !== 32'h6 || transfers[9].rdata !== 32'h1234_5678 ||
        transfers[10].rdata !== 32'h9ABC_DEF0 || transfers[14].rdata !== 32'h11)
      fail($sformatf("back-to-back reads returned 0x%0x 0x%0x 0x%0x 0x%0x 0x%0x", transfers[3].rdata, transfers[5].rdata,
                     transfers[9].rdata, transfers[10].rdata, transfers[14].rdata));

    // another slave's wait states and a deselected transfer
    transfers[0] = make_transfer(1'b1, 32'h0000_0024, 32'hDEAD_0077, 3'b010, 2'b10, 1'b0, 3);
    transfers[1] = make_transfer(1'b1, REG_MASK, 32'h0000_0081);
    transfers[2] = make_transfer(1'b0, REG_MASK, 0);
    transfers[3] = make_transfer(1'b1, REG_MASK, 32'h0000_00EE, 3'b010, 2'b10, 1'b0, 0);
    transfers[4] = make_transfer(1'b0, REG_MASK, 0);
    transfer_count = 5;
    ahb_execute();
    if (transfers[1].resp || transfers[2].resp || transfers[2].rdata !== 32'h81 || transfers[4].rdata !== 32'h81)
      fail($sformatf("MASK reads 0x%0x and 0x%0x around other slaves' transfers, expected 0x81", transfers[2].rdata,
                     transfers[4].rdata));

    // accesses during rst_n
    rst_n = 1'b0;
    idle_cycles(30);
    expect_error(1'b0, REG_MASK, "read during rst_n");
    expect_error(1'b1, REG_MASK, "write during rst_n", 3'b010, 32'h0F);
    rst_n = 1'b1;
    idle_cycles(30);
    ctx_shadow_valid = 1'b0;
    check_read(REG_MASK, 32'h0, "MASK after rst_n");
    ahb_random_sideband = 1'b0;
  endtask

  // reset runs
  string traffic_case = "workload";


  task automatic check_core_reset_values();
    bit [31:0] data;
    bit ok;
    read_until_okay(REG_STATE, data, ok);
    if (data !== 32'h0)
      fail($sformatf("STATE 0x%08x after rst_n", data));
    check_read(REG_ARM, 32'h0, "ARM after rst_n");
    check_read(REG_TIMER_CTRL, 32'h0, "TIMER_CTRL after rst_n");
    check_read(REG_TIMER, 32'h0, "TIMER after rst_n");
    check_read(REG_SLOT_LEN, 32'd1023, "SLOT_LEN after rst_n");
    check_read(REG_SLOT_COUNT, 32'h0, "SLOT_COUNT after rst_n");
    check_read(REG_FLAGS, 32'h0, "FLAGS after rst_n");
    check_read(REG_MASK, 32'h0, "MASK after rst_n");
    check_read(REG_SELECT, 32'h0, "SELECT after rst_n");
    check_read(REG_CTX_DATA, 32'h0, "CTX_DATA0 after rst_n");
    ctx_shadow_valid = 1'b0;
  endtask

  task automatic measure_write(output real duration);
    real start;
    @(posedge hclk);
    start = $realtime;
    reg_write(REG_SLOT_COUNT, 32'h0);
    duration = $realtime - start;
  endtask

  task automatic run_reset_core();
    bit ok;
    bit resp;
    bit aborted;
    bit write;
    bit [31:0] rdata;
    bit [31:0] data;
    logic [31:0] stored;
    logic [31:0] value;
    real duration;
    int address;
    int outcomes [4];
    int refused;

    // mid-traffic
    gap_mode = 1;
    reset_round = 150;
    reset_is_core = 1'b1;
    run_case(traffic_case, 1'b0, ok);
    reset_round = -1;
    if (!ok)
      return;
    idle_cycles(40);
    check_core_reset_values();
    run_case(traffic_case, 1'b0, ok);

    // sweep the reset through a bank write or read
    address = 300;
    reg_write(REG_MASK, 32'h1);
    stored = random_word();
    reg_write(REG_BANK + 4 * address, stored);
    measure_write(duration);
    outcomes = '{0, 0, 0, 0};
    for (real offset = 0.3; offset < duration + 6.0; offset += 0.7) begin
      write = !write;
      value = random_word();
      reg_write(REG_MASK, 32'h1);
      reg_write(REG_SLOT_COUNT, 32'h5);
      @(posedge hclk);
      fork
        ahb_single(write, REG_BANK + 4 * address, value, resp, rdata, aborted);
        begin
          #(offset);
          reset_core_pulse(10.0);
        end
      join
      if (aborted)
        fail("bank access got no response across rst_n");
      read_until_okay(REG_BANK + 4 * address, data, ok);
      if (write && !resp && data !== value)
        fail($sformatf("rst_n %0.1f ns into a bank write: OKAY but the word reads 0x%08x, expected 0x%08x", offset,
                       data, value));
      if (write && resp && data !== stored)
        fail($sformatf("rst_n %0.1f ns into a bank write of 0x%08x: ERROR but the word changed from 0x%08x to 0x%08x",
                       offset, value, stored, data));
      if (!write && !resp && rdata !== stored)
        fail($sformatf("rst_n %0.1f ns into a bank read: OKAY with 0x%08x, expected 0x%08x", offset, rdata, stored));
      outcomes[{write, resp}]++;
      stored = data;
      check_read(REG_SLOT_COUNT, 32'h0, $sformatf("SLOT_COUNT after rst_n %0.1f ns into an access", offset));
    end
    $display("rst_n sweep over %0.1f ns of a %0.1f ns write: reads %0d OKAY %0d ERROR, writes %0d OKAY %0d ERROR",
             duration + 6.0, duration, outcomes[0], outcomes[1], outcomes[2], outcomes[3]);

    // an access in the first hclk cycle after rst_n rises
    refused = 0;
    for (int i = 0; i < 8; i++) begin
      value = 32'(random_range(1, 255));
      rst_n = 1'b0;
      #(10.0 + 0.37 * i);
      transfers[0] = make_transfer(1'b1, REG_MASK, value);
      transfer_count = 1;
      drive_address(0);
      rst_n = 1'b1;
      ahb_execute(1'b1);
      resp = transfers[0].resp;
      read_until_okay(REG_MASK, data, ok);
      if (!resp && data !== value)
        fail($sformatf("write in the first cycle after rst_n: OKAY but MASK reads 0x%08x", data));
      if (resp && data !== 32'h0)
        fail($sformatf("write in the first cycle after rst_n: ERROR but MASK reads 0x%08x", data));
      reg_write(REG_MASK, 32'h1);
      check_read(REG_MASK, 32'h1, "MASK after the first access following rst_n");
      refused += resp;
    end
    $display("first access after rst_n: %0d of 8 refused with ERROR", refused);
  endtask

  task automatic run_reset_host();
    bit ok;
    bit resp;
    bit aborted;
    bit write;
    bit [31:0] rdata;
    bit [31:0] data;
    logic [31:0] stored;
    logic [31:0] value;
    logic [31:0] first_value;
    real duration;
    int outcomes [4];

    // mid-traffic: the core runs on and the whole case must still match
    gap_mode = 1;
    reset_round = 150;
    reset_is_core = 1'b0;
    run_case(traffic_case, 1'b0, ok);
    reset_round = -1;

    // sweep the reset through a register write or read, then access in the first cycle after the pin rises
    stored = 32'h11;
    reg_write(REG_SLOT_COUNT, stored);
    reg_write(REG_CTX_DATA + 12, 32'h0);
    ctx_shadow_valid = 1'b0;
    measure_write(duration);
    reg_write(REG_SLOT_COUNT, stored);
    outcomes = '{0, 0, 0, 0};
    for (real offset = 0.3; offset < duration + 6.0; offset += 0.7) begin
      bit first_resp;
      bit first_aborted;
      write = !write;
      value = 32'(random_range(0, 255));
      first_value = random_word();
      @(posedge hclk);
      fork
        ahb_single(write, REG_SLOT_COUNT, value, resp, rdata, aborted);
        begin
          #(offset);
          hresetn = 1'b0;
          #(10.0);
          wait (!ahb_in_use);
          transfers[0] = make_transfer(1'b1, REG_CTX_DATA + 12, first_value);
          transfer_count = 1;
          hresetn = 1'b1;
          drive_address(0);
          ahb_execute(1'b1);
          first_resp = transfers[0].resp;
          first_aborted = transfers[0].aborted;
        end
      join
      if (first_aborted || first_resp)
        fail($sformatf("write in the first cycle after hresetn (%0.1f ns into an access) got %s", offset,
                       first_aborted ? "no response" : "ERROR"));
      check_read(REG_CTX_DATA + 12, first_value, $sformatf("CTX_DATA3 written in the first cycle after hresetn"));
      reg_read(REG_SLOT_COUNT, data);
      if (write && !aborted && !resp && data !== value)
        fail($sformatf("hresetn %0.1f ns into a write: OKAY but SLOT_COUNT reads 0x%0x, expected 0x%0x", offset, data,
                       value));
      if (write && !aborted && resp)
        fail($sformatf("hresetn %0.1f ns into a write: ERROR", offset));
      if (write && aborted && data !== value && data !== stored)
        fail($sformatf("hresetn %0.1f ns into a write: SLOT_COUNT reads 0x%0x, neither 0x%0x nor 0x%0x (the write after the reset carried 0x%08x to CTX_DATA3)",
                       offset, data, stored, value, first_value));
      if (!write && !aborted && (resp || rdata !== stored))
        fail($sformatf("hresetn %0.1f ns into a read: got %s 0x%0x, expected OKAY 0x%0x", offset,
                       resp ? "ERROR" : "OKAY", rdata, stored));
      if (!write && data !== stored)
        fail($sformatf("hresetn %0.1f ns into a read: SLOT_COUNT changed to 0x%0x", offset, data));
      outcomes[{write, aborted}]++;
      stored = data;
    end
    $display("hresetn sweep over %0.1f ns of a %0.1f ns write: reads %0d answered %0d cut, writes %0d answered %0d cut",
             duration + 6.0, duration, outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
    ctx_shadow_valid = 1'b0;
  endtask

  // lifecycle run, on small programs that echo each popped sample to egress
  localparam int SEQ_BRANCH = 1;
  localparam int SEQ_LOOP0 = 2;
  localparam int SEQ_HALT = 4;

  function automatic logic [255:0] step_word(input int seq_op = 0, input int target = 0, input int imm = 0,
                                             input bit pop = 1'b0, input bit egress = 1'b0);
    logic [255:0] word;
    word = '0;
    word[15:0] = 16'(imm);
    word[18:16] = 3'(seq_op);
    word[28:23] = 6'(target);
    word[29] = pop;
    word[30] = egress;
    if (egress) begin
      word[34:31] = 4'd14;
      word[38:35] = 4'd15;
    end
    return word;
  endfunction

  // an endless loop of eight steps: pop, echo, branch back with two delay slots
  task automatic load_echo_loop(input logic [7:0] mask);
    reg_write(REG_MASK, mask);
    for (int s = 0; s < 64; s++)
      case (s)
        0: write_step(s, step_word(0, 0, 0, 1'b1));
        1: write_step(s, step_word(0, 0, 0, 1'b0, 1'b1));
        5: write_step(s, step_word(SEQ_BRANCH, 0));
        default: write_step(s, '0);
      endcase
  endtask

  // a loop of sixteen steps run count times, each popping and echoing one sample, then a halt
  task automatic load_echo_halt(input logic [7:0] mask, input int count);
    reg_write(REG_MASK, mask);
    for (int s = 0; s < 64; s++)
      case (s)
        0: write_step(s, step_word(SEQ_LOOP0, 16, count));
        1: write_step(s, step_word(0, 0, 0, 1'b1));
        2: write_step(s, step_word(0, 0, 0, 1'b0, 1'b1));
        17: write_step(s, step_word(SEQ_HALT));
        default: write_step(s, '0);
      endcase
  endtask

  bit echo_run = 1'b0;
  bit echo_on = 1'b0;
  bit echo_gap = 1'b0;
  int echo_round = 0;

  task automatic echo_stream();
    while (echo_run) begin
      if (!echo_on) begin
        next_cycle();
        continue;
      end
      if (echo_gap) begin
        next_cycle();
        echo_gap = 1'b0;
      end
      for (int t = 0; t < 8; t++)
        send_sample({16'(echo_round), 16'hA000 | 16'(t)}, 3'(t));
      echo_round++;
    end
  endtask

  task automatic check_echo(input logic [7:0] tiles, input int exact, input int not_before, input string what,
                            output int first);
    first = -1;
    for (int t = 0; t < 8; t++) begin
      int start;
      if (!tiles[t]) begin
        if (egress_seen[t].size() != 0)
          fail($sformatf("%s: %0d words from tile %0d, which was not started", what, egress_seen[t].size(), t));
        continue;
      end
      if (egress_seen[t].size() == 0 || (exact > 0 && egress_seen[t].size() != exact)) begin
        fail($sformatf("%s: tile %0d sent %0d words, expected %0d", what, t, egress_seen[t].size(), exact));
        continue;
      end
      start = egress_seen[t][0][31:16];
      if (first < 0)
        first = start;
      else if (start != first)
        fail($sformatf("%s: tile %0d starts at round %0d, an earlier tile at round %0d", what, t, start, first));
      if (start < not_before || start > not_before + 24)
        fail($sformatf("%s: tile %0d starts at round %0d, expected the first round after the boundary that follows round %0d",
                       what, t, start, not_before));
      for (int i = 0; i < egress_seen[t].size(); i++)
        if (egress_seen[t][i] !== {16'(start + i), 16'hA000 | 16'(t)}) begin
          fail($sformatf("%s: tile %0d word %0d is 0x%08x, expected 0x%08x", what, t, i, egress_seen[t][i],
                         {16'(start + i), 16'hA000 | 16'(t)}));
          break;
        end
    end
  endtask

  task automatic clear_seen();
    for (int t = 0; t < 8; t++)
      egress_seen[t].delete();
  endtask

  // Tile 0, idle with an echo program, is armed just after a boundary and starts at the next one. Tag-0
  // samples in every cycle around that boundary then give its phase to the cycle, because the first one
  // that tile 0 sends back is the first at or after the boundary. A tag-0 sample well before the probes
  // takes the pending mark of the earlier boundaries.
  task automatic find_phase();
    longint n;
    longint probe_cycles [$];
    int first;

    phase_known = 1'b0;
    collect_egress = 1'b1;
    clear_seen();
    read_timer();
    read_timer();
    n = next_boundary_index(cycle + 1);
    wait_cycle(boundary_high(n) + 2);
    reg_write(REG_ARM, 32'h01);
    n++;
    if (cycle + 48 > boundary_low(n)) begin
      fail($sformatf("phase search: the ARM write ended in cycle %0d, too close to the boundary in cycles %0d..%0d",
                     cycle, boundary_low(n), boundary_high(n)));
    end else begin
      wait_cycle(boundary_low(n) - 40);
      send_sample({16'hFFFF, 16'hC0DE}, 3'd0);
      wait_cycle(boundary_low(n) - 6);
      while (cycle <= boundary_high(n) + 6) begin
        probe_cycles.push_back(cycle);
        send_sample({16'(probe_cycles.size() - 1), 16'hC0DE}, 3'd0);
      end
      idle_cycles(60);
    end
    reg_write(REG_STOP, 32'h01);
    wait_state(16'h0, 16'h0003, "phase search stop");

    first = egress_seen[0].size() > 0 ? int'(egress_seen[0][0][31:16]) : -1;
    if (first < 1 || first >= probe_cycles.size()) begin
      fail($sformatf("phase search: tile 0 first sent back %s, expected one of probes 1 to %0d around cycles %0d..%0d",
                     first < 0 ? "nothing" : $sformatf("sample %0d", first), probe_cycles.size() - 1, boundary_low(n),
                     boundary_high(n)));
    end else begin
      phase_cycle = probe_cycles[first];
      phase_known = 1'b1;
      $display("phase search: boundary in cycle %0d, timer reads gave %0d..%0d", phase_cycle, boundary_low(n),
               boundary_high(n));
    end
    collect_egress = 1'b0;
    clear_seen();
    reg_write(REG_FLAGS, 32'hFFFF_FFFF);
  endtask

  task automatic run_lifecycle();
    int first;
    int previous_first;
    int arm_round;
    int counts [8];
    logic [31:0] bank_expected [25];
    logic [255:0] step_expected [25];
    int issued [25];
    bit resp;
    bit aborted;
    bit [31:0] rdata;

    load_echo_loop(8'hFF);
    restart_timer(64);
    collect_egress = 1'b1;
    echo_run = 1'b1;
    echo_on = 1'b1;
    fork
      echo_stream();
    join_none

    // slot marks at eight phases of the round against the boundary, each run ended by STOP at a different step
    for (int p = 0; p < 8; p++) begin
      clear_seen();
      arm_round = echo_round;
      reg_write(REG_ARM, 32'hFF);
      wait_state(16'hAAAA, 16'hFFFF, $sformatf("echo start at phase %0d", p));
      idle_cycles(8 * 20);
      #(0.9 * p + 0.3);
      reg_write(REG_STOP, 32'hFF);
      wait_state(16'h0, 16'hFFFF, $sformatf("STOP at phase %0d", p));
      for (int t = 0; t < 8; t++)
        counts[t] = egress_seen[t].size();
      idle_cycles(60);
      for (int t = 0; t < 8; t++)
        if (egress_seen[t].size() != counts[t])
          fail($sformatf("tile %0d sent egress words after STATE showed it idle", t));
      check_echo(8'hFF, 0, arm_round, $sformatf("marks at phase %0d", p), first);
      $display("lifecycle: phase %0d armed at round %0d, every tile starts at round %0d", p, arm_round, first);
      echo_gap = 1'b1;
      wait (!echo_gap);
      idle_cycles(20);
    end

    // STOP while every tile waits for a sample
    echo_on = 1'b0;
    idle_cycles(20);
    clear_seen();
    reg_write(REG_ARM, 32'hFF);
    wait_state(16'hAAAA, 16'hFFFF, "start with no samples");
    idle_cycles(40);
    reg_write(REG_STOP, 32'hFF);
    wait_state(16'h0, 16'hFFFF, "STOP in a sample wait");
    check_echo(8'h00, 0, 0, "STOP in a sample wait", first);
    echo_on = 1'b1;
    idle_cycles(16);
    clear_seen();
    arm_round = echo_round;
    reg_write(REG_ARM, 32'hFF);
    wait_state(16'hAAAA, 16'hFFFF, "start after STOP in a sample wait");
    idle_cycles(8 * 10);
    echo_on = 1'b0;
    idle_cycles(8 * 16);
    reg_write(REG_STOP, 32'hFF);
    wait_state(16'h0, 16'hFFFF, "STOP after the stream ended");
    check_echo(8'hFF, 0, arm_round, "run stopped in a sample wait after a stream", first);
    echo_on = 1'b1;

    // restart after a halt with samples left in the buffers
    load_echo_halt(8'hFF, 12);
    clear_seen();
    arm_round = echo_round;
    reg_write(REG_ARM, 32'hFF);
    idle_cycles(64);
    wait_state(16'h0, 16'hFFFF, "halt after 12 samples");
    check_echo(8'hFF, 12, arm_round, "first run of the halting program", previous_first);
    idle_cycles(150);
    clear_seen();
    arm_round = echo_round;
    reg_write(REG_ARM, 32'hFF);
    idle_cycles(64);
    wait_state(16'h0, 16'hFFFF, "second halt after 12 samples");
    check_echo(8'hFF, 12, arm_round, "restart after a halt with leftover samples", first);
    $display("lifecycle: halted run took rounds %0d to %0d, restart armed at round %0d starts at round %0d", previous_first,
             previous_first + 11, arm_round, first);

    // context and bank writes to tile 1 swept across the start of tile 0
    load_echo_halt(8'h01, 2);
    reg_write(REG_MASK, 32'h02);
    for (int d = -12; d <= 12; d++) begin
      longint n;
      int index;
      index = d + 12;
      if (index % 2 == 1) begin
        step_expected[index] = random_step();
        for (int k = 0; k < 8; k++)
          reg_write(REG_CTX_DATA + 4 * k, step_expected[index][32*k +: 32]);
        ctx_shadow_valid = 1'b0;
      end
      read_timer();
      read_timer();
      clear_seen();
      arm_round = echo_round;
      reg_write(REG_ARM, 32'h01);
      n = next_boundary_index(cycle + 30);

      // the write reaches the core about eight cycles after it is issued
      wait_cycle((boundary_low(n) + boundary_high(n)) / 2 + d - 8);
      if (index % 2 == 0) begin
        bank_expected[index] = random_word();
        ahb_single(1'b1, REG_BANK + 4 * (600 + index), bank_expected[index], resp, rdata, aborted);
      end else begin
        ahb_single(1'b1, REG_CTX_WRITE, 32'(20 + index), resp, rdata, aborted);
      end
      if (cycle > boundary_high(n) + 40)
        fail($sformatf("write for %0d cycles from tile 0's start issued too late", d));
      issued[index] = int'(transfers[0].accepted_cycle - (boundary_low(n) + boundary_high(n)) / 2);
      if (resp || aborted)
        fail($sformatf("write to idle tile 1 at %0d cycles from tile 0's start got %s", d, aborted ? "nothing" : "ERROR"));
      idle_cycles(120);
      wait_state(16'h0, 16'h0003, $sformatf("tile 0 halt in the sweep at %0d", d));
      check_echo(8'h01, 2, arm_round, $sformatf("tile 0 started with a write to tile 1 at %0d cycles", d), first);
      idle_cycles(20);
    end
    $display("lifecycle: tile 1 writes accepted from %0d to %0d cycles around the start of tile 0", issued[0], issued[24]);
    reg_write(REG_ARM, 32'h01);
    reg_write(REG_MASK, 32'h03);
    expect_error(1'b1, REG_BANK + 4 * 600, "bank write to tiles 0 and 1 with tile 0 armed", 3'b010, ~bank_expected[0]);
    reg_write(REG_STOP, 32'h01);
    for (int index = 0; index < 25; index++)
      if (index % 2 == 0)
        check_bank(1, 600 + index, bank_expected[index], "bank write across a start of tile 0");
      else
        check_step(1, 20 + index, step_expected[index], "context write across a start of tile 0");
    echo_run = 1'b0;
    collect_egress = 1'b0;
  endtask

  // start after a paused round, on an echo that sends a slot sample with bit 11 of Q inverted
  typedef struct {
    int pause_tag;
    int age;
    int resume;
    int hold_tag;
    logic [7:0] running;
  } pause_case_t;

  typedef struct {
    int round;
    logic [2:0] tag;
    bit slot;
    longint marked;
  } sent_sample_t;

  sent_sample_t pause_sent [$];
  int pause_round = 256;
  bit model_pending = 1'b0;
  logic [7:0] model_marks = '0;
  longint model_opened = 0;
  longint model_cycle = 0;

  task automatic load_slot_echo(input logic [7:0] mask);
    logic [255:0] branch_slot;
    logic [255:0] egress_alu;

    // branch on slot to 8, alu0 = smp_q ^ 0x0800
    branch_slot = step_word(SEQ_BRANCH, 8, 16'h0800);
    branch_slot[22:19] = 4'd1;
    branch_slot[147:144] = 4'd7;
    branch_slot[152:148] = 5'd15;
    branch_slot[157:153] = 5'd13;

    // egress smp_i alu0
    egress_alu = step_word(0, 0, 0, 1'b0, 1'b1);
    egress_alu[38:35] = 4'd1;

    reg_write(REG_MASK, mask);
    for (int s = 0; s < 64; s++)
      case (s)
        0: write_step(s, step_word(0, 0, 0, 1'b1));
        1: write_step(s, branch_slot);
        4: write_step(s, step_word(0, 0, 0, 1'b0, 1'b1));
        5, 9: write_step(s, step_word(SEQ_BRANCH, 0));
        8: write_step(s, egress_alu);
        default: write_step(s, '0);
      endcase
  endtask

  function automatic logic [31:0] pause_word(input int round, input int tag, input bit slot);
    return {16'(round), 16'hA000 | 16'(tag) | (slot ? 16'h0800 : 16'h0000)};
  endfunction

  function automatic pause_case_t pause_case(input int pause_tag, input int age, input int resume, input int hold_tag,
                                             input logic [7:0] running);
    pause_case_t p;
    p.pause_tag = pause_tag;
    p.age = age;
    p.resume = resume;
    p.hold_tag = hold_tag;
    p.running = running;
    return p;
  endfunction

  // the bench keeps the marks by the specification's rule, with the cycle of the round that set them
  task automatic send_marked(input int round, input int tag);
    bit slot;
    if (exact_boundary(model_cycle + 1) <= cycle)
      model_pending = 1'b1;
    model_cycle = cycle;
    if (tag == 0 && model_pending) begin
      model_marks = '1;
      model_opened = cycle;
      model_pending = 1'b0;
    end
    slot = model_marks[tag];
    model_marks[tag] = 1'b0;
    pause_sent.push_back('{round, 3'(tag), slot, model_opened});
    send_sample(pause_word(round, tag, 1'b0), 3'(tag));
  endtask

  // each tile sends every sample of its tag from its first slot sample marked at or after its start
  task automatic check_pause(input string what, input logic [7:0] running, input longint first_boundary,
                             input longint boundary);
    for (int t = 0; t < 8; t++) begin
      logic [31:0] expected [$];
      int rounds [$];
      bit taking;
      taking = 1'b0;
      foreach (pause_sent[i])
        if (pause_sent[i].tag == 3'(t)) begin
          if (pause_sent[i].slot && pause_sent[i].marked >= (running[t] ? first_boundary : boundary))
            taking = 1'b1;
          if (taking) begin
            expected.push_back(pause_word(pause_sent[i].round, t, pause_sent[i].slot));
            rounds.push_back(pause_sent[i].round);
          end
        end
      for (int i = 0; i < expected.size() || i < egress_seen[t].size(); i++) begin
        if (i >= egress_seen[t].size()) begin
          fail($sformatf("%s: tile %0d sent %0d words, expected %0d", what, t, egress_seen[t].size(), expected.size()));
          break;
        end
        if (i >= expected.size()) begin
          fail($sformatf("%s: tile %0d sent %0d words, expected %0d, the first extra 0x%08x", what, t,
                         egress_seen[t].size(), expected.size(), egress_seen[t][i]));
          break;
        end
        if (egress_seen[t][i] !== expected[i]) begin
          fail($sformatf("%s: %s tile %0d word %0d is 0x%08x (round %0d), expected 0x%08x (round %0d)", what,
                         running[t] ? "running" : "started", t, i, egress_seen[t][i], egress_seen[t][i][31:16],
                         expected[i], rounds[i]));
          break;
        end
      end
    end
  endtask

  // Round R opens age cycles before boundary B and pauses after pause_tag until resume cycles after B. Every
  // tile not running is armed after the boundary before B and starts at B. With hold_tag, round R+1 pauses
  // after that tag until resume cycles after the next boundary.
  task automatic pause_variant(input pause_case_t p);
    longint first_boundary;
    longint previous_boundary;
    longint boundary;
    logic [7:0] starting;
    string what;
    string firsts;

    starting = ~p.running;
    what = $sformatf("start pause after tag %0d, round %0d opened %0d cycles before the boundary, resumed %0d after", p.pause_tag,
                     pause_round + (p.running != 0 ? 6 : 0), p.age, p.resume);
    if (p.hold_tag >= 0)
      what = {what, $sformatf(", next round held after tag %0d across the following boundary", p.hold_tag)};
    if (p.running != 0)
      what = {what, $sformatf(", tiles %s running", tile_list(p.running))};
    clear_seen();
    pause_sent.delete();
    model_pending = 1'b0;
    model_marks = '0;
    model_cycle = cycle;

    first_boundary = exact_boundary(cycle + 48);
    previous_boundary = first_boundary + slot_cycles;
    boundary = previous_boundary + slot_cycles;
    if (p.running != 0) begin
      reg_write(REG_ARM, p.running);
      if (cycle + 8 > first_boundary)
        fail($sformatf("%s: ARM of the running tiles ended in cycle %0d, too close to their boundary in cycle %0d", what,
                       cycle, first_boundary));
    end

    fork
      begin
        if (p.running != 0) begin
          wait_cycle(first_boundary + 4);
          repeat (6) begin
            for (int t = 0; t < 8; t++)
              send_marked(pause_round, t);
            pause_round++;
          end
        end
        wait_cycle(boundary - p.age);
        for (int t = 0; t <= p.pause_tag; t++)
          send_marked(pause_round, t);
        wait_cycle(boundary + p.resume);
        for (int t = p.pause_tag + 1; t < 8; t++)
          send_marked(pause_round, t);
        pause_round++;
        for (int r = 0; r < 12; r++) begin
          for (int t = 0; t < 8; t++) begin
            if (p.hold_tag >= 0 && r == 0 && t == p.hold_tag + 1)
              wait_cycle(boundary + slot_cycles + p.resume);
            send_marked(pause_round, t);
          end
          pause_round++;
        end
      end
      begin
        wait_cycle(previous_boundary + 2);
        reg_write(REG_ARM, starting);
        if (cycle + 8 > boundary)
          fail($sformatf("%s: ARM ended in cycle %0d, too close to the boundary in cycle %0d", what, cycle, boundary));
      end
    join

    idle_cycles(40);
    check_read(REG_STATE, 32'h0000_AAAA, {what, ": STATE after the boundary"});
    reg_write(REG_STOP, 32'hFF);
    wait_state(16'h0, 16'hFFFF, {what, ": stop"});
    check_pause(what, p.running, first_boundary, boundary);
    firsts = "";
    for (int t = 0; t < 8; t++)
      if (starting[t])
        firsts = {firsts, " ", egress_seen[t].size() > 0 ? $sformatf("%0d", egress_seen[t][0][31:16]) : "none"};
    $display("%s: the started tiles begin with rounds%s", what, firsts);
  endtask

  task automatic run_start_pause();
    pause_case_t cases [$];
    bit [31:0] flags;

    fresh_core();
    load_slot_echo(8'hFF);
    restart_timer(128);
    find_phase();
    if (!phase_known)
      return;
    collect_egress = 1'b1;

    for (int k = 0; k < 7; k++)
      cases.push_back(pause_case(k, 12, 3, -1, 8'h00));
    cases.push_back(pause_case(1, 40, 0, -1, 8'h00));
    cases.push_back(pause_case(4, 100, 1, -1, 8'h00));
    cases.push_back(pause_case(2, 200, 3, -1, 8'h00));
    cases.push_back(pause_case(1, 12, 3, 3, 8'h00));
    cases.push_back(pause_case(6, 30, 2, 0, 8'h00));
    cases.push_back(pause_case(1, 12, 3, -1, 8'h0F));
    cases.push_back(pause_case(5, 12, 3, 5, 8'hA5));
    foreach (cases[i])
      pause_variant(cases[i]);

    reg_read(REG_FLAGS, flags);
    if (flags !== 32'h0)
      fail($sformatf("start_pause: FLAGS 0x%08x, expected 0", flags));
    collect_egress = 1'b0;
  endtask

  task automatic run_egress();
    bit ok;
    gap_mode = 4;
    ready_drop_percent = 12;
    ready_high_from = -2;
    slot_length_override = 1536;
    fork
      run_case("workload", 1'b0, ok);
      begin
        // hold egr_ready low for 40 cycles early in a slot, when every tile sends a word per 8 cycles, so
        // each FIFO holds about five words. The output, skid and arbiter words go out first, and the
        // grants after them must take the tiles in turn.
        wait (streaming && ready_drop_percent == 0 && stream_round % case_slot_rounds == 20);
        ready_hold = 40;
        rotation_skip = 3;
        rotation_words = 17;
      end
    join
    $display("egress: longest run of back-to-back words with egr_ready high %0d", longest_burst);
    $display("egress: %0d words after a 40-cycle egr_ready hold checked for round-robin order", rotation_checked);
    if (ok && longest_burst < 2)
      fail("egress never moved a word in two consecutive cycles with egr_ready high");
    if (ok && rotation_checked < 17)
      fail($sformatf("round-robin order checked on %0d of 17 words after the egr_ready hold", rotation_checked));
  endtask

  task automatic run_stall();
    bit ok;
    gap_mode = 2;
    ready_high_from = -2;
    run_case("stall", 1'b0, ok);
    gap_mode = 2;
    ready_high_from = -2;
    run_case("discard", 1'b0, ok);
  endtask


  // agc arbitration order
  localparam int AGC_ORDER_CYCLES = 3000;

  function automatic logic [255:0] agc_step(input int code);
    logic [255:0] word;
    word = '0;
    word[39] = 1'b1;
    word[43:40] = 4'(code);
    return word;
  endfunction

  // an endless loop of eight steps: pop, AGC word of Q, AGC word of I, branch back with two delay slots
  task automatic load_agc_echo(input logic [7:0] mask);
    reg_write(REG_MASK, mask);
    for (int s = 0; s < 64; s++)
      case (s)
        0: write_step(s, step_word(0, 0, 0, 1'b1));
        1: write_step(s, agc_step(15));
        2: write_step(s, agc_step(14));
        5: write_step(s, step_word(SEQ_BRANCH, 0));
        default: write_step(s, '0);
      endcase
  endtask

  task automatic run_agc_order();
    bit [31:0] flags;
    longint free_at [8];
    longint stop_at;
    int burst_left;
    int sample_index;
    int offset;
    int tag;
    int shortest;
    int longest;
    logic [7:0] active;

    fresh_core();
    load_agc_echo(8'hFF);
    reg_write(REG_ARM, 32'hFF);
    restart_timer(65536);
    wait_state(16'hAAAA, 16'hFFFF, "AGC order start");

    // latency of each tile alone, tag 0 first so that every tile takes its slot mark
    for (int t = 0; t < 8; t++) begin
      agc_seen.delete();
      agc_calibrating = 1'b1;
      send_sample({16'hC000 | 16'(t), 16'hD000 | 16'(t)}, 3'(t));
      idle_cycles(80);
      agc_calibrating = 1'b0;
      if (agc_seen.size() != 2 || agc_seen[0].tile != 3'(t) || agc_seen[1].tile != 3'(t) ||
          agc_seen[0].data !== (16'hD000 | 16'(t)) || agc_seen[1].data !== (16'hC000 | 16'(t)) ||
          agc_seen[1].due != agc_seen[0].due + 1) begin
        fail($sformatf("AGC order: a sample for tile %0d alone gave %0d AGC words, %s", t, agc_seen.size(),
                       "expected its Q and its I in consecutive cycles"));
        return;
      end
      agc_latency[t] = int'(agc_seen[0].due - agc_sent[t]);
    end

    // random bursts over random sets of tiles, each tile at most one sample per eight cycles
    for (int t = 0; t < 8; t++) begin
      agc_scheduled[t].delete();
      agc_fifo[t].delete();
      free_at[t] = 0;
    end
    agc_last = agc_seen[1].tile;
    agc_granted = 1'b0;
    agc_dropped = '0;
    agc_order_on = 1'b1;
    sample_index = 0;
    burst_left = 0;
    active = '0;
    stop_at = cycle + AGC_ORDER_CYCLES;
    while (cycle < stop_at) begin
      if (burst_left == 0) begin
        idle_cycles(random_range(0, 20));
        burst_left = random_range(4, 48);
        active = 8'(random_word()) | 8'(1 << random_range(0, 7));
      end
      burst_left--;
      tag = -1;
      offset = random_range(0, 7);
      for (int k = 0; k < 8 && tag < 0; k++)
        if (active[(offset + k) % 8] && free_at[(offset + k) % 8] <= cycle)
          tag = (offset + k) % 8;
      if (tag < 0) begin
        next_cycle();
      end else begin
        send_sample({16'h4000 | 16'(sample_index), 16'h8000 | 16'(sample_index)}, 3'(tag));
        free_at[tag] = cycle + random_range(7, 10);
        sample_index++;
      end
    end
    idle_cycles(120);
    agc_order_on = 1'b0;

    // every word accounted for, and the drop flags of exactly the tiles that lost words
    for (int t = 0; t < 8; t++)
      if (agc_scheduled[t].size() + agc_fifo[t].size() > 0)
        fail($sformatf("AGC order: %0d words of tile %0d still expected after the stream ended",
                       agc_scheduled[t].size() + agc_fifo[t].size(), t));
    if (agc_order_errors > 10)
      fail($sformatf("AGC order: %0d cycles differed in all", agc_order_errors));
    reg_read(REG_FLAGS, flags);
    if (flags !== {agc_dropped, 24'h0})
      fail($sformatf("AGC order: FLAGS 0x%08x, expected 0x%08x from the words the reference dropped", flags,
                     {agc_dropped, 24'h0}));

    shortest = agc_latency[0];
    longest = agc_latency[0];
    for (int t = 1; t < 8; t++) begin
      shortest = agc_latency[t] < shortest ? agc_latency[t] : shortest;
      longest = agc_latency[t] > longest ? agc_latency[t] : longest;
    end
    $display("AGC order: %0d samples, latency %0d to %0d cycles, %0d words checked, %0d %s, %0d dropped",
             sample_index, shortest, longest, agc_order_words, agc_order_contended, "granted with other tiles waiting",
             agc_order_drops);
    if (agc_order_contended < 200)
      fail($sformatf("AGC order: only %0d grants with other tiles waiting", agc_order_contended));

    reg_write(REG_STOP, 32'hFF);
    wait_state(16'h0, 16'hFFFF, "AGC order stop");
  endtask


  // runs
  // +test takes one name or several separated by commas, run in turn in one simulation
  bit run_go = 1'b0;
  bit run_done = 1'b0;
  int seed = 1;
  string test_list = "";
  string test_names [$];

  initial begin : case_runs
    bit ok;
    forever begin
      wait (run_go);
      case (test_name)
        "workload": begin
          run_case("workload", 1'b1, ok);
          run_done = 1'b1;
        end
        "sequencer", "bank": begin
          run_case(test_name, 1'b0, ok);
          run_done = 1'b1;
        end
        "agc": begin
          run_case("agc", 1'b0, ok);
          run_agc_order();
          run_done = 1'b1;
        end
        "random": begin
          gap_mode = 3;
          ready_drop_percent = 10;
          run_case(seed == 2 ? "random2" : "random1", 1'b0, ok);
          run_done = 1'b1;
        end
        "egress": begin
          run_egress();
          run_done = 1'b1;
        end
        "stall": begin
          run_stall();
          run_done = 1'b1;
        end
        "host", "reset_core", "reset_host", "lifecycle", "start_pause": ;
        default: begin
          fail($sformatf("unknown test %s", test_name));
          run_done = 1'b1;
        end
      endcase
      wait (!run_go);
    end
  end

  initial begin : host_run
    forever begin
      wait (run_go);
      if (test_name == "host") begin
        run_host();
        run_done = 1'b1;
      end
      wait (!run_go);
    end
  end

  initial begin : reset_core_run
    forever begin
      wait (run_go);
      if (test_name == "reset_core") begin
        run_reset_core();
        run_done = 1'b1;
      end
      wait (!run_go);
    end
  end

  initial begin : reset_host_run
    forever begin
      wait (run_go);
      if (test_name == "reset_host") begin
        run_reset_host();
        run_done = 1'b1;
      end
      wait (!run_go);
    end
  end

  initial begin : lifecycle_run
    forever begin
      wait (run_go);
      if (test_name == "lifecycle") begin
        run_lifecycle();
        run_done = 1'b1;
      end
      wait (!run_go);
    end
  end

  initial begin : start_pause_run
    forever begin
      wait (run_go);
      if (test_name == "start_pause") begin
        run_start_pause();
        run_done = 1'b1;
      end
      wait (!run_go);
    end
  end

  initial begin
    string name;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    name = "";
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == ",") begin
        test_names.push_back(name);
        name = "";
      end else begin
        name = {name, test_list.substr(i, i)};
      end
    power_on();
    foreach (test_names[i]) begin
      test_name = test_names[i];
      run_done = 1'b0;
      run_go = 1'b1;
      wait (run_done);
      run_go = 1'b0;
      idle_cycles(1);
    end
    test_name = test_list;
    finish_run();
  end

endmodule
