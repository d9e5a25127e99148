# ------------------------------------------------------------------------------
# pre_cts.tcl  Clock script, part 1: preparation of the tree
# ------------------------------------------------------------------------------

# The clock tree is built by the tree builder under the project's rules
# (doc/specification.rst, section 10.3):
#   - clock wires are estimated on M5 rather than the platform's default,
#     so that the builder sizes its buffers for the layer the trunk uses;
#   - the SRAM clock pins are taken off the tree here, so that the builder
#     does not put them on a macro tree of their own, and cts.tcl hangs
#     each on its branch at the arrival of the flops around it;
#   - clock gates are sized by the load they drive, since the ICGx1 that
#     synthesis maps drives the root buffer of its subtree poorly.
# Procedures and variables that cts.tcl shares are global ('::'), because
# the flow sources hooks inside a procedure.

set_wire_rc -clock -layer $::env(HSIC_CLOCK_LAYER)

# ==============================================================================
# SRAM clock pins off the tree
# ==============================================================================

# {instance pin net} of every SRAM clock pin, for cts.tcl. The SRAMs clock
# on clk; the register files read on rclk and write on wclk.
set ::hsic_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set found 0
  foreach pin_name {clk rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} continue
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 941 "SRAM [$inst getName] has its $pin_name pin unconnected."
    }
    lappend ::hsic_sram_clocks [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
    incr found
  }
  if {!$found} {
    utl::error FLW 945 "SRAM [$inst getName] has no clock pin."
  }
}
utl::info FLW 942 "Took [llength $::hsic_sram_clocks] SRAM clock pins off the tree."

# ==============================================================================
# Clock gate sizes
# ==============================================================================

# The number of sinks behind each gate sets its size. The gates stay out of
# the resizer's reach (DONT_USE_CELLS), so they are sized here once.
set resized {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks [expr {[llength [$net getITerms]] - 1}]
  if {$sinks > 64} {
    set size ICGx4_ASAP7_75t_L
  } elseif {$sinks > 16} {
    set size ICGx3_ASAP7_75t_L
  } elseif {$sinks > 4} {
    set size ICGx2_ASAP7_75t_L
  } else {
    set size ICGx1_ASAP7_75t_L
  }
  set new [[ord::get_db] findMaster $size]
  if {$new eq "NULL"} {
    utl::error FLW 943 "Clock gate master $size not found."
  }
  if {$new ne $master} {
    $inst swapMaster $new
    dict incr resized $size
  }
}
dict for {size count} $resized {
  utl::info FLW 944 "Clock gates set to $size: $count."
}
