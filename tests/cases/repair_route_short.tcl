# A routed top with a short drawn in: a strip of the ground net over the
# M1 pin of a register's data input, which no router moves.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set m1 [[ord::get_db_tech] findLayer M1]

set victim NULL
foreach inst [$block getInsts] {
  set pin [$inst findITerm D]
  if {[[$inst getMaster] isSequential] && $pin ne "NULL" && [$pin getNet] ne "NULL"} {
    set victim $pin
    break
  }
}
set ground NULL
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] eq "GROUND"} {
    set ground $net
    break
  }
}

set box [$victim getBBox]
set wire [odb::dbSWire_create $ground ROUTED]
odb::dbSBox_create $wire $m1 [$box xMin] [$box yMin] [$box xMax] [$box yMax] COREWIRE
puts [format "Short: %s over %s/%s at (%.3f, %.3f) um on M1" [$ground getName] \
  [[$victim getInst] getName] [[$victim getMTerm] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
write_db $::env(CASE_OUT)
