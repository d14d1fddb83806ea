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

Release 1.3's metal-only change, in red over release 1.2's routing in the
top's west region (`make eco13-picture`):

![Release 1.3 ECO](runs/ktex_top_eco13.png)

**Status: release 1.3 is commit `b19b783` (tag `v1.3`), signed off at every level.** It adds
one register bit, `STATUS.trip_seen` (interface specification,
Configuration and registers), made as a chip team makes a post-tape-out
fix: in metal alone, on release 1.2's routed top, from seven spare cells
of the island `spare_02` (plan, Metal-only ECO 1.3). The frozen RTL, bench
and flow stay as released, so that make rebuilds release 1.2's layouts and
checks them against their digests. The RTL change and the bench's new
cases are patches in `eco/1.3/`, which make applies to a copy, and
`eco/1.3/eco.tcl` rewires the base's final database as a stage of its own.
Sign-off's frozen check finds no cell added, removed, resized or moved and
17 nets routed again, and its equivalence checks prove the ECO's netlist
against the patched RTL, resynthesized. The lane and the cmap are byte for
byte release 1.2's. A checkout of
the release with `build/` linked to an empty folder gave SIGNOFF PASS at
the lane, the cmap and the ECO's top, with `frozen` judged, and every own
check passing, flat timing in both modes at SS and FF included (run 026;
its first `make signoff` call lacked the patched sources, which the
release commit adds, and a second call finished the top in the same
build). On that build `signoff run --release` of the top passed with all 4
deliberate faults caught, `make handoff` wrote the hand-off with the ECO's
change log, and DRC draws on 197 windows, all 9 that the ECO changed among
them, were clean. The partitions' final files are byte-equal to release
1.2's, so run 024's release runs stand for them.

**Since release 1.3** `main` changes checks and documents, and no layout.
Flat timing now fails when a port register lies more than 30 ps from its
clock's flat mean, and it derates the three SRAMs by 10% each way, as the
partitions' constraints do. The cmap's six internal assertions are back,
each waiting until its module has seen a reset, as
`eco/1.3/assertions.patch` on the copy that the released top's sign-off
reads. The interface specification and the integration notes now give a
fabric reset's effects, the first transfer after it, the register access
rules and the bound on a replay's wait (plan, Replay wait). A checkout of
commit `3c06b12` with `build/` linked to an empty folder ran `make
signoff` to exit 0 after 6,106 s (run 027): SIGNOFF PASS at the lane, the
cmap and the ECO's top (33 passed, `frozen` judged), every own check
passing, and the same layouts as release 1.3 (the base's six equal to
release 1.2's digests, and the ECO stage's inputs unchanged).

Release 1.2 (commit `8bc10e5`, tag `v1.2`) added islands of spare cells at
every level: 10 in each lane, 36 in the cmap and 6 at the top (plan, Spare
cells; picture `runs/ktex_spares.png`). A clean checkout ran `make
signoff` to exit 0 (run 023), and the lane, the cmap and the top each passed
a whole `signoff run --release` with every deliberate fault caught (run
024).

Release 1.1 (commit `2254409`, tag `v1.1`) carries the fixes of the hit latency bound (design review, F1
and F2): every all-hit quad reaches its first tap within 15 cycles in every
bench run and sweep made, and the plan derives the bound term by term. A
clean checkout of the release commit ran `make signoff` to exit 0 (run
020): SIGNOFF PASS at the lane, the cmap and the top, and every own check
passing, flat timing in both modes at SS and FF included. Its layouts are
byte-equal to those of run 018, where the lane, the cmap and the top each
passed a whole `signoff run --release` with every deliberate fault caught,
`make handoff` wrote the hand-off files, and the extra DRC draws were
clean. Release 1.0 (commit `8aff1cc`, tag `v1.0`, run 014) misses the hit
latency bound after tap back-pressure and is superseded.

**RTL freeze** is declared at commit `47acce1`. Since then the RTL has
changed twice, each with a failing test as its reason (design review
notes, After the RTL freeze): commit `787dcd7` (`make hit-latency-misses`,
F1) and commit `5290182` (bench run `stall_backlog`, F2). Any other RTL
change needs a reason from a report, a review finding or a failing test.
Release 1.3's change of the register block is not in `rtl/`: the frozen
RTL stays as released, and the change is `eco/1.3/rtl.patch`, whose reason
is the bench's `trip_seen` cases, which fail on the frozen RTL (run 025).
The outline fixed with it is 220.644 x 182.250 um (1.21:1, 40,212 um2),
derived in the plan's Floorplan section, and it is a goal of the top's
sign-off run.

## Targets and results

Figures are release 1.3's: the lane's and the cmap's are release 1.2's
(run 021's sign-off of the layouts with spare cells, which run 023's clean
`make signoff` of commit `8bc10e5` and run 026's rebuilt byte for byte),
and the top's are those of its ECO (run 025's sign-off, which the clean
builds of runs 026 and 027 matched), except where a row names another source. Release 1.1's figures
are in run 020's record and release 1.0's in run 014's. The run records are in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | slack >= 0 at 0.888 ns | lane +30.0, cmap +48.6, top +19.9 ps (+20.3 in release 1.2) | sign-off |
| Hold at FF, both modes | slack >= 0 | lane +13.1, cmap +8.3, top +5.8 ps | sign-off |
| Flat timing across the levels, SS and FF, both modes, SRAMs derated 10% | slack >= 0 | func: setup +2.1 ps (SS), hold +8.1 ps (FF); shift: setup +1222.4 ps (SS), hold +5.8 ps (FF); inside the cmap +59.2 ps setup at SS (+67.3 with the 5% derate of run 026) (run 027) | own flat timing |
| Port registers against the flat mean | within 30 ps | every port group within 15.9 ps at SS and 14.8 ps at FF (run 027) | own flat timing |
| Throughput | 4.5 Gpixels/s | 4.5045 (4,000 pixels per 1,000 cycles) | workload run, top's goals |
| Resolved replay-queue head to its replay or confirm, tap ports ready | at most 30 cycles (interface specification, Replay rules) | 30 by derivation (plan, Replay wait); at most 25 seen in 760 bench runs with a scratch probe (run 027) | plan; run 027 |
| Quad to tap on a hit | at most 15 cycles | 15, the worst over the signed-off runs that time all-hit quads (10 on the workload); at most 15 in the 12 cases of `make hit-latency-misses` (release 1.0 missed 9 of them with 16 to 22, and the limit of 9 missed `stall_backlog` with 16); 15 at worst over 1,200 sweep runs | top's goals; own listed cases; run 017 |
| Outline | near 1.2:1, fixed at RTL freeze | 220.644 x 182.250 um, 1.21:1, 40,212 um2 | plan, Floorplan; top's goals |
| Cells | about 112,000 planned; about 62,000 corrected from trial synthesis (lane 7,800 x 4, cmap 27,000, top 3,700) | 62,393 synthesized (lane 7,970 x 4, cmap 27,008, top 3,505); 84,596 routed with repair buffers, clock trees, taps and spare cells (lane 10,522 x 4, cmap 36,695, top 5,813) | sign-off, own SLVT check |
| Partition utilization | 56% | placed lane 57.7%, cmap 58.2%, spares included; routed 62.7% and 64.4% | own floorplan and utilization checks |
| Channels, sensor halo, pin sides, orientation | at most 10 um, halo free | 0 faults at every level, the top as routed | own floorplan check |
| Spare cells | 1 to 2% of placed cells, an island near every register, for a metal-only fix | lane 10 islands, 150 cells (1.4%); cmap 36, 540 (1.5%); top 4 + 2 in the port rows, 90 (1.5%) | plan, Spare cells; own floorplan check |
| Spare reach | every register within the plan's distance of an island | farthest register lane 13.5 um (of 20), cmap 12.9 um (of 20), top 84.7 um (of 90) | own floorplan check |
| SLVT share | at most 35% | lane 3.4%, cmap 10.9%, top 5.3% | own SLVT check |
| Static IR drop | 0.5% per partition, 2.0% top, 2.0% VDD_SNS | lane 0.38%, cmap 0.26%, top 1.06% (VSS) and 0.85% (VDD), VDD_SNS 0.18% | sign-off |
| Power on the workload | | 31.89 mW over all levels (31.08 in release 1.1; the spare flops on the clock tree add 0.81 mW) | top's sign-off |
| SRAM power | 3 mW (256-word), 4 mW (1R1W) | at most 0.205 mW (256-word), 0.213 mW (1R1W) | own SRAM power check on the workload |
| Scan | every chain shifts | 4 chains a partition, 24 at the top, all pass | own scan shift simulation |
| Reset from an unknown state | no control output unknown | passes, 3,070 samples | own four-state simulation |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%; lane 29/30 and 20/20 (mutant 9, see open items), cmap 30/30 and 18/20, top 30/30 and 19/20 (release 1.3's RTL and bench) | sign-off |
| ECO 1.3: cells | none added, removed, resized or moved | 0, 0, 0, 0; 17 nets routed again (16 by the script, 1 moved by the router) | sign-off's frozen check |
| ECO 1.3: base layers, ports, pins, pin order, outline | unchanged from release 1.2 | unchanged; the GDS differs on M2 to M6 and V1 to V5 in 9 windows of the west region | sign-off's frozen check; `scripts/layout_delta.py` |
| ECO 1.3: function | the patched RTL | ECO netlist proved equal to the patched RTL resynthesized (`equiv`) and to the RTL (`rtl`) | sign-off |
| ECO 1.3: timing against release 1.2 | as good, or each loss explained | top setup +19.9 ps (+20.3, the port budget's reference register moved by 0.4 ps); hold +5.75 (+5.73); flat timing func unchanged (+2.1 SS, +8.1 FF), shift +1222.4 SS and +5.8 FF (+1222.5 and +5.7; the 0.1 ps setup loss was not traced to its path); `hrdata[5]` +338.8 ps (+405.4, one more cell and wire) | sign-off; own flat timing; ECO timing report (run 025) |
| ECO 1.3: spare cells left | | top 83 of 90 (`spare_02` keeps 10 of 17); lane and cmap all | own floorplan check |

## Open items

- Release 1.3's test patterns: the ECO's register
  (`spare_02_dffhqnx1_0`, `STATUS.trip_seen`) is functional but not on a
  scan chain, and it is clocked in shift mode, so patterns must model it
  as a non-scan cell (design review, E2; integration notes, Test). The
  project makes no capture patterns, so this is not simulated.
- Release 1.3 keeps the frozen RTL and bench in `rtl/` and `tb/` and holds
  the change as patches in `eco/1.3/`, with a sign-off configuration of
  its own (`signoff/ktex_top_eco13.toml`, with the `[frozen]` table),
  because the requirements ask an ECO to leave the frozen design's RTL and
  scripts as they are. `make signoff` signs off the lane, the cmap and the
  ECO's top; the base top is release 1.2's, shown equal to it by its
  digests, and its own configuration was not run again.
- The bench's `trip_seen` cases run after the `registers` run as well as
  alone (`+test=trip_seen`), because sign-off allows at most 12 bench runs.
  Sign-off's mutant draw had no mutant in the new RTL lines. Five
  hand-made mutants of them each failed the cases, in the four-state
  simulator only.
- `hrdata[5]` has 66.6 ps less setup slack than in release 1.2 (338.8 ps
  left), because every register's bit 5 now passes the ECO's AO22.
- Release 1.3's clean build needed two `make signoff` calls: the first,
  at `3d70aa3`, lacked the patched sources and their synthesis as
  prerequisites, and the second, after the fix in `b19b783`, ran the top's
  sign-off and the own checks in the same build (run 026). A single call of
  `b19b783` itself from an empty build has not been run; a single call of
  `3c06b12`, which builds the same layouts, passed (run 027).
- The cmap's internal assertions are in `eco/1.3/assertions.patch`, so
  only the released top's sign-off (its bench, gate-level runs, coverage
  and mutants, with the cmap as RTL), the four-state check and CI's checks
  of the released top carry them. The lane's and the cmap's own sign-off
  runs read the frozen `rtl/` and do not. Five of the six were seen to
  fire on a one-line break of the logic that keeps their invariant;
  `never_full` fired only with its own bound lowered by two, because every
  break of the fill queue that was tried was caught first by
  `release_after_fill` or the bench (run 027).
- The replay wait bound of 30 cycles is derived and has not been reached:
  the scratch probe of run 027 saw at most 25, and no committed test
  checks it. The bench's own check of a pixel's resolution counts from the
  fill response and allows 100 cycles.
- A parallel build (`make -j3` of the layouts from an empty build) ran the
  top's synthesis before the lane's views existed and failed, because that
  synthesis does not name the partitions' views as prerequisites. Serial
  builds, `make signoff` and CI, which orders the layouts itself, are not
  affected.
- The ECO script's way out of DRT-1231 (taking up an untouched net's wires
  and routing again) has not run, since the router did not stop with it.

- Lane mutant 9 changes taps only with `scan_en` high. Sign-off sets it
  aside by its scan rule only when that rule's proof ends within its CPU
  limit, which depends on the machine's load, and otherwise counts it as a
  survivor (the lane passes its mutant bars either way, 29 or 30 of 30).
  tool: the configuration's `patience` setting, which multiplies the tools'
  time-outs, does not reach that limit. At `patience` 1, 3 and 10 the
  proof's command line kept `prlimit --cpu=9`, and mutant 9 survived in
  all three runs on a loaded machine, so the setting is not used. Tried
  again with sign-off 1.6d at `patience` 3 (run 020): the limit stayed at
  9 s and mutant 9 survived, as it did in run 020's own draw. Tried again
  at `patience` 10 (run 027): the proofs that set mutants aside by rule
  still ran under `prlimit --cpu=9`, and mutant 9 survived. No own check
  stands in, since the verdict only moves between two passing figures.
- Surviving mutants of sign-off's draw: in the cmap, 100 (a bank's
  last-line shortcut turned off) and 104 (an admission term that never
  decides); at the top, 91 (bit 25 of the FILLS counter), which needs 2^25
  fills. `make mutant-tests` catches 91 and 100 in RTL simulation with a
  checker bound into the bench; the sign-off bench may not reach inside
  the design, so they survive there. Mutant 100 is argued equivalent
  (`make equiv-mutant-100` finds a difference at the SRAM's enable pin,
  since macros are compared at their pins). For 104, `make
  prove-mutant-104` (in CI, run 019) proves by k-induction that the term
  is true whenever it is read, on the cmap RTL with clock gates made
  enables, SRAMs as free shells and `scan_en` at 0, and `make
  check-ungate` (in CI) proves that copy equal to the gated RTL after a
  reset in functional mode; the last step to equivalence is by reading
  the RTL. `make equiv-mutant-104` gives no answer.
- The hit latency bound rests on the derivation in the plan (Latency
  budget), the protocol model `work` (`make model`) and bench runs. The
  model is cut down to stay within its time-out: pixels cost 1 or 8
  cycles, quads take 1 or 4 decode cycles, the FILL queue holds one fill,
  and replays and fills are checked in two separate runs that have never
  been run together. The derivation assumes two probes a cycle
  (`REWEIGHT_UNITS` = 4). Sign-off allows at most 12 bench runs, so the
  stall cases (`stall_backlog`, `stall_limit`) run in `make
  hit-latency-misses` (CI) and not in sign-off's bench. The sweep (`make
  hit-latency-sweep`, run 017) ran in the simulator only, and a bench seed
  gives other traffic there than in Verilator.
- The admission limit of 8 costs high-anisotropy traffic a little: the
  `aniso16` run took 9,316 cycles against 9,005 with the limit of 9. The
  workload's 4,000 pixels per 1,000 cycles did not change.
- Shift mode entered with a pixel in the expander was reviewed by trace
  only; the interface specification now asks for a reset after scan mode.
- The DRC deck runs on a sample of windows at every level. On release
  1.2's layouts, draws with other seeds cover lane 44 of 45, cmap 116 of
  160 and top 338 of 437 windows, with no marker in a judged rule (run
  024). Release 1.3's top was drawn with four seeds, 197 windows, all 9 in
  which the ECO changed the GDS among them, with no marker in a judged
  rule (run 026). Outside those 9 windows its GDS equals release 1.2's
  (`scripts/layout_delta.py`), so the other windows of release 1.2's draws
  were not drawn again; windows outside every draw have not been run
  through the deck. The ECO's wires add 4 M4.S.5 and 2 M5.S.5 markers,
  rules that stock blocks break and sign-off does not judge.
- The spare `DFFASRHQNx1` and `AOI22x1` cells bring markers in two rules
  that sign-off lists as broken by stock blocks and does not judge:
  LIG.SDT.S.8, new at every level, and V1.S.4 (0 or 1 marker a draw in
  release 1.1, 40 to 60 now). In the cmap's seed 3 every LIG.SDT.S.8
  marker lies on a `DFFASRHQNx1` spare and every V1.S.4 marker on one of
  those two cells (run 024); the other draws were counted by rule only.
  No rule was waived and the cells were not swapped.
- Flat timing of the layouts with spare cells leaves 2.1 ps of setup at SS
  on the tap inputs (`tap_ready` into the lanes), against 18.0 ps in
  release 1.1. Sign-off of the top alone reads +20.3 ps on the same path.
- The top's spare islands are up to 84.7 um from a register, because the
  sensor's capture registers stand in the horizontal channel, where no
  island goes. A fix there needs long wires.
- Spare flops are on `clk_core`'s tree and not on a scan chain. They cost
  0.81 mW (2.6%) of the workload's power, and a register added by a fix is
  not covered by scan. A fix on `clk_fab` or `clk_sns` must move the
  flop's clock pin to a leaf of that clock.
- An interrupted top build once resumed from a placement made before its
  script had changed, because a stage stamp had been written ahead of its
  stage; removing the top's stamps rebuilt it. Clean builds are not
  affected.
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
- `eco/1.3/`: release 1.3's RTL and bench patches, the cmap's assertions
  as a patch of the same copy, the ECO script, its timing report and
  release 1.2's layout digests; `eco/eco.mk` builds it.

## Building and checking

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Verilator, SymbiYosys with Yices (the mutant 104 proof), and the synthesis, layout,
simulation and equivalence tools described in `tools/README.rst`, which
also says which tool runs each step.

    make ci            # what continuous integration runs
    make signoff       # every level to GDS, sign-off of each, and the own checks (outside CI)
    make final-ktex_lane final-ktex_cmap views-ktex_lane views-ktex_cmap
    make scan-shift four-state flat-timing layout-checks
    make model         # the protocol models, outside CI (Debian package rumur)
    make hit-latency-misses work-estimate   # the hit latency cases and the admission checker (in CI)
    make -j4 hit-latency-sweep              # every bench run kind over seeds 61 to 160 (outside CI)
    make final-ktex_top_eco13   # release 1.3's top: the base, its digests, and the metal-only ECO
    make eco13-nets    # the nets that the ECO taps, found and proved in the base's netlist
    make handoff       # every level's files for chip integration, after make signoff
    make update-views  # the committed LEF and Liberty in views/, from the current layouts

`build/` is where everything is built; make it a link to a scratch folder.
Sign-off is `signoff run signoff/LEVEL.toml`, partitions before the top;
the released top's is `signoff/ktex_top_eco13.toml`.
`make handoff` writes the GDS, LEF, Liberty, netlist, SPEF and SDC of each
level and the sensor's views into `build/handoff/`, with a manifest, and
stops if a level's last sign-off run did not pass on the same layout.
