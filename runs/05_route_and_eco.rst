==============================================
Run 05: detailed route, slew and repair rounds
==============================================

Detailed route on met1 to met4 (8 threads) went from 11,132 violations after the first pass to
0 after the seventh, in 55 s. Wire: 3.21 m (met1 1.11 mm, met2 0.81, met3 0.94, met4 0.35) and
447,420 vias. The router reported 39% of the wire off the tracks. Its antenna cure added 593
jumpers, 53 diodes and 6 repeaters, and check_antennas found nothing after it. Filling put in
127,428 filler and decap cells. The flow from the floorplan to final.def took 3 min 2 s on 8
threads, and the GDS merge another 48 s (98.6 MB, 180 masters from the two kit libraries).

OpenRCX extraction of that layout at ss_100C_1v60 (the kit's max rules) found 20 slew
violations on the constraints' 0.5 ns limit (worst 0.64 ns), against none at the global-route
estimate. The 500 nets of largest wire delay carried a median 16% more capacitance extracted
than estimated (90th percentile 29%), so the hand-derived estimate read low (see the RC fit).

.. list-table::
   :header-rows: 1

   * - attempt
     - slew violations left at extraction
   * - repair with 25% slew and 15% capacitance margin at global route, and again after the
       antenna repair, whose diodes and reroutes add load
     - 9, then 12 (detoured nets: one 95 um connection carries 0.10 pF)
   * - one repair on the router's own extraction
     - 11
   * - one repair on OpenRCX's SPEF of the routed stage, no margin
     - 11
   * - the same with 25% and 15% margins
     - 5 (worst 0.77 ns, on a net that the repair made and the router then gave diodes)
   * - up to three rounds, each judged on a new extraction of its own wires (kept)
     - 24, 8, 2, 0

In the kept form the final stage starts from OpenRCX's SPEF of the routed stage and runs up to
three rounds of repair, incremental global route and detailed route. The rounds rerouted 369, 187
and 42 nets, and each incremental route ended with no router violation.

Tie cells: a fill_1 goes into the free site on each side of every conb_1 before the rows are
filled, since the decap cells carry npc (seen in the kit's GDS). check_placement then runs with
the padding off.

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - worst setup
     - worst hold
     - slew violations (ss)
   * - place
     - placement estimate
     - +1.895 ns
     - +0.071 ns
     - 0
   * - cts
     - placement estimate
     - +1.771 ns
     - +0.057 ns
     - 0
   * - grt
     - global-route estimate
     - +1.680 ns
     - +0.054 ns
     - 6
   * - drt
     - extraction of the routed stage
     - +1.508 ns
     - +0.042 ns
     - 24
   * - final
     - OpenRCX SPEF
     - +0.859 ns
     - +0.052 ns
     - 0

Each row is timed with the functional constraints, one corner a session (setup at
ss_100C_1v60, hold at ff_n40C_1v95). TNS was 0 at every stage. The final worst setup path is the
clock-gating check at u_vhist.clockgate$_3/GATE. The whole chain from floorplan to views (``make
layout-final``) took 9 min 43 s: about 1 min of detailed route, about 45 s for each OpenRCX
extraction a corner, and 48 s for the GDS.

The route gate (``make layout-route-gate-fails``) stopped the detailed route when its slack floor
was raised to 100 ns, as it should. The floorplan and scan checks on the new floorplan ran 273,
291 and 293 checks, and none failed.
