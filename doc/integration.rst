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

``make`` builds the GDS, LEF, Liberty (SS, TT and FF), netlist, SPEF and SDC
of each level under ``build/``. The SRAM and sensor views are typical-only
or written by us, so every figure that rests on them is an estimate.
