Hit latency after tap back-pressure
===================================

Release 1.0 meets the requirement of at most 15 cycles from quad to tap on
a hit in every signed-off bench run, but not in general. A sweep of bench
seeds 1 to 60 of the mixed and backpressure runs found nine cases over the
bound, and ``make hit-latency-misses`` runs them. On the RTL of release 1.0
it fails::

  backpressure +seed=8: MISS, worst 18 cycles; first over the bound: all-hit quad 146 accepted at cycle 1214, 18 cycles; 1 over in all
  mixed +seed=49: MISS, worst 22 cycles; first over the bound: all-hit quad 2192 accepted at cycle 30802, 22 cycles; 1 over in all
  hit latency cases: 9 of 9 miss the bound, 0 without a verdict

The bench measures what the plan defines (acceptance to each pixel's first
tap, every tap port ready from acceptance to the last first tap), so the
misses are the design's.

Cause
-----

Admission lets a quad in only if the expander work queued ahead in each
lane is at most 9 cycles. The cmap keeps that figure per lane in its
channel, and it undercounted in two ways. First, a lane's share was
cleared after four cycles with no pixel sent and no ``rel_expand`` pulse.
A tap stall stops the pulses while the expander still holds a pixel, so
that pixel's remaining cycles were dropped, and its later pulses then
counted down newly booked work. Second, replays and confirms are not in
the estimate, and a lane's hold fell as soon as its last replay entered
the expander, so admission reopened with up to 8 replay cycles still to
run. In backpressure ``+seed=8``, lane 1's port had been low until cycle
1207 with a 16:1 provisional pixel stalled in its expander. Its 8 cycles
were cleared, quad 146 was admitted at 1214 on an estimate of 9 against
about 14 cycles really ahead, and its pixel's first tap came at 1232.

Fix
---

The RTL change has the failing test as its reason (RTL freeze rule).

- The lane sends ``rel_idle`` (registered, 1 in reset): no new pixel in its
  input register and none in the expander. The cmap registers it like
  ``rel_expand``, so both describe the same lane cycle, and the quiet clear
  now also needs ``rel_idle``.
- The expander reports whether it is busy with a pixel or with a replay or
  confirm, and the lane's hold stays up until the last replay has left the
  expander.

The new ports follow the ``rel_*`` names, which the pin scripts, the SDC and
the partition budgets already cover. The interface specification (Lane
channel), the plan (Decoder and cache) and the design review notes (F1)
describe the change.

.. csv-table::
   :header: Check, Release 1.0, After the fix

   ``make hit-latency-misses``, "9 of 9 over, worst 16 to 22", "0 of 9, worst 12 to 14"
   Workload throughput (pixels per 1,000 cycles), "4,000", "4,000"
   Worst hit latency of the signed-off runs, 15, 15

Layout
------

The RTL change moved every partition's placement, and the cmap's first
layout failed two sign-off items:

- VSS drop of 0.53% (at most 0.5%) at ``clkbuf_leaf_7_clk_core``. The rows
  in bank 0's channel end at the tag SRAM 2.6 um past the last M5 strap,
  and two clock buffers stood on that end, fed only by the M1 and M2
  rails (3.7 mV there, against 0.2 mV 6 um away). Release 1.0 had one
  clock buffer in the same place at 2.1 mV. The cmap's pin script now
  puts placement blockages on every row end that lies more than 1.2 um past
  the row's outer strap (983 ends), leaving the end caps and taps in place.
- Shift-mode hold at FF of -3.7 ps from ``quad_data[157]`` into the skid
  (5 endpoints). Shift mode gives the quad inputs a least delay of 0, func
  10 ps, and the flow reads only the func SDC. The ECO stage now repairs the
  quad inputs' hold against 0 ps, keeping each delay's reference pin. A
  first try that reset every input's least delay through a newly measured
  reference fell back to the ideal clock and read -224 ps of hold, so it
  was replaced before any layout from it was used.

.. csv-table::
   :header: Figure, Release 1.0, After the fix

   "Lane setup at SS, hold at FF (ps)", "+39.3, +12.3", "+35.6, +12.4"
   "Cmap setup at SS, hold at FF (ps)", "+43.4, +4.3", "+29.8, +8.2"
   "Top setup at SS, hold at FF (ps)", "+28.8, +6.3", "+17.0, +5.8"
   "Flat timing, func (ps)", "+11.2 (SS), +6.3 (FF)", "**-2.1** (SS), +7.5 (FF)"
   "Flat timing, shift (ps)", "+1287.6 (SS), +6.3 (FF)", "+1206.0 (SS), +6.0 (FF)"
   "Cmap drop, VDD and VSS", "0.34%, 0.30%", "0.28%, 0.38%"
   "Lane drop, VDD and VSS", "0.31%, 0.30%", "0.34%, 0.27%"
   "Top drop, VDD, VSS, VDD_SNS", "0.83%, 1.03%, 0.18%", "0.86%, 1.07%, 0.18%"
   "Power on the workload (mW), lane, cmap, all", "4.06, 11.39, 31.33", "4.06, 11.81, 31.68"
   "Synthesized cells, lane, cmap, top", "7,873, 26,899, 3,544", "7,970, 26,972, 3,544"
   "SLVT share, lane, cmap, top", "3.1%, 11.7%, 7.4%", "2.6%, 11.2%, 4.7%"

These come from ``signoff run signoff/LEVEL.toml --record`` on each level of a
clone of commit ``10df829`` whose build folder started empty and was then
rebuilt by make as the layout scripts changed (content stamps), followed by
``make signoff-results``, the own simulations, flat timing and the layout
checks. Every level ends in SIGNOFF PASS::

  SIGNOFF PASS ktex_lane: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record
  SIGNOFF PASS ktex_cmap: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record
  SIGNOFF PASS ktex_top: 31 passed; not applicable: frozen, antenna, record

Scan shift at every level, the four-state reset (3,070 samples), the
floorplan, SLVT, utilization and SRAM power checks pass. Flat timing fails
in func mode at SS by 2.1 ps, on ``tap1_ready`` into lane 1's output clock
gate::

  -2.1 ps: tap1_ready (in) 37.9, port_buffer_tap1_ready 49.0, port-open AND 18.0,
           then 60 ps inside the lane to u_output.g_slot[2].u_out_gate ENA

The top's share of that path is 105 ps against the plan's 90 ps, mostly a
port buffer that now takes 49 ps behind the slow outside edge (33 ps in the
plan's derivation). The other three flat runs pass. Closing it needs either
a faster top path or a lane budget moved with a newly derived allowance,
and a further layout run of the lane and the top, which was not made.

Mutants
-------

The changed admission timing moved the mixed run's traffic off the case
that caught cmap mutant 19 (an MSHR's lane-2 release bit held at 1). The
backpressure run's release-against-reuse step now also runs four rounds
with lane 2 holding MSHR 6, which catches it. Lane mutant 9 (slot 0's
confirm test in the weight mux) changes the taps only with ``scan_en``
high, since outside scan a one-probe replay's raw weight equals the
remainder. Sign-off sets it aside by its scan rule when its proof ends
within the proof's time limit, and counts it as a survivor otherwise.

.. csv-table::
   :header: Level, "All, control (release 1.0)", "All, control (after)", Survivors after

   ktex_lane, "30/30, 20/20", "30/30, 20/20", "none (9 set aside by the scan rule in this run)"
   ktex_cmap, "30/30, 18/20", "30/30, 18/20", "100, 104"
   ktex_top, "30/30, 19/20", "30/30, 19/20", 91

``make mutant-tests`` still catches 91 and 100 outside sign-off, and 104 is
unproved.

Not checked
-----------

- No clean ``make signoff`` and no ``--release`` run were made on the fixed
  RTL, and no release is tagged for it. ``make handoff`` was not run.
- Flat timing func SS failed by 2.1 ps before the port buffer swap; it
  passes after it.
- The wider seed sweep (seeds 61 to 160, clean with the fix) was run on a
  scratch copy only; the repository's listed cases are the nine above.
- Lane mutant 9's verdict depends on whether its proof ends within the
  proof's time limit, which varies with the machine's load.
- DRC draws with other seeds were not repeated on the new layouts; each
  level's default draw passed.

Flat timing closed
------------------

The top's only ``tap_ready`` port buffer that the flow had to add itself
(``port_buffer_tap1_ready``, a dont_touch BUFx2) took 49 ps behind the slow
outside edge, where release 1.0 had a stock port buffer that repair had
grown to a BUFx6f (25 ps). The top's post-placement script now swaps such
buffers to BUFx6f. Only the top was laid out again, and sign-off of the top
(``--record``) and flat timing ran again with the partitions of above::

  SIGNOFF PASS ktex_top: 31 passed; not applicable: frozen, antenna, record
  flat timing of ktex_top (func, slow): PASS
  flat timing of ktex_top (func, fast): PASS
  flat timing of ktex_top (shift, slow): PASS
  flat timing of ktex_top (shift, fast): PASS

.. csv-table::
   :header: Figure, Before the swap, After the swap

   "Top setup at SS, hold at FF (ps)", "+17.0, +5.8", "+33.2, +5.1"
   "Flat func: setup at SS, hold at FF (ps)", "-2.1, +7.5", "+13.5, +10.0"
   "Flat shift: setup at SS, hold at FF (ps)", "+1206.0, +6.0", "+1447.1, +5.1"
   "Port registers against the flat mean (ps), SS and FF", "21.4, 14.5", "19.7, 11.6"
   "Top drop, VDD and VSS", "0.86%, 1.07%", "0.86%, 1.07%"
   "Power on the workload, all levels (mW)", 31.68, 31.73
   "Top SLVT share", 4.7%, 1.7%

The top's scan shift, floorplan and SLVT checks passed again on the new
layout; the partitions did not change.
