# ------------------------------------------------------------------------------
# clock_late_leaf.tcl  Fault: one clk leaf behind a buffer chain
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HSIC_FAULT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Nets of the clk tree
set block [ord::get_db_block]
set root  [[$block findBTerm clk] getNet]
set queue [list $root]
set tree  [dict create [$root getName] 1]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
    foreach out [[$iterm getInst] getITerms] {
      set next [$out getNet]
      if {![$out isOutputSignal] || $next eq "NULL" || [dict exists $tree [$next getName]]} continue
      dict set tree [$next getName] 1
      lappend queue $next
    }
  }
}

# Flop clock pins by leaf net
set leaves {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]} continue
  set net_name [[$iterm getNet] getName]
  if {[dict exists $tree $net_name]} {
    dict lappend leaves $net_name $pin
  }
}
if {![dict size $leaves]} {
  error "no flop hangs on the clk tree"
}

# The leaf with the most flops takes the chain
set chosen ""
dict for {net_name pins} $leaves {
  if {$chosen eq "" || [llength $pins] > [llength [dict get $leaves $chosen]]} {
    set chosen $net_name
  }
}
set pins [dict get $leaves $chosen]

# insert_buffer crashes without -buffer_name and -net_name
set chain_length 20
set chain_cell   BUFx2_ASAP7_75t_L
for {set i 0} {$i < $chain_length} {incr i} {
  insert_buffer -buffer_cell $chain_cell -load_pins $pins \
    -buffer_name fault_clkbuf -net_name fault_clk
}
puts "Delayed [llength $pins] flops of $chosen by $chain_length $chain_cell."

set out [open [file rootname $::env(HSIC_FAULT_OUT)].pins w]
foreach pin $pins {
  puts $out [get_full_name $pin]
}
close $out
write_db $::env(HSIC_FAULT_OUT)
