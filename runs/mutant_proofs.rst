Surviving mutants: new tests and equivalence proofs
===================================================

The mutant checks of R07 and R08 left four mutants that had been explained by
reasoning alone. Two of them change what the block does at its ports, and each
now has a bench test that fails with it. The other two change a lane port but
nothing at the top's ports, and each is proved so. Nothing under ``rtl/`` was
changed.

======================================  ======  ==============================  ==================
mutant                                  run     what it changes                 now
======================================  ======  ==============================  ==================
``visor_correlator.sv:39``, case 0 of   R08     lane 1, slot 1: symbol 0 of a   test ``slot_align``
the stream select inverted                      word taken one symbol off at
                                                alignments 0 and 3
``visor_lag_slot.sv:61``, slot 6's      R08     lane 0, slot 6 runs on after    test ``idle_slots``
``busy`` condition inverted                     its last window
``visor_lane_step_best.sv:109``,        R08     lane 2, the swap bit of a       proofs ``swap_lane``
``best_swap`` condition stuck at 1              search report                   and ``swap_sequencer``
``visor_lag_slot.sv:53``, slot 6's      R07     nothing at the lane's ports     proof
``last_slot`` load value stuck at 1                                             ``last_slot_load``
======================================  ======  ==============================  ==================

Tests
-----

Each test was run on a copy of the RTL with the mutant written in by hand for
the one instance that the sign-off command named, with the RTL assertions taken
out as the mutant check does, and on the same copy without the mutant. The
bench was built with Verilator as the sign-off command builds it.

``slot_align`` sets THRESH to the clean metric (12,288) and lets lane 1 lock at
lag 8 (slot 1 of group 1, word alignment 0), then at lag 15 (slot 1 of group 2,
alignment 3). With the stream select mutant, a quarter of the window's symbols
come from the neighbouring position and the report stays below THRESH:

.. code-block:: text

   BENCH FAIL: alignment 0: lanes 0010 not locked after 2056 cycles

Without it, lane 1 locked after 1,296 and 1,971 cycles (seed 1), and seeds 1
to 3 passed. The mutant failed with seeds 1 to 3.

``idle_slots`` rests on what the slot 6 mutant does in a step of the last
group. Slot 6 then keeps running windows after its 32nd, and step (x, 9) runs
slot 0 alone, so these windows compete for the step's best window. By then
the command of the next step holds the entry that slot 6 reads, so slot 6
correlates the next ID's training word two words off. Lane 0 carries ID y at
the phase where this lines up (71 symbols after the start of step (0, 9)), and
lane 1 carries ID 0 at amplitude 36 at a phase of step (0, 9). With the mutant,
lane 0's report of step (0, 9) takes the candidate for ID 0 and blocks lane 1's
weaker report, which arrives in the same cycle:

.. code-block:: text

   unchanged: kind 0 id 0 group 9 metric 3528 phase 127
   mutant:    kind 0 id 0 group 9 metric 11148 phase 133
   BENCH FAIL: step (0, 9): lanes 0010 not locked after 7196 cycles

The spurious metric was 10,794 to 11,624 over seeds 1 to 6 against lane 1's
9,216, and the mutant failed with each. The unchanged copy passed seeds 1 to 6.
In eleven of the earlier runs (all but ``model``) the mutant changed six of
lane 0's reports, each of a group 9 step and one of them at 10,424 in the
``mode_b`` run, and every run passed.

``slot_align`` joins the ``config,tie`` run and ``idle_slots`` the ``model``
run. The runs grow from 16,343 to 20,866 and from 3,964 to 9,687 line cycles.

On the unchanged RTL, the sign-off command's design and bench checks passed with
both tests in their runs (``--only lock,design,bench``, 18 of 18 bench items,
SIGNOFF PARTIAL as expected for a partial run). The lock check had no locked
copy to compare with in this checkout and reported N/A.

Proofs
------

``make formal`` runs three proofs with SBY (PDR engine) and passes only when
each ends PASS, so a time-out or an undecided proof fails it. ``make
formal-case`` runs each proof once more with one parameter that makes it false
and passes only when each ends FAIL. The two swap proofs compare two copies
with the same inputs, both started with every register at zero and reset at
the first clock edge.

``swap_lane`` takes the step tracker, the schedule and the report link of the
lane, once unchanged and once with the mutant (``formal/mutate.py`` writes
the mutant copy from the RTL). The slots' outputs are free inputs. Every
output of the schedule and the report link is compared, and the report's swap
bit only on check reports. Its case also compares the swap bit of search
reports and fails. The step tracker
runs on the line clock here, while the lane gates its clock with
``search_on``. No register of the tracker reads ``best_swap``, and only the
schedule's ``report_swap`` does, so its other registers and outputs take the
same values in both copies however the clock is gated. That step rests on the
RTL, not on the proof.

``swap_sequencer`` takes the top's sequencer, which is the only reader of the
lanes' report links, twice, and gives the second copy a free swap bit on every
search report of every lane. All its outputs stay equal, because a search
report's swap bit is written into ``armed_swap`` only, and a check report
overwrites it before the lane can be locked. Its case frees the swap bit of
check reports too and fails.

``last_slot_load`` covers the lane's survivor. The mutant changes only the
value that slot 6 loads into ``last_slot`` at a start. The proof shows that, in
the schedule after a clear and for any commands and samples, slot 6 starts only
with ``start_last`` at 6, so the unchanged slot loads 1 as well and both
designs stay in the same state. This proof starts from any register values.
Its case asks the same of slot 5 and fails.

.. code-block:: text

   $ make formal
   proof swap_lane: PASS in 128 s, see build/formal/swap_lane.log
   proof swap_sequencer: PASS in 25 s, see build/formal/swap_sequencer.log
   proof last_slot_load: PASS in 1 s, see build/formal/last_slot_load.log
   proofs: all 3 ended as expected (prove)
   $ make formal-case
   proof swap_lane_case: FAIL in 7 s, see build/formal/swap_lane_case.log
   proof swap_sequencer_case: FAIL in 11 s, see build/formal/swap_sequencer_case.log
   proof last_slot_load_case: FAIL in 1 s, see build/formal/last_slot_load_case.log
   proofs: all 3 ended as expected (case)

Not done or not checked
-----------------------

A direct comparison of slot 6 and its schedule against the mutant, with the
lane's gated clocks, ended undecided twice (PDR stopped by the 15-minute limit,
once with the accumulators compared and once without), so the lane's survivor
rests on ``last_slot_load`` and the argument above. ``swap_lane`` with the
lane's clock gate in front of the step tracker was undecided when stopped after
20 minutes and again after 35 minutes (PDR at frame 221). The two swap proofs start both copies from zero, not from any
equal state. The mutant checks of the sign-off command were not run again, so
R07's and R08's mutant figures stand. The lane's ``best_swap`` survivor of R08 is proved, not caught, so it
will still be counted as surviving by the top's mutant check. The other two
survivors of R08, the FIFO register file's read enable stuck at 1 and a lag
slot's ``window[4]`` inverted, were not examined here.
