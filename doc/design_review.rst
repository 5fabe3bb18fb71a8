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
that shows the fix, and its state is given in section 4.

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

4 State of the covering tests
=============================

The state of each covering test is kept in the README's table of
targets and in ``tb/pending`` and ``signoff/pending``.
