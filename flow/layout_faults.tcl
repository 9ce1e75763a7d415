# Scratch edits of a database with spare cells, for the own tests of the
# spare check and of the base record check. None is released. FAULT_KIND:
#   missing    a group loses one cell (spare_g00_nand1)
#   floating   one spare input is left on no net (spare_g01_xnor0/B)
#   used       a trial fix takes spares of the peak unit's group: its nand
#              gates two functional nets into its flop, which a scan chain
#              takes in before the flop that the chain reached there
#   unchained  the same fix with the flop left off the chain
#   moved      one functional cell, the clock switch's combining gate, moves
#              by one site
# FAULT_USED receives the fix's list of used spares and their new nets.

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set kind $::env(FAULT_KIND)

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on [$inst getName]"
  }
  return [$iterm getNet]
}

# A fix must first lift dont_touch from the spares that it uses and from
# their group's tie nets
proc free_spares {block group names} {
  foreach net [list spare_${group}_low spare_${group}_high] {
    [$block findNet $net] setDoNotTouch 0
  }
  foreach name $names {
    [$block findInst $name] setDoNotTouch 0
  }
}

proc new_net {block name} {
  return [odb::dbNet_create $block $name]
}

switch $kind {
  missing {
    free_spares $block g00 spare_g00_nand1
    odb::dbInst_destroy [$block findInst spare_g00_nand1]
  }
  floating {
    free_spares $block g01 spare_g01_xnor0
    [[$block findInst spare_g01_xnor0] findITerm B] disconnect
  }
  used - unchained {
    set group peak
    free_spares $block $group [list spare_${group}_dff0 spare_${group}_nand0]
    set flop [$block findInst spare_${group}_dff0]
    set gate [$block findInst spare_${group}_nand0]
    lassign [$flop getLocation] fx fy
    # The chained scan flop with a reset nearest to the spare flop
    set best ""
    set best_distance 1e12
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] || ![string match *sdfrtp* [[$inst getMaster] getName]]} {
        continue
      }
      set scd [net_of $inst SCD]
      if {$scd eq "NULL" || [$scd getFirstOutput] eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no chained scan flop with a reset"
    }
    set used {}
    # The gate: two functional nets, the chained flop's data and its output
    set in_a [net_of $best D]
    set in_b [net_of $best Q]
    foreach {pin net} [list A $in_a B $in_b] {
      set iterm [$gate findITerm $pin]
      $iterm disconnect
      $iterm connect $net
      lappend used [$gate getName] $pin [$net getName]
    }
    set gate_out [new_net $block "trial_fix_gate"]
    [$gate findITerm Y] connect $gate_out
    lappend used [$gate getName] Y [$gate_out getName]
    # The flop: the gate's output as data, the chained flop's clock, reset
    # and scan enable
    foreach {pin net} [list D $gate_out CLK [net_of $best CLK] RESET_B [net_of $best RESET_B] \
                         SCE [net_of $best SCE]] {
      set iterm [$flop findITerm $pin]
      $iterm disconnect
      $iterm connect $net
      lappend used [$flop getName] $pin [$net getName]
    }
    set flop_out [new_net $block "trial_fix_flop"]
    [$flop findITerm Q] connect $flop_out
    lappend used [$flop getName] Q [$flop_out getName]
    if {$kind eq "used"} {
      # Into the chain ahead of the chained flop
      set scan_in [net_of $best SCD]
      set iterm [$flop findITerm SCD]
      $iterm disconnect
      $iterm connect $scan_in
      lappend used [$flop getName] SCD [$scan_in getName]
      [$best findITerm SCD] disconnect
      [$best findITerm SCD] connect $flop_out
    }
    set out [open $::env(FAULT_USED) w]
    foreach {inst pin net} $used {
      puts $out "$inst $pin $net"
    }
    close $out
    puts "trial fix on [$best getName]: [expr {[llength $used] / 3}] pins of two spares"
  }
  moved {
    set inst [$block findInst u_clock_switch.u_combine]
    lassign [$inst getLocation] x y
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    $inst setLocation [expr {$x + $site_width}] $y
  }
  default {
    error "unknown FAULT_KIND $kind"
  }
}
write_db $::env(FAULT_OUT)
