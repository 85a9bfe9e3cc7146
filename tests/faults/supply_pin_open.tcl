read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# the power pin of the first scan flop, cut from its net
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
[$flop findITerm VDD] disconnect
puts "[$flop getName]/VDD disconnected"

write_db $::env(FAULT_OUTPUT)
