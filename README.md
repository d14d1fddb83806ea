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

**Status: every level signed off (SIGNOFF PASS), flat timing open.** The
lane, the cmap and the top each pass a whole `signoff run` in both modes
(run 009). Our own flat timing across the levels misses by up to 10.8 ps
and stays open, as listed below and in `signoff/pending`.

**RTL freeze** is declared at commit `47acce1`: the RTL in `rtl/` is as
that commit left it. From here on an RTL change needs a reason from a
report, a review finding or a failing test. The outline fixed with it is
220.644 x 182.250 um (1.21:1, 40,212 um2), derived in the plan's Floorplan
section, and it is a goal of the top's sign-off run.

## Targets and results

Figures come from the whole sign-off runs of run 009, on the layouts that
the scripts of commit `8d2f167` build, except where a row names another
source. The run records are in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | slack >= 0 at 0.888 ns | lane +24.1, cmap +37.2, top +9.9 ps | run 009, sign-off |
| Hold at FF, both modes | slack >= 0 | lane +12.9, cmap +3.9, top +6.8 ps | run 009, sign-off |
| Flat timing across the levels, SS and FF, both modes | slack >= 0 | setup -8.1 ps (func, SS), hold -10.8 ps (func and shift, FF); shift at SS passes | run 009, own flat timing |
| Throughput | 4.5 Gpixels/s | 4.50 (4,000 pixels per 1,000 cycles) | workload run, all levels |
| Quad to tap on a hit | at most 15 cycles | 10 on the workload; 15 at most over all runs | bench assertion in every run |
| Outline | near 1.2:1, fixed at RTL freeze | 220.644 x 182.250 um, 1.21:1, 40,212 um2 | plan, Floorplan; top's goals |
| Cells | about 112,000 planned; about 62,000 corrected from trial synthesis (lane 7,800 x 4, cmap 27,000, top 3,700) | 61,887 by sign-off's count over all levels (synthesized: lane 7,826 x 4, cmap 26,976, top 3,673); 82,375 placed with repair buffers and clock trees | run 009; see run 001 |
| Partition utilization | 56% | placed lane 56.9%, cmap 57.2%; routed 61.9% and 62.8% | own floorplan and utilization checks |
| Channels, sensor halo, pin sides, orientation | at most 10 um, halo free | 0 faults at every level, the top as routed | own floorplan check |
| SLVT share | at most 35% | lane 3.6%, cmap 7.8%, top 2.0% | own SLVT check |
| Static IR drop | 0.5% per partition, 2.0% top, 2.0% VDD_SNS | lane 0.40%, cmap 0.33%, top 1.00% (VSS), VDD_SNS 0.37% | run 009, sign-off |
| SRAM power | 3 mW (256-word), 4 mW (1R1W) | at most 0.205 mW (256-word), 0.214 mW (1R1W) | own SRAM power check on the workload |
| Scan | every chain shifts | 4 chains a partition, 24 at the top, all pass | own scan shift simulation |
| Reset from an unknown state | no control output unknown | passes, 3,070 samples | own four-state simulation |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%; lane 30/30 and 20/20, cmap 30/30 and 18/20, top 30/30 and 19/20 | run 012, mutants check alone |

## Open items

- Flat timing fails at SS in func mode by 8.1 ps (`quad_data[100]` to the
  cmap's admission register) and 6.8 ps (`tap2_ready` to lane 2's output
  clock gates), and at FF in both modes by 10.8 ps of hold (`quad_data[325]`
  to the cmap's skid). It counts each port from the mean clock arrival over
  every register of the flat design, 23 ps later at SS than the top's own
  run does, and the cmap's skid registers are clocked 41 ps after that mean
  at FF. The cause is the skew between the cmap and the rest of the chip
  at the two corners; run 009 has the detail.
- The plan allows the top 30 ps of port buffer on inputs. The routed top
  takes 80 to 105 ps from a quad or tap port to the partition's pin (the
  port's own load, a buffer and the port-open gate), which the
  partitions' slack covers in sign-off but not in flat timing.
- Surviving mutants (run 012): in the cmap, a bank's last-line shortcut
  turned off and an admission term that never decides, both argued
  equivalent, with proofs that did not pass (a difference at the SRAM's
  enable, and no answer); at the top, bit 25 of the FILLS counter, which
  needs 2^25 fills.
- With `+seed=6` and `+seed=7` the mixed run, and with `+seed=8` the
  backpressure run, miss the 15-cycle hit latency bound (up to 19 cycles).
  These seeds are outside the signed-off runs and the cause is not known.
- The DRC deck runs on a sample of windows at every level (36 of 45, 36
  of 160 and 88 of 437), so a fault outside them is not seen. A second
  draw was clean at every level too.
- The lane is smaller than its estimate. Its reweight products are 4 x
  5-bit multiplies, so the whole design is about 62,000 cells, not 112,000.
- Figures that rest on the SRAMs' typical-only views, and the sensor's
  hand-written views, are estimates.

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
    make handoff       # every level's files for chip integration, after make signoff
    make update-views  # the committed LEF and Liberty in views/, from the current layouts

`build/` is where everything is built; make it a link to a scratch folder.
Sign-off is `signoff run signoff/LEVEL.toml`, partitions before the top.
`make handoff` writes the GDS, LEF, Liberty, netlist, SPEF and SDC of each
level and the sensor's views into `build/handoff/`, with a manifest, and
stops if a level's last sign-off run did not pass on the same layout.
