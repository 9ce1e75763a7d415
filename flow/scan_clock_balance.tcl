# Scan clock balance after the tree
#
# In shift every register runs on scan_clk. It reaches the core through the
# switch, a root gate and the core tree, but each other domain through that
# domain's clock mux and a far smaller tree, so those registers would clock
# early, and paths from them into the core and out at scan_out would miss
# hold. Delay cells ahead of each mux's scan input bring its registers to
# the core's mean arrival. Mission clocks do not pass them.

set scan_domains {fe_clk u_fe_clock_mux.u_cell host_clk u_host_clock_mux.u_cell pll_clk u_pll_clock_mux.u_cell}

# Mean arrival of the rising scan edge at the registers of each domain. A
# flop behind a clock inverter sees that edge fall, so each pin takes the
# earlier of its two arrivals.
proc scan_arrivals {} {
  set sums {}
  set counts {}
  foreach pin [all_registers -clock_pins] {
    if {[string match scan_lockup_* [get_full_name $pin]]} {
      continue
    }
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {"core_scan_clk" in $names} {
      set domain core
    } elseif {"scan_clk" in $names} {
      set domain [lindex [lsearch -all -inline -not -exact $names scan_clk] 0]
    } else {
      continue
    }
    if {![dict exists $sums $domain]} {
      dict set sums $domain 0.0
    }
    dict incr counts $domain
    set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    dict set sums $domain [expr {[dict get $sums $domain] + $arrival}]
  }
  set means {}
  dict for {domain sum} $sums {
    dict set means $domain [expr {$sum / [dict get $counts $domain]}]
  }
  return $means
}

proc insert_scan_delay {cell pin domain} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [[[ord::get_db_block] findInst [get_name [get_cells -of_objects $pin]]] getLocation]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
    -buffer_name scan_delay_$domain -net_name scan_delay_${domain}_net \
    -location [lmap value $location {expr {$value / double($dbu)}}]]
  set_dont_touch $buffer
  estimate_parasitics -placement
}

# Large delay cells while the gap exceeds most of one, then small buffers
set means [scan_arrivals]
puts "Scan clock arrivals before balance: $means"
set target [dict get $means core]
foreach {domain mux} $scan_domains {
  if {![dict exists $means $domain]} {
    continue
  }
  set scan_input [get_pins $mux/A1]
  set count 0
  foreach {cell threshold} {sky130_fd_sc_hd__clkdlybuf4s50_2 0.9 sky130_fd_sc_hd__clkbuf_2 0.15} {
    set step $threshold
    while {$target - [dict get $means $domain] > max($threshold, 0.75 * $step) && $count < 16} {
      set before [dict get $means $domain]
      insert_scan_delay $cell $scan_input $domain
      set means [scan_arrivals]
      set step [expr {[dict get $means $domain] - $before}]
      incr count
    }
  }
  puts [format "Scan clock to %s: %d delay cells, mean arrival %.3f against the core's %.3f ns" \
    $domain $count [dict get $means $domain] $target]
}
