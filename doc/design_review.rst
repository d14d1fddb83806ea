Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time by reading the plan and the
requirements after the first review's fixes were in. Each row gives the
failing case, its severity, the fix now in the specification, and the run or
check that covers it. Run names are the testbench's ``+test=`` runs; "model"
is the protocol model (``make model``).

First review
------------

===== ======== ================================================ =============================================== ==========================================
Id    Severity Failing case                                     Fix                                             Covered by
===== ======== ================================================ =============================================== ==========================================
R1    serious  A FILL waits behind a pixel that is held after   Credits and MSHRs are reserved when the quad is model (deadlock); ``misses``
               its lookup for an MSHR or a queue credit, so     accepted, so nothing after decode ever waits
               no lane releases and no MSHR frees (deadlock)    for them
R2    serious  An MSHR is reused while a pixel in a lane's      Joins only until the fill is written; each lane model (ownership); ``replay``
               pipeline still refers to it, or a lookup after   counts references from its input register to
               the fill joins it                                the queue read and releases at zero
R3    serious  A 16:1 pixel takes 8 expander cycles, and the    The lane channel is valid/ready and nothing     ``aniso16``
               next pixels are lost                             that blocks it waits for a fill
R4    serious  Four lines of one bank, with fills arriving,     10-register path, fills take a bank only when   every run asserts the bound;
               exceed 15 cycles                                 free or after 4 cycles, XOR bank hash           ``conflicts``
R5    serious  One miss holds every later hit of the lane       Provisional taps at once, replay or confirm     ``misses``, ``replay``
                                                                later; hits never wait
R6    serious  Valid bits in SRAM and closed clock gates leave  Valid bits in flip-flops, SRAM enables off      four-state simulation; ``scan``
               control state unknown after reset                under ``scan_en``, gates open in reset
R7    serious  A fill answered after a core reset is written    Fill responder on ``rst_core_n``; port outputs  ``resets``
               for a reused MSHR; a port takes a transfer in    closed from registers before the logic enters
               the first edge of a reset                        reset (see second review, case 4)
R8    serious  SRAM power over 3 and 4 mW when clocked every    SRAM clocks gated in the wrappers, last-line    own SRAM power check on the workload's
               cycle                                            registers, replay SRAMs idle on hits            power run
R9    serious  Weight-sum loop held the multipliers             Products and carry-save sum one stage earlier;  lane placed timing at SS
                                                                only the 16-bit add and select in the loop
R10   serious  Tap budget is 371 ps and the lanes' registers    Tree balanced to the lanes' insertion delay     flat timing; sign-off clocks check
               are the latest in the die
R11   minor    Sensor hold on ``trim``/``en`` at FF             Falling-edge launch                             sign-off timing at FF
R12   minor    Top chains mixing clocks shift across skew       One domain per chain                            scan shift simulation; shift timing
R13   minor    ``pm_trip`` acts on a stale reading              Reading-valid bit cleared by disable and        ``registers``, ``resets``
                                                                sensor reset
R14   minor    After one domain's reset its configuration       Fabric side sends the configuration again       ``resets``, ``reset_min``
               copy is at defaults
R15   minor    ``REWEIGHT_UNITS`` below 4 misses 4.5 Gpixels/s  Keep 4 unless the lane is far over its size     trial synthesis record
R16   minor    Rotated SRAMs lose their grid connection         SRAMs upright (R0 or MY)                        floorplan check; sign-off grid and macros
R17   minor    Lane 0 lies west of the cmap                     Lane 0's pin group at the cmap's west end       first global route's congestion
R18   minor    Single-cut via stack on ``VDD_SNS`` drops 7.4%   Via arrays of at least 8 cuts a level           sign-off ir at the top
R19   minor    Side-by-side replay SRAMs face pins to backs     Stacked along one edge                          floorplan check
===== ======== ================================================ =============================================== ==========================================

Second review
-------------

===== ======== ================================================ =============================================== ==========================================
Id    Severity Failing case                                     Fix                                             Covered by
===== ======== ================================================ =============================================== ==========================================
S1    serious  After an invalidate, a miss of a line joins an   An invalidate closes every pending MSHR to      model (data); ``invalidate``
               MSHR requested before it and gets the stale      joins; later misses take a new MSHR
               value
S2    serious  An accepted all-hit quad waits at decode for     Worst-case MSHRs and credits are reserved at    every run asserts the bound;
               free MSHRs (memory latency), or behind an        acceptance, 16 MSHRs keep one quad a cycle,     ``conflicts``, ``misses``
               earlier quad's bank conflicts (16 cycles)        and ``quad_ready`` is withheld unless the quad
                                                                can start decode within one cycle and the
                                                                lanes' expansion backlog fits the bound
S3    serious  Under a hit every cycle a resolved pixel never   A lane with a resolved head raises a hold; the  ``replay``; model (deadlock)
               replays; with 100 queued pixels a hit waits 36   cmap stops accepting quads, drains, and grants
               cycles for replays                               the lane the expander; accepted hits never wait
S4    serious  The raw reset drives handshake outputs           Resets are synchronized on assertion too; port  ``resets``, ``reset_min``
               asynchronously, so neighbours can see a          outputs close from registers, then the logic
               half-taken transfer                              enters reset
S5    serious  After a core reset alone, quads are processed    ``quad_ready`` stays 0 until the fabric side    ``resets``
               with reset configuration before the programmed   has sent CTRL again and the core has applied it
               one returns
===== ======== ================================================ =============================================== ==========================================

The fixes S2 and S3 change the plan: 16 MSHRs instead of 8, reservation at
acceptance instead of decode, and the hold and GRANT exchange in place of
the rule that replays take the expander when the queue is more than half
full. S4 replaces the raw reset's direct gating of the ports. These changes
are in the specification and went through the same review questions.

After the RTL freeze
--------------------

F1 was found by bench runs with simulator seeds outside the signed-off
set, and F2 while writing the hit latency bound as a derivation (plan,
"Latency budget"). Each was fixed in the RTL with the reason named in its
commit, and its test failed before the fix.

===== ======== ================================================ =============================================== ==========================================
Id    Severity Failing case                                     Fix                                             Covered by
===== ======== ================================================ =============================================== ==========================================
F1    serious  After tap back-pressure an all-hit quad takes    The lane reports ``rel_idle`` and the cmap      ``make hit-latency-misses``; every run
               up to 22 cycles: the cmap's per-lane work        clears a lane's work only when it is set; the   asserts the bound
               count was cleared while a stalled pixel was in   lane holds until its last replay or confirm
               the expander, and admission reopened with up to  has left the expander
               8 replay cycles left
F2    serious  An all-hit quad accepted at the edge at which a  Admission keeps one cycle in reserve: at most   ``make hit-latency-misses``
               held tap port reopens takes 16 cycles: the       8 cycles of work per lane ahead of a new quad   (``stall_backlog``, seeds 1 and 7;
               lane's registered stall starts the expander one  instead of 9, since the lane's reports arrive   ``stall_limit``, exactly 8 cycles ahead:
               edge late, behind 9 cycles of queued work        too late to see such a stall                    15); model ``work`` (``LIMIT_NINE``)
===== ======== ================================================ =============================================== ==========================================

Review of the admission change
------------------------------

The change of F1 altered the admission protocol after the freeze, so it was
reviewed the way the plan was: by one reviewer with no part in it, given the
requirements, the plan, the interface specification and the diff of the
change, who reported only faults shown by a failing case. The reviewer
worked the cases below through the change cycle by cycle and ran each in the
bench with a checker written for the review (``make work-estimate``, in CI).
It fails in any cycle in which a lane's estimate is below the expander work
really queued in the lane, in which ``quad_ready`` is set while a lane is
granted or has a replay or confirm staged or expanding, or in which
``rel_idle`` is not 1 in and right after reset. It passes five bench runs
and catches three mutated copies (the quiet clear without ``rel_idle``, the
hold falling as the last replay enters the expander, ``rel_idle`` at 0 in
reset) that the bench alone passes.

No failing case was found, so there are no findings. F2 was found
separately, while the bound was written as a derivation.

========================================== =======================================================================
Case                                       What was worked through
========================================== =======================================================================
Tap stall of any length in one lane,       A stall stops ``rel_expand`` while ``rel_idle`` stays 0, so the quiet
starting in each cycle of a pixel's        clear cannot take the lane's share; the last pulse and the return of
expansion and of a replay                  ``rel_idle`` reach the cmap in the same cycle. A replay keeps the hold
                                           up through ``busy_resolution``. In the bench: stalls starting in every
                                           pass (0 to 7) of final, provisional and replay issues and in a confirm;
                                           the estimate never fell below the queued work
GRANT and FILL in the same cycle as a      Both are taken into the input register during a stall. A FILL for the
stall                                      head during a grant can drop the hold for one cycle and let at most one
                                           quad in, whose pixels go ahead of the next GRANT. In the bench: 257
                                           GRANTs and 2,700 FILLs taken during a stall in one run
Core reset during a lane hold, and the     ``rel_idle`` and the cmap's copy are 1 in reset, the hold and
first cycle after it                       ``grant_owed`` 0; after reset ``rel_idle`` stays 1 with the input
                                           register and expander empty. ``resets`` seeds 1 and 2 enter reset
                                           with lanes holding; ``make four-state`` passes
Shift mode entered and left with a pixel   By trace only, not simulated: shift overwrites every flop, and the core
in the expander                            reset that must follow brings back every register the change relies on.
                                           Neither specification states that a reset must follow shift
Largest anisotropy counted uncapped while  The uncapped count only over-counts, costing throughput, not latency,
``CTRL.max_aniso`` caps it                 and is cleared when the lane goes quiet and idle; the share peaked at
                                           about 20 of its 6-bit range. In the bench: 3,952 capped wide pixels in
                                           ``mixed`` seed 18 and 120 in ``aniso16``
========================================== =======================================================================

Not covered by the review: shift entered with a pixel in the expander was not
simulated, and no netlist scan-shift run was made for it.

Review of the metal-only ECO 1.3
--------------------------------

The plan's section Metal-only ECO 1.3 went to one reviewer with only the
interface specification and the plan. The reviewer worked the gate
equations cycle by cycle with a small gate model of the seven cells: a clear
in the data phase in which ``pm_trip`` rises and in which it stays 1, a
clear with ``pm_trip`` at 0, writes of 0 to bit 5 and writes to other
addresses, reads in the cycle the bit rises and is cleared (``hrdata[5]``
and the held word), ``rst_fab_n``, ``rst_sns_n`` and ``rst_core_n`` in the
data phase of a STATUS write and a read in the first cycle after each, an
unknown start value, reads with ``read_phase`` at 0, and every tied pin. In
all of these the cells as tabled give the behaviour that the specification
states. The findings are in the pin counts, scan, the timing argument and
the way the nets were found.

====  ======== ================================================ =============================================== =====================================
Id    Severity Failing case                                     Fix                                             Covered by
====  ======== ================================================ =============================================== =====================================
E1    serious  The plan cut "eleven" inputs from the tie, but   The plan lists the 15 cut inputs by cell. The   ``eco_changes.tsv`` of every ECO
               the cells use 15. Left on the tie, the AO22      script logs every pin it moves and stops if an  build; sign-off's ``equiv`` and
               gives 0, so every read returns bit 5 = 1         input of a used cell other than the OAI22's B2  ``rtl`` on the ECO's netlist
               (CTRL reads 0x61 after reset)                    is still on a tie
E2    serious  The new register is not scanned but is clocked   Test patterns must be made on release 1.3's     integration notes, Test; not
               in shift, so at capture it follows the shifted   netlist with the register as a non-scan cell;   simulated (the project makes no
               ``pm_trip``; release 1.2's patterns would expect the plan and integration notes say so          capture patterns)
               STATUS bit 5 = 0 at ``read_hold[5]``
E3    minor    The skew list left out the fabric reset's        The ECO's timing report gives the reset         ``eco_timing.txt`` of the ECO build
               register, and no figure was given for the        register's skew and the hold of the paths out
               shortest path out of the new register            of QN (``read_hold[5]`` and ``hrdata[5]``)
E4    minor    The clock move changes other sinks of both       The report gives both leaves' sink arrivals     ``eco_timing_before.txt`` and
               leaves, and every register's read bit 5 gains    and the slack into ``hrdata[5]`` and            ``eco_timing.txt``; flat timing
               a cell and wire; neither was figured             ``read_hold[5]`` before and after the ECO
E5    minor    The net search used random patterns only; the    Each match is evaluated over every value of its ``make eco13-nets``, which fails
               STATUS decode is true in about 4 of 4,096, so a  cone's inputs (1,024 addresses for the decode), unless every tapped net is proved
               look-alike net would pass about 13% of the time  and the target fails unless each tapped net is
                                                                proved; two random matches were refuted
E6    minor    The routing section counted ``_01592_`` twice    Wording corrected (16 nets)                     plan
====  ======== ================================================ =============================================== =====================================

The reviewer could not tell from the documents whether ``clk_fab``'s leaf 4
is behind a clock gate. It is not: the leaf is driven from the clock's root
through buffers alone, which the plan now states.
