# Netlist of a placed level for the equivalence check

set layout_only 1
source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]

read_def $::env(DEF)
set block [ord::get_db_block]

# Ports that the reference leaves out, such as the scan outputs
foreach pattern $::env(REMOVED_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match "${pattern}*" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}

# Taps and other cells without logic
set removed 0
foreach inst [$block getInsts] {
  set logic 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set logic 1
      break
    }
  }
  if {!$logic} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Netlist without [join $::env(REMOVED_PORTS) {, }] and $removed cells without logic"

write_verilog $::env(NETLIST)
