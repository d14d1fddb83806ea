# Kariba-TEX

Kariba-TEX is the residency-map min-LOD clamp gatherer of a GPU texture
processor. It takes a quad of four pixels a cycle from the LOD unit, looks up
each pixel's resident minimum level in a four-bank clamp-map cache, and sends
each pixel's bilinear taps, clamped to that level and reweighted, to texel
fetch through one tap port per lane. It is built in ASAP7 at 1.125 GHz as a
top level (`ktex_top`) with a decoder and cache partition (`ktex_cmap`) and a
lane partition (`ktex_lane`) placed four times, with 16 SRAMs and the
analog team's thermal and droop sensor.

**Status: not signed off.** The layout reaches placement at every level.
The figures below name the commit and run that made them.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 0.888 ns, slack >= 0 | placed only, see runs/ | |
| Throughput | 4.5 Gpixels/s | | |
| Quad to tap on a hit | at most 15 cycles | | |
| Cells | about 112,000 | | |
| Partition utilization | 56% | | |
| SLVT share | at most 35% | | |
| Static IR drop | 2.5% per rail, 2% on VDD_SNS | not run | |
| SRAM power | 3 mW (256-word), 4 mW (1R1W) | not run | |

## Documents

- `doc/plan.rst`: the specification of the implementation, with its
  pipeline, memories, clocks, floorplan, power and derived budgets.
- `doc/interface.rst`: what is seen at every port and register.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the run table and a record of each run that decided something.

## Building and checking

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts
with the ASAP7 platform, Verilator, and the synthesis, layout, simulation
and equivalence tools described in `tools/README.rst`.

    make ci            # what continuous integration runs
    make place-ktex_lane place-ktex_cmap views-ktex_lane views-ktex_cmap place-ktex_top
    make model         # the protocol models (outside CI)

`build/` is where everything is built; make it a link to a scratch folder.
