# Timing ECO on the routed top, on the parasitics that sign-off extracts, at both corners:
# the routed clock tree evened out, spare hold buffers taken off the bus inputs, then
# slew, setup and hold repair; only what changed is placed, routed and filled again.
# The stage's own constraints already hold port delays against a reference pin, which
# OpenSTA cannot replace safely, so the session starts from the project's constraints
# as before the tree and reads them again once the tree and wires are known.
set ::eco_script [info script]
source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(TOP_SDC_FILE) $::env(RESULTS_DIR)/5_4_eco.sdc
load_design 5_route.odb 5_4_eco.sdc
source [file join [file dirname [info script]] grt_pre.tcl]
source [file join [file dirname [info script]] .. common stage_report.tcl]
set block [ord::get_db_block]

# extracted parasitics, read for each corner, and the port budgets from them. The router's
# own extraction read the top's routed setup at SS 17.5 ps better than sign-off (-17.6
# against -35.1 ps, run top_r9), mostly on the long bus wires; with sign-off's
# extraction the ECO's last setup repair ended at -20.9 ps where sign-off read -21.3 ps
# (run top_rE).
define_process_corner -ext_model_index 0 X
proc eco_extract {name} {
  set spef $::env(RESULTS_DIR)/5_4_$name.spef
  if {[info exists ::env(TOP_ECO_RC_EXE)] && $::env(TOP_ECO_RC_EXE) ne ""} {
    # the parasitics as sign-off extracts them, from a DEF of the database as it stands
    set def $::env(RESULTS_DIR)/5_4_$name.def
    write_def $def
    set ::env(LEF_FILES) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
    set ::env(DEF_FILE) $def
    set ::env(SPEF_FILE) $spef
    set ::env(CUT_OHMS) $::env(TOP_ECO_CUT_OHMS)
    exec $::env(TOP_ECO_RC_EXE) -exit -no_splash -no_init \
      [file join [file dirname $::eco_script] .. common signoff_rc.tcl] \
      > $::env(LOG_DIR)/5_4_${name}_rc.log 2>@1
    file delete $def
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  set ::clock_tree_built 1
  source $::env(TOP_SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  stage_report $name
}
eco_extract eco_start

# The routed clock tree is evened out first. Routing left the key builder's branch up to
# 75 ps behind the other registers (its trunks run round the crowded M6 at the index
# SRAM), for 103.8 ps of spread in the flow's report and 61.6 ps of port-register skew at
# sign-off (run top_r9). Where the router has no command for it, the hook is left unset.
if {[info exists ::env(ROUTED_CLOCK_TCL)] && $::env(ROUTED_CLOCK_TCL) ne ""} {
  set routed_clock_max_skew $::env(TOP_ECO_CLOCK_SKEW)
  source $::env(ROUTED_CLOCK_TCL)
  # Trunks that the hook made take the product rule, and their wires are laid again
  # with it below.
  set plain {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
      lappend plain $net
    }
  }
  product_clock_rule {M5 M6 M7}
  set ::eco_ruled {}
  foreach net $plain {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend ::eco_ruled $net
    }
  }
  utl::info FLW 982 "eco: [llength $::eco_ruled] clock nets of the evened tree take the rule"
  eco_extract eco_clock
}

# cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# The register tree against the slices. At the tree stage the spine's registers were
# delayed to the slices' mean register arrival, TOP_SLICE_INSERTION behind the slice
# pins, on estimated wires. Routed, the slice pins came 36 ps earlier than estimated
# (250.2 against 286.5 ps) while the registers stayed, and flat timing found the spine's
# registers about 40 ps behind the slices', which cost the bus inputs hold and the
# outputs setup against the mean of all registers (run top_rE). The last delay cell at
# each clock port takes the master of TOP_CLOCK_BALANCE_CELLS that brings its registers
# nearest their target on the extracted wires: clk's to the slice pins' mean plus
# TOP_SLICE_INSERTION, aclk's to clk's mean at the bridge registers.
proc eco_clock_mean {clock pattern macros} {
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
    utl::error FLW 984 "no clock pins on $clock match $pattern"
  }
  expr {$sum / $count}
}
proc eco_clock_balance {clock target_script} {
  set block [ord::get_db_block]
  set cells [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match ${clock}_delay_* [$inst getName]] ? [$inst getName] : [continue]}}]]
  if {![llength $cells]} {
    return
  }
  set inst [$block findInst [lindex $cells end]]
  set start [$inst getMaster]
  set target [uplevel #0 $target_script]
  set best $start
  set best_gap Inf
  set before [eco_clock_mean $clock * 0]
  foreach name $::env(TOP_CLOCK_BALANCE_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 985 "no master $name"
    }
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch 1
    set gap [expr {abs([eco_clock_mean $clock * 0] - $target)}]
    if {$gap < $best_gap} {
      set best $master
      set best_gap $gap
    }
  }
  $inst setDoNotTouch 0
  $inst swapMaster $best
  $inst setDoNotTouch 1
  utl::info FLW 986 [format "eco: %s's registers from %.1f to %.1f ps for %.1f, %s from %s to %s" \
    $clock $before [eco_clock_mean $clock * 0] $target [$inst getName] [$start getName] [$best getName]]
}
eco_clock_balance clk {expr {[eco_clock_mean clk * 1] + $::env(TOP_SLICE_INSERTION)}}
eco_clock_balance aclk {eco_clock_mean clk $::env(TOP_BRIDGE_REGISTERS) 0}

# Hold buffers on the bus inputs that routing left with slack to spare. Hold repair at
# global route, on trunks that ran round crowded M6 with the registers' arrivals spread
# over 209 ps, put up to four buffers (about 100 ps at SS) between each pkt_wr_in port
# and its strip buffer. Routed, the south rank kept 25 to 43 ps of hold slack at both
# corners while sign-off missed setup on those paths by 27.5 ps (run top_r13). On each
# chain, the buffers whose slow-corner delays together stay within the path's worst hold
# slack less TOP_ECO_HOLD_TRIM_MARGIN are taken out (the slow corner's delay bounds the
# fast one's). Hold repair below puts a buffer back wherever one goes short.
proc eco_pin {iterm} {
  get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc eco_delay {inst} {
  set delay 0.0
  foreach edge {rise fall} {
    set in [get_property [eco_pin [$inst findITerm A]] arrival_max_$edge]
    set out [get_property [eco_pin [$inst findITerm Y]] arrival_max_$edge]
    if {[string is double -strict $in] && [string is double -strict $out]} {
      set delay [expr {max($delay, $out - $in)}]
    }
  }
  return $delay
}
proc eco_single_load {net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  expr {[llength $loads] == 1 && ![llength [$net getBTerms]] ? [lindex $loads 0] : "NULL"}
}
proc eco_trim_bus_holds {margin} {
  set block [ord::get_db_block]
  set ::eco_trimmed {}
  set removed 0
  set gained 0.0
  foreach term [$block getBTerms] {
    if {![regexp {^pkt_wr_in\[[0-9]+\]$} [$term getName]]} {
      continue
    }
    set port_net [$term getNet]
    set chain {}
    set net $port_net
    while {1} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {![string match hold* [$inst getName]]} {
        break
      }
      lappend chain $inst
      set net [[$inst findITerm Y] getNet]
    }
    if {![llength $chain] || [llength $loads] != 1 || ![string match bus_in_buffer_* [$inst getName]]} {
      continue
    }
    set flop [eco_single_load [[$inst findITerm Y] getNet]]
    if {$flop eq "NULL"} {
      continue
    }
    set slack [get_property [eco_pin $flop] slack_min]
    if {![string is double -strict $slack]} {
      continue
    }
    set budget [expr {$slack - $margin}]
    # the subset of the chain with the most delay within the budget
    set delays [lmap inst $chain {eco_delay $inst}]
    set best {}
    set best_delay 0.0
    set count [llength $chain]
    for {set mask 1} {$mask < (1 << $count)} {incr mask} {
      set total 0.0
      set picked {}
      for {set i 0} {$i < $count} {incr i} {
        if {$mask & (1 << $i)} {
          set total [expr {$total + [lindex $delays $i]}]
          lappend picked [lindex $chain $i]
        }
      }
      if {$total <= $budget && $total > $best_delay} {
        set best $picked
        set best_delay $total
      }
    }
    # each buffer's loads go to its input net, and its output net goes
    foreach inst $best {
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      foreach iterm [$out_net getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst} {
          # the strip buffer is held; it keeps its place and master
          set held [$load isDoNotTouch]
          $load setDoNotTouch 0
          $iterm disconnect
          $iterm connect $in_net
          $load setDoNotTouch $held
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      incr removed
    }
    if {[llength $best]} {
      set gained [expr {$gained + $best_delay}]
      # the nets from the port to the strip buffer are laid again
      set net $port_net
      while {1} {
        lappend ::eco_trimmed $net
        set load [eco_single_load $net]
        if {$load eq "NULL" || ![string match hold* [[$load getInst] getName]]} {
          break
        }
        set net [[[$load getInst] findITerm Y] getNet]
      }
    }
  }
  utl::info FLW 983 [format "eco: %d hold buffers taken off the bus inputs, %.1f ps at SS in all" \
    $removed $gained]
}
eco_trim_bus_holds $::env(TOP_ECO_HOLD_TRIM_MARGIN)

# slew and capacitance on the extracted wires first (sign-off read 13 slew misses on the
# routed top of run top_r9, which the repairs before routing had left), then setup, then
# hold
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -verbose
# Buffers at the ports are held against repair, so that each switching port keeps one,
# and the setup repair cannot size them. On the key builder's header inputs a held
# BUFx2 took 110 ps into 12 fF of wire (hdr_key[272], -21.3 ps at sign-off, run
# top_rE). Each port buffer on a path that misses the setup margin takes the master of
# TOP_ECO_PORT_BUFFER_CELLS that gives its output the most slack, and stays held.
proc eco_size_port_buffers {margin masters} {
  set block [ord::get_db_block]
  set sized 0
  foreach inst [$block getInsts] {
    set start [$inst getMaster]
    if {![regexp {^BUF} [$start getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {![llength [[$input getNet] getBTerms]] && ![llength [[$output getNet] getBTerms]]} {
      continue
    }
    set pin [eco_pin $output]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $margin} {
      continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set best $start
    set best_slack $slack
    foreach name $masters {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        utl::error FLW 987 "no master $name"
      }
      $inst swapMaster $master
      set value [get_property $pin slack_max]
      if {[string is double -strict $value] && $value > $best_slack} {
        set best $master
        set best_slack $value
      }
    }
    $inst swapMaster $best
    $inst setDoNotTouch $held
    if {$best ne $start} {
      incr sized
    }
  }
  utl::info FLW 988 "eco: $sized port buffers sized for setup"
}
eco_size_port_buffers $::env(TOP_ECO_SETUP_MARGIN) $::env(TOP_ECO_PORT_BUFFER_CELLS)
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -verbose
# slew and capacitance once more, since hold buffers load their drivers: after hold
# repair sign-off read 0.571 ns of slew at u_ctrl.u_front.request_wdata[10]/D (run top_rF)
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN)
# Only new and resized cells move: the others are fixed while the repairs are legalized.
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
}
product_padding
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of every net at a new, resized or moved cell are taken up, so that the router
# lays them again from the incremental global routes.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach list {::eco_ruled ::eco_trimmed} {
  if {[info exists $list]} {
    foreach net [set $list] {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 980 "eco: wires of [dict size $touched] nets taken up"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 981 "eco: database written"
