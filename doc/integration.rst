Integration notes
=================

These notes are for the team that places Kariba-TEX in the shader cluster.
The ports and their behaviour are in the interface specification; this
page covers what the surrounding logic and the chip floorplan must do.

Clocks and resets
-----------------

``clk_core`` (1.125 GHz), ``clk_fab`` (500 MHz) and ``clk_sns`` (100 MHz)
are asynchronous to each other. Every clock must run while any reset is
asserted, because the resets are synchronized on assertion as well as on
release. Each reset must be held low for at least 40 ns.

The fill responder (the memory agent that answers ``fill_req_*``) must be
reset with ``rst_core_n``. A response to a request made before a core reset
would otherwise be written for a reused MSHR after it.

After a core reset, ``quad_ready`` stays 0 until the fabric side has sent
the configuration again, about 10 ``clk_fab`` cycles after the reset ends.
The LOD unit needs no other handshake.

Ports
-----

All valid/ready ports follow the usual rule: a raised valid stays up with
its data unchanged until it is taken. ``quad_ready``, ``tapN_valid``,
``fill_req_valid``, ``fill_rsp_ready`` and ``hreadyout`` come from
registers (or an AND of registers of the same clock). Inputs are timed
against the budgets of the specification: 355 ps on the quad link, 490 ps
on the tap ports, 445 ps on the fill ports and 900 ps on AHB-Lite and
``pm_trip``, each from the mean clock arrival at the registers, with a
``BUFx2_ASAP7_75t_R`` driver and 10 fF of load.

Texel fetch must pair each replay or confirm with the oldest unresolved
provisional pixel of the same lane. Replays and confirms can come after
the final taps of later pixels.

Software
--------

``CTRL`` must be changed only while no quad is in flight and no
provisional pixel is unresolved. After the residency map changes, software
writes ``INVALIDATE``; pixels that missed before it may still get values
requested before it, and every lookup after it gets values requested after
it.

Floorplan and power
-------------------

Quads enter on the south edge, taps leave on the north edge above their
lanes, and the fill port, AHB-Lite, the resets and ``pm_trip`` are on the
west edge. The block routes to M7. M8 and M9 carry power only, and the
block's supply pins for ``VDD`` and ``VSS`` are on M9 at the bump plan's
positions. ``VDD_SNS`` is the sensor's own 0.7 V supply and needs one
dedicated bump above the sensor; it draws 1.5 mA.

Hand-off views
--------------

``make handoff`` collects the block in ``build/handoff/``, one folder for
each level (``ktex_top``, ``ktex_lane``, ``ktex_cmap``) and one for the
sensor. A manifest there lists every file with its size and the commit it
was built from. The step stops unless each level's last whole sign-off run
passed on the same layout.

============================== =====================================================
File                           Contents
============================== =====================================================
``LEVEL.gds``                  layout, with the partitions' own layouts at the top
``LEVEL.lef``                  abstract: pins, supply pins and obstructions
``LEVEL_ss.lib`` (tt, ff)      timing model at SS, TT and FF
``LEVEL.v``                    routed netlist; the top's file holds the partitions too
``LEVEL_SS.spef`` (TT, FF)     sign-off's parasitics of each corner
``LEVEL_func.sdc`` (shift)     constraints of each mode, with the port budgets
``tdsensor/``                  the sensor's LEF, Liberty and behavioural model
============================== =====================================================

The SRAMs and the sensor have no layout of their own here. Their cells in
the GDS hold only their LEF pins, on the drawing, pin and label layers, as
sign-off takes them, and must be replaced by the real layouts. The top's
LEF blocks every layer from M1 to M9 over the whole block, the sensor and
its halo included, and has the supply pins described above. Note that the
ends of the grid straps on M5 to M7 reach 0.027 um beyond the block's south
and north edges, and the rails on M1 and M2 0.009 um, so the LEF's
obstructions do too.

Each Liberty view is written from the routed layout with one corner
loaded and without the ports' driving cells. The model leaves out the
exceptions that name a ``-to`` or ``-through`` point, which at the top are
the max-delay and hold exceptions between the three clocks. The views are
timed with the router's own extraction, while the SPEF files are
sign-off's. The kit's extraction rules have a single corner, so the three
SPEF files of a level are equal.

The SDC files are flat and need no helper script. Each port budget is
written against the register clock pin whose arrival lies nearest the mean
(``-reference_pin``), so the files are read with propagated clocks. Times
are in ps and capacitances in fF.

The SRAM and sensor views are typical-only or written by us, so every
figure that rests on them is an estimate.
