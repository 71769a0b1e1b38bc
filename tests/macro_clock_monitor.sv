`timescale 1ns/1ps

package macro_clock_pkg;

  localparam int PINS = 10;  // rclk and wclk of four register files, clk of two staging banks

  typedef struct {
    int  cycles;
    int  edges;
    int  enabled;      // cycles with the enable high, outside reset and scan
    int  reset;        // cycles in reset
    int  reset_edges;  // edges in reset cycles whose enable is low
    int  unused;       // edges in cycles outside reset whose enable is low
    int  missed;       // enabled cycles without an edge
    int  doubled;      // cycles with more than one edge
    int  scan;         // cycles with scan_en high, outside reset
    int  scan_edges;
    int  scan_enabled; // cycles with scan_en and the enable high, outside reset
    real first_unused_ns;
    real first_missed_ns;
  } counts_t;

  string   pin_names [$];
  logic    enable_at_rise [$];
  int      edges_now [$];
  int      stray_unused [$];
  counts_t run [$];
  counts_t idle [$];

  // CYCLE OF THE LAST RISING EDGE
  bit  cycle_open = 0;
  bit  cycle_reset = 0;
  bit  cycle_scan = 0;
  bit  cycle_idle = 0;
  real cycle_rise_ns = 0.0;
  real cycle_from_ns = 0.0;
  real idle_from_ns = -1.0;
  real idle_rise_ns = 0.0;

  // The name is the macro's instance below the design's top, as in the RTL.
  function automatic int register_pin(string monitor, string pin);
    string name;
    foreach (monitor[i])
      if (monitor[i] != "\\" && monitor[i] != " ")
        name = {name, string'(monitor[i])};
    pin_names.push_back({name.substr(0, name.len() - pin.len() - 12), "/", pin});
    enable_at_rise.push_back(1'b0);
    edges_now.push_back(0);
    stray_unused.push_back(0);
    run.push_back('{first_unused_ns: -1.0, first_missed_ns: -1.0, default: 0});
    idle.push_back('{first_unused_ns: -1.0, first_missed_ns: -1.0, default: 0});
    return pin_names.size() - 1;
  endfunction

  function automatic void count_cycle(ref counts_t counts, input logic enable, input int edges);
    bit enabled = enable === 1'b1 && !cycle_reset && !cycle_scan;
    counts.cycles++;
    counts.edges += edges;
    counts.enabled += enabled;
    counts.reset += cycle_reset;
    if (cycle_scan && !cycle_reset) begin
      counts.scan++;
      counts.scan_edges += edges;
      counts.scan_enabled += enable === 1'b1;
    end
    if (edges > 1)
      counts.doubled++;
    if (enabled && edges == 0) begin
      counts.missed++;
      if (counts.first_missed_ns < 0.0)
        counts.first_missed_ns = cycle_rise_ns;
    end
    if (!enabled && edges > 0) begin
      if (cycle_reset) begin
        counts.reset_edges += edges;
      end else begin
        counts.unused += edges;
        if (counts.first_unused_ns < 0.0)
          counts.first_unused_ns = cycle_rise_ns;
      end
    end
  endfunction

  // Closes the cycle of the last rising edge of clk on every pin. An idle
  // cycle extends the idle window, and any other cycle starts it again.
  function automatic void close_cycle();
    if (!cycle_open)
      return;
    cycle_open = 0;
    if (!cycle_idle) begin
      idle_from_ns = -1.0;
      foreach (idle[i])
        idle[i] = '{first_unused_ns: -1.0, first_missed_ns: -1.0, default: 0};
    end else if (idle_from_ns < 0.0) begin
      idle_from_ns = cycle_from_ns;
      idle_rise_ns = cycle_rise_ns;
    end
    foreach (pin_names[i]) begin
      count_cycle(run[i], enable_at_rise[i], edges_now[i]);
      if (cycle_idle)
        count_cycle(idle[i], enable_at_rise[i], edges_now[i]);
      edges_now[i] = 0;
    end
  endfunction

endpackage

// Bound to one clock pin of a macro model, with the enable that the pin serves.
module macro_pin_monitor #(
  parameter string PIN = "clk"
) (
  input wire pin,
  input wire enable
);

  int id;

  initial
    id = macro_clock_pkg::register_pin($sformatf("%m"), PIN);

  always @(posedge sme.clk)
    macro_clock_pkg::enable_at_rise[id] = $sampled(enable);

  // A macro clock edge comes while clk is high, within the clock tree's delay
  // of a rising edge of clk, so it belongs to the cycle of that edge. Any other
  // edge is a glitch, which only a reset may excuse.
  always @(posedge pin) begin
    if (sme.clk === 1'b1)
      macro_clock_pkg::edges_now[id]++;
    else if ($sampled(sme.rst_n) === 1'b1)
      macro_clock_pkg::stray_unused[id]++;
  end

endmodule

bind fakeregfile_128x64 macro_pin_monitor #(.PIN("rclk")) u_rclk_monitor (.pin(rclk), .enable(ren_in));
bind fakeregfile_128x64 macro_pin_monitor #(.PIN("wclk")) u_wclk_monitor (.pin(wclk), .enable(wen_in));
bind fakeram7_64x256 macro_pin_monitor #(.PIN("clk")) u_clk_monitor (.pin(clk), .enable(ce_in));

// Bound into the design's top. It classes each cycle from the ports alone,
// counts the edges of every pin by cycle and judges them at the end.
module macro_clock_summary (
  input wire clk,
  input wire rst_n,
  input wire test_mode,
  input wire scan_en,
  input wire disp_idle,
  input wire disp_valid,
  input wire disp_ready
);

  import macro_clock_pkg::*;

  string key = "macro_clocks";
  string table_file = "";
  string window_file = "";
  bit    scan_only = 0;

  initial begin
    void'($value$plusargs("macro_clocks=%s", key));
    void'($value$plusargs("macro_clocks_table=%s", table_file));
    void'($value$plusargs("macro_clocks_window=%s", window_file));
    scan_only = $test$plusargs("macro_clocks_scan_only");
  end

  // RESET VIEW OF THE BENCH
  // The core is in reset at an edge from the third edge after rst_n falls to
  // the fourth edge after it rises, and with test_mode high while rst_n is low.
  bit  reset_fell = 0;
  int  fall_edges = 1000;
  int  release_edges = 0;
  real last_fall_ns = 0.0;

  always @(negedge rst_n)
    reset_fell = 1;

  always @(posedge clk) begin
    bit low;
    low = $sampled(rst_n) !== 1'b1;
    if (low)
      release_edges = 0;
    else if (reset_fell)
      release_edges = 1;
    else if (release_edges < 1000)
      release_edges++;
    if (reset_fell)
      fall_edges = 1;
    else if (fall_edges < 1000)
      fall_edges++;
    reset_fell = 0;

    close_cycle();
    cycle_open = 1;
    cycle_reset = $sampled(test_mode) === 1'b1 ? low : fall_edges >= 3 && release_edges <= 4;
    cycle_scan = $sampled(scan_en) !== 1'b0;
    cycle_idle = $sampled(disp_idle) === 1'b1 && !($sampled(disp_valid) === 1'b1 && $sampled(disp_ready) === 1'b1);
    cycle_rise_ns = $realtime;
    cycle_from_ns = last_fall_ns;
  end

  always @(negedge clk) begin
    close_cycle();
    last_fall_ns = $realtime;
  end

  // RESULTS
  function automatic void report(bit pass, string name, int figure, string message);
    $display("%s\t%s.%s\t%0d\t%s", pass ? "PASS" : "FAIL", key, name, figure, message);
  endfunction

  function automatic string ratio(int edges, int cycles);
    return cycles > 0 ? $sformatf("%0.3f", real'(edges) / real'(cycles)) : "-";
  endfunction

  final begin
    int    order [$];
    int    pins;
    int    cycles;
    int    unused;
    int    unused_pins;
    int    faults;
    int    scan_edges;
    int    scan_enabled;
    int    idle_edges;
    int    idle_pins;
    string first_unused;
    string first_fault;
    string first_scan;
    string first_idle;
    int    handle;
    string prefix;

    close_cycle();
    prefix = $sformatf("%m");
    prefix = prefix.substr(0, prefix.len() - 22);
    foreach (pin_names[i])
      if (pin_names[i].substr(0, prefix.len() - 1) == prefix)
        pin_names[i] = pin_names[i].substr(prefix.len(), pin_names[i].len() - 1);
    pins = pin_names.size();
    unused = 0;
    unused_pins = 0;
    faults = 0;
    scan_edges = 0;
    scan_enabled = 0;
    idle_edges = 0;
    idle_pins = 0;
    cycles = pins > 0 ? run[0].cycles : 0;
    foreach (pin_names[i])
      order.push_back(i);
    order.sort() with (pin_names[item]);

    foreach (order[n]) begin
      automatic int i = order[n];
      automatic counts_t r = run[i];
      automatic int pin_unused = r.unused + stray_unused[i];
      unused += pin_unused;
      unused_pins += pin_unused > 0;
      if (pin_unused > 0 && first_unused == "")
        first_unused = r.first_unused_ns >= 0.0
                       ? $sformatf("%s at %0.3f ns", pin_names[i], r.first_unused_ns)
                       : $sformatf("%s while clk is low", pin_names[i]);
      if (r.missed > 0 || r.doubled > 0 || r.edges > r.enabled + r.reset) begin
        faults++;
        if (first_fault == "")
          first_fault = $sformatf("%s with %0d edges for %0d enabled and %0d reset cycles, %0d enabled cycles missed%s",
                                  pin_names[i], r.edges, r.enabled, r.reset, r.missed,
                                  r.first_missed_ns >= 0.0 ? $sformatf(" from %0.3f ns", r.first_missed_ns) : "");
      end
      scan_edges += r.scan_edges;
      scan_enabled += r.scan_enabled;
      if (r.scan_edges > 0 && first_scan == "")
        first_scan = $sformatf("%s with %0d", pin_names[i], r.scan_edges);
      idle_edges += idle[i].edges;
      idle_pins += idle[i].edges > 0;
      if (idle[i].edges > 0 && first_idle == "")
        first_idle = $sformatf("%s with %0d", pin_names[i], idle[i].edges);
    end

    // PINS
    if (pins == PINS && cycles > 0)
      report(1, "pins", pins, $sformatf("%0d macro clock pins watched over %0d cycles", pins, cycles));
    else
      report(0, "pins", pins, $sformatf("%0d macro clock pins watched over %0d cycles, expected %0d pins",
                                      pins, cycles, PINS));

    // SCAN
    if (scan_only && (run.size() == 0 || run[0].scan == 0))
      report(0, "scan", 0, "scan_en never high at a rising edge of clk outside reset");
    else if (scan_edges == 0)
      report(1, "scan", 0, $sformatf("no macro clock edge in the %0d cycles outside reset with scan_en high, with %0d enables high in them",
                                     run.size() > 0 ? run[0].scan : 0, scan_enabled));
    else
      report(0, "scan", scan_edges, $sformatf("%0d macro clock edges in the %0d cycles outside reset with scan_en high, with %0d enables high in them, first %s",
                                              scan_edges, run[0].scan, scan_enabled, first_scan));

    if (!scan_only) begin
      // EDGES AGAINST ENABLES
      if (unused == 0)
        report(1, "unused", 0, "no macro clock edge in a cycle outside reset whose enable is low");
      else
        report(0, "unused", unused, $sformatf("%0d edges in cycles outside reset whose enable is low, on %0d of %0d pins, first %s",
                                            unused, unused_pins, pins, first_unused));
      if (faults == 0 && pins > 0)
        report(1, "edges", pins, "on every pin one edge in each enabled cycle and at most one in each reset cycle");
      else
        report(0, "edges", faults, $sformatf("%0d of %0d pins off their enabled and reset cycles, first %s",
                                           faults, pins, first_fault));

      // IDLE WINDOW
      if (idle_from_ns < 0.0 || idle.size() == 0 || idle[0].cycles == 0)
        report(0, "idle", 0, "no idle window at the end of the run");
      else if (idle_edges == 0)
        report(1, "idle", idle[0].cycles, $sformatf("no macro clock edge in the idle window of %0d cycles, %0.3f to %0.3f ns",
                                                  idle[0].cycles, idle_from_ns, $realtime));
      else
        report(0, "idle", idle_edges, $sformatf("%0d edges on %0d pins in the idle window of %0d cycles, %0.3f to %0.3f ns, first %s",
                                              idle_edges, idle_pins, idle[0].cycles, idle_from_ns, $realtime, first_idle));
    end

    // TABLE AND WINDOW
    if (table_file != "") begin
      handle = $fopen(table_file, "w");
      $fdisplay(handle, "run\tpin\tcycles\tedges\tenabled\treset\tedges_per_cycle\tidle_cycles\tidle_edges\tidle_enabled\tidle_edges_per_cycle");
      foreach (order[n]) begin
        automatic int i = order[n];
        $fdisplay(handle, "%s\t%s\t%0d\t%0d\t%0d\t%0d\t%s\t%0d\t%0d\t%0d\t%s", key, pin_names[i], run[i].cycles, run[i].edges,
                  run[i].enabled, run[i].reset, ratio(run[i].edges, run[i].cycles), idle[i].cycles, idle[i].edges,
                  idle[i].enabled, ratio(idle[i].edges, idle[i].cycles));
      end
      $fclose(handle);
    end
    if (window_file != "" && idle_from_ns >= 0.0 && idle.size() > 0) begin
      handle = $fopen(window_file, "w");
      $fdisplay(handle, "from_ns %0.3f", idle_from_ns);
      $fdisplay(handle, "to_ns %0.3f", $realtime);
      $fdisplay(handle, "first_edge_ns %0.3f", idle_rise_ns);
      $fdisplay(handle, "cycles %0d", idle[0].cycles);
      $fclose(handle);
    end
  end

endmodule

bind sme macro_clock_summary u_macro_clock_summary (.*);
