# Kariba-TEX

Kariba-TEX is the residency-map min-LOD clamp gatherer of a GPU texture
processor. It takes a quad of four pixels a cycle from the LOD unit, looks up
each pixel's resident minimum level in a four-bank clamp-map cache, and sends
each pixel's bilinear taps, clamped to that level and reweighted, to texel
fetch through one tap port per lane. It is built in ASAP7 at 1.125 GHz as a
top level (`ktex_top`) with a decoder and cache partition (`ktex_cmap`) and a
lane partition (`ktex_lane`) placed four times, with 16 SRAMs and the
analog team's thermal and droop sensor.

![Routed top level](runs/ktex_top_routed.png)

**Status: not signed off.** Every level is routed to GDS. The lane is
signed off (SIGNOFF PASS). The cmap and the top have open items, listed in
`signoff/pending` and below. RTL freeze has not been declared.

## Targets and results

Figures come from the whole sign-off runs on the layouts built by the
scripts of commit `da4914a` (lane: run 005; cmap: run 007; top: run 006), except where a row
names another run. The run records are in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | slack >= 0 at 0.888 ns | lane +35.9 ps, cmap +35.0 ps, top +17.7 ps (sign-off); flat across levels -6.6 ps on one reset path | runs 005-007; flat timing, func at SS only |
| Hold at FF, both modes | slack >= 0 | lane +7.5, cmap +5.2, top +1.9 ps | runs 005-007 |
| Throughput | 4.5 Gpixels/s | 4.50 (4,000 pixels per 1,000 cycles) | workload run, all levels |
| Quad to tap on a hit | at most 15 cycles | 10 on the workload; 15 at most over all runs | bench assertion in every run |
| Cells | about 112,000 | 62,352 placed over all levels (lane 7,911 x 4, cmap 26,940, top 3,768 logic cells) | top run 006; see run 001 |
| Partition utilization | 56% | 56% at placement; routed lane 58.8%, cmap 60.3% | own utilization check |
| Channels, sensor halo, pin sides, orientation | at most 10 um, halo free | 0 faults at every level | own floorplan check |
| SLVT share | at most 35% | lane 2.3%, cmap 7.7%, top 6.8% | own SLVT check |
| Static IR drop | 0.5% per partition, 2.0% top, 2.0% VDD_SNS | lane 0.22%; cmap 0.73% (0.43% at the committed 2.7 um straps); top 0.91% | runs 005-007 |
| SRAM power | 3 mW (256-word), 4 mW (1R1W) | at most 0.20 mW (256-word), 0.21 mW (1R1W) | own SRAM power check on the workload |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%; cmap 28 of 30 and 17 of 20 | sign-off |

## Open items

- The cmap's drop share: the committed grid passes a power and drop run
  (0.43%), but its whole sign-off run has not been repeated, and the top
  was built on the cmap from before that change.
- The top's DRC: 8,128 V6 spacing markers in the top grid's M6 to M7 via
  arrays, which need a wider cut pitch.
- The top's reset crossing: sign-off finds the raw core reset reaching
  the partitions' pins through the scan-mode reset bypass, and our flat
  timing shows the same path missing its bound by 6.6 ps. Flat timing in
  shift mode and at FF was not run after that failure.
- Three cmap mutants survive (a forced fill write during a deep quad, an
  MSHR released without one lane's release, a one-cycle-late admission);
  two more change nothing a port shows.
- The lane is 40% of its estimated size. Its reweight products are 4 x
  5-bit multiplies, so the whole design is about 62,000 cells, not 112,000.
- Figures that rest on the SRAMs' typical-only views, and the sensor's
  views, are estimates.

## Documents

- `doc/plan.rst`: the specification of the implementation, with its
  pipeline, memories, clocks, floorplan, power and derived budgets.
- `doc/interface.rst`: what is seen at every port and register.
- `doc/integration.rst`: what the surrounding chip must do.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `model/murphi/`: the protocol models; `runs/`: the run table and records.

## Building and checking

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Verilator, and the synthesis, layout,
simulation and equivalence tools described in `tools/README.rst`, which
also says which tool runs each step.

    make ci            # what continuous integration runs
    make signoff       # every level to GDS, sign-off of each, and the own checks (outside CI)
    make final-ktex_lane final-ktex_cmap views-ktex_lane views-ktex_cmap
    make scan-shift four-state flat-timing layout-checks
    make model         # the protocol models, outside CI (Debian package rumur)

`build/` is where everything is built; make it a link to a scratch folder.
Sign-off is `signoff run signoff/LEVEL.toml`, partitions before the top.
