# Detailed routing one iteration at a time
# The router keeps each worker's data until every worker of its batch (up to 1,024 workers, in four
# checkerboard groups over the die) has finished, so its memory grows with the area of a batch and not with the
# thread count. With workers of the router's default seven global-routing cells (0.57 um each on this block) the
# first iteration holds more than a machine of 47 GB without swap (design review E11). route_in_steps runs the
# router's own schedule of iterations (its strategy table, with the same costs, offsets, rip-up modes and stop
# rules) through its single-step interface, with workers of $route_wide_size cells in the iterations that open a
# worker on most of the die: those that rip up every net, and any other while more than $route_wide_markers
# violations stand. The other iterations keep the table's size. The router's own loop also widens the workers
# of a repair iteration after one that found a congested worker; single steps keep the table's size there.

# Worker size (global-routing cells) of the wide iterations, and the violation count above which a repair
# iteration counts as wide
set route_wide_size 4
set route_wide_markers 2000

# The router's strategy table: size, offset, maze end iteration, DRC cost, marker cost and fixed-shape cost as
# multiples of the router's shape cost (8) or marker cost (32), marker decay, rip-up mode (0 DRC, 1 all,
# 2 near DRC), follow guides
set route_strategy {
    {7  0  3  1s 0   1s  0.950 1 1}
    {7 -2  3  1s 1s  1s  0.950 1 1}
    {7 -5  3  1s 1s  1s  0.950 1 1}
    {7  0  8  1s 1m  2s  0.950 0 0}
    {7 -1  8  1s 1m  2s  0.950 0 0}
    {7 -2  8  1s 1m  2s  0.950 0 0}
    {7 -3  8  1s 1m  2s  0.950 0 0}
    {7 -4  8  1s 1m  2s  0.950 0 0}
    {7 -5  8  1s 1m  2s  0.950 0 0}
    {7 -6  8  1s 1m  2s  0.950 0 0}
    {7  0  8  2s 1m  3s  0.950 0 0}
    {7 -1  8  2s 1m  3s  0.950 0 0}
    {7 -2  8  2s 1m  3s  0.950 0 0}
    {7 -3  8  2s 1m  3s  0.950 0 0}
    {7 -4  8  2s 1m  3s  0.950 0 0}
    {7 -5  8  2s 1m  4s  0.950 0 0}
    {7 -6  8  2s 1m  4s  0.950 0 0}
    {7 -3  8  1s 1m  4s  0.950 1 0}
    {7  0  8  4s 1m  4s  0.950 0 0}
    {7 -1  8  4s 1m  4s  0.950 0 0}
    {7 -2  8  4s 1m  10s 0.950 0 0}
    {7 -3  8  4s 1m  10s 0.950 0 0}
    {7 -4  8  4s 1m  10s 0.950 0 0}
    {7 -5  8  1s 1m  10s 0.950 2 0}
    {7 -6  8  4s 1m  10s 0.950 0 0}
    {5 -2  8  1s 1m  10s 0.950 1 0}
    {7  0  8  8s 2m  10s 0.950 0 0}
    {7 -1  8  8s 2m  10s 0.950 0 0}
    {7 -2  8  8s 2m  10s 0.950 0 0}
    {7 -3  8  8s 2m  10s 0.950 0 0}
    {7 -4  8  1s 1m  50s 0.950 2 0}
    {7 -5  8  8s 2m  50s 0.950 0 0}
    {7 -6  8  8s 2m  50s 0.950 0 0}
    {3 -1  8  1s 1m  50s 0.950 1 0}
    {7  0  8  16s 4m 50s 0.950 0 0}
    {7 -1  8  16s 4m 50s 0.950 0 0}
    {7 -2  8  16s 4m 50s 0.950 0 0}
    {7 -3  8  1s 1m  50s 0.950 2 0}
    {7 -4  8  16s 4m 50s 0.950 0 0}
    {7 -5  8  16s 4m 50s 0.950 0 0}
    {7 -6  8  16s 4m 100s 0.990 0 0}
    {3 -2  8  1s 1m  100s 0.990 1 0}
    {7  0  16 16s 4m 100s 0.990 0 0}
    {7 -1  16 16s 4m 100s 0.990 0 0}
    {7 -2  16 1s 1m  100s 0.990 2 0}
    {7 -3  16 16s 4m 100s 0.990 0 0}
    {7 -4  16 16s 4m 100s 0.990 0 0}
    {7 -5  16 16s 4m 100s 0.990 0 0}
    {7 -6  16 16s 4m 100s 0.990 0 0}
    {3  0  8  1s 1m  100s 0.990 1 0}
    {7  0  32 32s 8m 100s 0.999 0 0}
    {7 -1  32 1s 1m  100s 0.999 2 0}
    {7 -2  32 32s 8m 100s 0.999 0 0}
    {7 -3  32 32s 8m 100s 0.999 0 0}
    {7 -4  32 32s 8m 100s 0.999 0 0}
    {7 -5  32 32s 8m 100s 0.999 0 0}
    {7 -6  32 32s 8m 100s 0.999 0 0}
    {3 -1  8  1s 1m  100s 0.999 1 0}
    {7  0  64 1s 1m  100s 0.999 2 0}
    {7 -1  64 64s 16m 100s 0.999 0 0}
    {7 -2  64 64s 16m 100s 0.999 0 0}
    {7 -3  64 64s 16m 100s 0.999 0 0}
    {7 -4  64 64s 16m 100s 0.999 0 0}
    {7 -5  64 64s 16m 100s 0.999 0 0}
    {7 -6  64 64s 16m 100s 0.999 0 0}
}

# A cost written as a multiple of the shape cost (s) or the marker cost (m)
proc route_cost {term} {
    if {$term eq "0"} {
        return 0
    }
    if {![regexp {^([0-9]+)([sm])$} $term -> factor unit]} {
        error "route_steps: cost '$term' not understood"
    }
    return [expr {$factor * ($unit eq "s" ? 8 : 32)}]
}

# Route with route_args (detailed_route's options) one iteration at a time. incremental: the design holds
# routed nets to keep, so the first three iterations rip up only what they must, as the router does then.
# end_iteration: the last iteration to run ("" for the router's own end).
proc route_in_steps {route_args incremental end_iteration} {
    global route_wide_size route_wide_markers route_strategy
    detailed_route {*}$route_args -single_step_dr
    set iteration 0
    foreach step $route_strategy {
        if {$end_iteration ne "" && $iteration > $end_iteration} {
            break
        }
        lassign $step size offset maze_end drc_cost marker_cost fixed_cost decay ripup follow
        set markers [expr {$iteration == 0 ? -1 : [drt::detailed_route_num_drvs]}]
        if {$ripup == 1 && $incremental && $iteration <= 2} {
            set ripup 3
        }
        if {$size > $route_wide_size && ($ripup == 1 || $ripup == 3 || $markers > $route_wide_markers)} {
            set size $route_wide_size
        }
        puts "route_steps: iteration $iteration, size $size, offset $offset, rip-up mode $ripup"
        drt::step_dr $size $offset $maze_end [route_cost $drc_cost] [route_cost $marker_cost] \
            [route_cost $fixed_cost] $decay $ripup [expr {$follow ? "true" : "false"}]
        incr iteration
        if {[drt::detailed_route_num_drvs] == 0} {
            break
        }
    }
    drt::step_end
}
