# Clock tree hook after the tree: SRAMs on the register tree, a tree of its own for the
# slice clock pins, the register tree and aclk delayed to match, the product rule on the
# trunks, the bus cells held again, then the constraints with the tree's port budgets,
# timing repair at both corners and legalization
source [file join [file dirname [info script]] .. common product_rules.tcl]
source [file join [file dirname [info script]] .. common macro_clock.tcl]
source [file join [file dirname [info script]] .. common stage_report.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_x [expr {[[$block getCoreArea] xMin] + 2 * $dbu}]

macro_clock_attach BUFx12f_ASAP7_75t_L
global_connect

# The tree builder left the far end of the north bus rank up to 50 ps behind the other
# registers, and every rank flop is a port register, which must stay near the mean.
repair_clock_tree -max_skew 30 -no_timing

# Slice tree. The slice pins get their own branch from the port, so that they are clocked
# as early as the wire allows and the register tree can be delayed behind them.
set clk_port [$block findBTerm clk]
set clk_y [[$clk_port getBBox] yMin]
set slice_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] \
  slice_clock_root]
set slice_net [odb::dbNet_create $block slice_clock]
$slice_net setSigType CLOCK
[$slice_root findITerm A] connect [$clk_port getNet]
[$slice_root findITerm Y] connect $slice_net
$slice_root setLocation $root_x $clk_y
$slice_root setPlacementStatus PLACED
foreach name $::top_slice_clocks {
  [[$block findInst $name] findITerm clk] connect $slice_net
}
clock_tree_synthesis -clk_nets slice_clock {*}$::env(CTS_ARGS)

# Mean late arrival at the slow corner over clock pins of a clock, of the instances
# whose names match the pattern
proc clock_mean {clock pattern {macros 0}} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [$pin instance]
    if {![string match $pattern [get_full_name $inst]] || [get_property $inst is_macro] != $macros} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 971 "no clock pins on $clock match $pattern"
  }
  expr {$sum / $count}
}

# Delay cells between a clock port and all its loads but those of the instances named,
# added until the mean arrival of the registers that match the pattern reaches the
# target. The cells sit at the port and are held once wired.
proc clock_delay {clock port_name keep pattern target} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TOP_CLOCK_DELAY_CELL)]
  set port [$block findBTerm $port_name]
  set y [[$port getBBox] yMin]
  set x [expr {[[$block getCoreArea] xMin] + 2 * [$block getDbUnitsPerMicron]}]
  set arrival [clock_mean $clock $pattern]
  set start $arrival
  set cells {}
  set step 0.0
  for {set round 0} {$round < 8 && $target - $arrival > $step / 2} {incr round} {
    set count [expr {$step > 0 ? max(1, int(($target - $arrival) / $step + 0.5)) : 1}]
    for {set i 0} {$i < $count} {incr i} {
      set net [$port getNet]
      set index [llength $cells]
      set buffer [odb::dbInst_create $block $master "${port_name}_delay_$index"]
      set output [odb::dbNet_create $block "${port_name}_delay_net_$index"]
      $output setSigType CLOCK
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] getName] ni $keep} {
          $iterm disconnect
          $iterm connect $output
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend cells $buffer
    }
    estimate_parasitics -placement
    set before $arrival
    set arrival [clock_mean $clock $pattern]
    set step [expr {($arrival - $before) / $count}]
  }
  foreach buffer $cells {
    $buffer setDoNotTouch 1
  }
  utl::info FLW 973 [format "%s: %d delay cells take its registers from %.1f to %.1f ps, for %.1f" \
    $clock [llength $cells] $start $arrival $target]
}

set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register tree delay
# The spine's registers are balanced to the slices' mean register arrival, which lies
# TOP_SLICE_INSERTION behind the slice pins, so the register tree is delayed behind the
# slice tree by the difference.
set slice_pins [clock_mean clk * 1]
utl::info FLW 975 [format "clk: slice pins at %.1f ps, their registers at about %.1f ps" \
  $slice_pins [expr {$slice_pins + $::env(TOP_SLICE_INSERTION)}]]
clock_delay clk clk slice_clock_root * [expr {$slice_pins + $::env(TOP_SLICE_INSERTION)}]

# aclk root delay
# aclk's tree is small and near its pin, while clk reaches the bridge registers behind
# the delayed register tree. Delay cells between the aclk port and its tree make up the
# difference, so that the crossing paths see the two clocks edge-aligned as at the ports.
clock_delay aclk aclk {} * [clock_mean clk $::env(TOP_BRIDGE_REGISTERS)]

product_clock_rule {M5 M6 M7}

foreach name $::top_held {
  [$block findInst $name] setDoNotTouch 1
}

# port budgets now count from the mean register clock arrival
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
stage_report cts_before_repair
repair_timing_helper
product_padding
detailed_placement
check_placement
estimate_parasitics -placement
stage_report cts
