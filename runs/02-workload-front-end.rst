Workload throughput and the front-end release
=============================================

The first complete RTL passed all twelve bench runs, but the workload run gave 7.4805 elements a
cycle, 0.935 a lane, under the goal of 0.95 (``bench_unit_stride_elements_per_cycle`` from the
sign-off bench check, commit ``bcd2773``).

A trace of the extract's window signal over the workload showed 1,080 cycles of full windows,
exactly the elements over eight, and 82 idle cycles between the first and the last write, all in
the 4-byte and 8-byte phases, in gaps of 13 and 27 cycles between loads. The first load showed
why: dispatch at cycle 34, translation request beat at 42, response at 48, burst at 52, and
``dispatch_ready`` low from 36 to 52. A slot's front end was held until its last run issued, so
each slot turned over only every 18 cycles, and the bench's core, which keeps destination groups
of loads in flight apart, never had enough short loads in flight to hide the latency.

The fix (commit ``fb27bca``) releases a slot's front end once its walk has formed the load's last
run, lets the runs wait in the run queue with their load number, and removes cycles on both sides
of the translation.

=========================================== ============ ===========
Figure                                      Before       After
=========================================== ============ ===========
First translation request after dispatch    8 cycles     4 cycles
Burst after the translation response        4 cycles     3 cycles
Extract idle cycles inside the workload     85           65
Elements a cycle                            7.4805       7.6123
Elements a lane a cycle                     0.935        0.9515
=========================================== ============ ===========

All twelve runs passed for seeds 1 to 3 in the simulator that sign-off uses and for seeds 1 and 2
in our own simulator after the change. The margin over the goal is small (0.0015 a lane); the
remaining idle cycles are the bench core's limit on loads in flight with disjoint destinations.
