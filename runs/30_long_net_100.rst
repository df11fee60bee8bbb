=====================================================
Run 30: nets over 100 um held, judged at global route
=====================================================

Question
========

Run 28 found that about half of the traced path's drift comes from nets under the long-net
length (200 um), which global route puts on met1 for 145 to 166 um and the detailed router on
met3. Holding nets from 100 um would price those on met3/met4. Does the global route take it?

What was run
============

The flow of 7c3ebad with the bounded move (HELD_ROUTE_BOUND=tracks) and LONG_NET_LENGTH=100, on
8 threads, to the end of the global-route stage, beside the same flow at 200 um (run 29's bounded
build). The hold acts from global route on, so both start from the same clock-tree database
(9f6b9576, run 24's).

Result
======

.. list-table::
   :header-rows: 1

   * - 
     - 200 um (run 29, bounded)
     - 100 um
   * - held nets
     - 5,205
     - 10,304
   * - held wire below met3/met4 after the first global route
     - 41,310 um
     - 165,924 um
   * - kept on met1/met2 for want of tracks, last call
     - 19,092 um
     - 76,424 um
   * - edges over adjusted capacity after the last move
     - 3,868
     - 11,015
   * - edges over physical tracks
     - 0
     - 0
   * - setup at the end of the stage (flow constraints)
     - +1.79 ns
     - +1.74 ns

At 100 um the first move could take 89,355 um up, and the later calls almost nothing (34 and
980 um): met3/met4 are full. Four times as much held wire then stays on met1/met2 and is priced
there, while the detailed router holds it to met3/met4 as far as it can, which is the mismatch
that the change was meant to remove, at larger scale. Rejected at global route; no detailed
route was run.
