# Release 1.1's closing stage of the top is release 1.0's (flow/scripts/top_fix.tcl, unchanged). Its ECO
# detailed route ran at the 4 threads that the top's opening script sets, and took 36 and 97 minutes in
# run 021, the longest step of the release run; at this point of the release run nothing else routes, so
# the detailed route runs at the release's route thread count. Every other step keeps 4 threads.
rename detailed_route lp_detailed_route_at_4
proc detailed_route {args} {
    set_thread_count $::route_threads
    puts "detailed route at $::route_threads threads"
    set failed [catch {uplevel 1 [list lp_detailed_route_at_4 {*}$args]} message options]
    set_thread_count 4
    return -options $options $message
}
source flow/scripts/top_fix.tcl
