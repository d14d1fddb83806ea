Kariba-TEX interface specification
==================================

Kariba-TEX takes quads of four pixels from the LOD unit, looks up each
pixel's residency region in the clamp-map cache, and sends each pixel's
bilinear taps, clamped to the resident level and reweighted, to texel fetch.
This document gives everything that can be seen at the ports and registers,
with enough detail to verify the block from it. The numbers here are the
ones the testbench and the reference model use.

All core-domain ports are sampled on the rising edge of ``clk_core``. A
transfer on a valid/ready port happens at a rising edge where both valid and
ready are 1. Bit 0 is the least significant bit of every field.

Ports of the top level
----------------------

=================== ===== ======= ========== ==========================================
Port                Dir   Width   Clock      Use
=================== ===== ======= ========== ==========================================
``clk_core``        in    1                  core clock, 1.125 GHz
``clk_fab``         in    1                  fabric clock, 500 MHz
``clk_sns``         in    1                  sensor reference clock, 100 MHz
``rst_core_n``      in    1       async      core reset, active low
``rst_fab_n``       in    1       async      fabric reset, active low
``rst_sns_n``       in    1       async      sensor reset, active low
``quad_valid``      in    1       clk_core   quad link
``quad_data``       in    512     clk_core   four pixel records, pixel i in bits 128i+127:128i
``quad_ready``      out   1       clk_core   quad link
``tapN_valid``      out   1       clk_core   tap port of lane N (N = 0 to 3)
``tapN_data``       out   192     clk_core   four tap slots, slot s in bits 48s+47:48s
``tapN_ready``      in    1       clk_core   tap port of lane N
``fill_req_valid``  out   1       clk_core   fill request
``fill_req_data``   out   64      clk_core   fill request
``fill_req_ready``  in    1       clk_core   fill request
``fill_rsp_valid``  in    1       clk_core   fill response
``fill_rsp_data``   in    64      clk_core   fill response (one clamp-map line)
``fill_rsp_ready``  out   1       clk_core   fill response
``hsel``            in    1       clk_fab    AHB-Lite slave select
``haddr``           in    12      clk_fab    AHB-Lite address
``htrans``          in    2       clk_fab    AHB-Lite transfer type
``hwrite``          in    1       clk_fab    AHB-Lite write
``hsize``           in    3       clk_fab    AHB-Lite size
``hwdata``          in    32      clk_fab    AHB-Lite write data
``hready``          in    1       clk_fab    AHB-Lite ready in
``hreadyout``       out   1       clk_fab    AHB-Lite ready out
``hresp``           out   1       clk_fab    AHB-Lite response, always 0 (OKAY)
``hrdata``          out   32      clk_fab    AHB-Lite read data
``pm_trip``         out   1       clk_fab    thermal trip flag to the power manager
``scan_en``         in    1                  scan shift enable
``scan_mode``       in    1                  scan test mode
``scan_in``         in    24                 scan chain inputs
``scan_out``        out   24                 scan chain outputs
=================== ===== ======= ========== ==========================================

The supplies are ``VDD``, ``VSS`` and ``VDD_SNS`` (the sensor's own 0.7 V).
``scan_en`` and ``scan_mode`` are 0 in functional operation.

Pixel record
------------

A quad holds four 128-bit pixel records. Pixel i of a quad always goes to
lane i. Coordinates are unsigned fixed point with 4 fraction bits (12.4) in
level-0 texel units, and the axis step is a signed value in the same units.

========= ====== ====================================================
Bits      Field  Meaning
========= ====== ====================================================
15:0      u      horizontal coordinate, 12.4
31:16     v      vertical coordinate, 12.4
47:32     du     anisotropy axis step per probe, signed, 12.4
63:48     dv     anisotropy axis step per probe, signed, 12.4
71:64     lod    level of detail, unsigned 4.4
74:72     aniso  log2 of the probe count; 5 to 7 are taken as 4
75        tri    trilinear filtering enabled
95:76     \-     reserved, ignored
127:96    region residency-map region address (32 bits)
========= ====== ====================================================

Tap
---

A tap is one bilinear sample at one level. Each lane issues up to four taps a
cycle, one in each slot of its 192-bit port. Slots are filled from slot 0
upwards, and a slot whose valid bit is 0 carries no tap.

========= ====== =================================================================
Bits      Field  Meaning
========= ====== =================================================================
9:0       weight tap weight, unsigned 1.9 (512 is 1.0)
13:10     vfrac  vertical bilinear fraction, 4 bits
17:14     ufrac  horizontal bilinear fraction, 4 bits
28:18     vint   vertical texel index at the tap's level, 11 bits
39:29     uint   horizontal texel index at the tap's level, 11 bits
43:40     level  mip level, 0 to 15
44        last   last tap of this issue of the pixel
46:45     kind   0 final, 1 provisional, 2 replay, 3 confirm
47        valid  the slot holds a tap
========= ====== =================================================================

``tapN_valid`` is 1 when at least one slot holds a tap. Taps of one pixel
issue in order over one or more cycles, and one pixel's taps never share a
cycle with another pixel's.

While ``tapN_valid`` is 0, ``tapN_data`` keeps the value it had at the
previous edge, which is the last beat the port offered. After a core reset
it keeps the value it has at the edge at which the lanes leave reset (see
Resets) until the first beat. That value itself is not defined.

Tap generation
--------------

The lane computes every tap from the pixel record, the configuration and,
on a hit or a replay, the region's min-LOD value ``minlod`` (4.4). All
arithmetic below is exact integer arithmetic on the stated widths, and
"mod" wraps.

1. Biased level: ``lodb = lod + cfg_lod_bias`` (bias signed 4.4), saturated
   to 0 to 255.
2. Clamped level: for a final or replay issue with clamping enabled
   (``CTRL.clamp_en`` = 1), ``lodc = max(lodb, minlod)``. For a provisional
   issue, or with clamping disabled, ``lodc = lodb``.
3. Level pair: ``L0 = lodc[7:4]`` and ``f = lodc[3:0]``. The pixel is
   trilinear when ``tri`` = 1, ``f`` is not 0 and ``L0`` is below 15. A
   trilinear pixel samples ``L0`` with weight ``wt0 = (16 - f) * 2048`` and
   ``L1 = L0 + 1`` with ``wt1 = f * 2048``. Any other pixel samples ``L0``
   alone with ``wt0 = 32768``. Weights here are unsigned 1.15.
4. Probes: ``a = min(aniso, CTRL.max_aniso, 4)`` and ``N = 2^a``. Probe k
   (0 to N-1) lies at ``uk = (u + ((2k + 1 - N) * du) >>> 1) mod 2^16``, and
   likewise ``vk``; the product is signed and ``>>>`` is an arithmetic shift.
5. Probe weight: ``tk = N - |2k + 1 - N|``. ``wa = 32768`` when N is 1, and
   ``wa = tk * 2^(16 - 2a)`` otherwise (1.15; the probe weights of a pixel add
   up to 1.0).
6. Tap coordinates at level L: ``ut = ((uk >> L) - 8) mod 2^16``, so the
   sample point is moved back half a texel. ``uint = ut[14:4]`` and
   ``ufrac = ut[3:0]``, and likewise for v.
7. Raw weight: ``p = (wa * wt) >> 15``, 16 bits, and ``w = p[15:6]``.
8. Order: taps issue probe by probe in increasing k, and within a probe L0
   before L1. A lane with ``REWEIGHT_UNITS`` = 4 takes two probes a cycle,
   so a cycle carries the taps of probes 2j and 2j+1. With
   ``REWEIGHT_UNITS`` = 2 a lane takes one probe a cycle and pulses
   ``rel_expand`` once a probe. The cmap's work count assumes 4, the value
   that ``ktex_top`` uses.
9. Weight normalization: every tap but the last of an issue carries ``w``.
   The last carries ``512`` less the sum of the others' weights in that
   issue, so the weights of every issue add up to exactly 1.0.

A confirm is one tap in slot 0 with kind 3, ``last`` = 1, and every other
field 0.

Hits, misses, replays and confirms
----------------------------------

On a hit the lane issues the pixel's taps with kind 0, clamped to the
region's min-LOD. On a miss it issues the taps at once with kind 1
(provisional), unclamped, and keeps the pixel in its replay queue. When the
region's line arrives, the pixel is resolved: if the clamp raises its level
(clamping enabled and ``minlod > lodb``) the lane re-issues all the pixel's
taps at the clamped level with kind 2 (replay); otherwise it issues a single
confirm (kind 3). Each lane resolves its provisional pixels in the order it
issued them, so texel fetch can pair each replay or confirm with the oldest
unresolved provisional pixel of that lane. Final taps of later hits are not
held back by unresolved pixels, so replays and confirms can come after the
final taps of later pixels.

Every pixel therefore produces, per lane: exactly one issue of kind 0, or one
issue of kind 1 followed later by exactly one replay issue or one confirm.

Latency and throughput
----------------------

Latency is counted in ``clk_core`` rising edges from the edge that accepts
the quad to the edge at which the pixel's first tap is taken by texel fetch.
With every tap port ready, each pixel of a quad whose lookups all hit has a
latency of at most 15, whatever traffic went before. The path itself is 10;
the rest covers waiting for earlier quads, bank conflicts within the quad, a
fill write and expansion backlog (see the plan).

With no fill outstanding, no replay pending, tap ports ready, every pixel at
most 2:1 anisotropic (``aniso`` at most 1), and the distinct lines of each
quad in distinct banks, ``quad_ready`` stays 1 and one quad is accepted every
cycle. That is 4 pixels a cycle, 4.5 Gpixels/s at 1.125 GHz.

``quad_ready`` is 0 at the edge after the acceptance of a quad that has two
distinct lines in one bank or a pixel with ``aniso`` of 2 or more, so such a
quad is never followed at once. Otherwise ``quad_ready`` also falls while
decode is behind, while fewer than four MSHRs or any lane's replay credit
cannot be reserved, while a lane's queued expander work is too large, while
a lane holds for replays, and while the core is not configured.

MSHR reservations
~~~~~~~~~~~~~~~~~

Admission counts the MSHRs that are free and not reserved. A quad accepted
at edge a reserves four of them from edge a+1. At edge a+2 it returns the
reservations that it does not use, one for each pixel that repeats the line
of a lower pixel and one for each of its lines that hits or joins a pending
MSHR. Each remaining line takes an MSHR. If F(e) is the count after edge e,
the next quad may be accepted after edge e only if F(e) is at least 4, or
at least 8 when a quad is accepted at edge e itself.

Other limits and freed MSHRs can delay this. Starting from an idle block
(nothing in flight and every MSHR free) the rule is exact as long as these
conditions hold:

- no fill response has been taken and no invalidate written,
- every tap port has been ready,
- every quad accepted is at most 2:1 anisotropic and has its distinct lines
  in distinct banks,
- every lane holds fewer than 100 pixels that wait for their first issue or
  their resolution.

``quad_ready`` is then 1 after edge e exactly when the count allows a quad.
For example, with nine MSHRs taken and the fills held, a quad of one hit and
three new lines accepted at edge a leaves 3 after edge a+1, so
``quad_ready`` is 0. Its hit returns a reservation at edge a+2, which makes
the count 4, and ``quad_ready`` is 1 after that edge.

Decode backlog
~~~~~~~~~~~~~~

The cmap holds at most two accepted quads that have not finished decode and
decodes the older one, the head, from the cycle after its acceptance. A quad
needs as many decode cycles as the largest number of its distinct lines in
one bank. Admission counts the head's cycles down by one in every decode
cycle except one with a forced fill write, whether or not that write takes a
bank the head needs. The head leaves as soon as its last lookup issues, so
the count can stay above the cycles really left.

Fill responses reach the cmap through a two-entry buffer at the top. A
response taken at the port at edge e passes to the cmap at the first later
edge at which it is the oldest in the buffer and no response waited in the
cmap during the cycle before. It waits in the cmap from the next cycle until
its write, and every cycle in which the head still has a lookup for its bank
counts as a cycle waited. Its write is forced once it has waited 4 cycles
(see Fill requests and responses).

Let B be the count after a cycle: the head's remaining count less that
cycle, plus the cycles of the second quad, or 0 when no quad is held. A
response that has waited 2 or 3 cycles is at risk, because its forced write
can fall in either of the next two cycles. ``quad_ready`` is 0 after edge e
whenever B of the cycle before e is above a limit of 2, less 1 if a quad is
accepted at e and less 1 if a response is at risk in that cycle. The quad
accepted at e is not part of B. This holds under any traffic.

For example, a quad with three lines in bank 1 accepted at edge a gives
B = 2 in its first decode cycle and B = 1 in its second. If a response for
bank 1 has waited 2 cycles when that second cycle begins and another quad is
accepted at edge a+2, the limit is 0, so ``quad_ready`` is 0 after edge a+2.

Clamp-map cache
---------------

A pixel's region address ``region`` selects a line and a word:
``line = region[31:3]`` (29 bits) and ``word = region[2:0]``. A line holds
eight 4.4 min-LOD values, value j in bits 8j+7:8j. The line's bank is
``bank = line[1:0] ^ line[3:2] ^ line[5:4] ^ line[7:6] ^ line[9:8]``, its
index within the bank is ``line[9:2]``, and its tag is ``line[28:10]``.

Each bank is direct-mapped with 256 lines and is read-only: a line is only
written by a fill. Lines are valid only after a fill, and every valid bit is
cleared by a core reset and by an invalidate.

Lookups
~~~~~~~

Pixels of one quad that share a line share one lookup. Lookups of different
banks go in the same cycle. Lookups of one bank go one a cycle, in the order
of the lowest-numbered pixel of each. A lookup hits when the line's valid bit
is set and the stored tag equals the line's tag.

Misses and MSHRs
~~~~~~~~~~~~~~~~

There are 16 miss status holding registers (MSHRs), numbered 0 to 15. An MSHR
is free, pending (a fill is requested and not yet written) or filled (written,
waiting for every lane's release). A missing lookup joins a pending MSHR of
the same line that is open to joins; otherwise it takes the lowest-numbered
free MSHR and a fill request is queued. An invalidate closes every pending
MSHR to joins, so that a lookup after an invalidate never uses data requested
before it.

Fill requests and responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fill requests leave on ``fill_req_*`` in the order the MSHRs were taken.
Responses must return on ``fill_rsp_*`` in request order, one for each
request, each holding the requested line's eight values.

=================== ========== ===============================
Request bits        Field      Meaning
=================== ========== ===============================
28:0                line       line address
31:29               \-         0
35:32               mshr       MSHR number, for tracing only
63:36               \-         0
=================== ========== ===============================

A response is written into its bank in a cycle in which no lookup needs that
bank, or after it has waited 4 cycles, in which case it takes the bank and
lookups of that bank wait one cycle. ``fill_rsp_ready`` is 0 while a
received response waits. The write sets the line's valid bit, unless its MSHR
was closed by an invalidate; then the line stays invalid. After the write the
line's value reaches each lane behind every pixel whose lookup read the bank
before the write. Later lookups of the line hit (if the line is valid), and no
later lookup joins that MSHR.

Misses found in the same cycle take MSHRs, and issue their requests, in the
order of their lowest pixel. A join is decided when the lookup's tag is
compared, by the MSHR's state at that moment. The cmap sends at most one
fill request and takes at most one fill response every two cycles. FILL(m)
is sent behind every pixel of every quad accepted up to the write, which
includes every pixel whose lookup read the bank before it.

A lookup samples the valid bit with its tag and data, so an invalidate in
the same cycle does not change its result. An invalidate closes every MSHR
that is pending at the end of its cycle, including one taken in that cycle.
A fill for a closed MSHR still writes the line, with the valid bit clear.
Each lane's output FIFO in the cmap keeps room for one FILL for each MSHR
and one GRANT, so neither ever waits for room, and decode issues a lookup
only when each lane it feeds has a free pixel slot.

The fill responder outside the block must be reset with ``rst_core_n``. A
response to a request made before a core reset would otherwise be written
for a reused MSHR.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================ ======================================================
Case                                         Outcome
============================================ ======================================================
Two pixels of one quad, same line            One lookup; both get the same hit or MSHR
Two quads, same line, second looks up        The second joins the first's MSHR while it is pending
before the fill is written                   and open
Lookup after the fill is written             Hits; never joins the MSHR
Two lines of one quad in one bank            Serialized, one cycle each, lowest pixel first
Fill write against a lookup of that bank     Lookup first, unless the fill has waited 4 cycles
Invalidate against a pending fill            Waiting pixels still get that fill; the line is not
                                             made valid, and later misses take a new MSHR
Invalidate against a lookup in flight        A lookup that read the bank before the invalidate
                                             keeps its result; later lookups miss
Release of an MSHR against its reuse         Reused only after all four lanes have released it
Replay against new pixels in one lane        See the replay rules below; order between lanes is free
Register write against the same register's   The last written value always reaches the core;
transfer to the core in flight               intermediate values may be skipped
Two invalidate writes while one is in        Merged into one invalidate
flight to the core
============================================ ======================================================

Lane channels
-------------

Inside the block the cmap and each lane are joined by an ordered valid/ready
channel ``pix_*`` of 88 bits (cmap to lane) and release signals ``rel_*``
(lane to cmap). Although internal, the formats are part of this
specification because the partitions are delivered separately.

====== ======================================================================
Kind   Message (bits 1:0 give the kind)
====== ======================================================================
1      PIXEL: 17:2 u, 33:18 v, 49:34 du, 65:50 dv, 73:66 lod, 76:74 aniso,
       77 tri, 78 hit; on a hit 86:79 minlod; on a miss 82:79 mshr and
       85:83 word; other bits 0
2      FILL: 5:2 mshr, 69:6 the line's 64 bits; other bits 0
3      GRANT: no payload; the cmap has stopped accepting quads and every
       pixel accepted before it has been sent to this lane
====== ======================================================================

=============== ===== =====================================================
Signal          Width Meaning
=============== ===== =====================================================
``rel_valid``   1     one-cycle pulse: the lane releases MSHR ``rel_mshr``
``rel_mshr``    4     the MSHR released
``rel_credit``  1     one-cycle pulse: one replay-queue entry was freed
``rel_hold``    1     level: the lane has a resolved pixel waiting to replay
``rel_expand``  1     one-cycle pulse: the expander spent a cycle on a new pixel
``rel_idle``    1     level: no new pixel waits in the input register or is
                      in the expander; 1 in reset
=============== ===== =====================================================

The release signals come from registers, one cycle after the event in the
lane. A lane pops its queue head (and pulses ``rel_credit``) when the head
is staged for its replay or confirm, and drops ``rel_hold`` once the last
granted replay or confirm has left its expander. A GRANT that finds no
resolved head ends the grant at once.

The cmap keeps, for each lane, the expander cycles of the new pixels it has
sent that the lane has not yet spent. It adds each pixel's cycles when the
lane takes it and subtracts one for each ``rel_expand`` pulse. When a lane
has taken no pixel and sent no pulse for 4 cycles and ``rel_idle`` is 1, the
cmap clears the count, which also drops what it counted for pixels that
``CTRL.max_aniso`` caps. Without ``rel_idle`` a tap stall, which stops the
pulses while the expander still holds a pixel, would clear work that is
still queued. Replays and confirms are not counted. Admission stays closed
while a lane holds, and the hold lasts until they have left the expander,
so the count is complete whenever admission is open.

A FILL counts one cycle until the lane takes it. A quad is admitted only
while, in every lane, the count ahead of it is at most 8 cycles and its part
still in the cmap at most 5. The latency budget leaves 9, and the limit keeps
one in reserve because a lane whose tap port reopens at the acceptance edge
starts its expander one edge later, which its reports show too late (see
the plan, "Latency budget").

Replay queue, credits and release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a 128-entry replay queue. The cmap holds 128 credits for each
lane, reserves one for each lane when it accepts a quad, keeps it when that
lane's pixel misses, returns it when the pixel hits, and regains one on each
``rel_credit``.

Each lane keeps a 16-entry fill table and, for each MSHR, a count of pixels
that refer to it, from the lane's input register up to the read of their
queue entry. FILL(m) fills table entry m. A lane releases MSHR m once FILL(m)
has arrived and its count for m is 0, and then clears entry m. The queue head
is resolved once its MSHR's entry is filled.

Replay rules
~~~~~~~~~~~~

New pixels always take the expander first, so accepted pixels are never held
up by replays. A lane whose queue head is resolved raises ``rel_hold``. The
cmap then stops accepting quads, lets every accepted pixel through, and sends
GRANT to each holding lane behind that lane's last pixel. On GRANT the lane
issues replays and confirms for its resolved queue entries in order, until
the head is unresolved or the queue is empty, and drops ``rel_hold`` when
the last of them has left its expander.
The cmap accepts quads again once no lane holds, and hits never wait for a
replay. With every tap port ready from the edge at which a lane writes its
queue head's FILL into the fill table, the head's replay or confirm has its
first tap taken at most 30 ``clk_core`` cycles after that edge, whatever the
traffic, unless a core reset comes between (plan, Replay wait). A head that
resolves while its lane is granted takes at most 22.

Configuration and registers
---------------------------

The AHB-Lite slave runs on ``clk_fab`` and answers every transfer with zero
wait states and ``hresp`` = 0. The slave decodes ``haddr[11:2]`` and ignores
``haddr[1:0]`` and ``hsize``, so every access reads or writes a whole
register (a byte write to 0x005 writes ``CTRL``). Writes to read-only
addresses and all access to unmapped addresses are ignored, and unmapped
addresses read 0. Bits outside the listed fields read 0 and ignore writes.

======== ============= ==== ======== =====================================================
Address  Name          Type Reset    Fields
======== ============= ==== ======== =====================================================
0x000    ID            RO   4B544558 constant
0x004    CTRL          RW   00000041 0 clamp_en; 6:4 max_aniso; 15:8 lod_bias (signed 4.4)
0x008    INVALIDATE    RW   00000000 write 1 to bit 0 to invalidate the cache; reads 1
                                     while an invalidate is on its way to the core
0x00C    STATUS        RO   \-       0 core configured; 1 core in reset; 2 sensor in reset;
                                     3 reading valid; 4 trip; 5 trip seen (W1C, reset 0,
                                     from release 1.3)
0x010    SNS_CTRL      RW   00002000 0 en; 13:8 trim
0x014    SNS_TEMP      RO   0        11:0 temperature code; 31 valid
0x018    SNS_DROOP     RO   0        7:0 droop code; 31 valid
0x01C    TRIP_LEVEL    RW   00000FFF 11:0 temperature code at which ``pm_trip`` sets
0x020    QUADS         RO   0        quads accepted
0x024    MISSES        RO   0        missing lookups that took a new MSHR
0x028    FILLS         RO   0        fills written
0x02C    REPLAYS       RO   0        replay issues, all lanes
0x030    CONFIRMS      RO   0        confirms, all lanes
======== ============= ==== ======== =====================================================

The event counters count in the core domain, are cleared by a core reset,
wrap at 2^32, and are copied to the fabric domain continuously, so a read
returns a value at most a few microseconds old. The sensor readings hold the
last strobed value. ``pm_trip`` is 1 while the reading is valid and the
temperature code is at or above ``TRIP_LEVEL``. ``pm_trip`` changes at the
``clk_fab`` edge at which the reading or ``TRIP_LEVEL`` that moves it is
registered.

From release 1.3, ``STATUS`` bit 5 (``trip_seen``) keeps a trip that was
shorter than the polling interval. It is a register on ``clk_fab`` that
samples ``pm_trip``, so it rises at the first rising edge of ``clk_fab``
after the one at which ``pm_trip`` rose, and a read then shows ``pm_trip``
one cycle before ``trip_seen``. It holds 1 after ``pm_trip`` falls, until a
write to ``STATUS`` with bit 5 = 1 clears it at the edge that ends the
write's data phase. If ``pm_trip`` is 1 during that data phase, the bit
stays 1, because a set wins over a clear. A write with bit 5 = 0, and a
write to any other address, leave it as it is, and the other bits of
``STATUS`` stay read-only. A read returns the value that the bit holds
during the read's data phase, so a rise at the edge that ends the data phase
shows in the next read, and a read right after a clearing write returns 0
unless a trip set the bit again. Only ``rst_fab_n`` clears the bit, when the
fabric logic enters reset (see Resets). The sensor and core resets leave it,
because it records a trip that has happened; the reading's valid bit, and
with it ``pm_trip``, already drop on a sensor reset.

A reading is valid from the first strobe after the sensor was enabled. It
becomes invalid when ``SNS_CTRL.en`` is written 0 (at once in the fabric
domain) and when the sensor domain is reset. After a fabric reset alone, a
reading that the sensor made before the reset configuration reached it can
still show as valid for up to 80 ``clk_fab`` cycles after ``rst_fab_n``
rises.

Configuration reaches the core (CTRL and invalidate) and the sensor
(SNS_CTRL) through handshake synchronizers. The core applies ``CTRL`` to all
four lanes in the same cycle. A ``CTRL`` write is applied in the core within
16 ``clk_fab`` cycles after its data phase ends. Software must change
``CTRL`` only while no quad is in flight and no provisional pixel is
unresolved. A lane reads the fields at more than one stage, so a change with
pixels in flight can give a pixel a mix of old and new values.

Sensor
------

The sensor ``tdsensor`` returns a 12-bit temperature code and an 8-bit droop
code with a strobe, 400 ps after a rising edge of ``clk_sns``, while enabled.
It takes ``en`` and ``trim`` with 200 ps setup and 100 ps hold; both are
launched on the falling edge of ``clk_sns``. The readings are captured on
the rising edge of ``clk_sns`` after the strobe.

Resets
------

Each domain has its own active-low reset input. A reset may be asserted and
released at any time, with every clock running, and must be held low for at
least 40 ns, which is 4 cycles of ``clk_sns``, 20 of ``clk_fab`` and 45 of
``clk_core``. All three may be asserted together or in any order.

Each reset is taken into its domain through a two-stage synchronizer, on
assertion as well as on release. In the first two edges of that domain's
clock after the input falls, the domain's port ready and valid outputs
(``quad_ready``, ``tapN_valid``, ``fill_req_valid``, ``fill_rsp_ready`` for
the core; ``hreadyout`` for the fabric) are driven to 0 from registers, and
only after that does the domain's logic enter reset. So no port takes a
transfer while the logic behind it is in reset, and every port output
changes only after a clock edge. On release, the logic leaves reset first and
the ports open after it. The cmap and lanes leave reset at the third rising
edge of ``clk_core`` after ``rst_core_n`` rises, and the core ports open at
the fourth. A transfer accepted before the ports closed is lost with the rest
of the domain's state.

After ``rst_fab_n`` rises, no transfer to the block may start before
``hreadyout`` is 1, which it is from the fourth rising edge of ``clk_fab``
(the address phase sampled at the fifth edge or later). An earlier transfer
is ignored and ends with OKAY.

================ ================================================================
Reset alone      What it does
================ ================================================================
``rst_core_n``   Clears the cmap and lanes: valid bits, MSHRs, credits, replay
                 queues, pipelines and event counters. Pixels in flight and
                 outstanding fills are lost. ``quad_ready`` stays 0 after the
                 reset until the fabric side has sent the configuration again
                 and the core has applied it. ``STATUS.trip_seen`` keeps its
                 value.
``rst_fab_n``    Returns every register to its reset value and sends the reset
                 configuration to the core and the sensor domain. ``hreadyout``
                 is 0 during the reset. The core keeps its cache contents. It
                 stays configured and keeps its counts, and ``quad_ready`` does
                 not fall. ``STATUS`` bit 0 and the event counters read 0 until
                 the core's next copy arrives, within 16 ``clk_fab`` cycles
                 after ``rst_fab_n`` rises. An invalidate that has not reached
                 the core may be lost.
``rst_sns_n``    Clears the sensor capture registers and the reading's valid
                 bit. The fabric side sends the sensor configuration again
                 when the reset ends. ``STATUS.trip_seen`` keeps its value.
================ ================================================================

After a core reset the core is not configured (``STATUS`` bit 0 is 0) and
``quad_ready`` is 0 until the configuration arrives; this takes about 10
``clk_fab`` cycles after the reset ends.

Scan
----

In shift mode (``scan_en`` = 1, ``scan_mode`` = 1) every clock runs at
100 MHz and the 24 chains shift one bit a cycle. Chains 3:0 run through the
cmap, 4N+7:4N+4 through lane N, 21:20 through the top's ``clk_core``
registers, 22 through its ``clk_fab`` registers and 23 through its
``clk_sns`` registers. While ``scan_en`` is 1 no SRAM is written or read.
In scan mode the reset synchronizers are bypassed, so the reset inputs act
directly. Shifting overwrites every register, pixels and work counts in
flight included, so all three resets must be asserted after scan mode is
left and before quads are sent again.

Partition ports
---------------

The partitions are hardened and delivered separately, so their ports are
fixed here. Every partition port is on ``clk_core``. ``rst_core_n`` of a
partition is the top's synchronized core reset, registered once at the top,
and acts synchronously. ``scan_out`` is tied to 0 in the RTL and driven by
the chains once they are stitched.

``ktex_lane`` (parameter ``REWEIGHT_UNITS``, 4 in ``ktex_top``, or 2 as Tap generation step 8 describes):

===================== ===== ===== ==================================================
Port                  Dir   Width Use
===================== ===== ===== ==================================================
``clk_core``          in    1     clock
``rst_core_n``        in    1     synchronous reset, active low
``pix_valid``         in    1     channel from the cmap
``pix_ready``         out   1     channel from the cmap
``pix_data``          in    88    channel from the cmap
``rel_valid``         out   1     MSHR release pulse
``rel_mshr``          out   4     MSHR released
``rel_credit``        out   1     replay-queue entry freed
``rel_hold``          out   1     resolved pixel waiting to replay
``rel_expand``        out   1     expander cycle spent on a new pixel
``rel_idle``          out   1     no new pixel waiting or in the expander
``tap_valid``         out   1     tap port
``tap_ready``         in    1     tap port
``tap_data``          out   192   tap port
``cfg_clamp_en``      in    1     CTRL.clamp_en
``cfg_max_aniso``     in    3     CTRL.max_aniso
``cfg_lod_bias``      in    8     CTRL.lod_bias
``evt_replay``        out   1     a replay issue started
``evt_confirm``       out   1     a confirm was issued
``scan_en``           in    1     scan shift enable
``scan_mode``         in    1     scan test mode
``scan_in``           in    4     scan chains
``scan_out``          out   4     scan chains
===================== ===== ===== ==================================================

``ktex_cmap``:

======================= ===== ===== ================================================
Port                    Dir   Width Use
======================= ===== ===== ================================================
``clk_core``            in    1     clock
``rst_core_n``          in    1     synchronous reset, active low
``quad_valid``          in    1     quad link
``quad_ready``          out   1     quad link, from a register
``quad_data``           in    512   quad link
``laneN_pix_valid``     out   1     channel to lane N (N = 0 to 3)
``laneN_pix_ready``     in    1     channel to lane N
``laneN_pix_data``      out   88    channel to lane N
``laneN_rel_valid``     in    1     release from lane N
``laneN_rel_mshr``      in    4     release from lane N
``laneN_rel_credit``    in    1     release from lane N
``laneN_rel_hold``      in    1     release from lane N
``laneN_rel_expand``    in    1     release from lane N
``laneN_rel_idle``      in    1     release from lane N
``fill_req_valid``      out   1     fill request, from a register
``fill_req_ready``      in    1     fill request
``fill_req_data``       out   64    fill request
``fill_rsp_valid``      in    1     fill response
``fill_rsp_ready``      out   1     fill response, from a register
``fill_rsp_data``       in    64    fill response
``cfg_enable``          in    1     core configured; quads are accepted only when 1
``cfg_invalidate``      in    1     one-cycle pulse: invalidate the cache
``evt_quad``            out   1     a quad was accepted
``evt_miss``            out   3     lookups that took a new MSHR this cycle
``evt_fill``            out   1     a fill was written
``scan_en``             in    1     scan shift enable
``scan_mode``           in    1     scan test mode
``scan_in``             in    4     scan chains
``scan_out``            out   4     scan chains
======================= ===== ===== ================================================
