// White-box check of the clock gates, of where each tile and accumulator row lies in its macro, and of the counters.
`timescale 1ns/1ps

package whitebox_pkg;

  typedef enum int {QUEUE, GATHER, ISSUE, ARRAY, ACCUM, WRITEBACK, REGISTERS, COUNTERS, SLAVE, FOLLOW, STAGING, MACRO,
                    UNITS} unit_t;

endpackage

module whitebox_tb;

  import sme_model_pkg::*;
  import whitebox_pkg::*;

  localparam real CLK_HALF = 0.46875;
  localparam real HCLK_HALF = 1.25;

  localparam bit [11:0] CTRL = 12'h004;
  localparam bit [11:0] SCRATCH = 12'h00C;
  localparam bit [11:0] ID = 12'h000;

  // PORTS
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         disp_valid = 1'b0;
  logic [63:0]  disp_instr = '0;
  wire          rf_rd_gnt;
  logic [255:0] rf_rd_data = '0;
  logic         rf_wr_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;

  wire          disp_ready;
  wire          disp_idle;
  wire          rf_rd_req;
  wire [6:0]    rf_rd_addr;
  wire          rf_wr_valid;
  wire [6:0]    rf_wr_addr;
  wire          rf_wr_half;
  wire [127:0]  rf_wr_data;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire [7:0]    scan_out;

  sme dut (.*);

  assign ahb_hready = ahb_hreadyout;

  always #CLK_HALF clk = ~clk;

  initial begin
    #0.3;
    forever #HCLK_HALF hclk = ~hclk;
  end

  // RESULTS
  string unit_names [UNITS] = '{"queue", "gather", "issue", "array", "accumulator", "writeback",
                                "registers", "counters", "slave", "follow", "staging", "macro"};
  int    gates [UNITS];
  int    faults [UNITS];
  string first_fault [UNITS];
  int    opened [UNITS];
  int    unplaced = 0;
  string first_unplaced = "";
  bit    watching = 0;

  bit failed = 0;

  function automatic void item(bit pass, string key, int figure, string message);
    failed |= !pass;
    $display("%s\twhitebox.%s\t%0d\t%s", pass ? "PASS" : "FAIL", key, figure, message);
  endfunction

  function automatic void gate_fault(unit_t unit, string path, string what);
    faults[unit]++;
    if (first_fault[unit] == "")
      first_fault[unit] = $sformatf("%s %s at %0.3f ns", path, what, $realtime);
  endfunction

  // A gate belongs to the unit whose instance holds it.
  function automatic unit_t unit_of(string path);
    string prefixes [10] = '{"u_queue.", "u_gather.", "u_issue.", "u_array.", "u_accum.", "u_writeback.",
                             "u_regs.counter[", "u_regs.", "u_ahb.", "u_staging."};
    unit_t units [10] = '{QUEUE, GATHER, ISSUE, ARRAY, ACCUM, WRITEBACK, COUNTERS, REGISTERS, SLAVE, STAGING};
    foreach (prefixes[i])
      if (path.substr(0, prefixes[i].len() - 1) == prefixes[i])
        return units[i];
    return UNITS;
  endfunction

  function automatic void register_gate(unit_t unit, string path);
    if (unit == UNITS) begin
      unplaced++;
      if (first_unplaced == "")
        first_unplaced = path;
    end else begin
      gates[unit]++;
    end
  endfunction

  // UNITS AT REST
  // Sampled at a rising edge, before the edge's updates. A unit rests when
  // it holds nothing and nothing enters it at this edge.
  wire core_up = dut.core_rst_n === 1'b1 && !scan_en && !test_mode;
  wire queue_rests = core_up && dut.u_queue.idle === 1'b1 && !(disp_valid && disp_ready === 1'b1);
  wire gather_rests = core_up && dut.u_gather.idle === 1'b1 && dut.queue_valid === 1'b0;
  wire issue_rests = core_up && dut.u_issue.idle === 1'b1 && dut.inst_valid === 1'b0;
  wire array_rests = core_up && dut.u_array.idle === 1'b1 && dut.row_valid === 1'b0;
  wire accum_rests = core_up && dut.u_accum.idle === 1'b1 && dut.sum_valid === 1'b0;
  wire writeback_rests = core_up && dut.u_writeback.idle === 1'b1 && dut.wb_valid === 1'b0;
  wire registers_rest = core_up && dut.u_regs.request === 1'b0;
  wire engine_rests = queue_rests && gather_rests && issue_rests && array_rests && accum_rests
                      && writeback_rests && disp_idle === 1'b1;
  wire slave_rests = ahb_hresetn === 1'b1 && !scan_en && dut.u_ahb.state === 3'd0;

  // The gather writes the staging banks and the feeder reads them.
  wire staging_rests = gather_rests && issue_rests;

  // Counters count their events, and the count of bubbles with no work
  // goes on while the engine is idle, unless count_en is 0.
  function automatic bit unit_rests(unit_t unit, string path);
    case (unit)
      QUEUE:     return queue_rests;
      GATHER:    return gather_rests;
      ISSUE:     return issue_rests;
      ARRAY:     return array_rests;
      ACCUM:     return accum_rests;
      WRITEBACK: return writeback_rests;
      REGISTERS: return registers_rest;
      COUNTERS:  return engine_rests && registers_rest
                        && (path.substr(0, 16) != "u_regs.counter[6]" || dut.u_regs.count_en === 1'b0);
      SLAVE:     return slave_rests;
      STAGING:   return staging_rests;
      default:   return 0;
    endcase
  endfunction

  // MACRO CLOCK PINS
  // A macro gate drives one clock pin of the macro beside it, and its rule
  // reads the enable of that pin.
  string macro_pins [$];
  int    macro_rises [$];
  logic  macro_enable [$];
  int    macro_gates = 0;
  int    macro_opened = 0;

  function automatic int register_macro_pin(string name);
    macro_pins.push_back(name);
    macro_rises.push_back(0);
    macro_enable.push_back(1'bx);
    return macro_pins.size() - 1;
  endfunction

  // Pin of the macro that a gate drives, or "" for a gate of the logic.
  function automatic string macro_pin_of(string path);
    string gate_names [3] = '{"u_read_gate", "u_write_gate", "u_chip_gate"};
    string pin_names [3] = '{"rclk", "wclk", "clk"};
    foreach (gate_names[i]) begin
      int start = path.len() - gate_names[i].len();
      if (start > 0 && path.substr(start - 1, path.len() - 1) == {".", gate_names[i]})
        return {path.substr(0, start - 1), "u_macro/", pin_names[i]};
    end
    return "";
  endfunction

  function automatic int macro_index(string pin);
    foreach (macro_pins[i])
      if (macro_pins[i] == pin)
        return i;
    return -1;
  endfunction

  // GRF MODEL
  typedef struct {
    bit         valid;
    bit [255:0] data;
  } read_data_t;

  sme_model   model;
  bit [255:0] grf_mem [128];
  read_data_t rd_pipe0 = '{0, '0};
  read_data_t rd_pipe1 = '{0, '0};
  grf_write_t exp_writes [$];
  int         p_grant = 80;
  int         p_wr_ready = 85;
  bit         gnt_allow = 1'b0;
  int         write_errors = 0;
  string      first_write_error = "";
  int         writes_taken = 0;

  assign rf_rd_gnt = gnt_allow;

  function automatic bit [255:0] random_word();
    bit [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32*i +: 32] = $urandom;
    return word;
  endfunction

  function automatic void write_error(string what);
    write_errors++;
    if (first_write_error == "")
      first_write_error = what;
  endfunction

  always @(posedge clk) begin : grf_sample
    grf_write_t write;
    rd_pipe1 = rd_pipe0;
    rd_pipe0 = '{0, '0};
    if (rf_rd_req === 1'b1 && rf_rd_gnt)
      rd_pipe0 = '{1, grf_mem[rf_rd_addr]};
    if (rf_wr_valid === 1'b1 && rf_wr_ready) begin
      writes_taken++;
      if (exp_writes.size() == 0) begin
        write_error($sformatf("GRF write of r%0d with none expected", rf_wr_addr));
      end else begin
        write = exp_writes.pop_front();
        if (rf_wr_addr !== write.addr || rf_wr_half !== write.half || (write.known && rf_wr_data !== write.data))
          write_error($sformatf("GRF write of instruction %0d row %0d: r%0d half %0d 0x%032h, expected r%0d half %0d 0x%032h",
                                write.instr, write.row, rf_wr_addr, rf_wr_half, rf_wr_data,
                                write.addr, write.half, write.data));
      end
    end
  end

  always @(negedge clk) begin : grf_drive
    rf_rd_data <= rd_pipe1.valid ? rd_pipe1.data : random_word();
    gnt_allow <= $urandom_range(99, 0) < p_grant;
    rf_wr_ready <= $urandom_range(99, 0) < p_wr_ready;
  end

  // DISPATCHER
  bit [63:0]  instr_q [$];
  bit [63:0]  taken [$];

  always @(posedge clk) begin : dispatch_sample
    if (disp_valid && disp_ready === 1'b1) begin
      model.execute(instr_q[0], exp_writes);
      taken.push_back(instr_q.pop_front());
    end
  end

  always @(negedge clk) begin : dispatch_drive
    disp_valid <= instr_q.size() > 0;
    disp_instr <= instr_q.size() > 0 ? instr_q[0] : {$urandom, $urandom};
  end

  // Sources and weights come from r0 to r95 and writebacks go to r96 and up,
  // so no instruction reads what another writes.
  function automatic bit [63:0] make_instr(int rows, int acc_row, bit clear);
    instr_fields_t f;
    f.rows = rows;
    f.src_signed = 1'($urandom);
    f.wgt_signed = 1'($urandom);
    f.clear = clear;
    f.writeback = 1'($urandom);
    f.src_reg = $urandom_range(30, 0);
    f.src_offset = $urandom_range(31, 0);
    f.src_stride = $urandom_range(3, 0) == 0 ? $urandom_range(255, 40) : $urandom_range(39, 0);
    f.wgt_reg = $urandom_range(95, 0);
    f.acc_row = acc_row % 256;
    f.dst_reg = $urandom_range(124, 96);
    return encode(f);
  endfunction

  // AHB MASTER
  task automatic ahb_access(bit [11:0] addr, bit write, bit [31:0] wdata, output bit [31:0] rdata);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    rdata = ahb_hrdata;
    if (ahb_hresp !== 1'b0)
      item(0, "run", 0, $sformatf("%s of 0x%03h ended with ERROR", write ? "write" : "read", addr));
  endtask

  // MEMORY MAP
  function automatic logic [255:0] staging_word(int bank, int address);
    return bank == 0 ? dut.u_staging.bank[0].u_sram.u_macro.memory[address]
                     : dut.u_staging.bank[1].u_sram.u_macro.memory[address];
  endfunction

  function automatic logic [63:0] accumulator_half(int bank, int half, int address);
    case ({1'(bank), 1'(half)})
      2'b00:   return dut.u_accum.bank[0].half[0].u_regfile.u_macro.memory[address];
      2'b01:   return dut.u_accum.bank[0].half[1].u_regfile.u_macro.memory[address];
      2'b10:   return dut.u_accum.bank[1].half[0].u_regfile.u_macro.memory[address];
      default: return dut.u_accum.bank[1].half[1].u_regfile.u_macro.memory[address];
    endcase
  endfunction

  // tile n: bank n mod 2, slot (n / 2) mod 32, word w at 2 * slot + w
  task automatic check_staging();
    int checked = 0;
    int wrong = 0;
    string first = "";
    foreach (taken[n]) begin
      instr_fields_t f = decode(taken[n]);
      int bank = n % 2;
      int slot = (n / 2) % 32;
      for (int r = 0; r < f.rows; r++) begin
        int        address = 2 * slot + r / 4;
        bit [63:0] expected;
        logic [63:0] held;
        for (int d = 0; d < 8; d++)
          expected[8*d +: 8] = model.grf_byte((row_address(f, r) + d) % 4096);
        held = staging_word(bank, address)[64 * (r % 4) +: 64];
        checked++;
        if (held !== expected) begin
          wrong++;
          if (first == "")
            first = $sformatf("instruction %0d row %0d: bank %0d address %0d bits %0d up holds 0x%016h, expected 0x%016h",
                              n, r, bank, address, 64 * (r % 4), held, expected);
        end
      end
    end
    if (wrong == 0 && checked > 0)
      item(1, "staging", checked, $sformatf("tile rows of %0d instructions at their stated place", taken.size()));
    else
      item(0, "staging", wrong, $sformatf("%0d of %0d tile rows not at their stated place, first %s",
                                          wrong, checked, first));
  endtask

  // row k: bank k mod 2, address k / 2, channels 0 and 1 in the low macro
  task automatic check_accumulator();
    int checked = 0;
    int wrong = 0;
    string first = "";
    for (int k = 0; k < 256; k++) begin
      logic [127:0] held;
      bit   [127:0] expected;
      if (!model.defined[k])
        continue;
      for (int c = 0; c < 4; c++)
        expected[32*c +: 32] = model.acc[k][c];
      held = {accumulator_half(k % 2, 1, k / 2), accumulator_half(k % 2, 0, k / 2)};
      checked++;
      if (held !== expected) begin
        wrong++;
        if (first == "")
          first = $sformatf("row %0d: bank %0d address %0d holds 0x%032h, expected 0x%032h",
                            k, k % 2, k / 2, held, expected);
      end
    end
    if (wrong == 0 && checked == 256)
      item(1, "accumulator", checked, "accumulator rows at their stated place");
    else
      item(0, "accumulator", wrong, $sformatf("%0d of %0d defined accumulator rows not at their stated place, first %s",
                                              wrong, checked, first));
  endtask

  // COUNTERS
  localparam int        EVENT_COUNTERS = 7;
  localparam bit [11:0] COUNTER_BASE = 12'h020;

  string     counter_names [EVENT_COUNTERS] = '{"CNT_BUSY", "CNT_INSTR", "CNT_ROWS", "CNT_STALL_GRANT",
                                             "CNT_STALL_TILE", "CNT_STALL_CREDIT", "CNT_STALL_EMPTY"};
  bit [31:0] counter_start [EVENT_COUNTERS];
  bit [31:0] expected_count [EVENT_COUNTERS];
  int        events_seen [EVENT_COUNTERS];
  bit        counting = 0;
  event      preset_counters;

  // Every counter starts two events short of the carry into its high half,
  // which then sets bit 8 of the high half. CNT_BUSY starts two short of its
  // 32-bit wrap instead.
  initial
    foreach (counter_start[i])
      counter_start[i] = i == 0 ? 32'hFFFF_FFFE : 32'h00FF_FFFE;

  for (genvar i = 0; i < EVENT_COUNTERS; i++) begin : preset
    always @(preset_counters) begin
      force dut.u_regs.counter[i].low = counter_start[i][15:0];
      force dut.u_regs.counter[i].high = counter_start[i][31:16];
      force dut.u_regs.counter[i].low_full = 1'b0;
      release dut.u_regs.counter[i].low;
      release dut.u_regs.counter[i].high;
      release dut.u_regs.counter[i].low_full;
    end
  end

  // events as the counters receive them, from the preset on
  always @(posedge clk) begin : count_events
    if (counting && dut.core_rst_n === 1'b1 && dut.u_regs.count_en === 1'b1)
      for (int i = 0; i < EVENT_COUNTERS; i++)
        if (dut.u_regs.events[i] === 1'b1) begin
          expected_count[i]++;
          events_seen[i]++;
        end
  end

  task automatic start_counting();
    @(negedge clk);
    -> preset_counters;
    expected_count = counter_start;
    counting = 1;
  endtask

  // Read while count_en is 0, so each value is exact.
  bit [31:0] counter_read [EVENT_COUNTERS];

  task automatic read_counters();
    foreach (counter_read[i])
      ahb_access(COUNTER_BASE + 12'(4 * i), 0, 0, counter_read[i]);
    counting = 0;
  endtask

  function automatic void check_counters();
    int wrong = 0;
    int too_few = 0;
    string first = "";
    for (int i = 0; i < EVENT_COUNTERS; i++) begin
      if (counter_read[i] !== expected_count[i]) begin
        wrong++;
        if (first == "")
          first = $sformatf("%s reads 0x%08h after %0d events from 0x%08h, expected 0x%08h",
                            counter_names[i], counter_read[i], events_seen[i], counter_start[i], expected_count[i]);
      end else if (events_seen[i] < 2) begin
        too_few++;
        if (first == "")
          first = $sformatf("%s saw %0d events, too few to carry into its high half", counter_names[i], events_seen[i]);
      end
    end
    if (wrong == 0 && too_few == 0)
      item(1, "counters", EVENT_COUNTERS, "every counter counts its events through the carry into its high half");
    else if (wrong == 0)
      item(0, "counters", too_few, $sformatf("%0d counters never reached the carry, first %s", too_few, first));
    else
      item(0, "counters", wrong, $sformatf("%0d of %0d counters off their event count, first %s", wrong, EVENT_COUNTERS, first));
  endfunction

  // RUN
  int         timeout_cycles = 20000;
  bit [31:0]  value;

  task automatic drain();
    int waited = 0;
    while (instr_q.size() > 0 || exp_writes.size() > 0 || disp_idle !== 1'b1) begin
      @(negedge clk);
      if (++waited > timeout_cycles) begin
        item(0, "run", waited, $sformatf("engine not idle after %0d cycles, %0d writes outstanding",
                                         waited, exp_writes.size()));
        $fatal(1, "time-out");
      end
    end
  endtask

  task automatic rest(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin : main
    model = new(4);
    foreach (grf_mem[i])
      grf_mem[i] = random_word();
    model.grf = grf_mem;

    // both domains in reset, gates held open
    repeat (8) @(negedge clk);
    watching = 1;
    repeat (8) @(negedge hclk);
    ahb_hresetn = 1'b1;
    @(negedge clk);
    #0.2 rst_n = 1'b1;
    rest(40);

    // register accesses on an idle engine
    ahb_access(SCRATCH, 1, 32'h5A5A_1234, value);
    ahb_access(ID, 0, 0, value);
    if (value[31:8] !== 24'h534DE1)
      item(0, "run", 0, $sformatf("ID reads 0x%08h", value));
    ahb_access(SCRATCH, 0, 0, value);
    if (value !== 32'h5A5A_1234)
      item(0, "run", 0, $sformatf("SCRATCH reads 0x%08h", value));
    rest(20);
    start_counting();

    // every accumulator row cleared once, then updates of any length
    for (int k = 0; k < 32; k++)
      instr_q.push_back(make_instr(8, 8 * k, 1));
    drain();
    rest(20);
    p_wr_ready = 30;
    for (int k = 0; k < 24; k++)
      instr_q.push_back(make_instr($urandom_range(8, 1), $urandom_range(255, 0), $urandom_range(3, 0) == 0));
    drain();
    p_wr_ready = 85;

    // idle with the counters stopped, then counting again
    ahb_access(CTRL, 1, 32'h0, value);
    read_counters();
    rest(30);
    ahb_access(CTRL, 1, 32'h1, value);
    rest(30);
    watching = 0;

    // RESULTS
    if (unplaced == 0)
      item(1, "gates", gates.sum(), "every clock gate belongs to a unit");
    else
      item(0, "gates", unplaced, $sformatf("clock gate of no known unit: %s", first_unplaced));
    for (int u = 0; u < FOLLOW; u++) begin
      if (gates[u] == 0)
        item(0, $sformatf("gating.%s", unit_names[u]), 0, "no gate found in the unit");
      else if (faults[u] == 0)
        item(1, $sformatf("gating.%s", unit_names[u]), gates[u],
             $sformatf("gates closed while the unit rests, %0d of them seen enabled", opened[u]));
      else
        item(0, $sformatf("gating.%s", unit_names[u]), faults[u],
             $sformatf("%0d cycles with a gate open while its unit is idle, first %s", faults[u], first_fault[u]));
    end
    if (faults[FOLLOW] == 0 && opened.sum() == gates.sum())
      item(1, "gating.follow", gates.sum(), "gates open in reset, and exactly on their enable otherwise");
    else if (faults[FOLLOW] == 0)
      item(0, "gating.follow", gates.sum() - opened.sum(), $sformatf("%0d of %0d gates never seen enabled",
                                                                     gates.sum() - opened.sum(), gates.sum()));
    else
      item(0, "gating.follow", faults[FOLLOW],
           $sformatf("%0d cycles with a gate not following its enable, first %s", faults[FOLLOW], first_fault[FOLLOW]));

    // Parts with gated macro clocks only, which have a gate on every macro clock pin.
    if (macro_gates > 0) begin
      if (gates[STAGING] == 0)
        item(0, "gating.staging", 0, "no gate found in the unit");
      else if (faults[STAGING] == 0)
        item(1, "gating.staging", gates[STAGING],
             $sformatf("gates closed while the gather and the feeder rest, %0d of them seen enabled", opened[STAGING]));
      else
        item(0, "gating.staging", faults[STAGING],
             $sformatf("%0d cycles with a gate open while its unit is idle, first %s", faults[STAGING], first_fault[STAGING]));
      if (macro_gates != macro_pins.size())
        item(0, "gating.macro", macro_gates, $sformatf("%0d macro gates for %0d macro clock pins", macro_gates, macro_pins.size()));
      else if (faults[MACRO] > 0)
        item(0, "gating.macro", faults[MACRO],
             $sformatf("%0d cycles with a macro gate off its rule, first %s", faults[MACRO], first_fault[MACRO]));
      else if (macro_opened < macro_gates)
        item(0, "gating.macro", macro_gates - macro_opened,
             $sformatf("%0d of %0d macro gates never seen open on their macro's enable", macro_gates - macro_opened, macro_gates));
      else
        item(1, "gating.macro", macro_gates,
             "macro gates open in reset and exactly on their macro's enable otherwise, test enable low");
    end
    if (write_errors == 0 && taken.size() == 56)
      item(1, "traffic", writes_taken, $sformatf("%0d instructions, every GRF write as the model gives", taken.size()));
    else
      item(0, "traffic", write_errors, $sformatf("%0d instructions taken of 56, %0d wrong GRF writes, first %s",
                                                 taken.size(), write_errors, first_write_error));
    check_staging();
    check_accumulator();
    check_counters();
    if (failed)
      $fatal(1, "white-box check failed");
    $finish;
  end

  initial begin : watchdog
    #100us;
    item(0, "run", 0, $sformatf("watchdog at %0.3f ns", $realtime));
    $fatal(1, "watchdog");
  end

endmodule

// Bound into every clock gate. It checks that the gate is held open in
// reset, follows its enable otherwise, passes an edge exactly when it is open,
// and stays closed while its unit rests.
module gate_monitor (
  input logic clk,
  input logic enable,
  input logic rst_n,
  input logic test_enable,
  input logic open,
  input logic gated_clk
);

  import whitebox_pkg::*;

  string path;
  unit_t unit;
  bit    was_open = 0;
  bit    seen_enabled = 0;
  int    rises = 0;
  string macro_pin;
  bit    resolved = 0;
  int    macro = -1;
  bit    macro_seen_open = 0;
  bit    expected = 0;
  int    passed = 0;

  // path below the design's top
  initial begin
    string full;
    full = $sformatf("%m");
    path = full.substr(16, full.len() - 11);
    unit = whitebox_tb.unit_of(path);
    whitebox_tb.register_gate(unit, path);
    macro_pin = whitebox_tb.macro_pin_of(path);
  end

  always @(posedge gated_clk) begin
    rises++;
    passed++;
  end

  // A gate named for a clock pin of the macro beside it is that pin's gate.
  // It has its test enable tied low, opens in reset, and otherwise opens
  // exactly on its macro's enable with scan_en low.
  always @(posedge clk) begin
    if (!resolved) begin
      resolved = 1;
      macro = whitebox_tb.macro_index(macro_pin);
      if (macro >= 0)
        whitebox_tb.macro_gates++;
    end
    if (whitebox_tb.watching && macro >= 0) begin
      expected = whitebox_tb.macro_enable[macro] === 1'b1 && whitebox_tb.scan_en === 1'b0;
      if (test_enable !== 1'b0)
        whitebox_tb.gate_fault(MACRO, path, $sformatf("test enable %b", test_enable));
      if (rst_n === 1'b0 && open !== 1'b1)
        whitebox_tb.gate_fault(MACRO, path, "closed in reset");
      if (rst_n === 1'b1 && open !== expected)
        whitebox_tb.gate_fault(MACRO, path, $sformatf("open %b with its macro's enable %b and scan_en %b",
                                                        open, whitebox_tb.macro_enable[macro], whitebox_tb.scan_en));
      if (rst_n === 1'b1 && expected && !macro_seen_open) begin
        macro_seen_open = 1;
        whitebox_tb.macro_opened++;
      end
    end
  end

  always @(posedge clk) begin
    was_open = open === 1'b1 || test_enable === 1'b1;
    if (whitebox_tb.watching && enable === 1'b1 && !seen_enabled && unit != UNITS) begin
      seen_enabled = 1;
      whitebox_tb.opened[unit]++;
    end
    if (whitebox_tb.watching) begin
      if (rst_n === 1'b0 && open !== 1'b1)
        whitebox_tb.gate_fault(FOLLOW, path, "closed in reset");
      if (rst_n === 1'b1 && test_enable === 1'b0 && open !== enable)
        whitebox_tb.gate_fault(FOLLOW, path, $sformatf("open %b with enable %b", open, enable));
      if (unit != UNITS && whitebox_tb.unit_rests(unit, path) && open !== 1'b0)
        whitebox_tb.gate_fault(unit, path, "open");
    end
  end

  always @(negedge clk) begin
    if (whitebox_tb.watching && rises != int'(was_open))
      whitebox_tb.gate_fault(FOLLOW, path, $sformatf("passed %0d edges while %s", rises, was_open ? "open" : "closed"));
    if (whitebox_tb.watching && macro >= 0 && passed != whitebox_tb.macro_rises[macro])
      whitebox_tb.gate_fault(MACRO, path, $sformatf("passed %0d edges, %s took %0d", passed, macro_pin,
                                                      whitebox_tb.macro_rises[macro]));
    rises = 0;
  end

endmodule

bind sme_clock_gate gate_monitor u_monitor (.*);

// Bound to each clock pin of a macro model. It keeps the pin's enable and
// counts its rising edges for the rule of the gate that drives it.
module macro_pin_watch #(
  parameter string PIN = "clk"
) (
  input logic pin,
  input logic enable
);

  int index;

  // macro below the design's top, and the pin
  initial begin
    string full;
    full = $sformatf("%m");
    index = whitebox_tb.register_macro_pin({full.substr(16, full.len() - PIN.len() - 10), "/", PIN});
  end

  always @(posedge pin)
    whitebox_tb.macro_rises[index]++;

  always @(enable)
    whitebox_tb.macro_enable[index] = enable;

endmodule

bind fakeregfile_128x64 macro_pin_watch #(.PIN("rclk")) u_rclk_watch (.pin(rclk), .enable(ren_in));
bind fakeregfile_128x64 macro_pin_watch #(.PIN("wclk")) u_wclk_watch (.pin(wclk), .enable(wen_in));
bind fakeram7_64x256 macro_pin_watch #(.PIN("clk")) u_clk_watch (.pin(clk), .enable(ce_in));
