Eighth closure run: the detailed routes within memory, without swap
==================================================================

The machine is a new one of the same kind (15 cores, 47 GB of memory, no swap), and the build folder was empty.
On such a machine the routing rules of commit fd6f99b stop a ``make signoff`` before the detailed route, since
they ask for 56 GB of memory and swap (design review E11). This run lays out main's RTL (ca5b862) again from an
empty build folder with the detailed routes changed to stay within the machine's memory
(``flow/scripts/route_steps.tcl``, commit 34733ef).

``make global_route`` ran on a clean clone of fd6f99b with ``build/`` linked to an empty folder from 07:05 UTC;
the stages up to the global route are the same in the later commits. ``make -j3 signoff`` then ran in the same
clone and build folder with the routing change, from the detailed route on.

Stages
------

Times are UTC, from the logs' dates in the build folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to floorplan
     - 07:05 to 07:08
     - 99,655 cells, 29,845 um2 with the macros (``synth_stat.txt``), as in the seventh run
   * - Power grid, scan swap, placement, scan stitch, clock gates, clock trees, balance
     - 07:08 to 07:25
     -
   * - Setup repair after the trees, hold repair at FF
     - 07:25 to 07:32
     - 8,703 hold buffers, worst hold +0.7 ps (as in the seventh run)
   * - Global route
     - 07:32 to 07:49
     - no overflow (27.00% of the tracks), 1,468,571 um; worst setup -88.9 ps before repair and -12.0 ps after
       it (TNS -0.08 ns; seventh run -27.5 ps), so this route does not repeat the seventh run's
   * - Detailed route, first attempt: workers of five cells where most of the die is open, ten threads
     - 07:50 to 08:30
     - stopped by hand at 20% of iteration 1 (readings below), to try smaller workers
   * - Detailed route, second attempt: four cells, ten threads
     - 08:31 to 09:26
     - stopped by hand at 40% of iteration 1, at 40.8 GB by the router's count and 41.1 GB resident at its
       peak, with 6 GB of the machine free, to try a fixed allocator threshold
       (``MALLOC_MMAP_THRESHOLD_=131072``) on fourteen threads
   * - Detailed route, third attempt: four cells, fourteen threads, fixed allocator threshold (the committed
       flow)
     - 09:27 to 11:02
     - 0 violations after eight iterations (81,010 after iteration 0, then 12,810, 8,985, 664, 28, 11, 11,
       0; iterations 0 to 3 at four cells, the rest at the table's seven), in 1 hour 35 minutes with pin access
       (8 minutes); 1,248,454 um of wire and 1,625,630 vias. Peak 43.0 GB by the router's count, in iteration 1;
       42.0 GB resident (``VmHWM``)
   * - ECO sessions at FF and TT
     - 11:02 to 11:12
     - not read further here
   * - ECO session at SS
     - from 11:12
     - running at 12:14; it stopped with the machine's session. The run was not resumed, since main's RTL and
       power grid changed after it (ninth closure run), and its build folder served the readings of
       ``runs/closure_9.rst``

A 32 GB swap file was added to the machine by hand at 09:27 (``/var/cache/swapfile``, not part of the
repository) so that the third attempt would not be lost to the kernel if it ran out of memory. A sampler read
the router's resident memory, its peak and its swapped memory (``VmRSS``, ``VmHWM``, ``VmSwap`` in
``/proc/PID/status``) every 20 seconds: the route's swapped memory read 0 at every sample from 09:27 to 11:02,
and the machine's swap read 0 used at each reading of ``free`` during the route, so the route ran within the
machine's 47 GB of memory.

Router memory
-------------

The router's global-routing cells are 0.57 um on this block (491 by 409 cells). Its first iteration opens a
worker on every block of seven by seven cells, and, as its source reads (``FlexDR::optimizationFlow``,
``FlexDRWorker::cleanup``; OpenROAD's public repository, read, not instrumented here), keeps each worker's
design-rule data until the whole batch of up to 1,024 workers that the worker belongs to has finished, when the
batch's results are written back and its workers freed. The memory of an iteration therefore follows the area
of a batch of workers and not the thread count, which is what design review E11 saw (the same memory at four and
eight threads). On this machine the sixth closure run's route (seven cells, ten threads) was killed by the
kernel at 49.0 GB resident, at 90% of its first iteration, with 44.8 GB by the router's count.

``route_steps.tcl`` runs the router's own schedule of iterations through its single-step interface
(``detailed_route -single_step_dr``, then ``drt::step_dr`` for each iteration and ``drt::step_end``) with smaller
workers in the iterations that open a worker on most of the die. ``make route-steps-check`` routes the kit's
``gcd`` design both ways with the table's own sizes and finds the two DEFs equal (gcd ends after four
iterations, so this covers the table's first four rows); ``make route-steps-check-bad`` shows the check fail
on a table with one changed offset.

Readings, by the router's own count (``memory =`` in its progress lines), after pin access (1.1 GB) and track
assignment (3.4 to 3.5 GB):

.. list-table::
   :header-rows: 1

   * - Progress
     - Five cells, ten threads
     - Four cells, ten threads
     - Four cells, fourteen threads, fixed threshold
   * - iteration 0 at 10%
     - 21.7 GB
     - 23.0 GB
     - 21.2 GB
   * - iteration 0 at 50%
     - 33.4 GB
     - 32.1 GB
     - 32.3 GB
   * - iteration 0 at 80%
     - 36.9 GB
     - 35.2 GB
     - 35.7 GB
   * - iteration 0 at 100%, and its violations
     - 37.8 GB, 70,016
     - 35.7 GB, 81,010
     - 35.4 GB, 81,010
   * - peak through iteration 0
     - 39.2 GB
     - 37.0 GB
     - 37.5 GB
   * - iteration 1 at 10%
     - 39.8 GB
     - 37.3 GB
     - 38.0 GB
   * - iteration 1 at 40%
     - not reached
     - 40.8 GB
     - 41.2 GB

The memory rises by about 3 GB as each of the four checkerboard groups of workers starts and holds within a
group. Four cells hold about 2 GB less than five and leave more violations to the repair iterations. The
second iteration, which rips up every net of the workers that hold violations, reads about 4 GB more than the
first. The fixed allocator threshold changed none of these readings by more than 1 GB, though with it the resident
memory fell by up to 3 GB below the router's count between batches (34.7 GB resident against 38.0 GB counted
early in iteration 1); it made pin access slower (8.4 minutes at fourteen threads, against 4.7 at ten without
it). At ten and at fourteen threads the first iteration left the same violations at each step. The sixth closure run's 44.8 GB at 90% of
the first iteration, against 34.6 GB here, is the saving of the smaller workers.
