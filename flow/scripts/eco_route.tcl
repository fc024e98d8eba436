# ----------------------------------------------------------------------------
# eco_route.tcl
# Route of the ECO's legalized database, in a session of its own
# ----------------------------------------------------------------------------

# eco.tcl runs this script as a child session for each route attempt, so
# that every attempt starts the detailed router afresh. In run 16 a full
# reroute run in the session whose incremental route had stopped on DRT-1231
# ended with the same 140 violations as the stopped route.
#
# ECO_ROUTE_MODE   incremental: detailed route only, on the database's
#                  guides, keeping the wires that it holds
#                  full: global route and detailed route of every net
# ECO_ROUTE_IN     legalized database written by eco.tcl
# ECO_ROUTE_OUT    routed database, written only when the route ends
# ECO_ROUTE_DRC    the router's violation report
# ECO_ROUTE_PINS   written when the router stops on pins without access
#                  points (DRT-1231), one pin per line; the session then
#                  exits with status 3

source flow/scripts/common.tcl

set mode $::env(ECO_ROUTE_MODE)
open_stage $::env(ECO_ROUTE_IN) ""

if {$mode eq "full"} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports_dir/congestion_eco.rpt
} elseif {$mode ne "incremental"} {
  error "unknown ECO route mode '$mode'"
}
if {![grt::have_routes]} {
  error "the database holds no global route"
}

# The router's output is copied into a string as well as the log, since the
# Tcl error of a stopped route holds only the message number.
file delete $::env(ECO_ROUTE_DRC)
utl::teeStringBegin
set stopped [catch {
  detailed_route \
    -droute_end_iter      64 \
    -or_seed              42 \
    -output_drc           $::env(ECO_ROUTE_DRC) \
    -verbose 1
} message]
set output [utl::teeStringEnd]

if {$stopped} {
  set pins {}
  foreach {line pin} [regexp -all -inline -line \
                        {DRT-1231\] Pin (\S+) does not have access point} $output] {
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    error "the detailed route stopped without a pin named: $message"
  }
  set channel [open $::env(ECO_ROUTE_PINS) w]
  puts $channel [join [lsort -unique $pins] \n]
  close $channel
  puts "Detailed route stopped on [llength $pins] pins without access points"
  exit 3
}

if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_db $::env(ECO_ROUTE_OUT)
