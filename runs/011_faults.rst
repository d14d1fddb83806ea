Faults for the own checks
=========================

Every check of our own now has one deliberate fault, listed as a
``[[fault]]`` in the sign-off configuration of the level it judges. Sign-off
copies the project and its build, runs the check's make target on a clean
copy, plants the fault in a second copy and runs the target again. The
fault is caught when the second run fails and prints the ``says`` line.
The patches and damage scripts are in ``tests/cases/faults/``. A script
writes its damaged file beside the built one in the copy and moves it over
the original, so a linked or hard-linked original is never written through.
Every fault but the four-state one needs built files, so it is marked
``release = true`` and lists those files under ``needs``.

Faults
------

.. csv-table::
   :header: Check, Level, Fault, What it damages

   "scan shift (``make scan-shift-ktex_lane``)", ktex_lane, ``scan_enable_low``, "the first scan flop in the lane's ``final.v`` (``clamp_en``) gets ``SE`` tied to 0, so its chain no longer shifts through it, although the wiring still traces"
   "utilization (``make check-utilization``)", ktex_lane, ``outline_grown``, "the lane's ``final.def`` gets a die half as wide again, and the rows that reach the east edge are lengthened, with the same cells"
   "SLVT (``make check-slvt``)", ktex_cmap, ``slvt_swap``, "RVT and LVT cells of the cmap's ``final.def`` are swapped to SLVT in DEF order until SLVT is 40% of the cells (11,424 of 35,468 swapped)"
   "SRAM power (``make check-sram-power``)", ktex_cmap, ``sram_power_raised``, "bank 0's data SRAM in the cmap's power report is given its ungated clock power, 1.345 pJ x 2 x 1.125 GHz = 3.03 mW, for 3.155 mW in all"
   "four-state reset (``make four-state``)", ktex_top, ``fill_valid_no_reset``, "patch: ``head_valid`` of ``ktex_top_fill_buffer`` loses its reset"
   "flat timing (``make flat-timing-shift-slow``)", ktex_top, ``shift_period_cut``, "patch: the shift SDC's ``clk_core`` period loses a zero (1000 ps for 10000 ps)"
   "floorplan (``make check-floorplan-ktex_top``)", ktex_top, ``cell_in_sensor_halo``, "repair buffer ``hold1966`` in the top's ``final.def`` is moved to (118.472, 86.160) um, 1.08 um east of the sensor"

The utilization check only has a floor (56%, for die cost). The 70%
ceiling is part of the floorplan check, so this fault lowers the density
rather than raising it.

Flat timing still fails on the clean layout in functional mode at SS and in
both modes at FF (``signoff/pending``). A fault there could not turn a pass
into a fail, so the flat timing fault is judged in shift mode at SS, the one
run that passes.

Results
-------

Every check was first run by hand in a copy of the project, with a build
folder hard-linked to the built files of run 009. The original files were
compared afterwards and were unchanged. Each check passed on the clean copy
and failed, with make exiting 2, once damaged:

.. csv-table::
   :header: Fault, Clean, Damaged

   ``scan_enable_low``, "4 chains, 2622 flops, PASS", "``FAIL: chain 2: simulated no shift, netlist 655 cycles, inverting``"
   ``outline_grown``, "lane 61.9%, cmap 62.8%", "``FAULT: ktex_lane is used to 36.4%, below the target of 56%``"
   ``slvt_swap``, "SLVT 3.6%, 7.8%, 2.0%", "``FAULT: build/ktex_cmap/final.def: SLVT is 40.0% of the cells, above 35%``"
   ``sram_power_raised``, "at most 0.205 mW", "``FAULT: g_bank[0].u_bank.u_data.u_macro (fakeram_256x64) 3.155 mW, limit 3 mW``"
   ``fill_valid_no_reset``, "PASS, 3070 samples", "``four-state reset: FAIL, 446 unknown bits in 3070 samples``"
   ``shift_period_cut``, "PASS, worst setup +1402.8 ps", "``FAIL: overall max slack -4667.3 ps``"
   ``cell_in_sensor_halo``, 0 faults, "``FAULT: hold1966 lies in the halo of u_sensor``"

The scan shift fault shows why the simulation is there. The netlist trace
still finds all 655 flops of chain 2, and only the simulated stream shows
that the chain has stopped shifting. The floorplan fault also reports
``hold1966 lies in placement blockage``, because the channel beside the
sensor is blocked at the top.

Sign-off can plant a fault with ``release = true`` only in a release run,
and a release run refuses ``--only``::

  N/A   faults       2 faults are planted only at a release; no [[fault]] is listed for this run
  SIGNOFF ERROR: a release runs every check: drop --only

The four-state fault was run with ``signoff run signoff/ktex_top.toml
--only faults`` (1 of 1 passed). The other six were run with ``--only
faults`` on temporary copies of the three configurations that had the
``release`` lines removed. These copies were not committed. All six passed,
for example::

  PASS  faults       3 of 3 items passed, 242 s
  ktex_top shift_period_cut: the command exited with 2 and printed 'flat timing of ktex_top (shift, slow): FAIL'

A whole release run of the lane, ``signoff run signoff/ktex_lane.toml
--release -j 4``, passed with both of its faults caught::

  PASS  faults       2 of 2 items passed, 12 s
  SIGNOFF PASS ktex_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals

Weak spots seen
---------------

- The four-state bench holds every input at 0 and never configures the
  block, and it samples only the control outputs. The patched module is
  used by both fill buffers, so the response buffer's valid into the cmap
  lost its reset too, but only ``fill_req_valid`` showed an unknown. A
  missing reset whose unknown stays masked until traffic arrives is not
  seen.
- The floorplan check of the routed top counts fill in its utilization and
  reads 69.3%, close to its 70% ceiling, so that figure says little about
  the top's logic.
- ``check-utilization`` stops at the first partition that fails, so the
  cmap is not judged when the lane fails.
- The ``signoff`` make target passes ``PARTITION_DEF=final.def`` to the
  layout checks, but no rule reads it. The partitions' floorplans are
  always checked as placed.
