# Placement regions of the spine, by the data flow. The header registers, the ready logic
# and the AXI4-Lite front end stand west of the index SRAM, at their pins, because
# hdr_valid and the AXI inputs arrive late. The issue queue and the merge stand in the
# middle, between the four slices' pin edges, and the action decode and the result
# registers at the east end, among the action SRAMs. Left alone, the placer pulls the
# whole pipeline towards the 514 header pins. The dispatch copies, one a slice, and the
# rest of the spine are placed freely. The regions hold the first global placement only,
# and are dropped after it.
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [top_plan $block]
dict with plan {}

set index_west $die_width
set action_west $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TOP_SRAM_MASTER)} {
    continue
  }
  set x [expr {double([[$inst getBBox] xMin]) / $dbu}]
  if {[string match $::env(TOP_INDEX_PATTERN) [$inst getName]]} {
    set index_west $x
  } else {
    set action_west [expr {min($action_west, $x)}]
  }
}

set middle [expr {$die_width / 2}]
set half $::env(TOP_CENTRE_HALF_WIDTH)
set regions [dict create \
  west [list 0 $index_west $::env(TOP_WEST_MODULES)] \
  centre [list [expr {$middle - $half}] [expr {$middle + $half}] $::env(TOP_CENTRE_MODULES)] \
  east [list [expr {$action_west - $::env(TOP_EAST_REACH)}] $die_width $::env(TOP_EAST_MODULES)]]

# Registers carry their module's name, and the gates that synthesis made do not. A gate
# joins a region when more than half of the cells it shares nets with are in it, over a
# few rounds from the registers outwards. Nets of more than 40 pins (clocks, resets,
# enables) are passed by.
set member {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  dict for {name spec} $regions {
    foreach module [lindex $spec 2] {
      if {[string match "${module}.*" [$inst getName]]} {
        dict set member [$inst getId] $name
      }
    }
  }
}
set named [dict size $member]
for {set round 0} {$round < $::env(TOP_REGION_ROUNDS)} {incr round} {
  set joined {}
  foreach inst [$block getInsts] {
    if {[dict exists $member [$inst getId]] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set votes {}
    set neighbours 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set id [[$other getInst] getId]
        if {$id == [$inst getId]} {
          continue
        }
        incr neighbours
        if {[dict exists $member $id]} {
          dict incr votes [dict get $member $id]
        }
      }
    }
    if {[dict size $votes]} {
      lassign [lsort -stride 2 -index 1 -integer -decreasing $votes] best count
      if {2 * $count > $neighbours} {
        dict set joined [$inst getId] $best
      }
    }
  }
  if {[dict size $joined] == 0} {
    break
  }
  set member [dict merge $member $joined]
}

# Gates inside the modules of TOP_ENCLOSED_MODULES
# A gate still outside joins the region of those modules when every register that it is
# fed from or feeds, through other gates, belongs to them (ports aside). The rounds above
# miss the key builder's byte selection, a tree of gates whose inner levels have no
# neighbour in a region, and the placer put it east of the index SRAM, where 5,400 nets
# then had to pass the SRAM in 3,600 tracks. Taking in every module's inner gates this
# way crowded the west end, and register paths of the control there missed by 540 ps.
proc region_register {inst} {
  set master [$inst getMaster]
  expr {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}
}

proc region_of {inst} {
  upvar #0 region_member member
  set id [$inst getId]
  foreach module $::env(TOP_ENCLOSED_MODULES) {
    if {[string match "${module}.*" [$inst getName]] && [dict exists $member $id]} {
      return [dict get $member $id]
    }
  }
  return outside
}

proc region_cone {inst direction} {
  upvar #0 region_cones cones
  set key "$direction [$inst getId]"
  if {[dict exists $cones $key]} {
    return [dict get $cones $key]
  }
  dict set cones $key {}
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {$direction eq "in" && [$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      set others [expr {$driver eq "NULL" ? {} : [list $driver]}]
    } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
      set others [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
    } else {
      continue
    }
    foreach other $others {
      set next [$other getInst]
      if {[region_register $next]} {
        dict set found [region_of $next] 1
      } else {
        foreach region [region_cone $next $direction] {
          dict set found $region 1
        }
      }
    }
  }
  set found [dict keys $found]
  dict set cones $key $found
  return $found
}

set ::region_member $member
set ::region_cones {}
set enclosed 0
foreach inst [$block getInsts] {
  if {[dict exists $member [$inst getId]] || [region_register $inst]} {
    continue
  }
  set regions_seen [lsort -unique [concat [region_cone $inst in] [region_cone $inst out]]]
  if {[llength $regions_seen] == 1 && $regions_seen ne "outside"} {
    dict set member [$inst getId] $regions_seen
    incr enclosed
  }
}
utl::info FLW 964 "regions: $enclosed gates between registers of one region"

dict for {name spec} $regions {
  lassign $spec x1 x2 modules
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($spine_bottom * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($spine_top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  dict for {id where} $member {
    if {$where eq $name} {
      $group addInst [odb::dbInst_getInst $block $id]
      incr members
    }
  }
  utl::info FLW 960 [format "region %s: x %.1f to %.1f um, %d cells of %s" $name $x1 $x2 $members $modules]
}
utl::info FLW 961 "regions: $named cells by name, [expr {[dict size $member] - $named}] gates by their nets"
