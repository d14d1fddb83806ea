Kariba-TEX design plan
======================

Kariba-TEX is the residency-map min-LOD clamp gatherer of the texture
processor, one per shader cluster. It takes a quad of four pixels a cycle
from the LOD unit, looks up the resident minimum level of each pixel's
region in a clamp-map cache, and sends each pixel's bilinear taps, clamped
to that level and reweighted, to texel fetch. It is built in ASAP7 at
1.125 GHz as a top level with two kinds of hardened partition. This
document is the specification of the implementation: its structure,
pipeline, memories, clocks, floorplan and power, and the sizes and margins
derived from them. What is seen at the ports and registers is in the
interface specification.

Levels
------

============================== =========== ====== ================ ==========================================
Level                          Module      Copies Cells (estimate) Holds
============================== =========== ====== ================ ==========================================
top                            ktex_top    1      3,700 own        AHB-Lite registers, crossings, counters,
                                                                   sensor interface, resets, fill buffers;
                                                                   the sensor ``u_sensor``
decoder and cache partition    ktex_cmap   1      27,000           decode, four banks (4 x fakeram_256x64,
                                                                   4 x fakeram7_256x32), 16 MSHRs, fill path
lane partition                 ktex_lane   4      7,800 each       expander, clamp, reweight units, replay
                                                                   queue (2 x fakeregfile_128x64)
============================== =========== ====== ================ ==========================================

The estimates are the trial-synthesis counts at ``REWEIGHT_UNITS`` = 4,
about 62,000 cells over all levels. The first plan gave 12,000, 20,000 and
20,000 cells (about 112,000 in all). The lane came out far smaller than
planned because its reweight products are small. Each of the four units
multiplies a 4-bit probe weight by the 5-bit trilinear factor taken from the
4-bit level fraction, and the anisotropic weights are powers of two, so they
are applied as shifts rather than multiplies.
Nothing was added to reach the planned size.

The measured counts of each synthesis are in the run records.

Pipeline
--------

A quad's four pixels go to the four lanes, pixel i to lane i. On a hit a
pixel passes ten registers from the quad link to its tap port.

======== ===== ==========================================================================
Register Level Work before it
======== ===== ==========================================================================
1        cmap  input register with a two-entry skid; decode in the same cycle (line,
               bank hash, index, tag, merge of equal lines, bank conflicts)
2        cmap  tag and data SRAM read (the SRAM's own address register), or the bank's
               last-line register
3        cmap  valid and tag compare, MSHR compare, min-LOD select, message to lane i
4        lane  input register (the partition crossing)
5, 6     lane  footprint expansion, two probes a cycle
7        lane  bias and clamp of the LOD, level pair, trilinear weights
8        lane  tap coordinates and bilinear fractions; reweight products and their
               carry-save sum
9        lane  running weight sum (16-bit add and last-tap select) and tap format
10       lane  output register at the north edge
======== ===== ==========================================================================

Each lane has ``REWEIGHT_UNITS`` = 4 reweight units, so it issues the four
taps of a trilinear 2:1 anisotropic pixel in one cycle, and the block
issues one quad a cycle: 4 pixels x 1.125 GHz = 4.5 Gpixels/s. With 3 or 2
units the rate falls to 3.375 or 2.25 Gpixels/s, so 4 is kept.

Decoder and cache
~~~~~~~~~~~~~~~~~

Quads are captured into a two-entry skid straight from the pins.
``quad_ready`` is a register decided one cycle ahead. Of the quad on the
pins, the cmap looks only at two flags: two pixels with unequal lines in
the same bank, and a pixel whose ``aniso`` field is 2 or more. A quad with
either flag is never followed at the next edge. A quad without them counts
as one decode cycle and one expander cycle per lane, and the next quad is
offered a slot if the decode backlog, MSHR reservations, replay credits and
lane work counters allow both. In every other cycle the decision comes from
registers, including the exact depth and cost of the quads already in the
skid. Decode sends at most one lookup to each bank a cycle, lowest pixel
first. Each bank reads its tag and data SRAMs unless the index matches its
last read and no fill write, invalidate or core reset has come since. The
SRAMs then still hold that word at their outputs. The next cycle forms the
hit, the min-LOD value and the MSHR join or take into each lane's output
register, with a five-entry FIFO behind it. Misses take the lowest free MSHRs, whose fill requests and
responses run in allocation order. A response is written to its bank in a
free cycle or after 4 cycles and becomes a FILL message, which each lane
receives behind all pixels accepted before the write. A lane's hold stops
admission, and GRANT goes to that lane once its pixels have all been sent.

Lane
~~~~

Each lane takes one message a cycle into its input register (register 4).
FILL and GRANT messages are absorbed there at once, and a PIXEL waits until
the expander is free, so ``pix_ready`` depends on three flip-flops through
one gate. The expander (registers 5 and 6) holds one pixel and steps two
probes a cycle along the anisotropy axis. A missing pixel is issued as
provisional and written to the 128-entry replay queue in the two register
files, whose head sits in flip-flops and is checked against the 16-entry
fill table every cycle. After a GRANT, each resolved head is staged with its
min-LOD and its replay or confirm decision. Register 7 applies bias and
clamp and forms the level pair and trilinear weights. Register 8 forms the
per-level coordinates, the products of probe and trilinear weight and their
carry-save sum; the product is a 4 x 5-bit multiply, because both factors
are small multiples of powers of two. Register 9 keeps the part of 1.0 not
yet issued, and one 10-bit subtraction is all the logic in the loop.
Register 10 drives the port beside a one-entry skid whose fullness stalls
registers 5 to 9, so ``tap_ready`` reaches only the output clock gate and
two valid bits.

Latency budget
~~~~~~~~~~~~~~

The hit latency bound is 15 cycles. Take a quad accepted at edge 0, with
every tap port ready from that edge on. Its pixel in a lane loads into the
expander (register 5) at some edge E, and its first tap is then in register
10 at edge E + 5 and taken at edge E + 6. The stages after the expander
never wait once the tap port is ready. On the bare path E is 4, so the
bound holds exactly when E is at most 9.

The expander takes work in channel order, one expander cycle at a time, so
E is the latest of three times: the edge at which the pixel itself reaches
the expander, the edge by which the work still in the cmap ahead of it has
drained, and the edge by which the work already in the lane has drained.
Each is at most 9.

================================ ====== ==================================================
Term                             Cycles Bounded by
================================ ====== ==================================================
**Own arrival**                  **9**
Registers 1 to 4                 4      the pipeline
Waiting for the previous quad    1      ``quad_ready``: ``backlog_within`` leaves at most
                                        one decode cycle after the next edge, none while
                                        ``steal_risk`` says a forced write may come
Own bank conflicts               3      four lines in one bank, one lookup per bank a
                                        cycle
Forced fill write                1      a write is forced after ``WAIT_LIMIT`` (4) cycles
                                        of waiting, so forced writes are at least 6 cycles
                                        apart and the quad's decode, at most 5 cycles, meets
                                        one
**Work still in the cmap**       **9**
Start of that work               4      every earlier lookup issues by edge 1 (the same
                                        decode rule) and reaches the channel by edge 2
Work                             5      ``CMAP_WORK_LIMIT``
**Work in the lane**             **9**
Stall slip                       1      a stall still set before edge 0 makes an idle
                                        expander load its waiting pixel at edge 1
Work                             8      ``TOTAL_WORK_LIMIT``, which counts the cmap's part
                                        as well
**Replays, confirms and GRANT**  **0**  admission is closed while ``grant_owed`` or the
                                        lane's hold is set, the hold lasts until
                                        ``replays_done`` (no ``busy_resolution``), and a
                                        later GRANT waits for every accepted pixel
                                        (``grant_due``)
**E**                            **9**  the largest of the three
**First tap**                    **15** E + 6
================================ ====== ==================================================

"Work" is counted in expander cycles, one for each pass of two probes:
1, 1, 2, 4 and 8 cycles for ``aniso`` 0 to 4 and above, which assumes two
probes a cycle (``REWEIGHT_UNITS`` = 4). A FILL also counts 1 (``fill_added``),
because it takes a cycle in the channel. Only FILLs written before edge 0 go
ahead of the pixel, since each carries the count of quads accepted up to its
write (``write_boundary``), and admission has counted all of them. GRANT
counts nothing because none can be ahead of a newly accepted pixel.

Admission decides ``quad_ready`` for edge 0 in the cycle before edge -1,
from the channel's registers. It takes a quad only while, in every lane,
the counted work ahead of it is at most 8 cycles and the part still in the
cmap is at most 5, counting a quad accepted at edge -1 as one cycle, since a
wider quad is never followed at once. The lane's ``rel_expand`` pulses reach
the count about three cycles after the expander cycles they report, so the
count can only be too high. The cmap does not know ``CTRL.max_aniso``, so it
counts the uncapped value, and clears a lane's share once it has taken no
pixel and seen no pulse for 4 cycles and ``rel_idle`` says that no new pixel
waits in the lane's input register or expander. Quiet cycles alone are not
enough, because a tap stall stops the expander with a pixel still in it.
Replays and confirms are never counted. A lane keeps its hold, and so
admission closed, until the last of them has left its expander.

The lane's term needs the one cycle in reserve because its reports reach
the cmap too late to show a stall that ends at edge 0. For example, lane 0's
tap port is held and a 16:1 pixel (8 cycles) waits in its input register
with the expander idle. The port reopens at edge 0, the edge at which a quad
is accepted. The stall register is still set in the cycle before, so the
16:1 pixel loads at edge 1 and the new pixel at edge 9, and its first tap is
taken at edge 15 (bench run ``stall_limit``). With one more 1:1 pixel queued,
which a limit of 9 allowed, the new pixel took 16 cycles (``stall_backlog``).

Replay wait
~~~~~~~~~~~

A resolved queue head waits at most 30 cycles for its replay or confirm.
Count from the edge R at which the lane writes the head's FILL into its fill
table to the edge at which the first tap of the replay, or the confirm, is
taken, with every tap port ready from R on. The cmap must first stop
admission and send every accepted pixel ahead of the lane's GRANT, and the
lane finishes its new pixels before it expands the replay.

================================ ====== ==================================================
Term                             Cycles Bounded by
================================ ====== ==================================================
**Hold reaches admission**       **4**
Head register                    1      ``head_valid`` comes two edges after a push, so a
                                        FILL written one edge after its pixel's push
                                        resolves the head one edge late
``rel_hold``                     1      registered from ``head_resolved``
Channel hold                     1      the cmap registers ``rel_hold``, and
                                        ``grant_owed`` follows
Last quad                        1      ``quad_ready`` is a register, so the quad offered
                                        in that cycle is still accepted (edge A)
**Last pixel into the expander** **9**  the hit budget's E: own arrival, work in the cmap
                                        and work in the lane, each at most 9
**Expansion of that pixel**      **8**  admission does not limit the cost of the quad it
                                        takes, so the last pixel can be 16:1, and
                                        ``grant_due`` holds GRANT until it has been sent
**FILLs ahead of GRANT**         **3**  a FILL written from edge A on goes ahead of GRANT
                                        in the channel (``pick_fill`` before
                                        ``load_grant``), at most one every other cycle
**Replay to the tap port**       **6**  registers 5 to 10
**Wait**                         **30** 27 when no FILL is written from edge A until GRANT
================================ ====== ==================================================

With an idle cmap the wait is 14 cycles. A head that resolves while its
lane is still granted keeps the hold and waits only for the replays ahead
of it in the expander and the staged register, 8 cycles each, so at most
22. Other lanes do not lengthen the wait, since each channel sends its own
lane's GRANT. Entries behind the head that are already resolved leave in
the same grant, each after the replays ahead of it.

The bound is derived and not yet reached by a test. A probe bound into the
RTL bench (scratch, not committed) over 760 runs of ``replay``, ``misses``,
``conflicts``, ``mixed``, ``workload``, ``aniso16``, ``invalidate`` and
``backpressure`` with seeds 1 to 100 (1 to 20 for ``backpressure``) saw at
most 25 cycles with every port ready (run 027), with each term of the table
within its figure.

Memories
--------

=================== ===== ===================== ====================================================
Macro               Count Where                 Use
=================== ===== ===================== ====================================================
fakeram_256x64      4     cmap, one per bank    256 lines of eight 4.4 min-LOD values
fakeram7_256x32     4     cmap, one per bank    the tag of each line (19 bits used)
fakeregfile_128x64  8     lane, two per lane    replay queue, 128 entries of 128 bits
=================== ===== ===================== ====================================================

Each macro sits behind a wrapper of ours (``ktex_sram_256x64``,
``ktex_sram_256x32``, ``ktex_rf_128x64``) that gates its clock from the
access enable and holds its enables low in scan shift. The kit's views of
these macros are typical-only, so every timing and power figure that rests
on them is an estimate, and timing carries a 10% derate on them. The
256x32 model is an empty stub and the register file model has the wrong
ports, so we simulate with our own models of all three.

SRAM power
~~~~~~~~~~

The Liberty gives each clock pin 1.345 pJ an edge. A clock pin toggled
every cycle therefore costs 1.345 pJ x 2 x 1.125 GHz = 3.03 mW, which is
over the 3 mW limit of a 256-word SRAM once leakage is added, and a
register file with two clock pins would draw 6.05 mW against its 4 mW. The
wrappers gate each clock pin from its enable, so the power follows the
access rate. A bank is read only when a lookup misses its last-line
register, and the replay register files are idle while lookups hit. In the
workload the data and tag SRAMs of a bank must be read on fewer than about
95% of cycles, and the replay files almost never.

Clocks
------

========== ============ ====================================================
Clock      Frequency    Domain
========== ============ ====================================================
clk_core   1.125 GHz    cmap, lanes, the top's core registers
clk_fab    500 MHz      AHB-Lite slave and registers
clk_sns    100 MHz      sensor and its capture registers
========== ============ ====================================================

The clocks are asynchronous to each other and every crossing uses a
handshake of two-flop synchronizers. The core clock enters at the south
edge and its top-level trunk runs along the horizontal channel to the
lanes' clock pins (south edge centre), the cmap's (north edge centre) and
the top's register groups. The tree is balanced to the lanes' insertion
delay, because the lanes' registers are the last to be clocked and the tap
outputs have only 371 ps of the cycle (888 ps less the 490 ps budget and
27 ps of uncertainty).

Resets
------

Each domain's reset input passes through a two-stage synchronizer on
assertion as well as release. The first synchronized edge closes the
domain's port outputs from registers, and the logic enters reset one edge
later, so no port takes a transfer while the logic behind it is in reset
and no port output changes between clock edges. The partitions receive
the core reset through one more register and use it synchronously,
because no ASAP7 scan flip-flop has an asynchronous reset. In scan mode
the synchronizers are bypassed. Each bypass select is an inverter and an
AO22 cell placed by hand in the RTL and kept through synthesis, so that
with ``scan_mode`` at 0 the raw reset stops at the AO22's own pins. Left to
synthesis, the select was merged into OA222 gates with a redundant
consensus term, through which the raw reset reached the partitions' pins.

The minimum reset length of 40 ns is set by the slowest clock that must see
each reset. A sensor reset must reach the fabric side so that it sends the
sensor configuration again, and a core reset must reach it so that it sends
CTRL again. 40 ns is four ``clk_sns`` cycles, enough for the sensor domain's
two synchronizer stages and its capture registers, and 20 ``clk_fab``
cycles, enough for the fabric side to see either reset.

Configuration, invalidate, event counts and sensor readings cross between
the three clocks through four-phase handshakes: a held data register, a
two-flop request and a two-flop acknowledge. No transfer starts while its
source is in reset, and the 40 ns minimum reset outlasts every far-side
synchronizer. The fabric side sends CTRL and SNS_CTRL again when they are
written and when a far domain leaves reset, and the core keeps the cmap's
``cfg_enable`` low until a configuration has been applied. The sensor's
``en`` and ``trim`` launch on the falling edge of ``clk_sns``, which gives
half a 10 ns cycle of setup and hold against 200 and 100 ps, and readings
are captured on the next rising edge after the strobe. A sequence bit
returned with each reading lets the fabric side drop readings taken before
its last disable reached the sensor. This does not hold across a fabric
reset alone, because the fabric side's bit returns to 0 while the sensor
domain keeps its own. A reading taken before the reset configuration
reached the sensor is then accepted whenever the two bits match, until that
configuration arrives (interface specification, Configuration and
registers).

============ ============ =================================================
From         To           What crosses
============ ============ =================================================
clk_fab      clk_core     CTRL fields and invalidate (13 bits)
clk_core     clk_fab      five event counters and the configured flag
clk_fab      clk_sns      en, trim, restart and sequence
clk_sns      clk_fab      sequence, valid, temperature and droop
clk_core     clk_fab      core running state (two-flop synchronizer)
clk_sns      clk_fab      sensor running state (two-flop synchronizer)
input pins   each domain  the three resets (reset synchronizers)
============ ============ =================================================

Port budgets
------------

The top's budgets are the specification's: 355 ps on the quad link, 490 ps
on the tap ports, 445 ps on the fill ports and 900 ps on AHB-Lite and
``pm_trip``, each counted from the mean clock arrival at the registers. The
partitions' budgets follow from them and from the cmap-to-lane crossing,
which both sides register. The crossing is split by signal, because the
logic at each end differs: the forward pixel channel gives 45% of the cycle
to the cmap's output, 20% to the channel and 35% to the lane's input
register at its pins; ``pix_ready`` leaves two lane registers through one
gate and drives the cmap's 88-bit output load, so it gives the lane 33%,
the channel 17% and the cmap 50%; the release signals are registered at
both ends and split 40/20/40. The fill ports are register to register
through the top's two-entry buffers, so the cycle between them and the cmap
is split in half.

Between a die port and a partition pin the top has only its port buffer,
but the specification's environment drives every input port through a
BUFx2 into 10 fF. At SS that driver takes 38 ps, and the port buffer then
takes 33 to 35 ps because of the slow edge it receives, so a quad input
reaches the cmap's pin about 72 ps after the port budget and ``tap_ready``
reaches a lane's pin about 93 ps after it, with 22 ps in the port-open AND
gate. The partitions' SDCs set a BUFx2 driving cell at their own pins, which
adds only its load-dependent few ps, so the top's share is 70 ps on quad
inputs and 90 ps on ``tap_ready``. An output takes about 50 ps in its port
buffer into the 10 fF. The first budgets allowed 30 ps on inputs, and flat
timing of run 009 missed by 11.5 ps on the quad inputs and 10.7 ps on
``tap2_ready`` once the partitions' boundary wires were counted.

For hold, the quad inputs' least input delay at the cmap is 10 ps. At FF the
outside driver and the port buffer take at least 25 ps, and 15 ps of that
are kept for the flat design's longer clock tree, whose on-chip variation
and later mean move the cmap's capture registers against the reference.

.. csv-table::
   :header: Partition port, Input (ps), Output (ps), Derivation

   "lane ``pix_valid``, ``pix_data``", 577, , cmap 45% + channel 20%
   lane ``pix_ready``, , 595, channel 17% + cmap 50%
   lane ``rel_*``, , 533, channel 20% + cmap 40%
   lane ``tap_*``, 580, 540, "490 + outside driver, port buffer, port-open gate (in); 490 + port buffer (out)"
   cmap ``quad_*``, "425 (least 10)", 405, "355 + outside driver and port buffer (in); 355 + port buffer (out)"
   "cmap ``laneN_pix_valid``, ``laneN_pix_data``", , 488, channel 20% + lane 35%
   cmap ``laneN_pix_ready``, 444, , lane 33% + channel 17%
   cmap ``laneN_rel_*``, 533, , lane 40% + channel 20%
   cmap ``fill_*``, 444, 444, half the cycle to the top's fill buffers
   ``rst_core_n``, 355, , 60% left for the reset tree
   "``cfg_*``, ``evt_*``, ``scan_*``", 444, 444, half the cycle each side

In shift mode every port gets half of the 10 ns period on each side. The
scan ports have no budget in functional mode, where a quarter of the
period is used at the top.

Modes
-----

========== ========= =========== =============================================
Mode       scan_en   scan_mode   Clocks
========== ========= =========== =============================================
func       0         0           as above
shift      1         1           every clock at 100 MHz
========== ========= =========== =============================================

Each level has four scan chains. At the top two chains are on
``clk_core``, one on ``clk_fab`` and one on ``clk_sns``, so no chain
crosses domains, and the partitions' chains pass through, giving 24 in all.
Clock gates are ``ICGx1`` cells with their test enable on ``scan_en``.

Floorplan
---------

Data flows north: quads enter at the south edge into the cmap, the
cmap-to-lane buses cross a 10 um horizontal channel, and the four lanes sit
in a row along the north edge with their tap ports above them. The fill
port, AHB-Lite and the trip flag leave on the west edge from the top's west
region beside the cmap.

Outline
~~~~~~~

The outline is fixed at RTL freeze at **220.644 x 182.250 um (1.21:1),
40,212 um2**. It follows from the partitions' synthesized cell areas at 56%
utilization, as the floorplan scripts compute it:

.. csv-table::
   :header: Item, Lane, Cmap

   "Cells, as their scan twins", 1464.0 um2, 4677.3 um2
   "Cells with 6% for buffers and the tree, at 56%", 2771.1 um2, 8853.4 um2
   "SRAMs with their 2 um halos", 929.5 um2, 6086.7 um2
   Core area needed, 3700.6 um2, 14940.1 um2
   Core width (chosen below), 44.928 um, 191.808 um
   Core height (rounded down to rows of 2.16 um), 82.08 um, 77.76 um
   Die with 1.08 um margins, 47.088 x 84.240 um, 193.968 x 79.920 um

The partitions' widths are the free choice, and we chose them for the
top's aspect. The four lanes stand 57.024 um apart (a 9.936 um channel)
over the cmap, so the row of lanes is 218.16 um wide. The cmap is as wide
as that row less the top's 24 um west region, which holds the top's own
logic (about 900 um2 of cells at half density beside the cmap). With 1 um
sides and one 0.432 um placement step the die is 220.644 um wide. In height
it stacks a 4 um strip for the quad port buffers, the cmap, the 10 um
channel that holds the sensor, a lane and a 4 um strip for the tap port
buffers, 182.250 um in all after rounding to the top's rows. A wider lane
would move the aspect further above 1.2:1, and a narrower one would need a
taller lane, whose replay SRAM stack already fills its height (two 33.6 um
SRAMs with their halos, 75.2 um above the sensor keep-out).

The core heights are rounded down, so that utilization stays at or above
56%: rounded up, both partitions placed at 54.7%. At placement the lane
reads 56.6% and the cmap 57.3%, and routed 59.7% and 63.4%, because
repair and the clock tree add cells beyond the 6% allowance. The die area
of 40,212 um2 is the specification's goal on ``die_area_um2`` from RTL
freeze on.

The sensor sits in the horizontal channel, centred under the channel
between lane 1 and lane 2. Its 4 um halo reaches into the lower corners of
lanes 1 and 2 and the top edge of the cmap, so each lane carries a 6 x 4 um
placement blockage in both lower corners and the cmap a 22 x 4 um one.

In the cmap, each bank is a data SRAM (MY) and a tag SRAM (R0) with their
pin edges facing each other across the bank's lookup logic. In each lane
the two replay SRAMs are stacked along one side edge with their pins
toward the logic. SRAMs stay upright (R0 or MY), because a rotated macro
turns its M4 supply stripes parallel to the M5 straps.

Spare cells
-----------

Kariba-TEX is placed 84 times in the chip, so a functional fix found after
tape-out must be made in metal alone. Every level therefore carries islands
of spare cells, placed and tied before global placement and kept through
every later stage. The fixes that a block like this usually needs are small:
a wrong compare (an XOR and a NAND or NOR), a missing qualifier on an enable
(a NAND and an inverter), a register field or status bit (a flop and a 2:1
mux), or a counter bit (a flop, an XOR and an AND). One island holds enough
for one or two of them.

========================= ========= ========= ==================================
Cell                      Partition Top       Use
========================= ========= ========= ==================================
TIEHIx1, TIELOx1          1 each    1 each    the island's own ties
INVx2                     2         2         inversion, buffering an ECO net
NAND2x1, NOR2x1           2 each    2 each    qualifiers and compares
AOI22x1, OAI22x1          1 each    1 each    two-level logic
XOR2x1                    1         1         compares, counter bits
AO22x1                    1         1         2:1 mux with an inverter
DFFHQNx1                  2         3         register bits
DFFASRHQNx1               1         2         register bits with a reset
Cells in an island        15        17
========================= ========= ========= ==================================

The library has no mux cell, so a mux is an AO22 with one of the inverters
on its select. The design resets synchronously, so most new register bits
use a DFFHQNx1 behind a gate. The DFFASRHQNx1 serves a bit that must clear
with the synchronized reset and has no gate to spare for it. The top's islands
carry more flops because its register file holds the fields and status bits
that a fix most often touches. The top's port rows hold only port buffers
and no register, so their two islands (``spare_p00`` and ``spare_p01``) are
the same mix without the flops and the tie-high, 11 cells.

The number of islands puts the spares at 1 to 2% of the placed standard
cells, and is then chosen so that every register has an island close by. A
fix of a few cells then needs wires of no more than that distance. The routed
counts and distances below are from run 021.

========= ======= ============ ================= ==================== =========================
Level     Islands Spare cells  Routed cells      Reach (plan)         Farthest register
========= ======= ============ ================= ==================== =========================
ktex_lane 10      150          10,522 (1.4%)     20 um                13.5 um
ktex_cmap 36      540          36,695 (1.5%)     20 um                12.9 um
ktex_top  4 + 2   90           5,813 (1.5%)      90 um                84.7 um
========= ======= ============ ================= ==================== =========================

Islands are spread over each level's rows. A first set of points is chosen
by farthest-point selection, and Lloyd's iterations then move each point to
the middle of the rows nearest to it, so that regions get islands in
proportion to their area. Each island's cells are packed on free sites
around its point, within 8 um. Rows shorter than 8 um take no spares, and
no spare lies in a macro halo, a keep-out (the sensor's halo reaches into
the partitions), a placement blockage or the top's horizontal channel, which
is left to the core clock's trunk and the partitions' crossing. At the top
the four full islands lie in the west region with the top's own logic. The
sensor's capture registers stand beside the sensor in the horizontal
channel, about 85 um from the nearest island, which sets the top's reach.

Every input of a spare is tied through its own island's TIELOx1, except the
asynchronous set and reset pins, which go to its TIEHIx1 so that the flop
stays free. An ECO then cuts a tie and adds metal, and moves no cell.
Outputs are left open. The spare flops' clock pins are on ``clk_core``'s
tree, like their neighbours. A tied-off clock would cost no clock power, but
every such flop is then an unclocked register in the timing reports of the
level and of the chip (the first trial with tied clocks showed 30 in the
lane alone), and an ECO flop would need a new clock wire that no tree
balances. On the tree, an ECO flop is timed like its neighbours. The spare
flops are not on a scan chain, because DFFHQNx1 has no scan input and the
chains' lengths are fixed by the released scan plan. A register added by an
ECO is therefore not covered by scan.

Spares are named ``spare_NN_cell_K`` (``spare_pNN_`` in port rows), placed
FIRM, and their instances and tie nets are dont_touch from the grid stage
on, so global and detailed placement, repair, the clock tree, the timing
ECO stage and fill leave them in place. The tree builder connects the spare
flops' clock pins to its leaf nets and changes nothing else on them. With
the spares counted, placed utilization is 57.7% in the lane and 58.2% in
the cmap, above the 56% floor. The outline and partition sizes are as
released.

Power
-----

Partitions have M1 and M2 rails, M5 and M6 straps, and their supply pins on
M6. The top adds M7 straps that drop onto the partitions' M6 straps, and
M8 and M9 straps that carry power only. The static drop limit of 2.5% per
rail is shared out as 0.5% inside each partition and 2.0% at the top,
because the drops of the two levels add.

``VDD_SNS`` comes from one dedicated bump over the sensor and drops to its
pins through via arrays. At 1.5 mA, 2% of 0.7 V allows 14 mV, or 9.3 ohm in
all. The design review found that a stack of single cuts would drop 7.4%,
so each via level uses an array of at least 8 cuts.

Metal-only ECO 1.3
------------------

Release 1.3 adds ``STATUS.trip_seen`` (bit 5), a sticky record of
``pm_trip`` that software clears by writing 1 (interface specification,
Configuration and registers). The chip has already taped out with release
1.2, so the bit is made in metal alone on 1.2's routed top, from the spare
cells that 1.2 placed. The lane and the cmap do not change, and their final
DEF and GDS stay byte-equal to release 1.2's.

The frozen RTL, bench and flow stay as released, so that make rebuilds
release 1.2's top exactly. The build compares its final DEF and GDS (and the
partitions') with the digests of release 1.2 in ``eco/1.3/base.sha256``,
written by ``scripts/layout_digest.py`` from the clean build of commit
``8bc10e5``. The GDS digest leaves out the dates that the writer stamps into
it. The RTL change and the bench's new tests are patches in ``eco/1.3/``,
which make applies to a copy of the sources. That copy is synthesized again
for sign-off's equivalence check, and the ECO's own sign-off configuration
(``signoff/ktex_top_eco13.toml``) has the top's limits and a ``[frozen]``
table against the rebuilt 1.2 layout.

Logic
~~~~~

In the RTL the change is one register and two terms::

  status_write   = write_now & (phase_addr == STATUS)
  trip_seen'     = rst_n & (pm_trip | (trip_seen & ~(status_write & hwdata[5])))
  read_value[5] |= (phase_addr == STATUS) & trip_seen

The register block resets synchronously, like the rest of the design, so
the reset is a gate in front of a DFFHQNx1, and the island's DFFASRHQNx1
flops stay spare. ``pm_trip`` is itself a register, so the bit rises one
``clk_fab`` edge after it. The library has no AND or OR cell among the
spares, so the logic is built from the inverting cells of one island. The
flop's QN output is ``~trip_seen``.

======================== ======== ======================================== ===========================
Cell                     Master   Inputs                                   Output
======================== ======== ======================================== ===========================
``spare_02_nand2x1_0``   NAND2x1  write_now, hwdata[5]                     ``eco_status_clear_n``
``spare_02_nor2x1_0``    NOR2x1   STATUS selected (inverted), the above    ``eco_status_clear``
``spare_02_oai22x1_0``   OAI22x1  ~trip_seen, clear; ~pm_trip, tie low     ``eco_trip_seen_next``
``spare_02_nand2x1_1``   NAND2x1  fabric reset (active low), the above     ``eco_trip_seen_d_n``
``spare_02_invx2_0``     INVx2    the above                                ``eco_trip_seen_d``
``spare_02_dffhqnx1_0``  DFFHQNx1 D = the above, CLK = ``clk_fab`` leaf    ``eco_trip_seen_n``
``spare_02_ao22x1_0``    AO22x1   ~read_value[5] with STATUS selected      ``eco_read_data_n_eco``
                                  (inverted) and with ~trip_seen
======================== ======== ======================================== ===========================

The OAI22 gives ``~((~trip_seen | clear) & ~pm_trip)``, which is
``pm_trip | (trip_seen & ~clear)``; its second B input stays on the tie low.
The AO22 gives ``~read_value[5] & ~(selected & trip_seen)``, the new
inverted bit 5, which replaces the old one at both of its loads: the
OAI22 that drives ``hrdata[5]`` and the OAI22 in front of
``read_hold[5]``. A read in the data phase and the word held after it
therefore both carry the new bit.

Nets tapped and cut
~~~~~~~~~~~~~~~~~~~

The nets were found in release 1.2's routed netlist with
``scripts/eco_nets.py`` (``make eco13-nets``). It gives every register and
input 4,096 random values, evaluates the cells from their Liberty functions,
and lists the nets equal to each wanted function or its complement. Random
values alone prove nothing here: the STATUS decode is true in about 4 of
4,096 patterns. So each match is then evaluated over every value of the
inputs of its cone and of the wanted function (all 1,024 word addresses for
the decode), and ``make eco13-nets`` fails unless every tapped net is proved
that way. Two nets that matched the fabric reset on random values were
refuted by it. Synthesis had already built
the STATUS address decode for the read mux, so no new compare is needed.
Bit 5 of the read data has no net of its own. Its complement is the AND3
``_04191_``, whose only loads are the two OAI22 cells above; with
``read_phase`` at 1 the read mux gives ``hrdata[5]`` as its complement.

==================== ================ ================================= ==============================
Function             Net              Driver                            Used by
==================== ================ ================================= ==============================
STATUS selected, inv ``_01545_``      NAND2 ``_04139_``                 NOR2 and AO22
write_now            ``_02273_``      AND2 ``_04964_``                  NAND2 (clear)
hwdata[5]            ``net96``        input buffer ``input96``          NAND2 (clear)
~pm_trip             ``_00962_``      QN of ``u_regs.pm_trip``          OAI22
fabric reset         ``net1764``      ``rebuffer1764``, a copy of the    NAND2 (reset)
                                      reset bypass mux ``u_fab_reset``
~read_value[5]       ``_01592_``      AND3 ``_04191_``                  AO22 (cut from its old loads)
==================== ================ ================================= ==============================

The ECO cuts ``_01592_`` from ``_04192_/A1`` and ``_05091_/A2``, cuts 15
inputs of the seven used cells from ``spare_02_tie_low`` (2, 2, 3, 2, 1, 1
and 4 in the order of the table), and cuts the spare flop's clock pin from
``clknet_leaf_17_clk_core``. The OAI22's B2 is the one input of a used cell
that stays on the tie. Every other input of the island stays on its tie,
and every cut input is joined to a driven net in the same step, so no input
is left floating. The script (``eco/1.3/eco.tcl``) looks each net up at a
named pin, logs every change (instance, pin, old net, new net), and stops if
any input of a used cell but that B2 is still on one of the island's ties.

Island, clock and wire
~~~~~~~~~~~~~~~~~~~~~~

The script takes the island with the least wire to the six drivers and the
two moved loads. ``spare_02`` (x 12 to 14 um, y 82 to 85 um) is 113.8 um from
them in all, against 201.9 um for ``spare_00`` and more for the others. It is
about 7 um from ``u_regs.pm_trip`` and 17 um from the read mux. The routed
wire of the touched nets grows by 33 um in all (the inverted read bit now
runs by way of the island). After the ECO the island still has one INVx2,
one NOR2x1, the AOI22x1, the XOR2x1, two DFFHQNx1, both DFFASRHQNx1 and its
ties, enough for one more small fix. The other three full islands and the
two port-row islands are untouched.

The spare flop's clock pin moves from ``clk_core``'s leaf to the nearest
leaf of ``clk_fab``, ``clknet_leaf_4_port_clk_fab``, whose buffer is 3.7 um
away and which already clocks register bits of ``u_regs``. The leaf of
``u_regs.pm_trip`` (leaf 5) is 7 um further. On the extracted layout the new
register's clock arrives within 1.4 ps of every register it talks to
(``pm_trip``, ``read_hold[5]``, ``write_phase``, ``phase_addr`` and the
fabric reset's ``u_fab_reset.running``) at both corners, so the move adds no
skew worth a margin. The leaf is driven from ``clk_fab``'s root by buffers
alone, with no clock gate, so the register samples every cycle. The shortest
path into it, from ``pm_trip`` through the OAI22, NAND2 and INVx2, holds by
40 ps at FF, and the shortest out of it, through the AO22 and the OAI22 into
``read_hold[5]``, by 36 ps. The extra load on ``clk_fab``'s leaf is one clock
pin and 1.4 um of wire, and ``clk_core``'s leaf loses one pin; the ECO's
timing report gives both leaves' sink arrivals before and after.

Every register's bit 5 of the read data now passes one more cell (the AO22)
and runs by way of the island, about 26 um more wire, on its way to
``hrdata[5]`` and ``read_hold[5]``. Those paths had several hundred ps of
slack at SS in release 1.2, and the report gives their slack before and
after.

The new register is not on a scan chain, like every spare flop. It is
clocked in shift mode, so its value at capture follows the shifted values of
``pm_trip``, and it feeds ``read_hold[5]`` and ``hrdata[5]``. Test patterns
made for release 1.2 would expect bit 5 of a STATUS read to be 0, so the
patterns must be made again on release 1.3's netlist with this register as
a non-scan cell (integration notes, Test).

Routing
~~~~~~~

Only the nets whose pins changed are routed again: the five tapped nets,
``_01592_``, the seven new nets, the clock leaves of both domains and the
island's tie-low net, 16 in all. In the first build the detailed router
also moved the wire of one untouched neighbour (``_03708_``) to clear an M2
spacing conflict with the new wires, so sign-off's frozen check counts 17
rerouted nets. The script starts an incremental global
route, makes the changes, takes up each touched net's wires, ends the
incremental route and runs detailed routing, which leaves every other wire
as it was. If the router stops with DRT-1231 (a pin with no access point) on
a net that the ECO did not touch, the script takes up that net's wires too
and routes again, at most twice. The layout is then written as the
``6_1_fill`` database of the flow variant ``eco13``, and the flow's own final
report and GDS stages write the DEF, netlist, SPEF and GDS from it. A later
ECO starts from that database the same way.

Targets of the ECO: no cell added, removed, resized or moved (sign-off's
``frozen`` figures), base layers, ports, pins, pin order and outline
unchanged, and setup and hold at the top and in flat timing at least as good
as release 1.2's, or each loss explained by its path.
