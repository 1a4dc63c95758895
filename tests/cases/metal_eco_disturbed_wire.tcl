# Metal ECO with a neighbour's wire lost
# Run as the metal ECO stage, with this file in place of the stage script.
# Once the router has run, the wire of link_strobe's output net, which the
# ECO does not touch, is destroyed just before the wires are compared with
# the base, so the stage must stop with FLW-0079.
rename detailed_route routed_in_detail
proc detailed_route {args} {
  routed_in_detail {*}$args
  if {![info exists ::disturbed_once]} {
    set ::disturbed_once 1
    trace add execution wire_signatures enter destroy_neighbour_wire
  }
}

proc destroy_neighbour_wire {args} {
  set net [[ord::get_db_block] findNet link_strobe]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "case: link_strobe has no wire to destroy"
  }
  puts "case: destroying the wire of [$net getName]"
  odb::dbWire_destroy [$net getWire]
}

source flow/concentrator/metal_eco.tcl
