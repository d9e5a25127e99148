# ------------------------------------------------------------------------------
# clock_tree.tcl  Clock tree stage: the project's own tree
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer $::env(HSIC_CLOCK_LAYER)
source [file join [file dirname [info script]] port_registers.tcl]

# ==============================================================================
# Settings by level
# ==============================================================================

# Every register of a clock sees the same six stages from the port: root,
# trunk, region tap, unit gate, register-group gate and leaf buffer. Where a
# register has no gate at a level, a buffer stands in for it, so that no
# delay chain balances free branches against gated ones.
#                level   master               loads  span (um)
set ::hsic_levels {
  leaf    BUFx8_ASAP7_75t_L    16   28
  group   ICGx5_ASAP7_75t_L     0    0
  tap     BUFx16f_ASAP7_75t_L  10   70
  unit    ICGx5_ASAP7_75t_L     4   40
  trunk   BUFx24_ASAP7_75t_L    0    0
  root    BUFx24_ASAP7_75t_L    0    0
}
set ::hsic_standin {
  unit    BUFx12_ASAP7_75t_L
}

# Stage of every driver that the tree creates or moves, for the balance step
set ::hsic_stage [dict create]

proc ::hsic_level {level field} {
  foreach {name master loads span} $::hsic_levels {
    if {$name ne $level} continue
    switch $field {
      master { return $master }
      loads  { return $loads }
      span   { return [ord::microns_to_dbu $span] }
    }
  }
  utl::error FLW 960 "No clock tree level $level."
}

proc ::hsic_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 961 "Clock tree master $name not found."
  }
  return $master
}

# ==============================================================================
# Clustering
# ==============================================================================

# Items are {x y payload}. A set that holds more items than the level
# allows, or spans more than its half-perimeter limit, is cut across its
# longer side into parts of equal count.
proc ::hsic_cluster {items max_count max_span} {
  set count [llength $items]
  if {$count == 0} { return {} }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set too_many [expr {$max_count > 0 && $count > $max_count}]
  set too_wide [expr {$max_span > 0 && $width + $height > $max_span}]
  if {$count == 1 || (!$too_many && !$too_wide)} {
    return [list $items]
  }
  set parts [expr {$max_count > 0 ? max(2, ($count + $max_count - 1) / $max_count) : 2}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set cut [expr {min($count - 1, max(1, int(round($count * double($parts / 2) / $parts))))}]
  return [concat [::hsic_cluster [lrange $sorted 0 [expr {$cut - 1}]] $max_count $max_span] \
                 [::hsic_cluster [lrange $sorted $cut end] $max_count $max_span]]
}

proc ::hsic_centroid {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  set count [llength $items]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ==============================================================================
# Drivers
# ==============================================================================

# A driver goes at the centre of its loads, on a net of its own, and its
# input is an item of the level above.
proc ::hsic_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc ::hsic_place {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc ::hsic_attach {items net} {
  foreach item $items {
    set iterm [lindex $item 2]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
}

proc ::hsic_buffer {items master_name name {stage ""}} {
  set block [ord::get_db_block]
  lassign [::hsic_centroid $items] x y
  set inst [odb::dbInst_create $block [::hsic_master $master_name] $name]
  ::hsic_place $inst $x $y
  set net [::hsic_new_net ${name}_clk]
  [$inst findITerm Y] connect $net
  ::hsic_attach $items $net
  incr ::hsic_counts($master_name)
  dict set ::hsic_stage $name $stage
  return [list $x $y [$inst findITerm A]]
}

# A gate drives each cluster of its loads. The first cluster keeps the gate
# and its output net, the others get a copy with the same enable and test
# enable.
proc ::hsic_gate {gate clusters master_name stage} {
  set block [ord::get_db_block]
  set master [::hsic_master $master_name]
  set inputs {}
  set index 0
  foreach items $clusters {
    lassign [::hsic_centroid $items] x y
    if {$index == 0} {
      set inst $gate
      if {[$inst getMaster] ne $master} { $inst swapMaster $master }
      set net [[$inst findITerm GCLK] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { $iterm disconnect }
      }
    } else {
      set inst [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
      [$inst findITerm ENA] connect [[$gate findITerm ENA] getNet]
      [$inst findITerm SE] connect [[$gate findITerm SE] getNet]
      set net [::hsic_new_net "[$gate getName]_copy${index}_clk"]
      [$inst findITerm GCLK] connect $net
      incr ::hsic_copies
    }
    ::hsic_place $inst $x $y
    ::hsic_attach $items $net
    lappend inputs [list $x $y [$inst findITerm CLK]]
    incr ::hsic_counts($master_name)
    dict set ::hsic_stage [$inst getName] $stage
    incr index
  }
  return $inputs
}

# A driver of the tree with a single tree cell as its load would be a delay
# buffer. That load is split instead: half of its own loads, the half to one
# side, move to a copy of it placed among them, so that each driver above
# the leaves drives two or more cells. A load with fewer than two loads of
# its own is left as it is.
proc ::hsic_split {item} {
  set block [ord::get_db_block]
  set inst [[lindex $item 2] getInst]
  set master [$inst getMaster]
  set gate [::hsic_is_gate $inst]
  set net [[$inst findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [::hsic_item $iterm] }
  }
  if {[llength $loads] < 2} { return [list $item] }
  lassign [::hsic_cluster $loads [expr {([llength $loads] + 1) / 2}] 0] kept moved
  set name "[$inst getName]_split"
  set copy [odb::dbInst_create $block $master $name]
  if {$gate} {
    [$copy findITerm ENA] connect [[$inst findITerm ENA] getNet]
    [$copy findITerm SE] connect [[$inst findITerm SE] getNet]
    [$copy findITerm GCLK] connect [::hsic_new_net ${name}_clk]
    set input CLK
    incr ::hsic_copies
  } else {
    [$copy findITerm Y] connect [::hsic_new_net ${name}_clk]
    set input A
  }
  ::hsic_attach $moved [[$copy findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet]
  incr ::hsic_counts([$master getName])
  incr ::hsic_splits
  dict set ::hsic_stage $name [dict get $::hsic_stage [$inst getName]]
  set items {}
  foreach {node part} [list $inst $kept $copy $moved] {
    lassign [::hsic_centroid $part] x y
    ::hsic_place $node $x $y
    lappend items [list $x $y [$node findITerm $input]]
  }
  return $items
}

# ==============================================================================
# Clock network before the tree
# ==============================================================================

proc ::hsic_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc ::hsic_item {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y $iterm]
}

# The loads of a clock net by kind: flip-flop clock pins, clock gates and
# SRAM clock pins. A buffer or inverter on the net stops the stage, since the
# tree starts from an unbuffered clock.
proc ::hsic_loads {net} {
  set flops {}
  set gates {}
  set srams {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[::hsic_is_gate $inst]} {
      if {[$iterm getMTerm] ne [$master findMTerm CLK]} {
        utl::error FLW 962 "Clock net [$net getName] reaches [$inst getName] at a pin other than CLK."
      }
      lappend gates $inst
    } elseif {[$master isBlock]} {
      lappend srams $iterm
    } elseif {[$master isSequential]} {
      lappend flops $iterm
    } else {
      utl::error FLW 963 "Clock net [$net getName] drives [$inst getName] ([$master getName]) before the tree."
    }
  }
  return [list $flops $gates $srams]
}

# ==============================================================================
# Tree of one clock
# ==============================================================================

proc ::hsic_build {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 964 "No clock port $port."
  }
  set root_net [$bterm getNet]

  # Gates in two levels: a unit gate sits on the port net and drives other
  # gates, a group gate drives registers only.
  lassign [::hsic_loads $root_net] free_flops root_gates root_srams
  set units {}
  set groups {}
  foreach gate $root_gates {
    lassign [::hsic_loads [[$gate findITerm GCLK] getNet]] flops gates srams
    if {[llength $gates]} {
      lappend units $gate
      foreach child $gates {
        lassign [::hsic_loads [[$child findITerm GCLK] getNet]] child_flops child_gates child_srams
        if {[llength $child_gates]} {
          utl::error FLW 965 "Clock gate [$child getName] drives gates: three levels of gating."
        }
        lappend groups [list $child $gate $child_flops $child_srams]
      }
    } else {
      lappend groups [list $gate "" $flops $srams]
    }
  }

  # Leaves, and the group level above them
  set unit_loads [dict create "" {}]
  foreach unit $units { dict set unit_loads [$unit getName] {} }
  set sram_feeds {}
  set leaf_index 0
  set group_index 0
  set leaf_master [::hsic_level leaf master]
  set leaf_loads  [::hsic_level leaf loads]
  set leaf_span   [::hsic_level leaf span]

  # Register groups behind a gate of their own
  foreach entry $groups {
    lassign $entry gate unit flops srams
    if {[llength $srams]} {
      utl::error FLW 966 "Clock gate [$gate getName] drives an SRAM directly."
    }
    set clusters [::hsic_cluster [lmap iterm $flops {::hsic_item $iterm}] $leaf_loads $leaf_span]
    set unit_name [expr {$unit eq "" ? "" : [$unit getName]}]
    dict lappend unit_loads $unit_name {*}[::hsic_gate $gate $clusters [::hsic_level group master] group]
    incr leaf_index [llength $clusters]
  }

  # Registers with no group gate: directly on a unit gate, or free. The
  # free port registers (the downlink bus stages) get a branch of their own
  # up to the trunk, which the finishing step can delay as a whole.
  set ports [::hsic_port_register_names]
  set free_core {}
  set free_ports {}
  foreach iterm $free_flops {
    if {[dict exists $ports [[$iterm getInst] getName]]} {
      lappend free_ports $iterm
    } else {
      lappend free_core $iterm
    }
  }
  dict set unit_loads ports {}
  set direct [list "" $free_core ports $free_ports]
  foreach unit $units {
    lassign [::hsic_loads [[$unit findITerm GCLK] getNet]] flops gates srams
    lappend direct [$unit getName] $flops
    foreach sram $srams { lappend sram_feeds [list [$unit getName] $sram] }
  }
  foreach sram $root_srams { lappend sram_feeds [list "" $sram] }
  foreach {unit_name flops} $direct {
    foreach cluster [::hsic_cluster [lmap iterm $flops {::hsic_item $iterm}] $leaf_loads $leaf_span] {
      dict lappend unit_loads $unit_name \
        [::hsic_buffer $cluster $leaf_master "hsic_${port}_leaf[incr leaf_index]" group]
    }
  }

  # Taps by unit and region, and above them the unit gate, or a stand-in
  # for the free registers, copied for each cluster of taps. The gates thus
  # sit at the taps, and a closed unit stops its tap nets too.
  set unit_nodes {}
  set tap_index 0
  set unit_index 0
  dict for {unit_name loads} $unit_loads {
    set taps {}
    foreach region [::hsic_regions $loads] {
      foreach cluster [::hsic_cluster $region [::hsic_level tap loads] [::hsic_level tap span]] {
        if {[llength $cluster] == 1} { set cluster [::hsic_split [lindex $cluster 0]] }
        lappend taps [::hsic_buffer $cluster [::hsic_level tap master] "hsic_${port}_tap[incr tap_index]" tap]
      }
    }
    set clusters [::hsic_cluster $taps [::hsic_level unit loads] [::hsic_level unit span]]
    if {$unit_name in {"" ports}} {
      set clusters [lmap cluster $clusters {
        expr {[llength $cluster] == 1 ? [::hsic_split [lindex $cluster 0]] : $cluster}
      }]
    }
    if {$unit_name eq "ports"} {
      foreach cluster $clusters {
        lappend unit_nodes [::hsic_buffer $cluster [dict get $::hsic_standin unit] "hsic_${port}_ports[incr unit_index]" ports]
      }
    } elseif {$unit_name eq ""} {
      foreach cluster $clusters {
        lappend unit_nodes [::hsic_buffer $cluster [dict get $::hsic_standin unit] "hsic_${port}_unit[incr unit_index]" unit]
      }
    } else {
      lappend unit_nodes {*}[::hsic_gate [$block findInst $unit_name] $clusters [::hsic_level unit master] unit]
    }
  }

  # SRAM clock pins two stages early: each pin gets a copy of its unit gate,
  # or a stand-in on the free branch, beside it, fed from the trunk
  set sram_nodes {}
  foreach feed $sram_feeds {
    lassign $feed unit_name iterm
    set items [list [::hsic_item $iterm]]
    set name "hsic_${port}_sram[incr unit_index]"
    if {$unit_name eq ""} {
      lappend sram_nodes [::hsic_buffer $items [dict get $::hsic_standin unit] $name sram]
    } else {
      set unit [$block findInst $unit_name]
      set copy [odb::dbInst_create $block [::hsic_master [::hsic_level unit master]] "${unit_name}_${name}"]
      [$copy findITerm ENA] connect [[$unit findITerm ENA] getNet]
      [$copy findITerm SE] connect [[$unit findITerm SE] getNet]
      [$copy findITerm GCLK] connect [::hsic_new_net "${unit_name}_${name}_clk"]
      lassign [lindex $items 0] x y
      ::hsic_place $copy $x $y
      ::hsic_attach $items [[$copy findITerm GCLK] getNet]
      lappend sram_nodes [list $x $y [$copy findITerm CLK]]
      dict set ::hsic_stage [$copy getName] sram
      incr ::hsic_copies
    }
  }

  # A trunk buffer at the centre of each quarter of the core, so that the
  # root net is an H of equal arms
  set core [$block getCoreArea]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set quarters {}
  set sram_quarters {}
  foreach node $unit_nodes {
    lassign $node x y
    dict lappend quarters [expr {$x >= $middle_x}][expr {$y >= $middle_y}] $node
  }
  foreach node $sram_nodes {
    lassign $node x y
    dict lappend sram_quarters [expr {$x >= $middle_x}][expr {$y >= $middle_y}] $node
  }
  set root_loads {}
  set trunk_index 0
  # The SRAM feeds of a quarter get a trunk buffer of their own among them,
  # so that no unit-stage load on the quarter's trunk net delays them.
  dict for {quarter loads} $sram_quarters {
    lappend root_loads [::hsic_buffer $loads [::hsic_level trunk master] "hsic_${port}_sramtrunk[incr trunk_index]" trunk]
  }
  dict for {quarter loads} $quarters {
    set trunk [::hsic_buffer $loads [::hsic_level trunk master] "hsic_${port}_trunk[incr trunk_index]" trunk]
    if {[dict size $quarters] > 1} {
      set x [expr {[string index $quarter 0] ? ($middle_x + [$core xMax]) / 2 : ([$core xMin] + $middle_x) / 2}]
      set y [expr {[string index $quarter 1] ? ($middle_y + [$core yMax]) / 2 : ([$core yMin] + $middle_y) / 2}]
      ::hsic_place [[lindex $trunk 2] getInst] $x $y
      lset trunk 0 $x
      lset trunk 1 $y
    }
    lappend root_loads $trunk
  }

  # One root buffer for each half of the die, side by side just below the
  # clock pin, so that the spine down to the H is split between them
  lassign [$bterm getFirstPinLocation] ok px py
  set halves {}
  foreach load $root_loads {
    dict lappend halves [expr {[lindex $load 0] >= $middle_x}] $load
  }
  set root_index 0
  dict for {half loads} $halves {
    set root [::hsic_buffer $loads [::hsic_level root master] "hsic_${port}_root[incr root_index]" root]
    set inst [[lindex $root 2] getInst]
    set width [[$inst getMaster] getWidth]
    ::hsic_place $inst [expr {$half ? $px : $px - $width}] \
      [expr {min($py, [$core yMax]) - 2 * [[$inst getMaster] getHeight]}]
    [lindex $root 2] connect $root_net
  }

  utl::info FLW 967 [format "Clock %s: %d group drivers, %d taps, %d unit drivers, %d SRAM drivers, %d trunk buffers." \
    $port [llength [concat {*}[dict values $unit_loads]]] $tap_index [llength $unit_nodes] [llength $sram_nodes] $trunk_index]
}

# ==============================================================================
# Regions
# ==============================================================================

# The macro columns split the die into channels, one between each pair of
# columns and one at each side, above the strip that the columns leave free
# in the south. A load of the tap level belongs to the channel or to the
# stretch of the strip under it that holds it.
proc ::hsic_regions {loads} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set columns {}
  set strip_top [$core yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
    set strip_top [expr {min($strip_top, [$box yMin])}]
  }
  # Column edges merged west to east
  set merged {}
  foreach column [lsort -integer -index 0 $columns] {
    lassign $column left right
    if {[llength $merged] && $left <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($right, [lindex $merged end 1])}]
    } else {
      lappend merged [list $left $right]
    }
  }
  # Channel bounds: from the west core edge to the first column's middle,
  # between the middles of two columns, and on to the east core edge
  set bounds [list [$core xMin]]
  foreach column $merged {
    lappend bounds [expr {([lindex $column 0] + [lindex $column 1]) / 2}]
  }
  lappend bounds [$core xMax]
  set regions {}
  foreach load $loads {
    lassign $load x y
    set channel 0
    while {$channel < [llength $bounds] - 2 && $x >= [lindex $bounds [expr {$channel + 1}]]} {
      incr channel
    }
    set key [expr {$y < $strip_top ? "strip$channel" : "channel$channel"}]
    dict lappend regions $key $load
  }
  set ::hsic_region_count [dict size $regions]
  return [dict values $regions]
}

# ==============================================================================
# Build
# ==============================================================================

# SRAM and register clock pins stay where synthesis put them until the tree
# takes them over.
array set ::hsic_counts {}
set ::hsic_copies 0
set ::hsic_splits 0
foreach port {clk pclk} {
  ::hsic_build $port
}
foreach master [lsort [array names ::hsic_counts]] {
  utl::info FLW 968 "Clock tree cells $master: $::hsic_counts($master)."
}
utl::info FLW 969 "Clock gate copies: $::hsic_copies; drivers split for a single load: $::hsic_splits."

estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ==============================================================================
# Finishing
# ==============================================================================

source [file join [file dirname [info script]] cts.tcl]

report_metrics 4 "cts final"
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
