Run times of the swap_lane proof
================================

The ``swap_lane`` proof (``make formal``) shows that the lane's ``best_swap``
mutant changes nothing at the outputs of the step tracker, the schedule and
the report link, with the swap bit compared on check reports only. Its miter
holds the design and the mutant side by side. Synthesis merges their
feed-forward pipeline (the four metric units and the class reduction), but not
the registers in loops (``best_rank``, ``best_window``, the schedule's entries
and the report link's held reports), whose equality holds only by induction.
After SBY folds the model, it has 944 inputs, 882 latches and 12,673 AND
nodes.

Cause
-----

SBY ran ABC's PDR with its anytime schedule (``pdr -v -l``). PDR has to learn
each equal pair of registers as clauses, frame by frame. When one frame takes
too long by the clock, the schedule sets the output aside and retries it in a
later pass, so the proof's course depends on the machine's load. In release
1.4 the proof passed in 107 to 291 s and once stopped at the 900 s limit
(runs/mutant_proofs.rst). Run again here on release 1.4's sources, it passed
in 213 s, after nine passes and at frame 365:

.. code-block:: text

   engine_0: Timing out on output 0 in frame 123 (retrying in next anytime pass).
   engine_0: Proved output 0 in frame 365.
   engine_0: Property proved.  Time =   210.71 sec

Fix
---

The engine line of ``formal/swap_lane.sby`` is now ``abc scorr; pdr``. ABC's
signal correspondence (``scorr``, one-step induction, at most 1,000 conflicts
a node) proves which registers and nodes of the two copies are equal from the
zero start state and merges them. Run by hand on the same model with ``-v``,
it removes every latch and node in 0.56 s, so the miter's output is the
constant 0:

.. code-block:: text

   NBeg = 12673. NEnd = 0. (Gain = 100.00 %).  RBeg = 882. REnd = 0. (Gain = 100.00 %).

PDR then proves the output at frame 0 (``Proved output 0 in frame 0
(trivial)``, ``Property proved``). The proof is complete, not bounded. scorr
has a conflict limit and no clock limit, so its result does not depend on
the load. Should an output remain, PDR takes it under the 900 s limit of
``formal/prove.sh``, and a time-out or any result other than PASS still fails
the proof. With ``FORMAL_LIMIT_S=1``, ``prove.sh`` reported ``proof
swap_lane: TIMEOUT in 1 s`` and exited 1.

The bad case (``make formal-case``, ``COMPARE_SEARCH_SWAP=1``) also compares
the swap bit of search reports. scorr cannot merge those bits, PDR finds a
trace, and SBY replays it on the unreduced model, which fails at step 8.

``prove.sh`` now takes a job name as its second argument and runs that job
alone (``bash formal/prove.sh prove swap_lane``). A name that matches no job
fails (``proofs: no job named 'swap_lan'``, exit 1).

Five runs
---------

The proof ran five times in turn at commit ``3cef2cc``, and then its bad case
once. Beside them ran the sign-off command's coverage check of
``visor_fsi_1100`` (three simulations at a time) and a place-and-route job of
another build on 8 threads. The load average is the one-minute figure at the
start of each run, on 15 cores. The time is the wall time of ``prove.sh``,
with SBY's own figure in parentheses.

=====  ======  ==========  ================  =======
run    start   load        time              verdict
=====  ======  ==========  ================  =======
1      00:40   8.41        4.18 s (3 s)      PASS
2      00:40   8.13        4.62 s (4 s)      PASS
3      00:40   8.20        3.95 s (3 s)      PASS
4      00:40   8.27        3.76 s (3 s)      PASS
5      00:40   8.27        3.84 s (3 s)      PASS
case   00:40   8.41        4.56 s (4 s)      FAIL, as it must
=====  ======  ==========  ================  =======

Most of each run is Yosys reading and preparing the design. Five earlier runs
on the same sources, beside the sign-off command's Verilator build of the
grade's bench (load 4.6), took 2 to 3 s each by SBY's figure.

=====================  ===================  ============================
engine                 time                 verdict
=====================  ===================  ============================
PDR (release 1.4)      107 to 291 s, 900 s  PASS, once TIMEOUT
PDR, rerun here        213 s                PASS
scorr, then PDR        3.76 to 4.62 s       PASS in five runs of five
=====================  ===================  ============================

On the same sources, ``make formal`` as a whole passed all eight proofs
(``swap_lane`` 3 s, ``read_gate`` 160 s, ``slot_window`` 66 s, the rest
under 25 s). The other seven proofs keep PDR alone, and their times were not
studied here.
