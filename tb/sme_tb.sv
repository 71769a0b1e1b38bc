module sme_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sme_model_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] ID               = 12'h000;
  localparam bit [11:0] CTRL             = 12'h004;
  localparam bit [11:0] FSTAT            = 12'h008;
  localparam bit [11:0] SCRATCH          = 12'h00C;
  localparam bit [11:0] STATUS           = 12'h010;
  localparam bit [11:0] CNT_BUSY         = 12'h020;
  localparam bit [11:0] CNT_INSTR        = 12'h024;
  localparam bit [11:0] CNT_ROWS         = 12'h028;
  localparam bit [11:0] CNT_STALL_GRANT  = 12'h02C;
  localparam bit [11:0] CNT_STALL_TILE   = 12'h030;
  localparam bit [11:0] CNT_STALL_CREDIT = 12'h034;
  localparam bit [11:0] CNT_STALL_EMPTY  = 12'h038;
  localparam bit [23:0] ID_BASE          = 24'h534DE1;

  // PORTS
  logic         clk = 0;
  logic         rst_n = 0;
  logic         hclk = 0;
  logic         ahb_hresetn = 0;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = 0;
  logic [1:0]   ahb_htrans = 0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [2:0]   ahb_hburst = 0;
  logic [3:0]   ahb_hprot = 0;
  logic [31:0]  ahb_hwdata = 0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         disp_valid = 0;
  logic         disp_ready;
  logic [63:0]  disp_instr = 0;
  logic         disp_idle;
  logic         rf_rd_req;
  logic [6:0]   rf_rd_addr;
  logic         rf_rd_gnt;
  logic [255:0] rf_rd_data = 0;
  logic         rf_wr_valid;
  logic         rf_wr_ready = 0;
  logic [6:0]   rf_wr_addr;
  logic         rf_wr_half;
  logic [127:0] rf_wr_data;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  sme dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_instr    (disp_instr),
    .disp_idle     (disp_idle),
    .rf_rd_req     (rf_rd_req),
    .rf_rd_addr    (rf_rd_addr),
    .rf_rd_gnt     (rf_rd_gnt),
    .rf_rd_data    (rf_rd_data),
    .rf_wr_valid   (rf_wr_valid),
    .rf_wr_ready   (rf_wr_ready),
    .rf_wr_addr    (rf_wr_addr),
    .rf_wr_half    (rf_wr_half),
    .rf_wr_data    (rf_wr_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int    seed = 1;
  real   period_ns = 0.9375;
  real   hclk_period_ns = 2.5;
  real   hclk_offset_ns = 0.0;
  real   hclk_shift_ns = 0.0;
  int    max_cycles = 200000;

  initial begin : settings
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    hclk_offset_ns = real'($urandom_range(2499, 0)) / 1000.0;
  end

  // CLOCKS
  real next_rise = 0.0;

  initial begin : core_clock
    #0.01;
    forever begin
      next_rise = $realtime + period_ns / 2.0;
      #(period_ns / 2.0) clk = 1;
      #(period_ns / 2.0) clk = 0;
    end
  end

  // A phase shift stretches one low phase, so the fabric clock moves against the core clock.
  initial begin : fabric_clock
    #0.01;
    #(hclk_offset_ns);
    forever begin
      #(hclk_period_ns / 2.0) hclk = 1;
      #(hclk_period_ns / 2.0) hclk = 0;
      if (hclk_shift_ns > 0.0) begin
        #(hclk_shift_ns);
        hclk_shift_ns = 0.0;
      end
    end
  end

  // VERDICT
  bit failed = 0;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, reason, $realtime);
    end
    $finish;
  endfunction

  // RESET VIEW OF THE CORE
  // The core is in reset at an edge from the third edge after rst_n falls up
  // to the fourth edge after it rises. The two edges after the fall work as
  // usual, and an edge in reset is forbidden to every handshake.
  int unsigned cycle = 0;
  bit          checks_on = 0;
  bit          rst_fell_clk = 0;
  bit          rst_fell_hclk = 0;
  int          fall_edges = 1000;
  int          release_edges = 0;
  int          reset_edges = 0;
  bit          flushed = 0;
  bit          forbidden = 1;
  int          core_resets = 0;
  bit          first_ready = 0;          // the first edge with disp_ready high after a reset is due
  int          first_takes = 0;          // instructions taken at that edge
  bit          scan_shift = 0;           // the flops hold scan data, nothing is judged

  always @(negedge rst_n) begin
    rst_fell_clk = 1;
    rst_fell_hclk = 1;
  end

  // GRF AND DISPATCHER STATE
  typedef struct {
    int          reg_index;
    int unsigned instr;
  } read_t;

  typedef struct {
    bit          valid;
    bit [255:0]  data;
  } read_data_t;

  sme_model    model;
  int          channels = 4;
  bit [255:0]  grf_mem [128];
  read_t       exp_reads [$];
  grf_write_t  exp_writes [$];
  int          pending_wr [128] = '{default: 0};
  int unsigned write_seq [$];
  int unsigned last_writer [256] = '{default: 0};
  int unsigned next_write_seq = 1;
  bit [63:0]   instr_q [$];
  bit          presenting = 0;
  read_data_t  rd_pipe0 = '{0, '0};
  read_data_t  rd_pipe1 = '{0, '0};
  bit          req_waiting = 0;
  bit [6:0]    req_wait_addr = 0;
  bit          wr_waiting = 0;
  bit [135:0]  wr_wait_word = 0;
  bit          taken_last = 0;
  bit          silent_in_flight = 0;  // an instruction without writeback may still have rows in the engine
  int unsigned last_progress = 0;

  // port statistics
  int unsigned instr_taken = 0;
  int unsigned reads_granted = 0;
  int unsigned writes_taken = 0;
  int unsigned take_cycle [$];
  bit [63:0]   taken_instr [$];
  int unsigned last_write_cycle [int unsigned];

  // instruction features seen at the port
  int unsigned seen_rows [8] = '{default: 0};
  int unsigned seen_signs [4] = '{default: 0};
  int unsigned seen_straddle = 0;
  int unsigned seen_region_wrap = 0;
  int unsigned seen_acc_wrap = 0;
  int unsigned seen_dst_wrap = 0;
  int unsigned seen_long_stride = 0;
  int unsigned seen_zero_stride = 0;
  int unsigned seen_reserved = 0;
  int unsigned seen_clear = 0;

  // counters kept at the ports, cleared with the core's
  bit          count_en = 1;
  int unsigned bench_busy = 0;
  int unsigned bench_instr = 0;
  int unsigned bench_rows = 0;
  int unsigned bench_stall_grant = 0;
  int unsigned clear_cycle = 0;
  int unsigned clear_last = 0;           // last cycle in which the clear could still act
  bit          counts_whole = 1;         // count_en high since the clear
  int unsigned counter_floor [7] = '{default: 0};
  int unsigned read_first [7];           // cycles around the last read of each counter
  int unsigned read_last [7];

  // GRF knobs
  int  p_grant = 100;          // percent of cycles with the grant open
  int  p_long_hold = 0;        // per mille of cycles that start a grant hold
  int  hold_grant = 0;
  int  p_bank_busy = 0;
  bit  wr_conflict = 0;        // a write takes its bank for that cycle
  int  p_wr_ready = 100;
  int  p_wr_long = 0;          // per mille of cycles that start a long ready-low stretch
  int  wr_long_max = 60;
  int  wr_low = 0;
  int  p_present = 100;
  bit  idle_gate = 0;          // offer an instruction on disp_idle alone, with no scoreboard
  int  p_withdraw = 0;
  int  p_swap = 0;
  logic gnt_allow = 1;
  logic [1:0] bank_busy = 0;

  // GRF READ GRANT
  // The GRF grants in the cycle of the request unless the bank is taken.
  wire rd_blocked = (bank_busy[0] && rf_rd_addr[0] === 1'b0)
                 || (bank_busy[1] && rf_rd_addr[0] === 1'b1)
                 || (wr_conflict && rf_wr_valid === 1'b1 && rf_wr_ready === 1'b1 && rf_wr_addr[0] === rf_rd_addr[0]);
  assign rf_rd_gnt = gnt_allow && !rd_blocked;

  function automatic bit [255:0] random_word();
    bit [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32 * i +: 32] = $urandom;
    return word;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // HAZARDS
  function automatic bit hazard_free(bit [63:0] instr);
    int list [$];
    read_list(instr, list);
    foreach (list[i])
      if (pending_wr[list[i]] > 0)
        return 0;
    return 1;
  endfunction

  function automatic bit self_overlap(bit [63:0] instr);
    int reads [$];
    int writes [$];
    read_list(instr, reads);
    write_list(instr, writes);
    foreach (reads[i])
      foreach (writes[j])
        if (reads[i] == writes[j])
          return 1;
    return 0;
  endfunction

  // An instruction that would add to an undefined row starts it with clear.
  function automatic void define_rows(int index);
    if (!instr_q[index][5] && !model.rows_defined(instr_q[index]))
      instr_q[index][5] = 1;
  endfunction

  // CORE RESET FLUSH
  function automatic void flush_core();
    exp_reads.delete();
    exp_writes.delete();
    foreach (pending_wr[i])
      pending_wr[i] = 0;
    req_waiting = 0;
    wr_waiting = 0;
    model.forget_rows();
    model.grf = grf_mem;
    silent_in_flight = 0;
    count_en = 1;
    bench_busy = 0;
    bench_instr = 0;
    bench_rows = 0;
    bench_stall_grant = 0;
    clear_cycle = cycle;
    clear_last = cycle;
    counts_whole = 1;
    counter_floor = '{default: 0};
    first_ready = 1;
    core_resets++;
  endfunction

  function automatic void note_features(bit [63:0] instr);
    instr_fields_t f = decode(instr);
    bit            straddle = 0;
    for (int r = 0; r < f.rows; r++)
      if (row_address(f, r) % 32 > 24)
        straddle = 1;
    seen_rows[f.rows - 1]++;
    seen_signs[{f.src_signed, f.wgt_signed}]++;
    seen_straddle += straddle;
    seen_region_wrap += 32 * f.src_reg + f.src_offset + (f.rows - 1) * f.src_stride + 7 >= 4096;
    seen_acc_wrap += f.acc_row + f.rows > 256;
    seen_dst_wrap += f.writeback && f.dst_reg + (f.rows - 1) / 2 > 127;
    seen_long_stride += f.src_stride >= 40;
    seen_zero_stride += f.src_stride == 0;
    seen_reserved += instr[63:49] != 0;
    seen_clear += f.clear;
  endfunction

  // INSTRUCTION TAKEN
  function automatic void take_instruction(bit [63:0] instr);
    int          list [$];
    grf_write_t  writes [$];
    int unsigned index = model.count;

    read_list(instr, list);
    if (idle_gate)
      foreach (list[i])
        if (pending_wr[list[i]] > 0)
          fail($sformatf("instruction offered on disp_idle reads r%0d, which an instruction in the engine still writes",
                         list[i]));
    foreach (list[i]) begin
      exp_reads.push_back('{list[i], index});
      if (model.grf[list[i]] != grf_mem[list[i]])
        fail($sformatf("bench error: model image of r%0d differs from the GRF", list[i]));
    end
    model.execute(instr, writes);
    foreach (writes[i]) begin
      exp_writes.push_back(writes[i]);
      write_seq.push_back(next_write_seq);
      last_writer[2 * writes[i].addr + writes[i].half] = next_write_seq;
      next_write_seq++;
      pending_wr[writes[i].addr]++;
    end
    if (!instr[6])
      silent_in_flight = 1;
    note_features(instr);
    take_cycle.push_back(cycle);
    taken_instr.push_back(instr);
    if (count_en) begin
      bench_instr++;
      bench_rows += int'(instr[2:0]) + 1;
    end
    instr_taken++;
    last_progress = cycle;
  endfunction

  // GRF WRITE TAKEN
  function automatic void take_write();
    grf_write_t  expected;
    int unsigned order;

    if (exp_writes.size() == 0)
      fail($sformatf("GRF write to r%0d half %0d with none expected", rf_wr_addr, rf_wr_half));
    expected = exp_writes.pop_front();
    order = write_seq.pop_front();
    if (rf_wr_addr !== expected.addr || rf_wr_half !== expected.half)
      fail($sformatf("GRF write to r%0d half %0d, expected r%0d half %0d (instruction %0d row %0d)",
                     rf_wr_addr, rf_wr_half, expected.addr, expected.half, expected.instr, expected.row));
    if (expected.known && rf_wr_data !== expected.data)
      fail($sformatf("GRF write r%0d half %0d data %h, expected %h (instruction %0d %h row %0d)",
                     rf_wr_addr, rf_wr_half, rf_wr_data, expected.data, expected.instr,
                     taken_instr[expected.instr], expected.row));
    grf_mem[rf_wr_addr][128 * rf_wr_half +: 128] = rf_wr_data;
    if (!expected.known && last_writer[2 * rf_wr_addr + rf_wr_half] == order)
      model.write_half(rf_wr_addr, rf_wr_half, rf_wr_data);
    pending_wr[rf_wr_addr]--;
    last_write_cycle[expected.instr] = cycle;
    writes_taken++;
    last_progress = cycle;
  endfunction

  // CORE PORT MONITOR
  always @(posedge clk) begin : core_monitor
    bit low;
    bit taken;

    cycle++;
    low = !rst_n;
    if (low)
      release_edges = 0;
    else if (rst_fell_clk)
      release_edges = 1;
    else if (release_edges < 1000)
      release_edges++;
    if (rst_fell_clk)
      fall_edges = 1;
    else if (fall_edges < 1000)
      fall_edges++;
    rst_fell_clk = 0;

    // test_mode takes the synchronizer out of the reset's path
    forbidden = test_mode ? low : fall_edges >= 3 && release_edges <= 4;
    reset_edges = forbidden ? reset_edges + 1 : 0;
    if (scan_shift)
      checks_on = 0;
    else if (!checks_on && low && reset_edges >= 4)
      checks_on = 1;

    rd_pipe1 = rd_pipe0;
    rd_pipe0 = '{0, '0};

    if (checks_on && forbidden) begin
      if (!flushed) begin
        flush_core();
        flushed = 1;
        reset_edges = 1;
      end
      clear_last = cycle;
      if (disp_ready !== 1'b0)
        fail("disp_ready is not low while the core is in reset");
      if (rf_rd_req !== 1'b0)
        fail("rf_rd_req is not low while the core is in reset");
      if (rf_wr_valid !== 1'b0)
        fail("rf_wr_valid is not low while the core is in reset");
      if (disp_idle !== 1'b0)
        fail("disp_idle is not low while the core is in reset");
      taken_last = 0;
    end else if (checks_on) begin
      flushed = 0;
      if ($isunknown({disp_ready, disp_idle, rf_rd_req, rf_wr_valid}))
        fail("a handshake output is unknown");

      // dispatcher port
      if (disp_idle) begin
        if (taken_last)
          fail("disp_idle high in the cycle after an instruction was taken");
        if (exp_reads.size() > 0 || exp_writes.size() > 0)
          fail($sformatf("disp_idle high with %0d reads and %0d writes outstanding", exp_reads.size(), exp_writes.size()));
        silent_in_flight = 0;
      end else begin
        // With every read and write done and no instruction without writeback
        // taken since the last idle edge, the engine is empty.
        if (!taken_last && !silent_in_flight && exp_reads.size() == 0 && exp_writes.size() == 0)
          fail("disp_idle low with the engine empty");
        if (count_en)
          bench_busy++;
      end
      taken = disp_valid && disp_ready;
      if (first_ready && disp_ready) begin
        first_ready = 0;
        first_takes += taken;
      end
      if (taken) begin
        if (disp_instr !== instr_q[0])
          fail("bench error: presented instruction differs from the queue");
        take_instruction(disp_instr);
        void'(instr_q.pop_front());
        presenting = 0;
      end
      taken_last = taken;

      // GRF read port
      if (req_waiting && (rf_rd_req !== 1'b1 || rf_rd_addr !== req_wait_addr))
        fail($sformatf("request for r%0d dropped or changed before its grant", req_wait_addr));
      req_waiting = 0;
      if (rf_rd_req) begin
        if ($isunknown(rf_rd_addr))
          fail("rf_rd_addr unknown with a request");
        if (rf_rd_gnt) begin
          if (exp_reads.size() == 0)
            fail($sformatf("GRF read of r%0d granted with none expected", rf_rd_addr));
          if (exp_reads[0].reg_index != int'(rf_rd_addr))
            fail($sformatf("GRF read of r%0d granted, expected r%0d (instruction %0d)",
                           rf_rd_addr, exp_reads[0].reg_index, exp_reads[0].instr));
          void'(exp_reads.pop_front());
          rd_pipe0 = '{1, grf_mem[rf_rd_addr]};
          reads_granted++;
          last_progress = cycle;
        end else begin
          if (count_en)
            bench_stall_grant++;
          req_waiting = 1;
          req_wait_addr = rf_rd_addr;
        end
      end

      // GRF write port
      if (wr_waiting && (rf_wr_valid !== 1'b1 || {rf_wr_half, rf_wr_addr, rf_wr_data} !== wr_wait_word))
        fail("rf_wr_valid dropped or its write changed before it was taken");
      wr_waiting = 0;
      if (rf_wr_valid) begin
        if ($isunknown({rf_wr_addr, rf_wr_half}))
          fail("rf_wr_addr or rf_wr_half unknown with rf_wr_valid");
        if (rf_wr_ready) begin
          take_write();
        end else begin
          wr_waiting = 1;
          wr_wait_word = {rf_wr_half, rf_wr_addr, rf_wr_data};
        end
      end
    end

    if (cycle > max_cycles)
      fail("run time limit");
    if (checks_on && (instr_q.size() > 0 || exp_reads.size() > 0 || exp_writes.size() > 0)
        && cycle - last_progress > 4000)
      fail($sformatf("no progress for 4000 cycles with %0d reads and %0d writes outstanding",
                     exp_reads.size(), exp_writes.size()));
  end

  // OUTPUTS MOVE ONLY AT A CLOCK EDGE
  // A core reset must not change a handshake output between edges, where a
  // running neighbour could sample it in its setup window. Only test_mode
  // lets rst_n act directly.
  typedef struct {
    real     at;
    string   name;
  } output_change_t;

  realtime        last_rise = 0.0;
  output_change_t output_changes [$];

  function automatic void note_change(string name);
    output_change_t change;
    change.at = $realtime;
    change.name = name;
    if (checks_on && !test_mode)
      output_changes.push_back(change);
  endfunction

  always @(posedge clk)
    last_rise = $realtime;

  always @(disp_ready)
    note_change("disp_ready");

  always @(disp_idle)
    note_change("disp_idle");

  always @(rf_rd_req)
    note_change("rf_rd_req");

  always @(rf_wr_valid)
    note_change("rf_wr_valid");

  always @(negedge clk) begin
    foreach (output_changes[i]) begin
      if (output_changes[i].at != last_rise)
        fail($sformatf("%s changed at %0.3f ns, %0.3f ns after the last rising edge of clk",
                       output_changes[i].name, output_changes[i].at, output_changes[i].at - last_rise));
    end
    output_changes.delete();
  end

  // GRF AND DISPATCHER DRIVERS
  // Inputs change at the falling edge, away from every rising edge of a gated clock.
  always @(negedge clk) begin : core_drivers
    rf_rd_data <= rd_pipe1.valid ? rd_pipe1.data : random_word();

    if (hold_grant > 0) begin
      gnt_allow <= 0;
      hold_grant--;
    end else if (p_long_hold > 0 && $urandom_range(999, 0) < p_long_hold) begin
      hold_grant = $urandom_range(25, 4);
      gnt_allow <= 0;
    end else begin
      gnt_allow <= chance(p_grant);
    end
    bank_busy <= {chance(p_bank_busy), chance(p_bank_busy)};

    if (wr_low > 0) begin
      rf_wr_ready <= 0;
      wr_low--;
    end else if (p_wr_long > 0 && $urandom_range(999, 0) < p_wr_long) begin
      wr_low = $urandom_range(wr_long_max, 8);
      rf_wr_ready <= 0;
    end else begin
      rf_wr_ready <= chance(p_wr_ready);
    end

    // dispatcher
    if (presenting) begin
      if (chance(p_withdraw)) begin
        presenting = 0;
      end else if (disp_ready !== 1'b1) begin
        if (instr_q.size() > 1 && chance(p_swap) && hazard_free(instr_q[1])) begin
          instr_q.insert(2, instr_q[0]);
          instr_q.delete(0);
        end
        define_rows(0);
      end
    end
    if (!presenting && instr_q.size() > 0 && chance(p_present)
        && (idle_gate ? disp_idle === 1'b1 : hazard_free(instr_q[0]))) begin
      define_rows(0);
      presenting = 1;
    end
    disp_valid <= presenting;
    disp_instr <= presenting ? instr_q[0] : {$urandom, $urandom};
    scan_in <= 8'($urandom);
  end

  // AHB MASTER
  typedef enum int {XFER, IDLE, BUSY, FOREIGN} ahb_kind_t;

  typedef struct {
    ahb_kind_t  kind;
    bit         sel;
    bit [11:0]  addr;
    bit         write;
    bit [2:0]   size;
    bit [31:0]  wdata;
    int         waits;
    int         id;
  } ahb_req_t;

  typedef struct {
    bit         error;
    bit         abandoned;
    bit [31:0]  rdata;
    int         waits;
  } ahb_res_t;

  ahb_req_t  ahb_queue [$];
  ahb_res_t  ahb_results [int];
  ahb_req_t  a_req;
  ahb_req_t  d_req;
  bit        a_valid = 0;
  bit        d_valid = 0;
  int        d_waits = 0;
  int        ahb_next_id = 1;
  int        hreset_hold = 8;
  bit        hreset_probe = 0;
  bit [31:0] probe_data = 32'h0BAD_F00D;
  logic      foreign_dp = 0;
  logic      foreign_ready = 1;

  assign ahb_hready = foreign_dp ? foreign_ready : ahb_hreadyout;

  function automatic void ahb_finish(ahb_req_t request, bit error, bit abandoned, bit [31:0] rdata, int waits);
    ahb_res_t result;
    result.error = error;
    result.abandoned = abandoned;
    result.rdata = rdata;
    result.waits = waits;
    ahb_results[request.id] = result;
  endfunction

  always @(posedge hclk) begin : ahb_master_sample
    if (ahb_hresetn) begin
      if (d_valid) begin
        if (ahb_hready) begin
          ahb_finish(d_req, d_req.kind == FOREIGN ? 1'b0 : ahb_hresp, 0, ahb_hrdata, d_waits);
          d_valid = 0;
        end else begin
          d_waits++;
        end
      end
      if (a_valid && ahb_hready) begin
        d_req = a_req;
        d_valid = 1;
        d_waits = 0;
        a_valid = 0;
      end
    end
  end

  always @(negedge hclk) begin : ahb_master_drive
    if (hreset_hold > 0) begin
      if (a_valid)
        ahb_finish(a_req, 0, 1, 0, 0);
      if (d_valid)
        ahb_finish(d_req, 0, 1, 0, 0);
      a_valid = 0;
      d_valid = 0;
      hreset_hold--;
      ahb_hresetn <= 0;
      ahb_hsel <= hreset_probe;
      ahb_htrans <= hreset_probe ? 2'b10 : 2'b00;
      ahb_hwrite <= 1;
      ahb_haddr <= SCRATCH;
      ahb_hsize <= 3'b010;
      ahb_hwdata <= probe_data;
    end else begin
      ahb_hresetn <= 1;
      if (!a_valid && ahb_queue.size() > 0) begin
        a_req = ahb_queue.pop_front();
        a_valid = 1;
      end
      if (a_valid) begin
        ahb_hsel <= a_req.sel;
        ahb_haddr <= a_req.addr;
        ahb_hwrite <= a_req.write;
        ahb_hsize <= a_req.size;
        case (a_req.kind)
          XFER:    ahb_htrans <= 2'b10;
          IDLE:    ahb_htrans <= 2'b00;
          BUSY:    ahb_htrans <= 2'b01;
          FOREIGN: ahb_htrans <= 2'b10;
        endcase
      end else begin
        ahb_hsel <= 1'($urandom);
        ahb_haddr <= 12'($urandom);
        ahb_hwrite <= 1'($urandom);
        ahb_hsize <= 3'b010;
        ahb_htrans <= 2'b00;
      end
      ahb_hwdata <= (d_valid && d_req.write) ? d_req.wdata : $urandom;
    end
    ahb_hburst <= 3'($urandom);
    ahb_hprot <= 4'($urandom);
    foreign_dp <= d_valid && d_req.kind == FOREIGN;
    foreign_ready <= !(d_valid && d_req.kind == FOREIGN) || d_waits >= d_req.waits;
  end

  function automatic int ahb_push(ahb_kind_t kind, bit [11:0] addr, bit write, bit [31:0] wdata,
                                  bit [2:0] size = 3'b010, int waits = 0, bit sel = 1);
    ahb_req_t request;
    request.kind = kind;
    request.sel = kind == FOREIGN ? 1'b0 : sel;
    request.addr = addr;
    request.write = write;
    request.size = size;
    request.wdata = wdata;
    request.waits = waits;
    request.id = ahb_next_id++;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(int id, output ahb_res_t result);
    int cycles = 0;
    while (!ahb_results.exists(id)) begin
      @(negedge hclk);
      if (++cycles > 400)
        fail($sformatf("AHB transfer %0d not finished after 400 cycles", id));
    end
    result = ahb_results[id];
    ahb_results.delete(id);
  endtask

  task automatic ahb_read(bit [11:0] addr, output bit [31:0] data, output bit error, input bit [2:0] size = 3'b010);
    int       id;
    ahb_res_t result;
    id = ahb_push(XFER, addr, 0, 0, size);
    ahb_wait(id, result);
    data = result.rdata;
    error = result.error || result.abandoned;
  endtask

  task automatic ahb_write(bit [11:0] addr, bit [31:0] data, output bit error, input bit [2:0] size = 3'b010);
    int       id;
    ahb_res_t result;
    id = ahb_push(XFER, addr, 1, data, size);
    ahb_wait(id, result);
    error = result.error || result.abandoned;
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    bit error;
    ahb_read(addr, data, error);
    if (error)
      fail($sformatf("read of 0x%03h ended with ERROR", addr));
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit error;
    if (addr[11:2] == CTRL[11:2] && (!data[0] || data[1]))
      counts_whole = 0;
    ahb_write(addr, data, error);
    if (error)
      fail($sformatf("write of 0x%03h ended with ERROR", addr));
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] value, string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, value));
  endtask

  task automatic expect_error(bit [11:0] addr, bit write, bit [2:0] size, string what);
    bit [31:0] data;
    bit        error;
    if (write)
      ahb_write(addr, 32'hDEAD_BEEF, error, size);
    else
      ahb_read(addr, data, error, size);
    if (!error)
      fail($sformatf("%s: %s of 0x%03h with hsize %03b ended OKAY", what, write ? "write" : "read", addr, size));
  endtask

  // AHB PROTOCOL MONITOR
  typedef enum int {ANY, ERROR_NOW, CORE, FABRIC} ahb_expect_t;

  bit          ahb_checks_on = 0;
  int          fabric_low_edges = 0;
  int          core_low_h = 0;
  int          core_high_h = 0;
  bit          m_dp = 0;
  bit          m_xfer = 0;
  bit [11:0]   m_addr = 0;
  bit          m_write = 0;
  bit          m_error = 0;
  int          m_waits = 0;
  int          m_low_h = 0;          // core reset view at the address phase
  int          m_high_h = 0;
  ahb_expect_t m_expect = ANY;
  bit          id_known = 0;
  int unsigned ahb_okay = 0;
  int unsigned ahb_errors = 0;

  // hclk edges that one core cycle can span, for the slave's view of the core reset
  function automatic int core_span();
    return int'($ceil(period_ns / hclk_period_ns));
  endfunction

  // hclk edges after rst_n rises by which the slave sees the core ready
  function automatic int core_settled();
    return 9 + 5 * core_span();
  endfunction

  // hclk edges after rst_n falls by which the slave sees the core in reset
  function automatic int core_entered();
    return 3 + 3 * core_span();
  endfunction

  function automatic bit mapped(bit [11:0] addr);
    bit [9:0] word = addr[11:2];
    return word <= 4 || (word >= 8 && word <= 14);
  endfunction

  always @(posedge hclk) begin : ahb_monitor
    bit okay_read;

    if (!rst_n || rst_fell_hclk) begin
      core_low_h++;
      core_high_h = 0;
    end else begin
      core_high_h++;
      core_low_h = 0;
    end
    rst_fell_hclk = 0;

    okay_read = 0;
    if (scan_shift) begin
      ahb_checks_on = 0;
      fabric_low_edges = 0;
      m_dp = 0;
    end else if (!ahb_hresetn) begin
      if (fabric_low_edges >= 1) begin
        ahb_checks_on = 1;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail("the slave is not ready and OKAY while the fabric is in reset");
      end
      fabric_low_edges++;
      m_dp = 0;
    end else if (ahb_checks_on) begin
      fabric_low_edges = 0;
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("ahb_hreadyout or ahb_hresp unknown");
      if (m_dp && !m_xfer) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail("IDLE or BUSY not answered OKAY without a wait state");
        m_dp = 0;
      end else if (m_dp) begin
        if (m_expect == CORE && core_high_h == 0)
          m_expect = ANY;
        if (!m_error) begin
          if (!ahb_hreadyout && !ahb_hresp) begin
            m_waits++;
            if (m_expect == ERROR_NOW)
              fail($sformatf("wait state before the ERROR response to 0x%03h", m_addr));
          end else if (!ahb_hreadyout && ahb_hresp) begin
            m_error = 1;
          end else if (ahb_hreadyout && !ahb_hresp) begin
            if (m_expect == ERROR_NOW)
              fail($sformatf("transfer to 0x%03h ended OKAY where ERROR was due", m_addr));
            if (m_expect == CORE && m_waits == 0)
              fail($sformatf("transfer to core register 0x%03h ended OKAY without a wait state", m_addr));
            okay_read = !m_write;
            ahb_okay++;
            m_dp = 0;
          end else begin
            fail("ERROR response without its first cycle");
          end
        end else begin
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
            fail("ERROR response not two cycles");
          if (m_expect == CORE || m_expect == FABRIC)
            fail($sformatf("transfer to 0x%03h ended with ERROR where OKAY was due", m_addr));
          ahb_errors++;
          m_dp = 0;
        end
      end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail("the slave is not ready and OKAY with no transfer of its own");
      end

      // read data
      if (!okay_read && ahb_hrdata !== 32'd0)
        fail("ahb_hrdata not zero outside the last cycle of an OKAY read");
      if (okay_read) begin
        case (m_addr[11:2])
          ID[11:2]:
            if (ahb_hrdata[31:4] !== {ID_BASE, 4'h0} || (id_known && ahb_hrdata[3:0] !== 4'(channels)))
              fail($sformatf("ID reads 0x%08h", ahb_hrdata));
          CTRL[11:2]:
            if (ahb_hrdata[31:1] !== 0)
              fail($sformatf("CTRL reads 0x%08h", ahb_hrdata));
          STATUS[11:2]:
            if (ahb_hrdata[31:1] !== 0)
              fail($sformatf("STATUS reads 0x%08h", ahb_hrdata));
          FSTAT[11:2]:
            if (ahb_hrdata[31:1] !== 0
                || (core_low_h >= core_entered() + 1 && m_low_h >= core_entered() + 1 && ahb_hrdata[0] !== 1'b1)
                || (core_high_h >= core_settled() && m_high_h >= core_settled() && ahb_hrdata[0] !== 1'b0))
              fail($sformatf("FSTAT reads 0x%08h", ahb_hrdata));
          default: ;
        endcase
      end

      // address phase
      if (ahb_hsel && ahb_hready) begin
        m_dp = 1;
        m_xfer = ahb_htrans[1];
        m_addr = ahb_haddr;
        m_write = ahb_hwrite;
        m_error = 0;
        m_waits = 0;
        m_low_h = core_low_h;
        m_high_h = core_high_h;
        if (ahb_hsize != 3'b010 || !mapped(ahb_haddr))
          m_expect = ERROR_NOW;
        else if (ahb_haddr[11:2] == FSTAT[11:2])
          m_expect = FABRIC;
        else if (core_low_h >= core_entered())
          m_expect = ERROR_NOW;
        else if (core_high_h >= core_settled())
          m_expect = CORE;
        else
          m_expect = ANY;
      end
    end
  end

  // COMMON STEPS
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // A random point after a falling edge, kept 3% of a period away from either edge
  task automatic off_edge();
    int percent = $urandom_range(94, 3);
    if (percent > 46 && percent < 54)
      percent -= 10;
    #(period_ns * real'(percent) / 100.0);
  endtask

  // rst_n falls now, or 30 ps later where now is a rising edge of clk, whose
  // order against the fall the simulator leaves open.
  task automatic fall_rst_n();
    if ($realtime > next_rise - 0.02 && $realtime < next_rise + 0.02)
      #0.03;
    rst_n = 0;
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(negedge hclk);
  endtask

  task automatic send(bit [63:0] instr);
    instr_q.push_back(instr);
  endtask

  // Wait until every instruction has left the engine and disp_idle is high.
  task automatic drain(int limit = 20000);
    int waited = 0;
    forever begin
      @(negedge clk);
      if (instr_q.size() == 0 && !presenting && exp_reads.size() == 0 && exp_writes.size() == 0
          && !forbidden && disp_idle === 1'b1 && !taken_last)
        break;
      if (++waited > limit)
        fail($sformatf("engine not idle after %0d cycles (%0d queued, %0d reads, %0d writes outstanding)",
                       limit, instr_q.size(), exp_reads.size(), exp_writes.size()));
    end
  endtask

  task automatic grants_at_once();
    p_grant = 100;
    p_long_hold = 0;
    p_bank_busy = 0;
    wr_conflict = 0;
    p_wr_ready = 100;
    p_wr_long = 0;
    p_present = 100;
    p_withdraw = 0;
    p_swap = 0;
  endtask

  function automatic void fill_grf();
    foreach (grf_mem[i])
      grf_mem[i] = random_word();
    grf_mem[5] = {32{8'hFF}};
    grf_mem[6] = {32{8'h80}};
    grf_mem[7] = {32{8'h7F}};
    model.grf = grf_mem;
  endfunction

  // Reset both domains, release the core at a random phase and take CHANNELS from ID.
  int read_waits = 0;

  task automatic start_up();
    bit [31:0] id;
    int        request;
    ahb_res_t  result;
    hreset_hold = 12;
    core_cycles(20);
    off_edge();
    rst_n = 1;
    while (core_high_h < core_settled() + 2 || hreset_hold > 0)
      @(negedge hclk);
    request = ahb_push(XFER, ID, 0, 0);
    ahb_wait(request, result);
    if (result.error)
      fail("read of ID ended with ERROR");
    id = result.rdata;
    read_waits = result.waits;
    channels = int'(id[3:0]);
    if (id[31:4] !== {ID_BASE, 4'h0} || channels < 2 || channels > 4)
      fail($sformatf("ID reads 0x%08h", id));
    id_known = 1;
    model.channels = channels;
  endtask

  // INSTRUCTION BUILDERS
  function automatic bit [63:0] make_instr(int rows, int src_reg, int src_offset, int src_stride, int wgt_reg,
                                           int acc_row, int dst_reg, bit clear, bit writeback,
                                           bit src_signed, bit wgt_signed);
    instr_fields_t f;
    f.rows = rows;
    f.src_signed = src_signed;
    f.wgt_signed = wgt_signed;
    f.clear = clear;
    f.writeback = writeback;
    f.src_reg = src_reg % 128;
    f.src_offset = src_offset % 32;
    f.src_stride = src_stride % 256;
    f.wgt_reg = wgt_reg % 128;
    f.acc_row = acc_row % 256;
    f.dst_reg = dst_reg % 128;
    return encode(f);
  endfunction

  // Sources and weights in registers 0 to 63, destinations in 64 to 127
  function automatic bit [63:0] streaming_instr(int rows, int stride, int acc_row, int dst_reg, bit clear, bit writeback);
    int span = (rows - 1) * stride + 8 + 31;
    int src_reg = $urandom_range(63 - span / 32, 0);
    return make_instr(rows, src_reg, $urandom_range(31, 0), stride, $urandom_range(63, 0), acc_row,
                      64 + dst_reg % 60, clear, writeback, 1'($urandom), 1'($urandom));
  endfunction

  int hot_row = 0;

  function automatic bit [63:0] random_instr();
    bit [63:0] instr;
    do begin
      int rows = $urandom_range(8, 1);
      int stride;
      int pick = $urandom_range(99, 0);
      int acc_row;
      if (pick < 8)       stride = 0;
      else if (pick < 20) stride = $urandom_range(7, 1);
      else if (pick < 45) stride = 8;
      else if (pick < 65) stride = $urandom_range(39, 9);
      else                stride = $urandom_range(255, 40);
      if (chance(8))
        hot_row = $urandom_range(255, 0);
      acc_row = chance(60) ? hot_row + $urandom_range(8, 0) : $urandom_range(255, 0);
      if (chance(50))
        instr = make_instr(rows, $urandom_range(127, 0), $urandom_range(31, 0), stride, $urandom_range(127, 0),
                           acc_row, $urandom_range(127, 0), chance(25), chance(75), 1'($urandom), 1'($urandom));
      else if (stride < 40 || chance(30))
        instr = make_instr(rows, $urandom_range(127, 0), $urandom_range(31, 0), stride, $urandom_range(63, 0),
                           acc_row, 64 + $urandom_range(63, 0), chance(25), chance(75), 1'($urandom), 1'($urandom));
      else
        instr = streaming_instr(rows, stride % 48, acc_row, $urandom_range(63, 0), chance(25), chance(75));
      if (chance(10))
        instr[63:49] = 15'($urandom);
    end while (self_overlap(instr));
    return instr;
  endfunction

  // Define every accumulator row once, with writeback of each.
  task automatic define_all_rows();
    for (int k = 0; k < 32; k++)
      send(streaming_instr(8, 8, 8 * k, 4 * k, 1, 1));
    drain();
  endtask

  // COUNTERS AGAINST THE PORTS
  // A counter never exceeds the cycles since its clear and never goes back.
  task automatic read_counter(int index, output bit [31:0] value);
    string name [7] = '{"CNT_BUSY", "CNT_INSTR", "CNT_ROWS", "CNT_STALL_GRANT", "CNT_STALL_TILE",
                        "CNT_STALL_CREDIT", "CNT_STALL_EMPTY"};
    read_first[index] = cycle;
    reg_read(CNT_BUSY + 12'(4 * index), value);
    read_last[index] = cycle;
    if (value > cycle - clear_cycle)
      fail($sformatf("%s reads %0d, more than the %0d cycles since the counters were cleared",
                     name[index], value, cycle - clear_cycle));
    if (value < counter_floor[index])
      fail($sformatf("%s went back from %0d to %0d", name[index], counter_floor[index], value));
    counter_floor[index] = value;
  endtask

  task automatic check_counters(string what);
    bit [31:0] value [7];
    drain();
    core_cycles(4);
    for (int i = 0; i < 7; i++)
      read_counter(i, value[i]);
    if (value[0] != bench_busy || value[1] != bench_instr || value[2] != bench_rows || value[3] != bench_stall_grant)
      fail($sformatf("%s: CNT_BUSY, CNT_INSTR, CNT_ROWS, CNT_STALL_GRANT read %0d %0d %0d %0d, counted %0d %0d %0d %0d",
                     what, value[0], value[1], value[2], value[3],
                     bench_busy, bench_instr, bench_rows, bench_stall_grant));

    // The feeder takes a row, waits for a credit, waits for a tile or finds
    // nothing ahead in every cycle, so while idle CNT_STALL_EMPTY takes the
    // cycles that the other three leave. Four cycles cover the event flops.
    if (counts_whole && count_en) begin
      longint others = longint'(value[2]) + longint'(value[4]) + longint'(value[5]);
      longint low = longint'(read_first[6]) - longint'(clear_last) - others - 4;
      longint high = longint'(read_last[6]) - longint'(clear_cycle) - others + 4;
      if (longint'(value[6]) < low || longint'(value[6]) > high)
        fail($sformatf("%s: CNT_STALL_EMPTY reads %0d, expected %0d to %0d beside %0d rows, %0d tile and %0d credit stalls",
                       what, value[6], low, high, value[2], value[4], value[5]));
    end
  endtask

  task automatic clear_counters();
    drain();
    clear_cycle = cycle;
    counter_floor = '{default: 0};
    reg_write(CTRL, 32'h3);
    clear_last = cycle;
    counts_whole = 1;
    bench_busy = 0;
    bench_instr = 0;
    bench_rows = 0;
    bench_stall_grant = 0;
    count_en = 1;
  endtask

  function automatic real interval(int unsigned first, int unsigned last, int unsigned count);
    return real'(last - first) / real'(count);
  endfunction

  // TEST: WORKLOAD
  task automatic test_workload(int count);
    int unsigned first;
    real         issue;
    real         writeback;
    bit [31:0]   stalls;

    grants_at_once();
    clear_counters();
    first = take_cycle.size();
    for (int k = 0; k < count; k++)
      send(streaming_instr(8, 8, 8 * k, 4 * k, 1, 1));
    drain();

    issue = interval(take_cycle[first + 15], take_cycle[first + count - 1], count - 16);
    writeback = interval(last_write_cycle[first + 15], last_write_cycle[first + count - 1], count - 16);
    $display("FIGURE issue_interval_cycles %0.3f", issue);
    $display("FIGURE macs_per_cycle %0.3f", 64.0 * channels / issue);
    $display("FIGURE channels %0d", channels);
    $display("FIGURE writeback_interval_cycles %0.3f", writeback);
    read_counter(5, stalls);
    $display("FIGURE stall_credit_cycles %0d", stalls);
    if (issue > 8.0)
      fail($sformatf("issue interval %0.3f cycles is above 8.0", issue));
    if (writeback - issue > 0.01 || issue - writeback > 0.01)
      fail($sformatf("issue interval %0.3f and writeback interval %0.3f differ", issue, writeback));
    if (stalls != 0)
      fail($sformatf("CNT_STALL_CREDIT is %0d in the workload", stalls));
    check_counters("workload");
  endtask

  // TEST: RANDOM MIX
  bit [31:0] scratch_value = 0;

  task automatic background_registers(int rounds);
    bit [31:0] value;
    bit [31:0] data;
    for (int k = 0; k < rounds; k++) begin
      value = $urandom;
      reg_write(SCRATCH, value);
      reg_expect(SCRATCH, value, "SCRATCH during traffic");
      scratch_value = value;
      read_counter($urandom_range(6, 0), data);
      reg_read(STATUS, data);
      reg_read(FSTAT, data);
      fabric_cycles($urandom_range(30, 0));
    end
  endtask

  task automatic test_random(int count);
    if (seed % 2) begin
      p_grant = 70;
      p_long_hold = 15;
      p_bank_busy = 15;
      wr_conflict = 1;
      p_wr_ready = 80;
      p_wr_long = 4;
      p_present = 85;
      p_withdraw = 3;
      p_swap = 10;
    end else begin
      p_grant = 45;
      p_long_hold = 5;
      p_bank_busy = 30;
      wr_conflict = 1;
      p_wr_ready = 55;
      p_wr_long = 8;
      p_present = 95;
      p_withdraw = 1;
      p_swap = 20;
    end
    define_all_rows();
    clear_counters();
    for (int k = 0; k < count; k++)
      send(random_instr());
    while (instr_q.size() > 0)
      background_registers(1);
    check_counters("random mix");
    $display("rows 1 to 8: %0d %0d %0d %0d %0d %0d %0d %0d, signedness uu us su ss: %0d %0d %0d %0d",
             seen_rows[0], seen_rows[1], seen_rows[2], seen_rows[3], seen_rows[4], seen_rows[5], seen_rows[6],
             seen_rows[7], seen_signs[0], seen_signs[1], seen_signs[2], seen_signs[3]);
    $display("straddling %0d, region wrap %0d, row wrap %0d, register wrap %0d",
             seen_straddle, seen_region_wrap, seen_acc_wrap, seen_dst_wrap);
    $display("stride 0 %0d, stride 40 or more %0d, reserved bits %0d, clear %0d",
             seen_zero_stride, seen_long_stride, seen_reserved, seen_clear);
  endtask

  // TEST: DEPENDENT CHAINS
  task automatic chain_interval(int rows, bit aligned);
    int unsigned first;
    real         measured;
    string       name;

    first = take_cycle.size();
    for (int k = 0; k < 64; k++)
      send(make_instr(rows, $urandom_range(60, 0), aligned ? 0 : $urandom_range(31, 1), 8, $urandom_range(63, 0),
                      48, 64 + (3 * k) % 60, k == 0, 1, 1'($urandom), 1'($urandom)));
    drain();
    measured = interval(take_cycle[first + 15], take_cycle[first + 63], 48);
    if (aligned)
      name = $sformatf("chain_interval_r%0d_aligned", rows);
    else
      name = $sformatf("chain_interval_r%0d_unaligned", rows);
    $display("FIGURE %s %0.3f", name, measured);
    if (measured > real'(rows) + 1e-6)
      fail($sformatf("%s is %0.3f cycles, above %0d", name, measured, rows));
  endtask

  task automatic test_chains();
    grants_at_once();

    // two R = 8 instructions meeting at distance d, with and without clear
    for (int d = 1; d <= 8; d++)
      for (int clear = 0; clear < 2; clear++) begin
        send(streaming_instr(8, 8, 0, 0, 1, 1));
        send(streaming_instr(8, 8, 8 - d, 4, clear, 1));
      end
    drain();

    // chains of R = d on one set of rows
    for (int d = 1; d <= 8; d++) begin
      for (int k = 0; k < 12; k++)
        send(make_instr(d, $urandom_range(60, 0), $urandom_range(31, 0), $urandom_range(12, 0), $urandom_range(63, 0),
                        100, 64 + 4 * k, k == 0 || k == 7, 1, 1'($urandom), 1'($urandom)));
      drain();
    end

    // back to back on the same rows at full rate
    chain_interval(4, 1);
    chain_interval(4, 0);
    chain_interval(5, 1);
    chain_interval(5, 0);

    // past 2^31 on one row: 255 x 255 x 8 per update
    for (int k = 0; k < 4200; k++)
      send(make_instr(1, 5, 0, 0, 5, 200, 64 + (k / 256) % 64, k == 0, k % 256 == 255 || k == 4199, 0, 0));
    drain(40000);
    if (model.acc[200][0][31] !== 1'b1)
      fail("bench error: the long chain did not pass 2^31");
  endtask

  // TEST: WRITEBACK HELD OFF
  task automatic test_wrstall();
    bit [31:0]   value;
    int unsigned taken_before;

    grants_at_once();
    p_grant = 90;
    define_all_rows();
    clear_counters();
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 60; k++)
        send(streaming_instr($urandom_range(8, 1), $urandom_range(12, 0), $urandom_range(255, 0), $urandom_range(63, 0),
                             chance(30), chance(90)));
      core_cycles(30);
      taken_before = instr_taken;
      wr_low = 400;
      core_cycles(150);
      reg_read(STATUS, value);
      if (value[0] !== 1'b0)
        fail("STATUS.idle high with writes held off");
      while (wr_low > 0)
        @(negedge clk);
      if (disp_ready !== 1'b0)
        fail($sformatf("disp_ready still high after 400 cycles with rf_wr_ready low (%0d taken, %0d queued, %0d writes due)",
                       instr_taken - taken_before, instr_q.size(), exp_writes.size()));
      $display("round %0d: %0d instructions taken with rf_wr_ready low", round, instr_taken - taken_before);
      p_wr_ready = round == 1 ? 30 : 100;
      drain();
      p_wr_ready = 100;
    end
    read_counter(5, value);
    if (value == 0)
      fail("CNT_STALL_CREDIT is 0 after writes were held off");
    check_counters("writeback stalls");
  endtask

  // TEST: DISPATCH ON disp_idle
  // The dispatcher keeps no scoreboard here and offers each instruction as
  // soon as disp_idle is high. Each second instruction reads the last
  // register that the one before it writes back, as source rows or as its
  // weights, so a disp_idle that is high too early hands it old data.
  task automatic test_dispatch_idle();
    int unsigned gap;
    int unsigned shortest = 32'hFFFF_FFFF;
    int          rows;
    int          dst;
    int          written;
    int          pairs = 0;
    bit [63:0]   producer;
    bit [63:0]   consumer;

    define_all_rows();
    clear_counters();
    idle_gate = 1;
    for (int k = 0; k < 96; k++) begin
      grants_at_once();
      if (k % 4 == 1) begin
        p_grant = 70;
        p_bank_busy = 10;
      end
      if (k % 4 == 2)
        p_wr_ready = 40;
      if (k % 4 == 3)
        p_wr_long = 20;
      rows = $urandom_range(8, 1);
      dst = 64 + $urandom_range(59, 0);
      written = dst + (rows - 1) / 2;
      producer = make_instr(rows, $urandom_range(56, 0), $urandom_range(31, 0), 8, $urandom_range(63, 0),
                            $urandom_range(255, 0), dst, chance(30), 1, 1'($urandom), 1'($urandom));
      do begin
        if (k % 2)
          consumer = make_instr($urandom_range(4, 1), written, $urandom_range(8, 0), $urandom_range(4, 0),
                                $urandom_range(63, 0), $urandom_range(255, 0),
                                64 + (written - 64 + 4 + $urandom_range(3, 0)) % 56, chance(30), 1,
                                1'($urandom), 1'($urandom));
        else
          consumer = make_instr($urandom_range(8, 1), $urandom_range(56, 0), $urandom_range(31, 0), 8, written,
                                $urandom_range(255, 0), 64 + (written - 64 + 4 + $urandom_range(3, 0)) % 56,
                                chance(30), 1, 1'($urandom), 1'($urandom));
      end while (self_overlap(consumer));
      send(producer);
      send(consumer);
      drain();
      gap = take_cycle[take_cycle.size() - 1] - take_cycle[take_cycle.size() - 2];
      if (gap < shortest)
        shortest = gap;
      pairs++;
    end
    idle_gate = 0;
    grants_at_once();
    check_counters("dispatch on disp_idle");
    $display("dispatch on disp_idle: %0d dependent pairs, %0d cycles at least from a take to the dependent take",
             pairs, shortest);
  endtask

  // TEST: CORE RESET ALONE
  task automatic core_reset_pulse(int style, int length);
    int waited = 0;
    case (style)
      0: begin
        // fall just before an edge that would complete a handshake
        forever begin
          @(negedge clk);
          waited++;
          if ((disp_valid && disp_ready) || rf_rd_req || rf_wr_valid || waited > 200)
            break;
        end
        #(period_ns / 2.0 - 0.03);
      end
      1: begin
        @(negedge clk);
        off_edge();
      end
      default: begin
        // a pulse shorter than a cycle, between two edges
        @(negedge clk);
        #(period_ns * real'($urandom_range(15, 5)) / 100.0);
      end
    endcase
    rst_n = 0;
    if (style == 2) begin
      #(period_ns * 0.3);
    end else begin
      core_cycles(length);
      off_edge();
    end
    rst_n = 1;
  endtask

  task automatic test_core_reset();
    int takes;

    p_grant = 80;
    p_long_hold = 5;
    p_bank_busy = 10;
    wr_conflict = 1;
    p_wr_ready = 85;
    p_present = 90;
    define_all_rows();
    for (int k = 0; k < 12; k++) begin
      reg_write(SCRATCH, 32'h1234_5670 + k);
      reg_write(CTRL, 32'h0000_0001);
      for (int i = 0; i < 40; i++)
        send(random_instr());
      core_cycles($urandom_range(150, 40));
      p_present = 100;
      takes = first_takes;
      if (k % 4 == 3) begin
        core_reset_pulse(2, 0);
      end else begin
        fork
          core_reset_pulse(k % 4 == 0 ? 0 : 1, k < 4 ? 30 : $urandom_range(6, 1));
          begin
            if (k < 4) begin
              fabric_cycles(6);
              reg_expect(FSTAT, 32'h1, "FSTAT in core reset");
              expect_error(SCRATCH, 0, 3'b010, "core in reset");
              expect_error(CTRL, 1, 3'b010, "core in reset");
            end
          end
        join
      end
      // the instruction held on the port is taken at the first edge with disp_ready high
      fabric_cycles(2);
      for (int i = 0; i < 50 && first_ready; i++)
        @(negedge clk);
      if (first_takes != takes + 1)
        fail("no instruction taken at the first edge with disp_ready high after the core reset");
      p_present = 90;
      while (!ahb_checks_on || core_high_h < core_settled() + 2)
        @(negedge hclk);
      reg_expect(SCRATCH, 32'h0, "SCRATCH after core reset");
      reg_expect(CTRL, 32'h1, "CTRL after core reset");
      check_counters($sformatf("after core reset %0d", k));
    end
  endtask

  // TEST: FABRIC RESET ALONE
  task automatic test_fabric_reset();
    bit [31:0] value;
    int          id;
    int          inflight;
    int          check;
    ahb_res_t    result;
    int unsigned activity;
    int          outstanding;

    p_grant = 85;
    p_bank_busy = 10;
    wr_conflict = 1;
    p_wr_ready = 85;
    define_all_rows();
    clear_counters();
    for (int i = 0; i < 250; i++)
      send(random_instr());
    for (int k = 0; k < 8; k++) begin
      background_registers(2);

      // a read in flight, then the reset at a random cycle of it
      inflight = ahb_push(XFER, k % 2 ? CNT_INSTR : SCRATCH, 0, 0);
      fabric_cycles($urandom_range(5, 0));
      @(posedge hclk);
      activity = instr_taken + reads_granted + writes_taken;
      outstanding = exp_reads.size() + exp_writes.size();
      hreset_probe = 1;
      probe_data = ~scratch_value;
      hreset_hold = $urandom_range(6, 1);

      // the write offered during the reset is not taken; the first cycle after it is
      id = ahb_push(XFER, SCRATCH, 0, 0);
      value = $urandom;
      void'(ahb_push(XFER, SCRATCH, 1, value));
      check = ahb_push(XFER, SCRATCH, 0, 0);
      ahb_wait(id, result);
      if (result.error || result.rdata !== scratch_value)
        fail($sformatf("SCRATCH read in the first cycle after the fabric reset returns 0x%08h, expected 0x%08h",
                       result.rdata, scratch_value));
      ahb_wait(check, result);
      if (result.error || result.rdata !== value)
        fail($sformatf("SCRATCH written right after the fabric reset reads 0x%08h, expected 0x%08h",
                       result.rdata, value));
      scratch_value = value;
      ahb_wait(inflight, result);
      hreset_probe = 0;
      if (outstanding > 0 && instr_taken + reads_granted + writes_taken == activity)
        fail($sformatf("no GRF or dispatcher traffic across a fabric reset with %0d transfers outstanding", outstanding));
    end
    check_counters("fabric resets");
  endtask

  // LATE ACKNOWLEDGES
  // A one-cycle fabric reset at each step of a read of SCRATCH, with a read of
  // ID taken in the first cycle after the release. The core may still answer
  // the abandoned read while the slave waits for ID.
  task automatic late_acknowledges();
    bit [31:0] value;
    bit [31:0] id_value = {ID_BASE, 4'h0, 4'(channels)};
    int        abandoned;
    int        behind;
    int        okay = 0;
    real       lead;
    real       fall_step;
    ahb_res_t  result;

    for (int step = 0; step < 12; step++)
      for (int phase = 0; phase < 3; phase++) begin
        value = $urandom | 32'h8000_0000;
        while (core_high_h < core_settled() + 2)
          @(negedge hclk);
        reg_write(SCRATCH, value);
        hclk_shift_ns = 0.2 + 0.8 * phase;
        fabric_cycles(2);
        abandoned = ahb_push(XFER, SCRATCH, 0, 0);
        while (!(d_valid && d_req.id == abandoned) && !ahb_results.exists(abandoned))
          @(posedge hclk);
        repeat (step) @(posedge hclk);
        hreset_hold = 1;
        behind = ahb_push(XFER, ID, 0, 0);
        ahb_wait(behind, result);
        if (!result.error) begin
          okay++;
          if (result.rdata !== id_value)
            fail($sformatf("ID read in the first cycle after a fabric reset returns 0x%08h (SCRATCH holds 0x%08h)",
                           result.rdata, value));
        end
        ahb_wait(abandoned, result);
        reg_expect(SCRATCH, value, "SCRATCH after an abandoned read");
        reg_expect(ID, id_value, "ID after an abandoned read");
      end
    $display("clk %0.4f ns, fabric reset behind a read: %0d reads of ID OKAY of 36", period_ns, okay);

    // A core reset shorter than a cycle, swept across the start of a read of
    // SCRATCH with a read of ID behind it, for both tag values. The slave may
    // abandon the read while the core, already out of reset, answers it. The
    // core enters reset two or three of its cycles after rst_n falls, so the
    // fall starts two core cycles, and at least 5 ns, ahead of the read. At
    // the slowest core clock the reads and the core reset take several times
    // as long, so the falls step by 2.5 ns there, over 122.5 ns, and by
    // 0.25 ns otherwise.
    lead = 2.0 * (period_ns > 2.5 ? period_ns : 2.5);
    fall_step = period_ns > 2.5 ? 2.5 : 0.25;
    okay = 0;
    for (int step = 0; step < 100; step++) begin
      value = $urandom | 32'h8000_0000;
      while (core_high_h < core_settled() + 2)
        @(negedge hclk);
      reg_write(SCRATCH, value);
      if (step % 2)
        reg_expect(ID, id_value, "ID before a core reset");
      hclk_shift_ns = 0.1 + 0.6 * ((step / 2) % 4);
      fabric_cycles(2);

      // pushed after a falling edge, so the read is driven from the next one
      // and its address phase taken 3.75 ns from that edge
      @(negedge hclk);
      fork
        begin
          #(lead + 0.1);
          abandoned = ahb_push(XFER, SCRATCH, 0, 0);
          behind = ahb_push(XFER, ID, 0, 0);
        end
        begin
          #(0.05 + fall_step * (step / 2));
          fall_rst_n();
          #(0.3 * period_ns);
          rst_n = 1;
        end
      join

      ahb_wait(abandoned, result);
      if (!result.error && result.rdata !== value && result.rdata !== 32'h0)
        fail($sformatf("SCRATCH read across a short core reset returns 0x%08h (held 0x%08h)", result.rdata, value));
      ahb_wait(behind, result);
      if (!result.error) begin
        okay++;
        if (result.rdata !== id_value)
          fail($sformatf("ID read behind a short core reset returns 0x%08h (SCRATCH held 0x%08h)", result.rdata, value));
      end
    end
    $display("clk %0.4f ns, short core reset beside a new read: %0d reads of ID OKAY of 100", period_ns, okay);
  endtask

  // CORE RESET PULSES OF 1 TO 8 CYCLES DURING A TRANSFER
  task automatic core_reset_sweep();
    bit [31:0] old_value;
    bit [31:0] value;
    bit        error;
    int        id;
    int        follow;
    int        outcome [3] = '{0, 0, 0};
    ahb_res_t  result;

    for (int length = 1; length <= 8; length++)
      for (int step = 0; step < 3; step++)
        for (int kind = 0; kind < 3; kind++) begin
          old_value = $urandom | 32'h1;
          while (core_high_h < core_settled() + 2)
            @(negedge hclk);
          reg_write(SCRATCH, old_value);
          hclk_shift_ns = 0.3 + 0.7 * step;
          fabric_cycles(2);
          id = ahb_push(XFER, kind == 1 ? ID : SCRATCH, kind == 2, old_value ^ 32'h0F0F_0000);
          follow = ahb_push(XFER, kind == 1 ? SCRATCH : ID, 0, 0);
          while (!(d_valid && d_req.id == id) && !ahb_results.exists(id))
            @(posedge hclk);
          core_cycles((3 * length + 7 * step + 5 * kind) % 19 + 1);
          off_edge();
          rst_n = 0;
          core_cycles(length);
          off_edge();
          rst_n = 1;
          ahb_wait(id, result);
          if (result.error)
            outcome[0]++;
          else if (kind == 0 && result.rdata !== old_value && result.rdata !== 32'h0)
            fail($sformatf("SCRATCH read across a %0d-cycle core reset returns 0x%08h (held 0x%08h)",
                           length, result.rdata, old_value));
          else
            outcome[kind == 2 ? 2 : 1]++;

          // the transfer right behind it gets its own register's data, or ERROR
          ahb_wait(follow, result);
          if (kind == 1 && !result.error && result.rdata !== old_value && result.rdata !== 32'h0)
            fail($sformatf("SCRATCH read behind an ID read across a core reset returns 0x%08h", result.rdata));

          // later reads return their own registers
          do ahb_read(ID, value, error); while (error);
          do ahb_read(SCRATCH, value, error); while (error);
          if (value !== 32'h0 && !(kind == 2 && value === (old_value ^ 32'h0F0F_0000)))
            fail($sformatf("SCRATCH reads 0x%08h after a %0d-cycle core reset", value, length));
          reg_expect(CTRL, 32'h1, "CTRL after a short core reset");
          reg_expect(FSTAT, 32'h0, "FSTAT after a short core reset");
        end
    $display("clk %0.4f ns, core reset during a transfer: %0d ERROR, %0d reads OKAY, %0d writes OKAY",
             period_ns, outcome[0], outcome[1], outcome[2]);
  endtask

  // CORE RESET AT THE SLAVE'S CAPTURE
  // Reads of ID and CTRL, whose values a core reset leaves alone, with rst_n
  // falling in 100 ps steps from before the address phase to after the read
  // ends. Each read ends OKAY with its register's value, or with ERROR, and
  // the sweep must see both outcomes.
  task automatic capture_sweep();
    bit [31:0] id_value = {ID_BASE, 4'h0, 4'(channels)};
    bit [31:0] expected;
    bit [11:0] addr;
    int        id;
    int        outcome [2] = '{0, 0};
    ahb_res_t  result;

    for (int step = 0; step < 240; step++) begin
      while (core_high_h < core_settled() + 2)
        @(negedge hclk);
      fabric_cycles(2);
      addr = step % 3 == 2 ? CTRL : ID;
      expected = step % 3 == 2 ? 32'h1 : id_value;
      @(negedge hclk);
      #0.1;
      id = ahb_push(XFER, addr, 0, 0);
      #(0.1 * step);
      fall_rst_n();
      #(period_ns * (0.4 + real'(step % 4)));
      rst_n = 1;
      ahb_wait(id, result);
      if (result.error) begin
        outcome[0]++;
      end else begin
        outcome[1]++;
        if (result.rdata !== expected)
          fail($sformatf("read of 0x%03h with rst_n falling %0.1f ns after its request ends OKAY with 0x%08h",
                         addr, 0.1 * step, result.rdata));
      end
    end
    $display("clk %0.4f ns, core reset at the capture of a read: %0d ERROR, %0d OKAY with the right value",
             period_ns, outcome[0], outcome[1]);
    if (outcome[0] == 0 || outcome[1] == 0)
      fail("the core reset sweep over a read saw only one outcome");
  endtask

  // TEST: REGISTER HANDSHAKE ACROSS ONE-DOMAIN RESETS
  task automatic test_handshake();
    real       stated_period = period_ns;
    real       core_periods [4] = '{0.0, 1.6, 2.5, 7.5};
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] value;
    int        id;
    int        outcome [3] = '{0, 0, 0};
    ahb_res_t  result;

    // fabric reset in each cycle of a write and of a read
    for (int k = 0; k < 10; k++)
      for (int variant = 0; variant < 3; variant++) begin
        old_value = $urandom;
        new_value = ~old_value;
        reg_write(SCRATCH, old_value);
        @(posedge hclk);
        id = ahb_push(XFER, SCRATCH, variant != 2, new_value);
        while (!(a_valid && a_req.id == id) && !(d_valid && d_req.id == id))
          @(posedge hclk);
        repeat (k) @(posedge hclk);
        hreset_hold = variant + 1;
        if (variant == 1)
          fabric_cycles(4);
        if (variant == 2)
          reg_expect(ID, {ID_BASE, 4'h0, 4'(channels)}, "ID after an abandoned read");
        reg_read(SCRATCH, value);
        if (value === old_value)
          outcome[0]++;
        else if (value === new_value && variant != 2)
          outcome[1]++;
        else
          fail($sformatf("SCRATCH reads 0x%08h after a fabric reset %0d cycles into a write of 0x%08h over 0x%08h",
                         value, k, new_value, old_value));
        reg_expect(CTRL, 32'h1, "CTRL after a fabric reset");
        ahb_wait(id, result);
      end
    $display("fabric reset during a write: %0d left old, %0d done", outcome[0], outcome[1]);

    // The handshake crosses between asynchronous clocks, so the sweeps repeat
    // with the core clock slowed. Only there can the core's answer to an
    // abandoned access still be on its way when the next request is raised.
    // At 7.5 ns, a third of the fabric clock's rate and the slowest clock the
    // interface allows, the acknowledge of one access may still be up when
    // the slave starts the next.
    foreach (core_periods[i]) begin
      period_ns = core_periods[i] > 0.0 ? core_periods[i] : stated_period;
      core_cycles(4);
      late_acknowledges();
      core_reset_sweep();
      capture_sweep();
    end
    period_ns = stated_period;
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    bit [31:0] value;
    int        ids [$];
    ahb_res_t  result;
    bit [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h01C, 12'h03C, 12'h040, 12'h100, 12'h80C, 12'hFFC};
    bit [31:0] frozen [7];

    grants_at_once();

    // reset values
    reg_expect(CTRL, 32'h1, "CTRL reset value");
    reg_expect(SCRATCH, 32'h0, "SCRATCH reset value");
    reg_expect(STATUS, 32'h1, "STATUS when idle");
    reg_expect(FSTAT, 32'h0, "FSTAT with the core running");
    reg_expect(CNT_BUSY, bench_busy, "CNT_BUSY after reset");
    for (bit [11:0] a = CNT_INSTR; a <= CNT_STALL_CREDIT; a += 4)
      reg_expect(a, 32'h0, "counter after reset");

    // read and write
    for (int k = 0; k < 6; k++) begin
      value = k == 0 ? 32'hFFFF_FFFF : k == 1 ? 32'h0 : $urandom;
      reg_write(SCRATCH, value);
      reg_expect(SCRATCH, value, "SCRATCH");
    end
    reg_write(SCRATCH + 2, 32'h1357_9BDF);
    reg_expect(SCRATCH + 3, 32'h1357_9BDF, "SCRATCH with address bits 1:0 set");
    reg_write(CTRL, 32'hFFFF_FFFC);
    reg_expect(CTRL, 32'h0, "CTRL with count_en written 0");
    reg_write(CTRL, 32'hFFFF_FFFF);
    reg_expect(CTRL, 32'h1, "CTRL after writing all ones");

    // writes to read-only registers end OKAY and change nothing
    reg_write(ID, 32'h0);
    reg_write(FSTAT, 32'hFFFF_FFFF);
    reg_write(STATUS, 32'h0);
    reg_write(CNT_INSTR, 32'h55);
    reg_write(CNT_STALL_EMPTY, 32'h55);
    reg_expect(ID, {ID_BASE, 4'h0, 4'(channels)}, "ID after a write");
    reg_expect(STATUS, 32'h1, "STATUS after a write");
    reg_expect(CNT_INSTR, 32'h0, "CNT_INSTR after a write");

    // ERROR responses, which leave SCRATCH alone
    reg_write(SCRATCH, 32'hC0DE_0001);
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(SCRATCH, 1, 3'(size), "hsize");
        expect_error(ID, 0, 3'(size), "hsize");
      end
    foreach (unmapped[i]) begin
      expect_error(unmapped[i], 1, 3'b010, "unmapped address");
      expect_error(unmapped[i], 0, 3'b010, "unmapped address");
    end
    reg_expect(SCRATCH, 32'hC0DE_0001, "SCRATCH after ERROR writes");

    // back-to-back, IDLE, BUSY and a transfer held by another slave's wait states
    ids.delete();
    ids.push_back(ahb_push(XFER, SCRATCH, 1, 32'h0000_00A1));
    ids.push_back(ahb_push(XFER, SCRATCH, 0, 0));
    ids.push_back(ahb_push(XFER, ID, 0, 0));
    ids.push_back(ahb_push(BUSY, SCRATCH, 1, 0));
    ids.push_back(ahb_push(XFER, SCRATCH, 1, 32'h0000_00A2));
    ids.push_back(ahb_push(IDLE, CTRL, 1, 0));
    ids.push_back(ahb_push(FOREIGN, SCRATCH, 1, 32'h0000_00A3, 3'b010, 3));
    ids.push_back(ahb_push(XFER, SCRATCH, 0, 0));
    ids.push_back(ahb_push(XFER, 12'h044, 0, 0));
    ids.push_back(ahb_push(XFER, SCRATCH, 0, 0));
    ids.push_back(ahb_push(FOREIGN, SCRATCH, 1, 0, 3'b010, 0));
    ids.push_back(ahb_push(XFER, FSTAT, 0, 0));
    ids.push_back(ahb_push(IDLE, ID, 0, 0, 3'b010, 0, 0));
    ids.push_back(ahb_push(XFER, ID, 0, 0));
    foreach (ids[i]) begin
      ahb_wait(ids[i], result);
      case (i)
        1: if (result.error || result.rdata !== 32'h0000_00A1) fail("back-to-back read after write");
        3, 5, 12: if (result.error || result.waits != 0) fail("IDLE or BUSY not OKAY at once");
        7, 9:
          if (result.error || result.rdata !== 32'h0000_00A2)
            fail($sformatf("read behind another slave returns 0x%08h", result.rdata));
        8: if (!result.error) fail("unmapped read in a burst ended OKAY");
        11: if (result.error || result.rdata !== 32'h0) fail("FSTAT in a burst");
        default: if (result.error) fail($sformatf("transfer %0d of the burst ended with ERROR", i));
      endcase
    end

    // counters against the ports
    define_all_rows();
    clear_counters();
    for (bit [11:0] a = CNT_BUSY; a <= CNT_STALL_CREDIT; a += 4)
      reg_expect(a, 32'h0, "counter after count_clear");
    p_grant = 60;
    p_long_hold = 10;
    p_bank_busy = 10;
    for (int k = 0; k < 60; k++)
      send(random_instr());
    check_counters("counters with grant stalls");
    read_counter(3, value);
    if (value == 0)
      fail("CNT_STALL_GRANT is 0 after grant stalls");

    // STATUS while busy
    p_wr_ready = 100;
    for (int k = 0; k < 20; k++)
      send(streaming_instr(8, 8, 8 * k, 4 * k, 1, 1));
    core_cycles(10);
    wr_low = 200;
    reg_read(STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("STATUS reads 0x%08h with work in the engine", value));
    drain();
    reg_expect(STATUS, 32'h1, "STATUS when idle again");

    // a tile waiting for grants, then a sparse stream
    grants_at_once();
    clear_counters();
    send(streaming_instr(8, 8, 0, 0, 1, 1));
    @(negedge clk);
    hold_grant = 40;
    drain();
    read_counter(4, value);
    if (value < 20)
      fail($sformatf("CNT_STALL_TILE is %0d after 40 cycles without a grant", value));
    for (int k = 0; k < 6; k++) begin
      send(streaming_instr(1, 8, k, 2 * k, 1, 1));
      core_cycles(30);
    end
    drain();
    read_counter(6, value);
    if (value < 2)
      fail($sformatf("CNT_STALL_EMPTY is %0d after a sparse stream", value));
    check_counters("stall counters");

    // count_en off stops every counter
    reg_write(CTRL, 32'h0);
    count_en = 0;
    for (int i = 0; i < 7; i++)
      read_counter(i, frozen[i]);
    for (int k = 0; k < 30; k++)
      send(random_instr());
    check_counters("count_en off");
    for (int i = 0; i < 7; i++) begin
      read_counter(i, value);
      if (value != frozen[i])
        fail($sformatf("counter %0d moved from %0d to %0d with count_en off", i, frozen[i], value));
    end
    reg_write(CTRL, 32'h1);
    count_en = 1;
    for (int k = 0; k < 30; k++)
      send(random_instr());
    check_counters("count_en on again");
    clear_counters();
    for (bit [11:0] a = CNT_BUSY; a <= CNT_STALL_CREDIT; a += 4)
      reg_expect(a, 32'h0, "counter after count_clear");
  endtask

  // Every state seen at the ports right after a reset. A flop that missed the
  // reset keeps its random power-up value.
  task automatic check_reset_state(string what);
    bit [31:0] value;
    if (disp_idle !== 1'b1 || disp_ready !== 1'b1 || rf_rd_req !== 1'b0 || rf_wr_valid !== 1'b0)
      fail($sformatf("%s: disp_idle %b, disp_ready %b, rf_rd_req %b, rf_wr_valid %b",
                     what, disp_idle, disp_ready, rf_rd_req, rf_wr_valid));
    reg_expect(ID, {ID_BASE, 4'h0, 4'(channels)}, what);
    reg_expect(CTRL, 32'h1, what);
    reg_expect(FSTAT, 32'h0, what);
    reg_expect(SCRATCH, 32'h0, what);
    reg_expect(STATUS, 32'h1, what);
    for (int i = 1; i < 6; i++) begin
      read_counter(i, value);
      if (value != 0)
        fail($sformatf("%s: counter %0d reads %0d", what, i, value));
    end
    check_counters(what);
  endtask

  // TEST: POWER-UP FROM A RANDOM STATE
  task automatic test_powerup();
    check_reset_state("after power-up");
    grants_at_once();
    p_grant = 90;
    p_wr_ready = 90;
    for (int k = 0; k < 96; k++)
      send(streaming_instr(8, 8, 8 * k, 4 * k, 1, 1));
    for (int k = 0; k < 32; k++)
      send(streaming_instr($urandom_range(8, 1), 8, 8 * k, 4 * k, 0, 1));
    drain();
    check_counters("after power-up");
  endtask

  // TEST: SCAN SHIFT AND TEST MODE
  // Shift runs both clocks at 100 MHz with scan_en and test_mode high. The
  // flops then hold scan data, so only the reset gates of the handshake
  // outputs are judged. With scan_en low again and test_mode still high,
  // rst_n reaches the core without its synchronizer.
  task automatic test_shift();
    real stated_period = period_ns;
    int  takes;
    int  high_before = 0;

    // function first, with the test inputs low
    grants_at_once();
    define_all_rows();
    for (int k = 0; k < 40; k++)
      send(random_instr());
    check_counters("before test mode");

    // shift
    @(negedge clk);
    scan_shift = 1;
    period_ns = 10.0;
    hclk_period_ns = 10.0;
    core_cycles(2);
    scan_en = 1;
    test_mode = 1;
    for (int k = 0; k < 12; k++) begin
      core_cycles($urandom_range(12, 2));
      #(period_ns * 0.1);
      high_before += disp_ready | disp_idle;
      rst_n = 0;
      #(period_ns * 0.05);
      if (disp_ready !== 1'b0 || disp_idle !== 1'b0 || rf_rd_req !== 1'b0 || rf_wr_valid !== 1'b0)
        fail("a handshake output or disp_idle is not low at once after rst_n falls in shift");
      core_cycles($urandom_range(3, 1));
      if (disp_ready !== 1'b0 || disp_idle !== 1'b0 || rf_rd_req !== 1'b0 || rf_wr_valid !== 1'b0)
        fail("a handshake output or disp_idle is not low with rst_n low in shift");
      #(period_ns * 0.1);
      rst_n = 1;
    end
    $display("shift: disp_ready or disp_idle high before %0d of 12 resets", high_before);

    // capture, with both resets reaching every flop
    @(negedge clk);
    rst_n = 0;
    core_cycles(1);
    scan_en = 0;
    core_cycles(8);
    scan_shift = 0;
    hreset_hold = 6;
    while (!checks_on || hreset_hold > 0)
      @(negedge clk);
    core_cycles(2);

    // The instruction offered during the reset is taken at the first edge after it.
    takes = first_takes;
    grants_at_once();
    send(streaming_instr(8, 8, 0, 0, 1, 1));
    core_cycles(2);
    #(period_ns * 0.2);
    rst_n = 1;
    #(period_ns * 0.1);
    if (disp_ready !== 1'b1 || disp_idle !== 1'b1)
      fail($sformatf("disp_ready %b and disp_idle %b right after rst_n rises in test mode", disp_ready, disp_idle));
    core_cycles(1);
    if (first_takes != takes + 1 || instr_taken == 0)
      fail("the instruction held during the reset is not taken at the first edge in test mode");
    for (int k = 0; k < 20; k++)
      send(streaming_instr($urandom_range(8, 1), 8, 8 * k, 4 * k, 1, 1));
    drain();
    while (core_high_h < core_settled() + 2)
      @(negedge hclk);
    reg_expect(SCRATCH, 32'h0, "SCRATCH in test mode");
    reg_write(SCRATCH, 32'h5CA7_7E57);
    reg_expect(SCRATCH, 32'h5CA7_7E57, "SCRATCH in test mode");
    check_counters("test mode");

    // back to function through a reset of both domains
    @(negedge clk);
    rst_n = 0;
    core_cycles(2);
    test_mode = 0;
    period_ns = stated_period;
    hclk_period_ns = 2.5;
    hreset_hold = 4;
    core_cycles(10);
    off_edge();
    rst_n = 1;
    while (core_high_h < core_settled() + 2 || hreset_hold > 0)
      @(negedge hclk);
    check_reset_state("after test mode");
    define_all_rows();
    p_grant = 80;
    p_wr_ready = 85;
    clear_counters();
    for (int k = 0; k < 120; k++)
      send(random_instr());
    background_registers(4);
    check_counters("after test mode");
  endtask

  // MAIN
  initial begin : main
    #0.02;
    model = new(4);
    fill_grf();
    start_up();
    $display("test %s, seed %0d, clk %0.4f ns, hclk offset %0.3f ns, CHANNELS %0d, %0d wait states on a core register read",
             test_name, seed, period_ns, hclk_offset_ns, channels, read_waits);

    case (test_name)
      "workload":     test_workload(272);
      "random":       test_random(700);
      "chains": begin
        test_chains();
        test_dispatch_idle();
      end
      "wrstall":      test_wrstall();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "handshake":    test_handshake();
      "registers":    test_registers();
      "powerup":      test_powerup();
      "shift":        test_shift();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    $display("%0d instructions, %0d GRF reads, %0d GRF writes, %0d AHB OKAY, %0d AHB ERROR, %0d core resets after start-up",
             instr_taken, reads_granted, writes_taken, ahb_okay, ahb_errors, core_resets - 1);
    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
