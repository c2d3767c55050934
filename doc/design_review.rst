Visor-FSI design review
=======================

The plan was reviewed before design work by reviewers who had only the
statement of work and the plan. They worked concrete cases through it and
reported the faults they could show. Each row gives the failing case, its
severity, the fix or the reason for none, and the testbench run or flow check
that covers it. Testbench runs are named by their ``+test=`` plusarg.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A word-pair register with alternating write and read slots puts the
       first word of a pair on a read slot when one idle or configuration cycle
       falls inside the pair, so that word is written 8 cycles after its pin
       cycle, over the limit of 7. A configuration word between pairs lets the
       next word overwrite the pair register.
     - high
     - No pair register. Each word goes to the macro of its count's parity as
       it leaves the capture register, 4 cycles after its pin cycle. The
       reader stays an odd distance behind and advances only with the writer.
     - the pin-to-write assertion in the top's RTL on every sample word of
       every run, with ``+test=bursts`` (idle and configuration words at
       random places, inside bursts too), ``+test=config`` and
       ``+test=workload``
   * - DR-2
     - At an ID change each lag slot needs two windows at once, because the
       last step's slot ``s`` at offset ``56 + s`` runs ``56 + s`` symbols into
       the next block. Dropping either window leaves 8 phases of every ID
       untested, and a subcarrier at such a phase never locks.
     - high
     - Step start rule with the extra advance, and training signs looked up
       for each of the lane's two command entries. No window is dropped or
       overlapped, and a full search is 160.5 frames at ``LAGS = 7``.
     - model/search_coverage.py for ``LAGS`` 6, 7, 8, 10 and 11 (fails on the
       block-aligned schedule and on one without the extra advance),
       ``+test=phases`` (phases 0 to 7 and 2,040 to 2,047)
   * - DR-3
     - A clock gate passes no edge while its enable is low, so the registers
       of an idle subcarrier's deframer never see the synchronous reset. From
       an all-ones start ``fec_valid`` rises with garbage, and a four-state run
       leaves it unknown.
     - high
     - Each domain's reset is ORed into every functional clock-gate enable, and
       the minimum reset length counts the gate's latch.
     - ``+test=resets`` (resets at their minimum lengths in mid-traffic),
       the project's four-state simulation (``make fourstate``, no control
       output unknown after reset)
   * - DR-4
     - A flush that only makes the top ignore the lanes leaves a held report
       and the command state in each lane. After the switch the top takes the
       old mode's report as the answer to its first command, every later report
       is credited to the wrong command, and confirmation never succeeds.
     - high
     - The flush enters each lane and clears its report buffers, commands,
       step state and check arming, and the lane offers no report until its
       clear has ended. Each search report answers the oldest command the
       lane holds, so reports carry no group. A check report carries its ID
       and phase, and the top uses it only when both match the candidate.
     - ``+test=mode_switch`` (report pending and command in flight), the
       mode-switch netlist simulation of ``make signoff`` (``make
       mode-switch``, relock after A to B and back on both routed netlists),
       the lane bench's ``+test=flush``, the assertions ``lane_reset_quiet``
       and ``lane_flush_quiet`` in ``visor_fsi`` (every bench run), ``make
       proof-report`` (report link order), the proof ``schedule_entries`` of
       the lane schedule's entry order (``make formal``)
   * - DR-5
     - With 166 x 40 um lanes at 58% and a 285 x 190 um die, the top's cells
       see 11,160 um2 of open area, 26%, because the deframer channels and
       spine were too wide and the FIFOs sat in the channels.
     - high
     - The die is sized from its parts, the deframer channels are about 9 um,
       the FIFOs sit in the north-east and the macro halves are no taller than
       the lane stack. The derivation puts the top at 46% with the unit
       estimates and at 52% with about 20,500 placed cells.
     - the CI floorplan check (utilization at placement), the runs/ record of
       the first floorplan
   * - DR-6
     - With the confirmation in the step report, a training word at block
       phase 0 ends its window at cycle 16 but is reported near cycle 533, when
       word 528 has already overwritten word 16, so the confirming frame is
       lost.
     - medium
     - A dedicated check slot reports at the end of its window. The read
       distance of 63 words, the deadline and the decision limit of 43 cycles
       are derived in the specification. The RTL decides in 10 cycles, 56
       cycles inside the deadline.
     - ``+test=phases`` (lock at frame phase 0, confirming frame delivered
       whole), ``+test=model`` (the confirming frame is the first one
       expected)
   * - DR-7
     - Five reset synchronizers can release on different edges, so lane 3
       leaves reset one cycle early and a configuration word in the first
       cycle reaches the parser with 128 of its 512 bits.
     - medium
     - One synchronizer at the top and one register on the line clock feed
       every lane, and every part leaves reset on the same edge.
     - ``+test=resets`` (line resets released at four phases of LCLKA, a
       configuration and a sample word in the first cycle), ``+test=mode_b``
       (a line reset released on LCLKB), ``+test=model`` (packet header in
       the first cycle)
   * - DR-8
     - On-chip variation takes about 48 ps of the 100 ps skew target when lane
       and top clocks share only the port buffer, so trees that use all
       100 ps fail.
     - medium
     - One trunk to the top's mux at the spine centre and balanced branches to
       the lanes' muxes. The trees aim at 50 ps before derates and about
       450 ps of insertion.
     - the flat clock figures of ``make flat-timing`` (both levels, derates,
       ``func_a`` and ``func_b``), and the runs/ records of the routed top
   * - DR-9
     - ``LAGS`` of 9 or 12 adds a slot that does not shorten the search, so its
       cells serve no function.
     - low
     - ``LAGS`` is one of 6, 7, 8, 10 and 11. The first synthesis counted
       21,757, 24,234 and 26,309 lane cells at 6, 7 and 8, so ``LAGS`` is 7,
       the nearest to 24,000.
     - runs/ R01 (first synthesis at each ``LAGS``), and the cell counts of
       the specification (Sizes), 24,213 synthesized lane cells in R10
   * - DR-10
     - Every macro input needs 50 ps of hold at FF while a scan flop switches
       34 to 45 ps after its clock, so about 1,730 macro inputs miss by up to
       26 ps.
     - low
     - Hold cells before the macro inputs, about 1,700 by the estimate.
       Clocking the macros early was not chosen because it spends the skew
       target.
     - hold at FF in the top's sign-off (+3.4 ps in R10), and the
       cell counts of the specification (Sizes): 240
       hold cells before macro pins and 3,453 in the whole
       routed top (R10)

Second review
-------------

The plan as fixed above was reviewed again for the same kind of fault.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The FIFOs hold 128 data bits per entry but no start-of-frame flag, and
       ``fec_id`` has no path into the FCLK domain, so the FEC cannot find
       frame starts.
     - high
     - A 64-entry flag array beside each FIFO, addressed by its pointers, and
       ``fec_id`` captured on FCLK at the flagged word from a line register
       that is stable while locked.
     - ``+test=model`` and ``+test=workload`` (flag and ID checked on every
       word), ``+test=loss`` (ID after a relock)
   * - 2
     - The port budgets ignore clock insertion. With about 450 ps of insertion,
       a FEC output register timed from the port clock has no setup margin,
       and an input register needs about 450 ps of hold delay on 512 inputs.
     - medium
     - Open for the constraints. The port budgets count from the mean clock
       arrival at the port registers (``at_mean_arrival``), and the skew of the
       lane input and FEC output registers is handled in the clock tree plan.
       To be shown by the first clock tree run.
     - the top's sign-off after its clock tree (runs/ R05): port budgets
       counted from the mean clock arrival, setup and hold met in every mode,
       16 ps of port register skew
   * - 3
     - The top's IR-drop analysis sees the lanes as macros with no current, so
       the lanes' own drop is missing from the top's rails.
     - medium
     - The top's sign-off configuration names the lane's whole sign-off run as
       the lane's report, so each lane draws that run's power in the top's
       drop analysis, and ``make signoff`` runs the lane before the top.
     - runs/ R06: without the named report the lanes drew no current (1.36%),
       with it each drew 13.89 mW, 189.5 mW in all, and the worst drop was
       1.37% at ``u_lane3``, against the top's 2.0% share
   * - 4
     - Lane and top start their sample counts on different words after a
       flush, so the lookahead address and the deframer's frame pointer are off
       by the difference.
     - high
     - The lane forwards its count with every word, and the top derives every
       address from it.
     - ``+test=mode_switch``, ``+test=model``
   * - 5
     - A polarization swap that changes under lock is never applied, so every
       later frame is delivered with X and Y exchanged.
     - medium
     - The swap of every check report at or above THRESH is compared with the
       lock's and applied from that frame.
     - ``+test=swap``
   * - 6
     - A false candidate makes its lane pause search steps for the
       confirmation, so the full search grows and a real subcarrier can miss
       its bound.
     - medium
     - A dedicated check slot confirms, and the search never pauses.
     - ``+test=false_candidate`` (in the run ``+test=loss,false_candidate``):
       a training word of one ID in one frame only, a candidate that the check
       window does not confirm, and a lock on the true ID exactly where the
       undisturbed schedule puts it, so a pause of the search or a late step
       moves the lock and fails the run.

Layout review
-------------

The signed-off layouts of runs R07 and R08 were reviewed with their
constraints, floorplan and flow scripts, run records, layout pictures and
documents. Each row gives a fault that the review could show, the fix made at
its cause and the test or run that covers it. No fix eases a target of the
specification. Both levels were then rebuilt from an empty build folder in
run R10, which covers every row.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - LR-1
     - Power and static IR drop are judged in the locked state only. The
       workload run locks all four lanes within the first search steps, so
       the search slots are clock-gated for almost the whole window. With four
       IDs in ID_MASK and two of them on the line, two lanes search for as long
       as that lasts, every search correlator toggling on every word. Neither
       the lane's 13.89 mW and 0.37% nor the lanes' share of the top's 1.37%
       contains that current.
     - high
     - The workload run first sets ID_MASK to four IDs that no subcarrier
       carries, so every lane searches for four frames, and then lets the
       lanes lock and delivers frames. Power and drop are measured in both
       windows on the routed netlists, and sign-off takes the search window,
       the worse one, at both levels. Both shares are met in it, so the grid
       was not changed.
     - R10: searching, 16.28 mW and 0.335% a lane, 192.2 mW
       and 1.611% at the top. Locked, on the R07 and R08 layouts,
       4.947 mW and 0.324% a lane, 158.7 mW and 1.364% at the top. Given in
       the specification (Power) and the integration notes
   * - LR-2
     - The outline is not fixed after RTL freeze. The floorplan still sizes the
       lane from its synthesized cell area, growth and utilization, and the
       top from the lane and macro sizes. One percent more lane cell area
       widens every lane and the top by a site or more, and moves the lane
       pins and the top's 1,103 pins that the chip plans against.
     - high
     - Both outlines, the places of the lanes and macros and every signal pin
       stand as figures in each level's settings, with pin tables written
       from the routed layouts of R07 and R08. The derivation stays in the
       specification (Outline). The floorplan stops with a message when the
       synthesized cells, grown as planned, would fill more than the planned
       utilization and one point (59% lane, 53% top), and the CI floorplan
       check holds the die, the core, the aspect, the outline area limit and
       every pin to its row.
     - ``make check-floorplan-case`` (the check fails on a lane one site
       wider and the floorplan stops on 2% more lane cell area), R09 and R10
       with the die and pins of R08, 279.882 x 186.570 um (top) and
       160.650 x 42.930 um (lane)
   * - LR-3
     - ``visor_fsi`` leaves each lane's report group (``m_pk_group``)
       unconnected, while the interface specification and the fix of DR-4
       said that the top drops a report that matches no command outstanding.
       A search report of an earlier command, if one reached the top, would be
       taken as the answer to the current one.
     - medium
     - No report of another command can reach the top. Within a run the lane
       answers its search commands in order, each report from the entry of
       the oldest command it holds, and after a reset or flush the link stays
       idle until the lane's clear has ended. The group port, its 4 report
       register flops and 8 schedule entry flops left the lane, and the
       interface specification and DR-4 describe the link without a group.
     - the assertions ``lane_reset_quiet`` and ``lane_flush_quiet`` in
       ``visor_fsi`` (every bench run), ``make proof-report`` (each report
       kind in order, none dropped), the proof ``schedule_entries`` of the
       entry order (``make formal``), R10 of both levels
   * - LR-4
     - The lane testbench drives no check commands or check reports, no flush,
       no mode B and no test mode, and it runs only as an extra bench, which a
       release does not count. Lines 71, 72, 87 and 88 of
       ``visor_lane_report`` (the buffered check report) are reached by no
       run.
     - medium
     - The lane bench models the check slot and the link from the interface
       rules and gains the runs ``check`` (also in test mode on SCLK),
       ``check_held`` (a check report sent from its buffer, and one dropped),
       ``flush`` (in a check window and a search step) and ``modeb``. It still
       runs as an extra bench, which a release does not count.
     - the lane's coverage and mutant checks of R10: 307 of 307 lines and 115
       of 115 branches with the lane bench, 96.7% of the lines with the top's
       bench alone. A mutant that holds the buffered check report's send
       condition at 0 survives, so that report is reached but its loss is not
       yet detected
   * - LR-5
     - Four mutants survive on reasoning alone, each argued to change nothing
       at the ports at ``LAGS = 7``: slot 6's ``busy`` condition, a case match
       of a correlator's stream select, slot 6's ``last_slot`` load value and
       the lane's ``best_swap`` stuck at 1. A real fault of the same kind
       would pass every bench.
     - medium
     - Two are caught by new top bench tests: the stream select by
       ``slot_align`` (slot 1 at word alignments 0 and 3) and slot 6's
       ``busy`` by ``idle_slots`` (slots idle in a last-group step). Two are
       proved to change nothing at the ports by SBY: ``best_swap`` by
       ``swap_lane`` and ``swap_sequencer``, and the ``last_slot`` load by
       ``last_slot_load``, each with a case that must fail. The design was
       not changed. The proved two still count as survivors in the sign-off
       mutant check.
     - the runs ``config,tie,slot_align`` and ``model,idle_slots``, ``make
       formal`` and ``make formal-case`` with commands and results in the
       runs/ record of the mutant tests and proofs, ``make formal`` in R10
       (four proofs PASS)
   * - LR-6
     - The top's scan chains hold 1,161, 1,161, 1,160 and 544 flops, and each
       lane's about 847, so the longest chain sets the shift time. In shift
       every flop runs on SCLK, so the FCLK flops need no chain of their own.
     - low
     - The top's 4,026 flops are sorted line flops first and FCLK flops last
       and cut into chains of 1,007, 1,007, 1,007 and 1,005. Chain 19 passes
       from 461 line flops into the 544 FCLK flops through a lock-up latch,
       whose clock pin joins the leaf of the flop before it. No RTL change.
     - the scan shift simulation through all 20 chains on the routed
       netlists (``make scan-shift-top``), with a case that holds the latch
       closed and must fail, R09 and R10
   * - LR-7
     - The shortest mode-switch pulse (487 ps) was taken with SS delays only.
       Pulse distortion and the race between a mux's two enables change with
       the corner, and a short pulse from such a race is likelier with fast
       cells.
     - low
     - The mode-switch netlist simulation runs with SS, TT and FF delays and
       parasitics, and records the shortest pulse of each.
     - ``make mode-switch`` at the three corners: 487, 488 and 491 ps on the
       R08 layouts, and again in R10 (integration notes, Mode switch)
   * - LR-8
     - The specification (Sizes) and DR-9 gave 21,892, 24,288 and 26,512 lane
       cells at ``LAGS`` 6, 7 and 8, where R01 counted 21,757, 24,234 and
       26,309. The top's unit estimates (18,200 cells with 1,700 hold cells)
       were never set against its 14,085 synthesized cells or its routed hold
       cells, and no figure gave the block's placed cells against the
       statement of work's 114,000 and 16 macros.
     - low
     - ``scripts/size_table.py`` counts synthesized, placed and routed cells,
       hold cells, taps and macros per level and for the block from the
       netlists and layouts, into one table with the run of each figure. The
       top's estimates are kept as such, DR-9 is corrected, and the README
       has a size row.
     - the specification (Sizes), counted from R10
   * - LR-9
     - It is not shown that the reset tests assert each reset alone and both
       together, at the minimum lengths and from a random start state, in
       each cycle of a FIFO transfer from the line clock into FCLK (write,
       pointer synchronization, read), each followed by an access in the first
       cycle after the release.
     - low
     - The test ``fifo_resets`` sends lone sample words through lane 0's FIFO
       and asserts a reset at its minimum length just before the edge of one
       step of a transfer, then checks the access in the first cycle after the
       release and that the word is dropped. Each reset alone and both
       together are asserted at all four steps (write, first and second
       synchronizer stage, read), in a random order. Every reset follows
       random traffic and register writes that leave the other lanes on or
       off and searching, and a packet cut short by the reset. The test
       starts with both resets overlapping in a random order.
     - the run ``resets,check_clear,fifo_resets``, which sign-off also runs on
       the synthesized and routed netlists from three random start states and
       from all ones, R10 of the top

Release 1.0 review
------------------

Release 1.0 (the layouts of R10 and the release run R11) was reviewed with
its README, run records, views check, constraints, placement script, the logs
of a rebuild of its commit and the routed layout pictures. Each row gives a
fault that the review could show, the fix made at its cause and the test or
run that covers it. No fix eases a requirement, and the outlines, pins and RTL
stayed as frozen. Both levels were then rebuilt from an empty build folder in
run R13 and released in run R14, which cover every row.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RR-1
     - The README called release 1.0 signed off while two of the block's own
       checks failed in R10 (the top's utilization at placement, 53.3%, and
       the views check, input setup up to 114.8 ps optimistic), and
       ``signoff/pending`` was empty. The block is signed off only when the
       sign-off command passes at every level and every own check passes.
     - high
     - Each own check that fails now stands in ``signoff/pending`` under a
       key without a colon, with its figure and cause, and the README says
       that release 1.0 passed the sign-off command at both levels and is not
       signed off. A row leaves the list when its check passes in a whole
       ``make signoff`` run.
     - ``signoff/pending`` and the README at each release, the own checks'
       summary of R13
   * - RR-2
     - The top was placed at 53.3% of its rows against 52% and the check's
       one point. Timing-driven global placement pulled the lane input
       buffers from under their ports toward the lanes, and its first repair
       pass buffered the ports' nets out to them. Moved back under the port
       by legalization, each buffer kept those repair buffers as a detour
       (``fe_data[498]``: eleven buffers and -201 ps at placement, a path
       with margin once the tree is built). The placer also spread about
       1,500 cells into the strip over lane 0, whose wires all pass one gap.
     - high
     - The lane input buffers are placed under their ports and held FIRM
       through global placement, and a soft blockage over the strip above the
       lanes leaves it to them. Rebuffer cells at placement fall from 8,731
       (801.9 um2) to 8,273 (764.5 um2), length-limit buffers from 291 to 4,
       and the top places at 52.2%. A study of the other causes named in the
       review found no further area to take without a cost: without timing
       repair in global placement the top placed at 44.9% but left 52 slew and
       capacitance misses after routing, and the estimate's wire layers
       changed the area by under 1%.
     - ``make check-floorplan-visor_fsi`` and the cell areas by kind
       (``make cell-areas-visor_fsi``) in R13, with setup and hold after
       routing in the sign-off run of R13
   * - RR-3
     - The top's Liberty views read input setup up to 114.8 ps more
       optimistic than flat timing at SS in mode A (212 front-end inputs over
       the 80 ps margin), because the timing model was written without the
       OCV derate, which it folds into its setup and hold arcs. The chip
       would pass input paths that fail in the routed block.
     - high
     - The views' constraints carry the level's own derates (5%, and 10% on
       the top's memory macros), which the model folds into its check arcs
       and keeps out of its clock-to-output and clock tree arcs, as a small
       case shows. The hand-off parasitics are extracted from the routed DEF
       as sign-off extracts them, and each corner's view is written in a
       session of its own. The integration notes say how the chip derates
       the views without counting a derate twice.
     - ``make check-views`` at SS, TT and FF in func_a and func_b at both
       levels, ``make timing-model-derate`` (the small case) and its
       ``-case``, views check of R10, R13
   * - RR-4
     - ``fifo_resets`` left four cases unrun (the line reset alone at the
       first synchronizer stage and at the read, both resets together at the
       write and at the second stage), and only the first reset of a run met
       a random state.
     - medium
     - ``fifo_resets`` asserts each reset alone and both together in each of
       the four cycles of a word's transfer into FCLK, twelve events in a
       random order, each after random traffic, register values and an
       unfinished packet, each followed by an access in the first cycle after
       the release. The test starts with both resets overlapping in a random
       order.
     - the run ``resets,check_clear,fifo_resets`` on RTL in CI and on the
       synthesized and routed netlists in R13; with the configuration
       parser's framing left out of the line reset it fails
   * - RR-5
     - Three mutants survived on reasoning alone: the buffered check
       report's send condition held at 0 (``visor_lane_report``, line 86),
       the FIFO register file's read enable held at 1 and a lag slot's
       ``window[4]`` inverted.
     - medium
     - The bench test ``fec_hold`` compares each subcarrier's ``fec_data``
       with its last word in every FCLK cycle without ``fec_valid`` and
       catches the read enable. The proofs ``report_link`` and
       ``slot_window`` show that the other two change nothing at the
       block's ports, each with a case that must fail. The design was not
       changed, and the proved mutants still count as survivors in the
       sign-off mutant check.
     - the run ``model,idle_slots,fec_hold``, ``make formal`` and ``make
       formal-case`` (six proofs), with commands and results in the record of
       the mutant tests and proofs, R13
   * - RR-6
     - The locked-state power (lane 4.95 mW, block 158.7 mW) came from the
       layouts of R07 and R08, not from the release it describes.
     - low
     - Both states are measured on the routed netlists of the release, with
       the workload's locked window named on the sign-off command line.
     - R13, in the integration notes and the specification (Power)
   * - RR-7
     - The test command took 23 minutes against an aim of about 20, with the
       top's bench runs (about 600 s) waiting for the other steps.
     - low
     - The top's bench runs start first, beside the lane bench, synthesis,
       equivalence and the early sign-offs, at four threads each. No test,
       mutant or coverage bar was dropped.
     - the test command's run time on the release commit, in the README

Memory clock-gate review
------------------------

Release 1.3 as first drawn put a clock gate in front of every memory macro
clock pin and read the lookahead macro that is not being written only while the deframer
took the words. Before it was built into a layout, the change was reviewed by
a reviewer who had no part in it and got only the statement of work, the
specification and the RTL change. The reviewer also ran a channel-level
simulation of the old and new RTL in lockstep (random samples, configuration
words, settings changes, line reset alone, FCLK reset alone, flush, a mode
switch and a slow FCLK that fills the FIFO) and found no difference at the FEC
ports. Each row gives a fault that the review could show, the fix and the run
or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - MG-1
     - The clock plan had no budget for a gate in front of each macro clock
       pin. A two-drive gate takes 103 to 124 ps at SS into a macro's 25 fF
       clock pin, so a tree that balances the gate's clock pin like a
       register's leaves all 24 macro pins about 110 ps late, over the 100 ps
       skew target, and adds about 50 ps to the hold need of about 1,700
       macro inputs at FF.
     - medium
     - Synthesis keeps the two-drive gate, and the clock-tree stage gives each
       memory gate a four-drive cell before the trees are built. Built so, the
       eight FIFO write gates in the north-east corner still set the line
       clock's latency (skew through both levels 102.5 ps), so the FIFO write
       clocks stay ungated and the lookahead and FIFO read gates remain
       (run record R19).
     - ``make flat-timing``, sign-off's clocks, slack and electrical checks
       and the hold cells in R20
   * - MG-2
     - Mutants that widen the new enables (``take_reads`` held at 1, a
       macro's enable or gate enable ORed with 1) change nothing at the
       ports, so no bench run can catch them. A ``take_reads`` without its
       ``set_valid`` term fails only when ``set_valid`` rises in the very
       cycle whose read is the start word. The top's sequencer raises it at
       least 56 cycles before that read, so the top's bench never reaches the
       case.
     - medium
     - No change to the design. Mutants that narrow an enable fail the bench
       (``take_reads`` without ``frame_active``: 2,071 errors in the
       workload run). The one mutant of the new logic that survived sign-off's
       draw in R20, the FIFO macro's read enable held high at the macro while
       its gate still takes the enable, is proved to leave the read data
       unchanged (``read_gate``), and the same proof fails with the gate's
       test pin held high. The ``set_valid`` term stays, so that the reader
       meets the specification's ``set_valid`` deadline at any decision
       latency up to 43 cycles. A mutant that drops it is proved to change
       no word that the FIFO takes while settings arrive before the cycle
       that reads their start word (``read_request``), which an RTL
       assertion checks in every bench run.
     - the workload run, sign-off's mutant check in R20, ``make formal``
       and ``make formal-case``
   * - MG-3
     - The specification's Functional ECO section said that a change after
       release is made on the routed top with the RTL frozen, which no ECO of
       24 clock-tree cells can follow, and that the release 1.1 sources keep
       THRESH at 6,144, which the RTL no longer does.
     - medium
     - Release 1.3 is a new release, rebuilt from the RTL through the whole
       flow and signed off at both levels. The Functional ECO section now
       describes release 1.2's ECO as history and names the commit that
       rebuilds it.
     - the specification (Functional ECO), the README, R20 and R21
   * - MG-4
     - The specification's Lookahead reader and FIFO sections, its reset rule
       (each domain's reset in every functional clock-gate enable), its cell
       counts, its hold cells before the macros and its power table all
       predated the gates.
     - low
     - The sections describe the gated reads and clocks, and the reset rule
       names the memory gates as its exception: the macros hold no reset
       state and their enables fall with either reset, which ORing a reset
       into them left unchanged at the ports in the review's simulation. The
       counts and the power table come from the release 1.3 runs.
     - the specification (Lookahead reader, FIFO, Resets, Clock structure,
       Power), R20

Release 1.3 review
------------------

Release 1.3 (R20, R21) was reviewed with its README, configurations, run
records and benches before the 1,100 MHz grade was built. Each row gives a
finding, the fix and the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - RR-1
     - The locked-state configurations repeated 177 and 179 lines of the
       main configurations to change a power window and a goal, which two
       speed grades would have made six copies.
     - low
     - Each level's settings stand once in ``signoff/visor_lane.common.toml``
       and ``visor_fsi.common.toml``. Each grade and state configuration
       includes its locked limits and that file and holds only its grade,
       layout, power window, lane run and goals (9 to 22 lines). The lane's
       port budgets are shares of the period, so they serve both grades.
     - ``signoff validate`` and every sign-off run of R23
   * - RR-2
     - The mode switch's seeds change the data but not the phase of the
       select change against the clocks, so the three seeds of R20 were one
       case (490 ps each).
     - medium
     - A new bench (``tests/mode_sweep``) places each switch, A to B and B
       to A, at 32 phases across both clocks' periods by delaying the idle
       clock, at either grade's clocks, and reports the shortest pulse at
       every mux output for each phase against 450 ps and 409 ps. It fails
       on both bad netlist edits of the locked mode-switch check, which keeps
       running as before.
     - ``make mode-switch-sweep-grades`` at SS and FF in R23,
       ``make mode-switch-sweep-case``
   * - RR-3
     - The design's own assertions fired before the reset sequence had
       cleared the registers they read, in 5 of 8 RTL seeds of
       ``+test=fifo_resets`` with random start values.
     - low
     - Each module's assertions wait for a flag that a reset check on the
       same clock raises, and the top's for ``lrst_n`` seen low at the pin.
       Only assertion code changed, and the synthesized netlists of both
       levels are byte for byte the same as before.
     - seeds 1 to 8 of ``fifo_resets`` before and after
       (runs/fifo_resets_seeds.rst), the bench and design checks
   * - RR-4
     - The mutant that drops the deframer's ``set_valid`` term from the read
       request was neither caught nor proved.
     - low
     - ``make formal`` proves (``read_request``) that without the term every
       word that the deframer passes on was still read, provided settings
       never arrive in the cycle that reads their own start word. A new RTL
       assertion (``settings_before_start``) checks that condition in every
       bench run, and the proof fails without it. The term stays, since at
       the latest arrival that the specification allows it would matter.
     - ``make formal``, ``make formal-case`` (runs/mutant_proofs.rst)

Release 1.4 review
------------------

Release 1.4 (R25, R26) was reviewed with its README, flow, run records and
own checks before release 1.5's spare cells were added. Each row gives a
finding, the fix and the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - R4-1
     - R25 is not one run of ``make signoff``: it was stopped in the top's
       first run, a stage was added, and the rest ran by hand in the same
       clone, while the README said release 1.4 was signed off from it.
     - medium
     - Release 1.5 is to be signed off by one uninterrupted ``make signoff``
       on a clean clone at the release commit with an empty build folder,
       and the README is to name that commit. A failure in that run is fixed
       and the whole run repeated.
     - covered: R30 is one uninterrupted ``make signoff`` in a clean clone
       at ``53a2225``, after the lane had been built by make in the same
       clone, and R31 its release run; the README names the commit
   * - R4-2
     - The stage ``6_2_clock_pins`` routes FIFO clock nets again without the
       tree's double-spacing rule, which mends the symptom and gives up the
       nets' shielding.
     - low
     - No attempt at the cause (M6 full over each FIFO pair) was made. In
       every build of R28 and in R29 the stage found no macro clock net that
       went round and routed none again, so every clock net keeps its rule in
       those layouts. The stage stays, and still stops the flow if a net it
       routes again goes round.
     - ``clock_pins: 0 detours`` in each build of R28 and R29
   * - R4-3
     - The README had 268 lines, against the short one that the statement of
       work asks for.
     - low
     - The README keeps the design, the picture, the status, the target
       table with a column per grade and the build commands, with one line
       for each open item. The detail moved to the integration notes (Known
       limitations).
     - the README (127 lines)
   * - R4-4
     - The plan's cell-count table was from R13.
     - low
     - ``scripts/size_table.py`` counts the spares and their tie cells in
       columns of their own, and stops on a spare name that it cannot read.
       The table was made again from R29's build.
     - the specification (Sizes), R29
   * - R4-5
     - The 1,100 MHz grade's bench counted FCLK edges as 1 ns in the lock
       delay that its scoreboard allows.
     - low
     - ``scripts/grade_bench.py`` also writes the grade's copy of the bench
       classes, with each FCLK edge of the lock delay at 0.909 ns (44.541 ns
       in mode A, from 44.996 ns). Its check fails on the old bound.
     - ``make bench-grade``, ``make grade-bench-case`` (run record "Lock delay
       of the 1,100 MHz grade's bench")
   * - R4-6
     - ``make formal`` could fail on the ``swap_lane`` proof's 15-minute
       time-out, as its run time varies with the load.
     - low
     - The proof merges the two copies' equal registers by signal
       correspondence before PDR, and ends in 3.8 to 4.6 s under load (213 s
       with PDR alone). Its bad case still fails.
     - ``make formal`` (run record "Run times of the swap_lane proof")
