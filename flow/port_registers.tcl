# ------------------------------------------------------------------------------
# port_registers.tcl  Registers on the data paths of the ports
# ------------------------------------------------------------------------------

# Sourced by the clock tree stage, which gives these registers a branch of
# their own, and by the ECO stage, which keeps them out of its choice of a
# reference register for the port budgets.

# Registers on the data paths of the ports, by instance name: the capture
# registers of the inputs and the launch registers of the outputs, found
# through combinational cells. Clock, reset and scan ports are left out.
proc ::hsic_port_register_names {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name in {clk pclk rst_n presetn scan_en scan_mode} || [string match scan_* $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      foreach iterm [$current getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          if {![string match ICG* [$master getName]] && ![$master isBlock]} { dict set found [$inst getName] 1 }
          continue
        }
        foreach other [$inst getITerms] {
          if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          set next [$other getNet]
          if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return $found
}
