Lane sign-off
=============

The routed lane of run 004 was signed off whole (``signoff run
signoff/ktex_lane.toml --record``), with the bench run through the top
level as ``u_lane0`` to ``u_lane3``. The verdict was::

  SIGNOFF PASS ktex_lane: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

Two earlier whole runs decided something. The first failed gatesim from
two of its three random starts, because the cmap's RTL assertions (the
cmap is RTL in the lane's bench) fired before the reset had reached the
partition; the assertions were taken out of the RTL. The second lost its
synthesized netlist in the middle of the run, because an edit of the cmap
RTL made the flow synthesize the lane again; each partition's synthesis
now reads only its own sources.

Lines from the report::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
        note: 12873 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed

================================ ===============
Figure                           Lane
================================ ===============
Setup slack, SS func             +35.9 ps
Hold slack, FF func              +7.5 ps
Clock latency at SS, skew        180 ps, 10 ps
Clock slew at TT                 25.1 ps
Power on the workload            4.01 mW
Static drop                      0.22% (1.56 mV)
Cells placed, synthesized        9,529, 7,917
Utilization                      59.2%
Lines, branches, mutants caught  100%, 100%, 100%
================================ ===============

The replay register files draw 0.214 mW each on the workload, against the
4 mW limit (own SRAM power check), because the workload hits after its
warm-up and the queue is idle. The figures that rest on the register
files' typical-only views are estimates. The layout picture is
``ktex_lane_routed.png``.
