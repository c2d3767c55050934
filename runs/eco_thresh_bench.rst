THRESH ECO bench
================

Release 1.1 resets THRESH to 6,144, half the matched metric at amplitude 48.
R12 showed that a window covering part of one ID's training word reaches that
against another ID in most frames for IDs 3 and 4, so a lane searching ID 3
while its subcarrier carries ID 4 takes ID 3 at phase 16 as its candidate, and
the check window a frame later sees the same training symbols. R12 chose
``216*A``, 10,368 at amplitude 48, with no further check rule.

The change is made as an ECO. ``eco/thresh.patch`` sets THRESH_RESET to 10,368
in ``rtl/visor_pkg.sv`` (the only RTL line that changes), sets the reference
model's reset value to match, and brings the bench and the run lists to it.
``make eco-source`` applies it to a copy in ``build/eco/src``. This record holds
the bench runs of that copy and of the new tests on the release 1.1 RTL, at
commit ``c50d7c8``. No synthesis, layout, equivalence, coverage or mutant
check was run.

Bench changes
-------------

``cross_ids`` and ``cross_pairs`` draw the bench's QPSK payload (amplitude 48
with uniform noise from -16 to 15) as every other test does, except that the
payload symbols sharing a window with a training word are redrawn until that
window reaches 6,144 against the ID under test. Every pass of a search over
that ID then meets an overlap that release 1.1 would take. Each lane must lock
to its own ID at its own phase or not at all. The scoreboard checks
``fec_id``, the first word of every delivered frame and every later word, and
each test checks each lane's lock count at its end.

- ``cross_ids``: ID_MASK 3 and 4. Lane 0 carries ID 4 and searches ID 3 first
  (window at +16), then its subcarrier carries ID 3 and it searches from its
  warm ID 4 (window at -16). Lane 1 carries ID 3, then ID 4 at a new phase,
  and searches from its warm ID 3 (+16). Lanes 2 and 3 carry ID 14, outside
  the mask, and meet ID 3's window at +16 while no lane holds ID 3. With
  MISS_LIMIT 1 the exchange costs one frame.
- ``cross_pairs``: ID_MASK holds 2, 14, 0, 1, 3 and 0 in turn, one search step
  or one lock each. Lane 0 carries ID 0 against ID 2 (+16), lane 1 ID 3
  against ID 14 (-16), lane 2 ID 0 against ID 1 (+8) and lane 3 ID 1 against
  ID 0 (-8), each offset in group 0 of the searched ID. Lanes 3, 1 and 0 then
  lock to IDs 1, 3 and 0, and lane 2 stays unlocked because lane 0 holds ID 0.

``peaks``, ``lane_order`` and ``idle_slots`` lock at amplitudes 40 and 36,
below 27/32 of 48, and now write THRESH to ``216*A`` (8,640 and 7,776) first.
The workload's search state searches four random IDs not on the line instead
of the four farthest from them. A frame start at the wrong phase now names
its ``fec_id`` and where its first word lies in the payload sent, and the
words after it are not reported again.

Commands
--------

.. code-block:: text

   make eco-bench          # all 12 runs of the patched design.json, patched RTL
   make eco-bench-fails    # cross_ids and cross_pairs at seeds 1 and 2, release 1.1 RTL

Both build the bench once in Verilator 5.046 (``--binary --timing
--x-initial unique --x-assign unique``), as the sign-off command does, with
three threads, in about 200 s, and run from the copy's root.

Patched RTL
-----------

All 12 runs pass. The before column is the release 1.1 bench on the release
1.1 RTL, built and run the same way.

=============================================  ===========  ===========
run                                            before (us)  after (us)
=============================================  ===========  ===========
workload                                       24           24
mode_b                                         62           62
config,tie,slot_align,cross_pairs +seed=2      21           35
bursts,cross_ids                               29           43
phases                                         56           56
peaks,cross_pairs                              32           47
swap,lane_order,group_end                      26           26
margins                                        35           35
loss,false_candidate                           37           37
resets,check_clear,fifo_resets                 59           59
mode_switch                                    32           32
model,idle_slots,fec_hold,cross_ids +seed=2    11           27
total line cycles                              406,705      465,996
=============================================  ===========  ===========

Each new test takes 14.7 to 15.0 us, 59.3 us in all. Verilator's own wall
time over the 12 runs was 16.4 s before and 26.1 s after, on a machine
shared with other runs, so that figure is loose. The redrawn windows reached
at most 8,268 (lane 0 of ``cross_ids`` at seed 2), against 10,368. Among the lines of the patched runs:

.. code-block:: text

   cross_ids: IDs exchanged: lane 0 carries ID 3, 2 locks, 29 lured windows, highest 7494
   cross_ids: IDs exchanged: lane 2 carries ID 14, 0 locks, 29 lured windows, highest 7104
   cross_pairs: own IDs: lane 2 carries ID 0, 0 locks, 29 lured windows, highest 6730
   workload: search IDs 1 4 5 14, highest cross peak with a sent training word 6528
   workload: 22 own training words found, highest metric of 2688 search windows 5780

The workload's random IDs include ID 4 beside ID 3 on the line. Its search
and locked windows (545.5 to 2,593.6 ns and 20,019.5 to 23,091.5 ns) are
unchanged.

Release 1.1 RTL
---------------

Every run of the new tests fails, each on a lane that locked to an ID it does
not carry. The runs go on past the first error, and the first failure of each
subcarrier was:

.. code-block:: text

   cross_ids, seed 1
     subcarrier 0: first word ccc82cde...ded0 with fec_id 3 matches no frame, expected frame 6 of ID 4
                   (found at payload symbol 16 of frame 6)
     subcarrier 1: first word d030d030...3030 with fec_id 4 matches no frame, expected frame 19 of ID 3
                   (found at no sent payload)
   cross_pairs, seed 1
     subcarrier 0: ... with fec_id 2 matches no frame, expected frame 4 of ID 0 (found at payload symbol 16 of frame 4)
     subcarrier 1: ... with fec_id 14 matches no frame, expected frame 7 of ID 3 (found at no sent payload)
     subcarrier 2: ... with fec_id 1 matches no frame, expected frame 13 of ID 0 (found at payload symbol 8 of frame 13)
     subcarrier 3: ... with fec_id 0 matches no frame, expected frame 10 of ID 1 (found at no sent payload)

Seed 2 fails on the same subcarriers with the same IDs and offsets. Lane 0
of ``cross_ids`` locks to ID 3 at phase 16 of its ID 4 frames, the failing
case. Lane 1, whose ID 3 lane 0 then holds, searches ID 4 and locks 16
symbols early, so its first word is training symbols. In ``cross_ids`` the
false lock of lane 0 holds ID 3, so lanes 2 and 3 cannot show theirs on the
release 1.1 RTL, and lane 0's search from its warm ID 4 after the exchange
is not shown there either.

Checks of the checks
--------------------

A patch whose removed line no longer matches the frozen source stops
``make eco-source``:

.. code-block:: text

   eco-source: FAIL /tmp/ecob_stale.patch does not apply to the frozen sources
   Hunk #1 FAILED at 31.

The fail mode of the bench script ends with exit 1 when a run that must fail
passes (``cross_ids`` on the patched RTL).

Not run
-------

- The sign-off command's bench, gate-level, coverage and mutant checks, at
  either level, and the extra lane bench. The bench runs here use the
  sign-off command's simulator and options but not the command itself.
- The bench in the team's simulator (``make sim``), and the four-state,
  mode-switch and scan-shift benches, which do not read THRESH.
- Seeds other than 1 and 2 for the new tests.
- Synthesis, equivalence and the layout ECO of the patched RTL.
