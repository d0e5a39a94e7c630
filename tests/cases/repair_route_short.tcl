# A routed top with shorts drawn in: the wire of a register's data input is
# copied into another routed signal net, so that the two nets overlap along
# its whole length.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]

set victim NULL
foreach inst [$block getInsts] {
  set pin [$inst findITerm D]
  if {[[$inst getMaster] isSequential] && $pin ne "NULL" && [$pin getNet] ne "NULL" && [[$pin getNet] getWire] ne "NULL"} {
    set victim [$pin getNet]
    break
  }
}
set aggressor NULL
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && $net ne $victim} {
    set aggressor $net
    break
  }
}

[$aggressor getWire] append [$victim getWire]
puts "Short: the wire of [$victim getName] copied into [$aggressor getName], [[$victim getWire] count] shapes"
write_db $::env(CASE_OUT)
