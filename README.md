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

**Status: release 1.0, commit `8aff1cc` (tag `v1.0`), every level signed
off (SIGNOFF PASS), flat timing closed, one requirement missed in traffic
outside the signed-off bench runs.** A clean checkout of `8aff1cc` ran
`make signoff` and then `signoff run --release` at every level and `make
handoff` (run 014): the lane, the cmap and the top each pass a whole
release run with every deliberate fault caught, and every own check
passes, flat timing across the levels in both modes at SS and FF
included. The design is **not signed off in the hit latency bound** (at
most 15 cycles from quad to tap on a hit): after tap back-pressure it takes
16 to 22 cycles in nine bench cases outside the signed-off runs (open items
below). Later commits add tests and documents only; the RTL and layout
scripts are those of the release.

**RTL freeze** is declared at commit `47acce1`: the RTL in `rtl/` is as
that commit left it. From here on an RTL change needs a reason from a
report, a review finding or a failing test. The outline fixed with it is
220.644 x 182.250 um (1.21:1, 40,212 um2), derived in the plan's Floorplan
section, and it is a goal of the top's sign-off run.

## Targets and results

Figures come from the release run 014 (commit `8aff1cc`, the same layouts
and figures as runs 010 and 013), except where a row names another
source. The run records are in
`runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | slack >= 0 at 0.888 ns | lane +39.3, cmap +43.4, top +28.8 ps | run 014, sign-off |
| Hold at FF, both modes | slack >= 0 | lane +12.3, cmap +4.3, top +6.3 ps | run 014, sign-off |
| Flat timing across the levels, SS and FF, both modes | slack >= 0 | func: setup +11.2 ps (SS), hold +6.3 ps (FF); shift: +1287.6 and +22.9 ps (SS), hold +6.3 ps (FF) | run 014, own flat timing |
| Port registers against the flat mean | within 30 ps | every port group within 18.2 ps at SS and 7.8 ps at FF | run 014, own flat timing |
| Throughput | 4.5 Gpixels/s | 4.5045 (4,000 pixels per 1,000 cycles) | workload run, top's goals |
| Quad to tap on a hit | at most 15 cycles | 15, the worst over the signed-off runs that time all-hit quads (10 on the workload); **missed** after tap back-pressure: 16 to 22 in the nine cases of `make hit-latency-misses` | top's goals, run 014; own listed cases |
| Outline | near 1.2:1, fixed at RTL freeze | 220.644 x 182.250 um, 1.21:1, 40,212 um2 | plan, Floorplan; top's goals |
| Cells | about 112,000 planned; about 62,000 corrected from trial synthesis (lane 7,800 x 4, cmap 27,000, top 3,700) | 61,935 synthesized (lane 7,873 x 4, cmap 26,899, top 3,544); 82,167 placed with repair buffers and clock trees | run 014 |
| Partition utilization | 56% | placed lane 56.7%, cmap 57.2%; routed 61.5% and 63.3% | own floorplan and utilization checks |
| Channels, sensor halo, pin sides, orientation | at most 10 um, halo free | 0 faults at every level, the top as routed | own floorplan check |
| SLVT share | at most 35% | lane 3.1%, cmap 11.7%, top 7.4% | own SLVT check |
| Static IR drop | 0.5% per partition, 2.0% top, 2.0% VDD_SNS | lane 0.31%, cmap 0.34%, top 1.03% (VSS) and 0.83% (VDD), VDD_SNS 0.18% | run 014, sign-off |
| Power on the workload | | 31.33 mW over all levels | run 014, top's sign-off |
| SRAM power | 3 mW (256-word), 4 mW (1R1W) | at most 0.205 mW (256-word), 0.214 mW (1R1W) | own SRAM power check on the workload |
| Scan | every chain shifts | 4 chains a partition, 24 at the top, all pass | own scan shift simulation |
| Reset from an unknown state | no control output unknown | passes, 3,070 samples | own four-state simulation |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%; lane 30/30 and 20/20, cmap 30/30 and 18/20, top 30/30 and 19/20 | run 012, mutants check alone |

## Open items

- **Hit latency after tap back-pressure.** The 15-cycle quad-to-tap bound
  is missed after tap back-pressure. Admission bounds the expander work
  queued ahead of a new quad in each lane (9 cycles) by the cmap's
  per-lane estimate, and that estimate drops work the lane still holds.
  It clears a lane's share after four cycles without an expander pulse,
  which a tap stall causes while the expander is busy, and it never
  counts replays and confirms, whose hold falls as soon as the last
  replay enters the expander. An all-hit quad accepted with every tap
  port ready then takes 16 to 22 cycles. `make hit-latency-misses` runs
  nine bench cases that show it and fails on release 1.0 (9 of 9 over
  the bound); it is outside CI. The signed-off bench runs do not reach
  the case, so sign-off's goal passes, and `signoff/pending` cannot hold
  the item, since a row there must name a check that fails. A fix (a
  lane idle flag that gates the clear, and a hold that stays up until the
  last replay has left the expander) passed those cases and the
  signed-off bench runs in a scratch copy; it is not in release 1.0. A bench seed gives other traffic in
  the simulator than in Verilator (the bench's test thread and its
  drivers draw from one random state at the same edge), so a seed's
  result holds for one simulator only.
- Surviving mutants (run 012): in the cmap, 100 (a bank's last-line
  shortcut turned off) and 104 (an admission term that never decides),
  both argued equivalent, with proofs that did not pass (`make
  equiv-mutant-100` finds a difference at the SRAM's enable pin, since
  macros are compared at their pins; `make equiv-mutant-104` gives no
  answer); at the top, 91 (bit 25 of the FILLS counter), which needs
  2^25 fills, more than a bench run can make. Since run 015, `make
  mutant-tests` catches 91 and 100 in RTL simulation with a checker bound
  into the bench (a FILLS preset and a count of SRAM reads of a held
  word); the sign-off bench may not reach inside the design, so they still
  survive there. `make prove-mutant-104` runs k-induction on the
  invariant behind 104 with an open prover and gives no answer (exit 4).
- The DRC deck runs on a sample of windows at every level (36 of 45, 36
  of 160 and 88 of 437 a draw). With the extra draws of run 014 (seeds 3
  to 6 on the lane and the cmap, 3 to 8 at the top, all clean), 43 of 45,
  91 of 160 and 256 of 437 distinct windows have been run. The
  rest have not.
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
