# Layout run notes

Plain notes of the layout runs that decided something. Times are wall clock on 8 threads.

## Stages 1 to 8, first pass with the kit's RC (Dec 20)

- Ran `make build/layout/8_place_timing.odb` from the floorplan on, after moving the estimates
  from the platform's setRC values to flow/layer_rc.tcl (OpenRCX on 200 um probe wires with the
  kit's min/nom/max calibre rules; mean of a lone wire and one between two taken tracks).
- Found at the repaired placement: 254 of the 288 dout1 nets over the SRAM's 27.6 fF limit, up
  to 62 fF. Global placement had pulled the read-data flops up to 385 um toward the bank select
  and buffered the nets. Fix: global_place.tcl puts each read-data flop against its dout1 pin
  (FIRM, sdfxtp_4) and marks the net dont_touch. After: every dout1 net at 2.4 fF or less.
- With the flops held at sdfxtp_1, 64 of their Q nets kept slews up to 0.89 ns (limit 0.5);
  giving them sdfxtp_4 up front cleared every slew and capacitance violation.
- Figures (flow SDC, ideal clocks, slow corner, placement estimates):

  | stage | WNS setup | TNS | WNS hold | slew/cap violations | design area |
  | --- | --- | --- | --- | --- | --- |
  | 7_repair | +0.65 ns | 0 | +0.34 ns | 0 after repair | 3.070 mm2 (75%) |
  | 8_place_timing | +1.57 ns | 0 | +0.34 ns | 0 | 3.096 mm2 (76%) |

- Run time: stages 1 to 8 in 59 s. The floorplan and scan checks pass (273, 291, 293 checks).
