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

# SRAM branches
# The action SRAMs stand east of the last registers, so their buffers hang on a leaf's
# parent 50 to 170 um away, and that wire made every register below the parent up to
# 50 ps late (the north rank's east end among them). Each such group of SRAM buffers now
# gets a buffer of its own at the parent's driver, fed one level further up, so that the
# SRAMs keep their place in the tree and the registers lose the long wire.
set groups {}
foreach inst [$block getInsts] {
  if {[string match macro_clock_buffer_* [$inst getName]]} {
    dict lappend groups [[[$inst findITerm A] getNet] getName] [$inst getName]
  }
}
set branch 0
dict for {net_name names} $groups {
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] x y
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L \
    -load_pins [lmap name $names {get_pins $name/A}] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name macro_clock_branch_$branch -net_name macro_clock_branch_net_$branch]
  set buffer [$block findInst [get_full_name $buffer]]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  incr branch
}
global_connect

# The tree builder left the far end of the north bus rank up to 50 ps behind the other
# registers, and every rank flop is a port register, which must stay near the mean.
repair_clock_tree -max_skew 30 -no_timing

# Slice tree
# The slice pins get a branch of their own from the port, so that they are clocked as
# early as the wire allows and the register tree can be delayed behind them. At SS the
# tree builder's buffer tree took seven LVT buffers to the far pins. This one is an H of
# SLVT inverters about TOP_SLICE_TREE_STEP apart, along the spine from the port to the
# middle of the four pins, out to each column of pins and down or up to each pin, with an
# even number of inverters on every way. Delay per micron is then about a third lower.
proc slice_tree_cell {name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(TOP_SLICE_TREE_CELL)]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $output
}

set step $::env(TOP_SLICE_TREE_STEP)
set clk_port [$block findBTerm clk]
set spine_y [expr {double([[$clk_port getBBox] yMin]) / $dbu}]
set x0 [expr {double($root_x) / $dbu}]
set columns {}
foreach name $::top_slice_clocks {
  set box [[[$block findInst $name] findITerm clk] getBBox]
  set pin_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set pin_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  dict lappend columns [format %.3f $pin_x] [list $name $pin_y]
}
set centre [expr {[tcl::mathop::+ {*}[dict keys $columns]] / [dict size $columns]}]
set trunk [expr {max(1, int(ceil(($centre - $x0) / $step)))}]
set branch 0
foreach x [dict keys $columns] {
  set branch [expr {max($branch, int(ceil(abs($x - $centre) / $step)))}]
}
# the root, trunk stages, branch stages and the leaf: an even count
if {($trunk + 1 + $branch + 1) % 2} {
  incr branch
}

set net [slice_tree_cell slice_clock_root $x0 $spine_y [$clk_port getNet]]
for {set k 1} {$k <= $trunk} {incr k} {
  set net [slice_tree_cell "slice_clock_trunk_$k"     [expr {$x0 + ($centre - $x0) * $k / $trunk}] $spine_y $net]
}
set trunk_net $net
set column 0
dict for {x pins} $columns {
  set net $trunk_net
  for {set k 1} {$k <= $branch} {incr k} {
    set net [slice_tree_cell "slice_clock_branch_${column}_$k"       [expr {$centre + ($x - $centre) * $k / $branch}] $spine_y $net]
  }
  foreach pin $pins {
    lassign $pin name pin_y
    set leaf [slice_tree_cell "slice_clock_leaf_$name" $x [expr {($spine_y + $pin_y) / 2}] $net]
    [[$block findInst $name] findITerm clk] connect $leaf
  }
  incr column
}
utl::info FLW 976 [format "clk: slice tree of %d inverters on each way, %d on the trunk to x %.1f um" \
  [expr {$trunk + $branch + 2}] [expr {$trunk + 1}] $centre]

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
# target: the cells of TOP_CLOCK_DELAY_CELLS in turn, largest first, so that the last
# ones trim what the large ones leave. A first cell of a kind that overshoots by more
# than the gap it closes is taken out again. The cells sit at the port and are held.
proc clock_delay_add {port_name keep master_name index} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${port_name}_delay_$index"]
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
  $buffer setLocation [expr {[[$block getCoreArea] xMin] + 2 * [$block getDbUnitsPerMicron]}] \
    [[$port getBBox] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc clock_delay_remove {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc clock_delay {clock port_name keep pattern target} {
  set arrival [clock_mean $clock $pattern]
  set start $arrival
  set cells {}
  foreach master_name $::env(TOP_CLOCK_DELAY_CELLS) {
    set step 0.0
    for {set round 0} {$round < 8} {incr round} {
      set gap [expr {$target - $arrival}]
      if {$gap <= 0 || ($step > 0 && $gap <= $step / 2)} {
        break
      }
      set count [expr {$step > 0 ? max(1, int($gap / $step + 0.5)) : 1}]
      set added {}
      for {set i 0} {$i < $count} {incr i} {
        lappend added [clock_delay_add $port_name $keep $master_name [llength $cells]]
        lappend cells [lindex $added end]
      }
      estimate_parasitics -placement
      set before $arrival
      set arrival [clock_mean $clock $pattern]
      if {$step == 0 && abs($target - $arrival) >= abs($gap)} {
        clock_delay_remove [lindex $added 0]
        set cells [lrange $cells 0 end-1]
        estimate_parasitics -placement
        set arrival [clock_mean $clock $pattern]
        break
      }
      set step [expr {($arrival - $before) / $count}]
    }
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

# The bus cells are held again, and their places are fixed from here on: hold buffers
# at the bus inputs had pushed strip buffers off their columns, and the bus wires then
# shared groups of M7 tracks.
foreach name $::top_held {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  $inst setPlacementStatus FIRM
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

report_checks -path_delay max -group_path_count 300 -format end -digits 1 \
  > $::env(REPORTS_DIR)/cts_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {cap slew fanout} -digits 1 > $::env(REPORTS_DIR)/cts_setup_paths.txt
