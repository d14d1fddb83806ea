Cmap sign-off and its power grid
================================

The routed cmap of run 004 was signed off whole. 25 checks passed and two
failed::

  FAIL  structure    4 of 7 items passed
        fail listed: 6 [[allow]] names that match no finding: unread_input quad_data[95:76] ...
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 0.72543 % (at most 0.5), 5.08 mV at clkbuf_2_0__f__07290_ (33.21, 27.27)
        fail drop/VSS: 0.66843 % (at most 0.5), 4.68 mV at clkbuf_0__07340_ (68.148, 40.5)
  SIGNOFF FAIL ktex_cmap (not signed off): 25 passed; failed: structure, ir

Sign-off reads no bit ranges in ``[[allow]]``, so the reserved pixel bits
and the constant fill-request bits are now listed one by one; the
structure check has not been run again on the cmap since. The drop is worst
between the SRAM columns, where clock buffers draw from M2 rails fed by M5
straps 5.4 um apart. The cmap's power on the workload is 11.1 mW, about
the lane's density, but the SRAM halos interrupt the grid around the
logic. The M5 pitch of the cmap is now 2.7 um (the lane keeps 5.4 um).
A rebuild with it, in a clean checkout, gave::

  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
        drop/VDD: 0.43271 % (at most 0.5), 3.03 mV at clkbuf_leaf_2_clk_core (33.21, 54.27)
        drop/VSS: 0.342 % (at most 0.5), 2.39 mV at clkbuf_0__07320_ (33.21, 59.4)

with setup +26.8 ps, hold +5.9 ps and no router violation in the flow.
The whole run has not been repeated on this layout, and the top in
run 006 was built on the cmap from before the change.

============================ ============== ==============
Figure                       M5 at 5.4 um   M5 at 2.7 um
============================ ============== ==============
Static drop VDD / VSS        0.73% / 0.67%  0.43% / 0.34%
Setup, sign-off / flow       +35.0 / +22.9  not run / +26.8
Hold, sign-off / flow        +5.2 / +4.2    not run / +5.9
Power on the workload        11.1 mW        11.0 mW
============================ ============== ==============

The SRAM figures rest on their typical-only views and are estimates.
