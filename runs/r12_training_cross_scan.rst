R12: cross-correlation of the training words
=============================================

The training words are 256-bit pieces of one PRBS15 stream, and a 64-symbol
window that covers part of one ID's word can correlate strongly with another
ID's word. R12 measures how strongly, through the lane's metric, and sets the
search threshold from it. It is a run of the reference model only. No RTL,
testbench, constraint or layout was changed or run.

Method
------

``model/cross_scan.py`` builds, for each carried ID, frames of random QPSK
payload (each sample ``+A`` or ``-A``) around one training word, and
correlates every searched ID at each of the 127 window offsets that overlap
the word (offset = window start minus word start, -63 to +63). The metric is
the lane's: the script takes the model's coefficient table and, before it
scans, checks that

- the matched window of every ID gives 12,288 at amplitude 48 (and ``256*A``
  at the run's amplitude),
- every window of 8 frames of each carried ID, with and without payload, gives
  the same metric as the model's correlator (``LaneSymbols.windows``), and
- its exact calculation (below) agrees with the scan on the 256 windows at
  offset 0.

For the 40 windows with the largest scanned metric (offsets up to 40
symbols) and for a window of payload alone, the script also computes the
metric's distribution over every possible payload. Each payload symbol moves
every ``P`` and ``M`` sum by exactly ``A``, so the sums form a walk on a small
grid that can be counted. The run stops with exit 1 if a scanned count lies
more than five standard deviations from the exact chance, or a scanned metric
lies above the highest possible one. Noise and carrier rotation are not in
the exact calculation.

Commands
--------

.. code-block:: text

   python3 model/cross_scan.py --frames 200 --seed 1 --out build/r12/frames_200
   python3 model/cross_scan.py --frames 50000 --seed 2 --payload-windows 20000000 \
       --exact 40 --exact-payload-alone 0 3 4 --out build/r12/tail_50k
   python3 model/cross_scan.py --frames 50000 --seed 2 --payload-windows 20000000 \
       --exact 40 --exact-payload-alone 0 --threshold 10368 --out build/r12/tail_50k_10368
   python3 model/cross_scan.py --frames 5000 --seed 3 --noise N --threshold 9216 \
       --out build/r12/noise_N                                     (N = 8, 16, 24)
   python3 model/cross_scan.py --frames 50000 --seed 7 --noise N --threshold 9984 --exact 0 \
       --payload-windows 4000000 --out build/r12/noise_N_50k          (N = 16, 24)
   python3 model/cross_scan.py --frames 5000 --seed 4 --rotation R --threshold 9216 \
       --out build/r12/rotation_R                                  (R = 22.5, 45)
   python3 model/cross_scan.py --frames 5000 --seed 5 --amplitude 32 --threshold 6144 \
       --exact 8 --out build/r12/amplitude_32
   python3 model/cross_scan.py --frames 5000 --seed 6 --amplitude 64 --threshold 12288 \
       --exact 8 --out build/r12/amplitude_64

Every run used amplitude 48 unless stated, and two threads, except the two
50,000-frame noise runs, which ran side by side on one thread each. The
50,000-frame run without noise took 616 s, and the 200-frame run 15 s. Noise
is Gaussian with the given standard deviation on every sample, training and
payload alike, rounded and saturated to 8 bits. The runs with noise or
rotation print that they skip the exact calculation, which models neither. The tables are written to ``pairs.csv``,
``distribution.csv``, ``exact.csv`` and ``summary.txt`` in the output folder.

The sanity checks were seen to fail on a broken correlator
(``--broken training-sign`` negates one X training symbol of ID 0):

.. code-block:: text

   cross_scan:   FAIL matched window of ID 0 at amplitude 48 gives 12096, expected 12288
   cross_scan:   FAIL searched 0 carried 0 payload True: 933 windows differ from the lane model
   cross_scan: FAIL, 48 sanity errors, no scan made

An unknown ID (``--searched 16``, ``--carried -1``), a threshold of 0 or
70,000 and an amplitude of 200 each end with exit 2 and the argument named.

At the reset threshold
----------------------

With 200 frames per pair (seed 1), the scan gives much the same figures as
an earlier scan of 200 frames with another payload. The exact column is the chance per frame that
the named window reaches 6,144. A count over 200 frames has a standard
deviation of 4 to 6 frames here, and every count of either column lies within
two standard deviations of the exact chance, so the differences are those of
two random payloads.

========  =======  ======  ===================  =========  ===========  ============
searched  carried  offset  frames at or above   largest    exact        earlier
                           6,144 (of 200)                  chance       scan
========  =======  ======  ===================  =========  ===========  ============
4         3        -16     157                  7,872      0.812        171, 7,872
3         4        +16     169                  7,872      0.812        167, 8,064
0         1        -8      15                   6,336      0.105        28, 6,720
1         0        +8      21                   6,336      0.105        19, 6,528
3         14       +16     21                   6,720      0.072        14, 6,720
14        3        -16     14                   6,336      0.072        14, 6,720
2         0        +16     8                    6,336      0.062        11, 6,912
========  =======  ======  ===================  =========  ===========  ============

From the training symbols alone, 3 against 4 gives 6,528 at offset +16 and 4
against 3 gives 6,528 at offset -16, as in the earlier scan. With 200 frames,
24 of the 240 ordered pairs of different IDs reach 6,144 at least once (20 in
the earlier scan). That count grows with the number of frames, because many
pairs reach 6,144 with a small chance, and it is 153 of 240 over 50,000
frames. The chance per window is the figure to use.

The largest metric over 50,000 frames per pair is 8,640 (0.703 of the matched
metric), for 4/3 at offset -16 and 3/4 at offset +16. Over every payload these
two windows can reach at most 9,600. IDs 0 and 1 at offsets -8 and +8, and
IDs 14 and 3, 6 and 1, and 2 and 0 at 16 symbols, reach 6,144 in 6 to 11% of
frames. The same ID also reaches it off its own phase: ID 0 at offset -15
reaches 6,144 in 0.86% of frames, so a lane that carries ID 0 can lock to ID 0
at the wrong phase. A window of payload alone reaches 6,144 with a chance of
2.05e-7, for every ID alike (72 of 320 million window tests in the scan).

Tail of the cross metric
------------------------

Count of (pair, frame) samples whose largest overlapping window reaches each
level, over the 240 ordered pairs of different IDs, and the matched metric's
lowest value. The levels are fractions of the matched metric ``256*A``.

==================  ============  ============  ============  ============
level (metric)      no noise      noise 16      noise 24      rotation 45
==================  ============  ============  ============  ============
samples             12,000,000    12,000,000    12,000,000    1,200,000
0.50 (6,144)        119,796       155,641       251,177       78,390
0.60 (7,373)        5,431         9,939         15,487        1,387
0.65 (7,987)        364           1,305         2,978         95
0.70 (8,602)        6             70            337           0
0.75 (9,216)        0             2             19            0
0.80 (9,830)        0             0             2             0
largest             8,640         9,424         10,104        8,568
lowest matched      12,288        11,278        10,768        17,408
==================  ============  ============  ============  ============

The matched metric's lowest value is taken over 800,000 windows (80,000 at 45
degrees). Without noise it is 12,288 in every frame, since the payload does
not enter the matched window. At noise 24, 49 of the 800,000 matched windows
fell below 0.90 of ``256*A`` and none below 10,368. One frame of the pair 3/4
at offset +16 reached 9,984 at noise 24, the only cross window at or above
0.8125 of the matched metric in any run. Rotation by 45 degrees puts more
windows above half of the matched metric, but none above 0.70. Noise 8 (5,000
frames per pair) gave a largest cross metric of 8,798 and a lowest matched
metric of 11,868.

Exact chance per frame over every payload, without noise, of the strongest
windows and of a window of payload alone:

========  =======  ======  ========  =========  ==========  ==========  ==========
searched  carried  offset  highest   0.70       0.75        0.80        10,368
                           possible  (8,602)    (9,216)     (9,830)     (0.844)
========  =======  ======  ========  =========  ==========  ==========  ==========
3         4        +16     9,600     5.65e-5    1.23e-7     0           0
0         15       -30     10,368    1.54e-8    4.86e-11    1.59e-15    8.67e-19
0         8        -30     10,176    2.99e-9    5.65e-12    5.38e-17    0
0         4        -32     9,984     4.27e-11   3.92e-14    5.42e-20    0
0         0        -30     9,600     5.22e-12   1.59e-15    0           0
payload   any      -       12,288    2.49e-15   1.02e-17    2.48e-21    2.33e-23
========  =======  ======  ========  =========  ==========  ==========  ==========

The mirror of each window (4/3 at -16, 15/0 at +30 and so on) has the same
figures. At 10,368 no pair reached the threshold in the scan, and none of the
40 windows counted exactly has a chance above 8.67e-19 per frame. Carrier
rotation does not raise the cross metric: at 22.5 and 45 degrees the largest
was 8,540 and 8,568, while the matched metric rose to 16,128 and 17,408. At
amplitudes 32 and 64 every figure scaled with the amplitude (training alone
0.531 of the matched metric, largest scanned 0.688 in 5,000 frames), as the
exact calculation, which counts in units of ``2*A``, requires.

Choice
------

The search threshold is to be ``216*A``, 27/32 of the matched metric, which
is 10,368 at amplitude 48. It lies within 100 of the midpoint between the
largest cross metric and the lowest matched metric at noise 0, 8, 16 and 24:

=====  ==============  ==============  =========  =================  =================
noise  largest cross   lowest matched  midpoint   margin above       margin below
                                                  the cross metric   the matched metric
=====  ==============  ==============  =========  =================  =================
0      8,640           12,288          10,464     1,728              1,920
8      8,798           11,868          10,333     1,570              1,500
16     9,424           11,278          10,351     944                910
24     10,104          10,768          10,436     264                400
=====  ==============  ==============  =========  =================  =================

At noise 24 the two are 664 apart over 50,000 frames per pair, and their
tails will meet over more frames, so no value separates them for certain. A
false lock needs two windows a frame apart at or above THRESH, with
independent payloads, so its chance per pass is the square of the window's
chance, and a threshold at the midpoint keeps both errors rare. A check rule that tests the same phase again cannot help, because
the training part of the window repeats. The specification (Search threshold)
gives the rule for other amplitudes and the effect on search time.

Not run
-------

- No bench or netlist test was run. The failing case (ID_MASK 3 and 4, the
  lane carrying 4) was not simulated at either threshold, and the RTL still
  resets THRESH to 6,144.
- The exact calculation covers the 40 strongest windows of up to 40 payload
  symbols and the window of payload alone. The other windows rest on the scan.
  It includes neither noise nor rotation, so the noisy runs rest on 50,000
  frames per pair.
- The statement of work gives no amplitude range and no noise level, so the
  noise levels (8, 16 and 24, which are 15.6, 9.5 and 6.0 dB of ``A^2/sigma^2``
  at amplitude 48) are chosen, not specified.
- Frequency offset, a slope of amplitude across a window, and payload that is
  not uniform QPSK were not modelled.
- Noise and rotation together, and noise at other amplitudes, were not run.
- Every run but ``frames_200`` and ``tail_50k_10368`` was made before two
  fixes to the script's tables: the training-alone column of a same-ID row
  included the matched window, and a pair without hits showed offset -63 as
  its worst. No figure in this record comes from those columns, and
  ``frames_200`` repeats the first run's scan figures exactly.
