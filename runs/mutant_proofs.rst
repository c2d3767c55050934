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

   $ bash formal/prove.sh            (the command of make formal)
   proof swap_lane: PASS in 128 s, see build/formal/swap_lane.log
   proof swap_sequencer: PASS in 25 s, see build/formal/swap_sequencer.log
   proof last_slot_load: PASS in 1 s, see build/formal/last_slot_load.log
   proofs: all 3 ended as expected (prove)
   $ bash formal/prove.sh case       (the command of make formal-case)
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

Survivors of R10
----------------

R10's mutant checks left three survivors that had no test or proof: one in
the lane's check (run by the top bench) and two in the top's. One changes what
the block shows at its ports and is now caught by a bench test. The other two
change a port of a submodule but nothing at the block's ports, and each is
proved so. Nothing under ``rtl/`` was changed.

======================================  ======  ==============================  ==================
mutant                                  check   what it changes                 now
======================================  ======  ==============================  ==================
``visor_regfile_64x64.sv:15``, channel  top     ``fec_data[447:384]`` or        test ``fec_hold``
3's FIFO register file ``ren`` stuck            ``[511:448]`` changes in FCLK
at 1                                            cycles without a word
``visor_lane_report.sv:86``, the        lane    the lane's ``m_pk_metric``      proof
buffered check report's send                    while ``m_pk_valid`` is low     ``report_link``
condition stuck at 0 for the metric
``visor_lag_slot.sv:50``, lane 1 slot   top     slot 0's ``close_window`` and   proof
0's ``window[4]`` inverted at the               ``close_last`` in cycles        ``slot_window``
register output                                 without ``close``
======================================  ======  ==============================  ==================

FIFO read enable: test ``fec_hold``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO reads its two register-file macros only when a word leaves it, and
``fec_data`` is loaded from their outputs in every FCLK cycle, so it holds the
last word between words. With ``ren`` held at 1 the macro reads the entry at
the read pointer in every cycle without a word, which is the next word or one
64 entries old, and that half of the subcarrier's ``fec_data`` changes two
edges later while ``fec_valid`` is low. Words with ``fec_valid`` high are the
same as before. The sign-off command names the net ``u_regfile_high.ren`` at
the pin of ``u_regfile_low``, because both macros share it, so the test was run
with the mutant in each of them. The interface described ``fec_data`` as
undefined while ``fec_valid`` is low. It now gives the hold (Visor-FSI
interface, FEC bus), and the specification states why it holds.

``fec_hold`` lets lane 3 lock on ID 0 from step (0, 0) and waits for two
whole frames. At every falling FCLK edge it compares each subcarrier's
``fec_data`` with the last word delivered while its ``fec_valid`` bit is low,
and it fails unless at least 16 such cycles of subcarrier 3 were compared.
Two frames left 18 such cycles with each of seeds 1 to 3. The mutant was written by
hand into one macro instance of a copy of ``rtl/`` and the bench built with
Verilator as the sign-off command builds it (with ``tb/cells``):

.. code-block:: text

   unchanged, seeds 1 to 3: BENCH PASS, fec_data held in 18 cycles without a word
   ren of u_regfile_low at 1, seed 1:
   [1108.0 ns] BENCH FAIL: subcarrier 3: fec_data changed to d4d6dc3926dcc5c7d9ce22d2c025dcdd
   without fec_valid, last word d4d6dc3926dcc5c7d6d7dad7dc223dc7
   ren of u_regfile_high at 1, seed 1:
   [1108.0 ns] BENCH FAIL: subcarrier 3: fec_data changed to cdcc31c224c533d2d6d7dad7dc223dc7
   without fec_valid, last word d4d6dc3926dcc5c7d6d7dad7dc223dc7

Both mutants failed with seeds 1, 2 and 3, at 1,108 ns, 1,607 ns and 1,607 ns.
``fec_hold`` joins the ``model,idle_slots`` run, which grows from 9,687 to
11,354 line cycles (seed 1). The test alone runs 1,668 to 2,133 line cycles
over seeds 1 to 3.

Check report metric: proof ``report_link``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command puts this mutant into the logic of ``m_pk_metric``
alone. When the link sends its buffered check report, the kind, ID, phase and
swap come from the buffer but the metric register keeps the previous report's
value. A check report is buffered only when it finds the link register full
and not taken. In the block the top holds ``m_pk_ready`` low only in a line
reset or a flush, and the lane's clear follows both: ``clear_next`` rises with
``s_rst`` at once and with the flush two edges later, and it drops
``m_pk_valid`` before the link is free again. The buffered report then moves
into the link register with ``m_pk_valid`` low, and ``clear`` empties the
buffer. The next report sent loads every field. So the metric differs only
while ``m_pk_valid`` is low, and the top's report queues read the link only
when they take a report (``pk_valid & pk_ready``).

``report_link`` takes the link twice, unchanged and with the mutant
(``formal/mutate.py check_metric``), in the reset and flush logic that drives
it in the block: the line reset synchronizer, the ``lane_reset`` and
``line_rst`` registers, the mode controller, the sequencer's ready
(``~(line_rst | flush)``), and the lane's flush synchronizer and clear
register. The line reset pin, ``mode_sel``, the mux clock states and both
kinds of report are free inputs. The proof compares ``m_pk_valid``, whether
the top takes a report, and the report taken. Both copies start with every
register at zero. Its case lets the top stall the link in any cycle, as the
lane's own bench does, and fails.

A probe that compared ``m_pk_metric`` in every cycle failed at step 3, so the
mutant does change the lane's port in the block, in cycles where the top
takes nothing. The probe is not part of ``make formal``. The mutant, written
into all four lanes of a copy of ``rtl/``, passed all twelve bench runs
(seed 1), as the proof predicts.

Slot window bit: proof ``slot_window``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant inverts bit 4 of ``window`` at the register's output, so every
reader sees it inverted, the register's own count and hold paths included.
While the slot runs, each word edge therefore inverts bit 4 once more, and the
count at the last word of a window adds one to the true value. At the last
word of window ``k`` the register shows ``k`` exactly, and at the window's
even words ``k`` with bit 4 inverted. The slot's ``busy`` flag reads
``window`` only at a last word, so the slot runs the same windows and its
correlator sees the same inputs. ``close_window`` and ``close_last`` differ
only in cycles without ``close``, and the step tracker reads both only with
``close`` (its class tag is masked by ``close``). Nothing changes at the
lane's ports.

``slot_window`` takes slot 0 twice, unchanged and with the mutant
(``formal/mutate.py window_bit``), with both of its clocks free (SBY
``multiclock on``) and every input free. The correlator is replaced by
``formal/correlator_inputs.sv``, which shows its inputs on ``acc``, because
the accumulators follow from these inputs and from the feed, which both
copies share. The proof compares ``close``, the correlator's inputs, and
``close_window`` and ``close_last`` in the cycles with ``close``. Its case
compares the last two in every cycle and fails. That the step tracker reads
them only with ``close`` rests on the RTL (``visor_lane_step_best``), not on the
proof.

A probe copy whose count read the register itself, so that the window is off
by 16 at the last word of even windows, failed the proof at step 34. The
probe is not part of ``make formal``. The mutant, written into lane 1's slot 0
of a copy of ``rtl/``, passed all twelve bench runs (seed 1) with the same
cycle counts as the unchanged RTL.

Bench runs
~~~~~~~~~~

On the unchanged RTL, the sign-off command's design and bench checks passed
with ``fec_hold`` in its run (``signoff run signoff/visor_fsi.toml --only
lock,design,bench``, 14 of 14 design items and 18 of 18 bench items, SIGNOFF
PARTIAL as expected for a partial run). The same checks of the lane, which
runs the same bench, passed 14 of 14 and 17 of 17 items. The lock check had
no locked copy to compare with in this checkout and reported N/A at both
levels.

Commands and results
~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   $ bash formal/prove.sh            (the command of make formal)
   proof swap_lane: PASS in 243 s, see build/formal/swap_lane.log
   proof swap_sequencer: PASS in 31 s, see build/formal/swap_sequencer.log
   proof last_slot_load: PASS in 1 s, see build/formal/last_slot_load.log
   proof schedule_entries: PASS in 0 s, see build/formal/schedule_entries.log
   proof report_link: PASS in 2 s, see build/formal/report_link.log
   proof slot_window: PASS in 51 s, see build/formal/slot_window.log
   proofs: all 6 ended as expected (prove)
   $ bash formal/prove.sh case       (the command of make formal-case)
   proof swap_lane_case: FAIL in 7 s, see build/formal/swap_lane_case.log
   proof swap_sequencer_case: FAIL in 11 s, see build/formal/swap_sequencer_case.log
   proof last_slot_load_case: FAIL in 2 s, see build/formal/last_slot_load_case.log
   proof schedule_entries_case: FAIL in 1 s, see build/formal/schedule_entries_case.log
   proof report_link_case: FAIL in 1 s, see build/formal/report_link_case.log
   proof slot_window_case: FAIL in 1 s, see build/formal/slot_window_case.log
   proofs: all 6 ended as expected (case)

   report_link_case: failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_614 at step 7
   slot_window_case: failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_219 at step 3

Not checked
~~~~~~~~~~~

The sign-off command's mutant checks were not run again, so R10's mutant
figures stand, and the two proved survivors will still be counted as
surviving there. ``fec_hold`` was run on the RTL only, not on the netlists.
``report_link`` models the top and the lane on one line clock. In the block
each lane has its own clock mux, which may switch a few edges apart from the
top's in a mode switch, while the flush lasts at least 20 line edges against
the lane's clear delay of three. It also holds the line reset pin for at least
one edge, where the block stops its line clock during a reset.
``slot_window`` leaves both slot clocks free, which covers the lane's clock
gates. The mutant copies of ``rtl/`` used with the bench were written by hand
for the instances named and are not kept.

Release 1.3: the FIFO read gate
-------------------------------

Sign-off's mutant draw on release 1.3 (R20) left one survivor in the new
gating logic: the FIFO macro's read enable held high at the macro's pin, while
the clock gate in front of the macro's read clock still takes the real enable.
The gate lets an edge through only in a cycle with the enable high, so the
macro reads exactly when it did. The proof ``read_gate`` runs two register
file wrappers with the kit's memory model and the clock gate's model, one with
the mutant, driven from registers on their own write and read clocks as the
FIFO drives them, with both memories starting at zero, and shows that their
read data never differ. Its bad case holds the gate's test pin high, as scan
shift alone does, so that every read edge passes and the mutant reads where
the design holds.

.. code-block:: text

   $ bash formal/prove.sh            (the command of make formal)
   proof swap_lane: PASS in 261 s, see build/formal/swap_lane.log
   proof swap_sequencer: PASS in 25 s, see build/formal/swap_sequencer.log
   proof last_slot_load: PASS in 0 s, see build/formal/last_slot_load.log
   proof schedule_entries: PASS in 1 s, see build/formal/schedule_entries.log
   proof report_link: PASS in 2 s, see build/formal/report_link.log
   proof slot_window: PASS in 40 s, see build/formal/slot_window.log
   proof read_gate: PASS in 183 s, see build/formal/read_gate.log
   proofs: all 7 ended as expected (prove)
   $ bash formal/prove.sh case       (the command of make formal-case)
   proof swap_lane_case: FAIL in 5 s, see build/formal/swap_lane_case.log
   proof swap_sequencer_case: FAIL in 9 s, see build/formal/swap_sequencer_case.log
   proof last_slot_load_case: FAIL in 0 s, see build/formal/last_slot_load_case.log
   proof schedule_entries_case: FAIL in 1 s, see build/formal/schedule_entries_case.log
   proof report_link_case: FAIL in 1 s, see build/formal/report_link_case.log
   proof slot_window_case: FAIL in 1 s, see build/formal/slot_window_case.log
   proof read_gate_case: FAIL in 14 s, see build/formal/read_gate_case.log
   proofs: all 7 ended as expected (case)

``make formal`` and ``make formal-case`` ran at commit ``2bf5239``, after
R20, whose own checks ran the six proofs before this one.


Release 1.4: the read request's ``set_valid`` term
--------------------------------------------------

The deframer asks for lookahead reads with ``take_reads = set_valid |
pending_valid | frame_active``. The mutant that drops ``set_valid``
(``formal/mutate.py set_valid_term``, in the sign-off command's terms
``set_valid`` stuck at 0 in that expression, in the logic of ``take_reads``)
was not in R20's draws and had been left neither caught nor proved. It does
change the read request: in the cycle in which settings reach an idle
deframer (no pending settings, no open frame), the mutant does not read the
other macro. What the argument needs is that the skipped word never reaches
the FIFO. The deframer applies new settings when the reader reaches their start
word, and the unchanged design reads every word from the settings' first cycle
on, so the two differ only when settings arrive in the very cycle whose read is
their start word. The mutant then applies them with the macro's held output as
word 0, and the frame's first output word is wrong.

The proof ``read_request`` shows that, with that cycle excluded, every word
that the mutant's deframer passes on with ``out_valid`` was read under the
mutant's own request. Both designs write the same words, and the unchanged
design reads at least wherever the mutant reads, so such a word is the one
that the unchanged design delivers. The view (``formal/read_request_view.sv``)
holds the mutant's deframer with its clock gate and the kit's gate model, and
builds the channel's read path around it as ``visor_channel`` does
(``write_go``, ``read_valid``, ``read_cnt``). Every input comes from a
register on the line clock, both clock phases are free (SBY ``multiclock
on``), and the registers start from any values with the line reset high for
the first two edges. Instead of data, each word carries a mark in bits 0 and
127 when the mutant did not read it. An output word takes bits 127 to
``32*s`` of the previous word and, for a shift ``s`` above 0, bits ``32*s-1``
to 0 of the current one, and only moves bits, so it carries a mark exactly
when it took any bit of an unread word. The assertion is that no word with
``out_valid`` carries a mark.

The proof assumes that settings with ``set_active`` high never arrive in the
cycle whose read is their start word, word ``((p + 64) mod 2048) div 4`` for
phase ``p`` as the specification gives it. The top's sequencer sends such settings
only on a confirmed lock or a swap change, both from a check report, at the
decision latency of 10 to 17 cycles, which leaves at least 49 reads before the
start word (specification, Lookahead reader). The new RTL assertion
``settings_before_start`` in the deframer checks the same condition in every
bench run, as "settings with ``set_active`` high are never followed by an
apply in the next cycle". Settings with ``set_active`` low are left free in
the proof and change nothing that the FIFO takes.

The bad case (``LATE_SETTINGS=1``) drops the assumption and fails. Its trace
sends settings for phase 208 in the cycle that reads word 68, their start word,
and the first output word of the frame carries the mark.

A cover of ``out_valid`` under the assumption, run once by hand with SMT
BMC, was reached at step 11, so words do reach the FIFO in the proof and its
assertion is not met vacuously.

.. code-block:: text

   $ bash formal/prove.sh            (the command of make formal)
   proof swap_lane: TIMEOUT in 900 s, see build/formal/swap_lane.log
   proof swap_sequencer: PASS in 21 s, see build/formal/swap_sequencer.log
   proof last_slot_load: PASS in 0 s, see build/formal/last_slot_load.log
   proof schedule_entries: PASS in 0 s, see build/formal/schedule_entries.log
   proof report_link: PASS in 2 s, see build/formal/report_link.log
   proof slot_window: PASS in 43 s, see build/formal/slot_window.log
   proof read_gate: PASS in 175 s, see build/formal/read_gate.log
   proof read_request: PASS in 14 s, see build/formal/read_request.log
   proofs: 1 of 8 did not end as expected (prove)
   $ bash formal/prove.sh case       (the command of make formal-case)
   proof swap_lane_case: FAIL in 4 s, see build/formal/swap_lane_case.log
   proof swap_sequencer_case: FAIL in 9 s, see build/formal/swap_sequencer_case.log
   proof last_slot_load_case: FAIL in 1 s, see build/formal/last_slot_load_case.log
   proof schedule_entries_case: FAIL in 1 s, see build/formal/schedule_entries_case.log
   proof report_link_case: FAIL in 1 s, see build/formal/report_link_case.log
   proof slot_window_case: FAIL in 1 s, see build/formal/slot_window_case.log
   proof read_gate_case: FAIL in 14 s, see build/formal/read_gate_case.log
   proof read_request_case: FAIL in 1 s, see build/formal/read_request_case.log
   proofs: all 8 ended as expected (case)

   read_request_case: failed assertion read_request_view.read_by_mutant at step 11

``read_request`` passed in 14 s and 17 s in two runs of ``make formal``.
``make formal`` as a whole failed in the run above, because ``swap_lane``
reached the 15-minute limit (PDR at frame 283). Its model is the same AIG,
byte for byte, as before this release's assertion changes, which that proof
reads without its assertions, and an earlier run of ``make formal`` on the
same sources passed it in 291 s (128 to 261 s in the records above). ABC's
PDR, as SBY runs it, sets an output aside when it takes too long and retries
it in a later pass (``Timing out on output 0 in frame 4 (retrying in next
anytime pass)`` in this run's log), so its course can change from run to run
with the load of the machine. Run again alone
right after, with the same command as ``prove.sh`` gives it, ``swap_lane``
passed in 107 s. The failed ``make formal`` is still a miss of this run.

What this leaves open
~~~~~~~~~~~~~~~~~~~~~

The proof runs the mutant's deframer alone. That the unchanged deframer has
the same registers and outputs but ``take_reads`` rests on the RTL: the
mutation edits only the assignment of that output, and no register of the
deframer reads it. That the FIFO takes ``wr_data`` only with ``wr_valid`` and
``wr_id`` only at a start-of-frame word rests on ``visor_fec_fifo``.
Comparisons of both deframers, with shared read words and full data and with
marks in every bit, were stopped unfinished after 4 to 10 minutes with PDR
past frame 130, which is why the proof runs the mutant alone with two marked
bits.

The assumption holds for the RTL's decision latency, not for every latency
that the specification allows: with settings exactly at the specification's
deadline of ``c_e + 66``, the unchanged design still delivers the confirming
frame and the mutant does not. The mutant checks of the sign-off command were
not run again, so if a draw picks this mutant it will be counted as a
survivor, as the proved survivors above are.
