Integration notes
=================

Kariba-TEX goes to chip integration as one hard block, ``ktex_top``, which
the chip places 84 times, once in each shader cluster. Inside it sit the
cmap partition, the four lane partitions, the top-level logic and the
analog team's sensor. The chip sees only the pins and supply pins below,
and what the ports do is in the interface specification.

Release 1.3 changes the top in metal only (see Release 1.3 below). Figures
of the top that the change moves come from run 025, its first whole
sign-off, and the others from run 023, the clean build and sign-off of
release 1.2 (commit ``8bc10e5``, the layouts with spare cells), unless a
table or paragraph names another source. Its layouts are byte-equal to those of run
021, and run 024 holds the release runs and the hand-off of the same
build. Release 1.1's figures are in run 018's and run 020's records. Each
figure is
given once, in a table, so that a later run can replace it in one place.

Release 1.3
-----------

Release 1.3 adds one register bit, ``STATUS.trip_seen`` (interface
specification, Configuration and registers), and changes nothing else that
the chip sees. It was made on release 1.2's routed top in metal alone, from
seven spare cells of the island ``spare_02``, so that chips can take it
with a change of metal and via masks only.

- The pins, their shapes and order, the outline, the supply pins and the
  LEF abstract are release 1.2's; the LEF differs only in its header.
- No cell was added, removed, resized or moved, fill included. Sign-off's
  frozen check compares the routed layout with release 1.2's and finds
  0 cells added, removed, resized or moved and 17 nets routed again (run
  025).
- In the top's own GDS only M2 to M6 and the vias V1 to V5 change, around
  ``spare_02`` and the register block, in the west region. The lane and
  cmap GDS are byte-equal to release 1.2's, and so are their netlists,
  SPEF, Liberty and LEF.
- The top's netlist, SPEF, Liberty and SDC of the hand-off are written
  from the ECO's layout (views committed under ``views/eco13``). The
  Liberty views were written again from the extracted layout, so their
  table indexes and values move by small amounts throughout, and their
  structure is that of release 1.2's.
- Test patterns must be made again (see Test).

The hand-off folder ``ktex_top`` also holds the ECO's change log
(``ktex_top_eco_changes.tsv``: instance, pin, old net, new net), and its
spare list marks the seven cells as used. A later fix is made the same way:
the frozen flow rebuilds the released database, ``make eco13-base``-style
digests show it equal to the release, and a script in the style of
``eco/1.3/eco.tcl`` starts from the ``eco13`` flow variant's final
database, taps nets found with ``scripts/eco_nets.py``, and reroutes only
the nets it touches. ``spare_02`` still has one INVx2, one NOR2x1, the
AOI22x1, the XOR2x1, two DFFHQNx1 and both DFFASRHQNx1, and the other five
islands of the top are untouched.

Outline and orientation
-----------------------

The block is a rectangle of **220.644 x 182.250 um** (40,212 um2), as the
design plan derives it in its Floorplan section. Quads enter at the south
edge, taps leave at the north edge above their lanes, and the fill port,
AHB-Lite, the trip flag, the resets and the fabric and sensor clocks are on
the west edge. ``clk_core`` and the scan pins are at the west end of the
south edge. The east edge has no signal pin.

The block can be placed upright (R0, as signed off) or mirrored about its
vertical axis (MY, ``FN`` in DEF). Both keep the SRAMs inside upright,
which the plan requires. Mirroring moves the west-edge interfaces to the
east edge and reverses the order along the north and south edges, so tap
port 0 comes to the east end and ``quad_data[0]`` to the east end of the
quad pins. North and south keep their interfaces. MX and R180 would also
keep the layer directions, but they turn the SRAMs upside down and swap the
quad and tap edges. Only R0 has been built and checked, and MY follows from
the geometry alone. A rotation by 90 degrees is not possible, because the
pins on M4 and M5 and the straps of M7 to M9 would then run across the
chip's preferred directions.

The pins stand on the M4 and M5 track grids (0.048 um pitch, 0.012 um
offset) and the rows on the 0.054 um site and 0.270 um row grid. The die
width is not a whole number of M5 pitches, so a mirrored copy needs a
different x origin to keep its pins on the tracks.

============ ================================== ====================================
Orientation  x origin on the chip's grid        y origin on the chip's grid
============ ================================== ====================================
R0           a multiple of 0.432 um             a multiple of 2.160 um
MY (FN)      a multiple of 0.432 um, + 0.324 um a multiple of 2.160 um
============ ================================== ====================================

Mirroring also moves the M9 straps relative to the west edge of the block
(see Power). A chip bump grid that serves R0 copies serves MY copies only
if they are shifted to match.

Pins
----

All signal pins are at the die edge, 0.024 um wide and 0.400 um deep, as
read from the PINS section of the routed ``ktex_top`` DEF (R0). Spans are
from the low edge of the first pin to the high edge of the last, in um from
the lower left corner of the block. Bus bits run west to east on the south
edge and south to north on the west edge. The tap data bits are interleaved
with each other within their span.

.. csv-table::
   :header: Pins, Edge, Layer, Span (um)
   :widths: 50, 8, 8, 20

   "``scan_en``, ``scan_mode``", south, M5, x 1.392 to 1.608
   ``scan_in[23:0]``, south, M5, x 2.400 to 11.448
   ``scan_out[23:0]``, south, M5, x 11.856 to 21.096
   ``clk_core``, south, M5, x 23.184 to 23.208
   ``quad_data[511:0]``, south, M5, x 27.312 to 217.608
   "``quad_valid``, ``quad_ready``", south, M5, x 122.160 to 122.568
   ``tap0_*``, north, M5, x 1.584 to 20.616
   ``tap1_*``, north, M5, x 59.088 to 77.640
   ``tap2_*``, north, M5, x 115.920 to 134.664
   ``tap3_*``, north, M5, x 173.136 to 191.688
   "``fill_req_data``, ``fill_req_ready``, ``fill_req_valid``", west, M4, y 1.392 to 28.008
   "``fill_rsp_data``, ``fill_rsp_ready``, ``fill_rsp_valid``", west, M4, y 28.368 to 54.984
   "``haddr``, ``hrdata``, ``hready``, ``hreadyout``, ``hresp``, ``hsel``, ``hsize``, ``htrans``, ``hwdata``, ``hwrite``", west, M4, y 55.392 to 90.168
   ``pm_trip``, west, M4, y 90.528 to 90.552
   "``rst_core_n``, ``rst_fab_n``, ``rst_sns_n``", west, M4, y 90.960 to 91.800
   "``clk_fab``, ``clk_sns``", west, M4, y 92.160 to 92.616

Layers and keep-outs
--------------------

The block routes its signals on M2 to M7, and M8 and M9 carry power only.
The chip must route nothing over the block on M1 to M7, and it joins the
power grid only at the M9 supply pins. The M8 and M9 straps cross the whole
block at a 21.6 um pitch.

====== =====================================================================
Layer  Use in the block
====== =====================================================================
M1     cell pins and rails
M2     rails and signal routing
M3     signal routing
M4     signal routing, west-edge pins
M5     signal routing, north and south pins, the partitions' straps
M6     signal routing, the partitions' straps and supply pins
M7     signal routing, the top's straps onto the partitions' M6
M8     power straps only (horizontal)
M9     power straps only (vertical) and the supply pins
====== =====================================================================

The rails of the standard-cell rows end at the west and east edges, and the
DEF lists those ends, and the ends of the M8 straps, as shapes of the
``VDD`` and ``VSS`` pins. The south edge carries the ``VSS`` rail and the
north edge the ``VDD`` rail. A chip row that abuts the block must continue
that order.

The sensor and its keep-outs lie wholly inside the outline, so the chip
needs no further keep-out for them.

===================================== =========================================
Keep-out                              Where (um, block coordinates)
===================================== =========================================
Sensor                                x 103.392 to 117.392, y 84.000 to 94.000
Sensor halo, no standard cells        4 um around the sensor, x 99.392 to
                                      121.392, y 80.000 to 98.000
Sensor routing blockage               M1 to M5 over the whole sensor, except
                                      the M4 pin column at its west side
                                      (0.288 um wide)
Channels between the lanes            no top-level cells, 9.936 um wide, y
                                      94.000 to 178.240, and the strips beside
                                      lanes 0 and 3 at the west and east edges
===================================== =========================================

Power
-----

The block has three supplies: ``VDD`` and ``VSS`` for all logic and SRAMs,
and ``VDD_SNS``, a separate quiet 0.7 V for the sensor. Each supply pin is a
1.6 um wide piece of an M9 strap where a bump lands. The M9 straps run north
to south on a 21.6 um pitch, ``VDD`` and ``VSS`` alternating 10.8 um apart,
and the bump pitch along a strap is 43.2 um. ``VDD_SNS`` has one dedicated
bump on a separate strap above the sensor. The static drop analysis of
sign-off places ideal sources on exactly these pins, so its figures hold
only if the chip puts a bump on each of them.

======== ===== ========== ============================== ==========================
Supply   Pins  Size (um)  Pin centres, x (um)            Pin centres, y (um)
======== ===== ========== ============================== ==========================
VDD      40    1.6 x 16.0 9.192 + 21.6k, k = 0 to 9      24.8, 68.0, 111.2, 154.4
VSS      30    1.6 x 16.0 19.992 + 21.6k, k = 0 to 9     35.6, 78.8, 122.0
VDD_SNS  1     1.6 x 10.0 110.392                        89.0
======== ===== ========== ============================== ==========================

In an MY copy, x becomes 220.644 - x, so the ``VDD`` pins stand at 17.052 +
21.6k, the ``VSS`` pins at 6.252 + 21.6k and the ``VDD_SNS`` pin at 110.252
um from the copy's west edge.

Static drop
~~~~~~~~~~~

The specification allows 2.5% per rail and 2% on the sensor net. Inside the
block the plan shares the 2.5% out as 0.5% in each partition and 2.0% at the
top, because the drops of the two levels add. The block total below adds the
worst point of the top level and that of the worst partition, which is on
the safe side because the two worst points are not the same place. The last
column is what stays under the limit for the chip's grid and bumps, if the
chip counts its own drop against the same figure.

========= ======= ========== ================= =========== ==================
Rail      Limit   Top level  Worst partition   Block total Left for the chip
========= ======= ========== ================= =========== ==================
VDD       2.5%    0.85%      0.24% (lane)      1.09%       1.41%
VSS       2.5%    1.06%      0.38% (lane)      1.44%       1.06%
VDD_SNS   2.0%    0.18%      no partition      0.18%       1.82% (12.7 mV,
                                                                 8.5 ohm)
========= ======= ========== ================= =========== ==================

The worst ``VDD`` and ``VSS`` points of the top level are over the cmap, and
the ``VDD_SNS`` point is on the sensor. The ``VDD_SNS`` figure takes the
sensor's 1.5 mA as its views state it.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off measures power at TT in functional mode on the workload run of the
testbench (6571 ns at 1.125 GHz, 4,000 pixels per 1,000 cycles), with
activity from a simulation without cell delays, so glitch power is left out.
Each partition is counted with the figure of its partition run.

================================ ========== ===================================
Part                             Power (mW) Source
================================ ========== ===================================
Each lane (four)                 4.15       lane sign-off, ``power_mw``
Cmap                             11.69      cmap sign-off, ``power_mw``
Top-level cells                  2.55       the block less the rows above
                                            and below
Sensor, on VDD_SNS               1.05       sensor Liberty (leakage)
Block                            31.89      top sign-off, ``power_mw``
================================ ========== ===================================

All but the sensor's share of the block's figure is drawn from ``VDD``.

Clocks
------

``clk_core``, ``clk_fab`` and ``clk_sns`` are asynchronous to each other,
and the crossings inside the block use handshakes of two-flop
synchronizers. No path between them needs a relation at the chip level.
Every clock must run while any reset is asserted.

========== ========= =========== ================== ================= ==========
Clock      Frequency Period (ns) Setup uncertainty  Hold uncertainty  Pin
========== ========= =========== ================== ================= ==========
clk_core   1.125 GHz 0.888       27 ps              10 ps             south, M5
clk_fab    500 MHz   2.0         60 ps              10 ps             west, M4
clk_sns    100 MHz   10.0        300 ps             10 ps             west, M4
========== ========= =========== ================== ================= ==========

In shift mode all three clocks run at 100 MHz with 300 ps of setup and 10 ps
of hold uncertainty.

Each clock may run slower than its figure in the table, as long as every
reset still lasts 4 cycles of ``clk_sns``, 20 of ``clk_fab`` and 45 of
``clk_core``. Cycle counts in these documents are at the stated
frequencies.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay is the delay from a clock pin to the registers.
Sign-off reports it for the top-level registers of each clock, with a
``BUFx2_ASAP7_75t_R`` driving the pin and 10 fF on it, as the constraints
model all ports. The mean of these registers is the reference from which
the top-level port budgets count.

========== ====== ========= ======================== =========
Clock      Corner Mean (ps) Port registers, largest  Registers
                            offset from mean (ps)
========== ====== ========= ======================== =========
clk_core   SS     400.4     5.0                      644
clk_core   FF     238.8     8.9                      644
clk_fab    SS     170.5     1.8                      331
clk_fab    FF     88.3      1.8                      331
clk_sns    SS     181.3     3.2                      71
clk_sns    FF     97.0      1.3                      71
========== ====== ========= ======================== =========

The means are the ``clock_arrival_*_func_*`` figures of the top's sign-off
report (run 023), and the offsets come from its port skew items. The seven
falling-edge registers of ``clk_sns`` count from the falling edge. The 20
spare flops of the top's islands are among the ``clk_core`` registers.

The chip's tree must balance to registers, not to pins. It must bring each
clock to the pin of the block early by the mean above, so that the reference
registers of the block and the registers that drive and receive the quad,
tap, fill and AHB-Lite ports see the same edge. Between copies of this
block, which all have the same insertion delay, equal arrival at their clock
pins gives that. Against any other block the chip's tree must treat the
clock pin as a sink whose registers lie the mean behind it, at SS and at FF.
The insertion delay is much shorter at FF than at SS, so a chip tree whose
own delay scales differently between the corners moves the edge, and that
move comes out of the port budgets.

Inside the partitions the registers are clocked later than the top's own.
Flat timing (``make flat-timing``) reads every level's routed netlist with
sign-off's parasitics joined into one file, and reports each level's
registers and each port group's registers against the mean over every
register of the flat design (``clock_arrival.txt``). That flat mean is
414.2 ps at SS and 243.6 ps at FF for ``clk_core``.

=================== ====== =========== ================ =========== ================
Registers           Pins   SS mean     SS range         FF mean     FF range
=================== ====== =========== ================ =========== ================
top                 644    -13.8       -15.9 to -8.8    -4.8        -6.7 to +4.1
cmap                7,004  +1.0        -8.1 to +22.2    +1.0        -10.6 to +16.0
lane 0              2,655  +0.5        -5.9 to +4.2     -0.2        -6.3 to +5.1
lane 1              2,655  -0.8        -7.2 to +2.9     -1.4        -7.6 to +3.8
lane 2              2,655  -0.0        -6.4 to +3.7     -0.5        -6.6 to +4.8
lane 3              2,655  +1.0        -5.4 to +4.8     +0.6        -5.5 to +5.9
=================== ====== =========== ================ =========== ================

Offsets are in ps from the flat mean of ``clk_core`` (run 023, release
1.2, and the same in run 027), without the SRAMs' clock pins and with the
spare flops. Flat timing fails when a register of a port group lies more
than 30 ps from its clock's flat mean, and every group's registers lie
within 15.9 ps of it at SS and 14.8 ps at FF. The partitions' budgets count
from their own means and sign-off of the top sees the partitions through
their views, while flat timing counts every port from the flat mean. Both
pass. Flat timing derates the three SRAMs by 10% each way, as the
partitions' constraints do.

Port budgets
------------

Every budget is the delay outside the port, counted from the reference edge,
the mean clock arrival at the registers of the level. An input budget is the
time the driving side takes from its edge to the port, and an output budget
the time the receiving side needs from the port to its next edge. For
example, a tap output must reach its pin by 888 - 490 - 27 = 371 ps after
the reference edge. Every budget has a minimum of 0 ps, so an input may
change at the reference edge itself and an output holds until that edge. The
constraints drive each input with a ``BUFx2_ASAP7_75t_R`` and load each port
with 10 fF. The top's budgets never moved. Closure moved two partition
budgets, the lanes' ``tap_ready`` (520 to 580 ps) and the cmap's quad inputs
(385 to 425 ps, least 0 to 10 ps), and the tables give the signed-off
values. The top's ``scan_en`` in shift mode is timed against ``clk_core``
alone.

Top level
~~~~~~~~~

The budgets of the top are the specification's. They stand in
``constraints/ktex_top_func.sdc`` and ``constraints/ktex_top_shift.sdc``.

.. csv-table::
   :header: Ports, Clock, Input (ps), Output (ps), Mode
   :widths: 50, 12, 10, 10, 8

   "``quad_valid``, ``quad_data``", clk_core, 355, , func
   ``quad_ready``, clk_core, , 355, func
   ``tapN_ready``, clk_core, 490, , func
   "``tapN_valid``, ``tapN_data``", clk_core, , 490, func
   "``fill_req_ready``, ``fill_rsp_valid``, ``fill_rsp_data``", clk_core, 445, , func
   "``fill_req_valid``, ``fill_req_data``, ``fill_rsp_ready``", clk_core, , 445, func
   "``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``", clk_fab, 900, , func
   "``hreadyout``, ``hresp``, ``hrdata``, ``pm_trip``", clk_fab, , 900, func
   "``scan_in[21:0]``, ``scan_out[21:0]``", clk_core, 222, 222, func
   "``scan_in[22]``, ``scan_out[22]``", clk_fab, 500, 500, func
   "``scan_in[23]``, ``scan_out[23]``", clk_sns, 2500, 2500, func
   "all data ports, resets included", that of the port, 2500, 2500, shift
   ``scan_en``, clk_core, 2500, , shift

In functional mode ``scan_en`` and ``scan_mode`` are held at 0, and the
scan ports, which have no budget of the specification, get a quarter of
their clock's period so that their paths stay timed. In shift mode
``scan_mode`` is held at 1 and each port gets a quarter of the 10 ns
period. Each reset pin in functional mode feeds only the first stage of its
synchronizer and has no hold check. The wire to it is bounded by one period
of its clock from the pin (888 ps for ``rst_core_n``, 2000 ps for
``rst_fab_n``, 10000 ps for ``rst_sns_n``).

Partitions
~~~~~~~~~~

The partitions' budgets follow from the top's and from the cmap-to-lane
crossing, as the design plan derives them in its Port budgets section.
Every partition port is on ``clk_core`` (888 ps in functional mode). In
shift mode each port of both partitions gets half of the 10 ns period,
5000 ps each way, and both scan controls are held at 1. In functional mode
they are held at 0.

The lane's budgets stand in ``constraints/ktex_lane_func.sdc`` and
``constraints/ktex_lane_shift.sdc``.

================================ ========== =========== ================================
Lane ports                       Input (ps) Output (ps) Share of the cycle outside
================================ ========== =========== ================================
``pix_valid``, ``pix_data``      577.2                  cmap 45% and channel 20%
``pix_ready``                               595.0       channel 17% and cmap 50%
``rel_*``                                   532.8       channel 20% and cmap 40%
``tap_ready``                    580                    490 and 90 of the top's input path
``tap_valid``, ``tap_data``                 540         490 and 50 of the top's buffer
``rst_core_n``                   355.2                  40%, 60% left for the reset tree
``cfg_*``                        444                    half the cycle
``evt_*``                                   444         half the cycle
``scan_in``, ``scan_out``        444        444         half the cycle
================================ ========== =========== ================================

The cmap's budgets stand in ``constraints/ktex_cmap_func.sdc`` and
``constraints/ktex_cmap_shift.sdc``.

.. csv-table::
   :header: Cmap ports, Input (ps), Output (ps), Share of the cycle outside
   :widths: 40, 10, 10, 40

   "``quad_valid``, ``quad_data``", "425 (least 10)", , 355 and 70 of the top's input path
   ``quad_ready``, , 405, 355 and 50 of the top's buffer
   "``laneN_pix_valid``, ``laneN_pix_data``", , 488.4, channel 20% and lane 35%
   ``laneN_pix_ready``, 444, , lane 33% and channel 17%
   ``laneN_rel_*``, 532.8, , lane 40% and channel 20%
   "``fill_req_ready``, ``fill_rsp_valid``, ``fill_rsp_data``", 444, , half the cycle to the top's fill buffers
   "``fill_req_valid``, ``fill_req_data``, ``fill_rsp_ready``", , 444, half the cycle to the top's fill buffers
   ``rst_core_n``, 355.2, , "40%, 60% left for the reset tree"
   ``cfg_*``, 444, , half the cycle
   ``evt_*``, , 444, half the cycle
   "``scan_in``, ``scan_out``", 444, 444, half the cycle

The top's input path is the specification's outside driver (a BUFx2 into
the 10 fF of the die port, 38 ps at SS), the top's port buffer with that slow
edge (33 to 35 ps) and, on ``tap_ready``, the port-open gate (22 ps). The
first budgets allowed 30 ps for it on quad and tap inputs, and flat timing
missed by about 11 ps on both until the budgets above were signed off
(run 010). The least quad input delay of 10 ps is part of the 25 ps that the
same path takes at FF.

Ports and handshakes
--------------------

All valid/ready ports follow the usual rule: a raised valid stays up with
its data unchanged until it is taken. ``quad_ready``, ``tapN_valid``,
``fill_req_valid``, ``fill_rsp_ready`` and ``hreadyout`` come from registers
(or an AND of registers of the same clock).

Texel fetch must pair each replay or confirm with the oldest unresolved
provisional pixel of the same lane. Replays and confirms can come after the
final taps of later pixels. Each tap port's ready must not wait for another
tap port or for a replay or confirm, because a lane's replays wait behind
its new pixels and decode issues a lookup only when every lane it feeds has
room, so such a wait can stop the block for good. The fill responder (the
memory agent that answers ``fill_req_*``) must return responses in request
order.

Resets
------

Each domain has an active-low reset pin, which may be asserted and released
at any time while all clocks run. The block synchronizes each reset on
assertion as well as on release and closes the ports of the domain from
registers before its logic enters reset. The rules are in the interface
specification, Resets, with the first ``clk_fab`` edge at which the bus may
start a transfer after ``rst_fab_n`` rises.

============== =========== ===================================================
Reset          Minimum low What it does alone
============== =========== ===================================================
``rst_core_n`` 40 ns       clears the cmap and the lanes, with pixels in flight,
                           outstanding fills, every valid bit of the cache and
                           the event counters
``rst_fab_n``  40 ns       returns every register to its reset value and sends
                           the reset configuration to the core and the sensor
                           domain, while the core keeps its cache contents
``rst_sns_n``  40 ns       clears the sensor's capture registers and the
                           reading's valid bit
============== =========== ===================================================

40 ns is 4 cycles of ``clk_sns``, 20 of ``clk_fab`` and 45 of ``clk_core``,
enough for the slowest clock that must see each reset. The three may be
asserted together or in any order.

The fill responder must be reset with ``rst_core_n``. A response to a request
made before a core reset would otherwise be written for a reused MSHR.

After a reset the fabric side sends the configuration to the core and the
sensor domain by itself, and ``quad_ready`` stays 0 until the core has
applied it (about 10 ``clk_fab`` cycles after a core reset ends). Software
then follows this order:

1. Read ``STATUS`` until bit 0 (core configured) is 1 and bits 1 and 2 (core
   and sensor in reset) are 0. After a fabric reset the first transfer must
   wait as the interface specification's Resets says.
2. After a fabric reset, write ``CTRL``, ``SNS_CTRL`` and ``TRIP_LEVEL``
   again where other than reset values are wanted, because the reset
   returned them to those values, and write ``INVALIDATE``, because one
   written shortly before the reset may have been lost.
3. Only then let the LOD unit send quads.

Note that a fabric reset sends the reset value of ``CTRL`` to the core
whether or not quads are in flight. ``CTRL`` must change only while no quad
is in flight, so the chip should hold the LOD unit's quads while the fabric
side is reset.

Software
--------

``CTRL`` must be changed only while no quad is in flight and no provisional
pixel is unresolved. After the residency map changes, software writes
``INVALIDATE``. Pixels that missed before it may still get values requested
before it, and every lookup after it gets values requested after it.

``STATUS.trip_seen`` (release 1.3) records a trip that came and went between
two polls. Software reads ``STATUS``, acts on bit 5 and, when it read 1,
clears it by writing ``0x20`` to ``STATUS``. A trip that is still present
sets it again at once.

Test
----

In shift mode (``scan_en`` = 1, ``scan_mode`` = 1) all clocks run at
100 MHz and the 24 chains shift one bit a cycle. No chain crosses a clock
domain, and no SRAM is read or written while ``scan_en`` is 1. In scan mode
the reset synchronizers are bypassed, so the reset pins act on their domains
directly. The shift mode's constraints leave ``scan_en`` free, so capture at
100 MHz is timed as well. Capture at the functional clock rates is not
constrained, and no test patterns have been generated for the block.

From release 1.3 the register ``spare_02_dffhqnx1_0`` (``STATUS.trip_seen``)
is a functional register that is not on a chain. It is clocked by
``clk_fab`` in shift mode too, so at capture it holds a value that follows
the shifted ``pm_trip`` register, and it feeds the capture of
``u_regs.read_hold[5]`` and the ``hrdata[5]`` pin. Patterns must treat it
as a non-scan cell; patterns made for release 1.2 would expect STATUS bit
5 to read 0.

The chain lengths come from the scan shift simulation of the routed
netlists (run 009), which traced 18,398 scan flops on the chains, all the
scan flops of the netlist. An inverting chain returns the complement of what
was shifted in.

.. csv-table::
   :header: Chains, Clock, Through, Flops, Shift cycles, Polarity
   :widths: 40, 10, 10, 8, 8, 10

   "0, 1, 2, 3", clk_core, cmap, "1,721", "1,721", inverting
   "4, 6 (lane 0), 8, 10 (lane 1), 12, 14 (lane 2), 16, 18 (lane 3)", clk_core, lanes, 655, 655, inverting
   "5, 7 (lane 0), 9, 11 (lane 1), 13, 15 (lane 2), 17, 19 (lane 3)", clk_core, lanes, 656, 656, upright
   "20, 21", clk_core, top, 312, 312, upright
   22, clk_fab, top, 331, 331, inverting
   23, clk_sns, top, 71, 70, inverting

Chain 23 starts with the seven falling-edge registers that drive the
sensor's ``en`` and ``trim``, so its 71 flops shift through in 70 cycles.

Sensor
------

The sensor ``tdsensor`` is the analog team's black box. Its LEF, its
Liberty at SS, TT and FF and its behavioural model in ``macros/tdsensor/``
are written by us from the figures the analog team gave, and its layout is
not in the GDS of the block. Sign-off's DRC and LVS take it as its LEF pins
only. The views that the analog team delivers must match what ours assume.

================ ==============================================================
Item             What our views assume
================ ==============================================================
Size             14.000 x 10.000 um, a block with X and Y symmetry
Signal pins      all on M4 at the sensor's west edge, 0.240 x 0.024 um, from
                 ``droop[0]`` at y 0.816 to ``trim[5]`` at y 8.904 (0.288 um
                 pitch), in the order droop, temp, strobe, clk, en, trim
Supply pins      ``VDD_SNS`` and ``VSS`` on M6, each two full-width stripes
                 (``VSS`` at y 1.216 and 6.080, ``VDD_SNS`` at y 3.648 and
                 8.512, 0.544 um wide)
Blockage         M1 to M5 over the whole sensor, M4 except its pin column
Halo             free of standard cells (see Layers and keep-outs)
Outputs          ``temp``, ``droop`` and ``strobe`` 400 ps after the rising
                 edge of ``clk`` at all corners, whatever the slew and load,
                 with 8 to 128 ps of transition into 0.72 to 46.08 fF
Inputs           ``en`` and ``trim`` 200 ps setup and 100 ps hold to the
                 rising edge of ``clk``, and 1 fF on each input
Supply           ``VDD_SNS`` at 0.7 V in all corners, 1.5 mA (1.05 mW, given
                 as leakage)
Corners          SS at 100 C, TT at 25 C, FF at 0 C, all at 0.7 V
Model            while ``en`` is 1, one strobe every eighth rising edge with
                 the codes of the testbench's stimulus; ``trim`` is ignored
================ ==============================================================

The ``en`` and ``trim`` of the block leave falling-edge registers, so each side
of the check has half a 10 ns cycle. Readings are captured on the rising
edge after the strobe. Because all three Liberty corners assume the sensor's
separate supply, the constraints derate the sensor by 10% each way, as they do
the typical-only SRAMs.

These figures rest on our views of the sensor: the timing of the paths to
and from it, the ``VDD_SNS`` drop and the via arrays sized for it, the
sensor's share of the power, the keep-outs and the bump above it, and the
sensor readings of the testbench.

Spare cells
-----------

Every level carries islands of spare cells for a metal-only fix, as the
design plan derives them in its Spare cells section: 10 islands of 15 cells
in each lane, 36 in the cmap, and at the top 4 islands of 17 cells in the
west region and 2 of 11 gates in the port rows. Each level's hand-off folder
lists its spares with cell, location and orientation
(``LEVEL_spares.txt``). The lists give each level's own coordinates, so a
lane's spares appear at the top once under each of ``u_lane0`` to
``u_lane3``, offset by that instance's origin in the top's DEF. The
picture ``runs/ktex_spares.png`` (``make spare-map``, drawn from the
routed DEFs by ``scripts/spare_map.py``) shows all 82 islands of the block
in red over the partitions and macros in grey, and the top's two port-row
islands in orange.

A fix uses them as follows. Every spare input is tied to its island's
``spare_NN_tie_low`` net (the flops' set and reset to ``spare_NN_tie_high``)
and every output is open. The fix cuts the tie wires of the pins it uses,
routes the new connections, and leaves the cells where they are, so that
the base layers do not change. The spare flops already take ``clk_core``
from a leaf of the tree, so a new register on the core clock needs only its
data wires. A register on ``clk_fab`` or ``clk_sns`` must have its clock pin
moved to a leaf net of that clock. Spare flops are not on a scan chain.
Spares are fixed and dont_touch in the layout databases, so the timing ECO
stage of the flow leaves them alone until a fix connects them.

Estimates and unchecked items
-----------------------------

These figures are estimates:

- the timing and power figures that involve the SRAMs, whose kit views are
  typical-only (timing carries a 10% derate on them, and simulation uses our
  own models of all three macros),
- the figures that involve the sensor (see Sensor),
- the power on the workload, which leaves out glitch power.

Sign-off's DRC runs on a sample of windows at every level (36 of 45 in the
lane, 36 of 160 in the cmap, 88 of 437 at the top). On release 1.2's
layouts, draws with other seeds cover lane 44 of 45, cmap 116 of 160 and top 338 of 437 windows, with no marker in a rule
that sign-off judges (run 024). Windows outside every draw have not been
run. Release 1.3's top was drawn with four seeds on 197 windows, all 9
windows in which the ECO changed its GDS among them, with no marker in a
judged rule (run 026); outside those 9 windows its GDS is release 1.2's.
The spare ``DFFASRHQNx1`` and ``AOI22x1`` cells carry markers in two
rules that sign-off does not judge (LIG.SDT.S.8 and V1.S.4; run 024), and
the ECO's wires add 4 M4.S.5 and 2 M5.S.5 markers, also unjudged.

Hand-off files
--------------

``make handoff`` collects the block in ``build/handoff/``, one folder for
each level (``ktex_top``, ``ktex_lane``, ``ktex_cmap``) and one for the
sensor. The top's folder holds release 1.3's top, the ECO of release 1.2's,
with its own sign-off run, and its LEF and Liberty are those under
``views/eco13``. A manifest there lists every file with its size and the commit it
was built from. The step stops unless each level's last whole sign-off run
passed on the same layout. The LEF and Liberty views of the three levels are
also committed under ``views/``.

============================== ==============================================
Folder                         Files
============================== ==============================================
``ktex_top``                   GDS, LEF, netlist, SPEF at SS, TT and FF,
                               Liberty at ss, tt and ff, SDC of func and shift
``ktex_cmap``, ``ktex_lane``   the same for each partition
``tdsensor``                   LEF, Liberty at ss, tt and ff, behavioural model
(each level's folder)          ``LEVEL_spares.txt``, the spare cells, those
                               that an ECO wired marked used
``ktex_top``                   ``ktex_top_eco_changes.tsv``, release 1.3's
                               change log (instance, pin, old net, new net)
(top folder)                   ``manifest.txt``
============================== ==============================================
