.. ==========================================================================
.. design_review.rst  review findings of the trakai_rla plan
.. ==========================================================================

===========================
trakai_rla design review
===========================

1 Findings
==========

The plan was reviewed twice before design work, with only the
requirements and the plan as input. Every finding below holds a failing
case that was worked through the plan, and the plan was changed as
stated. No requirement was eased. The last column names the test or run
that shows the fix, and its state is given in section 5.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Ingest held a bank lock for a whole user, so an evenly paced
       stream kept each bank for about 3,000 cycles and a group took
       55,000 cycles or more.
     - serious
     - Ingest buffers 4 beats and locks a bank for one burst of at most
       8 words.
     - Bench run ``paced``: one beat every 70 cycles, compute time within
       3% of the unpaced figure
   * - R2
     - Noise levels and settings were single copies, overwritten by the
       next group's ingest before the current group used them.
     - serious
     - The context (user count, shift, threshold, power budget) is taken
       at a group's first beat and kept per bank half. Noise levels are
       consumed by whitening at ingest.
     - Bench run ``settings``, with writes in mid-group
   * - R3
     - Returns followed the owner table, so a bank handed over right after
       a read pass steered the last words to the new owner.
     - serious
     - ``bank_req`` and ``bank_rd`` carry valid and requester tag; the
       return selects by tag; the bank clock gate follows the valid bits.
     - Bench run ``handover``; crossbar assertion that every lane gets
       exactly the words it asked for; latency simulation with handovers
   * - R4
     - Two lanes on disjoint pairs of one user serialize on its bank, and
       a dispatcher that scans users in order does so at almost every
       step.
     - serious
     - The dispatcher prefers a user with no job in flight; one lane
       takes every candidate of a bank in projection.
     - Bench runs ``workload`` (group cycles) and ``slow_user``
   * - R5
     - A registered ready input makes the output register send a beat
       twice.
     - serious
     - ``prec_tready``, ``cfg_bready`` and ``cfg_rready`` drive their
       output register's load enable directly.
     - Bench run ``backpressure`` with transfer-counting checkers
   * - R6
     - One layer list served two basis stores, so a long output stall let
       the next group overwrite it.
     - serious
     - One layer list per basis store; compute waits for its store.
     - Bench run ``stall``
   * - R7
     - A divided ``cfg_clk`` cannot be 10 ns in shift, and chains across
       the two clock trees lose a bit.
     - serious
     - The chip's clock controller bypasses its divider in shift; one
       10 ns clock on each port; lockup latches between the trees.
     - Scan shift simulation of all chains; sign-off in mode ``shift``
   * - R8
     - The 10 um quad channel could not hold ``bank_req``, ``bank_rd``
       and the owner muxes.
     - serious
     - The channel holds only ``bank_req``, clock gates and hold cells;
       ``bank_rd``, owner muxes and return gating stand at the mouth.
     - First placement: channel density, overflow, layout picture
   * - R9
     - SRAM input hold fails at the fast corner on a common clock leaf.
     - serious
     - The bank clock gate stands beside the SRAM clock pin and drives it
       directly, and ``bank_req`` hangs below the gate on the tree's root
       and leaf buffers. The SRAM clock leads ``bank_req`` by 42 to 62 ps
       at FF, against the 20 ps that its input hold needs (specification,
       section 6.5).
     - Routed timing at FF; per-bank slack table (no hold cells on a
       bank's SRAM inputs); own clock report, lead of 20 ps or more
   * - R10
     - A ``clk`` pulse read by ``cfg_clk`` registers is missed half the
       time.
     - minor
     - ``clk`` to ``cfg_clk`` signals are levels or held two cycles;
       ``cfg_clk`` pulses pass an edge detector.
     - Bench run ``cfg_phase``
   * - R11
     - ``chan_tready`` stayed high one cycle after reset was sampled.
     - minor
     - Two-stage reset; port handshake registers reset from the first
       stage.
     - Bench run ``resets``
   * - R12
     - The request bus was too narrow for a word and its address.
     - minor
     - 79 wires a requester.
     - Global route congestion map of the inner corner
   * - R13
     - The output drained all 16 basis slots after an early stop.
     - minor
     - The output sends only the layers in the list.
     - Bench run ``early_stop``
   * - R14
     - With ``scan_en`` set in the flow's shift timing, shift paths behind
       clock gates got no hold repair.
     - minor
     - The flow leaves ``scan_en`` free; sign-off's shift mode sets it.
     - Sign-off in mode ``shift``, hold at FF
   * - S1
     - The skew between the ``clk`` and ``cfg_clk`` ports was unbounded.
       At 60 ps a configuration snapshot can take new bits on short paths
       and old bits on long ones, and neither level's timing sees it.
     - serious
     - The ports' skew is limited to 25 ps, added to the uncertainty of
       every path between the domains, and handed to chip integration.
     - Constraints; integration notes
   * - S2
     - The input shift scaled the gains but not the noise levels, and
       ranking by gain alone lost a strong candidate behind a noisy one.
     - serious
     - Ingest whitens every user by its noise level, so one figure (gain
       over noise, divided by 4 to the shift) ranks, water-fills and
       stops, in the RTL and the model alike.
     - Bench runs ``settings`` and ``mixed``, bit-exact against the model
   * - S3
     - A valid bit behind a closed clock gate is never cleared by a
       synchronous reset.
     - serious
     - Every clock gate is enabled while its domain's reset is active; the
       minimum reset length covers the opening and the clearing edge.
     - Bench run ``resets`` from a random start; four-state simulation
   * - S4
     - During a configuration reset alone a group started with reset
       settings; during a core reset alone a write pulse was lost.
     - serious
     - A group starts only with ``ENABLE`` set and the configuration
       domain out of reset; writes wait while the core domain is in reset.
     - Bench run ``resets``
   * - S5
     - After a core reset in mid-group the rest of the group was taken as
       a new group.
     - serious
     - ``chan_tuser`` marks a group's first beat and ``chan_tlast`` its
       last; after reset ingest discards beats until one with
       ``chan_tuser``.
     - Bench runs ``resets`` and ``framing``

2 Review of revision 2
======================

Revision 2 adds ``STATUS.SWEEP_CAP`` and reads 2 in the revision field of
``CAPABILITY``, as a metal-only change on the spare cells of the 1.1
layout. Before the change was wired, it was reviewed with the
requirements, the specification, the interface and the RTL change alone
as input. The reviewer worked the event against the dispatcher's stop
rule, the clearing edge, the resets, the ``cfg_clk`` read of the
core-domain bit, scan and hold, and reported four findings.

.. list-table:: Findings on revision 2
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The RTL change edited the frozen sources in place, so ``make``
       would build a new layout instead of the 1.1 database that the
       metal-only change is made on.
     - serious
     - The frozen sources stay as in 1.1. The RTL, model and test change
       is the patch ``eco/revision2.patch``, which ``make`` applies to a
       copy, and the layout change is a script on the 1.1 database with
       its own sign-off configuration.
     - The 1.1 GDS rebuilt byte-identical (run record r08); sign-off
       check ``frozen`` of the ECO
   * - E2
     - The interface still described revision 1, so a testbench written
       from it expected revision 1 and ``STATUS[9]`` at 0.
     - serious
     - The interface gives ``SWEEP_CAP``, the revision field, ``CLEAR``
       and the reset table from revision 2 on.
     - Bench run ``sweep_cap`` and the revision checks of every run
   * - E3
     - A ``CLEAR`` that meets a stop at the cap has an outcome that
       depends on the lanes' timing, which no port shows, so a testbench
       could not predict it.
     - minor
     - The interface gives the window of ``clk`` edges in which a stop
       sets the bit and the rule on the clearing edge. The block is
       deterministic from a core reset, so a testbench finds the edge of a
       stop by repeating the same group and reading ``STATUS``.
     - Bench run ``sweep_cap``: ``CLEAR`` acting on the edge before the
       stop, on it and after it
   * - E4
     - After a ``CLEAR``, ``GROUPS`` and ``SWEEP_CAP`` can cover different
       groups, since the bit is set while a group is computed and the count
       follows its last output beat.
     - minor
     - The interface says that the bit records compute events, up to one
       group ahead of the count, as ``FRAME_ERROR`` does for ingest.
     - Interface, section 2

Cases that the reviewer worked through without a fault: the event fires
once for each user that stops at the cap with a pair rotated, never for
a user that converges in its sixth sweep, and for any of 16 users on
three lanes; ``start`` never meets a pair result, and the term is kept
so that the RTL and the wired logic are the same function; an event one
edge before, on and after the clearing edge behaves as ``FRAME_ERROR``;
a core reset clears the bit, a configuration reset keeps it; a read
takes bits 8 and 9 on one edge. The reviewer also set conditions for
the wiring, each met as the run record r08 shows: the register is
clocked from an ungated ``clk`` leaf, reset by the core reset, joined to
scan chain 6 between two ``clk`` flops with ``scan_en`` on its scan
enable, and its hold at FF, the hold into ``cfg_rdata[9]`` and the shift
hold into its chain neighbour are met with extracted parasitics.

3 Review of the clock gates of release 2.1
==========================================

Release 2.1 puts the registers of the selector and its arithmetic
units, ingest, the dispatcher, the output unit and two register groups of
the crossbar behind 51 new clock gates (specification, section 8.6).
Before layout, the RTL change was reviewed with the requirements, the
specification, the interface and the change alone as input. The reviewer
read every changed file, compared each enable with the load condition
that it replaced, ran a lint of the old and new RTL and synthesized both
with enable slacks reported, and ran no simulation. No functional error
was found. The findings:

.. list-table:: Findings on the clock gates of release 2.1
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The dispatcher's sweep gate is enabled by ``start``, which drives
       67 loads, through an inverter and an OR gate. A gate stands near
       the clock root, so its enable has 100 to 150 ps less than a normal
       path: synthesis gave 98 ps at ideal clocks. A late enable misses
       the edge after a pair result, and that user's sweep state does not
       advance.
     - timing
     - None in the RTL. The layout repairs the enable path with the rest.
     - Sign-off timing of run r10, and ``make gate-slack``: 200.2 ps at
       SS for this gate
   * - G2
     - Other enables with little slack at ideal clocks: the 16 list
       entries of the selector (150 to 158 ps, through a state decode of
       38 loads), the noise weight's root and datapath gates (154 and
       172 ps), the group and threshold gates (189 ps), the pair gate
       (199 ps).
     - timing
     - None in the RTL.
     - Sign-off timing of run r10; ``make gate-slack`` reads 107.3 ps or
       more at every one of the 75 gates
   * - G3
     - The square root's data path is now the latest path of the
       synthesis estimate (44 ps short of the period against 6 ps
       before), as a chain of full adders.
     - timing
     - None in the RTL. Part of the change is synthesis variation, since
       lane paths whose RTL did not change moved as well.
     - Sign-off timing of run r10 (setup met at SS, TT and FF)
   * - G4
     - 308 flops behind shared gates keep a hold multiplexer, because one
       gate serves registers of which only one entry loads: the sweep
       state of 16 users, the fill list's users and modes, the list
       counts and user counts of the two stores, and the 64 live flags.
     - power
     - Left: the hold paths are correct, and a gate per entry would add
       gates for a saving that the power table of run r10 does not ask
       for.
     - Power table of run r10, section 2
   * - G5
     - Arrays written in parts under different gated clocks give the
       simulator's multiple-driver warning in ingest and the output unit,
       which the selector waived and they did not.
     - style
     - The same waiver on the arrays of ingest and the output unit; the
       netlist is unchanged.
     - Sign-off ``design`` and ``bench`` of run r10
   * - G6
     - Assignments of the selector were not aligned, and a comment
       referred to the code before the change.
     - style
     - Aligned and reworded.
     - None needed
   * - G7
     - The crossbar's owner gate is open in every cycle in which a
       requester waits for a lock, so its 72 flops are clocked through
       long waits.
     - power
     - Left: the gate is correct, and it is open in 8.8% of the cycles of
       the workload.
     - Clock gate test (``make gates``), share open

Cases that the reviewer worked through without a fault: every enable
equals the old load condition in the same cycle, plus ``rst``; no enable
depends on its own registers, and none can be held closed or open; after
reset every enable is low; the registers without a reset that now load
during reset are all read only behind a valid flag, a count, a state or
the drain flags; every gate's test enable is ``scan_en``; no gated
register feeds the ``cfg_clk`` domain or a port, and no ``cfg_clk``
signal reaches an enable; the bank and basis ports and the return path
are unchanged, so the read latency is. The reviewer also found that the
lane's basis-buffer gate, present since release 1.0, has no ``rst`` in
its enable, against section 6.2 of the specification; it is left and
listed in the README.

4 Review of the derivative's floorplan
======================================

The rectangular derivative (specification, section 9) was reviewed with
the requirements and the rest of the specification as input, chiefly
sections 4.3, 5, 6, 7 and 8. Its claims were tested on the kit's
technology and SRAM LEFs, on trial 2's floorplan and placement, and on the
clock tree and global route that the flow built on trial 2's placement.
Those figures rest on placement parasitics and on the abstract SRAM
models, so they are estimates. Detailed routing, extraction, DRC, LVS,
sign-off timing, power and IR, and the figures of trial 1 were not
checked.

Several parts hold. A quad's mouth must pass the four banks' 77 request
and 64 read wires (564), and its 11.988 um hold about 720 tracks on M3, M5
and M7 after the straps. The SRAMs obstruct only M1 to M4, so the rest of
a channel's wires leave over them on M6, and trial 2's global route took
204 to 445 nets through a bank quad's mouth. With the clock tree in place
every bank closes the five cycles at SS, the request stage with +212.3 ps
or more (bank 8) and the return stage with +155.8 ps or more (bank 6).
That is 81 ps below the ideal-clock figure of section 9.5, because the
``bank_rd`` registers hang below the bank's gate, but it still pays for
195 um of further wire. The 234 west pins fit in 22.5 um, and every
interface keeps its span. The M5 to M9 straps over the SRAMs meet no
obstruction, since the macros' signal pins lie on M4 at the channel edge.
The three lockup latches all stand beside the configuration slave. Chain 7
ends in bank 4's channel, about 310 um from ``scan_out[7]``. That path was
the tightest output path at placement (+5.9 ps), and after the tree's
repair the output paths have +122.0 ps. The ``clk`` tree from the west pin
at 75.4 um reaches the east quads in 9 to 11 levels with an insertion of
298.3 to 312.5 ps at SS, against 8 to 9 levels and 322.4 to 333.9 ps for
the L at the same stage.

The findings are listed in the table below. Rows D1 to D5 come from the
review of the derivative's work order, before its floorplan was written,
and rows F1 to F6 from the review of the floorplan.

.. list-table:: Findings on the derivative
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The SRAM clock lead check held the mean arrival of each macro's
       driving registers, so 7 drain registers of the output unit that
       lead the basis stores by 18.3 to 19.98 ps at FF passed a 20 ps
       rule. A check against each path's own need (58 ps less the path
       delay) is only hold slack without the derates, which sign-off
       already times, and would pass them too.
     - serious
     - Each driving register is held to the rule of section 6.5 (a lead
       of at least 20 ps at FF, or a hold cell on that SRAM input), on
       both levels. The L's 13 failing register and store pairs go on the
       open list with their hold slack.
     - Own check ``check-clock-tree`` on both levels, seen to fail on the
       L's release layout (13 pairs) and to pass one pair fewer on a
       netlist copy with a hold buffer added
   * - D2
     - CI took 1,046 s, 154 s under 20 minutes, and an early sign-off run
       of the synthesized netlist alone judges nothing of the
       derivative.
     - serious
     - CI builds the derivative's floorplan from the shared netlist,
       checks it and runs the early sign-off on that floorplan, beside the
       L's placement. CI is timed on an idle machine.
     - CI time in the derivative's release record
   * - D3
     - Nothing held the L's GDS to release 2.1's: CI places the L only,
       and the hand-off check compares a build with itself.
     - serious
     - 2.1's SHA-256 is committed in full, and the L's ``make signoff``
       fails on any other GDS.
     - Own check ``check-gds-digest``, seen to fail on a copy with one
       byte changed and on run r10's GDS
   * - D4
     - The read-latency simulation counts cycles in the RTL and reads no
       layout, so it could never fail on the derivative's layout.
     - serious
     - The simulation stands as the RTL's cycle count for both levels.
       The derivative's five cycles at its layout are held by the per-bank
       slack table, with SS setup and FF hold on each stage of the request
       and return paths and the return rows per lane.
     - Per-bank slack table of the derivative's release run
   * - D5
     - The acceptance asked SIGNOFF PASS of the derivative while allowing
       it to stay open after three floorplans.
     - serious
     - The acceptance names that alternative, with the hand-off from the
       best routed database and the README saying that the derivative is
       not signed off.
     - Derivative's release record
   * - F1
     - Section 9.3 states that every pin stays on its track, but 138 of
       the 150 south pins do not (120 ``prec_*`` pins, the 17 scan pins
       and ``test_mode``). The pin table moves M5 pins in steps of
       0.032 um, while the M5 tracks stand at 0.012 + 0.048 k um. For
       example ``prec_tdata[0]`` lies at x = 37.292 um, between the
       tracks at 37.260 and 37.308 um. A wire on either track then comes
       within 0.008 um of the pin, so the pin blocks two tracks and must be
       reached off the grid, in the block's LEF abstract as well. The
       output stream's group is 35.6 um long, 58% of the L's 61.1 um and
       not 30%. The west pins stand on every second M4 track, and the M4
       pitch is 0.048 um rather than 0.096 um.
     - serious
     - The pin table steps M5 pins by the M5 pitch of 0.048 um and is
       written again. Section 9.3 gives the group's length and the pin
       spacing as two tracks.
     - A check in the derivative's floorplan check that every signal pin
       is centred on a track of its layer; LEF check of the derivative's
       hand-off
   * - F2
     - Section 9.6 states that the SRAM clocks lead their driving
       registers as in section 6.5. In the tree built on trial 2, the
       gate of bank 12 drives its ``bank_req`` registers through a single
       leaf buffer. At nine banks (0, 1, 3, 8 to 12 and 14) the lead at
       FF is 20.7 to 25.9 ps, only 0.7 ps above the 20 ps rule at bank 12,
       and the SRAM input hold slack is 11.3 to 12.0 ps. The L's tree at
       the same stage leads by at least 37.6 ps, with a hold slack of
       21.6 ps or more. At each basis store 11 registers lead by only 9.2
       to 11.9 ps (the output unit's ``drain_rd_*`` and the selector's
       ``store_drain``), against 20.5 ps or more in the L. Their paths
       therefore take hold cells (a hold buffer after
       ``drain_rd_addr[0]`` into basis store 1), which section 6.5 shows
       at none.
     - serious
     - The clock tree stage puts a root buffer above the leaves under
       every bank and basis gate, as the L's tree has, so that the lead
       no longer depends on the depth at which the builder reaches the
       gate. Section 9.6 gives the derivative's own lead table and states
       whether hold cells are accepted on the basis stores' inputs.
     - Clock report of the derivative (``make check-clock-tree``): lead
       of 20 ps or more at FF for every driving register; FF hold rows of
       the derivative's per-bank slack table
   * - F3
     - Section 9.2 keeps the quads of section 7.3, whose channels hold
       only the ``bank_req`` registers, clock gates and hold cells (R8).
       In trial 2, 418 ``bank_rd`` registers of the 1,088 stand inside the
       four bank channels (191 of 272 in the southwest channel), against
       74 in the L. The channel rows are filled to 0.63 to 0.65, against
       0.47 to 0.60 in the L. The tightest spot of the placement's global
       route (105%) lies inside the southwest channel below its mouth.
       After the clock tree the tightest spot is 122%, at bank 4's pin edge
       beside the northeast channel, and 3.9% of the die is above 100%
       against 2.0% for the L at the same stage.
     - serious
     - The ``bank_rd`` registers are kept at the mouths as in the L, with
       a partial placement blockage on the channel rows at the L's
       density of 0.60 or a region at each mouth. Section 9.2 states what
       the channels hold.
     - Congestion check of the derivative at the mouths and channels,
       with no more of the die above capacity than the L's 2.0% after the
       clock tree
   * - F4
     - Section 9.6 puts spare groups on the 20 um grid over every row,
       but the rows of the basis stores' channel (x 95.8 to 104.7 um, y 1.1
       to 43.1 um) have none. The grid cell centres next to the channel lie
       at x = 91.08 and 111.08 um, and the spare placement looks only 7 um
       either way from a centre, while a group in the channel needs x
       between 98.8 and 101.7 um. The channel's foot at (104.3, 1.2) um is
       45.3 um from the nearest group, so a fix there costs a detour of
       2 x (0.44 x 45.3 + 0.0028 x 45.3^2) = 51.4 ps at SS, against the
       20 ps of section 7.6 and 24.5 um at worst in the L.
     - minor
     - The spare placement searches the whole grid cell, or the basis pair
       is placed so that its channel falls within one cell's search.
     - Derivative's floorplan check, with the farthest row point from a
       group held to 24.5 um
   * - F5
     - Section 9.4 bounds the drop by the distance to a bump row alone.
       Along x the last VDD bump column stands at 180.48 um, so banks 6,
       7, 14 and 15 (x 199.24 to 215.96 um) lie 18.8 to 35.5 um east of
       it, and the corner of bank 7 at (215.96, 99.94) um is 60.4 um from
       the nearest VDD bump. The L had 16 VDD but 15 VSS bumps, not 16 a
       rail. A static estimate at placement with the SRAM powers of
       section 8.2 and 30.5 mW in the cells gives 1.30% on VDD in the west
       block and 1.12% at bank 15. The same method gives 1.65% (VDD, bank
       4) and 1.99% (VSS, bank 6) for the L, so the limit holds as
       estimated but not for the stated reason.
     - minor
     - Section 9.4 gives the distance to the bumps in both axes, the bump
       count of each rail, and the derivative's own figure with its worst
       point.
     - Sign-off IR item of the derivative's release run, worst rail and
       bank named
   * - F6
     - Section 9.2 gives the quads' columns as 0.48 um apart. The 0.48 um
       gap lies between the two banks of a column (bank 1 ends at
       121.536 um, bank 0 starts at 122.016 um), and the columns stand
       11.988 um apart across the channel.
     - minor
     - Section 9.2 gives the gap between the banks of a column and the
       channel width.
     - None needed

5 State of the covering tests
=============================

The state of each covering test is kept in the README's table of
targets and in ``tb/pending`` and ``signoff/pending``.
