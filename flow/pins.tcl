set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc port_names {pattern} {
  lmap port [get_ports $pattern] { get_name $port }
}

# North pins stop short of the staging macros, and south pins short of the accumulator.
set north_end $die_width
set south_end $die_width
foreach inst [$block getInsts] {
  set west [expr {[ord::dbu_to_microns [[$inst getBBox] xMin]] - 2.0}]
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { set north_end [expr {min($north_end, $west)}] }
    fakeregfile_128x64 { set south_end [expr {min($south_end, $west)}] }
  }
}

# GRF PORTS, WEST EDGE
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [port_names rf_rd_*] -region left:[expr {$middle + 2.0}]-[expr {$die_height - 2.0}]
set_io_pin_constraint -pin_names [port_names rf_wr_*] -region left:2.0-[expr {$middle - 2.0}]

# DISPATCHER, CLOCKS AND AHB, NORTH EDGE WEST OF THE STAGING MACROS
set dispatch_end [expr {0.35 * $north_end}]
set core_clock_end [expr {0.40 * $north_end}]
set fabric_clock_end [expr {0.45 * $north_end}]
set_io_pin_constraint -pin_names [port_names disp_*] -region top:2.0-$dispatch_end
set_io_pin_constraint -pin_names clk -region top:$dispatch_end-$core_clock_end
set_io_pin_constraint -pin_names hclk -region top:$core_clock_end-$fabric_clock_end
set_io_pin_constraint -pin_names [port_names ahb_*] -region top:$fabric_clock_end-$north_end

# TEST AND RESET, SOUTH EDGE WEST PART
set_io_pin_constraint -pin_names [concat [port_names scan_*] test_mode rst_n] -region bottom:2.0-$south_end
